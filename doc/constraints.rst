Timing constraints
==================

Germander-PA is timed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Each level has one SDC file for each mode in ``constraints/``: ``<level>_func.sdc`` for functional operation and ``<level>_shift.sdc`` for scan shift. The files are in ps and fF, the units of the ASAP7 Liberty. The flow reads the functional file in every OpenROAD stage, and sign-off reads both.

Clocks and modes
----------------

========= ====== ============= ============== =======================
Clock     Port   Period (func) Period (shift) Levels
========= ====== ============= ============== =======================
``clk``   clk    1000 ps       10000 ps       all three
``pclk``  pclk   5000 ps       10000 ps       ``germander_pa`` only
========= ====== ============= ============== =======================

Every clock has 30 ps of setup and 8 ps of hold uncertainty in both modes. In ``func`` the two clocks are asynchronous. In ``shift`` the tester drives both from one source, so the shift file gives them the same waveform and times every path between them, the scan chain's one change of clock included.

Case analysis sets the mode. ``scan_en`` and ``scan_mode`` are held at 0 in ``func`` and at 1 in ``shift``. Note that an ICG whose ``SE`` is held at 1 passes no clock edge in OpenSTA, so the flow's own shift analysis shows the registers behind clock gates as unconstrained. Sign-off times them.

Common settings
---------------

========================= ==================================================================
Setting                   Value
========================= ==================================================================
On-chip variation         0.95 early and 1.05 late on cell and net delays
Fakeram macros            0.90 early and 1.10 late on their cell delays
Driving cell              ``BUFx2_ASAP7_75t_R`` on every input, clocks included
Load                      5 fF on every port
Port budget reference     mean clock arrival of the level's registers (``at_mean_arrival``)
========================= ==================================================================

The fakeram views are characterized at the typical corner only, so their arcs take twice the derate of the standard cells. A partition's views are written from its functional file without the driving cells, because ``write_timing_model`` would count the clock port's driving cell into every arc and hide hold at the top. Port delays count from the mean clock arrival, so that a budget keeps its meaning once the clock tree is built. Before the tree the reference is the ideal clock edge. Every budget below has a minimum of 0 ps, except on the partition inputs that the next paragraph names.

A partition input that the top drives straight from one of its own ports, with no register between, arrives with the top's registers, and the top's tree balances each partition only to within 15 ps of its mean latency at the mean of the slow and fast corners. At the fast corner a slice's registers came up to 20 ps later than the top's (a hold miss of 19.7 ps on ``setup3_ready`` into a slice, at the top's clock-tree stage). Those inputs (the slice's ``ret_*`` inputs and ``setup_ready``) therefore have a minimum input delay of -30 ps, so that the partition's own hold repair covers the skew. The reorder takes -30 ps on every input. The slice's spine inputs keep 0 ps, because they come from top registers whose clock-to-output at the fast corner (20 ps or more) covers the skew, and because -30 ps on every slice input took hold repair past its buffer limit (7,330 buffers). The slice's ``setup_ready`` takes -50 ps instead. Its net runs from the top's north pin straight into the slice's pin, across the 1.08 um margin outside the top's rows, so the top has no place for a delay cell on it, and with -30 ps the top's repair after routing left ``u_slice3/setup_ready`` at -5.2 ps of hold at the fast corner (flow commit ``c77434d``).

Top-level port budgets
----------------------

The top's link budgets are the specification's. The return and descriptor readies run along the same wires as the data of their links, in the other direction, and meet the same logic outside, so they get the budget of their link. The setup readies get 40% of the period. Inside the slice, ``setup_ready`` drives the enable of the output stage's clock gates, and a clock gate sees the clock about 185 ps before the registers behind it (its own delay and the subtree below it). With 600 ps outside, the placed slice with its clock tree missed that enable by 203 ps. Setup drives its ready from a register in the setup unit, directly above the slice, so 400 ps is ample for it.

.. list-table::
   :header-rows: 1
   :widths: 38 8 12 42

   * - Ports
     - Dir
     - Budget
     - Reason
   * - ``setupN_valid/data/seq/tri/end``
     - out
     - 600 ps
     - setup links, north edge
   * - ``setupN_ready``
     - in
     - 400 ps
     - 40% of the period
   * - ``retN_valid/data/tag/vertex/last``
     - in
     - 450 ps
     - shader return links, south edge
   * - ``retN_ready``
     - out
     - 450 ps
     - ready of the return link
   * - ``desc_valid``, ``desc_data``
     - in
     - 400 ps
     - descriptor link, west edge
   * - ``desc_ready``
     - out
     - 400 ps
     - ready of the descriptor link
   * - ``apb_*``
     - both
     - 2000 ps
     - 40% of the ``pclk`` period
   * - ``scan_in``
     - in
     - 400 ps
     - 40% of the period, 4000 ps in ``shift``
   * - ``scan_out``
     - out
     - 100 ps
     - 10% of the period, 4000 ps in ``shift``

In ``func`` the chains carry no data, so the chip ties the scan inputs and does not read the scan outputs. A chain that ends in a slice leaves it after up to 570 ps and crosses up to 450 um of spine to the west edge, so the top's ``scan_out`` keeps 10% of the period there. Every chain starts on a ``clk`` register or on a lockup latch clocked by ``clk``, so ``scan_in`` needs no bound into ``pclk``. In ``shift`` the data pins of the three synchronizers between ``clk`` and ``pclk`` carry nothing, because every scan flop takes its scan input, so their hold checks are removed there.

The APB master and its interconnect sit in a slow peripheral domain. Splitting the 5 ns period 40/20/40 gives the master the same 2 ns that the slave takes, and leaves the slave 1 ns for a few gates of decode, which is ample.

Partition port budgets
----------------------

The top registers each spine link close to the partition. A spine output of a partition comes from a register at its edge. Of the 970 ps that a cycle leaves after uncertainty, the partition keeps 400 ps for that register and the wire to its pin, and the top takes the rest for its own register, its wire and the setup time, so a spine output sees 600 ps outside. A spine input can drive a clock gate's enable inside the partition (``vertex_valid``, for example, loads the vertex buffer's port register), and the clock gate sees the clock about 185 ps before the registers that set the budget's reference. A spine input therefore gets 400 ps outside, which leaves the partition 570 ps, and the top's register under the partition needs only its clock-to-output delay and about 50 um of wire.

The descriptor, return and setup links pass the top without registers, so the partition's budget is the top's budget plus the top's own wire. The spine is about 85 um wide, and a return or setup link crosses it on M4 or M5 with two repeaters, which takes about 80 ps at the slow corner. The descriptor link reaches the reorder from the west edge over about 50 ps of wire.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 10 32

   * - Level
     - Ports
     - Dir
     - Budget
     - Derivation
   * - both
     - ``rst_n`` and every spine input
     - in
     - 400 ps
     - the top's register under the partition and its wire
   * - both
     - every spine output
     - out
     - 600 ps
     - 1000 less the 400 kept inside
   * - ``pa_slice``
     - ``slice_id``
     - in
     - 400 ps
     - tied off, timed as a spine input
   * - ``pa_slice``
     - ``ret_valid/data/tag/vertex/last``
     - in
     - 530 ps
     - 450 outside and 80 across the spine
   * - ``pa_slice``
     - ``ret_ready``
     - out
     - 530 ps
     - 450 outside and 80 across the spine
   * - ``pa_slice``
     - ``setup_valid/data/seq/tri/end``
     - out
     - 680 ps
     - 600 outside and 80 in the top
   * - ``pa_slice``
     - ``setup_ready``
     - in
     - 480 ps
     - 400 outside and 80 in the top
   * - ``pa_reorder``
     - ``desc_valid``, ``desc_data``
     - in
     - 450 ps
     - 400 outside and 50 in the top
   * - ``pa_reorder``
     - ``desc_ready``
     - out
     - 450 ps
     - 400 outside and 50 in the top
   * - both
     - ``scan_in``, ``scan_out``
     - both
     - 400 ps
     - 40% of the period, 4000 ps in ``shift``

A partition's ``rst_n`` comes from a register of the top's reset distribution placed near the partition, so it is a synchronous input with the budget of a spine port. The slice's port registers must reach its north pins in the 290 ps that the setup link leaves. Leave at least 50 ps of slack on the pass-through ports, because the planned ECO raises the top's budgets to 650, 500 and 450 ps.

Scan ports
----------

The scan ports take 40% of the period each way in both modes. Stitching starts each chain near its scan input and ends it near its scan output, so the rest of the period is ample for the first and last segment. The chains carry no data in ``func``, but ``SDFHx1`` checks its scan input whatever ``SE`` holds, so the flow times the chains and repairs them for hold together with the functional paths.

Crossings and asynchronous inputs
---------------------------------

The top has two clock domains and two asynchronous resets. Every crossing is bounded with ``set_max_delay -ignore_clock_latency`` at one ``clk`` period (1000 ps, the shorter of the two), and its hold check is removed with ``set_false_path -hold``. There are no clock groups, so a path between the domains that is not listed here is still timed and shows as a violation.

.. list-table::
   :header-rows: 1
   :widths: 24 40 10 26

   * - From
     - To
     - Bound
     - Reason
   * - ``rst_n``
     - RESETN of ``u_core_reset.u_sync.stage1_reg`` and ``stage2_reg``
     - 1000 ps
     - asynchronous assertion of the core reset
   * - ``presetn``
     - RESETN of ``u_apb_slave.u_reset_sync.stage1_reg`` and ``stage2_reg``
     - 1000 ps
     - asynchronous assertion of the APB reset
   * - request (``pclk``)
     - ``u_apb_core.u_request_sync.stage1_inverted_reg/D``
     - 1000 ps
     - two-flop synchronizer
   * - acknowledge (``clk``)
     - ``u_apb_slave.u_acknowledge_sync.stage1_inverted_reg/D``
     - 1000 ps
     - two-flop synchronizer
   * - core reset state (``clk``)
     - ``u_apb_slave.u_core_active_sync.stage1_inverted_reg/D``
     - 1000 ps
     - two-flop synchronizer
   * - read data (``clk``)
     - ``apb_prdata*_reg/D``
     - 1000 ps
     - held while acknowledge is high
   * - ``apb_held_*_reg`` (``pclk``)
     - ``clk`` registers
     - 1000 ps
     - held through the access

The two resets have an input delay of 0 ps, because a bound that starts at a port counts the port's input delay and should cover only the on-chip path. The shift file keeps the two reset bounds and drops the others, since the clocks are timed together there. The partitions have one clock and no crossings.

Scan chains
-----------

The flow swaps every flop for a scan flop at the floorplan, except the reset synchronizers' asynchronous flops, and stitches the chains by location after global placement. Each partition has two chains. The top has ten, one in front of each partition chain. Each starts and ends on ``clk`` flops, and the ``pclk`` flops go in as one run behind a lockup latch (``scan_lockup_<chain>_<n>``, a ``DLLx1`` clocked by the launching flop's clock), with another latch where the chain returns to ``clk``. No chain ends on a synchronizer's first stage.

``SDFHx1`` has only an inverted output, so every flop inverts the bit that it shifts. ``build/<level>/scan_chains.txt`` gives, for each chain, its scan input, its end, its flop count and whether it inverts (an odd count), followed by the flops from the scan input on, with each lockup latch in its place as its name, ``latch`` and its clock. A latch adds no shift cycle and does not invert. At the top a chain ends on a partition's scan input and continues in that partition's file.

Checking the constraints
------------------------

After ``make synth LEVEL=<level>`` you can hold a level's constraints to its limits before layout with ``signoff run signoff/<level>.toml --early build/<level>/synth.v``. The port budgets above must also stand as ``[[timing.port]]`` entries in the level's configuration, or the check reports them as missing.

ECO revision
------------

A late change raises three of the top's link budgets and moves the return link of cluster 3 (``ret3_*``) from the south edge under ``u_slice3`` to the lower half of the east edge, below 128.52 um, where it enters through the east bay. The RTL does not change, and the base constraints and configurations stay as they are. The revision has its own files for every level and mode, ``constraints/<level>_eco_func.sdc`` and ``constraints/<level>_eco_shift.sdc``, each a whole copy of the base file with the new budgets. The readies follow their links as in the base, so ``retN_ready`` takes 500 ps and ``desc_ready`` 450 ps, while ``setupN_ready`` keeps 40% of the period in ``func``. In ``shift`` every port of the three links takes its link's budget, as in the base.

The partition budgets are derived as in the base, from the top's budget and the top's own wire. The setup and descriptor wires do not change. The return pins of a slice lie between 84.1 and 91.7 um from its west edge, which puts those of ``u_slice3`` at 482.4 to 490.0 um on the die, 86.4 um above its south edge. A ``ret3_*`` pin at the foot of the east edge is therefore 44.7 um east and 85.3 um south of the farthest slice pin, about 130 um of wire, against the 86.4 um straight across the spine under the base. In the routed top of 8066219 the return links took 70.6 ps (``ret3_valid``, 17.2 fF) to 90.2 ps (``ret0_data[0]``, 22.1 fF) at the slow corner across the spine, driven by the port's ``BUFx2`` and with no repeater, which is at most 1.05 ps a micron. A wire of this length buffered at about every 65 um grows about linearly, so the 130 um are estimated at 136 ps and budgeted at 140 ps. The slice is one netlist for all four instances, so its return ports take the budget of ``u_slice3``. This is an estimate until the top's revision is routed. If the flow puts the ``ret3_*`` pins level with the top of the spine, the wire is about 45 um and the budget is pessimistic by up to 90 ps, so you should read the routed wire and revise the figure.

The base reorder's repair after routing already reads the revision's functional constraints, which differ from the base's only in the descriptor budget, because the clock tree and the pins are frozen once the late change comes. At flow commit ``945d2eb`` a hold cell of the base's repair on a net of the descriptor path took that path's margin under the revision's budget to -33.0 ps. The slice's base repair keeps the base budgets, because its return inputs under the revision's estimated 640 ps need the tree stage's delay cells sized down, which costs hold margin that flat timing needs.

.. list-table::
   :header-rows: 1
   :widths: 12 30 6 8 8 36

   * - Level
     - Ports
     - Dir
     - Base
     - ECO
     - Derivation (ECO)
   * - top
     - ``setupN_valid/data/seq/tri/end``
     - out
     - 600 ps
     - 650 ps
     - setup links, north edge
   * - top
     - ``retN_valid/data/tag/vertex/last``, ``retN_ready``
     - both
     - 450 ps
     - 500 ps
     - shader return links, ``ret3_*`` on the east edge
   * - top
     - ``desc_valid``, ``desc_data``, ``desc_ready``
     - both
     - 400 ps
     - 450 ps
     - descriptor link, west edge
   * - ``pa_slice``
     - ``setup_valid/data/seq/tri/end``
     - out
     - 680 ps
     - 730 ps
     - 650 outside and 80 in the top
   * - ``pa_slice``
     - ``ret_valid/data/tag/vertex/last``, ``ret_ready``
     - both
     - 530 ps
     - 640 ps
     - 500 outside and 140 from the east edge to ``u_slice3`` (estimate)
   * - ``pa_slice``
     - ``setup_ready`` in ``shift``
     - in
     - 680 ps
     - 730 ps
     - the setup link's budget
   * - ``pa_reorder``
     - ``desc_valid``, ``desc_data``, ``desc_ready``
     - both
     - 450 ps
     - 500 ps
     - 450 outside and 50 in the top

Every other budget and every minimum is that of the base. The slice keeps 330 ps for its return inputs after the uncertainty, against 440 ps in the base, so the base slice needs 110 ps of slack on those ports for the revision to close without new logic, 60 ps more than the 50 ps that the base reserved.

Each level's revision is signed off with ``signoff/<level>_eco.toml``. It includes the revision's port budgets (``signoff/eco_budgets_<level>.toml``) ahead of the specification's limits and reads the revision's build in ``build/revision/<level>/``. The revision's budgets bind at the partitions and, at the top, on the readies and in ``shift``. Note that in ``func`` the specification's own entries for the top's link data ports (600, 450 and 400 ps) bind whatever the order of the files, so sign-off holds those ports only to the base figures there, and the revision's figures rest on its SDC. Its ``[frozen]`` table compares the result with the base's routed database (``build/<level>/final.odb``) and holds the ports, the logic, the clock tree, the pin shapes and order and the outline. At the top the ``ret3_*`` pins are excepted. A goal holds the cells added, resized and moved to 3% of the base's cells, where the base count is the revision's placed cells less those added and plus those removed. No ``[frozen]`` kind holds the macros alone, because ``placement`` also holds every standard cell, so the places and orientations of the fakeram banks and, at the top, of the five partitions need a check of their own against the base database.
