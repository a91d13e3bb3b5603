Placement at window depth 32
============================

The three levels were placed at window depth 32 with the RTL of commit ``f5b3f73`` in a build folder of their own (``make BUILD=build/r1 place-<level>``, three or four threads). The partitions still had the outlines sized for depth 64.

================ =========== =========== ============== ========================================================
Level            WNS         TNS         Utilization    Worst path
================ =========== =========== ============== ========================================================
``pa_slice``     -113.8 ps   -6,124 ps   52.3% placed   ``u_output/token_count[0]`` to itself, about 20 cells
``pa_reorder``   -164.7 ps   -6,152 ps   43.7% placed   ``u_intake/port_taken`` to ``u_conn_store/bank_address``
``germander_pa`` 0.0         0.0         9.8% (spine)   +44.4 ps, an APB held-data path into a counter
================ =========== =========== ============== ========================================================

The top was placed against partition views written from placements that had already repaired more of the path (slice -4.5 ps, reorder 0.0). Its slack leaves out the paths inside the partitions, as the Liberty views do.

Two things were read from the paths. Many of the cells on them were single-drive inverters and NOR gates driving long nets (90 to 116 ps each), because the placement stage ran ``repair_design`` but no setup repair. And the logic itself was deep: the slice's token-queue full flag went through the entry decoder and back, and the reorder's connectivity write decision ran into the select of the bank operation.

A scratch session on the same databases (``repair_timing -setup``, then ``detailed_placement``) took the slice to +0.5 ps and the reorder to +4.4 ps in about a minute each. Both causes were then fixed:

* ``repair_timing -setup`` was added to the placement stage, after ``repair_design``.
* The RTL computes the late decisions one cycle ahead (commit ``ffa0683``): the queue's full flag, the output stage's token depth, the vertex buffer's head and the store's write request are flops with an assertion that each equals what it stands for, and the store's address is formed before the grant.

Without any repair, the RTL change alone gave these figures (the same flow, commit ``ffa0683``):

================ =========== =========== ====================================================
Level            WNS         TNS         Worst slack
================ =========== =========== ====================================================
``pa_slice``     0.0         0.0         +23.1 ps, ``setup_ready`` to the output clock gate
``pa_reorder``   0.0         0.0         +119.7 ps, the region query into the intake
================ =========== =========== ====================================================

The reorder at 43.7% showed that the outlines had to follow the new depth. Commit ``9d1c5b0`` resizes both partitions for 53% at the floorplan.
