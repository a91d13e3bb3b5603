# Recover the last setup misses on the repaired, routed database by threshold swaps alone

source flow/common.tcl

# Why this step exists
# The repair after routing times the routed database, repairs it and then routes again: the whole
# partition afresh, or the top's changed nets. The new routes move slack. On the slice rebuilt at flow
# commit 4a12859 the repair left +5.6 ps of setup and the whole reroute took it to -11.8 ps, on three
# return-link inputs (ret_data[34] into u_writer/beat_data[34]_reg and two more), whose paths run
# through two HB4xp67 delay cells of 140 to 150 ps each at the slow corner, whose delay follows
# their load. Another repair would need another route. A threshold swap keeps the cell's footprint
# and every pin shape (the three flavors differ only in their implant layers), so its nets keep their
# wires and the extraction stays valid. This step swaps cells on the missing paths to faster flavors,
# with the clock tree held, and nothing is routed again.

# Pick the constraints as the repair does
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set sdc_name [expr {$revision eq "eco" ? "${level}_eco" : $level}]
if {$revision eq "base" && $level eq "pa_reorder"} {
  set sdc_name ${level}_eco
}
set input_db $build_dir/6_eco.odb
set output_db $build_dir/6_1_trim.odb

# Extract the routed database in a session of its own, as the repair does
if {[info exists ::env(TRIM_EXTRACT)]} {
  load_design $input_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/trim_before.spef
  exit
}
exec env TRIM_EXTRACT=1 openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr

puts "trim $level: reading $input_db against constraints/${sdc_name}_func.sdc"
load_design $input_db
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/${sdc_name}_func.sdc
foreach corner $corners {
  read_spef -corner $corner $build_dir/trim_before.spef
}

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
close $stream

set setup_before [worst max]
set hold_before [worst min]
set swapped 0
if {$setup_before < 0} {
  report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $trim_report

  # Hold the clock tree and record every cell's master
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
  # Swap thresholds only
  # The resizer's own threshold move also takes a cell of another family with the same function
  # (it swapped an HB4xp67 delay cell for a BUFx4, another footprint), so the swaps are made here: on
  # the worst path, the cell with the largest delay that has a faster flavor takes it, one at a time,
  # and a swap that takes the worst hold below the lower of its earlier figure and zero is undone.
  # replace_cell tells the global router of every swap, and without the router's incremental state it
  # crashes in that call (GRouteDbCbk::instItermsDirty), so the global routes are loaded first. They
  # are never routed again: the detailed wires stand.
  set top_layer [expr {$level eq "germander_pa" ? "M7" : "M6"}]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  global_route -start_incremental
  set hold_floor [expr {min($hold_before, 0.0)}]
  set faster {R L L SL}
  set refused {}
  set changed {}
  for {set step 0} {$step < 200} {incr step} {
    set slow_corner [lindex $corners 0]
    set path [lindex [find_timing_paths -path_delay max -scene $slow_corner] 0]
    if {$path eq "" || [get_property $path slack] >= 2.0} {
      break
    }
    # Cell delays along the path
    set best ""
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
        set master [[$inst getMaster] getName]
        if {[regexp {^(.*)_(R|L|SL)$} $master -> base flavor] && ![dict exists $refused $name]
            && ![$inst isDoNotTouch] && [dict exists $faster $flavor]} {
          set target ${base}_[dict get $faster $flavor]
          if {[get_lib_cells -quiet */$target] ne "" && [expr {$arrival - $last_arrival}] > $best_delay} {
            set best $name
            set best_delay [expr {$arrival - $last_arrival}]
            set best_target $target
            set best_master $master
          }
        }
      }
      set last_arrival $arrival
      set last_inst $name
    }
    if {$best eq ""} {
      puts "trim $level: no cell left to swap on the path to [get_full_name [get_property $path endpoint]]"
      break
    }
    replace_cell [get_cells $best] $best_target
    if {[worst min] < $hold_floor} {
      replace_cell [get_cells $best] $best_master
      dict set refused $best 1
      puts "trim $level: $best kept at $best_master for hold"
      continue
    }
    lappend changed "$best $best_master -> $best_target"
  }
  set swapped [llength $changed]
  set stream [open $trim_report a]
  puts $stream "threshold swaps: $swapped"
  foreach line $changed {
    puts $stream "  $line"
  }
  close $stream
  report_slack "swapped"
  if {[worst max] < 0} {
    puts [format "trim %s: setup %.1f ps left after the swaps" $level [worst max]]
  }
}
set stream [open $trim_report a]
foreach corner $corners {
  puts $stream [format "%s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
close $stream
puts "trim $level: $swapped threshold swaps; nothing routed again"
puts "trim $level: writing $output_db"
write_db $output_db
