# Germander-PA

Germander-PA is the primitive assembler of one quarter of a desktop GPU. Four shader clusters shade vertex batches out of order and return 512-bit vertices on 128-bit links. Germander-PA stores them in four attribute slices, releases the batches in API order from a reorder window, and builds list, strip and fan triangles that four assemblers send to setup on 512-bit links, one vertex per cycle each. It is implemented in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top (`germander_pa`) with two hardened partitions: the attribute slice (`pa_slice`, placed four times, four 256x128 vertex banks each) and the reorder (`pa_reorder`, two 256x64 connectivity banks), 18 SRAMs in all.

![Placed top level: the reorder and four slices in one row above the spine](runs/germander_pa_place.png)

**Status.** The design is not signed off. Every level is synthesized and placed at full size on its designed floorplan with no setup violation at the slow corner, and the RTL passes its bench, coverage and mutant checks at every level. Clock trees, routing, GDS and the full sign-off run are not done yet, and RTL freeze is not declared. The layout figures below come from the flow of commit `4531342` on the RTL of commit `ffa0683` (run record "Placement of every level at window depth 32"), and the bench, coverage and mutant figures from commit `906a1a9`; `runs/` has the records.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 1.0 ns | placed WNS 0.0 ps at every level: worst slack +36.3 ps (slice), +82.0 ps (reorder), +55.8 ps (top) | `make BUILD=build/final place-<level>`, final placement record |
| APB clock | 5.0 ns, asynchronous | constrained, crossings bounded; timed in the top's placed report | same |
| Scan shift | 10 ns | SDC written for every level; not yet timed after placement | `constraints/*_shift.sdc` |
| Uncertainty | 30 ps setup, 8 ps hold | in every SDC; early check passes | `signoff run --early` (CI) |
| Port budgets (base) | setup out 600, return in 450, descriptors in 400 ps | in the SDC; placed top meets them against the partition views | same |
| Throughput, tube workload | at least 1,000 triangles per 1,000 cycles | 1,146 | bench `test=workload` |
| Throughput, list mesh | reported only | 731 | bench `test=list_mesh` |
| Size | about 120,000 placed cells | 182,818 placed cells (slice 33,869 four times, reorder 19,424, top 27,918, taps aside) | final placement record |
| SRAMs | 18 | 16 vertex banks and 2 connectivity banks | floorplan check |
| Partition utilization | 53% | 53.6% slice, 54.0% reorder at the floorplan (55.0% and 54.7% placed) | `flow/check_floorplan.tcl` |
| Outline | about 2:1, long sides north and south | 527.04 x 257.04 um, 2.05:1 | top floorplan |
| Channels | at most 12 um | 4.32 um | top floorplan |
| Edges | returns south, setup north, the rest west | held by the floorplan check | `flow/check_floorplan.tcl` |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | set in each floorplan; checked | same |
| SLVT share | at most 25% | 0% at every level | synthesis and placed databases |
| Core skew across the hierarchy | at most 100 ps | not measured: no clock tree yet | open |
| Static IR drop | 3% per rail (2% top, 1% partition) | not measured | open |

The size is over the requirement at every window depth tried (32, 64 and 96); depth 32 comes nearest, and the run record "First synthesis and the window depth" gives the counts and the cause.

## Sign-off state

`signoff` is the project's sign-off; only SIGNOFF PASS counts. It has been run with `--only lock,design,bench,coverage,mutants` at every level (all pass; mutants caught: slice 26 of 30 and 17 of 20, reorder 27 and 18, top 28 and 18 with 2 and 1 proved equivalent) and with `--early` on the placed slice and on the synthesized reorder and top (PARTIAL, the best an early run gives). `signoff/pending` is empty, so it is not committed.

Nothing after placement has been run, so the layout, timing, power, DRC and LVS checks of `signoff` have not judged the design. Known weak points: the mutants that survive (listed in each run's `mutants.csv`) include tag-table close logic in the slice that no port can observe, a fetch-credit check that only slows lists, and arbitration orders that the interface leaves free; shift-mode timing after placement, hold and clock skew are not measured; the size is 52% over the requirement.

## Work items

| Item | State |
|---|---|
| Trial netlist: specification, models, RTL, bench, constraints and flow through placement | resolved; the size requirement is missed at every window depth (see the synthesis record) |
| First full pass: scan shift simulation, clock trees, routing, GDS, whole sign-off, RTL freeze | open; RTL freeze is not declared |

## Using the repository

The project needs the installed tools of its machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Python 3, the ORFS ASAP7 platform in `$FLOW_HOME`, and the sign-off command `signoff`. `make model` also needs Rumur (`apt-get install rumur`). Keep `build/` as a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants at every level, the slice through placement with the floorplan check, and the early constraint check of every level |
| `make synth-<level>` | Synthesis at the slow corner (`build/<level>/synth.v`) |
| `make place-<level>` | Floorplan with scan flops, power grid and placement (`build/<level>/3_place.odb`) |
| `make abstract-<partition>` | The partition's LEF and Liberty views for the top, one corner a session |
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
| `doc/` | Specification, interface, constraints, floorplan, ordering models, design review |
| `runs/` | Run records, layout pictures and report excerpts |
