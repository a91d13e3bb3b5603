# Top setup repair with margin

source flow/common.tcl

puts "cts_top $level: reading $build_dir/4_cts.odb"
load_design $build_dir/4_cts.odb
set report_dir $build_dir/reports

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report timing at both corners
proc report_slack {stage path} {
  global corners level
  set stream [open $path a]
  foreach corner $corners {
    set line [format "%s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    puts $stream $line
    puts "cts_top $level: $line"
  }
  close $stream
}
set timing_report $report_dir/cts_top_timing.rpt
file delete $timing_report
report_slack "before" $timing_report

# Upsize the drivers of long leaf nets
# The tree builder's clusters of 24 registers spread up to 160 um at the top, whose cells sit at a
# density of 0.35. Routed, such leaves on BUFx8 reached 92.4 ps of clock slew at TT against 60 ps, and
# the crossbar's were the latest registers of the whole design. Each leaf wider than 60 um gets the
# tree's strongest buffer.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![string match BUFx*_ASAP7_75t_L [[$driver getMaster] getName]]} {
    continue
  }
  set box [$net getTermBBox]
  set width [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
  if {$width > 60 && [[$driver getMaster] getName] ne [$leaf_master getName]} {
    $driver swapMaster $leaf_master
    incr upsized
  }
}
puts "cts_top $level: $upsized leaf drivers upsized to [$leaf_master getName]"
estimate_parasitics -placement
report_slack "leaves upsized" $timing_report

# Give each tie load a tie cell of its own
# Synthesis maps every constant to one tie cell (hilomap -singleton). At the top, one TIEHIx1 drove
# 11 pins over 414 um, among them the D and SETN pins of both reset synchronizers, and sign-off read
# 1.11 ns of slew there at every corner (flow commit 6905fd5). repair_design leaves tie nets alone.
foreach {cell port} {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# Strengthen the return links' port buffers
# A return-link input is buffered at its pin on the south edge and crosses the 85 um spine to the
# slice's pin. Flat timing at flow commit 6905fd5 read -31.1 ps of setup on ret1_data[51] into
# u_slice1/u_writer/beat_data[51]_reg: the port buffer, a BUFx2, drove 22.8 fF with 116 ps of slew,
# and the slice's two hold delay cells behind the pin, whose delay follows their input slew, took
# 171 and 129 ps where the slice alone, driven by a BUFx2 without wire, reads less. The top's own
# timing reads a partition view, which does not show it.
set port_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set strengthened 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match ret* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]]} {
      $inst swapMaster $port_buffer_master
      incr strengthened
    }
  }
}
puts "cts_top $level: $strengthened return-link port buffers strengthened to [$port_buffer_master getName]"
estimate_parasitics -placement

# Buffer long wires
# The top's own timing sees a partition's input pin without a slew limit, so repair passes over a
# long net into a partition. slice_alloc_tag[2] reached u_slice3 over 117.7 fF with 1.44 ns of slew
# in flat timing. No wire at the top runs longer than 150 um unbuffered, about 60 ps of wire delay
# at the platform's average resistance.
# The clock nets are held while it runs: at flow commit 546843b it put two BUFx16f buffers
# (wire15657, wire15658) on clock nets, and registers behind them saw up to 118 ps of clock slew at
# the typical corner against sign-off's 60 ps, beyond what the leaf drivers' threshold swaps reach.
# The scan enable and scan mode nets are held at 0 by case analysis, which keeps repair_design off
# them; at flow commit 6905fd5 sign-off read 0.44 ns of slew at the SS corner on the inputs of the
# scan enable tree (scan_en_tree_0_108/A and 44 more), so the case is lifted while it runs. The slew
# and capacitance are repaired with 15% margin, since the routed wires detour beyond the placement
# estimate: 55 crossbar pins reached up to 0.39 ns against 0.32 after the repair's reroute.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_design -max_wire_length 150 -slew_margin 15 -cap_margin 10
set_case_analysis 0 $test_ports
foreach net $clock_nets {
  $net setDoNotTouch 0
}
puts "cts_top $level: [llength $clock_nets] clock nets held while long wires were buffered"
report_slack "long wires buffered" $timing_report

# Repair setup with margin for the routes
# The top is not repaired after the tree. Its crossbar met setup by 2.7 ps on placement parasitics,
# read -34.7 ps on the global routes and -102.2 ps extracted, where its select gates drive long
# detoured wires across the spine. Those paths are sized now with 50 ps to spare, and hold is
# repaired again behind them.
repair_timing -setup -setup_margin 50 -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_connect

# Report the result
estimate_parasitics -placement
report_slack "repaired with margin" $timing_report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1 >> $timing_report
}

puts "cts_top $level: writing $build_dir/4_cts.odb"
write_db $build_dir/4_cts.odb
