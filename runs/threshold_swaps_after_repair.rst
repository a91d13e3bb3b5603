Threshold swaps after the repair, and the order of parasitics and constraints
============================================================================

Every stage was built again from an empty build folder on a new machine (a faster one: the slice's detailed routing took 33 minutes on seven threads, against 70 on the machine of the record "Rebuild from an empty build folder, the setup_ready hold skew and the descriptor budget in the base repair"), from flow commit ``4a12859`` on, the slice on seven threads and the reorder on eight up to the repair, four threads for the final stages. The same flow gave other figures than on the earlier machine from global routing on (slice global route -10.5 ps against -12.1 ps), so a build is not repeated exactly across machines; the cause was not read.

Route and repair
----------------

.. code-block:: text

   route pa_slice, global route:  setup -10.5 ps, fast hold -5.3 ps
   route pa_slice, repaired:      setup  +7.5 ps, fast hold -30.0 ps (one endpoint)
   detailed route: 33.0 minutes on 7 threads, peak 17.7 GB; 13,125, 1,919, 1,426, 56, 6, 0
   eco pa_slice: routed   +2.3 ps setup, -39.7 ps fast hold
   eco pa_slice: repaired +5.6 ps setup,  +4.1 ps fast hold; 148 cells added, 1 resized
   whole reroute: 35.7 minutes on 7 threads; 13,163, 1,991, 1,386, 41, 10, 0

   route pa_reorder, global route: setup -7.6 ps, fast hold -5.1 ps
   route pa_reorder, repaired:     setup +0.7 ps, fast hold -24.2 ps
   detailed route: 47.4 minutes on 8 threads, peak 11.2 GB; 6,374, 783, 378, 13, 0
   eco pa_reorder (revision's descriptor budget): routed   -12.3 ps setup, -9.0 ps fast hold
   eco pa_reorder (revision's descriptor budget): repaired +12.3 ps setup, +6.0 ps fast hold; 82 cells added, 1 resized
   whole reroute: 50.0 minutes on 8 threads; 6,315, 689, 359, 6, 0

The slice's route stage ends with one fast hold miss of -30 ps. A trial on its saved global routes (``5_1_grt.odb``) showed the cause: the first setup repair removes ten buffers, the hold repair then meets every endpoint at +8.0 ps, and the second setup repair, with the delay cells barred again, swaps the hold cell on ``setup_ready`` into ``u_assembler.u_output/setup_valid_inverted_reg`` (``HB4xp67``) for a ``BUFx2``, which gives back the hold. The repair after routing meets it, so only the route views, which the top is routed against, carry the miss (the top's tree stage read -16.8 ps of fast hold on ``u_slice0/setup_ready`` against them). Not changed in this build.

The reroute moves slack
-----------------------

The final stage of the slice timed its database at -11.8 ps of setup, where the repair had left +5.6 ps before its whole reroute:

.. code-block:: text

   Startpoint: ret_data[34] (input port clocked by clk)
   Endpoint: u_writer/beat_data[34]_reg
     530.0  930.6 v input external delay
      28.5  959.1 v ret_data[34] (in)
     150.6 1109.7 v hold10529/Y (HB4xp67_ASAP7_75t_R)
     140.5 1251.4 v hold4783/Y (HB4xp67_ASAP7_75t_R)
      45.1 1296.9 v input2729/Y (BUFx2_ASAP7_75t_L)
                 -11.8 slack (VIOLATED)

Two delay cells of 140 to 150 ps each at the slow corner, whose delay follows their load, sit on the return input, where the tree stage put them for hold. Another repair would need another reroute, which moves slack again. From flow commit ``b916513`` the final stage first runs ``flow/eco_trim.tcl``, which swaps cells to their next faster threshold flavor on the worst path, one at a time. A threshold swap keeps the footprint and every pin shape, so nothing is routed again. The resizer's own threshold move was tried first and swapped ``hold10529`` from ``HB4xp67_ASAP7_75t_R`` to ``BUFx4_ASAP7_75t_SL``, another footprint; the step's check stopped on it, and the swaps are made by the step itself.

Sign-off reads the port paths from another register
---------------------------------------------------

The reorder's first whole run at flow commit ``b916513`` failed on one hold path that the flow timed as met:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 342 s
           fail hold/func/FF: -0.002399 ns (at least 0), desc_valid to u_intake/state[1]_inverted_reg/D; 1 of 11071 endpoints miss

The SDC counts every port budget from the register nearest the mean clock arrival, which it picks when it is read (``at_mean_arrival``). The flow's stages read the SDC before the parasitics, and there it picked ``g_queue[2].u_dispatch_queue/dispatch_data[0]_inverted_reg`` (200.1 ps at the fast corner); sign-off, which reads the parasitics first, picked ``u_retired_queues/g_queue[3].g_entry[6].data[11]_reg`` (193.5 ps). With the SPEF read first, the flow's own session read -2.37 ps on the same path, against sign-off's -2.40 ps and +4.21 ps the other way round. From flow commit ``8706199`` the threshold-swap step and the final stage read the parasitics first. The repair after routing (``flow/eco.tcl``) still reads the SDC first, and was not changed in this build, since that would route both partitions again; its port-path figures are therefore a few picoseconds off sign-off's, and the swap step, which reads them in sign-off's order, takes up the difference.

The step also swaps cells to a slower flavor for hold, on the worst hold path, up to 4 ps of hold in the partitions (0 at the top), and undoes a swap that takes the worst setup below the lower of its figure and zero; a setup swap is undone where it takes hold below the lower of its figure and zero. Registers and clock cells are passed over.

Clock slew at the typical corner
--------------------------------

The reorder's second whole run (flow commit ``8706199``) passed slack and failed one other check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 599 s
           fail slew/func/TT: 61.282 ps (at most 60), u_intake/conn_write_word[6]_inverted_reg/CLK; 2 of 5378 pins over

The flow does not time the typical corner. From flow commit ``546843b`` the step first opens a session at the typical corner alone (base only, since the revision freezes the clock tree), and a leaf driver that reaches more than 58 ps at a register clock pin takes its next faster flavor. The flow's session read the same 61.3 ps.

Swaps made
----------

=============== =========================================================================== ========================== ==========================
Level           Swaps                                                                       Before (flow's own timing) After
=============== =========================================================================== ========================== ==========================
``pa_slice``    five ``HB4xp67`` delay cells R to L on return inputs (setup)                setup -15.6 ps, hold 0.0   setup +12.8 ps, hold 0.0
``pa_reorder``  ``clkbuf_leaf_15_clk_regs`` L to SL (clock slew); four cells on             setup +25.9 ps, hold -2.4  setup +4.2 ps, hold +3.4
                ``desc_valid`` and ``desc_data`` paths, SL to L or L to R (hold)
=============== =========================================================================== ========================== ==========================

The reorder's figures are against the revision's descriptor budget, which its base repair and swaps read; against its own budget its final setup is +50.4 ps. The slice's fast hold of 0.0 ps is on a scan path from one register's output straight into the next one's scan input (``u_assembler.u_vertices/entries[3519]_inverted_reg/SI``), with no cell between that a swap could slow; the clock slew at its registers is 56.1 ps at the typical corner, and no clock cell was swapped.

The top
-------

The top was placed and given its tree against the partitions' routed views of this build, four threads (flow commit ``4a12859``), and routed on eight:

.. code-block:: text

   cts_repair germander_pa: tree built slow: setup -145.1 ps, hold -122.4 ps
   cts_repair germander_pa: repaired fast: setup 194.6 ps, hold -16.2 ps (tns -43.6)
   cts_top germander_pa: repaired with margin slow: setup 26.6 ps; fast hold -16.8 ps (tns -42.1)
   cts_shift germander_pa: shift repaired fast: hold -17.4 ps (tns -44.5)
   route germander_pa: global route slow: setup -0.5 ps; fast hold -12.9 ps (tns -37.4)
   detailed route: 61.9 minutes on 8 threads, peak 21.6 GB; 15,719, 4,014, 3,505, 90, 6, 5, 5, 0

The fast hold misses at the tree stage are the four slices' ``setup_ready`` pins (-16.8, -13.1, -9.2 and -3.0 ps), nets from a top port straight into a slice pin with no top cell on them; the slices' route views lack the hold cell that their final views hold (see above), and against the final views the top's repair stage no longer lists them.

.. code-block:: text

   eco germander_pa: routed slow: setup -95.7 ps, hold 14.2 ps
   eco germander_pa: routed fast: setup 236.4 ps, hold -6.0 ps
   eco germander_pa: repaired slow: setup 5.2 ps, hold 14.2 ps
   eco germander_pa: repaired fast: setup 236.4 ps, hold 2.1 ps
   eco germander_pa: cells: 35405 before, 146 added, 0 removed, 174 resized, 2 moved; nets routed again: 376
   routing took 37.1 minutes on 8 threads; the changed nets routed; nets routed again: 376
   (router violations after each pass: 9,335, 1,001, 686, 32, 3, 3, 0)

The routed top missed setup by 95.7 ps in the crossbar again (``u_crossbar/vertex_data[...]`` destination registers), and the repair met it on the routed database's parasitics. The reroute of the 376 changed nets reached zero violations without a pin access stop, for the first time at the top, but left setup at -74.6 ps on the same destination registers (``u_crossbar/vertex_data[963]_inverted_reg/D`` and nine more under -15 ps): the new routes of the changed crossbar nets are longer than their estimate. The threshold-swap step then took setup to +3.0 ps with 20 swaps, L to SL, on the crossbar's select buffers and inverters (``u_crossbar/place11845`` ``BUFx10``, ``place11844`` ``BUFx5``, ``_17670_`` ``INVx2`` and others), with fast hold at +1.0 ps. Its first run at flow commit ``546843b`` made no swap, because the worst path it read was the first clock group's (a met ``pclk`` path); from ``6905fd5`` it sorts by slack over every group.

Its clock step found registers above 60 ps of clock slew at the typical corner that no swap reaches: 114.6 ps behind ``wire15657`` and 64.0 ps behind ``wire15658``, two ``BUFx16f`` buffers that the tree stage's long-wire buffering (``repair_design -max_wire_length 150``) had put on clock nets, and 79.9 and 66.2 ps behind two leaf drivers already swapped to SL (``clkbuf_leaf_38_clk_regs``, ``clkbuf_leaf_31_clk_regs``); worst 118.0 ps. From flow commit ``1847e3b`` the tree stage holds the clock nets while it buffers long wires; the top has not been built with it.

Whole runs and the project's checks
-----------------------------------

Both partitions end their whole runs SIGNOFF PASS at commit ``546843b`` (``runs/pa_slice_signoff_546843b.txt``, ``runs/pa_reorder_signoff_546843b.txt``): the slice at +13.6 ps of setup and +0.005 ps of hold, IR 0.53% and 0.56%, 31.24 mW; the reorder at +50.4 ps and +3.4 ps, IR 0.32% and 0.33%, 12.75 mW, with its clock slew under 60 ps after the leaf driver's swap. The slice's hold is the scan path named above, which no swap reaches.

The top's whole run at commit ``6905fd5`` (``runs/germander_pa_signoff_6905fd5.txt``) reads the threshold-swapped top. In the functional mode setup and hold pass at every corner. Its rtl check and its static drop (0.50% on VDD and 0.55% on VSS against 2%, with the denser mesh fed at the bumps) pass for the first time, and so does the capacitance of the long spine nets, so their pending rows are removed. Its DRC deck passed on 276 of 1,378 windows in 76 minutes, and its power is 28.4 mW. It fails on:

- slew at 109 pins at the slow corner: 1.11 ns at the reset synchronizers' D and SETN pins (``u_core_reset.u_sync``, ``u_apb_slave.u_reset_sync``), on the scan mode net that case analysis keeps out of repair; up to 0.44 ns at inputs of the scan enable tree's first level; and crossbar nets after the reroute;
- clock slew of 117.96 ps at the typical corner at 34 register clock pins, behind ``wire15657`` and ``wire15658``;
- shift hold of -17.2 ps at the slow corner on 32 endpoints from ``clk`` into ``pclk`` registers (``core_read_data[23]_inverted_reg`` to ``apb_prdata[23]_inverted_reg``), whose ``clk`` launch path runs through three more long-wire buffers on the ``clk`` root (``wire15654`` to ``wire15656``), put there after ``pclk`` had been balanced against it;
- levels: the slice's final stage wrote its GDS again at ``6905fd5`` after the slice's whole run, so no slice run has judged the GDS that the top reads (the reorder's has);
- record: its figures differ from those recorded at ``8066219`` (cell area 4,932 against 4,722 um2, 23 exceptions against 24);
- the port buffer item, tried again as the ``tool:`` row asks: it lists exactly the 2,194 ports that abut a partition pin (``setup0_`` to ``setup3_`` and ``desc_``), and no return or scan link port, which now have a port buffer at their pin; ``checks/port_buffers.tcl`` passes on all 2,194.

``make checks`` at the same build (``runs/checks_6905fd5.txt``): SLVT share (1.52% at most), utilization, channels, port buffers, the scan shift simulation through all 14 chains and the four-state simulation pass. Flat timing fails: setup -31.1 ps at the slow corner inside the slices, on return inputs (``ret1_data[51]`` into ``u_slice1/u_writer/beat_data[51]_reg``), hold -21.6 ps at the slow and -9.8 ps at the fast corner at the top; and core skew is 139.0 ps at the slow corner (106.4 ps at the fast), from ``u_reorder/u_intake/allocate_entries[5]_reg`` to ``u_core_reset.stretch_count[2]_inverted_reg``, a register behind ``wire15658``. The buffers that the tree stage put on clock nets move the top's clock against the partitions', which is the likely cause of the skew and, through the port budgets that count from the top's mean arrival, of part of the flat setup on the return inputs; that was reasoned from the paths, not shown by a run. ``make checks-faults`` was not run at this build.

The reorder's ECO revision, repaired on that base (5 cells added and 1 resized of 26,776, 0.02%, whole reroute 82.1 minutes on four threads, no swap needed: +19.2 ps setup and +4.6 ps hold), ends its whole run SIGNOFF FAIL at commit ``6905fd5`` (``runs/pa_reorder_eco_signoff_6905fd5.txt``) on two items: slew of 0.3203 ns against 0.32 ns at three pins in ``u_conn_store`` (0.3 ps over), and the record check, because the run was made without ``--record``. Its frozen check (clock tree, pins, macros) and both goals, the 3% cell limit among them, pass. The slice's revision on the new base (35 cells added, 134 resized and 28 moved, whole reroute 55.3 minutes on four threads, six threshold swaps) ends its whole run SIGNOFF PASS at commit ``9f1507c`` (``runs/pa_slice_eco_signoff_9f1507c.txt``): +3.4 ps of setup and +3.8 ps of hold, 0.49% of its base's cells changed.
