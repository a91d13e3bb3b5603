# Germander-PA

Germander-PA is the primitive assembler of one quarter of a desktop GPU. Four shader clusters shade vertex batches out of order and return 512-bit vertices on 128-bit links. Germander-PA stores them in four attribute slices, releases the batches in API order from a reorder window, and builds list, strip and fan triangles that four assemblers send to setup on 512-bit links, one vertex per cycle each. It is implemented in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top (`germander_pa`) with two hardened partitions: the attribute slice (`pa_slice`, placed four times, four 256x128 vertex banks each) and the reorder (`pa_reorder`, two 256x64 connectivity banks), 18 SRAMs in all. It ships in two revisions: the base, and the ECO revision, which tightens three link budgets by 50 ps and moves cluster 3's return link to the east edge.

![Routed top level at commit e6c4ae0: the reorder and four slices in one row above the spine, whose wiring is densest in the crossbar near the middle; return links enter at the south, setup links leave at the north](runs/germander_pa_routed_e6c4ae0.png)

**Status.** The design is not signed off, and release 1.0 is not declared. RTL freeze is at commit `2b43d95`, with the die outline of 527.04 x 257.04 um (2.05:1) and the partition outlines declared there (slice 111.024 x 169.56 um, reorder 46.656 x 169.56 um), which the floorplan scripts hold. The machine that held the build of `e6c4ae0` was shut down while the top revision's whole run was in its DRC check, and its build folder was lost, so every level is being built again from an empty folder on a new machine (record "A new machine, the rebuild of every level, and the top's clock leaves split"). At this commit the slice is built again and ends its whole run SIGNOFF PASS (run at `5d84c6b`: setup +9.8 ps, hold +5.0 ps, IR 0.56%, 31.26 mW); the reorder is routed again (the route stage's figures equal the old build's) and its repair's whole reroute was running at landing; the top was built again through its tree stage with its clock leaves split (`8b59f0b`: worst register clock slew at the slow corner 67.5 ps on placement parasitics, from 149.1 ps before the split), and its detailed routing was running at landing. Until those builds and their whole runs land, the figures of the reorder, the top and every revision below are those of the lost build of `e6c4ae0`, where both partitions and both partitions' ECO revisions ended SIGNOFF PASS (reorder +50.4 / +3.4 ps; revisions +3.4 / +3.8 ps with 0.49% of the slice's cells changed and +19.3 / +4.6 ps with 0.02% of the reorder's), the top ended SIGNOFF OPEN on 19 crossbar slew pins (up to 0.521 ns, behind the repair's `BUFx2` wire buffers), one hold endpoint at -1.03 ps at FF, clock slew at TT (93.9 ps at 36 register pins) and the `tool:` port buffer row, with core skew across the hierarchy at 150.0 ps, and the top's ECO revision (pin move of 140 ports, 39 cells added, then 4 added and 7 resized by its repair; +7.9 / +2.1 ps in its final stage) had no verdict, its whole run cut off. The open items stand in `signoff/pending`.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 1.0 ns | slice +9.8 ps in its whole run at `5d84c6b` on the new machine (+13.6 ps at `e6c4ae0`); reorder +50.4 ps in its whole run at `e6c4ae0`; top met in its whole run at `e6c4ae0` (+2.2 ps in sign-off's own timing; +2.2 ps in its final stage's own timing after 62 threshold swaps; -98.0 ps routed, +5.0 ps repaired, -44.8 ps after the changed nets' reroute); flat across the hierarchy -14.6 ps at the slow corner at the same build, on `ret3_data[24]` into `u_slice3/u_writer/beat_data[24]_reg` (-14.3 ps at `d032aea`, -31.1 ps at `6905fd5`) | sign-off runs, stage logs, `checks/flat_timing.tcl` |
| Hold, fast corner | 8 ps uncertainty | slice +5.0 ps in its whole run at `5d84c6b` (+0.005 ps at `e6c4ae0`); reorder +3.4 ps in its whole run at `e6c4ae0`; top -1.03 ps at FF at one endpoint of 14,611 in func and in shift in its whole run at `e6c4ae0` (`g_link[2].u_dispatch_link.g_payload.near_payload[64]_reg` straight into `u_crossbar/vertex_data[1044]_inverted_reg/SI`; met at `d032aea`); flat +8.0 ps at the slow corner (-22.6 ps at `d032aea`) and -6.3 ps at the fast corner, from `u_slice1/read_data[343]_reg` into the crossbar | same |
| APB clock | 5.0 ns, asynchronous | constrained; crossings pass at the top with every crossing listed (`8066219`) | top sign-off run |
| Scan shift | 10 ns | the shift simulation passes all 14 chains of the final netlists at `e6c4ae0`; the top's shift hold meets at every corner in its whole run at `e6c4ae0` but for the one scan input above at FF (the clk-to-pclk paths into `apb_prdata`, -6.6 / -10.4 / -6.2 ps at `d032aea`, now leave the tree stage with 45 ps of hold) | `checks/scan_shift.sh`, top tree stage, top sign-off run |
| Port budgets, base | setup out 600, return in 450, descriptors in 400 ps | in the SDC, counted from the mean register clock arrival; the partition budgets are derived in the constraints document | `signoff run --early` (CI) |
| Port budgets, ECO revision | 650, 500 and 450 ps | in the revision's SDC and its own port budget file, which its configuration reads before the locked limits; on the base's final databases the slice's return inputs miss them by 104.1 ps and the reorder's descriptor path by 33.0 ps before the revision's repair | constraints document, record "Repair with a whole reroute, and the revision's first repairs" |
| `ret3_*` pins, ECO revision | lower half of the east edge | placed by `flow/eco_return_pins.tcl` between 2 and 84 um on the east edge (140 ports, 39 cells added, 319 nets routed again) on the final top of `e6c4ae0`; its whole run was cut off before its verdict (machine shut down) | pin order `doc/pins/germander_pa_eco.csv`, revision sign-off run |
| ECO changes | at most 3% of the cells of each level | reorder 5 added and 1 resized of 26,776 (0.02%) and slice 0.49% (35 added, 134 resized, 28 moved, 6 swaps), both in whole runs at `e6c4ae0` of the databases built at `3fa5f11`; top 39 cells added by the pin move and 4 added and 7 resized by the repair on the base top of `e6c4ae0`, sign-off's share not read (its whole run was cut off); the goal `eco_changed_cells_pct` in each revision's configuration judges it | revision sign-off runs, repair stage |
| Throughput, tube workload | at least 1,000 triangles per 1,000 cycles | 1,146 (bench run at `275185a`) | bench `test=workload` |
| Throughput, list mesh | at least 1,000 triangles per 1,000 cycles | 731, missed (bench run at `275185a`; the same in every whole run of the top before it): a list triangle costs three slice reads where a strip triangle costs one; pending row `germander_pa:goals:bench_list_triangles_per_kcycle`, and the same for the revision | bench `test=list_mesh` |
| Size | about 120,000 placed cells (estimate) | 217,234 placed cells at `8066219`, taps and fill aside: slice 41,116 four times, reorder 22,711, top 30,059; at the current flow, with taps and fill aside, the slice has 42,918 cells, the reorder 27,172, and the top 35,885 before its repair at `d032aea` (1,027 more long-wire buffers at `e6c4ae0`), 234,729 in all | `checks/slvt_share.tcl`, sign-off, repair stage |
| SRAMs | 18 | 16 vertex banks and 2 connectivity banks | floorplan check |
| Partition utilization | 53% | 53.6% slice and 54.1% reorder at the floorplan, 61.7% and 64.6% in the final databases of `546843b` | `checks/utilization.tcl` |
| Outline | about 2:1, long sides north and south | 527.04 x 257.04 um, 2.05:1; partitions held at their declared outlines | floorplan scripts, sign-off goal `die_area_um2` |
| Channels | at most 12 um | 4.32 um, spine 85.32 um | `checks/channels.tcl` |
| Edges | returns south, setup north, the rest west | held by the floorplan check | `flow/check_floorplan.tcl` |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | set in the route and repair stages; checked at placement | same |
| SLVT share | at most 25% | 1.41% of placed logic cells at most (the top), at the build read at `e6c4ae0`, after the threshold swaps | `checks/slvt_share.tcl` |
| Core skew across the hierarchy | at most 100 ps | 150.0 ps at the slow corner and 119.7 ps at the fast corner at the build read at `e6c4ae0`, to the top's `u_request_network/g_arbiter[2].u_arbiter.bank_valid_inverted_reg`, behind the tree builder's wire buffer that the tree stage moved to the centre of its registers and so to the end of a 137 um input wire; the top's own registers spread over 132.2 ps at the slow corner (135.7 / 103.8 ps and 107.9 ps at `d032aea`) | `checks/clock_skew.tcl` |
| Static IR drop | 3% per rail (2% top, 1% partition) | slice 0.56% and reorder 0.33% (worst rail) in their whole runs at `e6c4ae0`; top 1.57% (worst rail) in its whole run at `e6c4ae0`, with each partition counted at its own run's power (0.55% at `d032aea`, whose run did not yet read the slice's power), within the top's 2% share | sign-off runs |

The size is over the requirement's estimate at every window depth tried (32, 64 and 96). Depth 32, the nearest, is built, and the run record "First synthesis and the window depth" gives the counts and the cause: the slice's return writer and vertex buffer and the top's crossbar, which hold the function that the specification asks for. The clock trees, the hold buffers and the repairs add about 20% to the synthesized count. Nothing was padded or cut.

## Sign-off state

`signoff` is the project's sign-off; only SIGNOFF PASS counts.

| Level | Revision | Commit | Verdict | Passed | Open or failed |
|---|---|---|---|---|---|
| `pa_reorder` | base | `e6c4ae0` (build: every stage from an empty folder at flow `4a12859` to `546843b`, final stage at `c94bc52`) | SIGNOFF PASS | 28: every check that applies, among them slack (+50.4 / +3.4 ps), electrical, clocks, routing, DRC, LVS, equiv, rtl, IR 0.33%, power 12.8 mW, bench, coverage, mutants | none |
| `pa_slice` | base | `5d84c6b` (build: every stage from an empty folder on the new machine, slice scripts of `e6c4ae0`) | SIGNOFF PASS | 28: every check that applies, among them slack (+9.8 / +5.0 ps), electrical, clocks, routing, DRC (41 of 204 windows), LVS, equiv, rtl, IR 0.56%, power 31.3 mW, bench, coverage, mutants | none |
| `germander_pa` | base | `e6c4ae0` (build: every stage up to placement from an empty folder, tree stage and after again at `e6c4ae0`) | SIGNOFF OPEN (26 passed) | among them setup in func and shift (+2.2 ps), shift hold but for the one endpoint at FF, equiv, rtl, ir (1.57%), routing, lvs, DRC (276 of 1,378 windows, 87 minutes), macros, levels, gatesim, crossings, power 153.9 mW (the partitions at their own runs' power), bench, coverage, mutants, goals | electrical: slew at 19 pins at SS (up to 0.521 ns, behind the repair's `BUFx2` wire buffers on 112 to 115 um wires) and the `tool:` port buffer row (2,194 abutting ports); clocks: 93.9 ps of clock slew at TT at 36 register pins, on two leaf nets; slack: hold -1.03 ps at FF at one scan input, in func and shift |
| `pa_slice` | ECO | `e6c4ae0` (build: revision repair and whole reroute on the base at `3fa5f11`, then the threshold swaps of `c94bc52`) | SIGNOFF PASS | 29: every check that applies, among them frozen, equiv, rtl, slack (+3.4 / +3.8 ps), DRC, LVS, the 3% goal (0.49%: 35 added, 134 resized, 28 moved, 6 swaps) | none |
| `pa_reorder` | ECO | `e6c4ae0` (build: revision repair and whole reroute on the base of `c94bc52`, at `3fa5f11`) | SIGNOFF PASS | 29: every check that applies, among them frozen, equiv, rtl, slack (+19.3 / +4.6 ps), electrical, DRC, LVS, the 3% goal (0.02%: 5 added, 1 resized) | none |
| `germander_pa` | ECO | `e6c4ae0` (build: pin move, repair and the changed nets' reroute on the base top of `e6c4ae0`) | none (run cut off) | frozen, equiv, slack, mutants, lock, as its progress lines showed before the machine was shut down in its DRC check; no output survives | electrical: slew at 15 pins at SS (up to 0.366 ns) in the same progress lines, and the `tool:` port buffer row; clocks: the base's clock slew (pending row); DRC and the rest not reached |

The check lines are in `runs/pa_slice_signoff_5d84c6b.txt` (the slice on the new machine), `runs/pa_reorder_signoff_e6c4ae0.txt`, `runs/germander_pa_signoff_e6c4ae0.txt` (the top), `runs/pa_slice_eco_signoff_e6c4ae0.txt`, `runs/pa_reorder_eco_signoff_e6c4ae0.txt` and `runs/germander_pa_eco_signoff_e6c4ae0.txt` (the revisions); the earlier runs' excerpts stay beside them. The port buffer item of the top's electrical check is a pending row that starts with `tool:`: the command reads each partition as a macro and cannot see the partition's own port buffer behind a link that abuts it, and `checks/port_buffers.tcl` stands in for it (2,194 of 2,194 at `e6c4ae0`); the row was tried again in the top's whole run at `e6c4ae0`, with the same 2,194 ports. Only the 2,194 setup and descriptor ports that abut a partition pin stay in that row; the return and scan links have a port buffer at their pin.

The project's own checks are in `checks/` and run by `make checks` (flat timing and core skew across the hierarchy at both corners, SLVT share, partition utilization, channel widths, the partitions' port buffers behind the top's links, a scan shift simulation through every chain and a four-state simulation in Icarus) and `make checks-revision` (the revision's flat timing and skew, and its macros against the base). `make checks-faults` runs each on a spoiled input and passes only if each fails. At commit `e6c4ae0` (`runs/checks_e6c4ae0.txt`) flat timing (setup -14.6 ps at the slow corner on the return links into `u_slice3`, hold -6.3 ps at the fast corner from a slice into the crossbar; slow hold now met at +8.0 ps) and core skew (150.0 ps slow, 119.7 ps fast) fail, and SLVT share, utilization, channels, port buffers (2,194 of 2,194), scan shift (14 chains) and four-state pass. `make checks-revision` at the same build (`runs/checks_revision_e6c4ae0.txt`) reads the revision's flat timing at the slow corner met (setup +7.9 ps, hold +6.9 ps, with `ret3_*` entering at the east edge), flat hold -6.5 ps at the fast corner and core skew 150.7 / 119.4 ps (the base's tree, which the revision holds), and the macros of every level held against the base. `make checks-faults` (`runs/checks_faults_e6c4ae0.txt`) saw every check fail on its spoiled input, the revision's macro check among them, and passes.

Known weak points: the repair after routing (`flow/eco.tcl`) reads the SDC before the parasitics, so it counts the port budgets from another register than sign-off does (6.6 ps apart on the reorder's descriptor inputs), and the threshold-swap step after it takes up the difference; the repair reroutes a whole partition (36 minutes for the slice on seven threads, 50 for the reorder on eight), which moves setup by up to 17 ps, and only threshold swaps recover that; at the top, every reroute of changed crossbar nets detours them (at `e6c4ae0` setup went from -98.0 to +5.0 ps by the repair and back to -44.8 ps after the reroute of its 296 changed nets, and the swaps took it to +2.2 ps; at `d032aea` a second round went to -109.1 ps), so the repair after routing cannot close the crossbar's slew there, and the `BUFx2` wire buffers that its slew repair chooses for 110 to 118 um wires end over the limit once routed; the threshold-swap step reads its parasitics with the scan enable tree's nets still bearing their buffers' names, which the SPEF reader takes for pins (STA-1652), so those nets' parasitics are incomplete in that step (the final stage renames them first), and the repair after routing reads its extraction with the same warnings; the top's shift hold is repaired only at the tree stage (the clk-to-pclk paths with 30 ps more uncertainty, for what the routes take), since the flow's shift session must lift the scan case to see registers behind clock gates, and no stage after routing times shift; the tree builder's long-wire repair (`-repair_clock_nets` in `flow/cts.tcl`, shared with the partitions) puts wire buffers in series with the top's leaf drivers, away from their registers, and the top's tree stage, which moves them to the centre of their registers, puts their input wires on the leaf nets instead (93.9 ps of clock slew at TT, the latest register of the design) at `e6c4ae0`, which the tree stage of `8b59f0b` answers with a feed buffer for each such wire buffer and by splitting leaves wider than 90 um, not yet read on a routed top; a select net of the crossbar (`u_crossbar/net11899`, a `BUFx10` driving 56 inputs within 18 x 30 um) reaches 0.45 ns of slew once routed, over 21.5 fF of wire, and the tree stage sets no fanout limit; the slice's sign-off hold was +0.005 ps at `e6c4ae0`, on a scan path from one register's output straight into the next one's scan input, where no swap reaches (+5.0 ps in the new machine's build at `5d84c6b`); the same flow gave different figures on two machines from global routing on, so a build is not repeated exactly across machines, and the cause was not read; the slice's route views miss the `setup_ready` hold cell that its final views hold; the slice's DRC deck judged 41 of 204 windows and the reorder's 36 of 85; of the mutants that survive (five at the slice, four at the reorder), the record "A new machine, the rebuild of every level, and the top's clock leaves split" reads eight as reaching no output under any legal input, and gives the slice's mutant 92 a test that catches it only where its stuck term is entry 0's or all four entries', while the slice's whole run at `5d84c6b` still lists 92 as a survivor (a stuck term of entry 1 to 3, which only delays a done that the specification does not time); a stale return offered in the cycles after a descriptor is offered is taken as the new batch's vertex, which the interface description now states and the bench does not test.

## Work items

| Item | State |
|---|---|
| Trial netlist: specification, models, RTL, bench, constraints and flow through placement | resolved; the size estimate is missed at every window depth (see the synthesis record) |
| Cases from a second review of the plan | resolved; each has its bench case or run, listed in the design review table as R13 to R16 |
| First full pass: scan, clock trees, routing, GDS, whole sign-off, RTL freeze | resolved at `8066219` |
| Closure: every level to SIGNOFF PASS from one commit, with `make checks` | open: every level is being built again on a new machine; the slice passes its whole run at `5d84c6b`; the reorder and the top were still building at this commit (see the status); at `e6c4ae0` the top ended SIGNOFF OPEN on crossbar slew, clock slew at TT, one hold endpoint and the `tool:` port buffer row, and `make checks` failed on flat timing and core skew |
| Late change: the ECO revision of every level, hand-off and release 1.0 | open: the revisions are built from the base's final databases, which are being built again on the new machine; at `e6c4ae0` both partitions' revisions passed their whole runs and the top's revision had no verdict (run cut off); release 1.0 is not declared |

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
