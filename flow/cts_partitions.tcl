# Partition clock branch of the top

# Read each partition's register latency at both corners, written with its views
set internal_latency {}
set internal_latency_fast {}
foreach iterm $macro_pins {
  set partition [[[$iterm getInst] getMaster] getName]
  foreach {variable corner} {internal_latency slow internal_latency_fast fast} {
    set stream [open [view_dir $partition]/${partition}_latency_$corner.txt]
    dict set $variable [[$iterm getInst] getName] [string trim [read $stream]]
    close $stream
  }
}

# Place the branch root in the middle of the partition clock pins, on the spine's north side
set pin_x {}
set pin_y {}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_x $x
  lappend pin_y $y
}
set root_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
set root_y [expr {[tcl::mathfunc::min {*}$pin_y] - 6000}]

# Lay a buffer chain between two points, one buffer every 60 um
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set branch_count 0
proc lay_chain {from_net x0 y0 x1 y1} {
  global block branch_master branch_count
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / 60000.0)))}]
  set net $from_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set travelled [expr {$fraction * $length}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$travelled <= $run_x} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $travelled}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($travelled - $run_x)}]
    }
    set name clkbuf_partition_$branch_count
    incr branch_count
    set buffer [odb::dbInst_create $block $branch_master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set net $out
  }
  return $net
}

# Run the trunk from the clock port to the root, then one chain to each partition
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set root_net [lay_chain $clock_net $port_x $port_y $root_x $root_y]
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set branch_net [lay_chain $root_net $root_x $root_y $x [expr {$y - 2000}]]
  $iterm connect $branch_net
}
puts "cts $level: partition branch of $branch_count buffers, root at [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}] um"

# Measure the mean register latency of the top at the slow corner, in ps
# The slow corner sets the later of the two arrivals that OpenSTA keeps for each pin.
set register_clock_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    lappend register_clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  }
}
proc register_mean {} {
  global register_clock_pins
  set sum 0.0
  foreach pin $register_clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $register_clock_pins]}]
}

# Measure the same at the fast corner, which sets the earlier arrival
proc register_mean_fast {} {
  global register_clock_pins
  set sum 0.0
  foreach pin $register_clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / [llength $register_clock_pins]}]
}

# Balance the partitions' registers against the top's
# A partition's registers see the clock at its pin plus its own latency. The top's tree and the
# partition branch scale differently between the corners (balanced at the slow corner alone, the
# partitions were 67 ps late at the fast one), so each offset is the mean of the two corners'. Where a partition is late,
# delay buffers go in front of every root of the top's own tree; then each partition that is early
# gets delay buffers in front of its pin. A delay buffer adds about 28 ps at the slow corner, so the
# counts are rounded down, and the loop stops once every partition is within 15 ps of the top's mean.
set_propagated_clock [all_clocks]
set delay_master BUFx4_ASAP7_75t_L
set delay_step 28.0
set delay_count 0
set trunk_input clkbuf_partition_0/A
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set registers [register_mean]
  set offsets {}
  set registers_fast [register_mean_fast]
  foreach iterm $macro_pins {
    set name [[$iterm getInst] getName]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set arrival_fast [get_property [get_pins $name/clk] arrival_min_rise]
    set slow_offset [expr {$registers - $arrival - [dict get $internal_latency $name]}]
    set fast_offset [expr {$registers_fast - $arrival_fast - [dict get $internal_latency_fast $name]}]
    dict set offsets $name [expr {($slow_offset + $fast_offset) / 2}]
  }
  set text [join [lmap {name offset} $offsets {format "%s %+.1f" $name $offset}] ", "]
  puts [format "cts $level: round %d, top registers at %.1f ps, partitions early by %s" $round $registers $text]
  set low [tcl::mathfunc::min {*}[dict values $offsets]]
  set high [tcl::mathfunc::max {*}[dict values $offsets]]
  if {$high - $low > 400} {
    error "the partitions differ by [format %.1f [expr {$high - $low}]] ps among themselves, which points to stale views"
  }
  if {$low >= -15 && $high <= 15} {
    break
  }

  # Delay the top's own tree where a partition is late
  # Each insertion goes right in front of the tree's roots, so the buffers form a chain.
  if {$low < -15} {
    set roots {}
    foreach iterm [$clock_net getITerms] {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ne $trunk_input} {
        lappend roots $pin
      }
    }
    set stages [expr {max(1, int(ceil((-$low - 15.0) / $delay_step)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins $roots] \
        -buffer_name clkdelay_top_$delay_count -net_name clkdelay_top_${delay_count}_net
      incr delay_count
    }
    continue
  }

  # Delay each early partition at its pin
  # Each insertion goes right in front of the pin, so the buffers form a chain.
  dict for {name offset} $offsets {
    if {$offset <= 15} {
      continue
    }
    set stages [expr {max(1, int(floor($offset / $delay_step)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins $name/clk] \
        -buffer_name clkdelay_${name}_$delay_count -net_name clkdelay_${name}_${delay_count}_net
      incr delay_count
    }
  }
}
puts "cts $level: $delay_count delay buffers inserted to balance the levels"

# Balance the APB clock's registers against the core clock's
# Shift drives clk and pclk from one tester source. pclk's tree is small, and its registers saw the
# clock about 600 ps (slow corner) ahead of the core registers, which wait for the partitions; every
# shift path from a pclk register into a clk register, the chain links and the synchronizers' data
# pins alike, then missed hold by up to 526 ps. Delay buffers in front of pclk's tree bring its
# registers to the clk registers' mean, by the same rule as the partitions above. In the functional
# mode the two clocks are asynchronous and their crossings are bounded without clock latency, and the
# APB budgets count from pclk's own mean arrival, so the delay costs nothing there.
proc clock_register_means {clock_name} {
  global register_clock_pins
  set sum 0.0
  set sum_fast 0.0
  set count 0
  foreach pin $register_clock_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set sum_fast [expr {$sum_fast + [get_property $pin arrival_min_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no register is clocked by $clock_name alone"
  }
  return [list [expr {$sum / $count}] [expr {$sum_fast / $count}] $count]
}
set apb_clock_net [[$block findBTerm pclk] getNet]
set apb_roots {}
foreach iterm [$apb_clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend apb_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set apb_delay_count 0
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  lassign [clock_register_means clk] core_slow core_fast core_count
  lassign [clock_register_means pclk] apb_slow apb_fast apb_count
  set offset [expr {(($core_slow - $apb_slow) + ($core_fast - $apb_fast)) / 2}]
  puts [format "cts $level: round %d, %d clk registers at %.1f / %.1f ps, %d pclk registers at %.1f / %.1f ps (slow / fast), pclk early by %+.1f ps" \
    $round $core_count $core_slow $core_fast $apb_count $apb_slow $apb_fast $offset]
  if {$offset <= 15} {
    break
  }
  set stages [expr {max(1, int(floor($offset / $delay_step)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins $apb_roots] \
      -buffer_name clkdelay_pclk_$apb_delay_count -net_name clkdelay_pclk_${apb_delay_count}_net
    incr apb_delay_count
  }
}
if {$offset < -15} {
  error [format "pclk's registers are late by %.1f ps after the delay buffers" [expr {-$offset}]]
}
puts "cts $level: $apb_delay_count delay buffers in front of pclk's tree"

# Buffer the partitions' scan outputs along their way to the west edge
# Placement keeps every link between a port and a partition pin unbuffered, and repair does not
# buffer a net that a partition drives. A chain's end crosses the spine to the west edge, up to
# 450 um, so it gets a buffer every 60 um here.
set signal_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  $net setDoNotTouch 0
  lassign [$driver getAvgXY] found x0 y0
  lassign [$bterm getFirstPinLocation] found x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / 60000.0)))}]
  $bterm disconnect
  set from $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set travelled [expr {$fraction * $length}]
    set run_y [expr {abs($y1 - $y0)}]
    if {$travelled <= $run_y} {
      set x $x0
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * $travelled}]
    } else {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * ($travelled - $run_y)}]
      set y $y1
    }
    set name scan_out_buffer_$scan_buffers
    incr scan_buffers
    set buffer [odb::dbInst_create $block $signal_master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set to [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    set from $to
  }
  $bterm connect $from
}
puts "cts $level: $scan_buffers buffers on the partitions' scan outputs"
