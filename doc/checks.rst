Project checks
==============

The sign-off tool times the top against its partitions' Liberty views and times each partition separately. A path that crosses a partition boundary is therefore never timed whole there, and its skew figures count only the top's registers. The checks in ``checks/`` cover what it leaves out. Two of them link the three netlists into one flat design and time it, four measure the final databases, and two simulate the final netlists. A ninth compares the late change's revision with its base (see Revision checks).

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - Check
     - Tool
     - Judges
     - Limit
   * - ``flat_timing``
     - ``sta``
     - Worst setup and hold slack of the flat design at one corner
     - 0 ps
   * - ``clock_skew``
     - ``sta``
     - Spread of the ``clk`` arrivals at the register clock pins of the flat design at one corner
     - 100 ps
   * - ``slvt_share``
     - ``openroad``
     - SLVT share of the placed logic cells of each level
     - 25%
   * - ``utilization``
     - ``openroad``
     - Utilization of the rows of each partition at the floorplan and at the end
     - 53% within 1.5 points at the floorplan, at most 70% at the end
   * - ``channels``
     - ``openroad``
     - Channels between the partitions, their order and row, and the spine under them
     - Channels from 0 to 12 um, spine at least 85 um
   * - ``port_buffers``
     - ``openroad``
     - Buffer behind each top port that is wired straight to a partition pin
     - One buffer, and nothing else, on the partition pin's net
   * - ``scan_shift``
     - Verilator
     - Length and inversion of the 14 scan chains of the three netlists
     - The chain records of the place stage
   * - ``four_state``
     - Icarus
     - Control outputs of the top after a reset from an unknown state
     - The reset behavior of the interface
   * - ``frozen_macros``
     - ``openroad``
     - Place, orientation and master of every macro of each level's revision against its base
     - No difference

The skew, SLVT, utilization and channel limits are the targets in the Germander-PA specification, section Floorplan, power and budgets. The tolerance of 1.5 points and the spine of 85 um are the rules of the floorplan check (Floorplan, section Floorplan check). Slack is taken against the period and uncertainty of the functional constraints (Germander-PA specification, section Clocks, resets and modes). The ceiling of 70% is set by the utilization check itself, and its reason is given there. The four-state rules are those of the Germander-PA interface, section Clocks and resets.

Running the checks
------------------

The checks read the final files of the three levels and do not build them. Run the flow to ``final-<level>`` for each level first (``make signoff`` does this and runs the checks at its end). Then run, from the repository root:

.. code-block:: sh

   make checks
   make checks-faults

``make checks`` runs the two flat checks at the slow and then the fast corner, then the three database checks and the two simulations. The Tcl checks get ``THREADS`` threads, 4 unless you set it. A failed check does not stop the others, and the target fails at the end if any of them failed. ``make checks-faults`` runs each check once on a spoiled design, as described under Spoiled runs.

You can also run a single check. Start the Tcl checks from the repository root, because they source ``checks/common.tcl`` by that path. A flat session times one corner, which you give in ``CORNER``. The simulation scripts change to the root themselves.

.. code-block:: sh

   CORNER=slow sta -threads 2 -no_init -exit checks/flat_timing.tcl
   CORNER=fast sta -threads 2 -no_init -exit checks/flat_timing.tcl
   CORNER=slow sta -threads 2 -no_init -exit checks/clock_skew.tcl
   CORNER=fast sta -threads 2 -no_init -exit checks/clock_skew.tcl
   openroad -threads 2 -no_init -exit checks/slvt_share.tcl
   openroad -threads 2 -no_init -exit checks/utilization.tcl
   openroad -threads 2 -no_init -exit checks/channels.tcl
   openroad -threads 2 -no_init -exit checks/port_buffers.tcl
   checks/scan_shift.sh
   checks/four_state.sh

A flat session reads about 200,000 instances and takes 2 to 5 minutes and 2 to 3 GB for each corner. The database checks take a few seconds. Verilator builds the scan shift simulation without its DFG optimization and at ``-O0``. With DFG the build of the flat netlists takes 20 minutes, and without DFG but at ``-Os`` it still takes 10, while the shift itself runs in seconds. Both simulation scripts print their build and simulation times.

Results
-------

Each check prints its progress as it runs and ends with one line that gives its name and ``PASS`` or ``FAIL``. Its exit code gives the same result.

==== ====================================================================================
Code Meaning
==== ====================================================================================
0    Pass
1    Miss. The design breaks a limit, and the report lists each miss.
2    Cannot run. An input is missing or the tool rejects it, an instance is not linked,
     a count of partitions or SRAMs is wrong, or a setting has a value the check does not
     accept. The result line gives the cause.
==== ====================================================================================

The two simulation scripts end with 2 for a missing input, an unset ``FLOW_HOME``, a cell without a model, a failed build, a fault that finds nothing to spoil, or a simulation that ends without a verdict. An error that a Tcl check does not expect, outside the steps that read its inputs, still ends ``sta`` or ``openroad`` with 1. Read the last lines of the output before you take a 1 for a miss.

============== ============================================================================
Check          Report
============== ============================================================================
flat_timing    ``build/checks/flat_timing/<corner>.rpt`` and ``<corner>_paths.rpt``
clock_skew     ``build/checks/clock_skew/<corner>.rpt``
slvt_share     ``build/checks/slvt_share/slvt_share.rpt``
utilization    ``build/checks/utilization/utilization.rpt``
channels       ``build/checks/channels/channels.rpt``
port_buffers   ``build/checks/port_buffers/port_buffers.rpt``
scan_shift     ``build/checks_sim/scan_shift/run.log``, with ``build.log`` and ``expect.txt``
four_state     ``build/checks_sim/four_state/run.log``, with ``build.log``
============== ============================================================================

A Tcl check's report lists its inputs, the figures that it printed, each miss and its run time. The simulation scripts clear their work folder at the start of each run.

Inputs
------

Each input defaults to the final output of its level and can be given by an environment variable. The variables of one level are named after it in capitals (``PA_SLICE_NETLIST`` for ``pa_slice``). ``BUILD`` moves all default inputs to another build folder, and ``CHECKS_OUT`` and ``WORK`` move the outputs. An empty variable counts as unset.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - Variable
     - Checks
     - Default
   * - ``BUILD``
     - all
     - ``build``
   * - ``FLOW_HOME``
     - flat, simulations
     - none, must be set
   * - ``LIB_DIR``
     - flat
     - ``$FLOW_HOME/platforms/asap7/lib/NLDM``
   * - ``CORNER``
     - flat
     - none, give ``slow`` or ``fast``
   * - ``CLOCKS``
     - flat
     - ``propagated``, or ``ideal`` for netlists without a clock tree (``flat_timing`` only)
   * - ``MAX_UNANNOTATED``
     - flat
     - 0 loaded drivers without parasitics
   * - ``GERMANDER_PA_NETLIST``, ``PA_SLICE_NETLIST``, ``PA_REORDER_NETLIST``
     - flat, simulations
     - ``$BUILD/<level>/final.v``
   * - ``GERMANDER_PA_SPEF``, ``PA_SLICE_SPEF``, ``PA_REORDER_SPEF``
     - flat
     - ``$BUILD/<level>/final_<corner>.spef``, or ``final.spef`` where the level has no file for the corner
   * - ``GERMANDER_PA_SDC``
     - flat
     - ``constraints/germander_pa_func.sdc``
   * - ``GERMANDER_PA_DB``, ``PA_SLICE_DB``, ``PA_REORDER_DB``
     - ``slvt_share``, ``utilization`` (partitions), ``channels`` (top), ``port_buffers``
     - ``$BUILD/<level>/final.odb``
   * - ``PA_SLICE_FLOORPLAN_DB``, ``PA_REORDER_FLOORPLAN_DB``
     - ``utilization``
     - ``$BUILD/<level>/1_floorplan.odb``
   * - ``GERMANDER_PA_CHAINS``, ``PA_SLICE_CHAINS``, ``PA_REORDER_CHAINS``
     - ``scan_shift``
     - ``$BUILD/<level>/scan_chains.txt``
   * - ``CHECKS_OUT``
     - Tcl checks
     - ``build/checks``
   * - ``WORK``
     - simulations
     - ``build/checks_sim/<check>``
   * - ``SIMULATOR``
     - ``scan_shift``
     - ``verilator``, or ``icarus``
   * - ``FAULT``
     - all
     - 0, see Spoiled runs

The slice's netlist and SPEF serve all four instances. The SPEF of a partition holds that level's nets only, and the flat session reads it onto each instance with ``read_spef -path``. The simulations also accept a placed or routed database (``.odb``) as a netlist and write its Verilog with OpenROAD first. ``BUILD`` does not move ``CHECKS_OUT`` or ``WORK``, and ``LIB_DIR`` does not apply to the simulations, which read their Liberty from ``FLOW_HOME``.

Flat session
------------

Both flat checks build the same session. It reads the flow's Liberty for the corner (the R, L and SL libraries) and the two fakeram views. The fakeram views exist at the typical corner only, and both corners read the same file. The three netlists are linked as ``germander_pa``. The session stops unless ``u_reorder`` and ``u_slice0`` to ``u_slice3`` are linked instances of their partitions and each leaf instance has a Liberty cell. Taps, fillers and decaps have no timing view and are left out of that test.

The parasitics are read first, then the top's functional SDC, then the parasitics again, in the order in which the sign-off tool reads them. The first read lets the SDC's port budgets choose their reference register, the one nearest the clock's mean arrival, with the wires' delays. The second rebuilds each net's reduced model, which OpenSTA keeps once the SDC has asked for a clock arrival, so that the SDC's port loads reach it. With propagated clocks the SDC counts its port budgets from the mean arrival of all registers of the flat design, whereas the top alone counts from its registers. The report names each clock's reference register. Of the partitions' SDCs the flat design needs only the derate of 0.90 early and 1.10 late on the fakeram cell delays, which the session sets on the 18 fakeram instances by their hierarchical names. It stops when it finds another number of fakeram instances. The partitions' port budgets give way to the real paths, their clocks and case analysis arrive from the top, and they hold no other exceptions.

After the parasitics are read, the session counts the loaded drivers whose nets carry no parasitics or only part of them. Drivers of floating nets, such as the clock tree's dummy loads, are left out. More than ``MAX_UNANNOTATED`` such drivers fail the run, and the report names the first 20.

Flat timing
-----------

``flat_timing.tcl`` judges the worst setup and the worst hold slack of the whole design, both at each corner. It reports them with the TNS, and gives the same figures for the endpoints inside each instance, with ``top`` for the endpoints outside the partitions. You can compare them with the run of each level. The paths report holds the five worst setup and hold paths of each path group in ``full_clock_expanded`` form, followed by the 20 worst endpoints of each group.

Only the functional mode is timed. Shift timing is judged by the sign-off tool.

Clock skew
----------

``clock_skew.tcl`` needs propagated clocks and stops when ``CLOCKS`` is set to anything else. It takes the ``clk`` register clock pins that ``all_registers`` finds, which leaves out the clock gates and the ``pclk`` registers. For each pin it uses the rising ``clk`` arrival midway between its early and late derated arrivals.

The report gives the count, minimum, mean, maximum and spread of the arrivals for the top's registers, for each instance, for each level and for the whole design, and lists the five earliest and the five latest registers. The run fails when the spread over the whole design is above the limit, when an instance holds no ``clk`` register, or when a register clock pin has no ``clk`` arrival.

The 18 SRAM clock pins are listed apart with their distance from the registers' mean and are not judged. The SRAMs are clocked from the root of the tree and see the clock about 100 ps before the registers (Floorplan, section Clock trees).

SLVT share
----------

``slvt_share.tcl`` reads the final database of each level and counts the placed standard cells. A cell is SLVT when its master's name ends in ``_ASAP7_75t_SL``. The partitions inside the top and the fakerams are macros and are not counted. Taps (``CORE WELLTAP``) and fillers and decaps (``CORE SPACER``) are reported but left out of the judged share, because fill would dilute it. The report gives, for each level, the placed cells, the SLVT cells, the taps and the fill, the share of all placed cells and the judged share of the logic cells.

Utilization
-----------

``utilization.tcl`` measures both partitions at two stages, from the floorplan database with the scan flops in place and from the final database. Utilization is the standard-cell area over the area of the rows less the hard blockages on them, as the place stage counts it. Taps are included. Fillers and decaps are reported apart and not counted, because they only close the rows after routing. The top is not judged, because its spine is sized by its wires.

The final ceiling leaves room above placement. Placement may end at 62%, the floorplan check's limit. The fakeram hold buffers add under two points (about 50 um2 at each bank) and the clock tree a few more. The rest up to the ceiling is kept for repair after routing and for later changes. A partition that ends above the ceiling should be resized at the floorplan rather than repaired in place.

Channels
--------

``channels.tcl`` reads the top's final database and stops unless its macros are ``u_reorder`` and ``u_slice0`` to ``u_slice3``. It then fails on any of the following:

* the partitions do not stand west to east in the order ``u_reorder``, ``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``,
* a channel, from the east edge of one partition to the west edge of the next, is wider than the limit or negative,
* the partitions' south edges are not at one height,
* the spine, from the core's south edge to the partitions' south edge, is lower than the limit.

The floorplan gives channels of 4.32 um and a spine of 85.32 um (Floorplan, section Top). Note that abutted partitions (a channel of 0 um) pass this check, while the floorplan check requires channels wider than 0 um.

Port buffers
------------

The sign-off tool wants a buffer at every top port, and reads each partition as a macro, so it counts a port that is wired straight to a partition pin as unbuffered. Those ports (the return, setup and descriptor links, about 2,750) meet no cell of the top, because their partition pins lie at the die edge or across the spine (Floorplan, section Placement), and their buffer is the partition's own port buffer. ``port_buffers.tcl`` reads the top's final database and each partition's, finds every port whose net holds only that port and one partition pin, and fails unless the partition pin's net holds exactly one cell pin: the input of a buffer for an input, or the output of a buffer for an output. A pin met by several ports is judged once.

Revision checks
---------------

The late change's revision (Integration notes, section ECO revision) is built in ``build/revision/`` from each level's base. ``make checks-revision`` times it across the hierarchy with the two flat checks at both corners, reading the revision's netlists and parasitics and the top's revision constraints, and writes their reports under ``build/checks/revision/``. It then runs ``frozen_macros.tcl``, which compares the macros of each level's revision with its base: every SRAM of a partition and every partition of the top must keep its master, place, orientation and placement status, and none may be added or removed. The sign-off tool's frozen check holds the clock tree, the logic and the pins of each level, but it has no item for macros. ``make signoff`` runs these checks after the revision's sign-off runs, and ``make checks-faults`` includes ``frozen_macros``, which its spoiled run fails by moving the first macro of each revision up by one row.

Scan shift simulation
---------------------

``scan_shift.sh`` shifts a pattern through the scan chains of the three netlists and compares what comes out with the chain records that the place stage writes (``scan_chains.txt``).

Each netlist is copied into the work folder. Where the flow gave an instance the name of a net, which Verilog forbids, the instance is renamed with the suffix ``_cell`` and the script prints a warning. Yosys writes the cell models from the slow-corner Liberty of the R, L and SL libraries. The clock gate and the two fakerams take their models from ``tb/models/``, and taps, fillers and decaps get empty modules. A master without a model stops the run.

The records must hold 10 chains for the top and 2 for each partition. A top chain runs through the top's flops into a partition and out again (Integration notes, section Scan). Its expected length is therefore the length of its top section plus that of the partition chain in which it ends, and it inverts when the two inversions add up to an odd number. The script writes the expected lengths and inversions to ``expect.txt`` and prints them.

The testbench places the top, one ``pa_slice`` and one ``pa_reorder``, 14 chains in all.

=============================== ==============================================================
Setting                         Value
=============================== ==============================================================
Clocks                          ``clk`` and ``pclk`` from one source, 10 ns
``scan_mode``, ``scan_en``      high
``rst_n``, ``presetn``          high
``slice_id`` of the slice       0
Functional inputs               open
Stimulus                        one 32-bit LFSR for each chain
Length of the run               the longest chain plus 512 cycles, at most 32,768 cycles
Drive and sample                drive on the falling edge, sample 1 ns before the rising edge
=============================== ==============================================================

With ``scan_en`` high each scan flop takes its scan input, so no D pin is sampled, and the clock gates pass the clock through their ``SE`` pin. For each chain the testbench finds the shortest delay at which the output repeats the input, straight or inverted, to the end of the run, with at least 64 cycles compared. A chain passes when that delay and its inversion match the record. The table at the end of the run gives both for each chain.

The simulation has no delays, so shift timing is left to the sign-off tool. It checks the length and inversion of each chain but not the order of the flops in it, and it does not test capture. The four slices of the top share the one slice netlist.

Four-state reset simulation
---------------------------

``four_state.sh`` resets the three netlists from an unknown state and checks that the control outputs of the top become known and stay inactive as the interface requires. It runs in Icarus, which keeps unknown values. The netlists and cell models are prepared as for the scan shift simulation, and ``rtl/pa_pkg.sv`` gives ``TAG_W``.

=============================== ==============================================================
Stimulus                        Value
=============================== ==============================================================
``clk``                         1 ns
``pclk``                        5 ns, starting 0.37 ns after ``clk``, because the two are
                                asynchronous
``rst_n``, ``presetn``          low together from 2.3 ns, off every clock edge, for 4 ``pclk``
                                periods
After the resets                200 idle ``clk`` cycles
Valid and select inputs         low
``setupN_ready``                high
Data, APB write and scan inputs unknown
``scan_mode``, ``scan_en``      low
=============================== ==============================================================

The testbench samples the controls in the middle of each cycle of their clock, from the fall of the resets to the end of the run.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Outputs
     - Clock
     - Rule
   * - ``desc_ready``, ``ret0_ready`` to ``ret3_ready``, ``setup0_valid`` to ``setup3_valid``
     - ``clk``
     - Known from the third ``clk`` edge after ``rst_n`` falls, and low until 34 cycles after it rises
   * - ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - Known from the first ``pclk`` edge after ``presetn`` falls, and ``apb_pready`` low while ``presetn`` is low

Each rule holds at every sample to the end of the run. At the end the testbench prints for each control the edge from which it stayed known and the edge at which it first went high. Data outputs may stay unknown while their valid is low. For that reason ``setupN_data``, ``setupN_seq``, ``setupN_tri``, ``setupN_end`` and ``apb_prdata`` are not checked, and neither is ``scan_out``, which in functional mode is the output of the last flop of a chain and often a data flop without reset. The testbench prints how many of their bits are still unknown.

The simulation has no delays. It shows that the reset reaches each control flop and clears it, not that it does so in time.

Spoiled runs
------------

With ``FAULT=1`` each check spoils its copy of the design and must then fail with exit code 1. ``make checks-faults`` passes only if all of them do, and runs the flat checks at the slow corner only.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Spoiled with
   * - ``flat_timing``
     - 330 ps of setup uncertainty on ``clk`` instead of 30 ps
   * - ``clock_skew``
     - 150 ps more on the wire from the driver of ``u_slice2``'s clock input to each clock load inside it
   * - ``slvt_share``
     - three placed cells in ten swapped to their SL twins, at each level
   * - ``utilization``
     - a third of the rows removed from each database
   * - ``channels``
     - ``u_slice2`` moved 20 um east
   * - ``port_buffers``
     - the first link's buffer inside its partition swapped for an ``INVx2_ASAP7_75t_R``
   * - ``scan_shift``
     - in the middle of the top section of chain 3 (``FAULT_CHAIN``), one flop bypassed (the next flop takes its scan input from the flop before it)
   * - ``four_state``
     - the D pin of ``u_intake/desc_ready_inverted_reg`` in ``pa_reorder`` (``FAULT_FLOP``, ``FAULT_LEVEL``) tied to its ``QN`` output, which keeps the flop at the unknown value it starts with

The Tcl checks spoil the design in memory and write their report to a file whose name ends in ``_fault`` (``slow_fault.rpt``), and a spoiled run does not replace the real report. The simulations spoil their copy of a netlist in the work folder. That folder is cleared at the start of each run. Give a spoiled simulation another ``WORK`` if you want to keep the logs of the real run.

Note that ``make checks-faults`` counts any exit code 1 as a caught fault, and a Tcl check ends with 1 also on an error it does not expect. Check that each spoiled run printed its result before you rely on its fault.

Before routing
--------------

Until the routed flow writes its final files, you can run the checks on the placed databases. For each level, write the netlist as ``final.v`` and the placement parasitics as ``final_slow.spef`` and ``final_fast.spef`` into ``<folder>/<level>/`` with ``write_verilog`` and ``estimate_parasitics -placement -spef_file``. Link ``final.odb`` there to ``3_place.odb``, copy ``1_floorplan.odb`` and ``scan_chains.txt`` beside it, and point ``BUILD`` at the folder.

Time the placed design with ``CLOCKS=ideal``. The skew check cannot run without a clock tree. The placement SPEF of OpenROAD gives a net and a buffer of the scan enable tree the same name. OpenSTA then takes the net's nodes for pins of the buffer, warns about each of them and leaves about 2,700 drivers partly annotated. Raise ``MAX_UNANNOTATED`` for such a run only.
