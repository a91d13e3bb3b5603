# Clock tree

source flow/common.tcl

puts "cts $level: reading $build_dir/3_place.odb"
load_design $build_dir/3_place.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Read constraints, failing on any name that matches nothing
proc read_constraints {} {
  global level
  utl::teeStringBegin
  read_sdc constraints/${level}_func.sdc
  set sdc_log [utl::teeStringEnd]
  if {[regexp {STA-\d+\] .*(not found|no valid objects)} $sdc_log]} {
    error "constraints/${level}_func.sdc names objects that the netlist does not have"
  }
}
read_constraints

# Take the macros' clock pins off the clock net
# The tree builder puts memories and partitions on a macro tree of their own, clocked well apart from
# the registers. The memories are hung on the register tree afterwards, and the top feeds its partitions
# by a branch of its own, balanced against their insertion delay.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts $level: [llength $macro_pins] macro clock pins taken off [$clock_net getName]"

# Build the tree from low-threshold buffers
# Clock wires are estimated on M5 (common settings). Low-threshold buffers keep the partitions'
# insertion delay short, which the top's tree has to match.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -balance_levels -repair_clock_nets

# Clock each memory from the root of the tree
# Each memory gets a buffer of its own beside its clock pin, fed by one buffer at the clock port, so
# that it sees the clock ahead of every register. The memories' inputs need 50 ps of hold at every corner,
# which no register of a gated branch, clocked some 45 ps ahead of the mean, would give them without
# a chain of hold buffers on every input. Their setup and the read path have several hundred
# picoseconds to spare.
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set memory_count 0
set memory_root_net {}
foreach iterm $macro_pins {
  if {![string match fakeram_* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }

  # Start the memories' branch with a buffer at the clock port, which keeps the port's load small
  if {$memory_root_net eq ""} {
    lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
    set root [odb::dbInst_create $block $memory_buffer clkbuf_memory_root]
    set memory_root_net [odb::dbNet_create $block clkbuf_memory_root_net]
    $memory_root_net setSigType CLOCK
    [$root findITerm A] connect $clock_net
    [$root findITerm Y] connect $memory_root_net
    $root setLocation $port_x $port_y
    $root setPlacementStatus PLACED
  }

  lassign [$iterm getAvgXY] found x y

  # Put the last buffer outside the memory's halo, level with its pin
  set memory_box [[$iterm getInst] getBBox]
  if {$x <= [$memory_box xMin] + 10} {
    set buffer_x [expr {[$memory_box xMin] - 3000}]
  } else {
    set buffer_x [expr {[$memory_box xMax] + 2500}]
  }

  # Repeat the branch every 60 um on its way from the port
  # Unbuffered, the 200 um to the slice's upper banks took 245 ps at the fast corner on the global
  # routes, against 83 ps estimated on M5, and the memories lost their hold margin.
  set from $memory_root_net
  set length [expr {abs($buffer_x - $port_x) + abs($y - $port_y)}]
  set stages [expr {max(1, int(ceil($length / 60000.0)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set travelled [expr {$fraction * $length}]
    set run_y [expr {abs($y - $port_y)}]
    if {$travelled <= $run_y} {
      set stage_x $port_x
      set stage_y [expr {$port_y + ($y >= $port_y ? 1 : -1) * $travelled}]
    } else {
      set stage_x [expr {$port_x + ($buffer_x >= $port_x ? 1 : -1) * ($travelled - $run_y)}]
      set stage_y $y
    }
    set name clkbuf_memory_${memory_count}_$stage
    set buffer [odb::dbInst_create $block $memory_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($stage_x)}] [expr {int($stage_y)}]
    $buffer setPlacementStatus PLACED
    set from $net
  }
  $iterm connect $from
  incr memory_count
  puts "cts $level: [[$iterm getInst] getName]/clk behind $stages buffers from [$memory_root_net getName]"
}

# Feed the partitions by a branch of their own
if {[llength $blocks] > 0} {
  source flow/cts_partitions.tcl
}

# Legalize the tree buffers
detailed_placement
global_connect

# Report the tree with the clocks propagated
# The constraints are read again, with the tree built, in the repair stage. OpenSTA does not take a
# second read of them in one session once drivers and loads are set.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_report $report_dir/cts_tree.rpt
file delete $tree_report
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1 >> $tree_report
  report_clock_skew -setup -scenes $corner -digits 1 >> $tree_report
}

puts "cts $level: writing $build_dir/4_1_cts_tree.odb"
write_db $build_dir/4_1_cts_tree.odb
