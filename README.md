# Germander-PA

Germander-PA is the primitive assembler of one quarter of a desktop GPU. Four shader clusters shade vertex batches out of order and return 512-bit vertices on 128-bit links. Germander-PA stores them in four attribute slices, releases the batches in API order from a reorder window, and builds list, strip and fan triangles that four assemblers send to setup on 512-bit links, one vertex per cycle each. It is implemented in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top (`germander_pa`) with two hardened partitions: the attribute slice (`pa_slice`, placed four times, four 256x128 vertex banks each) and the reorder (`pa_reorder`, two 256x64 connectivity banks), 18 SRAMs in all. It ships in two revisions: the base, and the ECO revision, which tightens three link budgets by 50 ps and moves cluster 3's return link to the east edge.

![Routed top level at flow commit c77434d, before its repair: the reorder and four slices in one row above the spine, whose wiring is densest in the crossbar near the middle](runs/germander_pa_routed_c77434d.png)

**Status.** The design is not signed off, and release 1.0 is not declared. RTL freeze is at commit `2b43d95`, with the die outline of 527.04 x 257.04 um (2.05:1) and the partition outlines declared there (slice 111.024 x 169.56 um, reorder 46.656 x 169.56 um), which the floorplan scripts hold. Every level was built again from an empty build folder at flow commits `4a12859` to `6905fd5`. Both partitions end their whole runs SIGNOFF PASS at commit `546843b` (28 checks each): the slice at +13.6 ps setup and +0.005 ps hold, the reorder at +50.4 ps and +3.4 ps (record "Threshold swaps after the repair, and the order of parasitics and constraints"). The final stage now first recovers what the repair's reroute loses by threshold swaps alone (`flow/eco_trim.tcl`), which route nothing again, and reads the parasitics before the constraints, as sign-off does. The top was routed to zero violations, repaired after routing with a reroute of its 376 changed nets (zero violations, no pin access stop), and its threshold swaps took setup from -74.6 to +3.0 ps (own timing, fast hold +1.0 ps); its clock slew at the typical corner reaches 118 ps behind two buffers that the tree stage's long-wire buffering put on clock nets, which flow commit `1847e3b` prevents and which is not yet built. The top's whole run at this build is given in the sign-off table below. The slice's ECO revision ends its whole run SIGNOFF PASS at commit `9f1507c` on the new base; the reorder's fails by 0.3 ps of slew and a missing record row, and the top's is not built. The open items of the last whole runs stand in `signoff/pending`.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 1.0 ns | slice +13.6 ps and reorder +50.4 ps in their whole runs at `546843b`; top +3.0 ps in its final stage after its threshold swaps (-95.7 ps routed, +5.2 ps repaired, -74.6 ps after the changed nets' reroute, flow `6905fd5`); top -0.7 ps on its global routes (flow `a2b4be5`, not routed in detail), -92.8 ps routed and +5.3 ps after its repair at flow `c77434d`, -102.2 ps in its whole run at `8066219`; flat across the hierarchy -168.6 ps at `8066219`, not yet run at the new flow | sign-off runs, stage logs, `checks/flat_timing.tcl` |
| Hold, fast corner | 8 ps uncertainty | slice +0.005 ps and reorder +3.4 ps in their whole runs at `546843b`; top +1.0 ps in its final stage (flow `6905fd5`); top -10.9 ps routed and -5.2 ps after its repair (flow `c77434d`); flat -6.6 ps at `8066219` | same |
| APB clock | 5.0 ns, asynchronous | constrained; crossings pass at the top with every crossing listed (`8066219`) | top sign-off run |
| Scan shift | 10 ns | the shift simulation passes all 14 chains of the routed netlists of `8066219`; shift hold at the top's tree stage (flow `c77434d`, with the lockup latches) -44.9 ps at FF before repair and +8.0 ps after it, against -89.4 ps on the routed top of `8066219` | `checks/scan_shift.sh`, top tree stage, top sign-off run |
| Port budgets, base | setup out 600, return in 450, descriptors in 400 ps | in the SDC, counted from the mean register clock arrival; the partition budgets are derived in the constraints document | `signoff run --early` (CI) |
| Port budgets, ECO revision | 650, 500 and 450 ps | in the revision's SDC and its own port budget file, which its configuration reads before the locked limits; on the base's final databases the slice's return inputs miss them by 104.1 ps and the reorder's descriptor path by 33.0 ps before the revision's repair | constraints document, record "Repair with a whole reroute, and the revision's first repairs" |
| `ret3_*` pins, ECO revision | lower half of the east edge | placed by `flow/eco_return_pins.tcl` between 2 and 84 um on the east edge; not yet built on a final top | pin order `doc/pins/germander_pa_eco.csv` |
| ECO changes | at most 3% of the cells of each level | reorder 5 added and 1 resized of 26,776 (0.02%, whole run at `6905fd5`); slice 35 added, 134 resized and 28 moved of 42,826 (0.46%) in its repair on the base of `546843b`, before its reroute; slice 0.47% at `b7de74c` on an older base; top not built; the goal `eco_changed_cells_pct` in each revision's configuration judges it | revision sign-off runs, repair stage |
| Throughput, tube workload | at least 1,000 triangles per 1,000 cycles | 1,146 | bench `test=workload` |
| Throughput, list mesh | reported only | 731 | bench `test=list_mesh` |
| Size | about 120,000 placed cells (estimate) | 217,234 placed cells at `8066219`, taps and fill aside: slice 41,116 four times, reorder 22,711, top 30,059; at the current flow, with taps and fill aside, the slice has 42,918 cells, the reorder 27,172, and the top 35,885 before its repair, 234,729 in all | `checks/slvt_share.tcl`, sign-off, repair stage |
| SRAMs | 18 | 16 vertex banks and 2 connectivity banks | floorplan check |
| Partition utilization | 53% | 53.6% slice and 54.1% reorder at the floorplan, 61.7% and 64.6% in the final databases of `546843b` | `checks/utilization.tcl` |
| Outline | about 2:1, long sides north and south | 527.04 x 257.04 um, 2.05:1; partitions held at their declared outlines | floorplan scripts, sign-off goal `die_area_um2` |
| Channels | at most 12 um | 4.32 um, spine 85.32 um | `checks/channels.tcl` |
| Edges | returns south, setup north, the rest west | held by the floorplan check | `flow/check_floorplan.tcl` |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | set in the route and repair stages; checked at placement | same |
| SLVT share | at most 25% | 1.52% of placed logic cells at most, at the build of `6905fd5`, after the threshold swaps | `checks/slvt_share.tcl` |
| Core skew across the hierarchy | at most 100 ps | 139.0 ps at the slow corner and 106.4 ps at the fast corner at the build of `6905fd5`, from a reorder register to a top register behind a buffer that the tree stage put on a clock net (104.0 / 86.6 ps at `8066219`) | `checks/clock_skew.tcl` |
| Static IR drop | 3% per rail (2% top, 1% partition) | slice 0.56% and reorder 0.33% (worst rail) in their whole runs at `546843b`; top 2.67% (VDD) and 2.98% (VSS) at `8066219`, before the denser mesh | sign-off runs |

The size is over the requirement's estimate at every window depth tried (32, 64 and 96). Depth 32, the nearest, is built, and the run record "First synthesis and the window depth" gives the counts and the cause: the slice's return writer and vertex buffer and the top's crossbar, which hold the function that the specification asks for. The clock trees, the hold buffers and the repairs add about 20% to the synthesized count. Nothing was padded or cut.

## Sign-off state

`signoff` is the project's sign-off; only SIGNOFF PASS counts.

| Level | Revision | Commit | Verdict | Passed | Open or failed |
|---|---|---|---|---|---|
| `pa_reorder` | base | `546843b` (build: every stage from an empty folder, flow `546843b`) | SIGNOFF PASS | 28: every check that applies, among them slack (+50.4 / +3.4 ps), electrical, clocks (after one clock driver swap), routing, DRC, LVS, equiv, rtl, IR 0.33%, power 12.8 mW, bench, coverage, mutants | none |
| `pa_slice` | base | `546843b` (build: every stage from an empty folder, flow `546843b`) | SIGNOFF PASS | 28: every check that applies, among them slack (+13.6 / +0.005 ps), electrical, clocks, routing, DRC, LVS, equiv, rtl, IR 0.56%, power 31.2 mW, bench, coverage, mutants | none |
| `germander_pa` | base | `6905fd5` (build: every stage from an empty folder, final stage at flow `6905fd5`) | SIGNOFF FAIL (23 passed) | among them slack in func (setup and hold met at every corner), equiv, rtl, ir (0.50% VDD, 0.55% VSS), routing, lvs, DRC (276 of 1,378 windows, 76 minutes), macros, gatesim, crossings, power 28.4 mW, bench, coverage, mutants, goals | electrical: slew at 109 pins (1.11 ns at the reset synchronizers on the scan mode net, scan enable tree inputs, crossbar nets) and the `tool:` port buffer row (2,194 abutting ports); clocks: 118 ps of clock slew at TT behind buffers that the tree stage's long-wire buffering put on clock nets; slack in shift: -17.2 ps hold at SS on 32 clk-to-pclk endpoints, from the same buffers on the clk root; levels: the slice's final stage wrote its GDS again after its whole run, so no slice run has judged that GDS (the reorder's has); record: the figures differ from those recorded at `8066219` (cell area 4,932 against 4,722 um2, one exception fewer); the pending rows that no longer fail (rtl, ir, capacitance) are removed from `signoff/pending` |
| `pa_slice` | ECO | `9f1507c` (build: revision repair, whole reroute and threshold swaps on the base of `546843b`) | SIGNOFF PASS | 29: every check that applies, among them frozen, equiv, rtl, slack (+3.4 / +3.8 ps), DRC, LVS, the 3% goal (0.49%: 35 added, 134 resized, 28 moved, 6 swaps) | none |
| `pa_reorder` | ECO | `6905fd5` (build: revision repair on the base of `546843b`) | SIGNOFF FAIL | 28, among them frozen (6 of 6), slack, equiv, rtl, DRC, LVS, the goals (3% cell limit: 5 added and 1 resized of 26,776, 0.02%) | electrical: slew 0.3203 ns against 0.32 ns at 3 pins in `u_conn_store` (0.3 ps over), which the repair's slew margin does not cover; record: the run was made without `--record`, so `runs/signoff.csv` has no row for it |
| `germander_pa` | ECO | none | not run | | waits for a base top that passes and both partitions' revisions |

The check lines are in `runs/pa_slice_signoff_546843b.txt`, `runs/pa_reorder_signoff_546843b.txt`, `runs/germander_pa_signoff_6905fd5.txt` (the top), `runs/pa_reorder_eco_signoff_6905fd5.txt` (the reorder's revision), `runs/pa_slice_eco_signoff_945d2eb.txt` (the slice's revision) and `runs/germander_pa_signoff.txt` (commit `8066219`). The port buffer item of the top's electrical check is a pending row that starts with `tool:`: the command reads each partition as a macro and cannot see the partition's own port buffer behind a link that abuts it, and `checks/port_buffers.tcl` stands in for it. From the current flow on, only the 2,194 setup and descriptor ports that abut a partition pin stay in that row; the return and scan links get a port buffer at their pin.

The project's own checks are in `checks/` and run by `make checks` (flat timing and core skew across the hierarchy at both corners, SLVT share, partition utilization, channel widths, the partitions' port buffers behind the top's links, a scan shift simulation through every chain and a four-state simulation in Icarus) and `make checks-revision` (the revision's flat timing and skew, and its macros against the base). `make checks-faults` runs each on a spoiled input and passes only if each fails. `make checks` last ran at the build of commit `6905fd5` (`runs/checks_6905fd5.txt`), where flat timing (setup -31.1 ps, hold -21.6 ps) and core skew (139.0 ps at the slow corner) failed and the rest passed; `make checks-faults` last ran in full at commit `8066219`. `checks/frozen_macros.tcl` is new. No revision is built yet, so it has run only on stand-in databases (two copies of each partition's clock-tree database, the reorder's standing in for the top), where it passed, and on the same with its spoiled input, where it failed on the moved macro of each level as it must.

Known weak points: the repair after routing (`flow/eco.tcl`) reads the SDC before the parasitics, so it counts the port budgets from another register than sign-off does (6.6 ps apart on the reorder's descriptor inputs), and the threshold-swap step after it takes up the difference; the repair reroutes a whole partition (36 minutes for the slice on seven threads, 50 for the reorder on eight on this machine), which moves setup by up to 17 ps, and only threshold swaps recover that; the slice's sign-off hold is +0.005 ps, on a scan path from one register's output straight into the next one's scan input, where no swap reaches; the same flow gave different figures on two machines from global routing on, so a build is not repeated exactly across machines, and the cause was not read; the top's tree stage put buffers on clock nets while buffering long wires, which gave its clock slew, shift hold and core skew misses, and the fix (`1847e3b`) is not yet built; the top's slew misses at the reset synchronizers come from the scan mode net, which the repair keeps under case analysis; the top's changed-net reroute lengthened the crossbar's repaired nets by 80 ps of setup, which 20 threshold swaps to SLVT recovered; the slice's route views miss the `setup_ready` hold cell that its final views hold; the reorder's revision passes its slew limit by 0.3 ps at three pins; the slice's DRC deck judged 41 of 204 windows and the reorder's 36 of 85; the mutants that survive (the record "Rebuild from an empty build folder, the setup_ready hold skew and the descriptor budget in the base repair" lists them with the reason of each: five at the slice, four at the reorder) have no better test yet, and among them is tag-table close logic in the slice that no port can observe; a stale return offered in the cycles after a descriptor is offered is taken as the new batch's vertex, which the interface description now states and the bench does not test.

## Work items

| Item | State |
|---|---|
| Trial netlist: specification, models, RTL, bench, constraints and flow through placement | resolved; the size estimate is missed at every window depth (see the synthesis record) |
| Cases from a second review of the plan | resolved; each has its bench case or run, listed in the design review table as R13 to R16 |
| First full pass: scan, clock trees, routing, GDS, whole sign-off, RTL freeze | resolved at `8066219` |
| Closure: every level to SIGNOFF PASS from one commit, with `make checks` | open: both partitions pass their whole runs at `546843b`; the top fails its whole run at `6905fd5` on slew, clock slew, shift hold and the `tool:` port buffer row, and `make checks` fails on flat timing and core skew; the tree-stage fix for the clock-net buffers is written and not built |
| Late change: the ECO revision of every level, hand-off and release 1.0 | open: the reorder's revision fails its whole run at `6905fd5` by 0.3 ps of slew at three pins and a missing record row; the slice's revision passes its whole run at `9f1507c`; the top's revision is not built; release 1.0 is not declared |

## Using the repository

The project needs the installed tools of its machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, the ORFS ASAP7 platform in `$FLOW_HOME`, and the sign-off command `signoff`. `make model` also needs Rumur (`apt-get install rumur`). Keep `build/` as a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants at every level, the slice through placement with the floorplan check, and the early constraint check of every level |
| `make` | Both revisions' hand-off views of every level: GDS, netlist, SPEF, LEF, Liberty for each corner and the pin order (`build/<level>/`, `build/revision/<level>/`) |
| `make synth-<level>` | Synthesis at the slow corner (`build/<level>/synth.v`) |
| `make place-<level>` | Floorplan with scan flops, power grid and placement (`build/<level>/3_place.odb`) |
| `make cts-<level>`, `make route-<level>` | Clock tree and repair with it (`4_cts.odb`), then global and detailed routing and fill (`5_route.odb`) |
| `make route-abstract-<partition>` | A partition's LEF and Liberty from its routed database before its repair (`route_views/`), which the top is placed, given its tree and routed against |
| `make eco-<level>` | Repair on the extracted routed database, with the clock tree held, then the reroute: the whole partition, or the top's changed nets (`6_eco.odb`, `reports/eco_changes.rpt`) |
| `make final-<level>`, `make abstract-<level>` | Threshold swaps for the setup that the repair's reroute lost (`6_1_trim.odb`, `reports/trim.rpt`), then the final database, DEF, netlist, SPEF and GDS (`build/<level>/final.*`); then the level's LEF and Liberty views, one corner a session |
| `make revision-final-<level>`, `make revision-abstract-<level>` | The ECO revision of a level, built from its base's final database with its own constraints (`build/revision/<level>/`) |
| `make signoff` | Every level of both revisions to GDS, a whole `signoff run` at each, `make checks` and `make checks-revision`; hours, outside CI |
| `make checks`, `make checks-revision`, `make checks-faults` | The project's own checks on the base's final data, on the revision's, and each on a spoiled input |
| `make model` | The two Murphi models of the ordering rules, outside CI |
| `make bench` | The top-level bench through `signoff` |

Levels are `pa_slice`, `pa_reorder` and `germander_pa`. A stage runs again only when the content of its inputs changes. `BUILD=<folder>` puts a whole build elsewhere. The bench generates its stimulus and the checks spoil their inputs in memory, so the project has no test input files, and `tests/cases/` and `tests/fixtures/` do not exist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | The top-level bench, its reference model and stimulus; `tb/models/` holds simulation models of the kit cells for the project's own runs |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC for `func` and `shift` at every level, and `<level>_eco_<mode>.sdc` for the ECO revision |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO revision's return link move, the pin order writer and the floorplan check |
| `designs/`, `signoff/` | Sign-off design files, configurations of both revisions, the ECO's port budgets, locked limits and the pending list |
| `checks/` | The project's own checks of what `signoff` does not measure |
| `doc/` | Specification, interface, integration notes, constraints, floorplan, the own checks, ordering models, design review; `doc/pins/` holds the pin order of every level and revision, written by `flow/pin_order.tcl` |
| `runs/` | Run records, layout pictures and report excerpts |
