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

# Find the database pin of a timing pin name
proc db_iterm {block pin} {
  set inst_name [file dirname $pin]
  foreach name [list $inst_name [string map {"\\" ""} $inst_name]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [file tail $pin]]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  error "gate $level: no database pin for $pin"
}

# Count the signal input pins without a net, which no move may add to
proc open_inputs {block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  return $open
}
set open_before [open_inputs $block]

# The edits are made on the database, whose changes the timer follows
set checks {}
foreach move $moves {
  lassign $move enable slack holder master branches
  set holder_inst [$block findInst $holder]
  set in_db [[$holder_inst findITerm A] getNet]
  set out_db [[$holder_inst findITerm Y] getNet]
  set in_net [$in_db getName]
  set out_net [$out_db getName]
  set out_iterms {}
  foreach iterm [$out_db getITerms] {
    if {[$iterm getInst] ne $holder_inst} {
      lappend out_iterms $iterm
    }
  }
  lappend lines [format "%s: setup %.1f ps; %s (%s) taken off the path, between %s and %s" $enable $slack $holder $master $in_net $out_net]

  # The buffer's loads go to its input net
  odb::dbInst_destroy $holder_inst
  foreach iterm $out_iterms {
    $iterm disconnect
    $iterm connect $in_db
    lappend checks [list $iterm $in_db]
  }
  if {[llength [$out_db getITerms]] == 0 && [llength [$out_db getBTerms]] == 0} {
    odb::dbNet_destroy $out_db
  }
  dict set changed_nets $in_net 1

  # Each branch off the path takes a buffer of the same cell
  foreach branch $branches {
    lassign $branch driver side
    if {$driver eq "$holder/Y"} {
      set driver_db $in_db
    } else {
      set driver_db [[db_iterm $block $driver] getNet]
    }
    incr count
    set name gate_hold_$count
    set net_name gate_hold_net_$count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    [$inst findITerm A] connect $driver_db
    [$inst findITerm Y] connect $net
    lappend checks [list [$inst findITerm A] $driver_db] [list [$inst findITerm Y] $net]
    foreach load $side {
      set iterm [db_iterm $block $load]
      $iterm disconnect
      # GATE_FAULT=1 leaves the loads off the new net, which the checks below must refuse.
      if {[info exists ::env(GATE_FAULT)]} {
        continue
      }
      $iterm connect $net
      lappend checks [list $iterm $net]
    }
    # The buffer stands at the branch's driver, so that the enable's net does not run to the
    # branch's loads: at the first load, 23 um west of the driver, the enable's net ran there too.
    if {$driver eq "$holder/Y"} {
      set anchor [[db_iterm $block [lindex $side 0]] getInst]
    } else {
      set anchor [[db_iterm $block $driver] getInst]
    }
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    dict set changed_nets [$driver_db getName] 1
    dict set changed_nets $net_name 1
    lappend lines "  $name ($master) on [$driver_db getName] now drives [join $side {, }]"
  }
}

# Check every connection that the moves made
foreach check $checks {
  lassign $check iterm net
  if {[$iterm getNet] ne $net} {
    error "gate $level: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$net getName]"
  }
}
if {[open_inputs $block] != $open_before} {
  error "gate $level: [expr {[open_inputs $block] - $open_before}] more input pins without a net after the moves"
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
