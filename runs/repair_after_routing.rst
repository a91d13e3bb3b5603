Repair after routing
====================

Every level now goes through a repair stage on its routed database (``make eco-<level>``, ``flow/eco.tcl``). It extracts the routed database in a session of its own, reads the parasitics at both corners, holds every clock cell, repairs slew and capacitance, then setup, then hold, legalizes only the new and resized cells with every other cell locked, takes the wires off the nets whose pins changed or moved, and routes them again. The late change's revision runs the same stage on the base's final database with its own constraints.

This record gives the stage's runs on the partitions rebuilt at commit ``28aafaa`` and later, eight threads for the slice and four for the reorder.

Three faults of the stage
-------------------------

Earlier trials of the stage (record "The top placed over the whole spine against the routed partitions") showed that a reroute of a few nets costs a routing pass over the whole partition, because the router's first pass visits every window however few nets are open. Three more faults were found and fixed before these runs:

* The stage set no routing layers. The database does not keep the route stage's ``set_routing_layers``, so the incremental global route could take a changed net above M6 in a partition, and the detailed router followed its guides there. The stage now sets the route stage's layers (``flow/eco.tcl``, and ``flow/eco_return_pins.tcl`` for the top's revision).
* The stage had cleared the guides of every unchanged net, to spare the router's track assignment. On the reorder, in a trial with two changed nets, the router's first pass still visited every window, and its violations rose from 217 to 489 between 40% and 90% of the pass. Every net now keeps its guides.
* Hold was repaired before setup and allowed to break setup. On the slice, the setup repair that followed shortened the hold paths again, and fast hold went from -15.3 ps only to -4.3 ps. Setup is now repaired first and hold after it, without ``-allow_setup_violations``, and whatever hold that leaves is repaired to zero in a second pass that may spend setup, followed by a sizing pass for setup.

The slice
---------

.. code-block:: text

   eco pa_slice: routed slow: setup 7.0 ps, hold -0.3 ps
   eco pa_slice: routed fast: setup 168.3 ps, hold -2.5 ps
   eco pa_slice: 807 clock cells held
   eco pa_slice: repaired slow: setup 7.0 ps, hold 7.9 ps
   eco pa_slice: repaired fast: setup 168.3 ps, hold 6.1 ps
   eco pa_slice: cells: 42686 before, 232 added, 0 removed, 0 resized, 0 moved; nets routed again: 464

The repair added 232 hold cells and needed no second hold pass. The router's pin access took 8 minutes, and 8 minutes into its first pass it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_assembler.u_vertices/entries\[4857\]_inverted_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_assembler.u_vertices/entries\[5110\]_inverted_reg/SE does not have access point
   Error: eco.tcl, 223 DRT-1231

Both pins belong to unchanged scan flops on scan enable nets that kept their wires (``scan_en_tree_0_395`` and ``scan_en_tree_0_239``). Whether a new hold cell beside each flop took the pin's access was not read, because the stage saves no database before routing. The stage now catches the error, takes the wires off the nets of the pins that the router names, and routes again, at most four times (commit ``a748269``).

On the second start the router's pin access took 8 minutes again, and its first pass ended with 706 violations and no access fault. Its second pass left 299 violations, and in its third it stopped on one more scan enable pin (``u_assembler.u_dispatch.u_words/front\[58\]_inverted_reg/SE``):

.. code-block:: text

   eco pa_slice: 2 nets lost a pin's access and are routed again: scan_en_tree_0_395 scan_en_tree_0_239
   eco pa_slice: 1 nets lost a pin's access and are routed again: scan_en_tree_0_53

On the third start the passes left 828, 419, 415, 306 and then 300 violations, and the next 24 passes, to the stage's limit of 30, did not move the count. The stage wrote its database after 122 minutes of routing (three starts, eight threads), and the final stage timed it at +7.3 ps of setup (slow) and +5.8 ps of hold (fast). The 300 violations are spread over the logic column, at most 42 in one 10 um square (50 to 60 um, 90 to 100 um):

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     M5
   CutSpcTbl            0      0      0      2      0      0
   EOL                  0      3      2      0      1      0
   Metal Spacing       24    122      5      0      0      1
   Short                0     13     27      0     19     22
   eolKeepOut           0     45      8      0      6      0

The routed slice of the route stage had none, so the repair's reroute made them. Their cause was not read before landing. The slice's final database therefore carries 300 router violations, and its whole run was not started. Each start costs the pin access and a first pass over the whole slice, about half an hour on eight threads. Taking the wires off every scan enable net that reaches a flop beside a new cell before the first start might spare the restarts, but it was not tried.

============================== ============================== ==============================
Slice, extracted               routed (``5_route.odb``)       after repair, before reroute
============================== ============================== ==============================
setup, slow                    +7.0 ps                        +7.0 ps
hold, slow                     -0.3 ps                        +7.9 ps
hold, fast                     -2.5 ps                        +6.1 ps
cells added / resized / moved  n/a                            232 / 0 / 0 of 42,686
nets routed again              n/a                            464, then 466 and 467
============================== ============================== ==============================

Reading the 300 violations
--------------------------

The first repair's router report (``reports/eco_drc.rpt``) was read against the new cells' places, taken by comparing the instance lists of ``5_route.odb`` and ``6_eco.odb``:

* 255 of the 300 violations lay within 6 um of one of the 232 new cells, and 45 farther away.
* By the nets that they name: 109 between a clock net and a supply rail, 107 between two signal nets, 40 between a clock net and a signal net, 13 between a clock net and a cell, 16 with a scan or supply net.
* All 24 M1 spacing violations were at the outputs of clock gates (``u_icg`` of ``entry_clk``, ``quarter_clk``, ``port_clk``, ``setup_clk``), between the gated clock net and the gate or a rail, 0.9 to 6.5 um from the nearest new cell.
* The three pins without access point were 4, 0.5 and 14 um from the nearest new cell, so a new cell abutting the flop does not explain them.

From these the stage was changed at commit ``cee54db``: every new cell keeps one site clear on each side while it is legalized, the hold on the clock nets (kept against the repair) is taken off before routing, each start has 15 passes, and where violations remain, every signal net that they name loses its wires and is routed afresh, at most twice.

The slice's second repair (flow commit ``cee54db``)
---------------------------------------------------

The repair itself gave the same figures (232 hold cells, 464 nets). The router stopped on the same two scan enable pins and then on the same third one as in the first repair, so neither the cleared site beside the new cells nor the released clock nets changed that. The passes of each start, with the violations left after each:

.. code-block:: text

   start 1: DRT-1231 on entries[4857] and entries[5110] /SE in the first pass
   start 2: 540, 246, then DRT-1231 on front[58]/SE
   start 3: 662, 366, 364, 252, 246, and 246 for the next ten passes
   start 4 (167 nets named by the violations routed afresh): 1146, 291, 252, 251, 246, ...
   start 5 (the same 167 nets again):                        1146, 291, 252, 251, 246, ...
   eco pa_slice: 246 violations left after 5 starts
   routing took 158.4 minutes on 8 threads, in 5 starts, 2 of them after taking off the nets of the violations left

The 246 (at 195 places) stand unchanged in every start after the third. The first repair's report was overwritten by this run, but 26 of its entries had been printed while it was read: 25 of them recur at the same coordinates, among them all 24 M1 spacing violations at the clock gates and M2 spacing between ``clknet_0_u_writer/g_staging[0].g_quarter[1].quarter_clk`` and VDD at 25.04, 127.40 um, although the new cells stood elsewhere. They are therefore not made by the new cells, and rerouting the nets that they name does not move them. By layer and kind: M2 spacing 120, M2 end-of-line keep-out 33, M3 shorts 31, M1 spacing 24, M2 shorts 9, the rest 29; by nets, 109 between a clock net and a supply rail, 65 between signal nets, 38 between a clock net and a signal net and 13 between a clock net and a cell.

Sign-off's routing check, which reads the routed nets back and holds them to the technology LEF's rules (its note: "nets with a non-default rule were held to the LEF's spacing, not to that rule's"), finds none of them, and its DRC deck passes on the windows that it draws:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 551 s
           fail pending/*: nothing fails under the pending row pa_slice:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 989 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others

   (signoff run signoff/pa_slice.toml --only routing,drc, on the final database of flow commit cee54db;
    items: 0 signal nets open of 42178, 0 violations, 0 shorts; router_violations 0, drc_violations 0)

So the violations that the repair's router reports in its own session are not violations of the LEF's rules in the written database. Which rule the router holds there that sign-off does not was not read; the clock nets carry a non-default rule and most of the 246 name a clock net, which points there, but 65 name two signal nets. The DRC deck judged 41 of 204 windows, so the places of the 246 were not all seen by it. The two cleanup starts cost about 40 minutes and changed nothing, and they were dropped from the stage at commit ``b6b4028``.

The final database (``reports/final_timing.rpt``): setup +7.1 ps and hold +7.7 ps at the slow corner, hold +4.6 ps at the fast corner.

The reorder
-----------

The reorder's repair on its global routes left setup at -10.4 ps (slow) and hold at -25.9 ps (fast, total -383.8 ps), where hold repair, now held to keep setup, found no room on some endpoints. Its route stage routed it to zero violations in seven passes and 4 hours 3 minutes on four threads (passes 0 to 3: 52, 78, 55 and 29 minutes; 6,682, 628, 382 and 5 violations). Its repair after routing (flow commit ``cee54db``, six threads):

.. code-block:: text

   eco pa_reorder: routed slow: setup 40.2 ps, hold 28.4 ps
   eco pa_reorder: routed fast: setup 275.4 ps, hold -14.5 ps
   eco pa_reorder: 986 clock cells held
   eco pa_reorder: repaired slow: setup 13.2 ps, hold 33.3 ps
   eco pa_reorder: repaired fast: setup 275.4 ps, hold 6.2 ps
   eco pa_reorder: cells: 27123 before, 49 added, 0 removed, 0 resized, 0 moved; nets routed again: 98

Routing the 98 changed nets took a first pass of 30.5 minutes over every window (598 violations) and a second of 85 minutes (561), and in the third the router stopped on two pins without access point, a D pin and a scan input:

.. code-block:: text

   [ERROR DRT-1231] Pin u_window/g_entry\[17\].data\[37\]_reg/D does not have access point
   [ERROR DRT-1231] Pin u_retired_queues/g_queue\[3\].g_entry\[25\].data\[2\]_reg/SI does not have access point

The second start began at 1,162 violations after its first pass and stopped the same way in its third pass (two more scan inputs), and the third start stood at 1,723 after its first pass. Each start began from the wires that the stopped one had left, and the run was stopped at that point as diverging. Together with the slice's runs this showed that rerouting only the changed nets costs the three whole-level passes of a full route and is less robust, so from commit ``945d2eb`` each partition's repair routes the whole partition afresh from its guides (``ECO_ROUTE=whole``), and the top tries its changed nets first. Both partitions' repairs were rerun that way; their results follow in a later record.
