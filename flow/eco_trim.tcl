# Recover the last setup and hold misses on the repaired, routed database by threshold swaps alone

source flow/common.tcl

# Why this step exists
# The repair after routing times the routed database, repairs it and then routes again: the whole
# partition afresh, or the top's changed nets. The new routes move slack. On the slice rebuilt at flow
# commit 4a12859 the repair left +5.6 ps of setup and the whole reroute took it to -11.8 ps, on three
# return-link inputs (ret_data[34] into u_writer/beat_data[34]_reg and two more), whose paths run
# through two HB4xp67 delay cells of 140 to 150 ps each at the slow corner, whose delay follows
# their load. Another repair would need another route. A threshold swap keeps the cell's footprint
# and every pin shape (the three flavors differ only in their implant layers), so its nets keep their
# wires and the extraction stays valid. This step swaps cells on the missing paths, to a faster flavor
# for setup and to a slower one for hold, with the clock tree and the registers held, and nothing is
# routed again.

# Pick the constraints as the repair does
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set sdc_name [expr {$revision eq "eco" ? "${level}_eco" : $level}]
if {$revision eq "base" && $level eq "pa_reorder"} {
  set sdc_name ${level}_eco
}
set input_db $build_dir/6_eco.odb
set output_db $build_dir/6_1_trim.odb

# Hold margin
# Flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone, so the
# partitions aim at 4 ps where setup allows it; the top at 0.
set hold_target [expr {$level eq "germander_pa" ? 0.0 : 4.0}]

# Extract the routed database in a session of its own, as the repair does
if {[info exists ::env(TRIM_EXTRACT)]} {
  load_design $input_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/trim_before.spef
  exit
}
exec env TRIM_EXTRACT=1 openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr

# Clock slew at the typical corner, in the base only
# Sign-off holds the slew at every register clock pin to 60 ps at the typical corner, which the flow
# does not time. The reorder of flow commit 8706199 passed it at 61.3 ps on two pins of one leaf
# (u_intake/conn_write_word[6]_inverted_reg/CLK). A leaf driver that reaches more than 58 ps at a
# register takes the next faster threshold flavor, which keeps its footprint and its wires; it runs
# before the setup and hold swaps below, so that they time the tree as it will stand. The late
# change's revision freezes the clock tree and skips this.
set clock_limit 58.0
if {[info exists ::env(TRIM_CLOCK)]} {
  load_design $input_db
  set block [ord::get_db_block]
  read_spef $build_dir/trim_before.spef
  set ::clock_tree_built 1
  read_sdc constraints/${sdc_name}_func.sdc
  set_propagated_clock [all_clocks]
  set top_layer [expr {$level eq "germander_pa" ? "M7" : "M6"}]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  global_route -start_incremental
  set swaps {}
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin [get_pins -quiet [all_registers -clock_pins]] {
      set slew [get_property $pin slew_max]
      if {$slew <= $clock_limit} {
        continue
      }
      set name [get_full_name $pin]
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [format "%.1f ps at %s" $slew $name]
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {name reason} $drivers {
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^(.*)_(R|L)$} $master -> base flavor]} {
        puts "trim $level: clock driver $name ($master) has no faster flavor; $reason"
        continue
      }
      set target ${base}_[expr {$flavor eq "R" ? "L" : "SL"}]
      # The repair marked every clock driver dont_touch; the mark is lifted for the swap and set again.
      unset_dont_touch [get_cells $name]
      replace_cell [get_cells $name] $target
      set_dont_touch [get_cells $name]
      lappend swaps "clock slew: $name $master -> $target ($reason at the typical corner)"
    }
  }
  set worst_clock_slew 0.0
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
  }
  set stream [open $build_dir/reports/trim_clock.rpt w]
  puts $stream "clock slew swaps: [llength $swaps]"
  foreach line $swaps {
    puts $stream "  $line"
  }
  puts $stream [format "worst register clock pin slew at the typical corner: %.1f ps" $worst_clock_slew]
  close $stream
  puts [format "trim %s: %d clock driver swaps; worst register clock slew at the typical corner %.1f ps" \
    $level [llength $swaps] $worst_clock_slew]
  write_db $build_dir/6_0_clock.odb
  exit
}
if {$revision ne "eco"} {
  file mkdir $build_dir/reports
  exec env TRIM_CLOCK=1 CORNERS=typical openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
  set input_db $build_dir/6_0_clock.odb
}

puts "trim $level: reading $input_db against constraints/${sdc_name}_func.sdc"
load_design $input_db
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the parasitics before the constraints
# The SDC counts every port budget from the register nearest the mean clock arrival
# (at_mean_arrival), which it picks when it is read. Read before the parasitics, it picked another
# register on the reorder, 6.6 ps later at the fast corner, and the flow read +4.2 ps of hold on
# desc_valid where sign-off, which reads the parasitics first, read -2.4 ps.
foreach corner $corners {
  read_spef -corner $corner $build_dir/trim_before.spef
}
set ::clock_tree_built 1
read_sdc constraints/${sdc_name}_func.sdc
set_propagated_clock [all_clocks]

proc worst {kind} {
  global corners
  return [tcl::mathfunc::min {*}[lmap corner $corners {sta::worst_slack -scene $corner -$kind}]]
}
proc report_slack {stage} {
  global corners level
  foreach corner $corners {
    puts [format "trim %s: %s %s: setup %.1f ps, hold %.1f ps" $level $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
}
report_slack "before"
set trim_report $report_dir/trim.rpt
set stream [open $trim_report w]
puts $stream "trim $level: [clock format [clock seconds] -gmt 1]"
foreach corner $corners {
  puts $stream [format "before, %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
close $stream
report_checks -path_delay min_max -group_path_count 10 -format end -digits 1 >> $trim_report

# Hold the clock tree
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# The worst path of a kind over the corners
# A path found earlier is freed by the next search, so the corner is chosen by its worst slack first.
proc worst_path {kind} {
  global corners
  set worst_corner ""
  set worst_slack ""
  foreach corner $corners {
    set slack [sta::worst_slack -scene $corner -$kind]
    if {$worst_corner eq "" || $slack < $worst_slack} {
      set worst_corner $corner
      set worst_slack $slack
    }
  }
  # Sorted by slack, since without it the first path is that of the first clock group (the top's
  # first path was a met pclk path while clk missed by 74.6 ps).
  return [lindex [find_timing_paths -path_delay $kind -scene $worst_corner -sort_by_slack -group_path_count 1] 0]
}

# The cell on a path with the largest delay that has a flavor in the given direction
# Registers and held cells are passed over, so that no clock pin changes its load.
proc swap_candidate {path next refused} {
  global block
  set best {}
  set best_delay -1
  set last_arrival ""
  set last_inst ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    set name [expr {$cell eq "" ? "" : [get_full_name $cell]}]
    if {$name ne "" && $name eq $last_inst && [get_property $pin direction] eq "output"} {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {[regexp {^(.*)_(R|L|SL)$} [$master getName] -> base flavor] && ![dict exists $refused $name]
          && ![$inst isDoNotTouch] && ![$master isSequential] && [dict exists $next $flavor]} {
        set target ${base}_[dict get $next $flavor]
        set delay [expr {$arrival - $last_arrival}]
        if {[get_lib_cells -quiet */$target] ne "" && $delay > $best_delay} {
          set best [list $name [$master getName] $target]
          set best_delay $delay
        }
      }
    }
    set last_arrival $arrival
    set last_inst $name
  }
  return $best
}

# Swap thresholds only
# The resizer's own threshold move also takes a cell of another family with the same function (it
# swapped an HB4xp67 delay cell for a BUFx4, another footprint), so the swaps are made here, one cell
# at a time on the worst path. replace_cell tells the global router of every swap, and without the
# router's incremental state it crashes in that call (GRouteDbCbk::instItermsDirty), so the global
# routes are loaded first. They are never routed again: the detailed wires stand.
set top_layer [expr {$level eq "germander_pa" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental

set changed {}

# Setup: to a faster flavor, undone where hold falls below the lower of its figure and zero
set hold_floor [expr {min([worst min], 0.0)}]
set refused {}
for {set step 0} {$step < 1500} {incr step} {
  set path [worst_path max]
  if {$path eq "" || [get_property $path slack] >= 2.0} {
    break
  }
  set candidate [swap_candidate $path {R L L SL} $refused]
  if {$candidate eq ""} {
    puts "trim $level: no cell left to swap for setup on the path to [get_full_name [get_property $path endpoint]]"
    break
  }
  lassign $candidate name before after
  replace_cell [get_cells $name] $after
  if {[worst min] < $hold_floor} {
    replace_cell [get_cells $name] $before
    dict set refused $name 1
    continue
  }
  lappend changed "setup: $name $before -> $after"
}

# Hold: to a slower flavor, undone where setup falls below the lower of its figure and zero
set setup_floor [expr {min([worst max], 0.0)}]
set refused {}
for {set step 0} {$step < 1500} {incr step} {
  set path [worst_path min]
  if {$path eq "" || [get_property $path slack] >= $hold_target} {
    break
  }
  set candidate [swap_candidate $path {SL L L R} $refused]
  if {$candidate eq ""} {
    puts "trim $level: no cell left to swap for hold on the path to [get_full_name [get_property $path endpoint]]"
    break
  }
  lassign $candidate name before after
  replace_cell [get_cells $name] $after
  if {[worst max] < $setup_floor} {
    replace_cell [get_cells $name] $before
    dict set refused $name 1
    continue
  }
  lappend changed "hold: $name $before -> $after"
}

# Slew: the driver of a pin near the limit to a faster flavor
# The repair's reroute lengthens some wires after repair_design has run, and the late change's
# reorder revision of flow commit 6905fd5 ended with 0.3203 ns against sign-off's 0.32 ns at three
# pins in u_conn_store. A faster flavor drives the same load with a sharper edge, in the same
# footprint. Every pin over the limit less 10 ps at a corner is searched, the scan enable and scan
# mode nets with their case lifted, since sign-off judges their slew in every mode. A swap that takes
# hold below the lower of its figure and zero is undone.
set slew_limit 320.0
set slew_target [expr {$slew_limit - 10.0}]
set test_ports [get_ports -quiet {scan_en scan_mode}]
if {[llength $test_ports] > 0} {
  unset_case_analysis $test_ports
}
set hold_floor [expr {min([worst min], 0.0)}]
set refused {}
set slew_swaps 0
proc slew_drivers {target} {
  global block
  set drivers {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    set worst_slew 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst_slew > $target} {
      dict set drivers [$driver getName] [format "%.1f ps at %s" $worst_slew $worst_pin]
    }
  }
  return $drivers
}
for {set round 0} {$round < 3} {incr round} {
  set drivers [slew_drivers $slew_target]
  set swapped_now 0
  dict for {name reason} $drivers {
    if {[dict exists $refused $name]} {
      continue
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isSequential]
        || ![regexp {^(.*)_(R|L)$} [$master getName] -> base flavor]} {
      puts "trim $level: slew driver $name ([$master getName]) has no faster flavor to take; $reason"
      dict set refused $name 1
      continue
    }
    set before [$master getName]
    set after ${base}_[expr {$flavor eq "R" ? "L" : "SL"}]
    if {[get_lib_cells -quiet */$after] eq ""} {
      dict set refused $name 1
      continue
    }
    replace_cell [get_cells $name] $after
    if {[llength $test_ports] > 0} {
      set_case_analysis 0 $test_ports
    }
    set hold_now [worst min]
    if {[llength $test_ports] > 0} {
      unset_case_analysis $test_ports
    }
    if {$hold_now < $hold_floor} {
      replace_cell [get_cells $name] $before
      dict set refused $name 1
      continue
    }
    lappend changed "slew: $name $before -> $after ($reason)"
    incr slew_swaps
    incr swapped_now
  }
  if {$swapped_now == 0} {
    break
  }
}
set left [slew_drivers $slew_limit]
if {[llength $test_ports] > 0} {
  set_case_analysis 0 $test_ports
}
puts "trim $level: $slew_swaps slew swaps; [dict size $left] drivers still over [format %.0f $slew_limit] ps"
dict for {name reason} $left {
  lappend changed "slew left: $name ($reason)"
}

set swapped [llength [lsearch -all -inline -not -glob $changed "slew left:*"]]
if {$revision ne "eco"} {
  set stream [open $build_dir/reports/trim_clock.rpt]
  set clock_text [read $stream]
  close $stream
  set stream [open $trim_report a]
  puts -nonewline $stream $clock_text
  close $stream
}
set stream [open $trim_report a]
puts $stream "threshold swaps: $swapped"
foreach line $changed {
  puts $stream "  $line"
}
foreach corner $corners {
  puts $stream [format "after, %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
close $stream
report_slack "swapped"
puts "trim $level: $swapped threshold swaps; nothing routed again"
puts "trim $level: writing $output_db"
write_db $output_db
