The return framing repair, and the layout run that carries it
=============================================================

A vertex whose fourth beat came with ``retN_last`` clear was dropped, but the slice's return writer (``rtl/pa_return_writer.sv``) cleared its beat count at every fourth beat, so the beats after it, up to the one with ``retN_last`` set, were staged and written as a new, well-framed vertex. The interface description (section "Shader return links") counts beats afresh only after a beat with ``retN_last`` set. The writer now holds an overrun flag, set by a fourth beat with ``retN_last`` clear and cleared by the next beat with it set; under it no beat is counted, staged or ends a vertex, so the dropped vertex counts once in ``RETURN_ERRORS`` (``275185a``). The ready loop's occupancy reads the same count, which stays at zero under the flag, while the overrun beat itself holds the input register.

The slice's layout was lost with the earlier machine's build folder, so the repair is carried by a new run of every stage of every level from an empty build folder, not by an ECO of the slice. No ECO script or metal change was written for it.

Bench
-----

The errors run starts with the case from reset: a descriptor (``seq`` 0, ``cluster`` 1, four vertices, a list of entries 0, 1, 2), eight beats of vertex 1 of tag 0 on ``ret1_`` in eight cycles (the data twice, ``ret1_last`` on the eighth only), then the four vertices. It expects one triangle V0, V1, V2 on ``setup0_`` and ``RETURN_ERRORS`` = 1. The reference model counts a group of more than four beats as one dropped vertex (it counted one for every four beats), and the random late-last injection sends 5 to 12 beats. ``signoff run signoff/germander_pa.toml --only bench``:

.. code-block:: text

   RTL of 9c01417, before the repair:
     FAIL  bench  15 of 16 items passed
     ERROR at 161.5 ns, cycle 162: setup0 batch 0 seq 0x0000: data bits 127:0 got 1433e123... expected e9ef5e7b...
     ERROR at 193.9 ns, cycle 194: RETURN_ERRORS (0x18) reads 0x00000002, expected 0x00000001
   RTL at 275185a:
     PASS  bench  16 of 16 items passed
     bench: eight-beat vertex drained at cycle 167 (1 batches, 1 triangles)

The same pair of runs on a copy with ``WINDOW_DEPTH`` = 96 gave the same outcome (16 of 16 after the repair). The strip workload stays at 1,146 triangles per 1,000 cycles and the list mesh at 731.

Mutants
-------

The slice's draw changed with the RTL. Its survivors in the function checks (``signoff run signoff/pa_slice.toml --only lock,design,bench,coverage,mutants``) and in its whole run are 11, 14, 92 and 101; 28 and 29 are no longer drawn. The top's draw (``--only lock,design,bench,coverage,mutants`` on ``germander_pa``) has no survivor: 30 of 30 caught, 20 of 20 in the control set. The new survivor, read from the RTL:

================ ====== ==============================================================================
Level            Mutant Why no test reaches it
================ ====== ==============================================================================
``pa_slice``     14     the quarter-3 gate of staging register 0 also opens while register 1 fills,
                        so the fourth beat of a vertex in register 1 overwrites quarter 3 of
                        register 0. The ready loop lets a vertex into the other register take at most
                        three beats while a staged vertex waits for its write (occupancy 4 + count +
                        1 above 5 lowers the registered ready), and the fourth comes only after the
                        write grant has cleared ``busy``; a register that is not busy is refilled
                        whole before it is written
================ ====== ==============================================================================

Survivors 11, 92 and 101 keep the reasons of the record "A new machine, the rebuild of every level, and the top's clock leaves split".

Partitions
----------

Every stage was built from an empty build folder on this session's machine: the slice on seven threads, the reorder on eight up to routing and on four from its repair on, the top's tree stage on four and its routing on seven.

.. code-block:: text

   cts_repair pa_slice:  tree built -21.6 ps setup, -61.6 ps fast hold; repaired -5.8 / +3.7 ps
   route pa_slice:       global route -13.0 ps setup, -3.7 ps fast hold; repaired +2.2 / +3.5 ps
                         detailed route 33.4 minutes on 7 threads, peak 18.0 GB, 0 violations
   eco pa_slice:         routed +6.3 ps, +1.7 ps fast hold; repaired +6.3 / +6.0 ps, 96 added
                         whole reroute 29.9 minutes on 7 threads, peak 18.4 GB, 0 violations
   final pa_slice:       1 threshold swap; +8.6 ps setup, +4.0 ps fast hold
   cts_repair pa_reorder: repaired +9.9 / +5.9 ps
   route pa_reorder:     global route -7.6 ps, -5.1 ps fast hold; repaired +0.7 / -24.2 ps
                         detailed route 45.9 minutes on 8 threads, peak 10.6 GB, 0 violations
   eco pa_reorder:       routed -12.3 ps, -9.0 ps fast hold; repaired +12.3 / +6.0 ps, 82 added, 1 resized
                         whole reroute on 4 threads, 0 violations

The router's violations after each pass:

=========================== ====== ===== ===== === == = = = =
Run                         1      2     3     4   5  6 7 8 9
=========================== ====== ===== ===== === == = = = =
``pa_slice`` route stage    12,628 2,059 1,564 147 26 4 4 0
``pa_slice`` whole reroute  12,524 2,043 1,306 91  9  6 5 5 0
``pa_reorder`` route stage  6,374  783   378   13  0
=========================== ====== ===== ===== === == = = = =

The slice's whole run (``signoff run signoff/pa_slice.toml -j 3 --record`` at ``6554d1d``, 29 minutes, ``runs/pa_slice_signoff_6554d1d.txt``) ends SIGNOFF PASS with 28 checks passed: setup +12.4 ps (``ret_data[121]`` into ``u_writer/beat_data[121]_reg``), hold +4.5 ps, IR drop 0.48% on the worst rail, 31.29 mW, 7,397 um2 of cells, DRC clean on 41 of 204 windows, gate-level simulation 24 of 24.

The top's tree stage and the budgets' reference register
---------------------------------------------------------

The SDC counts every port budget from the register whose clock arrival lies nearest the mean (the sign-off command's ``at_mean_arrival``), chosen when the SDC is read. Two sessions of the top's tree stage chose it where sign-off does not:

* The shift session read its SDC with ``scan_en`` and ``scan_mode`` held at 1, and OpenSTA then passes no rising edge through a clock gate, so the registers behind the gates were left out of the mean: 416.1 ps at the fast corner against 378.9 ps in func. The reference sat 37 ps late there, and the setup links' outputs, which abut the slices' pins and take no cell at the top, read -23.9 ps of shift hold at the fast corner (``setup1_data[300]``, 3,080 endpoints), against which 1,121 hold buffers were added elsewhere in vain. The session now reads its SDC with the case off; it lifted the case right after reading in any case.
* The setup and hold repair ran in the same session as the leaf edits (centring, feeds, splits), with the reference chosen before them. It ended with +0.8 ps of fast hold, while a fresh session on the same tree read -21.2 ps in func on ``u_reorder/desc_valid``. Dropping the port delays and reading the SDC again in that session crashed OpenSTA in ``unset_input_delay``, so the repair is now a session of its own (``flow/cts_top_repair.tcl``, ``6554d1d``).

With both, the tree stage ends as below. The fast hold that is left is on ``u_reorder/desc_valid`` and ``desc_data``, which abut the reorder's pins. The flow's sessions load both corners and get one reference register for both, the one whose worst offset from the two means is least: ``u_crossbar/vertex_buffer[3]_inverted_reg``, 44.9 ps ahead of the mean at the fast corner (334.0 ps against 378.9). Sign-off times one corner a run and picks a register at that corner's mean, so at FF it counts the descriptor inputs 44.9 ps later than the flow does; by that reading the path has about +24 ps of hold, which only the top's whole run will show. No register of the top lies within 44.9 ps of both means: the top's registers do not scale alike between the corners.

.. code-block:: text

   cts_top:         8 leaf drivers upsized, 7 centred, 6 leaves split; 556 return-link port buffers to BUFx6f;
                    long wires buffered (1,112 long wires, 361 slew violations, 1,454 buffers on 1,170 nets)
                    -80.6 ps setup, -74.4 / -91.1 ps hold
   cts_top_repair:  37 buffers, 289 resized, 53 pin swaps, 799 hold buffers;
                    +1.9 ps setup, +26.7 / -21.2 ps hold
   cts_shift:       before -4.4 / -40.0 ps hold; 1,124 hold buffers; repaired +29.3 / -21.2 ps
   global route:    setup -64.8 ps (tns -445.6), hold +19.9 / -10.2 ps

The top's routing, repair and final stage
-----------------------------------------

.. code-block:: text

   route germander_pa:   detailed route 73.6 minutes on 7 threads, peak 20.2 GB, 0 violations
                         (17,150, 4,404, 3,372, 100, 6, 6, 0 after each pass)
   eco germander_pa:     routed -107.0 ps setup, +21.2 / -22.3 ps hold; 72 slew violations, 65 buffers;
                         hold -22.3 ps left and repaired again with setup allowed to suffer;
                         repaired +5.4 ps setup, +5.7 / -22.3 ps hold; 70 added, 83 resized, 4 moved,
                         222 nets routed again
   final germander_pa:   25 slew swaps, 6 drivers still over 320 ps with no faster flavor
                         (u_crossbar/place12269 BUFx3 at 408.8 ps, place12156 BUFx10 at 373.7 ps);
                         +2.4 ps setup, +5.7 / +4.1 ps hold

The fast hold of -22.3 ps that the repair could not mend is the descriptor inputs' (see above): the top's whole run, one corner a run, reads hold met at every corner.

The top's whole run (``signoff run signoff/germander_pa.toml -j 4 --record`` at ``cc97a0a``, ``runs/germander_pa_signoff_cc97a0a.txt``) took 88 minutes and ends SIGNOFF FAIL with 25 passed, among them DRC (276 of 1,378 windows), levels, equiv, rtl, LVS, routing, gate-level simulation (24 of 24), crossings, IR drop (1.58% on the worst rail, with each partition at its own run's power), bench, coverage and mutants (no survivor). Setup is +2.4 ps at SS in func (+271.6 ps in shift), hold +5.7 ps at SS, +13.8 ps at TT and +4.1 ps at FF in both modes; the pending rows for the top's hold and its clock slew at TT had nothing left under them, which is all that failed the slack and clocks checks, and were removed, since the leaves split at the tree stage (``8b59f0b``) took every register's clock slew under 60 ps at TT. Its electrical check reads slew over 0.32 ns at 24 pins at SS, all in the crossbar: the worst three (0.409 ns) on one net that a ``BUFx3`` of the placement's repair drives (``u_crossbar/place12269``), eleven more (0.33 to 0.35 ns) on a net of a ``BUFx10`` of the same repair, and one behind a wire buffer. The port buffer item lists the same 2,194 abutting ports as before (``tool:`` row). The goals check is open on the list mesh (731 against 1,000, pending row).

``make checks`` at ``cc97a0a`` (``runs/checks_cc97a0a.txt``) fails on flat timing (setup -29.4 ps at the slow corner on ``ret3_data[109]`` into ``u_slice3/u_writer/beat_data[109]_reg``; hold +0.5 ps there and -8.3 ps at the fast corner from ``u_slice2/read_data[403]_reg`` into the crossbar) and core skew (156.1 ps at the slow corner and 132.6 ps at the fast corner, all between the top's own registers, each partition 62.1 ps), and passes SLVT share (3.15% at most), utilization, channels, port buffers (2,194 of 2,194), scan shift (14 chains) and four-state.

ECO revisions
-------------

The slice's revision (repair against the revision's budgets, with the clock tree held, and a whole reroute on four threads, 66.6 minutes):

.. code-block:: text

   eco pa_slice (revision): routed -104.8 ps setup at the revision's budgets, +9.6 / +4.6 ps hold;
                            hold -17.2 ps left, repaired again with setup allowed to suffer;
                            repaired -4.5 ps setup, +9.6 / +0.2 ps hold; 19 added, 130 resized, 39 moved
   final pa_slice (revision): -4.3 ps setup, +5.7 / +3.8 ps hold

Its whole run (``signoff run signoff/pa_slice_eco.toml -j 3 --record`` at ``2a07f14``, ``runs/pa_slice_eco_signoff_2a07f14.txt``) ends SIGNOFF FAIL with 28 passed: setup -2.6 ps at SS on ``ret_valid`` into ``u_writer/u_beat_gate.u_icg/ENA``, one endpoint of 25,533; hold +3.7 ps; 0.47% of the cells changed. The path runs from the input through the base's hold buffer on ``ret_valid``'s stem (``hold8661``, sized by the repair to ``BUFx12f``), the port buffer and an ``AND2x4`` into the clock gate's enable, every cell at SLVT; the clock gate sees the clock 156 ps before the budgets' reference register (240.5 against 396.9 ps at SS), and its enable needs 69 ps of setup, so the revision's 110 ps less on the return inputs leaves it 2.6 ps short. The revision of ``e6c4ae0``'s layout met it by 3.4 ps. It stands as a pending row. The reorder's revision (5 added and 1 resized by its repair, +15.2 / +6.0 ps after it; whole reroute 86.0 minutes on four threads, 0 violations; final stage +19.2 / +4.6 ps) ends its whole run (``signoff run signoff/pa_reorder_eco.toml -j 3 --record`` at ``ba0c24b``, ``runs/pa_reorder_eco_signoff_ba0c24b.txt``) SIGNOFF PASS with 29 passed, +19.3 / +4.6 ps and 0.02% of its cells changed. The top's revision was not built.

What was not run
----------------

* The path behind the top's global-route setup of -64.8 ps was not read; the route stage keeps no database of its global routes.
* The top's ECO revision and ``make checks-revision`` were not run on this build, nor ``make signoff`` from a fresh clone. ``make checks-faults`` at ``ba0c24b`` (``runs/checks_faults_ba0c24b.txt``) saw the base's eight checks fail on their spoiled inputs and failed itself, since the revision's macro check could not run without the top's revision.
* Whether the top's repair after routing saw the six slew drivers over the limit on its own extraction was not read.
* ``.ci/run`` from a fresh clone of ``2a07f14`` with an empty HOME, beside the running builds, ended without error in 13 minutes 17 seconds.
