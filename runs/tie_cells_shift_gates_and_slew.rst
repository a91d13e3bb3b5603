Tie cells, the shift session's clock gates, a slew step and a second repair round at the top
============================================================================================

This record covers flow commits ``d902b1b`` to ``d032aea`` on the build folder of the record "Threshold swaps after the repair, and the order of parasitics and constraints" (same machine). The partitions' final stages ran again (their threshold-swap step changed); the top was built again from its tree stage. Thread counts: the top's stages on eight threads, the partitions' final stages on three, the revisions on three (slice) and four (reorder).

Causes read before the changes
------------------------------

Each cause below was read from the top's whole run at ``6905fd5`` or from ``make checks`` at the same build, and then looked up in the final database with OpenROAD queries (driver, loads and bounding box of the net).

Slew at the reset synchronizers (1.11 ns at every corner). The pins ``u_core_reset.u_sync.stage1_reg/D`` and ``SETN`` and those of ``u_apb_slave.u_reset_sync`` are not on the scan mode net, as the earlier record had it, but on net ``_1324_``, driven by one ``TIEHIx1_ASAP7_75t_R`` with 11 loads in a bounding box of 414.3 x 42.9 um. Synthesis maps every constant to one tie cell (``hilomap -singleton``), and ``repair_design`` leaves tie nets alone.

Scan enable tree (up to 0.44 ns at ``scan_en_tree_0_108/A`` and 44 more inputs). ``scan_en_tree_1_246`` (``BUFx4f``) drives 25 loads over 148 x 16 um. The tree stage's long-wire repair ran with the case analysis on ``scan_en`` and ``scan_mode`` in place, which keeps repair off these nets.

Flat setup on the return links (-31.1 ps, ``ret1_data[51]`` into ``u_slice1/u_writer/beat_data[51]_reg``). The top's port buffer ``input15192`` (``BUFx2``) drives 22.8 fF with 116 ps of slew into the slice's pin, and the slice's two hold delay cells behind it (``hold4532`` and ``hold4533``, ``HB4xp67``), whose delay follows their input slew, take 171.0 and 128.6 ps. The top's own timing reads a Liberty view of the slice and does not show it.

Shift hold from ``clk`` to ``pclk`` (-17.2 ps at SS on 32 paths such as ``core_read_data[23]_inverted_reg`` to ``apb_prdata[23]_inverted_reg/D``). The flow's shift session did not see these paths at all: ``report_checks -unconstrained`` through ``core_read_data[23]_inverted_reg/QN`` answered "No paths found". With the case analysis on ``scan_en`` and ``scan_mode`` lifted it reads -17.2 ps on the same path, the sign-off figure. The register sits behind the clock gate ``u_apb_core.u_read_gate``, whose SE pin the shift mode holds at 1, and OpenSTA passes no rising edge through a clock gate held so; sign-off times such registers. Lifting the case on ``scan_mode`` alone did not bring the path back.

Changes
-------

* ``d902b1b``, top tree stage (``flow/cts_top.tcl``): ``repair_tie_fanout`` gives each tie load its own tie cell (10 ``TIEHIx1`` and 4 ``TIELOx1`` added); the long-wire and slew repair runs with the case lifted on the scan nets and with 15% slew and 10% capacitance margin (474 buffers on 344 nets); the 555 return-link port buffers go from ``BUFx2`` to ``BUFx6f``.
* ``c94bc52``, threshold-swap step (``flow/eco_trim.tcl``): the driver of any pin within 10 ps of the 0.32 ns slew limit goes to a faster flavor, the scan nets with their case lifted; a swap that takes hold below its floor is undone. Tried first on the reorder revision's repaired database of the earlier build: two swaps (``u_intake/_2577_`` and ``_2564_``, ``AO21x1`` R to L) took the 320.3 ps pin under the limit, none left.
* ``3fa5f11``, top shift hold repair (``flow/cts_shift.tcl``): the case on ``scan_en`` and ``scan_mode`` is lifted, and the margin is 15 ps. At the tree stage the ``apb_prdata`` paths then read at least 15.1 ps at FF (``apb_held_address[4]`` 15.1 ps, ``apb_prdata[30]`` 15.2 ps).
* ``d28d7cb`` and ``d032aea``: a second round of the repair after routing at the top, tried and taken back out (below).

The partitions
--------------

.. code-block:: text

   trim pa_slice (c94bc52):   before -15.6 ps setup, 0.0 ps fast hold; 5 swaps, 0 slew swaps; after +12.8 / 0.0 ps
   trim pa_reorder (c94bc52): before +25.9 ps setup, -2.4 ps fast hold; 6 swaps (2 of them for slew); after +4.2 / +3.4 ps
   revision pa_reorder: repaired +15.2 / +6.0 ps; 5 added, 1 resized; whole reroute to 0 violations; trim: no swap
   revision pa_slice: its repair stage was not run again (the base database was written again unchanged); trim: 6 swaps

The slice's final database came out equal to the one before, so its revision's repair stage was skipped by the build's stamps. Whole runs, all with ``--record``:

============================ ============ ============== ======================================================
Run                          Commit       Verdict        Figures
============================ ============ ============== ======================================================
``pa_slice_eco``             ``3fa5f11``  SIGNOFF PASS   +3.4 ps setup, +3.8 ps hold, 0.49% of cells changed
``pa_reorder_eco``           ``3fa5f11``  SIGNOFF PASS   +19.3 ps setup, +4.6 ps hold, 0.02% of cells changed
``pa_slice``                 ``39dd538``  SIGNOFF PASS   +13.6 ps setup, +0.005 ps hold, 31.24 mW
``pa_reorder``               ``39dd538``  SIGNOFF PASS   +50.4 ps setup, +3.4 ps hold, 12.75 mW
============================ ============ ============== ======================================================

The reorder revision's slew miss of ``6905fd5`` (0.3203 ns) is gone: its base now carries the two slew swaps.

The top
-------

.. code-block:: text

   tree stage:      10 TIEHIx1 and 4 TIELOx1 added, 555 port buffers to BUFx6f, 474 buffers on 344 nets
   tree stage:      repaired with margin, slow +26.0 ps setup, fast hold -16.7 ps (u_slice0/setup_ready, route views)
   shift repair:    fast hold -17.3 ps left, on u_slice0/setup_ready against the route views
   global route:    slow +2.6 ps setup, fast hold -12.8 ps
   detailed route:  50.8 minutes on 8 threads, peak 23.9 GB, 0 violations
   repair:          routed -62.7 ps setup; repaired +6.2 ps, fast hold +2.3 ps; 121 added, 131 resized, 3 moved
   changed nets:    292 nets routed again in 36.4 minutes, 0 violations
   threshold swaps: before -75.7 ps setup; 13 for setup, 90 for slew, 42 drivers left over 320 ps; after +2.7 ps setup, fast hold +2.3 ps
   clock step:      3 leaf drivers to SLVT; worst register clock slew at TT 116.3 ps

The whole run at ``39dd538`` on this database was stopped after 22 minutes, once its timing checks had reported, to free the final stage for the second round below. It had passed lock, size, placement, structure, crossings, design, grid, equiv, parasitics, corners, macros, power, ir, routing, bench, coverage, lvs, exceptions, constrained, sdc, rtl and gatesim. It failed:

* electrical: slew over 0.32 ns at 58 pins at SS (40 at TT, 30 at FF), worst ``u_crossbar/place13761/A`` 0.4641 ns; the reset synchronizers and all but four scan enable tree inputs are gone from the list. The nets are driven by ``BUFx2`` wire buffers that the repair after routing put on 110 to 118 um wires (``u_crossbar/wire18831`` to ``wire18877``), which its changed-net reroute then lengthened. The ``tool:`` port buffer row stands (2,194 abutting ports).
* slack: shift hold -6.6 ps at SS, -10.4 ps at TT and -6.2 ps at FF on 8 to 13 endpoints (``core_read_data[22]_inverted_reg`` to ``apb_prdata[22]_inverted_reg/D``), from -17.2 ps. The tree stage's 15 ps margin did not survive routing, and no stage after routing times shift.
* clocks: clock slew 116.3 ps at TT at 30 register clock pins (``u_crossbar/vertex_valid[3]_inverted_reg/CLK``). The chain from that pin up the tree shows the cause: ``wire15657`` and ``wire15659`` (``BUFx16f``) on leaf nets of 145 x 24 um and 112 x 38 um. They come from ``clock_tree_synthesis -repair_clock_nets`` in ``flow/cts.tcl`` (its log: "Found 4 long wires", "Inserted 6 buffers in 4 nets"), not from the tree stage's ``repair_design``, so the hold on clock nets of ``1847e3b`` did not reach them. ``flow/cts.tcl`` is shared with the partitions, whose whole chain a change there would rebuild; not changed in this build.

A second repair round, tried and taken out
------------------------------------------

``d28d7cb`` ran the repair after routing a second time on the swapped top (``flow/eco.tcl`` unchanged, in a folder of its own), then the swaps again. It found the 61 slew pins on the extracted wires, added 30 cells and resized 3, and rerouted 60 nets in 28.4 minutes to zero violations. The reroute took setup from +2.7 ps to -109.1 ps; the swaps recovered it to -71.0 ps and then found no cell left to swap on the path into ``u_crossbar/vertex_data[976]_inverted_reg/D``, and 33 drivers stayed over the slew limit. Each reroute of changed crossbar nets detours them through the crossbar's congestion, so a repair after routing there moves the figures that it repairs. ``d032aea`` takes the round back out, and the top's final stage was run again from the first round's database.

Whole runs at one commit
------------------------

At ``d032aea`` the top's final stage ran again from the first round's repaired database (the same swaps: +2.7 ps setup, +2.3 ps fast hold), and every level had a whole run with ``--record``:

* ``pa_slice``: SIGNOFF PASS (28 checks), +13.6 ps setup, +0.005 ps hold, IR 0.56%, 31.24 mW (``runs/pa_slice_signoff_d032aea.txt``).
* ``pa_reorder``: SIGNOFF PASS (28 checks), +50.4 ps setup, +3.4 ps hold, IR 0.33%, 12.75 mW (``runs/pa_reorder_signoff_d032aea.txt``).
* ``germander_pa``: SIGNOFF OPEN, 25 checks passed (``runs/germander_pa_signoff_d032aea.txt``): func setup +2.7 ps and hold met at every corner, IR 0.55%, 28.57 mW, DRC on 276 of 1,378 windows in 72 minutes, rtl, equiv, lvs, routing, gatesim, mutants. Open: electrical (the 58 crossbar slew pins above and the ``tool:`` port buffer row), clocks (116.3 ps at TT), slack (shift hold -6.6 / -10.4 / -6.2 ps at SS / TT / FF) and levels. The levels check ran while the slice's own run, started 15 minutes before the top's, had emptied its folder; ``--only levels`` after both partitions' runs had ended passes both partitions and finds nothing under the pending row, which is removed.

``make checks`` at ``d032aea`` (``runs/checks_d032aea.txt``): flat setup -14.3 ps at the slow corner (was -31.1 ps; the worst path is now ``ret3_data[24]`` into ``u_slice3``), flat hold -22.6 ps at the slow corner (``scan_in[3]`` into ``u_crossbar/g_source[0].data[292]_reg``) and -6.5 ps at the fast corner, core skew 135.7 ps at the slow corner and 103.8 ps at the fast corner (the top's ``u_core_reset.stretch_count[2]_inverted_reg`` is the latest register); SLVT 1.62%, utilization, channels, port buffers, scan shift (14 chains) and four-state pass. ``make checks-faults`` (``runs/checks_faults_d032aea.txt``): every check fails on its spoiled input but ``checks/slvt_share.tcl``, which stopped on ODB-0368 (its spoiling swap met a cell that the final database keeps dont_touch; mended in the next commit, after which it fails as it must), and ``checks/frozen_macros.tcl``, which cannot run without the top revision's final database.

The top's ECO revision was started on this base (``make revision-final-germander_pa``, eight threads): its pin move routed the 319 changed nets to zero violations in 30.8 minutes, and its repair added 32 cells and resized 3, with setup +5.5 ps before the reroute of 63 nets, which was running at landing.

What this leaves
----------------

* The crossbar's slew must be met before routing: the repair after routing cannot mend it at the top without new detours. Next: a larger slew margin and a shorter wire limit for the crossbar's nets at the tree stage, and sizing its long-wire buffers there.
* The top's leaf clock nets need the ``-repair_clock_nets`` buffers taken off (or the leaves split) in the top's own tree stage.
* Shift hold needs either more margin at the tree stage or a shift session after routing that inserts hold cells.
