# Germander-PA

Germander-PA is the primitive assembler of one quarter of a desktop GPU. Four shader clusters shade vertex batches out of order and return 512-bit vertices on 128-bit links. Germander-PA stores them in four attribute slices, releases the batches in API order from a reorder window, and builds list, strip and fan triangles that four assemblers send to setup on 512-bit links, one vertex per cycle each. It is implemented in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top (`germander_pa`) with two hardened partitions: the attribute slice (`pa_slice`, placed four times, four 256x128 vertex banks each) and the reorder (`pa_reorder`, two 256x64 connectivity banks), 18 SRAMs in all.

![Routed top level: the reorder and four slices in one row above the spine, whose wiring is densest near the middle](runs/germander_pa_routed.png)

**Status.** The design is not signed off. RTL freeze is declared at commit `2b43d95`, with the die outline of 527.04 x 257.04 um (2.05:1) that 53% partition utilization and the 85.32 um spine give, as derived in the floorplan document; from here an RTL change needs a reason from a report, a review finding or a failing test. Every level has a GDS and a whole `signoff run` from commit `8066219`, whose build stamps match every stage of all three levels: the partitions end SIGNOFF OPEN (the slice with 24 checks passed, the reorder with 23) and the top SIGNOFF FAIL, since besides its open items five of its rows, written for the earlier top, had nothing left under them (removed since). Every open item stands in `signoff/pending`, and the run records "The top placed over the whole spine against the routed partitions" and "Every level at one commit, and the next build" give the figures.

From commit `65cebd6` on, synthesis renames the flops that it stores inverted and maps arrays a word at a time (the cause of every level's rtl failure), the partitions' stacked banks keep a gap, and every level repairs its scan enable and scan mode nets. Later commits repair the partitions with margin on their global routes, and give the top a denser M8 and M9 mesh aligned with the bumps, a buffer on every wire over 150 um, stronger drivers on its widest clock leaves, a setup repair with margin and a hold repair in shift after its tree. The reorder was rebuilt at this flow, and its whole run at commit `897bcd4` ends SIGNOFF PASS, the first level to pass (27 checks, setup +33.5 ps, hold +5.8 ps, IR 0.32%, no DRC fault). The slice's rebuild was still in detailed routing at landing, with 9,291 violations after four passes against 3,205 after three at `2ade122` and no cause found yet, so neither the slice nor the top has a build at this flow. The figures below come from the commits named.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 1.0 ns | at `8066219`: worst setup slack -8.5 ps (reorder), -13.9 ps (slice) and -102.2 ps (top, the crossbar's select logic, no repair after routing), routed and extracted, and -168.6 ps in flat timing across the hierarchy; the reorder at `897bcd4`: +33.5 ps | sign-off runs, `checks/flat_timing.tcl` |
| Hold, fast corner | 8 ps uncertainty | at `8066219`: -5.8 ps (reorder), -9.7 ps (slice), -5.9 ps (top), -6.6 ps flat; the reorder at `897bcd4`: +5.8 ps | same; listed in `signoff/pending` |
| APB clock | 5.0 ns, asynchronous | constrained, with the tied scan input bounded into `pclk`; crossings pass at the top with every crossing listed | top sign-off run |
| Scan shift | 10 ns | the shift simulation pushes a pattern through all 14 chains of the routed netlists (PASS); in shift the top misses hold by 89.4 ps at 35 endpoints where the chains and the APB read data pass from `clk` to `pclk` | `checks/scan_shift.sh`, top sign-off run |
| Port budgets (base) | setup out 600, return in 450, descriptors in 400 ps | in the SDC, counted from the mean register clock arrival; the partition budgets are derived in the constraints document | `signoff run --early` (CI) |
| Throughput, tube workload | at least 1,000 triangles per 1,000 cycles | 1,146 | bench `test=workload` |
| Throughput, list mesh | reported only | 731 | bench `test=list_mesh` |
| Size | about 120,000 placed cells | 217,234 placed cells at `8066219`, taps and fill aside: slice 41,116 four times, reorder 22,711, top 30,059 (final databases); the reorder at `897bcd4` has 25,358 (sign-off's count), after 3,014 hold buffers on its global routes | `checks/slvt_share.tcl` |
| SRAMs | 18 | 16 vertex banks and 2 connectivity banks | floorplan check |
| Partition utilization | 53% | 53.6% slice and 54.0% reorder at the floorplan, 60.3% and 61.4% in the final databases | `checks/utilization.tcl` (PASS) |
| Outline | about 2:1, long sides north and south | 527.04 x 257.04 um, 2.05:1 | top floorplan |
| Channels | at most 12 um | 4.32 um, spine 85.32 um, routed top | `checks/channels.tcl` (PASS) |
| Edges | returns south, setup north, the rest west | held by the floorplan check | `flow/check_floorplan.tcl` |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | set in each stage; checked at placement | same |
| SLVT share | at most 25% | 0.06% (slice), 0.12% (reorder), 0.05% (top) of the logic cells, final databases | `checks/slvt_share.tcl` (PASS) |
| Core skew across the hierarchy | at most 100 ps | 104.0 ps at the slow corner, 86.6 ps at the fast corner, routed and extracted | `checks/clock_skew.tcl` (FAIL at slow) |
| Static IR drop | 3% per rail (2% top, 1% partition) | reorder 0.40% (0.32% at `897bcd4`), slice 0.61% (worst rail); top 2.67% (VDD) and 2.98% (VSS) fed at 150 points a rail on M8 and M9 straps 21.6 um apart, all in sign-off 1.6d at `8066219`; the denser mesh aligned with the bumps (300 points a rail) is not yet built | sign-off runs (top FAIL) |

The size is over the requirement at every window depth tried (32, 64 and 96); depth 32 comes nearest, and the run record "First synthesis and the window depth" gives the counts and the cause. The clock trees, the hold buffers and the repairs added 20% to the synthesized count.

## Sign-off state

`signoff` is the project's sign-off; only SIGNOFF PASS counts.

| Level | Commit | Verdict | Passed | Open or failed |
|---|---|---|---|---|
| `pa_reorder` | `897bcd4` | SIGNOFF PASS | 27: every check that applies, among them slack (+33.5 / +5.8 ps), electrical, clocks (49.0 ps slew, 42.6 ps skew), routing (0 router violations), DRC, LVS, rtl, IR 0.32%, power 12.75 mW, bench, coverage, mutants | none |
| `pa_reorder` | `8066219` | SIGNOFF OPEN | 23, among them DRC, LVS, equiv, crossings, gatesim, IR 0.40%, power 12.81 mW, bench, coverage, mutants, record | slack (-8.5 / -5.8 ps), electrical (scan enable tree slew 552 ps), clocks (79.3 ps at 5 pins, TT), routing (one M4 spacing fault), rtl |
| `pa_slice` | `8066219` | SIGNOFF OPEN | 24, among them DRC, LVS, equiv, crossings, gatesim, IR 0.61%, power 31.43 mW, bench, coverage, mutants, record | slack (-13.9 / -9.7 ps), electrical (1.04 ns), routing (two M4 spacing faults), rtl |
| `germander_pa` | `8066219` | SIGNOFF FAIL | 18, among them equiv, crossings, gatesim, exceptions, sdc, grid, power 153.4 mW, bench, coverage, mutants; DRC, LVS, routing (0 router violations), macros and constrained pass on the design but fail on stale pending rows | slack (-102.2 ps setup, -5.9 ps hold, -89.4 ps shift hold), electrical (scan mode net 1.38 ns, crossbar nets up to 0.51 ns, scan enable tree 0.38 ns at 44 pins, two loads over the limit, and 2,754 link ports that the tool counts as unbuffered), clocks (92.4 ps at 70 crossbar clock pins, TT), IR (2.67% VDD, 2.98% VSS against 2%), rtl, levels |

The check lines are in `runs/pa_reorder_signoff.txt`, `runs/pa_slice_signoff.txt` and `runs/germander_pa_signoff.txt` (commit `8066219`) and `runs/pa_reorder_signoff_897bcd4.txt`. The port buffer item of the top's electrical check is a pending row that starts with `tool:`: the command reads each partition as a macro and cannot see the partition's own port buffer behind a link, and `checks/port_buffers.tcl` stands in for it.

The project's own checks are in `checks/` and run by `make checks`: flat timing and core skew across the hierarchy at both corners, SLVT share, partition utilization, channel widths, the partitions' port buffers behind the top's links, a scan shift simulation through every chain and a four-state simulation in Icarus. `make checks-faults` runs each on a spoiled input and passes only if each fails. Both ran in full at commit `8066219` on that commit's final data. `make checks` fails on flat timing (setup -168.6 ps slow, hold -6.6 ps fast) and core skew at the slow corner (104.0 ps), both listed in `signoff/pending` under their own keys; SLVT share (0.12% at most), utilization, channels, port buffers (2,754 of 2,754), scan shift (14 chains) and four-state (11 controls known after reset) pass. `make checks-faults` passes: every check failed on its spoiled input.

The port buffer item of the top's electrical check was run again (`signoff run --only electrical`, version 1.6d, the version of the whole run) and reads the same 2,754 ports as meeting logic with no buffer, so its `tool:` row stands.

Known weak points: no level's final database has an ECO repair after routing, and an ECO reroute of a slice costs hours, because the router redoes pin access for the whole partition and its first three passes visit every window; the flow therefore repairs with margin before routing instead, which at the top has been tried on a trial build only; in the routed top of `8066219` the crossbar misses setup by 102 ps, a top net reaches a slice with 1.44 ns of slew, the `pclk` registers see the clock about 40 ps late in shift, and the drop exceeds the top's 2% share, each addressed by a later flow change that no routed top carries yet; the rtl check fails at every level of `8066219` because of how synthesis names inverted flops (fixed from `65cebd6` on); the stacked banks of the routed partitions of `8066219` abut, which leaves an M4 spacing fault at each pair (gapped from `65cebd6` on); the slice's hold margin before routing is a compromise between routability and hold (15 ps stalled its router at about 13,000 violations, 5 ps left -9.7 ps after routing); the top's GDS carries 1.36 million filler cells, which makes its DRC run take over an hour on 14 jobs; a whole run of the top beside the router and an ECO trial was stopped by the out-of-memory killer, so the top's whole run needs the machine to itself; the mutants that survive (listed in each run's `mutants.csv`) include tag-table close logic in the slice that no port can observe.

## Work items

| Item | State |
|---|---|
| Trial netlist: specification, models, RTL, bench, constraints and flow through placement | resolved; the size requirement is missed at every window depth (see the synthesis record) |
| Cases from a second review of the plan (completion before the bank write, tags after a core reset, clock latency in the port budgets, a short core reset during an APB access) | resolved: the first was already handled, the second and third settled in the interface and the integration notes, the fourth fixed by stretching the core reset; each has its bench case or run, listed in the design review table as R13 to R16 |
| First full pass: scan, clock trees, routing, GDS, whole sign-off, RTL freeze | resolved: RTL freeze declared at `2b43d95`; every level has its GDS and a whole run from commit `8066219` (partitions SIGNOFF OPEN, top SIGNOFF FAIL on stale rows and open items, every miss in `signoff/pending`), and `make checks` and `make checks-faults` ran in full there |
| Rebuild from the newer synthesis and flow, toward sign-off at every level | open: the reorder passes its whole run at `897bcd4` (SIGNOFF PASS); the slice's rebuild had not finished detailed routing at landing (about 9,300 violations after four passes); the top has not been built at this flow; the open items of the slice and the top stand in `signoff/pending` |

## Using the repository

The project needs the installed tools of its machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Python 3, the ORFS ASAP7 platform in `$FLOW_HOME`, and the sign-off command `signoff`. `make model` also needs Rumur (`apt-get install rumur`). Keep `build/` as a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants at every level, the slice through placement with the floorplan check, and the early constraint check of every level |
| `make synth-<level>` | Synthesis at the slow corner (`build/<level>/synth.v`) |
| `make place-<level>` | Floorplan with scan flops, power grid and placement (`build/<level>/3_place.odb`) |
| `make cts-<level>`, `make route-<level>`, `make eco-<level>` | Clock tree and repair with it (`4_cts.odb`), then global and detailed routing and fill (`5_route.odb`), then the routed timing and its misses (`6_eco.odb`; `ECO_REPAIR=1` repairs them and reroutes) |
| `make final-<level>` | Final database, DEF, netlist, SPEF and GDS (`build/<level>/final.*`) |
| `make abstract-<partition>` | The partition's LEF and Liberty views for the top from its routed database, one corner a session; every stage of the top reads them |
| `make signoff` | Every level to GDS, a whole `signoff run` at each, then `make checks`; hours, outside CI |
| `make checks`, `make checks-faults` | The project's own checks on the final data, and each on a spoiled input |
| `make model` | The two Murphi models of the ordering rules, outside CI |
| `make bench` | The top-level bench through `signoff` |

Levels are `pa_slice`, `pa_reorder` and `germander_pa`. A stage runs again only when the content of its inputs changes. `BUILD=<folder>` puts a whole build elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | The top-level bench, its reference model and stimulus; `tb/models/` holds simulation models of the kit cells for the project's own runs |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC for `func` and `shift` at every level |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `designs/`, `signoff/` | Sign-off design files, configurations, locked limits and the pending list |
| `checks/` | The project's own checks of what `signoff` does not measure |
| `doc/` | Specification, interface, integration notes, constraints, floorplan, the own checks, ordering models, design review |
| `runs/` | Run records, layout pictures and report excerpts |
