# Repair on the routed database

source flow/common.tcl

# Pick the revision's constraints
# The late change's revision (REVISION=eco) has port budgets of its own.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set sdc_name [expr {$revision eq "eco" ? "${level}_eco" : $level}]

# Repair the base reorder against the late change's descriptor budget
# The late change takes 50 ps from the descriptor budget once the clock tree and the pins are frozen.
# A hold cell that the base's repair put on a net of that path took its margin under the late budget
# to -33.0 ps, so the base reorder is repaired against its revision's constraints, which differ only
# in that budget. Sign-off still times the base against its own.
if {$revision eq "base" && $level eq "pa_reorder"} {
  set sdc_name ${level}_eco
}
puts "eco $level: repairing against constraints/${sdc_name}_func.sdc"

# Read the routed database, or for the late change's revision the base's final one
if {[info exists ::env(ECO_INPUT)]} {
  set input_db $::env(ECO_INPUT)
} else {
  set input_db $build_dir/5_route.odb
}

# Extract the routed database in a session of its own
# Extraction drops the router's patches from the database, so the repair session reads the routed
# database afresh and only the parasitics from the extraction.
if {[info exists ::env(ECO_EXTRACT)]} {
  puts "eco $level: extracting $input_db"
  load_design $input_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_before.spef
  exit
}
exec env ECO_EXTRACT=1 openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr

puts "eco $level: reading $input_db"
load_design $input_db
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Read constraints with the tree built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/${sdc_name}_func.sdc

# Time the routed design from extracted parasitics
proc report_slack {stage} {
  global corners level
  set worst {}
  foreach corner $corners {
    set setup [sta::worst_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    puts [format "eco %s: %s %s: setup %.1f ps, hold %.1f ps" $level $stage $corner $setup $hold]
    lappend worst $setup $hold
  }
  return [tcl::mathfunc::min {*}$worst]
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_before.spef
}
set worst [report_slack "routed"]

# Report the misses before repair
set eco_report $report_dir/eco_timing.rpt
report_checks -path_delay min_max -group_path_count 20 -format end -digits 1 > $eco_report

# Give a cell's place and footprint
# The three threshold flavors of a cell differ only in their implant layers, so a threshold swap
# keeps every pin shape and its nets keep their wires.
proc cell_place {inst} {
  return [list {*}[$inst getLocation] [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]]
}

# List each net's pins with the places of their cells
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_place $inst]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Record every cell's place and master
remove_fillers
set pins_before [net_pins $block]
set places {}
set masters {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [cell_place $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Hold the clock tree
# The repair must not add, move or resize a clock cell, so every cell that drives a clock net or
# sits on a clock pin's path is marked dont_touch. The late change relies on this.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
      set_dont_touch [get_cells [$inst getName]]
      incr clock_cells
    }
  }
  set_dont_touch [get_nets [$net getName]]
}
puts "eco $level: $clock_cells clock cells held"

# Set the routing layers of the route stage
# The database does not keep them. Without them the incremental global route may take a changed net
# above the level's top layer, and the detailed router follows its guides there.
set top_layer [expr {$level eq "germander_pa" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Repair slew, setup, then hold, on the extracted parasitics
# Both modes hold scan_en constant, so repair_design would pass over the scan enable tree, whose top
# net crosses the whole partition; the case is lifted while slew and capacitance are repaired.
# Hold gets 6 ps of margin in the partitions, because flat timing reads hold inside a partition 4 to
# 6 ps worse than the partition alone. The delay cells (HB*xp67) are free for hold, so that each
# endpoint takes one or two new cells. Setup is repaired by threshold swaps first, which keep every pin
# shape and need no new routes. Pin swaps are left out, because they move a net to another pin of an
# unmoved cell.
# At the top, BUFx2 and BUFx3 are kept out of the slew repair: at flow commit e6c4ae0 its BUFx2 wire
# buffers on 112 to 115 um crossbar wires (u_crossbar/wire20011, wire20015) left 0.521 and 0.455 ns
# of slew at their loads once routed, over the 0.32 ns limit.
global_route -start_incremental
set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
if {$level eq "germander_pa"} {
  set_dont_use $weak_buffers
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
if {$level eq "germander_pa"} {
  unset_dont_use $weak_buffers
}
repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup,buffer"

# Repair hold without giving back setup
# Setup is repaired first, because its upsizing shortens the hold paths again. The routed slice
# repaired hold first and setup after it, and its fast hold went from -15.3 to -4.3 ps only.
# The top takes 4 ps: with 2 ps its whole run at flow commit e6c4ae0 read -1.03 ps at FF on
# g_link[2].u_dispatch_link.g_payload.near_payload[64]_reg into u_crossbar/vertex_data[1044]_inverted_reg/SI.
set hold_margin [expr {$level eq "germander_pa" ? 4 : 6}]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin

# Repair the hold misses that setup held back
# An endpoint whose short and long paths share their last cells cannot take a buffer without
# slowing both. What is left is repaired to zero, and setup is then repaired again by sizing alone.
set worst_hold [tcl::mathfunc::min {*}[lmap corner $corners {sta::worst_slack -scene $corner -min}]]
if {$worst_hold < 0} {
  puts [format "eco %s: hold %.1f ps left, repaired again with setup allowed to suffer" $level $worst_hold]
  repair_timing -hold -hold_margin 0 -allow_setup_violations
  repair_timing -setup -setup_margin 0 -sequence "vt_swap,sizeup"
}
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
report_slack "repaired"

# Legalize the new and resized cells only
# Every other cell is locked while the placer runs, so that the routes around it stand.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [dict get $places $name] eq [cell_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Every new cell keeps one site clear on each side, so that no unchanged cell gains a neighbour that
# abuts it. The slice's first repair placed hold buffers against scan flops and the router then
# found no access to their scan enable pins (DRT-1231), and 255 of its 300 violations left after 30
# passes lay within 6 um of a new cell.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Count the added, resized and moved cells
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
    continue
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[lrange [dict get $places $name] 0 1] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name place} $places {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Take the wires off every net whose pins changed or moved
set rerouted {}
dict for {name terms} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name $net
  }
}
set changes [format "cells: %d before, %d added, %d removed, %d resized, %d moved; nets routed again: %d" \
  [dict size $places] $added $removed $resized $moved [dict size $rerouted]]
puts "eco $level: $changes"
set stream [open $report_dir/eco_changes.rpt w]
puts $stream $changes
close $stream

# Route the changed nets
# Every net keeps its guides. With the guides cleared on the unchanged nets, the reorder's first pass
# still visited every window, and its violations rose from 217 to 489 between 40% and 90% of the
# pass, most likely because the router rips up the nets of each window and has no guide to put them
# back by.
set route_start [clock seconds]
global_route -end_incremental

# Give the hold on the clock nets back before routing
# The clock nets were held against the repair only. The router may need to move a clock wire that a
# new cell's route runs into, and the slice's first repair ended with 109 of its 300 violations
# between a clock net and a supply rail, none of them fixed in 24 passes.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 0
  }
}

# Route the changed nets, and route every net afresh where that fails
# The router first routes the changed nets and keeps every other wire. Where it stops on a pin
# without access point (DRT-1231) or ends with violations, every signal net loses its wires and the
# router routes the whole level again from the guides, as the route stage does. On the slice the
# changed nets' reroute stopped three times on scan enable pins (DRT-1231) that were 0.5 to 14 um
# from the nearest new cell, ended at 246 violations that ten more passes and two reroutes of the
# nets that they named left unchanged, and took 158 minutes on eight threads, while its route stage
# had routed the whole slice to zero in 81 minutes. On the reorder each new start after DRT-1231
# began from more violations (598, then 1,162, then 1,723 after the first pass) and met DRT-1231
# again in a later pass. The whole reroute counts every signal net as routed again.
proc route_once {report passes} {
  file delete $report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter $passes -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log line pin]} {
      return [list access $pin]
    }
    error "detailed routing failed: $message"
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {[llength $counts] == 0} {
    error "the router's log gives no violation count"
  }
  return [list left [lindex $counts end]]
}

# ECO_ROUTE=whole routes the whole level afresh at once; the partitions take it (see the Makefile).
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "changed"}]
if {$eco_route ni {changed whole}} {
  error "ECO_ROUTE $eco_route is not changed or whole"
}
set whole_reroute [expr {$eco_route eq "whole" && [dict size $rerouted] > 0}]
if {!$whole_reroute && [dict size $rerouted] > 0} {
  lassign [route_once $report_dir/eco_drc.rpt 15] outcome detail

  # Take the wires off the net of a pin without access point, and route the changed nets again
  # The router can stop on a pin of a net that the repair did not touch. With that net's wires gone
  # it gets a fresh access, as 40 hold buffers on another routed block did. The top's first stop, on
  # a scan enable pin, sent it to a whole reroute of more than two hours, so two such starts are
  # tried first.
  set access_starts 2
  while {$outcome eq "access" && $access_starts > 0} {
    incr access_starts -1
    set slash [string last "/" $detail]
    set inst_name [string range $detail 0 [expr {$slash - 1}]]
    set plain_name [string map {"\\" ""} $inst_name]
    set inst "NULL"
    foreach name [list $inst_name $plain_name [string map {"[" "\\[" "]" "\\]"} $plain_name]] {
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $detail [expr {$slash + 1}] end]]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      puts "eco $level: no net found on $detail"
      break
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] $net
    puts "eco $level: the changed nets' reroute stopped on $detail without access point; [$net getName] is routed again with them"
    lassign [route_once $report_dir/eco_drc.rpt 15] outcome detail
  }
  if {$outcome eq "access"} {
    puts "eco $level: the changed nets' reroute stopped on $detail without access point; the whole level is routed again"
    set whole_reroute 1
  } elseif {$detail > 0} {
    file rename -force $report_dir/eco_drc.rpt $report_dir/eco_drc_changed_nets.rpt
    puts "eco $level: the changed nets' reroute left $detail violations; the whole level is routed again"
    set whole_reroute 1
  }
}
if {$whole_reroute} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] $net
  }
  lassign [route_once $report_dir/eco_drc.rpt 30] outcome detail
  if {$outcome eq "access"} {
    error "eco $level: the whole reroute stopped on $detail without access point"
  }
  puts "eco $level: the whole reroute left $detail violations"
}
set stream [open $report_dir/eco_changes.rpt a]
puts $stream [format "routing took %.1f minutes on %d threads; %s; nets routed again: %d" \
  [expr {([clock seconds] - $route_start) / 60.0}] $::env(THREADS) \
  [expr {$whole_reroute ? "every signal net routed again ($eco_route)" : "the changed nets routed"}] \
  [dict size $rerouted]]
close $stream

# Fill the rows again, largest cells first
# Decap cells come before the fillers, so that the empty rows, most of the top's spine, hold decap
# for the grid in a few wide cells. Filled with the narrow fillers alone, the top held 1.36 million
# of them, and the sign-off deck's run over the GDS took more than an hour. Each threshold flavor has
# its own cells, since a filler must carry the implant of its neighbours.
set fill_cells {}
foreach size {10 6 4 2 1} {
  foreach flavor $vt_flavors {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$flavor
  }
}
foreach flavor $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement -verbose

puts "eco $level: writing $build_dir/6_eco.odb"
write_db $build_dir/6_eco.odb
