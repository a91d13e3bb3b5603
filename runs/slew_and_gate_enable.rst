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

What was not run
----------------

* The top's whole run on either version of the slew step; the top's figures of record stay those of its whole run at ``cc97a0a`` on the flow of ``6554d1d``.
* The top's ECO revision, ``make checks``, ``make checks-revision``, ``make checks-faults`` and ``make signoff`` from a fresh clone.
* ``.ci/run`` was not run from a fresh clone at this landing; ``make -n ci`` parses, and the changes touch only the repair and revision rules of the Makefile.
