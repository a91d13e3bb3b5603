The top's detailed routing and the whole sign-off runs of every level
=====================================================================

This pass routed the top to GDS and ran a whole ``signoff run`` at every level, all three at commit ``2ade122``. The partitions kept the routed databases of the record "Detailed routing and the partitions' first whole sign-off runs"; their synthesized netlists are byte-identical to those of that record after the assertion change below, so none of their stages ran again. The top's detailed route ran on ten threads from its saved global routes; the sign-off runs ran side by side on three (partitions) and eight (top) threads.

Assertions from random start states
-----------------------------------

Both partitions' gate-level bench runs had failed at the first clock edge from random and all-ones start states, on RTL assertions of the other partitions:

.. code-block:: text

   fail synth/test=workload: fails from seed1, seed3, ones: %Error: pa_window.sv:147: Assertion failed in
   germander_pa_tb.dut.u_reorder.u_window: second completion of a window entry

The partition reset is a top register that can start at 1, so the assertions judged random state before the reset reached them. Every module with assertions now keeps a simulation-only flag that a reset has been seen, and its assertions wait for it. Synthesis reads the checks as before. In four modules (the crossbar, the request network, the region lists and the retired queues) dropping the checks from synthesis renumbered its cells and changed the netlist, so synthesis reads their checks in their frozen form there. All three synthesized netlists are byte-identical to the frozen ones. ``signoff --only gatesim`` then passed at both partitions, and ``gatesim`` passes in all three whole runs below (24 of 24 items at each).

The RTL comparison
------------------

The ``rtl`` check still fails at every level while ``equiv`` passes. The earlier guess, that registers stored inverted in ``DFFHQNx1`` are the cause, does not hold: on a two-register case built for the purpose, the comparison passed with registers stored both upright and inverted, and failed when a stored value was made wrong. In the reorder, 603 registers find no partner by name. They are the registers of unpacked arrays (``u_retired_queues.tail``, ``count``, ``done_count``) and of generate blocks nested in a generate or a module (``u_retired_queues.g_queue[0].g_entry[0].data``, ``g_queue[0].u_dispatch_queue.g_slot[0].stored_start``), and every register whose next state reads one of them differs too. In the slice only two final-netlist registers have no partner, and whether they account for its 11,750 differing registers was not established. Synthesis has to keep the RTL names at the next netlist change.

ECO repair
----------

The ECO stage was run with repair on both partitions. It now repairs slew first, with the scan enable's case lifted, because both modes hold ``scan_en`` constant and ``repair_design`` would otherwise pass over the scan enable tree. On the extracted parasitics, before rerouting:

=============== ===================== ===================== ============ ================
Level           Routed, slow setup /  Repaired, slow setup  Cells added  Cells new, moved
                fast hold (ps)        / fast hold (ps)                   or resized
=============== ===================== ===================== ============ ================
``pa_slice``    -16.6 / -9.7          +4.8 / +4.0           73           330
``pa_reorder``  -8.5 / -5.8           +4.6 / +4.0           128          516
=============== ===================== ===================== ============ ================

The reroute is what costs. The router's first passes visit every window however small the change. The slice's first pass took 47 minutes on three threads and left 1,799 violations, and its second took as long again. The reorder's first pass had reached 80% after 85 minutes on two threads. Both runs were stopped, so that the top could be finished, and the repair stays behind ``ECO_REPAIR=1``. No level's final database is repaired.

The top's detailed route
------------------------

The route stage now runs five passes at the top:

=========== ============ ===========================
Pass        Violations   Time on ten threads
=========== ============ ===========================
1           25,897       31 min 49 s
2           11,668       48 min 4 s
3           11,941       33 min 54 s
4           1,626        19 min 54 s
5           496          11 min 49 s
=========== ============ ===========================

The whole detailed route took 2 h 25 min, with a peak of 20.5 GB. The router wrote its violations after each pass (``reports/route_drc.rpt-N.rpt``). After the second pass, 8,529 of the 11,668 name a crossbar net, and 9,459 lie between x = 150 and 350 um. Of the 496 violations left, 443 name a net of the crossbar, and they sit between x = 225 and 250 um and y = 50 and 80 um, where the crossbar's cells are packed in the middle of the spine. The count still fell by two thirds a pass at the end, so more passes would very likely clear most of them. Spreading the crossbar's cells is the fix to try before that.

.. image:: germander_pa_routed.png
   :alt: Routed top: the reorder and four slices in one row, the spine's wiring below them, densest near the middle

Timing of the routed top
------------------------

The final stage reads the routed partitions' views. On the top's extraction:

.. code-block:: text

   final germander_pa: slow setup -167.0 ps, hold 6.4 ps
   final germander_pa: fast setup 240.9 ps, hold -4.1 ps

Setup was -41.1 ps on the global routes. The worst path now runs from a crossbar requester register through the select logic into ``vertex_data[1690]``, and most of its time is in weak gates driving long wires in the congested middle of the spine (a ``NOR2x1`` takes 221 ps). The top had no repair after global routing and none after detailed routing.

Flat timing across the hierarchy (``checks/flat_timing.tcl``, every level's final netlist and parasitics) finds worse paths than the top's own views show:

=============== ============================
Part            Slow setup, worst / total
                (ps)
=============== ============================
top             -167.0 / -55,534.7
``u_slice3``    -220.6 / -584.6
``u_slice2``    -155.8 / -317.4
``u_slice1``    -18.7 / -67.7
``u_slice0``    -1.8 / -1.8
``u_reorder``   +3.7 / 0
=============== ============================

The slow run's worst hold is -4.1 ps, in the top. The fast corner's flat run gives hold -9.7 ps (total -98.9 ps) and setup +119.0 ps. The worst slice paths start at the top's ``slice_alloc_tag`` registers near the reorder and end in the east slices. Their net reaches ``u_slice3`` with 1.37 ns of slew, which the slice's timing view, seen from the top, hides: a ``BUFx5`` drives 117 fF across most of the die. The top needs its slew repair after routing, which it skipped because the repair's incremental routes lost the resistance-aware layer assignment.

Core skew across the hierarchy (``checks/clock_skew.tcl``) is 114.1 ps at the slow corner, against 100 ps, between a slice register and a crossbar register, and 85.2 ps at the fast corner (PASS).

The top's first whole run
-------------------------

The top's first whole run stopped at three items, which were mended before the runs below:

- ``structure``: 28 unread APB inputs (``apb_penable``, ``apb_paddr[1:0]``, ``apb_pwdata[31:7]``), which the APB slave does not read by design, now listed under ``[[allow]]`` with the reason; and 10 nets with two drivers, ``scan_out[0]`` to ``[9]``. The scan outputs leave the top through buffers, so the net that still bore each port's name joined a partition's pin to the first buffer, and Verilog read it as the port. The final stage now renames such nets (ten at the top, none in the partitions).
- ``equiv``: the ten partition scan inputs differ from the synthesized netlist, because each top chain now ends on a partition's scan input. They are held at 0 in the comparison, as ``scan_en`` is, since a partition reads them only while shifting.
- ``crossings``: 727 crossings with no entry, the APB handshake and its held data. They are listed with the schemes and reasons of the constraints document.

Whole sign-off runs
-------------------

The three runs were started at commit ``2ade122`` with ``--record``, the partitions on three threads and the top on eight (``signoff run signoff/<level>.toml -j N --record --out build/signoff/<level>``).

================ ================ ================================================ ==========================================
Level            Verdict          Passed                                           Open or failed
================ ================ ================================================ ==========================================
``pa_reorder``   SIGNOFF OPEN     22 (DRC, LVS, equiv, crossings, gatesim, IR      slack, electrical, clocks, routing, rtl
                                  0.40%, power 12.81 mW, bench, coverage,
                                  mutants and the rest)
``pa_slice``     SIGNOFF OPEN     23 (the same, IR 0.61%, power 31.43 mW)          slack, electrical, routing, rtl
``germander_pa`` unfinished       15 when this record was written: lock, size,     slack, electrical, macros, rtl; DRC (276
                                  design, structure, equiv, bench, coverage,       windows, about two a minute) and the
                                  gatesim, grid, mutants, placement, crossings,    checks after it still running
                                  power, parasitics, corners
================ ================ ================================================ ==========================================

The top's static IR drop, fed at the 150 bump points of its configuration, is 1.02% on VDD and 0.95% on VSS against its 2% share (the run's IR logs). Every partition failure is one that ``signoff/pending`` already named, so both partitions end OPEN. The partitions' figures equal those of the previous record, since their layouts are the same. The check lines are in ``pa_reorder_signoff.txt`` and ``pa_slice_signoff.txt``. The top's failures so far:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 2970 s
           fail slew/func/SS: 1490 pins over; worst scan_en_tree_1_247/A 3.11 ns (at most 0.32), ...
           fail port_buffers: 2754 ports meet logic with no buffer or pad between: desc_data[0], ...
   FAIL  macros       10 of 11 items passed, 2971 s
           fail lef/pa_slice: 12 differences from the LEF that the layout was made with: the obstructions
           on LVTN, the obstructions on LVTP, the obstructions on RVTN, ...
   OPEN  slack        31 of 36 items passed, 2973 s
           fail setup/func/SS: -0.16705 ns (at least 0), u_crossbar/g_source[0].requester[0]_reg/QN to
           u_crossbar/vertex_data[1690]_reg/D; 1011 of 14611 endpoints miss, by 55.36 ns in all
           fail hold/func/FF: -0.004082 ns (at least 0), ...; 2 of 14607 endpoints miss
           fail hold/shift/SS: -0.52589 ns (at least 0), apb_request_reg/QN to
           u_apb_core.u_request_sync.stage1_reg/D; 171 of 14612 endpoints miss, by 61.23 ns in all
   FAIL  rtl          3 of 6 items passed, 506 s
   FAIL  clocks       14 of 16 items passed, 4490 s
           fail slew/func/TT: 99.613 ps (at most 60), u_crossbar/source_valid[2]_reg/CLK; 116 of 5706 pins over
   FAIL  constrained  18 of 19 items passed, 4490 s
           fail crossings/func: clk to pclk: no bound on the paths to apb_prdata[0]_reg/SI
   FAIL  lvs          6 of 7 items passed, 4511 s
           fail shorts: 62 shorts: VDD to clknet_leaf_4_u_crossbar/g_destination[2].destination_clk to ...

The scan enable tree at the top has the partitions' fault at a larger scale: its root drives the tree's top buffers across the die. The links pass the top from its ports to partition pins without a buffer, by design, and sign-off wants a buffer or pad between each port and what it drives. The top was placed and routed with the slice's clock-tree-stage LEF, whose implant-layer obstructions differ from the routed slice's, and the database keeps that LEF. In shift, ``clk`` and ``pclk`` are timed together, so the functional D pins of the clock-domain synchronizers show the roughly 500 ps between the two trees as hold misses; with ``scan_en`` high those pins capture nothing. The crossbar's clock leaf nets cross the same congested middle, and their slew is 99.6 ps at 116 pins at the typical corner. One scan link passes from a ``clk`` register into ``apb_prdata[0]_reg``, a ``pclk`` register, through its scan input, and func gives that crossing no bound. LVS finds 62 shorts, the routing violations that detailed routing left in the crossbar's cluster. Each stands in ``signoff/pending`` with what it needs.

Own checks
----------

``make checks THREADS=1`` on the final data of every level, after the top's final stage:

================= ========================================================== ========
Check             Result                                                     Verdict
================= ========================================================== ========
flat_timing slow  setup -220.6 ps (total -56.51 ns), hold -4.1 ps            FAIL
flat_timing fast  setup +119.0 ps, hold -9.7 ps (total -98.9 ps)              FAIL
clock_skew slow   register clock spread 114.1 ps (limit 100), mean 633.6 ps  FAIL
clock_skew fast   85.2 ps, mean 379.3 ps                                     PASS
slvt_share        0.12% at most (reorder), 0.03% at the top                  PASS
utilization       60.3% slice, 61.4% reorder (final)                         PASS
channels          4.32 um each, spine 85.32 um                               PASS
scan_shift        a pattern through all 14 chains of the routed netlists     PASS
four_state        11 controls known after reset                              PASS
================= ========================================================== ========

Flat timing links 2.37 million leaf instances, fill included, and takes seven minutes a corner on one thread. The scan shift build took eight minutes in Verilator. ``make checks-faults`` was not run in this pass.

Not run or not finished
-----------------------

No ECO repair is in any final database. The top's route stops after five passes with 496 violations. The rtl check's cause is only partly found. The scan enable tree's slew and the clock slew at the reorder's ``head`` registers, both listed in ``signoff/pending``, were not worked on beyond the stopped ECO.
