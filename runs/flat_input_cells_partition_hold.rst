Flat timing: the slices' input delay cells and the partitions' hold at the top
=============================================================================

This record follows "The tube workloads as stated". ``make checks`` at ``f7f5eba`` failed flat timing: setup -23.4 ps at the slow corner on the return links into the slices, hold -8.3 ps at the fast corner from the slices into the crossbar, while each level met both in its own whole run. This record gives the trials that found the two causes, the flow change of ``95b3a17`` that answers them, and the build and runs made with it.

Flat trials on the slices' input hold cells
-------------------------------------------

``make checks`` at ``f7f5eba`` fails flat setup by 23.4 ps at the slow corner on the return links into the slices. These trials load the same flat session as the check (every level's final netlist and parasitics, the parasitics read before and after the top's SDC), one corner a session, and swap cells in memory with ``replace_cell``; the parasitics are kept, which holds for a threshold swap (same footprint and pins) and only approximately for another delay cell. Nothing was written back.

The slices' paths from the return ports were traced from each of the 560 return input ports of the top (up to 20 endpoints each): 504 paths cross two HB4xp67 delay cells inside the slice (the first at the slice's pin, the second at the register), 48 cross one and 8 none. Each of the 504 second cells was swapped in turn:

.. code-block:: text

   second delay cell            slow corner: setup WNS / TNS, from the return ports    fast corner: hold from the return ports, hold WNS
   as built (HB4xp67, R)        -23.4 / -390.3 ps, -23.4 ps                          +37.4 ps, -8.3 ps
   HB4xp67, L                   -11.6 / -14.1 ps,   +0.8 ps                          +37.4 ps, -8.3 ps
   HB4xp67, SL                  -11.6 / -14.1 ps,  +24.4 ps                          +37.4 ps, -8.3 ps
   HB1xp67, R                   -11.6 / -14.1 ps,  +25.7 ps                          +36.1 ps, -8.3 ps
   HB2xp67, R                   -11.6 / -14.1 ps,  +13.7 ps                          +37.4 ps, -8.3 ps

With the return paths met, the worst flat setup path is the core reset: ``core_rst_n_inverted_reg`` through the top's six buffers (about 700 ps of cells and wire) and the slice's delay cell ``hold6055`` (HB4xp67, 150.8 ps) into ``u_slice3/reset_n_reg``, -11.6 ps. Swapping that cell to SL in each slice as well gives -1.5 ps (TNS -2.5 ps), on two paths from ``u_slice3/fetch_slice[1]_inverted_reg`` into the top's request network, whose launch clock arrives at 665.5 ps and capture clock at 553.5 ps: the core skew that the ``clock_skew`` row lists. Flat hold at the fast corner stays -8.3 ps in every trial, on the slice-to-crossbar paths, which these cells are not on.

The partitions' views and hold at the top
-----------------------------------------

The worst flat hold path at the fast corner leaves ``u_slice2/read_data[403]_reg`` and enters ``u_crossbar/g_source[2].data[403]_reg`` with no top cell between. A top-alone session on the same databases (the top's final netlist and parasitics, the partitions' fast views, the top's SDC read between two readings of the parasitics) reads +4.8 ps on it where the flat session reads -8.3 ps. The clock reaches ``u_slice2/clk`` at 188.1 ps in both. The view's clock-to-output arc is 247.8 ps at the top's load of 3.9 fF, which the top's SDC derates early by 0.95 to 234.8 ps; the flat netlist takes 220.5 ps from the same pin with the same derate, 232.1 ps without it. In the slice alone at the fast corner, without derates, that output's late path arrives 13.7 ps after its early one (clock 207.8 against 197.5 ps, data 82.1 against 78.7 ps). The view holds one arc per output, the late one, so the top reads hold against every partition output about that much late. A view written with the slice's OCV derates set to 1.0 gave the same arcs to the last digit, so the derates are not the cause.

Counted over the top-alone session at the fast corner, with the partitions' arcs derated early by a factor in place of the SDC's 0.95:

.. code-block:: text

   derate   hold WNS   TNS       endpoints under 0 / 2 / 4 / 8 ps
   0.95       +3.9       0.0       0 /   0 /   2 /  35      (as the SDC reads it)
   0.92       -2.6     -20.1      13 /  24 /  42 / 109
   0.90       -7.6    -154.9      49 /  76 /  98 / 205
   0.89      -10.0    -308.8      79 / 102 / 145 / 272
   flat       -8.3    -193.3      (make checks at f7f5eba)

The factor 0.90 reads nearest the flat netlist.

The flow change (95b3a17)
-------------------------

- The slice's final stage runs ``flow/eco_input_cells.tcl`` after its threshold swap step: on every path from a return-link input or the reset input, the delay cell nearest the register takes SLVT, and a swap that takes the slice's own hold under 4 ps at either corner is undone. A threshold swap keeps every pin shape, so nothing is routed again. The slice's revision runs it too; its cells inherited from the base are already SLVT.
- The top's slew step (``flow/eco_slew.tcl``), after its sizing and before it legalizes and routes its changes, derates the partitions' arcs early by 0.90, repairs hold with 4 ps of margin and setup kept, and sets the SDC's 0.95 again. The revision's top runs the same step.

The slice's step on the build of ``6554d1d`` (``build/pa_slice/reports/input_cells.rpt``):

.. code-block:: text

   before: setup 8.6 ps, hold 4.0 ps; from the return and reset inputs: setup 8.6 ps, hold 6.3 ps
   141 paths from 140 inputs, 139 delay cells nearest the register, 2 paths without one
   131 swapped, 8 refused (hold would fall under 4.0 ps)
   after: setup 35.1 ps, hold 4.0 ps; from the return and reset inputs: setup 51.2 ps, hold 4.1 ps

The build
---------

Every stage before these ran from the build of ``6554d1d`` and was not run again; ``make`` ran only the stages whose inputs changed, with their stamps: the slice's final stage and views, the top's repair after routing and slew step (one stage) and final stage, and the slice's revision from its gate enable step.

.. code-block:: text

   pa_slice final stage (THREADS=8)     trim: 1 swap, setup 8.6 ps, hold 4.7 / 4.0 ps (slow / fast); input cells: 131 to SLVT, 8 refused
   germander_pa repair after routing    -107.0 ps routed, +5.4 ps repaired, 70 added, 83 resized, 222 nets routed again (as at 886eaa8)
   germander_pa slew step (THREADS=8)   116 drivers sized, 5 nets buffered (5 cells); hold with the partitions' arcs at 0.90:
                                        -7.5 ps before, +4.1 ps after, 112 hold buffers; 245 nets routed again in 38.3 minutes, 0 violations
   germander_pa final stage             2 threshold swaps; setup +2.5 ps, hold +5.7 ps (slow), +4.2 ps (fast)
   pa_slice revision (THREADS=4)        gate enable step, repair (-40.6 ps routed, +0.2 ps repaired, fast hold -3.3 ps; 50 added,
                                        110 resized, 57 moved), whole reroute 0 violations; trim 45 swaps (37 of them input delay
                                        cells back from SLVT to LVT for hold); input cells: 2 to SLVT, 49 refused, 88 already SLVT;
                                        final setup +4.7 ps, hold +4.0 ps

The layout picture of the top's final database is ``runs/germander_pa_routed_95b3a17.png`` (the final stage's picture, scaled down to 700 pixels and 64 colours).

The top's revision (``make revision-final-germander_pa``, THREADS=6) moved the 140 ``ret3_`` ports, repaired (-19.4 ps of hold left at the fast corner on the abutting descriptor inputs, as in the base; 13 added, 2 resized) and began the reroute of its 26 changed nets; the router, at 19.5 GB beside the top's whole run and ``.ci/run``, was stopped by the machine's out-of-memory kill in its first optimization pass. The top's revision is therefore not built on this build, and ``make checks-revision`` was not run.

Flat timing and the other checks (``make checks`` at ``d122bfc``, ``runs/checks_d122bfc.txt``):

.. code-block:: text

   flat_timing slow  setup WNS -1.6 ps, TNS -2.6 ps (was -23.4 / -390.3 ps at f7f5eba); hold +5.7 ps
                     per level, setup: top -1.6, u_reorder +65.9, u_slice0 +37.4, u_slice1 +25.3, u_slice2 +43.6, u_slice3 +33.2 ps
   flat_timing fast  hold WNS +2.5 ps (was -8.3 ps, TNS -193.3 ps at f7f5eba); setup +241.7 ps
   clock_skew        156.2 ps slow, 132.7 ps fast (limit 100 ps), all of it the top's own registers
   slvt_share 3.30%, utilization, channels, port_buffers 2,194 of 2,194, scan_shift 14 chains, four_state: PASS

The two flat setup endpoints left are ``u_request_network/g_arbiter[0].u_arbiter.last_granted[1]_inverted_reg`` and ``bank_slot[6]_inverted_reg``, reached from ``u_slice3/fetch_slice[1]_inverted_reg``: the top's own worst setup path (+2.5 ps in its final stage, +2.6 ps in the top-alone session against the views), which the flat netlist reads 4 ps worse. Its launch clock arrives at 665.5 ps in ``u_slice3`` and its capture clock at 553.5 ps in the request network, the spread that the ``clock_skew`` row lists.

Whole runs
----------

.. code-block:: text

   pa_slice        d122bfc  SIGNOFF PASS, 29 passed, +38.9 / +4.5 ps, 31.42 mW, IR 0.46%, DRC on 41 of 204 windows
                            (at 95b3a17 the same run failed only its record, whose setup slack was the build's before the step;
                            recorded again with signoff run --only slack,power --record)
   pa_slice_eco    d122bfc  SIGNOFF FAIL on its record only (0.65% of cells changed, recorded 0.48%), 29 passed, +6.6 / +4.2 ps
                            (recorded again at 7c56c7f)
   pa_slice_eco    7c56c7f  SIGNOFF PASS, 30 passed, +6.6 / +4.2 ps, 31.47 mW, 0.65% of cells changed
   germander_pa    d122bfc  SIGNOFF FAIL, 26 passed: setup +2.5 ps, hold +4.2 ps, DRC clean on 276 of 1,378 windows, mutants pass;
                            failed levels ("pa_slice: no run of its own has judged this GDS") and record (power 29.2 mW against
                            154.15 mW), because the slice's own whole run of the new GDS was still running when the top's began, so
                            the top counted the slices without their own power; open on the tool: port buffer row and the list mesh
   germander_pa    7c56c7f  SIGNOFF OPEN, 28 passed: setup +2.5 ps, hold +4.2 ps, power 154.86 mW, IR 1.58%, DRC clean on 276 of
                            1,378 windows, levels, record, mutants and gate-level simulation pass; open on the tool: port buffer
                            row (the same 2,194 ports) and the list mesh goal (658)

The top's own whole run reads the partitions' views as written, so the hold repair's margin does not show in it: its worst hold at the fast corner is +4.2 ps, as before. Only ``make checks`` shows the change, where flat hold went from -8.3 ps to +2.5 ps and flat setup from -23.4 ps to -1.6 ps.
