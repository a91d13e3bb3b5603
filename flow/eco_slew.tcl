# Repair slew at the top's load pins on the routed database, before the repair after routing

source flow/common.tcl

# Why this step exists
# Sign-off holds the slew at every pin to 0.32 ns. The cell libraries give that limit on output
# pins only, so the repair after routing (flow/eco.tcl) sees a driver's own transition and not the
# one that its routed wire delivers to a load pin far away. In the top of the build of flow commit
# 6554d1d, 24 pins at SS were over the limit after that repair, all in the crossbar: the worst,
# 0.409 ns, on a net that a BUFx3 from the placement's repair (u_crossbar/place12269) drives over
# 93 um of routed wire whose extracted capacitance is 36 fF, 0.39 fF per um of the pins' bounding
# box, where the placement's estimate takes 0.17 fF per um. This session puts the limit on every
# pin, finds the nets over it on the extracted routes, and buffers them again with the wire's
# resistance and capacitance per um taken at 2.2 times the estimate, the ratio that the worst nets'
# extraction shows. It routes the changed nets, every other wire kept, so that the repair after
# routing, which reads this database, times them as routed. Clock cells and the scan enable case stay
# as the repair after routing takes them.

set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set sdc_name [expr {$revision eq "eco" ? "${level}_eco" : $level}]
set input_db $::env(SLEW_INPUT)
set output_db $build_dir/5_3_slew.odb
set spef $build_dir/slew_before.spef
set slew_limit 320.0
set slew_margin 15

# Extract the routed database in a session of its own, as the repair does
if {[info exists ::env(SLEW_EXTRACT)]} {
  load_design $input_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
exec env SLEW_EXTRACT=1 openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr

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
proc report_slack {stage} {
  global corners level
  foreach corner $corners {
    puts [format "slew %s: %s %s: setup %.1f ps, hold %.1f ps" $level $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
}
set before [slew_pins $slew_limit]
puts "slew $level: [llength $before] pins over $slew_limit ps before"
report_slack "before"

# Hold the clock tree, as the repair after routing does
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
  set_dont_touch [get_nets [$net getName]]
}

# Record every cell's place and every net's pins
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [lsort $terms]
}
set terms_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set terms_before [$net getName] [net_terms $net]
  }
}

# Buffer the nets over the limit again
# BUFx2 and BUFx3 stay out, as in the repair after routing.
set top_layer [expr {$level eq "germander_pa" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental
set_wire_rc -signal -resistance [expr {3.23151E-02 * 2.2}] -capacitance [expr {1.73323E-01 * 2.2}]
set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
set_dont_use $weak_buffers
# Only the nets with a pin over the limit less the margin are repaired: with the wire scaled, the
# repair would otherwise also buffer long nets whose routes meet the limit, and at flow commit
# 6554d1d it put 657 buffers on 302 nets and took setup at SS from -107.0 to -140.3 ps.
set target [expr {$slew_limit * (1 - $slew_margin / 100.0)}]
set repair_nets {}
foreach entry [slew_pins $target] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $entry 0]]]]
  dict set repair_nets [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $repair_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "slew $level: [dict size $repair_nets] nets with a pin over $target ps"
repair_design -slew_margin $slew_margin
foreach net $held {
  $net setDoNotTouch 0
}
unset_dont_use $weak_buffers
report_slack "buffered"

# Legalize the new and resized cells only, one site clear on each side of a new cell
# A resized cell keeps its place but not its footprint, so it is legalized with the new ones.
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    lappend new_cells $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"
      && [dict get $places $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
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
check_placement -verbose

# Take the wires off every changed net and give it new guides
# A net changes when a pin joins or leaves it or when one of its cells is resized or moved.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]} {
    dict set changed $name $net
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route the changed nets
# The repair after routing times this database from its own extraction. With the changed nets left
# without wires (flow commit e3816f4), it timed them as if they had none, read +5.3 ps of setup at SS
# and changed little, and once its reroute had given them wires the top read -130.0 ps (-20.2 ps
# after the threshold swaps) on crossbar paths through the new wire buffers. The nets are therefore
# routed here, every other wire kept, and the repair reads them as routed.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 0
  }
}
set route_start [clock seconds]
utl::teeStringBegin
detailed_route -output_drc $report_dir/eco_slew_drc.rpt -droute_end_iter 30 -verbose 1
set route_log [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  error "slew $level: the router's log gives no violation count"
}
set violations [lindex $counts end]
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
if {$violations > 0} {
  error "slew $level: the changed nets' route left $violations violations ($report_dir/eco_slew_drc.rpt)"
}

set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lindex [dict get $places $name] 2] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set summary [format "pins over %.0f ps before: %d (worst %s); nets repaired: %d; cells added: %d, resized: %d; nets routed again: %d in %.1f minutes on %d threads, 0 violations" \
  $slew_limit [llength $before] [expr {[llength $before] ? [join [lindex $before 0] " at "] : "none"}] \
  [dict size $repair_nets] [llength $new_cells] $resized [dict size $changed] $route_minutes $::env(THREADS)]
puts "slew $level: $summary"
set stream [open $report_dir/eco_slew.rpt w]
puts $stream $summary
foreach entry [lrange $before 0 29] {
  puts $stream [format "  %s %.1f ps" {*}$entry]
}
close $stream

puts "slew $level: writing $output_db"
write_db $output_db
