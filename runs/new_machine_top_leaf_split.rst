A new machine, the rebuild of every level, and the top's clock leaves split
=========================================================================

The machine that held the build folder of ``e6c4ae0`` was shut down while the top revision's whole run was in its DRC check. Its replacement started with an empty build folder, so every level is being built again from synthesis on. The partitions' scripts are those of ``e6c4ae0``; ``flow/eco.tcl`` changed only at the top. Thread counts: the slice on seven threads, the reorder on eight for routing and five for its repair, the top's tree stage on four and its routing on seven, and the slice's whole run with ``-j 3``.

Partitions
----------

.. code-block:: text

   route pa_slice:   global route -10.5 ps setup, -5.9 ps fast hold; repaired +6.1 / -31.0 ps
                     detailed route 80.1 minutes on 7 threads, peak 17.9 GB, 0 violations
   eco pa_slice:     routed +13.1 ps, -37.5 ps fast hold; repaired +8.5 / +2.6 ps, 127 added, 1 resized
                     whole reroute 97.8 minutes on 7 threads, peak 18.2 GB, 0 violations
   final pa_slice:   2 threshold swaps; +8.2 ps setup, +5.0 ps fast hold
   route pa_reorder: global route -39.6 ps, -53.8 ps fast hold; repaired -10.4 / -25.9 ps
                     detailed route 131.2 minutes on 8 threads, peak 11.2 GB, 0 violations
   eco pa_reorder:   repaired +5.0 / +6.2 ps, 51 added; whole reroute on 5 threads was still running at landing, about three hours in

The router's violations after each pass:

=========================== ====== ===== ===== === = = =
Run                         1      2     3     4   5 6 7
=========================== ====== ===== ===== === = = =
``pa_slice`` route stage    13,364 1,873 1,356 37  6 4 0
``pa_slice`` whole reroute  13,339 1,943 1,338 62  6 6 0
``pa_reorder`` route stage  6,682  628   382   5   1 1 0
=========================== ====== ===== ===== === = = =

The reorder's figures at the route stage equal those of the record "Rebuild from an empty build folder, the setup_ready hold skew and the descriptor budget in the base repair"; the slice's global route differs by 1.6 ps.

The slice's whole run (``signoff run signoff/pa_slice.toml -j 3 --record`` at ``5d84c6b``, 58 minutes, ``runs/pa_slice_signoff_5d84c6b.txt``) ends SIGNOFF PASS with 28 checks passed: setup +9.8 ps and hold +5.0 ps in sign-off's own timing (+13.6 and +0.005 ps in the old machine's build), IR drop 0.56% on the worst rail, 31.26 mW, 7,476.1 um2 of cells, DRC clean on 41 of 204 windows, and the mutant check passed with the same five survivors as before.

Top clock leaves
----------------

The top's tree stage (``flow/cts_top.tcl``) now gives each wire buffer of the tree builder that the centring moved far from its leaf driver a ``BUFx16f`` feed of its own beside that driver, splits every leaf whose registers still span more than 90 um in two at the middle of its longer side, and centres a driver left more than 60 um from compact registers. The long-wire repair and the top's repair after routing no longer use ``BUFx2`` or ``BUFx3``, the drivers already stronger than ``BUFx12f`` keep their cell, and the repair after routing holds 4 ps of hold margin at the top (2 before).

The tree of the new machine differs from that of the old one in its names and places, so the first build of these changes showed where each rule fell short. Each tree was read with an OpenSTA session on a copy of ``4_cts.odb`` (placement parasitics, slow corner, the top's own registers):

============== ============================================ ========== =========== =========================
Tree stage of  What it did                                  Worst clock Registers  Latest register's leaf
                                                            slew (ps)   (ps)
============== ============================================ ========== =========== =========================
``d60720d``    6 centred, 3 fed (two leaf drivers around a  149.1      675.9 to    ``clknet_leaf_40_clk_regs``
               delay buffer), 2 split; ``clknet_leaf_40``   (leaf 40)  788.6       (172 um wide)
               (172 um) passed over for its dummy load
``5d84c6b``    only wire buffers fed; dummy loads kept on   103.9      675.9 to    ``clknet_leaf_3_clk_regs``
               the driver's half; 6 split                   (leaf 38)  786.2
``8b59f0b``    centring again after the feeds               67.5       675.9 to    ``clknet_leaf_3_clk_regs``
               (``clkbuf_leaf_38_clk_regs`` moved 75 um)    (leaf 7)   786.2
============== ============================================ ========== =========== =========================

The sign-off limit is 60 ps at the typical corner on the routed top. That corner was not read on these trees, and the routed wires are slower than the placement estimate, so whether ``8b59f0b`` meets it is known only from the routed top. The top's own registers still spread over 110 ps at the slow corner: the latest, behind ``clknet_leaf_3_clk_regs`` (a compact leaf with 50 ps of slew), are late by their branch, which no step of the tree stage moves, so the core skew across the hierarchy is not expected to meet 100 ps.

.. code-block:: text

   tree stage (8b59f0b): before +2.3 ps setup, -13.2 ps fast hold; leaves centred, fed and split -40.6 ps;
                         long wires buffered (1,118 long wires, 351 slew violations, 1,461 buffers on 1,177 nets)
                         -34.1 ps; repaired with margin +24.4 ps setup, +13.5 / -12.2 ps hold (the fast
                         figure is the u_sliceN/setup_ready pins), 269 hold buffers
   shift:                repaired +23.6 / -0.8 ps hold
   global route:         setup -5.7 ps, hold +17.4 / -6.5 ps
   detailed route:       running at landing on 7 threads

Bench
-----

A new phase of the ``list_mesh`` run gives each assembler six lists of 36 entries in a row, each on the vertices of a slice that no other assembler reads, holds the setup links low until every vertex is written, then opens all four links in one cycle and expects every list at one vertex a cycle (the peak rate of the specification's section "Throughput"). It catches the slice's surviving mutant 92 where its stuck term is entry 0's or all four entries': applied by hand to a copy of the RTL, the run failed with ``list 4 of setup0 (seq 0x0154) sent 36 transfers of 36 in 45 cycles with setup ready, expected one a cycle``, because a list's done then waits for the fetches of the lists behind it. The twelve runs take 6.6 s together. For the other survivors no legal input changes an output, as read from the RTL and the specification:

================ ====== ==============================================================================
Level            Mutant Why no test reaches it
================ ====== ==============================================================================
``pa_slice``     11     the mutated input is the step for token kinds other than vertex and restart;
                        an entry is a vertex or a restart, and the empty batch's token ends its batch
``pa_slice``     28, 29 a closed tag's returns are dropped and counted either way, because the arrival
                        mask covers every vertex number and a number at or above the count is dropped
``pa_slice``     92     (entries 1 to 3) only delays the done of a batch while several wait; the
                        specification sets no time limit on the done or on freeing regions
``pa_slice``     101    the count is of outstanding fetches, each holding one of the 12 vertex buffer
                        entries, so bit 4 is never set
``pa_reorder``   11     a read in flight for queue 1 belongs to a batch that is not done, so the idle
                        bit is low either way
``pa_reorder``   21     only the entry value 0xFFDF would change, and it is illegal
``pa_reorder``   27     a retired queue holds at most about 16 entries, since release stops once the
                        oldest batch's assembler holds its 14 later batches
``pa_reorder``   97     the core stays in reset for 32 cycles after any reset pulse, so a shorter
                        reset of the partition cannot be driven from the ports
================ ====== ==============================================================================

The draw did not say which of slice mutant 92's four cells was stuck, so the whole run's mutant check is what tells whether it is caught.

What was not run
----------------

* The reorder's repair and the rest of its build, the top's detailed routing, repair and final stages, every ECO revision, the whole runs of the reorder, the top and the revisions, ``make checks``, ``make checks-revision`` and ``make checks-faults`` were not run on the new machine by landing. The figures of those levels in the README stay those of the lost build of ``e6c4ae0``.
* The clock slew at the typical corner and the core skew across the hierarchy were not read on the new trees; the table above is the slow corner on placement parasitics.
* The trees of ``d60720d`` and ``5d84c6b`` went through the whole tree stage; the route stage of ``5d84c6b``'s tree was stopped after about 20 minutes for the third tree, and its figures were not read.
* ``.ci/run`` from a fresh clone of ``8b59f0b`` with an empty HOME, beside the running builds, ended without error in 20 minutes 24 seconds.
