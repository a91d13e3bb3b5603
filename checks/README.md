# Layout and timing checks

These scripts measure what `signoff` leaves out on the timing and floorplan side: timing and clock skew across the hierarchy as one flat design, the SLVT share of every level, the utilization of the partitions and the channels between them. `signoff` times the top against its partitions' Liberty views and each partition on its own, so a path that crosses a partition boundary is never timed whole there, and its skew figures count only the top's own registers.

Run every script from the repository's root. Each prints its progress and ends with one result line, `PASS` or `FAIL`. It writes a report to `build/checks/<script>/` and exits with 0 on a pass, 1 on a miss and 2 when it cannot run (a missing input, one that the tool rejects, an unlinked instance or a wrong setting).

| Script | Tool | Reads | Fails when |
|---|---|---|---|
| `flat_timing.tcl` | `sta` | every level's netlist and SPEF, the top's functional SDC | setup or hold slack below 0 ps anywhere |
| `clock_skew.tcl` | `sta` | as `flat_timing.tcl` | the `clk` arrivals at the register clock pins of the whole design spread over more than 100 ps |
| `slvt_share.tcl` | `openroad` | every level's final database | more than 25% of a level's placed standard cells are SLVT |
| `utilization.tcl` | `openroad` | both partitions' floorplan and final databases | a partition is more than 1.5 points from 53% at the floorplan, or above 70% at the end |
| `channels.tcl` | `openroad` | the top's final database | a channel between neighboring partitions is wider than 12 um or negative, the partitions leave their order or their row, or the spine under the row is lower than 85 um |

## Running the checks

The two flat scripts time one corner in each session, so you run each corner separately.

```sh
CORNER=slow sta -threads 2 -no_init -exit checks/flat_timing.tcl
CORNER=fast sta -threads 2 -no_init -exit checks/flat_timing.tcl
CORNER=slow sta -threads 2 -no_init -exit checks/clock_skew.tcl
CORNER=fast sta -threads 2 -no_init -exit checks/clock_skew.tcl
openroad -no_init -exit -threads 2 checks/slvt_share.tcl
openroad -no_init -exit -threads 2 checks/utilization.tcl
openroad -no_init -exit -threads 2 checks/channels.tcl
```

A flat session reads about 200,000 instances and takes 2 to 5 minutes and 2 to 3 GB. The database checks take a few seconds.

## Inputs

Every input defaults to the routed flow's output of its level and can be given by an environment variable, which is named after the level in capitals (`PA_SLICE_NETLIST` for `pa_slice`). `BUILD` moves all defaults to another build folder, and `CHECKS_OUT` moves the reports.

| Variable | Default |
|---|---|
| `BUILD` | `build` |
| `CHECKS_OUT` | `build/checks` |
| `GERMANDER_PA_NETLIST`, `PA_SLICE_NETLIST`, `PA_REORDER_NETLIST` | `$BUILD/<level>/final.v` |
| `GERMANDER_PA_SPEF`, `PA_SLICE_SPEF`, `PA_REORDER_SPEF` | `$BUILD/<level>/final_<corner>.spef`, or `final.spef` where the level has no file for the corner |
| `GERMANDER_PA_SDC` | `constraints/germander_pa_func.sdc` |
| `LIB_DIR` | the ASAP7 NLDM folder under `$FLOW_HOME` |
| `GERMANDER_PA_DB`, `PA_SLICE_DB`, `PA_REORDER_DB` | `$BUILD/<level>/final.odb` |
| `PA_SLICE_FLOORPLAN_DB`, `PA_REORDER_FLOORPLAN_DB` | `$BUILD/<level>/1_floorplan.odb` |
| `CORNER` | none, give `slow` or `fast` to the flat scripts |
| `CLOCKS` | `propagated`, or `ideal` for netlists without a clock tree (flat timing only) |
| `MAX_UNANNOTATED` | 0 loaded drivers without parasitics |

The slice's netlist and SPEF serve all four instances. The SPEF of a partition holds that level's nets only, and the flat session reads it onto each instance with `read_spef -path`.

## The flat session

Both flat scripts read the Liberty of the flow for one corner (R, L and SL cells, and the typical-only fakeram views), the three netlists, and link `germander_pa`. A leaf instance without a Liberty cell stops the run, except taps, fillers and decaps. The top's functional SDC is read before the SPEF, because OpenSTA misses a port load that is set after the parasitics are read. With propagated clocks the SDC counts its port budgets from the mean arrival of all registers of the flat design, whereas the top alone counts from its own registers.

Of the partitions' SDCs, the flat design needs only the extra 10% derate on the fakeram cell delays, which the session sets on the 18 fakeram instances by their hierarchical names. The partitions' port budgets give way to the real paths, their clock and case analysis arrive from the top, and they hold no exceptions.

A loaded driver whose net carries no parasitics is counted, and more than `MAX_UNANNOTATED` of them fails the run. Drivers of floating nets, such as the clock tree's dummy loads, are left out.

`flat_timing.tcl` reports the worst setup and hold slack and the TNS of the whole design, and the same figures for the endpoints inside each instance, so that you can compare them with each level's own run. The worst paths are in `<corner>_paths.rpt`, five for each path group in `full_clock_expanded` form, and the 20 worst endpoints of each group.

`clock_skew.tcl` takes the rising `clk` arrival at every register clock pin midway between its early and late derated arrival. It reports the count, minimum, mean, maximum and spread for the top's own registers, for each instance and for each level, and judges the spread over the whole design. Clock gates and the `pclk` registers are left out. The 18 fakeram clock pins are listed apart with their distance from the registers' mean and are not judged.

## What counts as placed

`slvt_share.tcl` counts every placed standard cell, taps (CORE WELLTAP), fillers and decaps (CORE SPACER) included. The partitions inside the top and the fakerams are not counted. The report also gives the share among logic cells alone, which fill does not dilute.

`utilization.tcl` counts the standard-cell area over the rows less hard blockages, as the place stage does, with taps included. Fillers and decaps are left out and reported apart, since they only close the rows after routing.

## Spoiled runs

With `FAULT=1` each script spoils its copy of the design in memory and must fail. Its report then goes to a file whose name ends in `_fault`, so a spoiled run never replaces the real report.

| Script | Spoiled with |
|---|---|
| `flat_timing.tcl` | 330 ps of setup uncertainty on `clk` instead of 30 ps |
| `clock_skew.tcl` | 150 ps more on the wire into `u_slice2`'s clock input |
| `slvt_share.tcl` | three placed cells in ten swapped to their SL twins at every level |
| `utilization.tcl` | a third of the rows removed from every database |
| `channels.tcl` | `u_slice2` moved 20 um east |

## Before routing

Until the routed flow writes its final files, you can run the checks on the placed databases. Write a netlist and placement parasitics for each level into a folder of your own (`write_verilog`, and `estimate_parasitics -placement -spef_file`, which writes `final_slow.spef` and `final_fast.spef`), link `final.odb` to `3_place.odb`, and point `BUILD` at that folder. Time without a clock tree with `CLOCKS=ideal`. The placement SPEF of OpenROAD gives a net and a buffer of the scan enable tree the same name, so OpenSTA takes the net's nodes for pins of the buffer, warns about each of them, and leaves about 2,700 drivers partly annotated. Raise `MAX_UNANNOTATED` for such a run only.
