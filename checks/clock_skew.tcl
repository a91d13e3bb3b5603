# Core clock skew across the hierarchy

set check clock_skew
source checks/common.tcl
if {[setting CLOCKS propagated] ne "propagated"} {
  stop "skew needs propagated clocks, CLOCKS=[setting CLOCKS propagated] was given"
}
source checks/flat_session.tcl

# Take the core skew limit of the project's targets, in ps
set max_spread 100.0

# Spoil the tree with 150 ps more on the wire into u_slice2's clock input
if {$fault ne "0"} {
  set outer [get_nets -of_objects [get_pins u_slice2/clk]]
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $outer -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} {
      lappend drivers $pin
    }
  }
  if {$drivers eq ""} {
    set drivers [get_ports -quiet -of_objects $outer]
  }
  set loads [get_pins -quiet -of_objects [get_nets u_slice2/clk] -filter "direction == input"]
  if {[llength $drivers] != 1 || $loads eq ""} {
    stop "cannot find the net into u_slice2/clk to spoil"
  }
  progress "spoiling the tree: 150 ps more from [get_full_name $drivers] to [llength $loads] clock loads in u_slice2"
  foreach load $loads {
    set edge [get_timing_edges -from $drivers -to $load]
    foreach side {min max} {
      set wire [get_property $edge delay_${side}_rise]
      set_assigned_delay -net -$side -from $drivers -to $load [expr {$wire + 150}]
    }
    progress [format "  %s: %.1f ps of wire, now %.1f ps" [get_full_name $load] $wire [expr {$wire + 150}]]
  }
}

# Collect the register and SRAM clock pins of clk
progress "finding the clock pins"
set register_pins {}
set ram_pins {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend ram_pins $pin
  } else {
    lappend register_pins $pin
  }
}
set other_pins [expr {[llength [all_registers -clock_pins]] - [llength $register_pins] - [llength $ram_pins]}]
record "[llength $register_pins] register clock pins and [llength $ram_pins] SRAM clock pins of clk, $other_pins pins of other clocks left out"
if {[llength $register_pins] == 0 || [llength $ram_pins] != 18} {
  stop "found [llength $register_pins] register and [llength $ram_pins] SRAM clock pins of clk, expected 18 SRAMs"
}

# Take each pin's rising arrival midway between its early and late derated arrivals
progress "timing the arrivals at [expr {[llength $register_pins] + [llength $ram_pins]}] pins"
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Sort the arrivals by instance and by level
set groups {top u_reorder u_slice0 u_slice1 u_slice2 u_slice3}
set levels {germander_pa top pa_reorder u_reorder pa_slice {u_slice0 u_slice1 u_slice2 u_slice3}}
set arrivals {}
set unclocked {}
foreach pin $register_pins {
  set name [get_full_name $pin]
  set time [arrival $pin]
  if {$time eq {}} {
    lappend unclocked $name
    continue
  }
  set group top
  regexp {^(u_slice[0-3]|u_reorder)/} $name -> group
  dict lappend arrivals $group [list $time $name]
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins have no clk arrival, first [lindex $unclocked 0]"
}

# Format the count, minimum, mean, maximum and spread of a set of arrivals
proc spread_line {label items} {
  set times {}
  foreach item $items {
    lappend times [lindex $item 0]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%-14s %7d %9.1f %9.1f %9.1f %9.1f" $label [llength $times] $low $mean $high [expr {$high - $low}]]
}

# Report the latency of each instance and level
set heading [format "%-14s %7s %9s %9s %9s %9s" "registers" pins "min ps" "mean ps" "max ps" "spread"]
record ""
record $heading
progress $heading
set everything {}
foreach group $groups {
  if {![dict exists $arrivals $group]} {
    fail "no register of clk found in $group"
    continue
  }
  set line [spread_line $group [dict get $arrivals $group]]
  record $line
  progress $line
  lappend everything {*}[dict get $arrivals $group]
}
foreach {level members} $levels {
  set items {}
  foreach member $members {
    if {[dict exists $arrivals $member]} {
      lappend items {*}[dict get $arrivals $member]
    }
  }
  if {[llength $items] > 0} {
    set line [spread_line $level $items]
    record $line
    progress $line
  }
}
if {[llength $everything] == 0} {
  stop "no register clock pin of clk has an arrival"
}
set line [spread_line "whole design" $everything]
record $line
progress $line

# Judge the spread of the register clock pins
set sorted [lsort -real -index 0 $everything]
set earliest [lindex $sorted 0]
set latest [lindex $sorted end]
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set mean [expr {[tcl::mathop::+ {*}[lmap item $everything {lindex $item 0}]] / [llength $everything]}]
record ""
record "earliest registers"
foreach item [lrange $sorted 0 4] {
  record [format "  %9.1f %s" {*}$item]
}
record "latest registers"
foreach item [lrange $sorted end-4 end] {
  record [format "  %9.1f %s" {*}$item]
}
if {$spread > $max_spread} {
  fail [format "register clock spread %.1f ps, at most %.1f ps (from %s to %s)" \
    $spread $max_spread [lindex $earliest 1] [lindex $latest 1]]
}

# List the SRAM clock pins against the registers' mean
record ""
record [format "%-56s %9s %12s" "SRAM clock pin" "ps" "from mean"]
foreach pin $ram_pins {
  set time [arrival $pin]
  if {$time eq {}} {
    fail "SRAM clock pin [get_full_name $pin] has no clk arrival"
    continue
  }
  record [format "%-56s %9.1f %12.1f" [get_full_name $pin] $time [expr {$time - $mean}]]
}

finish [format "register clock spread %.1f ps (limit %.1f), mean %.1f ps" $spread $max_spread $mean]
