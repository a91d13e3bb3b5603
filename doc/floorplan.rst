Floorplan
=========

Germander-PA is laid out as one row of five hardened partitions above a spine. The reorder stands at the west end of the row and the four attribute slices follow it, all upright. The spine runs along the south edge under the row and holds the top's own cells: the read crossbar, the request network, the completion routing and the APB slave at its west end. The shader return links enter from the south, each under its slice, and the setup links leave to the north, each above its slice. Every other port is on the west edge.

This document derives the sizes that the flow scripts use and gives the rules that the floorplan check holds them to. Every partition is sized for 53% utilization, which is the standard-cell area of the floorplan netlist, with every flop counted at the size of its scan twin, over the core's rows, that is the core less the macros and their halos. The floorplan scripts apply this rule to the netlist that they read, so the outlines follow synthesis. The numbers below are those of the netlists at ``WINDOW_DEPTH`` = 32.

Outlines
--------

================ ================ ================ ======== ========= ============ ===========
Level            Die (um)         Core (um)        Cells    Area um2  Rows um2     Utilization
================ ================ ================ ======== ========= ============ ===========
``pa_slice``     111.024 x 169.56 109.944 x 168.48 32,054   6,493.3   12,209       53.2%
``pa_reorder``   46.656 x 169.56  45.576 x 168.48  19,086   3,230.5   6,065        53.3%
================ ================ ================ ======== ========= ============ ===========

The cells and area are those of the floorplan netlist without taps. Taps add about 0.5% in each partition. The top's outline follows from its partitions and is derived below.

Every partition has a core margin of 0.54 um (two rows) on all sides. The margin keeps the rails and their via stacks clear of the edge pins, which pdngen otherwise cannot connect at the south edge.

Attribute slice
---------------

The four ``fakeram_256x128`` banks (16.72 um by 84.0 um, pins on one vertical edge on M4) stand in two columns against the west and east edges of the core, two banks high. Bank ``b`` holds vertex bits ``128*b+127 : 128*b``, so banks 0 and 1 take the west column and banks 2 and 3 the east column. The west banks are mirrored (``MY``) and the east banks are upright (``R0``), so that every pin edge faces the logic in the middle column. A halo of 2 um on the pin side keeps cells out of the banks' pin access.

The height is set by the banks. Each bank sits on the 0.048 um grid of its M4 pins, the lower one at 0.576 um and the upper one at 84.768 um, so the core takes 168.48 um (624 rows). The 0.192 um between them (four M4 tracks) is there because a bank's lowest pin (``rd_out[0]``) lies 0.048 um above its lower edge: with the banks abutting, the router left an M4 spacing fault between that pin's wire and the bank below. The width follows from the area.

=============================================== ==============
Step                                            Value
=============================================== ==============
Cell area, flops as scan flops                  6,493.3 um2
Rows needed at 53%                              12,252 um2
Middle column, 12,252 um2 over 168.48 um        72.7 um
Banks and halos, 2 x (16.72 + 2.0)              37.44 um
Die width with the margins                      111.3 um
Die width, to the nearest 0.432 um step         111.024 um
Rows available                                  12,209 um2
=============================================== ==============

The fakeram inputs need 50 ps of hold at every corner, which takes about five buffers an input once the clock tree is built. A bank has 138 data, address and control inputs, so its hold buffers (``BUFx2``, 0.073 um2) need about 50 um2 near its pin edge. At 53% a strip of 5 um beside the pin edge has about 200 um2 free, so the halo is kept at 2 um and no extra keep-out is drawn.

All pins lie between the bank columns, in the 72.5 um between the halos. The 532 setup pins (``setup_*``) are on the north edge, 0.136 um apart, and the top takes them straight up to its own ``setupN_*`` pins. The other 1,316 pins are on the south edge, 0.055 um apart and alternately on M3 and M5, so that pins on one layer are 0.110 um apart, more than two M5 tracks. From west to east the south edge carries these groups, in the order in which the spine meets them.

#. ``clk``, ``rst_n``, ``slice_id``, ``scan_*``
#. the links to the reorder (``alloc_*``, ``complete_*``, ``write_request``, ``dispatch_*``, ``done``) and the event pulses
#. the request network (``fetch_*``, ``bank_*``) and the control of both data buses
#. ``read_data`` and ``vertex_data``, interleaved bit by bit from bit 0
#. the return link (``ret_*``), which the top takes straight down to its ``retN_*`` pins

Reorder
-------

The reorder has the slice's height, so that the partition row is straight at both edges. Its two ``fakeram_256x64`` banks (16.72 um by 42.0 um) stand stacked in the north-west corner of the core, both mirrored, so that their pin edges face the logic to the east. Side by side in the two north corners they would leave less than 14 um between them at this width, a gap whose rows take no taps. The upper bank sits on its 0.048 um pin grid, rounded down so that it stays inside the core, and the lower bank sits 0.192 um below it, for the same reason as in the slice.

=============================================== ==============
Step                                            Value
=============================================== ==============
Cell area, flops as scan flops                  3,230.5 um2
Rows needed at 53%                              6,095 um2
Bank column and halo, 18.72 x 86.0              1,610 um2
Core width, (6,095 + 1,610) over 168.48 um      45.7 um
Die width, to the nearest 0.432 um step         46.656 um
Rows available                                  6,065 um2
=============================================== ==============

The 66 descriptor pins (``desc_*``) are on the west edge below the banks, 1.22 um apart on M4 and M6. The 349 spine pins are on the south edge, 0.119 um apart on M3 and M5. From west to east they carry the control and status of the APB end, the allocation, then the acknowledge, completion and dispatch links of slices 0 to 3 in turn.

Top
---

The spine must carry about 2,100 crossbar wires and 400 control wires across its middle on M2, M4 and M6. At about 30 usable horizontal tracks per um this needs 83.3 um. The spine is given 85.32 um of rows (316 rows), from the core edge at 1.08 um to the partition row at 86.40 um.

The partitions stand on a grid of 0.432 um in x and 8.64 um in y. These are the smallest steps on which the M3 and M5 tracks and the sites repeat in x, and the M4 and M6 tracks and the rows repeat in y, so every partition pin lands on a track of the top. The outline follows from the row.

=============================================== ==============
Item                                            Width (um)
=============================================== ==============
West margin                                     1.296
``u_reorder``                                   46.656
Four channels                                   4 x 4.32
``u_slice0`` to ``u_slice3``                    4 x 111.024
East bay                                        16.416
East margin                                     1.296
Die                                             527.040
=============================================== ==============

The die is 257.04 um high (1.08 um margins, 85.32 um of spine and the 169.56 um partitions), which gives an aspect of 2.05. The floorplan script reads the partitions' widths from their views, so the top's outline follows them. The spine's utilization is low by design, about 9%, because the spine is sized by its wires.

No partition has pins on its east or west edge, so a channel needs only the 2 um halo on each side. It is 4.32 um wide, the smallest 0.432 um step above 4 um. Each channel and the whole partition band are covered by placement blockages, so the top's cells stay in the spine.

The east bay is kept for a later change, in which the return link of cluster 3 moves to the east edge. The spine's east end and the lowest 140 um of the east edge hold no partition, signal pin or blockage, and only the power mesh crosses them as it crosses the whole die. The bay is 16.416 um wide, so that its rows are 14.4 um long after the halo and take taps without a blockage. Above 140 um the bay's rows and taps are removed, so no cell goes there. A blockage would not do, because one over rows that hold taps fails the legality check.

Each ``retN_*`` pin is on the south edge directly under the matching ``ret_*`` pin of slice N, on the same layer. Each ``setupN_*`` pin is on the north edge directly above the matching ``setup_*`` pin, and each ``desc_*`` pin is on the west edge level with the reorder's pin. The clocks, resets, scan ports and APB ports are on the west edge beside the spine.

Power grid
----------

============================ ================== ============ ============ =========================
Layer                        Use                Width (um)   Pitch (um)   Levels
============================ ================== ============ ============ =========================
M1, M2                       rails              0.018        0.54         all, the top in the spine
M5                           straps             0.12         5.4          all, the top in the spine
M6                           straps             0.288        5.4          all, the top in the spine
M7                           straps             0.544        10.8         top
M8, M9                       mesh               1.6          10.8         top
============================ ================== ============ ============ =========================

In a partition the M6 straps are the supply pins. The banks' M4 rails join the M5 straps over them through a macro grid with a 2 um halo. At the top the abstracts block M1 to M6, so the spine's straps stop at the partitions, and a macro grid joins every partition's M6 pins to the M7 straps. The M9 straps are the top's supply pins.

Sign-off feeds the top's grid at bump positions, not over every M9 strap. The bumps stand on a 43.2 by 51.4 um grid with VDD and VSS in a checkerboard, so each rail has one bump in every 86.4 by 51.4 um, about a 67 um pitch a rail. A bump's pad is 16 um across and reaches every M9 strap of its own rail that lies wholly under it, so each bump feeds five points 4 um apart along each of those straps. The M9 straps are aligned with the bump columns, which stand at multiples of their 10.8 um pitch, so that each pad covers two straps of its rail: VSS 7.0 um left and 3.8 um right of the pad's centre, VDD 3.8 um left and 7.0 um right. ``flow/bump_sources.tcl`` prints the table from the top's grid database, and it stands in the top's sign-off configuration. A partition is fed over its M6 pins.

pdngen's default via arrays above M6 break the deck's cut spacing, so each connection there has its own cut pitch.

============ ========== ============ ================ ===============
Connection   Cut (um)   Pitch (um)   Spacing (um)     Deck minimum
============ ========== ============ ================ ===============
M6 to M7     0.032      0.078        0.046            0.045
M7 to M8     0.032      0.078        0.046            0.045
M8 to M9     0.040      0.114        0.074            0.057
============ ========== ============ ================ ===============

The platform gives M8 and M9 no resistance, which stops any drop analysis. The top's grid stage sets them to 8.4e-3 and 8.9e-3, the values of the extraction rules, and the databases from then on carry them. The static drop is judged at sign-off against 1% in each partition and 2% at the top, and these stages do not analyse it. The drop at the top is worst at the slices' supply pins, since each slice's current comes down from M9 through M8 and along the M7 straps to its M6 pins. With the M8 and M9 straps at a 21.6 um pitch it read 2.67% on VDD and 2.98% on VSS in the top's whole run at 8066219, because the extraction rules give M7 to M9 0.4 ohm a square. The pitch is now 10.8 um, which also halves the run along each M7 strap; this grid has not yet been built or judged.

Routing layers
--------------

The partitions route signals on M2 to M6 and clocks on M4 to M6, with their supply pins on M6. The top routes signals on M2 to M7 and clocks on M4 to M7, and keeps M8 and M9 for the mesh. Each floorplan stage writes these limits into its database.

The global router holds back part of each layer's tracks, so that the detailed router finds room for pin access and for the vias between layers. Both partitions route mostly vertically, because their pins are on the north and south edges, and M3 and M5 carry most of their wire while M6 stays nearly empty.

============= ===== ===== ===== ===== ===== ===== ==============================================
Level         M2    M3    M4    M5    M6    M7    Global routing options
============= ===== ===== ===== ===== ===== ===== ==============================================
pa_slice      45%   35%   10%   10%   10%   none  none
pa_reorder    45%   45%   20%   20%   20%   none  none
germander_pa  25%   25%   15%   25%   15%   15%   resistance-aware, 10% of nets as critical
============= ===== ===== ===== ===== ===== ===== ==============================================

The top's spine carries about 2,100 crossbar wires across its middle on its horizontal layers. With the platform's quarter held back on every layer and plain layer assignment, many of them ran on M2 with detours, and the crossbar's worst path missed setup by 655.8 ps on the global routes. Holding back less of M4, M6 and M7 and weighing each net's resistance and slack in the layer assignment cleared the overflow without extra passes, and on the global routes of the clock-tree database the crossbar then met setup (the worst path was ``setup3_ready`` into a slice at -41.1 ps, slow corner). The slice's first settings, 45% of M3 and 20% above, left 18 edges overflowing after 50 extra passes, and the repair on those routes, which reroutes each change, had not ended its first pass after 40 minutes.

The partitions repair timing on their global routes before detailed routing, with 15 ps of setup margin and 15 ps (reorder) or 8 ps (slice) of hold margin, because detailed routing took 3 to 7 ps from their global-route slack and flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone. Setup is repaired a second time after the hold buffers, since those on the reorder's scan links took its setup from +16.9 to -43.0 ps. The top does not, because the repair's incremental routes lose the resistance-aware layer assignment (on the top they took the worst setup slack from -41.1 to -318.3 ps), and its misses are left to the ECO stage. The slice's hold repair, in its tree stage and here, may use the platform's delay cells (``HB1xp67`` to ``HB4xp67``). Its return inputs hold for 30 ps before its mean clock arrival, and with plain buffers the repair packed about 700 of them into the corner beside the return pins, where the detailed router stalled (the run record "Slice routing and the hold buffers at its south corners").

The detailed router stops after 31 passes in a partition and 15 at the top (its last pass is counted from 0, so the settings are 30 and 14). The first three rip up every net and take most of its time, and later passes work only where violations remain. The top's first three take 25 to 50 minutes each on eight threads, so it writes its violations after every pass. With the crossbar spread over the spine it reached zero violations in its seventh pass (16,101, 3,353, 2,791, 60, 3, 3, 0). What is left is reported in ``reports/route_drc.rpt`` and judged by sign-off.

Placement
---------

Global placement is timing driven at a target density of 0.70 in the partitions and 0.35 at the top, with one site of padding on each side of every cell. The top's cells fill about a tenth of the spine's rows. At 0.70 the placer packed the crossbar at 50 to 60% into the upper 35 um of the spine, under the slices' pins, and left the lower 50 um empty, and the detailed router left 496 violations in that cluster after five passes. The lower target spreads the crossbar over the spine's height. The scan enable reaches every scan flop (about 12,500 in a slice), and with that net in place every resized flop makes the parasitics estimator rebuild its Steiner tree, which holds placement for most of an hour. The place stage therefore takes the scan enable's loads off the net before global placement, and afterwards joins them again through a tree of ``BUFx4f_ASAP7_75t_R`` buffers, each driving the 24 nearest loads. The chains are then stitched, the ports buffered, slew and load repaired and the cells legalized. Both modes hold the scan enable constant, which keeps the port buffer and the repair off its net, so the case is lifted for that repair. Without it each tree started from the port's own driver, and sign-off read up to 3.11 ns of slew at its first level (1.04 ns in a slice).

A net that joins a port straight to a partition pin within 5 um of it (the setup links on the north edge and the descriptor link on the west edge, 2,194 ports) is left unbuffered and unrepaired from the start of placement, because a buffer on it would be legalized into the spine, far from both of its ends. Every longer link keeps its port buffer at the pin and is repaired like any other net: the return links, which cross the 85 um spine from the south pins to the slices, and the scan links. The chip's driver therefore sees a port buffer on every return input. The scan input links are released just before the stitch, which puts the top's own flops on them.

The place stage fails when a constraint names an object that the netlist lacks, when ``check_setup`` finds an unconstrained endpoint, an unclocked register or a loop, when a macro is unplaced, not fixed, turned, outside the core or overlapping another, or when a supply pin is on no supply net or a supply net is not whole. These checks run right after global placement, and the supplies are checked again after legalization.

============= =========== ============= ========= ========= ========== ========
Level         Utilization WNS (ps)      TNS (ps)  Overflow  Runtime    Memory
============= =========== ============= ========= ========= ========== ========
pa_slice      55.0%       0 (+36.3)     0         0.098     7 min      1.7 GB
pa_reorder    54.7%       0 (+82.0)     0         0.099     4 min      1.2 GB
germander_pa  10.4%       0 (+55.8)     0         0.098     11 min     2.9 GB
============= =========== ============= ========= ========= ========== ========

Slack is at the slow corner with the 5% derate, ideal clocks and placement parasitics, with the worst slack in brackets where it is positive. Runtime and memory are those of the place stage, on two threads for the partitions and four for the top. All three levels meet timing after placement. Each stage writes ``reports/place_timing.rpt``, ``reports/place_area.rpt`` and a picture, ``reports/place.png``, into the level's build folder, and the top also a detail of its south-west corner, ``reports/place_detail.png``, where the cells are large enough to be drawn.

Partition views
---------------

The top reads each partition as a macro from its views, ``views/<level>.lef`` and ``views/<level>_<corner>.lib`` in the partition's build folder, with the partition's mean register latency at each corner in ``views/<level>_latency_<corner>.txt``. They are written from the final, extracted database. The top's stages up to routing read an earlier set, ``route_views/``, written in the same way from the routed database before the partition's repair after routing (``make route-abstract-<partition>``, ``ABSTRACT_SOURCE=route``, extracted in the session), and the top's repair after routing and everything after it read the final views. The repair adds hold cells inside the partition and keeps its pins and clock tree, while its reroute takes two to four hours, so the top need not wait for it. Views written from a partition's clock-tree stage (``ABSTRACT_SOURCE=cts``) let the top start earlier, but their LEF differs from the routed one in its implant-layer obstructions, which sign-off's macro check compares with the top's database, and their latency differs by some tens of picoseconds. Each corner is written in an OpenROAD session of its own, because with several corners loaded the fast view takes the slow clock-to-output and hides hold misses at the top. A run over several corners therefore starts one session for each. The views are timed from the functional constraints with every ``set_driving_cell`` removed, since ``write_timing_model`` would count the clock port's driving cell into every arc. The LEF blocks every layer that the partition uses, M1 to M6, over the whole core.

Floorplan check
---------------

``flow/check_floorplan.tcl`` reads the placed database and the floorplan database of the level in ``BUILD_DIR`` and fails on any of the following.

============== ======================================================================================
Check          Rule
============== ======================================================================================
utilization    Partitions within 1.5 points of 53% at the floorplan, taps included, and at most 62% placed
macros         The expected count, fixed, in the orientation and corner given above. At the top, the
               row order, one row height, channels above 0 and at most 12 um, a spine of at least
               85 um and a die aspect between 1.8 and 2.3
pins           Every pin placed on its edge, between the slice's bank columns, on M6 or below in a
               partition and M7 or below at the top, clear of other pins on its layer. At the top,
               in line with the partition pin on the same layer, and none in the lowest 140 um of the
               east edge
keepouts       No cell within 2 um of a macro, every row under 14 um blocked. At the top, every
               channel blocked, no cell in the partition band west of the bay, and no macro,
               blockage or signal pin in the bay below 140 um
routing        The routing limit of the level, supply pins on M6 in a partition, M7, M8 and M9
               straps at the top, and the cut spacing above in every via array of the grid
chains         Two chains in a partition and ten at the top, each from ``scan_in[k]`` to
               ``scan_out[k]`` (at the top, into partition ``k / 2`` and out again), every scan flop
               in exactly one chain, none ending on a synchronizer's first stage, partition chains
               within 10% of each other in length, and ``scan_en`` reaching every scan flop
============== ======================================================================================

With ``CHECK_FAULTS=1`` the check instead spoils a fresh copy of the placed design once for each check (a macro turned, a pin moved to the east edge, a cell moved into a halo, a third of the rows removed, the routing limit raised, a scan input cut) and passes only if every fault is caught by its own check.

Clock trees
-----------

Every level builds its register tree with the tree builder from low-threshold buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``, ``_L``), with clusters of at most 24 sinks and 40 um across. Clock wires are estimated on M5, whose resistance is about a third of the platform's default for clocks, and they route on M4 and up. Each clock gate starts a branch of its own, and the builder adds delay at the root of the ungated registers so that both kinds of branch reach their registers together.

The memories are taken off the clock net before the tree is built and are clocked from its root: one ``BUFx12f`` at the clock port feeds one ``BUFx12f`` beside each memory's clock pin. A memory therefore sees the clock about 100 ps (slow corner) before the registers. Its inputs need 50 ps of hold at every corner, and on the register tree a memory needed about five hold buffers on each of its 138 inputs, while its setup and read paths have several hundred picoseconds to spare. Hung on a leaf of the register tree instead, the slice's banks took 6,514 hold buffers and ran out of the repair's buffer budget.

The top builds its own tree in the same way and feeds the five partitions by a branch of its own: a chain of ``BUFx12f`` from the clock port to the middle of the row, one buffer every 60 um, and from there one chain to each partition's clock pin. A partition's registers see the clock at its pin plus its own latency, which its abstract stage writes for each corner next to its views. The tree stage then balances the two sides on the mean of the slow and fast offsets, because the top's tree and the partition branch scale differently between the corners: where a partition's registers are early, delay buffers go in front of its pin, and where they are late, delay buffers go in front of every root of the top's own tree. It stops once every partition is within 15 ps of the top's mean. After its repair session, the top's tree stage runs ``flow/cts_top.tcl``. It gives every leaf whose registers spread over more than 60 um the tree's strongest buffer, because the clusters at the top's low density spread up to 160 um and such leaves on ``BUFx8`` reached 92.4 ps of clock slew at TT once routed. It buffers every wire longer than 150 um, since the top's timing sees a partition's input pin without a slew limit and repair had left a 117.7 fF net into ``u_slice3``. A session of its own (``flow/cts_top_repair.tcl``) then reads the constraints afresh and repairs setup again with 50 ps of margin, because the crossbar met setup by 2.7 ps on placement parasitics and missed by 102.2 ps once routed and extracted. It is a session of its own because the port budgets count from the register nearest the mean clock arrival, chosen when the constraints are read, and the leaf changes before it move that mean.

In ``shift`` the tester drives ``clk`` and ``pclk`` from one source, so the chain links and the synchronizers' data pins between the two domains are timed as paths of one clock. The ``pclk`` tree serves 56 registers and reached them about 600 ps (slow corner) ahead of the ``clk`` registers, which wait for the partitions, and those paths missed hold by up to 526 ps. The tree stage therefore also puts delay buffers in front of the ``pclk`` tree until its registers are within 15 ps of the ``clk`` registers' mean, by the same rule. In ``func`` the two clocks are asynchronous, their crossings are bounded without clock latency and the APB budgets count from the ``pclk`` registers' own mean arrival, so the delay changes nothing there. The balance holds on placement parasitics only, and in the routed top of ``8066219`` the ``pclk`` registers saw the clock about 40 ps after the ``clk`` mean. A scan chain therefore passes between the two clocks only through a lockup latch (``DLLx1``, transparent while its clock is low, clocked by the launching register's clock), which holds the bit for half a period and keeps the skew between the trees out of shift hold. Every chain starts and ends on ``clk`` registers, against which both scan ports are budgeted, and the ``pclk`` registers go in as one run where they add the least wire. A chain with no ``clk`` register gets a latch at each end. The synchronizers' data pins carry nothing in ``shift`` and are left out of its hold check. The last session of the top's tree stage (``flow/cts_shift.tcl``) reads the ``shift`` constraints and repairs hold on the chain links, which ``func`` holds off with ``scan_en``. It reads them with the scan case off, so that the budgets' reference register is chosen among all registers, the gated ones too, as sign-off times them in ``shift``.

Running the stages
------------------

Each stage is an OpenROAD script that reads ``LEVEL``, ``BUILD_DIR`` and ``THREADS`` from the environment and is run from the repository's root.

.. code-block:: sh

   export LEVEL=pa_slice BUILD_DIR=build/pa_slice THREADS=4
   openroad -exit -no_init -threads $THREADS flow/floorplan_pa_slice.tcl
   openroad -exit -no_init -threads $THREADS flow/pdn_partition.tcl
   openroad -exit -no_init -threads $THREADS flow/place.tcl
   openroad -exit -no_init -threads $THREADS flow/cts.tcl
   openroad -exit -no_init -threads $THREADS flow/cts_repair.tcl
   openroad -exit -no_init -threads $THREADS flow/route.tcl
   openroad -exit -no_init -threads $THREADS flow/eco.tcl
   openroad -exit -no_init -threads $THREADS flow/final.tcl
   flow/stream.sh
   openroad -exit -no_init -threads $THREADS flow/abstract.tcl
   openroad -exit -no_init -threads $THREADS flow/check_floorplan.tcl
   CHECK_FAULTS=1 openroad -exit -no_init -threads $THREADS flow/check_floorplan.tcl

The top uses ``flow/floorplan_germander_pa.tcl`` and ``flow/pdn_top.tcl``, and runs ``flow/cts_top.tcl``, ``flow/cts_top_repair.tcl`` and ``flow/cts_shift.tcl`` after ``flow/cts_repair.tcl``. The top's stages up to routing need both partitions' routed views (``make route-abstract-<partition>``), and its repair after routing and final stage their final views (``make abstract-<partition>``).

The ECO stage (``flow/eco.tcl``) repairs the routed database. It extracts the routed database in a session of its own, because extraction drops the router's patches, and reads the parasitics back at both corners. Every cell that drives a clock net is held (``dont_touch``), so the repair never adds, moves or resizes a clock cell. It repairs slew and capacitance first, with the case on ``scan_en`` lifted so that the scan enable tree is not passed over, then hold with 6 ps of margin in the partitions (2 ps at the top), for the 4 to 6 ps by which flat timing reads hold inside a partition worse than alone, with the delay cells ``HB*xp67`` free, then setup with 5 ps by threshold swaps first, which keep every pin shape. Every unchanged cell is locked while the new and resized cells are legalized, and each new cell keeps one site clear on each side. The nets whose pins changed or moved lose their wires and get new global routes; every net keeps its guides. The hold on the clock nets is released before routing. A partition is then routed whole afresh from the guides (``ECO_ROUTE=whole``), as in its route stage. Rerouting only the changed nets saved no time there, since the router's first three passes visit every window however few nets are open, and on both partitions it stopped on pins without access point (DRT-1231), where each new start began from more violations; on the slice it also ended at 246 violations that two reroutes of their nets left in place, which sign-off's routing check did not find (record "Repair after routing"). The top routes its changed nets first (``ECO_ROUTE=changed``) and routes whole only where that stops on a pin without access or leaves violations. The rows are then filled with the widest decap cells first and the fillers after them. The stage writes ``reports/eco_changes.rpt`` (cells added, removed, resized and moved, nets routed again, and the routing time) and ``6_eco.odb``. The reroute moves slack: on the slice rebuilt at flow commit ``4a12859`` the repair left +5.6 ps of setup and the whole reroute took it to -11.8 ps on three return inputs, whose paths run through ``HB4xp67`` delay cells whose delay follows their load. The final stage therefore first runs ``flow/eco_trim.tcl`` on ``6_eco.odb``: it extracts the database again and, while any setup is missed, swaps the cell with the largest delay on the worst path to its next faster threshold flavor (R to L, L to SL), one cell at a time, with the clock tree held. A threshold swap keeps the footprint and every pin shape, so nothing is routed again and the extraction stays valid. A swap that takes the worst hold below the lower of its earlier figure and zero is undone, and a change other than a threshold swap stops the step. It writes ``reports/trim.rpt`` (the swaps and the slack) and ``6_1_trim.odb``, from which the final stage writes the hand-off files. On that slice it made three swaps (+4.1 ps); on the reorder, with setup met, none.

At the top the ECO stage runs ``flow/eco_slew.tcl`` after the repair, on the repaired and rerouted database (the repair's own is kept as ``6_eco_repair.odb``). The cell libraries give the 0.32 ns slew limit on output pins only, so the repair sees a driver's own transition and not the one that its routed wire delivers to a load pin far away; in the top of the build of ``6554d1d`` 24 pins at SS were over the limit after the repair, the worst 0.409 ns on a net that a ``BUFx3`` drives over 93 um of routed wire with 36 fF extracted, 0.39 fF per um of the pins' bounding box against the estimate's 0.17. The session extracts the database, puts the limit on every pin, and for each net with a load pin over 290 ps (the limit less 30 ps, for the difference between the flow's extraction and sign-off's) tries the driver's other cells of the same function and pins, threshold swaps first and then larger cells by area, and keeps the first that takes the net's loads and the loads of the nets that feed the driver to 290 ps or less without a worse setup slack at SS, hold slack at FF or total hold slack; the net keeps its routed wire, so each trial is timed on its extracted parasitics. The nets that no cell brings under 290 ps, those whose wire resistance sets the slew, are buffered again with every other net held, ``BUFx2`` and ``BUFx3`` kept out, and the wire's resistance and capacitance per um taken at 2.2 times the estimate. It legalizes its new and resized cells with one site clear on each side, takes the wires off their nets, gives them new global routes and routes them with every other wire kept, starting again up to three times where the router stops on a pin without access point, and stops if the router leaves a violation; it writes ``6_eco.odb`` and ``reports/eco_slew.rpt``. At flow commit ``886eaa8`` it sized 116 drivers (101 threshold swaps) and buffered 5 nets with 5 cells, and sign-off found no pin over the limit. The earlier version of the step (``82e9225``) ran before the repair and buffered 314 nets with 653 cells; the crossbar was then more than the router closed (1,052 violations left after a whole reroute).

The late change's revision of every level is built by ``make revision`` in ``build/revision/<level>`` with the same ECO stage on the base's final database, reading ``constraints/<level>_eco_<mode>.sdc`` (``REVISION=eco``). At the top it first runs ``flow/eco_return_pins.tcl``, which moves the ``ret3_*`` ports to the east edge between 2 and 84 um, brings each port buffer to its pin, buffers the link's long wires with every other net held, and routes the link's nets alone; the revision's repair and ``flow/eco_slew.tcl`` then follow as in the base. The slice's revision first runs ``flow/eco_gate_enable.tcl`` on the base's final database and parasitics: a clock gate's enable is timed against the gate's own clock pin, early on the tree, so its setup is tight where its hold is loose. For every clock gate enable with less than 10 ps of setup under the revision's constraints, it takes each hold buffer (a buffer named ``hold*``) off the enable's worst path and puts a buffer of the same cell, at the branch's driver, on each branch that leaves the path after it, so that every other load keeps its delay. Each cell left on the path then takes the SLVT size of its function that gives the enable the most setup, because the changed nets have no wires until the revision's repair routes the level again, and the repair, timing them without wire, would see the enable better than it will be. In the slice that is the base's hold buffer on the stem of ``ret_valid`` (``hold8661``, ``BUFx2``), which also fed the writer's beat gate enable (``u_writer/u_beat_gate.u_icg/ENA``); its new place is in front of the ``beat_valid`` register's logic alone, the port's input buffer becomes ``BUFx12f`` and the AND2 ``AND2x4``, and the enable's setup on the base's database under the revision's constraints, without the new wires, rises from -58.8 to +26.1 ps (``reports/eco_gate_enable.rpt``). The session makes its edits on the database and then checks every connection that it made and that no input pin is left without a net (``GATE_FAULT=1`` leaves the branch's loads off the new net, and the session stops: "1 more input pins without a net after the moves"). The revision's repair then reads that database and routes the level again.
