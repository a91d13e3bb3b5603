# Germander-PA

Germander-PA is the primitive assembler of one quarter of a desktop GPU. Four shader clusters shade vertex batches out of order and return 512-bit vertices on 128-bit links. Germander-PA stores them in four attribute slices, releases the batches in API order from a reorder window, and builds list, strip and fan triangles that four assemblers send to setup on 512-bit links, one vertex per cycle each. It is implemented in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top (`germander_pa`) with two hardened partitions: the attribute slice (`pa_slice`, placed four times, four 256x128 vertex banks each) and the reorder (`pa_reorder`, two 256x64 connectivity banks), 18 SRAMs in all.

![Placed top level: the reorder and four slices in one row above the spine](runs/germander_pa_place.png)

**Status.** The design is not signed off. RTL freeze is declared at commit `2b43d95`, with the die outline of 527.04 x 257.04 um (2.05:1) that 53% partition utilization and the 85.32 um spine give, as derived in the floorplan document; from here an RTL change needs a reason from a report, a review finding or a failing test. Every level has its clock tree and timing repair with the tree built, and global routing has run; detailed routing was still running at every level when this README was written, so no level has a GDS or a whole sign-off run yet. The layout figures come from the flow of commit `d22bc15` and the commits after it to this README's, on the RTL of commit `2b43d95` (run record "Clock trees and the first routing of every level"); the bench, coverage and mutant figures are from a fresh-clone run of `.ci/run` on commit `be43261`.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 1.0 ns | with the clock tree and placement parasitics: worst setup slack +2.9 ps (slice), +5.3 ps (reorder), -196.8 ps (top, a scan output in func mode, whose budget has since been changed); routed timing not yet measured | clock tree record |
| Hold, fast corner | 8 ps uncertainty | +3.9 ps (slice), +6.0 ps (reorder), -19.7 ps (top, links that pass the top into a slice) with the tree and placement parasitics | same; listed in `signoff/pending` |
| APB clock | 5.0 ns, asynchronous | constrained, crossings bounded | constraints document |
| Scan shift | 10 ns | SDC written for every level; shift simulation passes all 14 chains on the placed netlists | `checks/scan_shift.sh` |
| Port budgets (base) | setup out 600, return in 450, descriptors in 400 ps | in the SDC, counted from the mean register clock arrival; the partition budgets are derived in the constraints document | `signoff run --early` (CI) |
| Throughput, tube workload | at least 1,000 triangles per 1,000 cycles | 1,146 | bench `test=workload` |
| Throughput, list mesh | reported only | 731 | bench `test=list_mesh` |
| Size | about 120,000 placed cells | 213,992 placed cells with the clock trees and hold buffers (slice 40,400 four times, reorder 22,326, top 30,066, taps aside) | clock tree record |
| SRAMs | 18 | 16 vertex banks and 2 connectivity banks | floorplan check |
| Partition utilization | 53% | 53.6% slice, 54.0% reorder at the floorplan | `flow/check_floorplan.tcl` |
| Outline | about 2:1, long sides north and south | 527.04 x 257.04 um, 2.05:1 | top floorplan |
| Channels | at most 12 um | 4.32 um | top floorplan, `checks/channels.tcl` on the placed top |
| Edges | returns south, setup north, the rest west | held by the floorplan check | `flow/check_floorplan.tcl` |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | set in each stage; checked at placement | same |
| SLVT share | at most 25% | 0.06% (slice), 0.12% (reorder), 0.12% (top) of the logic cells after the clock-tree repair | clock-tree databases |
| Core skew across the hierarchy | at most 100 ps | the partitions' registers are balanced within 15 ps of the top's mean latency (750.5 ps, slow) at the mean of the two corners; flat skew on routed data not yet measured | clock tree record |
| Static IR drop | 3% per rail (2% top, 1% partition) | not measured | open |

The size is over the requirement at every window depth tried (32, 64 and 96); depth 32 comes nearest, and the run record "First synthesis and the window depth" gives the counts and the cause. The clock trees, the hold buffers and the repairs added 20% to the synthesized count.

## Sign-off state

`signoff` is the project's sign-off; only SIGNOFF PASS counts. It has been run with `--only lock,design,bench,coverage,mutants` at every level (all pass: lines 100% and branches above 99% at every level; mutants caught: slice 26 of 30 and 17 of 20, reorder 27 and 18, top 29 and 18) and with `--early` on the placed slice and on the synthesized reorder and top (PARTIAL, the best an early run gives). No whole `signoff run` has been made at any level, because detailed routing has not finished. `signoff/pending` lists the one miss known from the flow's own reports, the top's hold on the links into the slices.

The project's own checks are in `checks/` and run by `make checks`: flat timing and core skew across the hierarchy at both corners, SLVT share, partition utilization, channel widths, a scan shift simulation through every chain and a four-state simulation in Icarus. `make checks-faults` runs each on a spoiled input and passes only if each fails. On the placed netlists of this pass the scan shift simulation passes all 14 chains and the four-state simulation finds every control output known from `clk` edge 3. On the placed databases of commit `4531342` the SLVT, utilization and channel checks pass, and flat timing failed on the unbuffered scan outputs of the slices (-452 ps), which the top's tree stage now buffers. None of the checks has run on routed data.

Known weak points: on the top's global routes, which needed 34 extra passes to clear their overflow, the crossbar's broadcast buses miss setup by up to 655.8 ps at the slow corner, because many of them run on M2 and M3 with detours, and hold misses by up to 97.4 ps at the fast corner before repair; the top's hold on the links that pass it into a slice needs a negative minimum input delay in the slice's constraints, which means repairing the slice again; the slice spends 5,639 hold buffers, mostly on scan links between differently gated branches; detailed routing of the partitions converges slowly (the reorder's first three passes ended with 6,470, 681 and 478 violations, about 45 minutes a pass on five threads), and the slice's south pins at 0.055 um are not yet proven by the detailed router; the top was run against the partitions' clock-tree-stage views; IR drop is judged over all of the top's straps, not at bump positions; the mutants that survive (listed in each run's `mutants.csv`) include tag-table close logic in the slice that no port can observe.

## Work items

| Item | State |
|---|---|
| Trial netlist: specification, models, RTL, bench, constraints and flow through placement | resolved; the size requirement is missed at every window depth (see the synthesis record) |
| Cases from a second review of the plan (completion before the bank write, tags after a core reset, clock latency in the port budgets, a short core reset during an APB access) | resolved: the first was already handled, the second and third settled in the interface and the integration notes, the fourth fixed by stretching the core reset; each has its bench case or run, listed in the design review table as R13 to R16 |
| First full pass: scan, clock trees, routing, GDS, whole sign-off, RTL freeze | open: RTL freeze declared and clock trees built; detailed routing, GDS and whole sign-off runs not finished |

## Using the repository

The project needs the installed tools of its machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Python 3, the ORFS ASAP7 platform in `$FLOW_HOME`, and the sign-off command `signoff`. `make model` also needs Rumur (`apt-get install rumur`). Keep `build/` as a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants at every level, the slice through placement with the floorplan check, and the early constraint check of every level |
| `make synth-<level>` | Synthesis at the slow corner (`build/<level>/synth.v`) |
| `make place-<level>` | Floorplan with scan flops, power grid and placement (`build/<level>/3_place.odb`) |
| `make cts-<level>`, `make route-<level>` | Clock tree and repair with it (`4_cts.odb`), then global and detailed routing and fill (`5_route.odb`) |
| `make final-<level>` | Final database, DEF, netlist, SPEF and GDS (`build/<level>/final.*`) |
| `make abstract-<partition>` | The partition's LEF and Liberty views for the top from its routed database, one corner a session |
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
