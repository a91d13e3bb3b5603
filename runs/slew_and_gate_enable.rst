Slew at the top's load pins, and the slice revision's beat gate enable
======================================================================

This record follows "The return framing repair, and the layout run that carries it". It carries two changes of the flow on the build of ``6554d1d``, whose partitions, routed top and base partitions' finals were kept: a slew step before the top's repair after routing (``flow/eco_slew.tcl``), and a step before the slice revision's repair that moves a hold buffer off a clock gate's enable (``flow/eco_gate_enable.tcl``). Every run here was made on this session's machine, from the build folder of the earlier session on it.

Slew at the top's load pins
---------------------------

The top's whole run at ``cc97a0a`` read slew over 0.32 ns at 24 load pins at SS, all in the crossbar. Read on that build's final database and parasitics (OpenROAD, slow corner): the worst net, ``u_crossbar/net12269``, is driven by a ``BUFx3`` of the placement's repair (``place12269``) whose own output slew is 97 to 140 ps; its three loads, 90 um east, see 0.409 ns. The net has 36 fF of extracted wire over 93 um of the pins' bounding box, 0.39 fF per um, where the placement's estimate takes 0.17 fF per um; the other worst nets read 0.34 to 0.39 fF per um. The cell libraries give the 320 ps limit on output pins only, so the repair after routing (``repair_design`` in ``flow/eco.tcl``) sees the driver's own transition and not the one at the far loads: it found 72 nets over on the drivers and none of these. On the routed top before that repair, 214 load pins were over 320 ps.

``flow/eco_slew.tcl`` now runs first in the top's ECO stage, on the routed database: it extracts it, puts the 320 ps limit on every pin, and buffers again each net with a pin over 272 ps (the limit less 15%), every other net held, ``BUFx2`` and ``BUFx3`` kept out, and the wire's resistance and capacitance per um taken at 2.2 times the estimate.

.. code-block:: text

   eco_slew germander_pa (flow of 82e9225, 8 threads):
     214 pins over 320 ps before (worst u_crossbar/_31407_/B1, 575.5 ps)
     314 nets with a pin over 272 ps repaired; 653 buffers added, 58 cells resized
     setup at SS -107.0 ps before, -140.3 ps after the buffering (new nets not yet routed)
     1,086 nets routed again in 42.4 minutes, 0 violations

Its first version (``e3816f4``) left the changed nets without wires for the repair to route with its own. The repair then timed them as wireless, read +5.3 ps of setup at SS, changed 4 cells and resized 50, and once its reroute (44.2 minutes on eight threads) had given them wires the top read -130.0 ps at SS; the threshold-swap step took it to -20.2 ps with 49 swaps and found no cell left to swap on ``u_crossbar/source_valid[3]_inverted_reg`` into ``u_crossbar/vertex_data[347]_inverted_reg``, a path through a ``BUFx6f`` of the placement's repair (100 ps) and two new wire buffers (``BUFx4f``, 69 and 101 ps). Slew was met there: no load pin at or over 300 ps at SS. The step now routes its own changed nets (``82e9225``), and the repair reads them as routed:

.. code-block:: text

   eco germander_pa: routed -172.2 ps setup at SS, +22.3 / -21.1 ps hold
                     hold -21.1 ps left (the descriptor inputs, as before) and repaired again with setup allowed to suffer
                     repaired +5.8 ps setup; 7 added, 69 resized, 2 moved; 42 nets routed again
                     the changed nets' reroute stopped once on u_crossbar/g_source[2].data[72]_reg/SE without
                     access point; the scan enable net scan_en_tree_0_58 was routed again with them

The slice revision's beat gate enable
-------------------------------------

The slice revision's whole run at ``2a07f14`` missed setup at SS by 2.6 ps on ``ret_valid`` into ``u_writer/u_beat_gate.u_icg/ENA``. The base's repair had put a hold buffer (``hold8661``, ``BUFx2``) on ``ret_valid``'s stem between the port and its input buffer, for the hold of the writer's ``beat_valid`` register, and the stem also feeds the beat gate's enable, which is timed against the clock gate's own clock pin, 156 ps before the budgets' reference register. At the fast corner the ``beat_valid`` path has +3.7 ps of hold with that buffer's 11 ps and the enable +66.4 ps, so the enable does not need it.

``flow/eco_gate_enable.tcl`` runs before the slice revision's repair, on the base's final database and parasitics under the revision's constraints. For each clock gate enable with less than 10 ps of setup it takes the hold buffers off the enable's worst path, puts a buffer of the same cell at the driver of each branch that leaves the path after them, and sizes the cells left on the path to the SLVT size of their function that gives the enable the most setup, since the changed nets stay without wires until the repair routes the whole slice again.

Three versions were run:

* ``e3816f4`` without the sizing and with the new buffer at the branch's first load, 23 um west of the driver: the enable went from -58.8 to -16.3 ps before routing, the repair read +14.5 ps and left the input buffer at ``BUFx2`` and the AND2 at x2, and after the whole reroute the revision read -24.8 ps at SS, -6.1 ps after 36 threshold swaps.
* With the sizing and the buffer at the driver, the enable read +26.1 ps before routing and the revision's final stage +9.4 ps at SS and +4.1 ps of hold at FF. Its whole run then failed the structure check on an undriven pin, ``u_writer._05951_.B``: the timer's ``make_net`` and ``connect_pin`` had left the new buffer's output and the ``beat_valid`` branch's NAND2 input unconnected, which that run was the first to read (the first version had the same fault). The run was stopped.
* ``12ae648`` makes the edits on the database and checks every connection that it made and that no input pin is left without a net; ``GATE_FAULT=1`` leaves the branch's loads off the new net, and the step stops ("1 more input pins without a net after the moves").

.. code-block:: text

   eco_gate_enable pa_slice (12ae648): u_writer/u_beat_gate.u_icg/ENA: setup -58.8 ps;
       hold8661 (BUFx2_ASAP7_75t_R) taken off the path, between ret_valid and net8657
       gate_hold_1 (BUFx2_ASAP7_75t_R) on u_writer/u_beat_gate.enable now drives u_writer/_05951_/B
       u_writer/_05950_ AND2x2_ASAP7_75t_L -> AND2x4_ASAP7_75t_SL, enable setup 11.5 ps unrouted
       input2831 BUFx2_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, enable setup 26.1 ps unrouted
   eco pa_slice (revision): routed -104.8 ps setup at the revision's budgets;
       hold -17.2 ps left, repaired again with setup allowed to suffer; 20 added, 127 resized, 38 moved
       whole reroute on 7 threads, 0 violations
   final pa_slice (revision): 36 threshold swaps; +6.7 ps setup at SS, +3.3 ps hold at FF

The revision's first whole run on this layout (``signoff run signoff/pa_slice_eco.toml -j 3 --record``, flow of ``82e9225``) read setup +6.3 ps and hold +3.3 ps with 0.48% of the cells changed, and failed only its slack check on the pending row for the 2.6 ps miss, which had nothing left under it. With the row removed (``fd2d182``) the same run ends SIGNOFF PASS with 29 passed, among them frozen, equiv, LVS, DRC, electrical, slack (+6.3 / +3.3 ps), IR, bench and mutants (``runs/pa_slice_eco_signoff_fd2d182.txt``, 26 minutes).

The top with the slew step routing its own nets
-----------------------------------------------

After the repair above, the repair's reroute of its 42 changed nets stopped on ``u_crossbar/g_source[2].data[72]_reg/SE`` without access point; the net ``scan_en_tree_0_58`` was routed again with them, and that second start began from the 1,052 violations that the stopped start had left (530 shorts, 253 end-of-line keep-outs, 177 metal spacing, mostly clock nets against the supply rails and the ``pclk`` delay chain at the west edge) and held them for 15 passes. The repair then routed the whole top again, which also ended with 1,052 violations. The run was stopped there at landing: no final stage, no whole run, and the top's build folder holds no usable top. Whether a resized cell of the slew step (resized cells take no site padding) took the scan enable pin's access was not read.

Why the top with the buffering step did not route
-------------------------------------------------

Read this session on the stopped run's reports (``eco_drc.rpt``) and databases (``5_route.odb``, ``5_3_slew.odb``, ``6_eco.odb``) with OpenROAD scripts of the session, not kept: the changed nets' reroute went from 2,705 violations after its first pass to 1,052 after its fifth and held that count for its last twelve passes; the whole reroute went from 19,811 to 1,054 and ended at 1,052. The 1,052 are 530 shorts, 253 end-of-line keep-outs and 177 spacing violations; most are between two signal nets on M2 to M7, spread over the crossbar from x = 125 to 375 um below the partitions. 572 of them lie within 3 um of the 653 buffers of the slew step, 261 within 1 um; 207 lie within 3 um of the 69 cells that the repair resized. No cell overlaps another and none has its row's orientation. The step's buffers had crowded the crossbar past what the router closes; a pin without access point was the first sign of it, not its cause.

The slew step after the repair, by sizing
-----------------------------------------

``886eaa8`` runs the slew step after the repair after routing, on the repaired and rerouted top (the repair's database is kept as ``6_eco_repair.odb``), and changes it: for each net with a load pin over 290 ps (the limit less 30 ps, for the difference between the flow's extraction and sign-off's) it tries the driver's other cells of the same function and pins, threshold swaps first and then larger cells by area, and keeps the first that takes the net's loads and the loads of the nets that feed the driver to 290 ps or less without a worse setup slack at SS, hold slack at FF or total hold slack. The net keeps its routed wire, so each trial is timed on its extracted parasitics. The nets that no cell brings under 290 ps, those whose wire resistance sets the slew, are buffered again as before (wire at 2.2 times the estimate, every other net held). Only the nets of new, resized or moved cells are routed again.

A trial without routing (``SLEW_DRY=1``) on the routed top before its repair, with the extraction of the run above: 214 pins over 320 ps and 429 over 290 ps before; 187 drivers sized, 114 pins left over 290 ps, on 10 nets, which 15 buffers took under (read without their new wires). The worst of those nets, ``u_crossbar/net11877``, read 575.5 ps with its ``BUFx10`` and 562.8 ps with a ``BUFx24``.

The top's ECO stage with it, on the routed top of ``6554d1d`` (8 threads):

.. code-block:: text

   eco germander_pa: routed -107.0 ps setup at SS, +21.2 / -22.3 ps hold
                     repaired +5.4 ps setup at SS, +5.7 ps hold at SS, -22.3 ps hold at FF (the descriptor inputs, as before)
                     70 added, 83 resized, 4 moved; 222 nets routed again in 36.6 minutes, 0 violations
   slew germander_pa: 32 pins over 320 ps and 231 over 290 ps at SS on its own extraction; setup -2.7 ps at SS
                     116 drivers sized: 101 threshold swaps, 15 larger cells (place12269 BUFx3 -> BUFx10,
                     place12156 BUFx10 -> BUFx24, wire20483 BUFx4f -> BUFx24, ...); 54 pins left over 290 ps
                     5 nets buffered again with 5 cells (net12269, net12156, net20482, net20465, net20471)
                     20 cells new or of another footprint, 5 moved; 37 nets routed again in 37.4 minutes, 0 violations
   trim germander_pa: -2.0 ps setup at SS before, 2 threshold swaps, 0 slew swaps, no driver over 320 ps
   final germander_pa: setup +2.6 ps at SS, hold +3.9 ps at FF

The top's whole run on this layout (``signoff run signoff/germander_pa.toml -j 4 --record`` at ``886eaa8``, 102 minutes, ``runs/germander_pa_signoff_886eaa8.txt``) ends SIGNOFF FAIL with 27 passed: slack +2.6 ps of setup and +3.9 ps of hold in every corner and both modes, clocks, crossings, LVS, DRC on 276 of 1,378 windows, IR 1.58%, gatesim, bench and mutants (30 of 30 caught) among them. Its electrical check found no pin over the slew limit at any corner and failed on the pending slew row, which therefore had nothing left under it and is removed, and on the ``tool:`` port buffer row, whose 2,194 ports are the same as before (the electrical check alone on the same layout at ``55925c0``, with the row removed, is open only on the ``tool:`` row: ``runs/germander_pa_electrical_55925c0.txt``); goals stay open on the list mesh (731 triangles per 1,000 cycles). ``make checks`` at ``886eaa8`` (``runs/checks_886eaa8.txt``) fails on flat timing (setup -29.4 ps at the slow corner, TNS -786.5 ps, on the slices' return inputs; hold -8.3 ps at the fast corner, TNS -193.3 ps, from ``u_slice2`` into the crossbar) and core skew (156.5 ps at the slow corner, 133.0 ps at the fast), as at ``cc97a0a``, and passes SLVT share (3.31% at the top), utilization, channels, port buffers, scan shift (14 chains) and four-state.

The top's revision on this layout
--------------------------------

``make revision-final-germander_pa THREADS=8`` at ``886eaa8``, on the top's final database above and the partitions' revisions of ``fd2d182`` (slice) and ``ba0c24b`` (reorder):

.. code-block:: text

   eco_return_pins: 140 ports of ret3 moved to the east edge between 2.0 and 84.0 um; 39 cells added, 319 nets routed again, 0 violations
   eco germander_pa (revision budgets): routed +1.2 ps setup at SS, -19.7 ps hold at FF (the descriptor inputs)
                     repaired +5.3 ps setup at SS; 25 added, 2 resized; 50 nets routed again in 36.2 minutes, 0 violations
   slew germander_pa: 0 pins over 320 ps, 10 over 290 ps; 9 drivers sized, none buffered again
                     7 cells of another footprint, 2 moved; 14 nets routed again in 33.8 minutes, 0 violations
   trim germander_pa: 0 swaps; final +5.2 ps setup at SS, +4.2 ps hold at FF

The revision's whole run (``signoff run signoff/germander_pa_eco.toml -j 8 --record`` at ``886eaa8``, 53 minutes, ``runs/germander_pa_eco_signoff_886eaa8.txt``) ends SIGNOFF OPEN with 28 passed and nothing failed: slack +5.2 ps of setup and +4.2 ps of hold, frozen (the 140 ``ret3_`` pins as the only pin and pin order changes), equiv, electrical slew met at every pin, clocks, LVS, DRC on 276 of 1,378 windows, IR 1.58%, mutants, and the 3% goal with 0.64% of the base's cells changed. It is open only on two pending rows: the ``tool:`` port buffer row (the same 2,194 ports) and the list mesh goal (731 triangles per 1,000 cycles).

``make checks-revision`` at ``886eaa8`` (``runs/checks_revision_886eaa8.txt``) fails on the revision's flat timing (setup -10.1 ps at the slow corner on ``ret3_data[102]`` into ``u_slice3/u_writer/beat_data[102]_reg``, TNS -39.3 ps; hold -7.1 ps at the fast corner from ``u_slice3/u_assembler.u_output/setup_valid_inverted_reg`` to the port ``setup3_valid``, TNS -155.4 ps) and core skew (156.3 ps slow, 132.7 ps fast), and passes the frozen macro check (every SRAM and partition where the base has it). ``make checks-faults`` at ``886eaa8`` (``runs/checks_faults_886eaa8.txt``) saw each of the nine checks fail on its spoiled input, and passed.

``.ci/run`` from a fresh clone with an empty home folder passed at ``886eaa8`` (12.2 minutes) and at ``2383eae`` (10.5 minutes).

What was not run
----------------

* ``make signoff`` from a fresh clone (every level from an empty build folder); the partitions and their revisions were not built again this session, and their figures stay those of their whole runs at ``6554d1d``, ``fd2d182`` and ``ba0c24b``.
