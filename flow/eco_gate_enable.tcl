# Move the base's hold buffers off the clock gate enables that the revision's budgets make critical

source flow/common.tcl

# Why this step exists
# A clock gate's enable is timed against the gate's own clock pin, which sits early on the tree, so
# its setup is tight while its hold is loose. In the slice, the base's repair put a hold buffer on the
# stem of ret_valid (hold8661), between the port and the port's input buffer, for the hold of the
# writer's beat_valid register; the stem also feeds the enable of the writer's beat gate
# (u_writer/u_beat_gate.u_icg/ENA). The revision takes 110 ps more of the return inputs' budget, and
# its whole run at flow commit 2a07f14 read -2.6 ps of setup at SS on that enable, with the hold
# buffer sized to BUFx12f at SLVT and every other cell of the path at SLVT already.
# For each clock gate enable whose setup slack under the revision's constraints is below the margin,
# this session takes every hold buffer (a buffer named hold*) off the enable's worst path and puts one
# of the same cell on each branch that leaves the path after it, so that every other load keeps the
# delay that it had and the enable loses it. It runs on the base's final database, before the
# revision's repair after routing, which reads its result, repairs it and routes the level again.

set input_db $::env(ECO_BASE)
set spef $::env(GATE_SPEF)
set output_db $build_dir/5_3_gate.odb
set margin 10.0

puts "gate $level: reading $input_db against constraints/${level}_eco_func.sdc"
load_design $input_db
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_eco_func.sdc
set_propagated_clock [all_clocks]

proc pin_slack {name kind} {
  return [get_property [get_pins $name] slack_$kind]
}

# Collect the enables under the margin
set enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst getName]/ENA
    set slack [pin_slack $pin max]
    if {$slack < $margin} {
      lappend enables [list $pin $slack]
    }
  }
}
puts "gate $level: [llength $enables] clock gate enables under $margin ps of setup"

# Find the hold buffers on each enable's worst path, with the branches that leave the path after them
set moves {}
foreach entry $enables {
  lassign $entry enable slack
  set path [find_timing_paths -to [get_pins $enable] -path_delay max]
  set pins {}
  set names {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
    lappend names [get_full_name [get_property $point pin]]
  }
  set found {}
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match hold* [file tail $name]] && [string match BUF* [get_property $cell ref_name]]} {
      set found $name
      set branches {}
      # Every driver on the path from the hold buffer on, with its loads off the path
      for {set j $i} {$j < [llength $pins]} {incr j} {
        set driver [lindex $pins $j]
        if {[get_property $driver direction] ne "output" || [string first / [get_full_name $driver]] < 0} {
          continue
        }
        set next [lindex $names [expr {$j + 1}]]
        set side {}
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
          if {[get_full_name $load] ne $next} {
            lappend side [get_full_name $load]
          }
        }
        if {[llength $side] > 0} {
          lappend branches [list [get_full_name $driver] $side]
        }
      }
      lappend moves [list $enable $slack $found [get_property $cell ref_name] $branches]
      break
    }
  }
}

# Move each hold buffer
remove_fillers
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set changed_nets {}
set lines {}
set count 0
foreach move $moves {
  lassign $move enable slack holder master branches
  set in_net [get_full_name [get_nets -of_objects [get_pins $holder/A]]]
  set out_net [get_full_name [get_nets -of_objects [get_pins $holder/Y]]]
  set out_loads [lmap pin [get_pins -of_objects [get_nets $out_net] -filter "direction == input"] {get_full_name $pin}]
  lappend lines [format "%s: setup %.1f ps; %s (%s) taken off the path, between %s and %s" $enable $slack $holder $master $in_net $out_net]

  # The buffer's loads go to its input net
  delete_instance $holder
  foreach load $out_loads {
    disconnect_pin $out_net $load
    connect_pin $in_net $load
  }
  delete_net $out_net
  dict set changed_nets $in_net 1

  # Each branch off the path takes a buffer of the same cell
  foreach branch $branches {
    lassign $branch driver side
    if {$driver eq "$holder/Y"} {
      set driver_net $in_net
    } else {
      set driver_net [get_full_name [get_nets -of_objects [get_pins $driver]]]
    }
    incr count
    set name gate_hold_$count
    set net_name gate_hold_net_$count
    make_instance $name $master
    make_net $net_name
    connect_pin $driver_net $name/A
    connect_pin $net_name $name/Y
    foreach load $side {
      disconnect_pin $driver_net $load
      connect_pin $net_name $load
    }
    # The buffer stands at the branch's driver, so that the enable's net does not run to the
    # branch's loads: at the first load, 23 um west of the driver, the enable's net ran there too.
    if {$driver eq "$holder/Y"} {
      set anchor [$block findInst [file dirname [lindex $side 0]]]
    } else {
      set anchor [$block findInst [file dirname $driver]]
    }
    set inst [$block findInst $name]
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    dict set changed_nets $driver_net 1
    dict set changed_nets $net_name 1
    lappend lines "  $name ($master) on $driver_net now drives [join $side {, }]"
  }
}

# Size the cells left on each enable's path for the wires to come
# The changed nets have no wires until the revision's repair routes the level again, so the repair
# times them without wire and sees the enable's setup better than it will be. Without this sizing,
# the repair read +14.5 ps, left the path's input buffer at BUFx2 and its AND2 at x2, and the routed
# revision read -24.8 ps there (-6.1 ps after the threshold swaps). Each cell on the path, from the
# enable back, takes the SLVT size of its function that gives the enable the most setup, until the
# enable has the margin that the wires will take.
set size_target 30.0
set resized {}
proc enable_slack {enable} {
  return [get_property [get_pins $enable] slack_max]
}
foreach move $moves {
  set enable [lindex $move 0]
  for {set round 0} {$round < 2 && [enable_slack $enable] < $size_target} {incr round} {
    set path [find_timing_paths -to [get_pins $enable] -path_delay max]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
        set cells [linsert $cells 0 [get_full_name [get_cells -of_objects $pin]]]
      }
    }
    foreach cell $cells {
      set master [get_property [get_cells $cell] ref_name]
      if {![regexp {^([A-Z0-9]+)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> function]} {
        continue
      }
      set best $master
      set best_slack [enable_slack $enable]
      foreach candidate [get_lib_cells ${function}x*_ASAP7_75t_SL] {
        set name [get_name $candidate]
        if {![regexp "^${function}x\[0-9\]+f?_ASAP7_75t_SL\$" $name]} {
          continue
        }
        replace_cell [get_cells $cell] $name
        set slack [enable_slack $enable]
        if {$slack > $best_slack + 0.5} {
          set best $name
          set best_slack $slack
        }
      }
      replace_cell [get_cells $cell] $best
      if {$best ne $master} {
        dict set resized $cell 1
        lappend lines [format "  %s %s -> %s, enable setup %.1f ps unrouted" $cell $master $best $best_slack]
        foreach iterm [[$block findInst $cell] getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] 1
          }
        }
      }
    }
  }
}

# Legalize the new and resized cells only
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_cells $name
  } elseif {[dict exists $resized $name]} {
    continue
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $new_cells] + [dict size $resized] > 0} {
  if {[llength $new_cells] > 0} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Take the wires off the changed nets and give them new guides
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental

# Report the enables and the branches after the move, with the changed nets unrouted
set stream [open $report_dir/eco_gate_enable.rpt w]
puts $stream "clock gate enables under $margin ps of setup: [llength $enables]; hold buffers moved: [llength $moves]; buffers added: $count; cells resized: [dict size $resized]"
foreach line $lines {
  puts $stream $line
}
foreach move $moves {
  lassign $move enable
  puts $stream [format "after, unrouted: %s setup %.1f ps" $enable [pin_slack $enable max]]
}
close $stream
puts "gate $level: [llength $moves] hold buffers moved, $count added, [dict size $resized] resized"

puts "gate $level: writing $output_db"
write_db $output_db
