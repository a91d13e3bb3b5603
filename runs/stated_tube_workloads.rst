The tube workloads as stated
============================

This record follows "The sustained throughput window, and the flat checks' order of parasitics and constraints". It carries one bench change (``3186f8e``) and the whole runs made with it. No RTL, flow or layout changed; every layout read here is the build of ``6554d1d`` with the top's repair after routing, slew step and final stage of ``886eaa8``, and the revisions built at ``fd2d182`` (slice), ``ba0c24b`` (reorder) and ``886eaa8`` (top).

The tube workloads
------------------

The interface description's section Throughput states the tube workload as batches that are each a 34-entry strip between the previous ring and its own, and the list mesh as the same tube written as 96-entry lists with ``refs_prev`` set, both with all four ``setupN_ready`` high and returns offered as fast as the links take them. The bench's ``run_tube`` differed from that in two ways: its first batch was a 16-entry ring with ``refs_prev`` clear, and it offered each batch's returns 30 cycles after the batch's last descriptor beat was taken. The list mesh settled into a faster pattern of slice reads and return writes under those two conditions (666 triangles per 1,000 cycles) than under the stated ones.

At ``3186f8e`` both tube runs send every batch, the first too, as the band with ``refs_prev`` set. The first batch's entries that name the batch before give vertices of unspecified value, as the interface's connectivity entry allows, and the reference model leaves them unchecked. Each batch's returns are scheduled in the cycle in which its last descriptor beat is taken, so the return link offers them from the next cycle on, as fast as the link takes them. The window is unchanged: from the 16th batch that ends to the last batch that ends before the first beat of the run's last descriptor is taken. The ring generator, no longer used, is removed.

.. code-block:: text

   bench at 3186f8e (signoff run --only bench --record, every level and revision; bench PASS in each):
     workload   2411 triangles in 2096 cycles between batch 16 and batch 91, last descriptor at cycle 2836
                FIGURE triangles_per_kcycle 1150          (1147 at 84ab8d6)
                FIGURE cycles 4019                        (4049 at 84ab8d6)
     list_mesh  2936 triangles in 4460 cycles between batch 16 and batch 107, last descriptor at cycle 5832
                FIGURE list_triangles_per_kcycle 658      (666 at 84ab8d6)

A trial on a copy of the bench, built with the same Verilator command and changing only the list mesh's batch count to 240, gave 659 over batches 16 to 219. The bench keeps 128 batches. The list mesh stays a listed miss against 1,000. The tube workload's stimulus is also the power workload's, so the power figures below come from the new stimulus.

Whole runs at 3186f8e
---------------------

The top and its revision, ``-j 7`` each and side by side, 61 minutes (``runs/germander_pa_signoff_3186f8e.txt``, ``runs/germander_pa_eco_signoff_3186f8e.txt``):

.. code-block:: text

   germander_pa      SIGNOFF OPEN, 28 passed; open: electrical (tool: port buffer row), goals (list mesh 658)
                     setup +2.6 ps, hold +3.9 ps, power 154.30 mW (154.15 at 89ea47b), DRC clean on 276 of 1,378 windows,
                     mutants and gate-level simulation pass
   germander_pa_eco  SIGNOFF OPEN, 29 passed; open: electrical (tool: port buffer row), goals (list mesh 658)
                     setup +5.2 ps, hold +4.2 ps, power 154.44 mW, 0.64% of cells changed

The port buffer rows, tried again with signoff 1.6d, list the same 2,194 ports as before. The pending rows that these runs read were those of ``3186f8e``, which still gave the list mesh as 666; the rows were brought to 658 in the commit that follows.

The reorder, its revision and the slice's revision, ``-j 3``, ``-j 3`` and ``-j 4``, side by side, in 20 to 26 minutes (``runs/pa_reorder_signoff_3186f8e.txt``, ``runs/pa_reorder_eco_signoff_3186f8e.txt``, ``runs/pa_slice_eco_signoff_3186f8e.txt``):

.. code-block:: text

   pa_reorder      SIGNOFF PASS, 29 passed, +50.4 / +3.4 ps, 12.76 mW
   pa_reorder_eco  SIGNOFF PASS, 30 passed, +19.3 / +4.6 ps, 12.75 mW, 0.02% of cells changed
   pa_slice_eco    SIGNOFF PASS, 30 passed, +6.3 / +3.3 ps, 31.45 mW, 0.48% of cells changed

The base slice's run at ``3186f8e`` was stopped part way, because the slice's final database was written again by the flow change of ``95b3a17`` while it ran (record "Flat timing: the slices' input delay cells and the partitions' hold at the top"); the slice's revision run read its base for the frozen check at 138 s, before that rewrite.
