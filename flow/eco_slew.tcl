# Repair slew at the top's load pins after the repair after routing, by sizing the drivers, and hold on
# the paths that the partitions launch, as the flat netlist reads them

source flow/common.tcl

# Why this step exists
# Sign-off holds the slew at every pin to 0.32 ns. The cell libraries give that limit on output
# pins only, so the repair after routing (flow/eco.tcl) sees a driver's own transition and not the
# one that its routed wire delivers to a load pin far away. In the top of the build of flow commit
# 6554d1d, 24 pins at SS were over the limit after that repair, all in the crossbar: the worst,
# 0.409 ns, on a net that a BUFx3 from the placement's repair (u_crossbar/place12269) drives over
# 93 um of routed wire whose extracted capacitance is 36 fF, 0.39 fF per um of the pins' bounding
# box, where the placement's estimate takes 0.17 fF per um.
#
# How it repairs
# The step reads the repaired top with its own extraction and puts the limit on every pin. For each
# net with a load pin over the target, it tries the driver's equivalent cells, threshold swaps before
# larger cells and smaller cells first, and keeps the first whose loads, and the loads of the nets
# that feed it, are under the target without a worse setup or hold slack. The net's wire stays as
# routed, so each trial is timed on its extracted parasitics. Only the resized cells' nets are routed
# again. A threshold swap keeps every pin shape, so its nets keep their wires.
#
# What it replaced
# At flow commits e3816f4 and 82e9225 this step came before the repair after routing and buffered
# 314 nets again (653 buffers) with the wire taken at 2.2 times the estimate. Buffering the crossbar
# that much left a top that the router no longer closed: the repair's reroute of 42 nets and then
# a whole reroute both stopped at 1,052 violations (shorts and spacing from M2 to M7), 572 of them
# within 3 um of the step's new buffers.

set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set sdc_name [expr {$revision eq "eco" ? "${level}_eco" : $level}]
set input_db $::env(SLEW_INPUT)
set output_db [expr {[info exists ::env(SLEW_OUTPUT)] ? $::env(SLEW_OUTPUT) : "$build_dir/6_eco.odb"}]
# SLEW_SPEF reads an extraction made before (for a trial without routing, SLEW_DRY=1).
set spef [expr {[info exists ::env(SLEW_SPEF)] ? $::env(SLEW_SPEF) : "$build_dir/slew_before.spef"}]
set dry [expr {[info exists ::env(SLEW_DRY)] && $::env(SLEW_DRY) eq "1"}]
set slew_limit 320.0
# The flow's extraction and sign-off's differ by some picoseconds of slew, so the target is below
# the limit.
set target 290.0

# Extract the routed database in a session of its own, as the repair does
if {[info exists ::env(SLEW_EXTRACT)]} {
  load_design $input_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
if {![info exists ::env(SLEW_SPEF)]} {
  exec env SLEW_EXTRACT=1 openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
}

puts "slew $level: reading $input_db against constraints/${sdc_name}_func.sdc"
load_design $input_db
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/${sdc_name}_func.sdc
set_propagated_clock [all_clocks]
set_max_transition $slew_limit [current_design]

# List the pins over a slew
proc slew_pins {limit} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}
proc slacks {} {
  return [list [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] \
    [total_negative_slack -min]]
}
proc report_slack {stage} {
  global corners level
  foreach corner $corners {
    puts [format "slew %s: %s %s: setup %.1f ps, hold %.1f ps" $level $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
}

# Give the loads' worst slew on a net, and on the nets that feed its driver
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}
proc trial_slew {net inst} {
  set worst [load_slew $net]
  foreach input [input_nets $inst] {
    set worst [expr {max($worst, [load_slew $input])}]
  }
  return $worst
}

# Give a cell's footprint: a threshold swap keeps it
proc footprint {master_name} {
  return [regsub {_(R|L|SL)$} $master_name ""]
}

# List a cell's candidates, threshold swaps first, then larger cells by area
# A candidate has the cell's function name (the part of an ASAP7 name before its drive strength) and
# the same pin names.
proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}
proc candidates {inst} {
  global dont_use_cells
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^([A-Z0-9]+)x[0-9p]+[a-z]*_ASAP7_75t_(R|L|SL)$} $master_name match function]} {
    return {}
  }
  set area0 [expr {[$master getWidth] * [$master getHeight]}]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach db_master [$lib getMasters] {
      set name [$db_master getName]
      if {$name eq $master_name || ![regexp "^${function}x\[0-9p\]+\[a-z\]*_ASAP7_75t_(R|L|SL)\$" $name]} {
        continue
      }
      set banned 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {$banned || [pin_names $db_master] ne [pin_names $master]} {
        continue
      }
      set same [expr {[footprint $name] eq [footprint $master_name]}]
      set area [expr {[$db_master getWidth] * [$db_master getHeight]}]
      if {!$same && $area < $area0} {
        continue
      }
      set vt_rank [lsearch {R L SL} [regsub {^.*_} $name ""]]
      lappend found [list $name [expr {$same ? 0 : 1}] $area $vt_rank]
    }
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $found]]]
  return [lmap entry $ordered {lindex $entry 0}]
}

set before [slew_pins $slew_limit]
set near [slew_pins $target]
puts "slew $level: [llength $before] pins over $slew_limit ps, [llength $near] over $target ps before"
report_slack "before"
lassign [slacks] setup_start hold_start hold_tns_start

# Hold the clock tree, as the repair after routing does
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
      dict set clock_cells [$inst getName] 1
    }
  }
}

# Record every cell's place and footprint
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set top_layer [expr {$level eq "germander_pa" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
if {!$dry} {
  global_route -start_incremental
}

# Size the drivers of the nets over the target, worst first
set repair_nets {}
foreach entry $near {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $entry 0]]]]
  if {![dict exists $repair_nets [$net getName]]} {
    dict set repair_nets [$net getName] $net
  }
}
set sized {}
set unmet {}
dict for {name net} $repair_nets {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set start_slew [load_slew $net]
  if {$start_slew <= $target} {
    continue
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$net getSigType] ne "SIGNAL"
      || [dict exists $clock_cells [$driver getName]] || [$driver isDoNotTouch]} {
    lappend unmet [list $name [expr {$driver eq "NULL" ? "port" : [[$driver getMaster] getName]}] $start_slew "driver not sized"]
    continue
  }
  set original [[$driver getMaster] getName]
  lassign [slacks] setup0 hold0 tns0
  set best [list $original [trial_slew $net $driver]]
  set chosen ""
  foreach cell [candidates $driver] {
    replace_cell [$driver getName] $cell
    set slew [trial_slew $net $driver]
    if {$slew > $target && $slew >= [lindex $best 1] - 5.0} {
      continue
    }
    lassign [slacks] setup1 hold1 tns1
    set timing_ok [expr {$setup1 >= min($setup0, 0.0) - 0.05 && $hold1 >= min($hold0, 0.0) - 0.05
      && $tns1 >= $tns0 - 0.5}]
    if {$timing_ok && $slew <= $target} {
      set chosen $cell
      break
    }
    if {$timing_ok} {
      set best [list $cell $slew]
    }
  }
  if {$chosen eq ""} {
    replace_cell [$driver getName] [lindex $best 0]
    set chosen [lindex $best 0]
    set end_slew [trial_slew $net $driver]
    lappend unmet [list $name $original $start_slew [format "best %s at %.1f ps" $chosen $end_slew]]
  }
  if {$chosen ne $original} {
    lappend sized [list [$driver getName] $original $chosen $name $start_slew [load_slew $net]]
  }
}
set sized_after [slew_pins $target]
puts "slew $level: [llength $sized] drivers sized; [llength $sized_after] pins over $target ps after sizing"
report_slack "sized"

# Buffer again the nets that sizing left over the target
# Where the wire's resistance sets the slew, no driver is strong enough: at flow commit 6554d1d a
# BUFx24 in place of the BUFx10 on u_crossbar/net12156 took its loads from 376 to 364 ps only. Those
# nets alone are buffered again, every other net held, with the wire's resistance and capacitance per
# um taken at 2.2 times the estimate, the ratio that the worst nets' extraction shows, and BUFx2 and
# BUFx3 kept out as in the repair after routing. A new net has no extracted parasitic until the final
# stage extracts the routed top, so the slack after this part is read there.
set buffer_nets {}
foreach entry $sized_after {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $entry 0]]]]
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    dict set buffer_nets [$net getName] $net
  }
}
set cells_before [llength [$block getInsts]]
if {[dict size $buffer_nets] > 0} {
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $buffer_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach name [dict keys $clock_cells] {
    set_dont_touch [get_cells $name]
  }
  set_wire_rc -signal -resistance [expr {3.23151E-02 * 2.2}] -capacitance [expr {1.73323E-01 * 2.2}]
  set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
  set_dont_use $weak_buffers
  repair_design -slew_margin [expr {round(100.0 * (1.0 - $target / $slew_limit))}]
  unset_dont_use $weak_buffers
  foreach net $held {
    $net setDoNotTouch 0
  }
}
set buffers_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "slew $level: [dict size $buffer_nets] nets buffered again with $buffers_added new cells"

set after [slew_pins $slew_limit]
set after_near [slew_pins $target]
puts "slew $level: [llength $after] pins over $slew_limit ps, [llength $after_near] over $target ps after (nets buffered again read without wires)"
report_slack "buffered"

set stream [open $report_dir/eco_slew.rpt w]
puts $stream [format "pins over %.0f ps before: %d, over %.0f ps: %d; nets over %.0f ps: %d; drivers sized: %d; pins over %.0f ps after sizing: %d; nets buffered again: %d, with %d new cells; pins over %.0f ps after: %d, over %.0f ps: %d (buffered nets read without wires)" \
  $slew_limit [llength $before] $target [llength $near] $target [dict size $repair_nets] \
  [llength $sized] $target [llength $sized_after] [dict size $buffer_nets] $buffers_added \
  $slew_limit [llength $after] $target [llength $after_near]]
puts $stream "sized (cell, from, to, net, load slew before and after in ps):"
foreach entry $sized {
  puts $stream [format "  %s %s -> %s on %s: %.1f -> %.1f" {*}$entry]
}
puts $stream "nets left over $target ps by sizing (net, driver, slew in ps, outcome):"
foreach entry $unmet {
  puts $stream [format "  %s %s %.1f %s" {*}$entry]
}
puts $stream "nets buffered again: [join [dict keys $buffer_nets] { }]"
puts $stream "pins over $target ps after:"
foreach entry [lrange $after_near 0 49] {
  puts $stream [format "  %s %.1f ps" {*}$entry]
}
close $stream
puts [exec cat $report_dir/eco_slew.rpt]
if {$dry} {
  exit
}

# Repair hold on the paths that the partitions launch, with their arcs read as the flat netlist reads them
# A partition's view gives each output one clock-to-output arc, its late one, which the top's SDC
# derates early by 0.95 for hold. At the fast corner of the build of flow commit 6554d1d the slice's
# arc to read_data[403] was 247.8 ps at the top's load, where the slice's own early path is 232.1 ps:
# the top read +4.8 ps of hold into u_crossbar/g_source[2].data[403]_reg where the flat netlist reads
# -8.3 ps. Counted over the top with the partitions' arcs derated early by 0.90 instead, the worst hold
# was -7.6 ps (TNS -155 ps) against the flat -8.3 ps (TNS -193 ps); by 0.92 it was -2.6 ps, by 0.89
# -10.0 ps. So this step derates the partitions' arcs early by 0.90, repairs hold with the repair's
# 4 ps of margin, setup kept, and gives the SDC's derate back.
set partitions [get_cells -quiet {u_slice0 u_slice1 u_slice2 u_slice3 u_reorder}]
if {[llength $partitions] != 5} {
  error "slew $level: found [llength $partitions] of the five partition instances"
}
set partition_early 0.90
set_timing_derate -early $partition_early -cell_delay $partitions
foreach name [dict keys $clock_cells] {
  set_dont_touch [get_cells $name]
}
set hold_before [tcl::mathfunc::min {*}[lmap corner $corners {sta::worst_slack -scene $corner -min}]]
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 4
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
set hold_after [tcl::mathfunc::min {*}[lmap corner $corners {sta::worst_slack -scene $corner -min}]]
set_timing_derate -early 0.95 -cell_delay $partitions
set stream [open $report_dir/eco_slew.rpt a]
puts $stream [format "hold with the partitions' arcs derated early by %.2f: %.1f ps before, %.1f ps after, %d hold buffers added" \
  $partition_early $hold_before $hold_after $hold_buffers]
close $stream
puts [format "slew %s: hold with the partitions' arcs derated early by %.2f: %.1f ps before, %.1f ps after, %d hold buffers" \
  $level $partition_early $hold_before $hold_after $hold_buffers]
report_slack "hold repaired"

# Legalize the new and resized cells only, one site clear on each side
set locked {}
set grown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    lappend grown $name
    continue
  }
  lassign [dict get $places $name] x y master
  if {[footprint $master] ne [footprint [[$inst getMaster] getName]]} {
    lappend grown $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $grown] > 0} {
  set_placement_padding -instances [get_cells $grown] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Take the wires off every net of a new, resized or moved cell
set changed {}
set moved 0
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]]} {
    lassign {{} {} new} x y master
  } else {
    lassign [dict get $places [$inst getName]] x y master
  }
  set is_moved [expr {$master ne "new" && [list $x $y] ne [$inst getLocation]}]
  incr moved $is_moved
  if {!$is_moved && [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "slew $level: [llength $grown] cells new or resized to another footprint, $moved moved; [dict size $changed] nets routed again"

# Route the changed nets, every other wire kept
# The router may need to move a clock wire that a changed net runs into, so the clock nets are free.
# Where it stops on a pin without access point (DRT-1231), that pin's net loses its wires too and the
# route starts again, up to three times.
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
set route_start [clock seconds]
set violations 0
if {[dict size $changed] > 0} {
  set report $report_dir/eco_slew_drc.rpt
  lassign [route_once $report 30] outcome detail
  set access_starts 3
  while {$outcome eq "access" && $access_starts > 0} {
    incr access_starts -1
    set slash [string last "/" $detail]
    set plain_name [string map {"\\" ""} [string range $detail 0 [expr {$slash - 1}]]]
    set inst [$block findInst $plain_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $detail [expr {$slash + 1}] end]]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      error "slew $level: no net found on $detail, which has no access point"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set changed [$net getName] $net
    puts "slew $level: the reroute stopped on $detail without access point; [$net getName] is routed again too"
    lassign [route_once $report 30] outcome detail
  }
  if {$outcome eq "access"} {
    error "slew $level: the reroute stopped on $detail without access point four times"
  }
  set violations $detail
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set stream [open $report_dir/eco_slew.rpt a]
puts $stream [format "cells new or resized to another footprint: %d, moved: %d; nets routed again: %d in %.1f minutes on %d threads, %d violations left" \
  [llength $grown] $moved [dict size $changed] $route_minutes $::env(THREADS) $violations]
close $stream
if {$violations > 0} {
  error "slew $level: the changed nets' route left $violations violations ($report_dir/eco_slew_drc.rpt)"
}

# Fill the rows again, largest cells first, as the repair after routing does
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

puts "slew $level: writing $output_db"
write_db $output_db
