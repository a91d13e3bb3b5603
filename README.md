# Germander-PA

Germander-PA is the primitive assembler of one quarter of a desktop GPU. Four shader clusters shade vertex batches out of order and return 512-bit vertices on 128-bit links. Germander-PA stores them in four attribute slices, releases the batches in API order from a reorder window, and builds list, strip and fan triangles that four assemblers send to setup on 512-bit links, one vertex per cycle each. It is implemented in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top (`germander_pa`) with two hardened partitions: the attribute slice (`pa_slice`, placed four times, four 256x128 vertex banks each) and the reorder (`pa_reorder`, two 256x64 connectivity banks), 18 SRAMs in all. It ships in two revisions: the base, and the ECO revision, which tightens three link budgets by 50 ps and moves cluster 3's return link to the east edge.

![Routed top level of the build of commit 886eaa8: the reorder and four slices in one row above the spine, whose wiring is densest in the crossbar near the middle; return links enter at the south, setup links leave at the north](runs/germander_pa_routed_886eaa8.png)

**Status.** The design is not signed off, and release 1.0 is not declared. RTL freeze was at commit `2b43d95`; the RTL changed once since, at `275185a`, where the slice's return writer counts the beats of a vertex whose fourth beat has `retN_last` clear up to the next beat with it set as one dropped vertex (record "The return framing repair, and the layout run that carries it"). The die outline is 527.04 x 257.04 um (2.05:1) and the partition outlines are those declared at the freeze (slice 111.024 x 169.56 um, reorder 46.656 x 169.56 um), which the floorplan scripts hold. Every level was built from an empty build folder with the repaired RTL and the flow of `6554d1d`. On that build, with the flow of `95b3a17`, the slice's final stage was run again (it now takes the delay cells on its return and reset inputs to SLVT where its own hold allows), the slice's revision was built again from its gate enable step, and the top's repair after routing, slew step (which now also repairs hold on the paths that the partitions launch, with their arcs derated early by 0.90) and final stage were run again on its routed database (record "Flat timing: the slices' input delay cells and the partitions' hold at the top"). The reorder and its revision are those of the build of `6554d1d` and of `ba0c24b`. Every figure below comes from that build unless it names another commit. The slice ends its whole run at `d122bfc` SIGNOFF PASS (+38.9 / +4.5 ps), and its revision ends its own at `7c56c7f` SIGNOFF PASS (+6.6 / +4.2 ps, 0.65% of cells changed); the reorder and its revision end SIGNOFF PASS at `3186f8e` (+50.4 / +3.4 ps and +19.3 / +4.6 ps). The top's whole run at `7c56c7f` ends SIGNOFF OPEN with 28 passed, DRC clean on 276 of 1,378 windows among them: slack (setup +2.5 ps, hold +4.2 ps at FF), clocks, slew and levels pass, and it is open only on the `tool:` port buffer row and the list mesh goal (see the throughput row); its run at `d122bfc`, begun before the slice's own run of its new GDS had finished, failed levels and record for that reason and was repeated. The top's ECO revision was started again on that top and the slice's new revision, and its repair's reroute was stopped by the machine's out-of-memory kill (the router at 19.5 GB beside the top's whole run and `.ci/run`), so the top's revision is not built on this build and has no whole run on it; its last whole run, at `3186f8e` on the revision of `886eaa8`, ended SIGNOFF OPEN with 29 passed (+5.2 / +4.2 ps, 0.64% of the base's cells changed), open only on the `tool:` port buffer row and the list mesh goal. `make checks` at `d122bfc` fails on flat timing (setup -1.6 ps at the slow corner on two endpoints, from a slice into the top's request network; hold meets at both corners, +2.5 ps at the fast corner) and core skew (156.2 ps at the slow corner, all of it the top's own registers), and passes its six other checks; at `f7f5eba`, before the flow change, flat timing missed by 23.4 ps of setup on the return links and 8.3 ps of hold from a slice into the crossbar. The open items stand in `signoff/pending`.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 1.0 ns | slice +38.9 ps in its whole run at `d122bfc` (+12.4 ps at `6554d1d`, before its input delay cells took SLVT) and reorder +50.4 ps in its whole run at `3186f8e`; top +2.5 ps in its whole run at `7c56c7f` (-64.8 ps on global routes, -107.0 ps routed and extracted, +5.4 ps repaired, -2.7 ps after the changed nets' reroute, +2.5 ps after the slew step and 2 threshold swaps in the final stage of `95b3a17`); slice revision +6.6 ps in its whole run at `7c56c7f`; flat across the hierarchy -1.6 ps at the slow corner from `u_slice3/fetch_slice[1]_inverted_reg` into `u_request_network/g_arbiter[0].u_arbiter.last_granted[1]_inverted_reg` (`make checks` at `d122bfc`; -23.4 ps at `f7f5eba` on `ret3_data[109]` into `u_slice3/u_writer/beat_data[109]_reg`) | sign-off runs, stage logs, `checks/flat_timing.tcl` |
| Hold, fast corner | 8 ps uncertainty | slice +4.5 ps in its whole run at `d122bfc` and reorder +3.4 ps in its whole run at `3186f8e`; top +4.2 ps at FF in func and shift in its whole run at `7c56c7f`; flat +5.7 ps at the slow corner and +2.5 ps at the fast corner (`make checks` at `d122bfc`; at `f7f5eba`, before the top's hold repair against the partitions' arcs, -8.3 ps at the fast corner from `u_slice2/read_data[403]_reg` into `u_crossbar/g_source[2].data[403]_reg`) | same |
| APB clock | 5.0 ns, asynchronous | constrained; crossings pass at the top with every crossing listed (whole run at `7c56c7f`) | top sign-off run |
| Scan shift | 10 ns | the shift simulation passes all 14 chains of the final netlists (`make checks` at `d122bfc`); the top's shift setup and hold meet at every corner in its whole run at `7c56c7f` | `checks/scan_shift.sh`, top tree stage, top sign-off run |
| Port budgets, base | setup out 600, return in 450, descriptors in 400 ps | in the SDC, counted from the mean register clock arrival; the partition budgets are derived in the constraints document | `signoff run --early` (CI) |
| Port budgets, ECO revision | 650, 500 and 450 ps | in the revision's SDC and its own port budget file, which its configuration reads before the locked limits; on the base's final databases of this build the slice's return inputs miss them by 104.8 ps before the revision's repair and by 2.6 ps in the revision's whole run at `2a07f14` (one endpoint); met since the gate enable step: the slice's revision +6.6 ps in its whole run at `7c56c7f` (built at `95b3a17`; +6.3 ps at `fd2d182`), the top's revision +5.2 ps at `886eaa8` | constraints document, revision sign-off runs |
| `ret3_*` pins, ECO revision | lower half of the east edge | placed by `flow/eco_return_pins.tcl` between 2 and 84 um on the east edge (140 ports) in the top's revision at `886eaa8`, whose frozen check allows exactly those 140 pin changes; the pin order file was written from the build of `e6c4ae0` by the same script and not written again | pin order `doc/pins/germander_pa_eco.csv` |
| ECO changes | at most 3% of the cells of each level | slice 0.65% in its revision's whole run at `7c56c7f` (built at `95b3a17`; 0.48% at `fd2d182`); reorder 0.02% in its revision's whole run at `ba0c24b` (5 added and 1 resized by the repair); top 0.64% in its revision's whole run at `886eaa8`, as sign-off counts them (the return link move added 39 cells, the repair added 25 and resized 2, the slew step sized 9) | revision sign-off runs, repair stage |
| Throughput, tube workload | at least 1,000 triangles per 1,000 cycles | 1,150 (bench run at `3186f8e`; 128 batches, each a 34-entry band with `refs_prev` set, returns offered from the cycle after each batch's last descriptor beat, counted from the 16th batch that ends to the last that ends before the last descriptor is taken, 75 batches) | bench `test=workload` |
| Throughput, list mesh | at least 1,000 triangles per 1,000 cycles | 658, missed (bench run at `3186f8e`; 128 batches, each a 96-entry band with `refs_prev` set, returns offered from the cycle after each batch's last descriptor beat, counted from the 16th batch that ends to the last that ends before the last descriptor is taken, 91 batches): a list triangle costs three slice reads where a strip triangle costs one; pending row `germander_pa:goals:bench_list_triangles_per_kcycle`, and the same for the revision | bench `test=list_mesh` |
| Size | about 120,000 placed cells (estimate) | 220,511 placed cells in the build of `6554d1d`, taps and fill aside: slice 40,329 four times, reorder 25,212, top 33,983 (`make checks` at `cc97a0a`; the top's slew step adds 5 cells at `886eaa8`, and at `95b3a17` 112 hold buffers more) | `checks/slvt_share.tcl` |
| SRAMs | 18 | 16 vertex banks and 2 connectivity banks | floorplan check |
| Partition utilization | 53% | 53.5% slice and 54.1% reorder at the floorplan, 61.0% and 64.6% in the final databases (`make checks` at `f7f5eba`) | `checks/utilization.tcl` |
| Outline | about 2:1, long sides north and south | 527.04 x 257.04 um, 2.05:1; partitions held at their declared outlines | floorplan scripts, sign-off goal `die_area_um2` |
| Channels | at most 12 um | 4.32 um, spine 85.32 um | `checks/channels.tcl` |
| Edges | returns south, setup north, the rest west | held by the floorplan check | `flow/check_floorplan.tcl` |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | set in the route and repair stages; checked at placement | same |
| SLVT share | at most 25% | 3.31% of placed logic cells at most (the top, after the slew step's threshold swaps), 0.06% slice, 0.13% reorder (`make checks` at `f7f5eba`) | `checks/slvt_share.tcl` |
| Core skew across the hierarchy | at most 100 ps | 156.5 ps at the slow corner and 133.0 ps at the fast corner (`make checks` at `f7f5eba`), all of it between the top's own registers, from `u_crossbar/g_source[0].data[409]_reg` to `u_request_network/g_queue[0].u_queue.read_select[2]_inverted_reg`; each partition spreads 62.1 ps (150.0 ps at `e6c4ae0`) | `checks/clock_skew.tcl` |
| Static IR drop | 3% per rail (2% top, 1% partition) | slice 0.46% in its whole run at `d122bfc` and reorder 0.33% (worst rail) in its whole runs at `6554d1d` and `3186f8e`; top 1.58% (worst rail) in its whole run at `7c56c7f`, with each partition at its own run's power, within the top's 2% share | sign-off runs |

The size is over the requirement's estimate at every window depth tried (32, 64 and 96). Depth 32, the nearest, is built, and the run record "First synthesis and the window depth" gives the counts and the cause: the slice's return writer and vertex buffer and the top's crossbar, which hold the function that the specification asks for. The clock trees, the hold buffers and the repairs add about 20% to the synthesized count. Nothing was padded or cut.

## Sign-off state

`signoff` is the project's sign-off; only SIGNOFF PASS counts.

| Level | Revision | Commit | Verdict | Passed | Open or failed |
|---|---|---|---|---|---|
| `pa_slice` | base | `d122bfc` (build: every stage from an empty folder at `6554d1d`, RTL of `275185a`; final stage again at `95b3a17`) | SIGNOFF PASS | 29: every check that applies, among them slack (+38.9 / +4.5 ps), electrical, clocks, routing, DRC (41 of 204 windows), LVS, equiv, rtl, gatesim, IR 0.46%, power 31.4 mW, bench, coverage, mutants | none |
| `pa_reorder` | base | `3186f8e` (build: every stage from an empty folder at `6554d1d`) | SIGNOFF PASS | 29: every check that applies, among them slack (+50.4 / +3.4 ps), electrical, clocks, routing, DRC (36 of 85 windows), LVS, equiv, rtl, IR 0.33%, power 12.8 mW, bench, coverage, mutants | none |
| `germander_pa` | base | `d122bfc` (build: every stage from an empty folder with the flow of `6554d1d`; repair after routing, slew step and final stage again with the flow of `95b3a17`) | SIGNOFF OPEN (28 passed) | lock, size, placement, structure, design, grid, equiv, parasitics, slack (+2.5 / +4.2 ps, every corner and both modes), power (154.9 mW), corners, macros, rtl, coverage, exceptions, clocks, constrained, sdc, ir (1.58%), lvs, routing, gatesim, mutants (no survivor), DRC (276 of 1,378 windows), levels, crossings, bench, record; slew met at every pin and corner | electrical: the `tool:` port buffer row; goals: the list mesh, 658 (pending row) |
| `pa_slice` | ECO | `7c56c7f` (build at `95b3a17`: gate enable step, revision repair, whole reroute, threshold swaps and input delay cells on the base of `95b3a17`) | SIGNOFF PASS | 30: every check that applies, among them frozen, equiv, rtl, slack (+6.6 / +4.2 ps), electrical, clocks, DRC, LVS, gatesim, mutants, the 3% goal (0.65%) | none |
| `pa_reorder` | ECO | `3186f8e` (build at `ba0c24b`: revision repair and whole reroute on the base of `6554d1d`) | SIGNOFF PASS | 30: every check that applies, among them frozen, equiv, rtl, slack (+19.3 / +4.6 ps), electrical, DRC, LVS, the 3% goal (0.02%: 5 added, 1 resized) | none |
| `germander_pa` | ECO | `3186f8e` (build: the return link move, revision repair and slew step at `886eaa8` on the top's base of `886eaa8`, with the partitions' revisions of `fd2d182` and `ba0c24b`; superseded by the base of `95b3a17`, on which the revision is not built yet) | SIGNOFF OPEN (29 passed) | every check that applies, among them frozen (the 140 `ret3_` pins), equiv, rtl, slack (+5.2 / +4.2 ps), clocks, electrical slew, DRC (276 of 1,378 windows), LVS, IR 1.58%, gatesim, mutants, the 3% goal (0.64%) | electrical: the `tool:` port buffer row; goals: the list mesh, 658 (pending rows) |

The check lines are in `runs/pa_slice_signoff_d122bfc.txt`, `runs/pa_reorder_signoff_3186f8e.txt`, `runs/germander_pa_signoff_7c56c7f.txt`, `runs/germander_pa_eco_signoff_3186f8e.txt`, `runs/pa_slice_eco_signoff_7c56c7f.txt` and `runs/pa_reorder_eco_signoff_3186f8e.txt`; the earlier runs' excerpts stay beside them (those of `e6c4ae0` and before are of the RTL before the return framing repair). The port buffer item of the top's electrical check is a pending row that starts with `tool:`: the command reads each partition as a macro and cannot see the partition's own port buffer behind a link that abuts it, and `checks/port_buffers.tcl` stands in for it (2,194 of 2,194 at `f7f5eba`); the row was tried again in the whole runs of the top and its revision at `3186f8e` and of the top at `d122bfc` and `7c56c7f`, with the same 2,194 ports. Only the 2,194 setup and descriptor ports that abut a partition pin stay in that row; the return and scan links have a port buffer at their pin.

The project's own checks are in `checks/` and run by `make checks` (flat timing and core skew across the hierarchy at both corners, SLVT share, partition utilization, channel widths, the partitions' port buffers behind the top's links, a scan shift simulation through every chain and a four-state simulation in Icarus) and `make checks-revision` (the revision's flat timing and skew, and its macros against the base). `make checks-faults` runs each on a spoiled input and passes only if each fails. The flat checks read the parasitics, then the top's SDC, then the parasitics again, as sign-off does, and name the register from which the port budgets count. At commit `d122bfc` (`runs/checks_d122bfc.txt`, the build named in the status above) flat timing (setup -1.6 ps at the slow corner on two endpoints, hold +5.7 ps there and +2.5 ps at the fast corner) and core skew (156.2 ps slow, 132.7 ps fast) fail, and SLVT share (3.30%), utilization, channels, port buffers (2,194 of 2,194), scan shift (14 chains) and four-state pass; at `f7f5eba` (`runs/checks_f7f5eba.txt`), before the flow change of `95b3a17`, flat timing read -23.4 ps of setup and -8.3 ps of hold. `make checks-faults` at `f7f5eba` (`runs/checks_faults_f7f5eba.txt`) saw each of the nine checks fail on its spoiled input, and passed; it was not run on the build of `95b3a17`. `make checks-revision` was not run on this build, whose top revision is not built; at `f7f5eba` (`runs/checks_revision_f7f5eba.txt`), on the top's revision of `886eaa8`, it failed on the revision's flat timing (setup -8.0 ps at the slow corner into `u_slice3`, hold -7.1 ps at the fast corner into the port `setup3_valid`) and core skew (156.3 ps slow, 132.7 ps fast), and passed its frozen macro check.

Known weak points: the flow's sessions load the slow and fast corners together and so choose one budget reference register for both (the register whose larger offset from the two corners' means is least), while sign-off times one corner a run with that corner's own reference; at the top no register lies within 44.9 ps of both means, so the tree stage and the repair after routing read -21.2 to -22.3 ps of hold at the fast corner on the descriptor inputs, which abut the reorder's pins and take no cell, where sign-off reads them met (the top's worst hold at FF is +4.1 ps), and they repair the other inputs against a reference 44.9 ps early at that corner; the repair after routing (`flow/eco.tcl`) reads the SDC before the parasitics, and the threshold-swap step after it takes up the difference; the repair reroutes a whole partition (29.9 minutes for the slice on seven threads, 66.6 for the slice's revision on four), and the top's reroute of its changed nets detours crossbar nets (setup -107.0 ps routed, +5.4 ps repaired, -2.7 ps after the reroute, +2.5 ps after the slew step and the swaps at `95b3a17`), and its top-level setup margin at SS is 2.5 ps in its final stage; the top's global routes read -64.8 ps of setup, whose path was not read; the threshold-swap step reads its parasitics with the scan enable tree's nets still bearing their buffers' names, which the SPEF reader takes for pins (STA-1652), so those nets' parasitics are incomplete there (the final stage renames them first); the top's shift hold is repaired only at the tree stage, where the clk-to-pclk paths still carry 30 ps more hold uncertainty for what the routes take, and no stage after routing times shift; the top's own registers spread 156.2 ps at the slow corner, late behind one branch that no step of the tree stage moves; the same flow gave different figures on different machines from global routing on, so a build is not repeated exactly across machines; the top's slew step (`flow/eco_slew.tcl`) reads the nets that it buffers again without their new wires, so their slack is read only by the final stage (5 nets at `886eaa8`), its 30 ps of margin against sign-off's extraction rests on this one run, its router visits the whole top for a few nets (38.3 minutes for 245 nets on eight threads at `95b3a17`), and it raised the top's SLVT share from 3.15% to 3.31% with 101 threshold swaps; the slice's DRC deck judged 41 of 204 windows and the reorder's 36 of 85; of the mutants that survive (slice 11, 14, 92, 101; reorder 11, 21, 27, 97), the records "A new machine, the rebuild of every level, and the top's clock leaves split" and "The return framing repair, and the layout run that carries it" read each as reaching no output under any legal input, but for slice mutant 92's stuck term of entry 1 to 3, which only delays a done that the specification does not time; a stale return offered in the cycles after a descriptor is offered is taken as the new batch's vertex, which the interface description states and the bench does not test; the list mesh sustains 658 triangles per 1,000 cycles against 1,000; the throughput window opens at a fixed 16th batch end; the top's slew step repairs hold against the partitions' arcs derated early by one factor, 0.90, chosen from one slice output at the fast corner and the top-wide count, and the reorder's arcs were not compared one by one; sign-off reads the views as written and does not see that margin, so only `make checks` shows it; the slice's input delay cell step follows a rule (the delay cell nearest the register on each return and reset path takes SLVT) taken from flat trials, not from timing the top's slew into the slice, and in the slice's revision its threshold swap step had already moved some of those cells to LVT for hold, so there it swapped 2 and refused 49 at its hold floor; flat setup still misses by 1.6 ps on the top's own thinnest path, from `u_slice3` into the request network.

## Work items

| Item | State |
|---|---|
| Trial netlist: specification, models, RTL, bench, constraints and flow through placement | resolved; the size estimate is missed at every window depth (see the synthesis record) |
| Cases from a second review of the plan | resolved; each has its bench case or run, listed in the design review table as R13 to R16 |
| First full pass: scan, clock trees, routing, GDS, whole sign-off, RTL freeze | resolved at `8066219` |
| Closure: every level to SIGNOFF PASS from one commit, with `make checks` | open: the slice passes at `d122bfc` and the reorder at `3186f8e`; the top's whole run at `7c56c7f` ends SIGNOFF OPEN, only on the `tool:` port buffer row and the list mesh goal; `make checks` at `d122bfc` fails on flat timing (-1.6 ps setup at SS on two endpoints; hold met at both corners) and core skew (156.2 ps) |
| Late change: the ECO revision of every level, hand-off and release 1.0 | open: the reorder's revision (built at `ba0c24b`) passes at `3186f8e` and the slice's (built again at `95b3a17`) at `7c56c7f`; the top's revision is not built on the base of `95b3a17` (its build there was stopped by an out-of-memory kill; its last whole run, at `3186f8e` on the revision of `886eaa8`, ended SIGNOFF OPEN only on the `tool:` port buffer row and the list mesh goal); release 1.0 is not declared |
| Return framing: the beats after a fourth beat with `retN_last` clear belong to the dropped vertex | resolved: RTL and bench case at `275185a` (the case fails before the repair and passes after it); every level laid out again with it and signed off again: slice and reorder SIGNOFF PASS at `6554d1d`, the top at `886eaa8` failing only on the removed slew row, the `tool:` port buffer row and the list mesh goal; the slice's revision SIGNOFF PASS at `fd2d182`, the reorder's at `ba0c24b`, the top's revision SIGNOFF OPEN at `886eaa8` only on the `tool:` row and the list mesh goal; `make checks` and `make checks-revision` fail on flat timing and core skew, which stay open under closure; no ECO script or metal patch of the framing repair is left over, since every level was laid out again |
| List mesh held to one triangle per cycle | resolved as a listed miss: the limit is in the top's locked limits, the interface defines the list mesh, and its sustained figure (see the throughput row) stands in pending rows for the top and its revision |
| Interface description and specification: a false sentence and eight missing rules | resolved at `5497baa` |
| Throughput figures measured over the sustained rate, not the drain | resolved at `84ab8d6`: the bench's window closes at the last batch that ends before the run's last descriptor is taken, and the list mesh runs 128 batches; the bench fails a run whose window spans under 24 batches |
| The list mesh's figure from the workload as the interface states it | resolved at `3186f8e`: both tube runs send every batch, the first too, as a band with `refs_prev` set and offer each batch's returns from the cycle after its last descriptor beat; the list mesh sustains 658 and the tube workload 1,150 triangles per 1,000 cycles (record "The tube workloads as stated") |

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
| `make eco-<level>` | Repair on the extracted routed database, with the clock tree held, then the reroute: the whole partition, or the top's changed nets (`6_eco.odb`, `reports/eco_changes.rpt`); the top then sizes the drivers of the nets whose load pins are over 290 ps and buffers again those that sizing leaves over, and repairs hold on the paths that the partitions launch with their arcs derated early by 0.90 (`6_eco_repair.odb` before it, `reports/eco_slew.rpt`) |
| `make final-<level>`, `make abstract-<level>` | Threshold swaps for the setup that the repair's reroute lost (`6_1_trim.odb`, `reports/trim.rpt`); the slice then takes the delay cells on its return and reset inputs to SLVT where its hold allows (`reports/input_cells.rpt`); then the final database, DEF, netlist, SPEF and GDS (`build/<level>/final.*`); then the level's LEF and Liberty views, one corner a session |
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
