Integration notes
=================

Germander-PA is delivered as one hardened top level, ``germander_pa``, with its partitions already placed in it: the reorder ``u_reorder`` (``pa_reorder``) and the four attribute slices ``u_slice0`` to ``u_slice3`` (``pa_slice``). It ships in two revisions, the base and the ECO revision, which differ in three link budgets and in the place of the ``ret3_*`` pins. This document gives what you need to place either revision in the chip.

Hand-off files
--------------

Every file is built by ``make`` from the repository and lands under ``build/``. Nothing in the list is committed. The ECO revision's files have the same names under ``build/revision/``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``<level>/final.gds``
     - Layout of the level. The fakeram banks are black boxes.
   * - ``<level>/final.def``
     - Placed and routed design
   * - ``<level>/final.v``
     - Netlist of the routed level
   * - ``<level>/final.spef``
     - Parasitics of the level's own nets (ASAP7 has one RC set)
   * - ``<partition>/views/*.lef``
     - Abstract of a partition, as the top reads it
   * - ``<partition>/views/*_<corner>.lib``
     - Timing model of a partition at ``slow``, ``typical`` and ``fast``, each written in a session of its own from the routed partition
   * - ``<partition>/views/*_latency_<corner>.txt``
     - Mean clock latency of the partition's registers from its clock pin (ps)
   * - ``<level>/scan_chains.txt``
     - Order and inversion of every scan chain
   * - ``constraints/*.sdc``
     - Constraints of each level, ``func`` and ``shift``, and ``<level>_eco_<mode>.sdc`` for the ECO revision

The pin order of every level is in its LEF and, as tables, in ``doc/pins/``. The partition budgets are derived in the timing constraints document.

A partition's timing model gives each output one clock-to-output arc, the late one, with the partition's clock tree in it. Used for hold, it reads the output late: at the fast corner the slice's arc to ``read_data[403]`` is 247.8 ps at the top's load, where the slice's own early path takes 232.1 ps. The top's flow therefore repairs hold on the paths that the partitions launch with their arcs derated early by 0.90 in place of the constraints' 0.95 (its slew step), and ``checks/flat_timing.tcl`` times the whole design flat. A chip that reads these models for hold should allow the same; sign-off of the top reads the models as written.

Clock latency
-------------

``clk`` and ``pclk`` enter at the west edge. Every input and output delay in the constraints counts from the mean arrival of its clock at the level's registers (``at_mean_arrival``), so a budget holds once the clock tree is built, whatever the tree's insertion delay. The chip's own flops at the far end of each link (the front end, the shader clusters and setup) must therefore be clocked at the latency of the top's registers below, to within the specification's core skew limit of 100 ps. Balance the chip's clock tree to it as you would to a hard macro's insertion delay.

The descriptor, return and setup links pass the top without registers, so the registers behind them are in the partitions. The top feeds the partitions by a branch of its own and balances their registers to within 15 ps of its own at the mean of the slow and fast corners, on placement parasitics. The table gives the routed mean latency from each clock port, measured across the hierarchy by ``checks/clock_skew.tcl`` on the build read at commit ``e6c4ae0`` (``runs/checks_e6c4ae0.txt``) (extracted parasitics, each pin midway between its early and late arrival), with the spread of the top's registers in brackets.

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - Registers
     - Links
     - Slow (ps)
     - Fast (ps)
   * - the top's ``clk`` registers
     - reference of every ``clk`` budget
     - 617.6 (589.2 to 721.4)
     - 361.9 (343.4 to 456.4)
   * - ``u_reorder``
     - ``desc_*``
     - 604.4
     - 372.1
   * - ``u_slice0``
     - ``setup0_*``, ``ret0_*``
     - 626.2
     - 372.0
   * - ``u_slice1``
     - ``setup1_*``, ``ret1_*``
     - 608.7
     - 356.7
   * - ``u_slice2``
     - ``setup2_*``, ``ret2_*``
     - 615.2
     - 362.6
   * - ``u_slice3``
     - ``setup3_*``, ``ret3_*``
     - 614.8
     - 371.4
   * - the top's ``pclk`` registers
     - reference of the ``apb_*`` budgets
     - 668.4
     - not measured

The typical corner was not measured at the top. The ``pclk`` figure is from the run record "The top placed over the whole spine against the routed partitions" (build of ``8066219``) and was not measured again. At the slow corner the top's own registers spread over 132.2 ps, more than the skew limit, and the latest of them, ``u_request_network/g_arbiter[2].u_arbiter.bank_valid_inverted_reg``, is the latest register of the whole design; this build does not meet the core skew limit (150.0 ps at the slow corner, 119.7 ps at the fast corner), and the chip's tree should be balanced to the mean, not to the latest register. The tree stage's report (``reports/cts_tree_repaired.rpt``) is taken on placement parasitics and counts the partitions' clock pins among its sinks, so its range is not the registers' latency.

A partition's registers see the clock at its pin plus the partition's own latency, which its abstract stage writes next to its views and the top's tree stage balances against.

============== ====================== ========== ============= ==========
Level          Build                  Slow (ps)  Typical (ps)  Fast (ps)
============== ====================== ========== ============= ==========
``pa_slice``   base, final stage of   271.7      205.4         167.7
               ``c94bc52``
``pa_reorder`` base, final stage of   265.4      204.6         170.1
               ``c94bc52``
``pa_slice``   ECO revision,          270.9      204.6         167.0
               ``3fa5f11``
``pa_reorder`` ECO revision,          265.0      204.2         169.7
               ``3fa5f11``
============== ====================== ========== ============= ==========

The figures are the abstract stages' ``views/<partition>_latency_<corner>.txt`` of the build read at ``d032aea`` and again at ``e6c4ae0`` (the partitions were not built again); the earlier builds' figures (slice 275.6 / 210.0 / 172.6 ps and reorder 251.5 / 191.3 / 157.1 ps at ``8066219``) are superseded.

The partitions' ECO revisions are built (table above); their latency stays within 1 ps of the base's, since the revision's ECO stage never touches a clock cell. The top's revision, built on the base top of ``e6c4ae0``, read the base's figures in ``make checks-revision`` (its own registers 617.6 ps mean, 589.0 to 720.9 ps, at the slow corner), since its repair touches no clock cell; ``checks/clock_skew.tcl`` with ``BUILD=build/revision`` reads them from a revision build.

Port budgets
------------

Each budget is the delay outside the top, counted from the mean clock arrival at the top's registers, with a minimum of 0 ps. The ``apb_*`` budgets count from the ``pclk`` registers, every other from the ``clk`` registers. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every port. The derivation is in the timing constraints document.

.. list-table::
   :header-rows: 1
   :widths: 36 8 16 13 13 14

   * - Ports
     - Dir
     - Edge
     - Base
     - ECO
     - Clock
   * - ``setupN_valid/data/seq/tri/end``
     - out
     - north
     - 600 ps
     - 650 ps
     - ``clk``
   * - ``setupN_ready``
     - in
     - north
     - 400 ps
     - 400 ps
     - ``clk``
   * - ``retN_valid/data/tag/vertex/last``
     - in
     - south, ``ret3_*`` east in ECO
     - 450 ps
     - 500 ps
     - ``clk``
   * - ``retN_ready``
     - out
     - as above
     - 450 ps
     - 500 ps
     - ``clk``
   * - ``desc_valid``, ``desc_data``
     - in
     - west
     - 400 ps
     - 450 ps
     - ``clk``
   * - ``desc_ready``
     - out
     - west
     - 400 ps
     - 450 ps
     - ``clk``
   * - ``apb_*``
     - both
     - west
     - 2000 ps
     - 2000 ps
     - ``pclk``
   * - ``scan_in``
     - in
     - west
     - 400 ps
     - 400 ps
     - ``clk``
   * - ``scan_out``
     - out
     - west
     - 100 ps
     - 100 ps
     - ``clk``
   * - ``rst_n``, ``presetn``
     - in
     - west
     - 0 ps
     - 0 ps
     - ``clk``, ``pclk``

In ``shift`` every port of the setup, return and descriptor links takes its link's budget, ``setupN_ready`` included (600 ps in the base and 650 ps in the ECO revision), and the scan ports take 4000 ps.

Pins
----

Every signal pin of each level is listed in ``doc/pins/<level>.csv`` with its direction, edge, layer and the centre of its shape in um from the level's origin. The pins are ordered by edge (north, south, east, west) and then from west to east or from south to north. The supply pins are not listed, because they are the power grid's straps. The top's files were written from the final databases of the build of ``6554d1d``, with the top's repair after routing, slew step and final stage of ``886eaa8``, and of the top's revision built at ``886eaa8``. The slice's and the reorder's files were written from the builds of ``8066219`` and ``897bcd4``, and ``flow/pin_order.tcl`` gives the same rows from the build of ``6554d1d``. The reorder's stacked banks keep a gap, so its descriptor pins stand up to 0.192 um lower than at ``8066219``, and the top's descriptor ports follow them. Write each file again from every new base build.

================= ================= ================= ================= =====================
Level             North             South             East              West
================= ================= ================= ================= =====================
``pa_slice``      532, M3 and M5    1,316, M3 and M5  none              none
``pa_reorder``    none              349, M3 and M5    none              66, M4 and M6
``germander_pa``  2,128, M3 and M5  560, M3 and M5    none              169, M4 and M6
ECO top           2,128, M3 and M5  420, M3 and M5    140, M4 and M6    169, M4 and M6
================= ================= ================= ================= =====================

Each ``setupN_*`` pin of the top stands directly above the matching ``setup_*`` pin of ``u_sliceN``, each ``retN_*`` pin of the base directly below its ``ret_*`` pin, both on the slice pin's layer, and each ``desc_*`` pin level with the reorder's pin. The top's clocks, resets, scan and APB ports are on the west edge beside the spine.

In the ECO revision the 140 ``ret3_*`` pins leave the south edge under ``u_slice3`` (482.4 to 490.0 um) for the east edge, where they stand from 2.3 to 83.7 um, about 0.59 um apart and alternately on M4 and M6. They are taken in the order of their ``u_slice3`` pins from west to east, the westmost lowest, so that no two wires of the link cross. ``doc/pins/germander_pa_eco.csv`` was written from the revision's final database, and it differs from the base file in those 140 rows alone. The partitions' pins are frozen in the revision, so the partitions' files hold for both revisions.

The reorder rebuilt at commit ``897bcd4`` keeps the order and layers of its pins. Its lower bank stands 0.192 um lower, for the gap between the stacked banks, so 57 of its 66 ``desc_*`` pins stand 0.048 to 0.192 um lower than at ``8066219``. The top's ``desc_*`` pins follow them in the files written from the build of ``6554d1d``.

``flow/pin_order.tcl`` writes a level's file from ``$BUILD_DIR/final.odb`` and fails when a port has no pin shape, more than one, or one off the die edge. ``PIN_SOURCE`` names the database in the file's first line and ``REVISION`` the revision, if any. ``FAULT=1`` (a pin moved 1 um off its edge) or ``FAULT=2`` (a pin shape removed) must make it fail.

.. code-block:: sh

   export LEVEL=pa_slice BUILD_DIR=build/pa_slice PIN_ORDER=doc/pins/pa_slice.csv
   openroad -exit -no_init flow/pin_order.tcl

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through synchronizers. A ``rst_n`` pulse of any length resets the whole core, which then stays in reset for 32 ``clk`` cycles after its synchronizer releases it. After a core reset alone the front end must restart its tag count at 0, and the front end, the clusters and setup must drop every transfer that was in flight, as the interface document says.

Both resets are timed from their clock's mean arrival with 0 ps outside, and the path from each port into the RESETN pins of its synchronizer is bounded at 1000 ps. Inside the top a register of the reset distribution near each partition drives the partition's ``rst_n``, so the chip sees only the two ports.

Scan
----

The top has ten chains between ``scan_in[9:0]`` and ``scan_out[9:0]`` on the west edge. Chains ``2p`` and ``2p+1`` run through the top's own flops and end in partition ``p`` (0 ``u_reorder``, 1 to 4 ``u_slice0`` to ``u_slice3``). Shift at 10 ns with ``scan_mode`` and ``scan_en`` high, with ``clk`` and ``pclk`` driven from one source. Every chain starts and ends on ``clk`` registers, so both scan ports are timed against the ``clk`` latency above. Where a chain passes between ``clk`` and ``pclk`` registers it goes through a lockup latch, which adds no shift cycle. The latches (``scan_lockup_<chain>_<n>``) are ``DLLx1`` cells, transparent while the launching register's clock is low. Each ASAP7 scan flop inverts from its scan input to its output, so a chain inverts when it holds an odd number of flops, as ``scan_chains.txt`` records. In functional operation hold ``scan_en`` and ``scan_mode`` low, tie the scan inputs and leave the scan outputs unread.

Power
-----

The top carries a VDD and VSS mesh on M8 and M9, with its supply pins on the M9 straps. The partitions take supply on their M6 straps, which the top's M7 straps join. The specification's 3% static drop on each rail is shared as 2% at the top and 1% in each partition.

================================ ==================================================================
Item                             Value
================================ ==================================================================
Top mesh                         M8 and M9 straps, 1.6 um wide, 10.8 um apart (21.6 um at
                                 ``8066219``), joined to M7 straps (0.544 um, 10.8 um apart)
Top supply pins                  the M9 straps
Partition supply pins            M6 straps, 0.288 um wide, 5.4 um apart, fed from the top's M7
Bumps                            43.2 by 51.4 um grid, VDD and VSS in a checkerboard, 16 um pads,
                                 30 a rail, the first VDD bump at (21.6, 25.7) um
Feed points                      every M9 strap of its rail wholly under a pad, at five points
                                 4 um apart, 300 points a rail with the straps 10.8 um apart
Static drop, top                 2%, 2.67% on VDD and 2.98% on VSS at ``8066219`` (150 points a rail)
Static drop, partitions          1%, 0.61% in the slice and 0.40% in the reorder at ``8066219``,
                                 0.32% in the reorder at ``897bcd4``
================================ ==================================================================

Each rail thus has one bump in every 86.4 by 51.4 um, about a 67 um pitch. In the current flow the M9 straps are aligned with the bump columns, so that each pad covers two straps of its own rail, and ``flow/bump_sources.tcl`` prints the feed points for the top's sign-off configuration from its grid. The top at ``8066219`` misses its 2% share with the straps 21.6 um apart. The denser mesh has not yet been built or judged. A chip whose bumps are sparser must check the top's drop again with its own bump map. The ECO revision keeps the base's grid.

ECO revision
------------

The ECO revision is built by ``make revision`` from the base's final databases, reading ``constraints/<level>_eco_<mode>.sdc``, and is signed off with ``signoff/<level>_eco.toml``. Its RTL, logic, clock tree, outlines, partition pins and power grid are those of the base, and only buffers, sizes and cell moves may differ, on at most 3% of the cells. The top's setup, return and descriptor budgets rise by 50 ps each, as the port budgets give, and the partitions' budgets follow them.

================================= ============================ ================================
Item                              Base                         ECO revision
================================= ============================ ================================
``ret3_*`` pins                   south edge, M3 and M5        east edge, M4 and M6
Slice ``ret_*`` budget            530 ps                       640 ps (estimate)
Slice ``setup_*`` outputs         680 ps                       730 ps
Reorder ``desc_*`` budget         450 ps                       500 ps
Top pin order                     ``germander_pa.csv``         ``germander_pa_eco.csv``
Clock latency                     the tables above             to be read from its build
Hand-off files                    ``build/<level>/``           ``build/revision/<level>/``
================================= ============================ ================================

The ``ret3_*`` link runs from the east edge west along the spine and north into ``u_slice3``. Its longest wire, from ``ret3_data[0]`` at 2.3 um on the east edge to its slice pin at 482.4 um, is about 129 um, against the 86.4 um straight across the spine in the base, which is why the slice's return budget rises by 110 ps where the outside budget rises by 50 ps. Each ``ret3_*`` port keeps its buffer at the pin, so the chip's driver still sees a port buffer on every return input.
