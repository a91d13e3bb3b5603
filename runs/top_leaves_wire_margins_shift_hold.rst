Top clock leaves, long-wire margins and the clk-to-pclk shift hold
=================================================================

This record covers flow commit ``e6c4ae0`` on the build folder of the record "Tie cells, the shift session's clock gates, a slew step and a second repair round at the top" (same machine). Only top-level scripts changed (``flow/cts_top.tcl`` and ``flow/cts_shift.tcl``), so the partitions' databases are those of that record and the top was built again from its tree stage through its final stage. Thread counts: the top's stages on eight threads; the partitions' whole runs and the revisions' runs with ``-j 3``, the top's with ``-j 4``.

Causes read before the changes
------------------------------

Each cause was read from the top's whole run at ``d032aea``, from ``make checks`` at the same build, or from an OpenSTA session on the routed top with the repair stage's extraction (``5_route.odb`` and ``eco_before.spef``), and looked up in the database with OpenROAD queries (driver, loads, places).

Crossbar slew. On the routed top, before the repair after routing, 240 pins were over 0.32 ns at the slow corner (up to 0.454 ns). Most sat behind the tree stage's own repeaters: ``BUFx3`` cells driving one or two loads over 143 to 149 um (``u_crossbar/place13786``, 146.8 um, 453.9 ps at its load), just under that stage's 150 um wire limit, and ``NAND2x1`` and ``NOR2x1`` gates driving 50 to 78 um. The placement estimate had these under 0.272 ns (the 15% margin). The repair after routing then found 133 slew violations and inserted 119 buffers, and the reroute of its changed nets left 58 pins over in sign-off.

Clock slew and the latest register. Two BUFx16f wire buffers that ``clock_tree_synthesis -repair_clock_nets`` put in series with leaf drivers sat at one end of their loads: ``wire15657`` at x = 277.0 um drove six registers from 282.7 to 423.1 um, and ``wire15658`` at 154.6 um drove seven from 8.7 to 150.4 um. Sign-off read 116.3 ps of clock slew at the typical corner at the far end (``u_crossbar/vertex_valid[3]_inverted_reg``), and ``u_core_reset.stretch_count[2]_inverted_reg``, at x = 8.7 um behind ``wire15658``, was the latest register of the design. The tree builder's leaf clusters spread up to 147 um along the spine (``clknet_leaf_2_clk_regs`` 136 um, ``clknet_leaf_31_clk_regs`` 146.7 um, ``clknet_leaf_38_clk_regs`` 132.4 um).

Shift hold from ``clk`` to ``pclk``. At the tree stage the shift session read +21.2 ps of hold on ``core_read_data[22]_inverted_reg`` to ``apb_prdata[22]_inverted_reg/D`` at the slow corner, so no hold cell went on it; the path is one ``NAND2x1`` between the two registers. Sign-off read -6.6 ps (SS), -10.4 ps (TT) and -6.2 ps (FF) on the routed top: the routes took 28 ps from the skew between the ``clk`` branch behind ``u_apb_core.u_read_gate`` and the ``pclk`` tree with its 22 delay buffers.

Flat hold at the slow corner (-22.6 ps, ``scan_in[3]`` into ``u_crossbar/g_source[0].data[292]_reg/SI``, +8.8 ps in the top's own run). The port budgets count from the register whose clock arrival lies nearest the mean (``at_mean_arrival``). Across the hierarchy that register is a slice's (``u_slice1/u_writer/g_staging[0].g_quarter[0].quarter[100]_inverted_reg``, early arrival 550.4 ps), against the top's own 581.8 ps, so the scan inputs arrive 31 ps earlier in flat timing.

Changes (``e6c4ae0``)
---------------------

* Tree stage, clock leaves: a buffer-driven clock net whose registers span more than 90 um gets its driver moved to the centre of their bounding box. Five drivers moved (``clkbuf_leaf_0`` of ``g_source[3]``, ``clkbuf_leaf_2_clk_regs`` by 50 um, ``clkbuf_leaf_31_clk_regs``, ``wire15657`` from 277.0 to 352.9 um, ``wire15658`` from 153.7 to 80.2 um); ten leaf drivers wider than 60 um became ``BUFx12f``.
* Tree stage, long wires: cut at 120 um (was 150), with 35% slew and 20% capacitance margin (was 15% and 10%): 1,098 long wires and 357 slew violations, 1,501 buffers on 1,144 nets (474 on 344 before).
* Tree stage, scan inputs: hold repaired as if ``scan_in`` arrived 35 ps earlier than its budget (the flat reference register above).
* Shift session: 30 ps more hold uncertainty from ``clk`` to ``pclk`` (38 ps in place of 8) while it repairs, so that the ``apb_prdata`` paths leave it with 45 ps of hold.

Tried at the tree stage and not kept (placement parasitics, on a copy of the tree database):

* Copies of the leaf driver for groups of at most 45 um, fed from the driver's input net, after taking the two wire buffers out: 9 leaves split by 12 copies; setup went from +1.8 to -79.3 ps and hold to -61.3 ps before repair, a leaf driver on the loaded net of ``wire15659`` took 186.8 ps, and after repair (with the wire limit at 100 um) setup stood at -1.2 ps.
* The same with groups of 60 um, the wire buffers kept: 5 copies; the latest register went from 782.9 to 803.6 ps, since the copies' input wires (up to 190 um) load the leaf nets.
* Wires cut at 100 um: 2,474 long wires took 2,890 buffers.
* A ``BUFx6f`` halfway along each return link (555) to cut the slew at the slice's pin: the top's own worst setup fell to +13.9 ps on ``ret3_data[8]`` into ``u_slice3``, since the slice's view does not credit the sharper slew.

Stage results of the top
------------------------

.. code-block:: text

   tree stage:   before +1.8 ps setup, +13.2 / -16.2 ps hold (slow / fast); leaf drivers centred -11.9 ps;
                 long wires buffered -16.0 ps; repaired with margin +26.0 ps setup, +16.8 / -16.7 ps hold
                 (the fast figure is the four u_sliceN/setup_ready pins, which no top cell reaches)
   shift:        before hold +4.0 / -48.8 ps; with the clk-to-pclk uncertainty -15.1 / -48.8 ps;
                 repaired +18.7 / -17.4 ps (setup_ready again)
   global route: setup -4.4 ps, hold +27.2 / -12.7 ps
   detail route: 17,168 violations after the first pass, 0 after five, 51.9 minutes on 8 threads (peak 20.0 GB)
   repair:       routed -98.0 ps setup, +22.1 / -0.8 ps hold; 100 slew violations, 84 buffers;
                 repaired +5.0 ps, +12.2 / +2.1 ps; 89 added, 161 resized, 5 moved, 296 nets routed
                 again in 35.2 minutes, 0 violations
   swaps:        before -44.8 ps setup, -1.0 ps fast hold; 62 threshold swaps (41 of them for slew),
                 12 drivers still over 0.32 ns; after +2.2 ps setup, +11.3 / -1.0 ps hold;
                 2 clock driver swaps, worst register clock slew at the typical corner 93.9 ps

Whole runs and checks at ``e6c4ae0``
------------------------------------

The lines are in ``runs/*_signoff_e6c4ae0.txt``, ``runs/checks_e6c4ae0.txt``, ``runs/checks_revision_e6c4ae0.txt`` and ``runs/checks_faults_e6c4ae0.txt``. Every whole run was made with ``--record``; the partitions' runs ended before the top's began.

============================ ================ ======================================================================
Run                          Verdict          Figures
============================ ================ ======================================================================
``pa_slice``                 SIGNOFF PASS     setup +13.6 ps, hold +0.005 ps, IR 0.56%, 31.24 mW (same database as at ``d032aea``)
``pa_reorder``               SIGNOFF PASS     setup +50.4 ps, hold +3.4 ps, IR 0.33%, 12.75 mW
``pa_slice_eco``             SIGNOFF PASS     setup +3.4 ps, hold +3.8 ps, 0.49% of cells changed
``pa_reorder_eco``           SIGNOFF PASS     setup +19.3 ps, hold +4.6 ps, 0.02% of cells changed
``germander_pa``             SIGNOFF OPEN     26 passed; setup +2.2 ps; hold -1.03 ps at FF at one endpoint; slew at 19 pins at SS
                                              (0.521 ns); clock slew 93.9 ps at TT at 36 pins; the ``tool:`` port buffer row; IR 1.57%
                                              with the partitions at their own runs' power; DRC 87 minutes on 276 of 1,378 windows
``germander_pa_eco``         not reached      cut off in its DRC check when the machine was shut down; its output folder and the
                                              build were lost with the machine, so no excerpt is in ``runs/`` (see below)
============================ ================ ======================================================================

The top's revision was built by ``make revision-final-germander_pa THREADS=8`` on the base top of ``e6c4ae0``: the ``ret3_*`` pin move (140 ports to the east edge between 2 and 84 um, 39 cells added, 319 nets routed again), then the repair against the revision's budgets (routed +2.5 ps setup and -1.3 ps hold at FF; 12 slew violations, 3 buffers; 1 hold buffer; 4 added, 7 resized, 11 nets routed again in 30.1 minutes), then two slew swaps; its final stage reads +7.9 ps of setup and +2.1 ps of fast hold.

Changes of each revision against its base, as the revision's repair stage counts them and sign-off's goal judges them:

================== ========== ===== ======= ===== ============ =======================
Level              Base cells Added Resized Moved Nets routed  Share (sign-off goal)
================== ========== ===== ======= ===== ============ =======================
``pa_slice``       42,826     35    134     28    42,121       0.49%
``pa_reorder``     26,776     5     1       0     25,158       0.02%
``germander_pa``   37,768     43    7       0     330          not read (run cut off)
================== ========== ===== ======= ===== ============ =======================

The top's row counts the pin move's 39 cells with the repair's 4; its nets routed again are the pin move's 319 and the repair's 11; its cells before are the repair stage's count after the pin move. The partitions reroute every signal net in their revision's repair (``ECO_ROUTE=whole``), 316 and 10 of them changed. The share is sign-off's own figure (``eco_changed_cells_pct``), whose base count leaves the taps out and whose changes include the final stage's threshold swaps, so it differs from the stage's counts.

The top revision's whole run (``signoff run signoff/germander_pa_eco.toml -j 4 --record``) did not end: the machine was shut down while its DRC check ran, and the build folder, the run's output folder and its console log went with the machine. Before that its progress lines had shown frozen, equiv, slack (36 of 36 items), mutants and the lock passing, the clocks item open on its pending row (clock slew at TT, the base's tree), and the electrical check failing on slew at 15 pins at SS (up to 0.366 ns, crossbar pins as in the base) beside the ``tool:`` port buffer row; the pending row for that slew was written while the run was going on, so the run did not read it. These lines were read off the screen and no file of them survives, so they are no sign-off result; the revision has no verdict at ``e6c4ae0``.

What the changes gained and what they lost
------------------------------------------

* Shift hold: met at every corner in the top's whole run (it was -6.6 / -10.4 / -6.2 ps).
* Flat hold at the slow corner: +8.0 ps (was -22.6 ps). Flat hold at the fast corner -6.3 ps (was -6.5 ps), on a slice's ``read_data`` register into a crossbar register, where the slice's clock pin is driven by the top's ``BUFx4`` delay buffer with 92 ps of slew at the slice's first tree buffer, which the slice's view does not show; the repair after routing holds the top with 2 ps of margin.
* Crossbar slew: 19 pins over at SS in sign-off (was 58). The two worst (0.521 ns at ``u_crossbar/_32947_/B2``, 0.455 ns) are behind ``BUFx2`` wire buffers that the repair after routing put on 112 to 115 um wires (``u_crossbar/wire20011``, ``wire20015``); the rest are within 46 ps of the limit, behind the tree stage's ``BUFx3`` repeaters on 105 to 108 um wires and one register driving 43 um.
* Clock slew: 93.9 ps at the typical corner in the final stage's own timing (was 116.3 ps in sign-off), now on ``clknet_leaf_38_clk_regs``: moving ``wire15657`` to the centre of its registers put 137 um of its input wire on that leaf's net. ``clknet_leaf_31_clk_regs``, centred, still reads 81.0 ps: its registers span 145 um, and half of that from the centre is too long.
* Core skew across the hierarchy: 150.0 ps at the slow corner and 119.7 ps at the fast corner (was 135.7 and 103.8 ps): the latest register is now ``u_request_network/g_arbiter[2].u_arbiter.bank_valid_inverted_reg``, behind the moved ``wire15657``, at the end of its longer input wire. The centring made this worse.
* Hold in func at FF: -1.0 ps on one endpoint (``g_link[2].u_dispatch_link.g_payload.near_payload[64]_reg/QN`` straight into ``u_crossbar/vertex_data[1044]_inverted_reg/SI``), where the swap step finds no cell to slow.

What the next build should do
-----------------------------

* Feed a wire buffer that sits far from its leaf driver from a buffer of its own beside that driver, on the driver's input net, so that its input wire leaves the leaf's net; split leaves wider than 120 um in two halves, each driven from its own centre; judge both on the routed top, not on placement parasitics, whose M5 clock estimate put ``wire15657``'s registers earlier than routing did.
* Keep ``BUFx2`` and ``BUFx3`` out of the long-wire repair at the top, whose 105 to 118 um wires they drive to the limit once routed.
* A targeted repair on the routed top for the last misses (the one hold endpoint, the two slew nets behind ``BUFx2`` wire buffers), touching as few nets as possible, since each reroute of crossbar nets detours them.
