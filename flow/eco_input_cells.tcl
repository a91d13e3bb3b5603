# Take the delay cells on the slice's return and reset inputs to the fastest threshold where its hold allows

source flow/common.tcl

# Why this step exists
# The slice's hold repair puts one or two HB4xp67 delay cells (125 to 160 ps each at the slow corner)
# on each return-link input and one on the reset input. The slice alone sees its return inputs driven
# by a BUFx2 (41 ps of slew) and counts their budget from its own mean clock arrival, and there it
# keeps 34.9 ps of setup (ret_data[109] of the build of flow commit 6554d1d). Timed flat with the top,
# the same inputs arrive behind the top's port buffer and up to 43 ps of wire, with 132.9 ps of slew,
# which slows the first delay cell by 35 ps, and at a register whose clock comes 83 ps before the flat
# reference: flat setup missed by 23.4 ps at the slow corner on the return links and by 11.6 ps on the
# reset, while their flat hold at the fast corner kept 37.4 ps or more. In a flat trial, the 504 delay
# cells nearest the register on those paths at SLVT took the return links to +24.4 ps, and with the
# four reset delay cells at SLVT too the worst flat setup was -1.5 ps, elsewhere.
#
# What it changes
# On every path from a return-link input or the reset input, the delay cell nearest the register
# takes SLVT. A threshold swap keeps the cell's footprint and every pin shape, so no wire changes and
# the extraction of the repair's routes stays valid. A swap that takes the slice's own hold below
# 4 ps (or below its figure before the step, where that is lower) at either corner is undone.

if {$level ne "pa_slice"} {
  error "eco_input_cells: the step is for pa_slice, not $level"
}
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set sdc_name [expr {$revision eq "eco" ? "${level}_eco" : $level}]
set db $build_dir/6_1_trim.odb
set spef $build_dir/trim_before.spef
foreach path [list $db $spef] {
  if {![file exists $path]} {
    error "eco_input_cells: $path is missing"
  }
}
set hold_target 4.0

puts "input cells $level: reading $db against constraints/${sdc_name}_func.sdc"
load_design $db
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Read the parasitics before the constraints, as the threshold swap step does
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/${sdc_name}_func.sdc
set_propagated_clock [all_clocks]

proc worst {kind} {
  global corners
  return [tcl::mathfunc::min {*}[lmap corner $corners {sta::worst_slack -scene $corner -$kind}]]
}
proc input_slack {kind} {
  global inputs corners
  set worst ""
  foreach corner $corners {
    set path [lindex [find_timing_paths -from $inputs -path_delay $kind -scene $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      error "eco_input_cells: no $kind path from the return and reset inputs at the $corner corner"
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set inputs [get_ports {ret_valid ret_data* ret_tag* ret_vertex* ret_last rst_n}]
if {[llength $inputs] < 100} {
  error "eco_input_cells: found [llength $inputs] return and reset inputs"
}
set before [format "setup %.1f ps, hold %.1f ps; from the return and reset inputs: setup %.1f ps, hold %.1f ps" \
  [worst max] [worst min] [input_slack max] [input_slack min]]
puts "input cells $level: before: $before"

# Find the delay cell nearest the register on each path from the inputs, at the slow corner
set slow [lindex $corners 0]
set cells {}
set paths 0
set bare 0
foreach port $inputs {
  foreach path [find_timing_paths -from $port -path_delay max -scene $slow -group_path_count 64 -endpoint_path_count 1] {
    incr paths
    set nearest ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [string match HB* [get_property $cell ref_name]]} {
        set nearest [get_full_name $cell]
      }
    }
    if {$nearest eq ""} {
      incr bare
    } else {
      dict set cells $nearest 1
    }
  }
}
puts "input cells $level: $paths paths from [llength $inputs] inputs, [dict size $cells] delay cells nearest the register, $bare paths without one"

# Swap, and undo a swap that takes hold under the floor
# replace_cell tells the global router of every swap, so its incremental state is loaded first, as the
# threshold swap step does; nothing is routed again.
set top_layer M6
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental

set hold_floor [expr {min([worst min], $hold_target)}]
set swapped {}
set refused {}
set kept {}
foreach name [lsort [dict keys $cells]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(R|L)$} $master -> base flavor]} {
    lappend kept "$name $master"
    continue
  }
  set target ${base}_SL
  if {[$inst isDoNotTouch] || [get_lib_cells -quiet */$target] eq ""} {
    lappend refused "$name $master: no swap allowed"
    continue
  }
  replace_cell [get_cells $name] $target
  if {[worst min] < $hold_floor} {
    replace_cell [get_cells $name] $master
    lappend refused [format "%s %s: hold would fall under %.1f ps" $name $master $hold_floor]
    continue
  }
  lappend swapped "$name $master -> $target"
}
set after [format "setup %.1f ps, hold %.1f ps; from the return and reset inputs: setup %.1f ps, hold %.1f ps" \
  [worst max] [worst min] [input_slack max] [input_slack min]]
puts "input cells $level: [llength $swapped] swapped, [llength $refused] refused, [llength $kept] already SLVT"
puts "input cells $level: after: $after"

set stream [open $build_dir/reports/input_cells.rpt w]
puts $stream "input cells $level: [clock format [clock seconds] -gmt 1]"
puts $stream "before: $before"
puts $stream "after: $after"
puts $stream "paths: $paths from [llength $inputs] inputs, $bare without a delay cell"
puts $stream "swapped: [llength $swapped]"
foreach line $swapped {
  puts $stream "  $line"
}
puts $stream "refused: [llength $refused]"
foreach line $refused {
  puts $stream "  $line"
}
puts $stream "already SLVT: [llength $kept]"
close $stream

write_db $db
puts "input cells $level: wrote $db"
