# Top clock leaves, tie cells, return-link port buffers and long wires on the built tree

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

# Centre the drivers of wide leaves
# clock_tree_synthesis -repair_clock_nets (flow/cts.tcl, shared with the partitions) buffers a long
# leaf net by a wire buffer in series with the leaf driver, placed where the wire crosses its length
# limit rather than among the registers. At flow commit d032aea two BUFx16f wire buffers drove
# registers 145 um away: wire15657 at x = 277 um drove six registers from 282 to 423 um, and wire15658
# at 154.6 um drove seven from 8.7 to 150.4 um. Sign-off read 116.3 ps of clock slew at the typical
# corner at the far ends (u_crossbar/vertex_valid[3]_inverted_reg; at most 60), and
# u_core_reset.stretch_count[2]_inverted_reg, at 8.7 um, was the latest register of the top (708.3
# ps at the slow corner against a mean of 624.2), which took the core skew across the hierarchy to
# 135.7 ps. The tree builder's clusters also spread up to 147 um at the top, where the request
# network's and the links' registers lie thinly along the spine, and such leaves reached 83.2 ps on
# BUFx12f (clkbuf_leaf_38_clk_regs, 132 um wide). The far end's slew grows with the square of its
# distance from the driver, so a driver whose registers span more than 90 um is moved to the centre
# of their bounding box, which halves the longest run where the driver sat at one end; its own input
# wire grows by as much as the run shrinks. Copies of the driver for groups of the registers, fed
# from the driver's input net, were tried first: their input wires, up to 190 um on the leaf nets,
# took the latest register from 782.9 to 803.6 ps on placement parasitics.
set block [ord::get_db_block]
proc centre_leaves {} {
  global level
  set block [ord::get_db_block]
  set centred 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    set xs {}
    set ys {}
    set dummies {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isSequential]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$driver eq "" || [llength $xs] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]

    # A driver left far from compact registers is moved too
    # After d60720d's first build clkbuf_leaf_38_clk_regs sat 100 um east of its five registers, beside
    # the wire buffer that it had fed, and read 104 ps of clock slew at the slow corner.
    lassign [$driver getLocation] old_x old_y
    set farthest [tcl::mathfunc::max [expr {abs($x_min - $old_x)}] [expr {abs($x_max - $old_x)}]]
    set farthest [expr {$farthest + [tcl::mathfunc::max [expr {abs($y_min - $old_y)}] [expr {abs($y_max - $old_y)}]]}]
    if {$x_max - $x_min + $y_max - $y_min <= 90000 && ($farthest <= 60000 || $others > 0)} {
      continue
    }
    set new_x [expr {($x_min + $x_max) / 2}]
    set new_y [expr {($y_min + $y_max) / 2}]
    if {abs($new_x - $old_x) + abs($new_y - $old_y) < 1000} {
      continue
    }
    $driver setLocation $new_x $new_y

    # Take the tree builder's dummy loads along, so that their wires stay short
    foreach dummy $dummies {
      $dummy setLocation $new_x $new_y
    }
    puts [format "cts_top %s: %s moved from (%.1f, %.1f) to (%.1f, %.1f), the centre of registers %.1f by %.1f um" \
      $level [$driver getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$new_x / 1000.0}] \
      [expr {$new_y / 1000.0}] [expr {($x_max - $x_min) / 1000.0}] [expr {($y_max - $y_min) / 1000.0}]]
    incr centred
  }
  return $centred
}
set centred [centre_leaves]
puts "cts_top $level: $centred drivers of wide leaves centred"

# Give each far wire buffer a feed of its own
# A wire buffer that the centring moved away from its leaf driver takes its input wire with it onto
# the leaf's net. At flow commit e6c4ae0 wire15657, moved from 277.0 to 352.9 um, put 137 um of wire
# on clknet_leaf_38_clk_regs, whose registers then read 93.9 ps of clock slew at the typical corner
# (at most 60), and its own registers, at the end of that loaded wire, held the latest register of
# the design (u_request_network/g_arbiter[2].u_arbiter.bank_valid_inverted_reg, 720.9 ps at the slow
# corner against a mean of 617.6). Such a wire buffer is now fed by a buffer of its own beside the
# leaf driver, on the leaf driver's input net, so that the leaf's net keeps only its registers and
# the far registers keep their number of stages.
proc clock_net_ends {net} {
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  return [list $driver $sinks]
}
set feed_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set fed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [clock_net_ends $net] driver_term sinks
  if {$driver_term eq "" || ![string match BUF* [[[$driver_term getInst] getMaster] getName]]} {
    continue
  }
  set leaf_driver [$driver_term getInst]
  set registers 0
  set far {}
  lassign [$leaf_driver getLocation] driver_x driver_y
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      incr registers
    } elseif {[string match wire* [$inst getName]]} {
      # Only the tree builder's wire buffers are fed; its delay buffers and leaf drivers keep their
      # place in the tree, which balances them.
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 40000} {
        lappend far $iterm
      }
    }
  }
  set input_net [[$leaf_driver findITerm A] getNet]
  if {$registers == 0 || [llength $far] == 0 || $input_net eq "NULL"} {
    continue
  }
  foreach iterm $far {
    set wire_buffer [$iterm getInst]
    set name feed_[$wire_buffer getName]
    set feed [odb::dbInst_create $block $feed_master $name]
    set feed_net [odb::dbNet_create $block ${name}_net]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $input_net
    [$feed findITerm Y] connect $feed_net
    $iterm disconnect
    $iterm connect $feed_net
    $feed setLocation $driver_x $driver_y
    $feed setPlacementStatus PLACED
    lassign [$wire_buffer getLocation] x y
    puts [format "cts_top %s: %s fed by %s beside %s, %.1f um away, from %s" $level \
      [$wire_buffer getName] $name [$leaf_driver getName] \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}] [$input_net getName]]
    incr fed
  }
}
puts "cts_top $level: $fed far wire buffers fed from their leaf driver's input net"

# Centre again the drivers that the feeds left with registers alone
# A leaf driver that fed a wire buffer was held in place while it drove one; after d60720d's first
# build clkbuf_leaf_38_clk_regs stayed 100 um east of its five registers and read 104 ps of clock
# slew at the slow corner.
set centred [centre_leaves]
puts "cts_top $level: $centred more drivers centred"

# Split the leaves that stay wide
# A centred leaf of 99 um (clknet_leaf_0 of u_crossbar/g_source[2]) still read 76 ps at the slow
# corner after d60720d's first build. clknet_leaf_31_clk_regs, centred, still read 81.0 ps of clock slew at the typical corner at flow
# commit e6c4ae0: its registers span 145 um, and half of that from the centre is too long. A leaf
# whose registers span more than 90 um after the centring is cut in two halves at the middle of
# its longer side; the leaf driver goes to the centre of one half and a copy of it, on the same input net, to
# the centre of the other. The copies of the earlier trial (groups of 45 or 60 um, record "Top clock
# leaves, long-wire margins and the clk-to-pclk shift hold") split nine leaves with twelve copies and
# loaded the input nets with their wires; only the few widest leaves are cut here, in two.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [clock_net_ends $net] driver_term sinks
  if {$driver_term eq "" || ![string match BUF* [[[$driver_term getInst] getMaster] getName]]} {
    continue
  }
  set leaf_driver [$driver_term getInst]
  set registers {}
  set others 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $x $y $iterm]
    } elseif {[string match clkload* [$inst getName]]} {
      # Keep the tree builder's dummy load, which drives nothing, on the driver's half
      continue
    } else {
      incr others
    }
  }
  set input_net [[$leaf_driver findITerm A] getNet]
  if {[llength $registers] < 4 || $others > 0 || $input_net eq "NULL"} {
    continue
  }
  set xs [lmap r $registers {lindex $r 0}]
  set ys [lmap r $registers {lindex $r 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 90000} {
    continue
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set coordinates [expr {$axis == 0 ? $xs : $ys}]
  set middle [expr {([tcl::mathfunc::min {*}$coordinates] + [tcl::mathfunc::max {*}$coordinates]) / 2}]
  set sorted [lsort -integer -index $axis $registers]
  set half 0
  foreach r $sorted {
    if {[lindex $r $axis] <= $middle} {
      incr half
    }
  }
  set name [$leaf_driver getName]_split
  set copy [odb::dbInst_create $block [$leaf_driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  foreach r [lrange $sorted $half end] {
    set iterm [lindex $r 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach {inst group} [list $leaf_driver [lrange $sorted 0 [expr {$half - 1}]] $copy [lrange $sorted $half end]] {
    set gx [lmap r $group {lindex $r 0}]
    set gy [lmap r $group {lindex $r 1}]
    set cx [expr {([tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gx]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$gy] + [tcl::mathfunc::max {*}$gy]) / 2}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    if {$inst eq $leaf_driver} {
      foreach iterm $sinks {
        if {[string match clkload* [[$iterm getInst] getName]]} {
          [$iterm getInst] setLocation $cx $cy
        }
      }
    }
  }
  puts [format "cts_top %s: %s split, registers %.1f by %.1f um, %d to it and %d to %s" $level \
    [$net getName] [expr {$width / 1000.0}] [expr {$height / 1000.0}] $half \
    [expr {[llength $sorted] - $half}] $name]
  incr split
}
puts "cts_top $level: $split wide leaves split in two"

# Upsize the drivers of long leaf nets
# Each leaf still wider than 60 um gets the tree's strongest buffer.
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
  # A driver that is already stronger (the tree builder's BUFx16f wire buffers, the feeds above) keeps
  # its cell; at flow commit e6c4ae0 this step took wire15657 down from BUFx16f to BUFx12f.
  if {$width > 60 && [lsearch -exact {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} [[$driver getMaster] getName]] < 0} {
    $driver swapMaster $leaf_master
    incr upsized
  }
}
puts "cts_top $level: $upsized leaf drivers upsized to [$leaf_master getName]"
estimate_parasitics -placement
report_slack "leaf drivers centred" $timing_report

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
# timing reads a partition view, which does not show it. Flat timing at flow commit d032aea still read
# -14.3 ps on ret3_data[24], with 119.8 ps of slew at the slice's pin. A BUFx6f halfway to the pin
# was tried on the tree stage: the top's own worst setup became +13.9 ps on ret3_data[8] into
# u_slice3, since the slice's view does not credit the sharper slew, and it was not kept.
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
# in flat timing.
# The clock nets are held while it runs, so that the leaves split above stay as they are.
# The scan enable and scan mode nets are held at 0 by case analysis, which keeps repair_design off
# them; at flow commit 6905fd5 sign-off read 0.44 ns of slew at the SS corner on the inputs of the
# scan enable tree (scan_en_tree_0_108/A and 44 more), so the case is lifted while it runs.
# The routed wires are slower than the placement estimate: at flow commit d032aea, with 150 um wires
# and 15% slew margin here, the extraction of the routed top read 240 pins over the 0.32 ns limit at
# the slow corner (up to 0.454 ns), most of them behind this step's BUFx3 repeaters on spine nets of
# 143 to 149 um (u_crossbar/place13786 and others) and behind NAND2x1 and NOR2x1 gates driving 50 to
# 78 um; the repair after routing then buffered 133 nets, and its reroute left 58 pins over. The
# wires are now cut at 120 um, and slew and capacitance repaired with 35% and 20% margin (cut at
# 100 um, 2,474 wires took 2,890 buffers).
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
# BUFx2 and BUFx3 are kept out of it: at flow commit e6c4ae0 the extraction of the routed top still
# read slew within 46 ps over the limit behind this step's BUFx3 repeaters on 105 to 108 um spine
# wires, and the repair after routing's BUFx2 wire buffers on 112 to 115 um took two pins to 0.455 and
# 0.521 ns.
set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
set_dont_use $weak_buffers
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_design -max_wire_length 120 -slew_margin 35 -cap_margin 20
set_case_analysis 0 $test_ports
unset_dont_use $weak_buffers
foreach net $clock_nets {
  $net setDoNotTouch 0
}
puts "cts_top $level: [llength $clock_nets] clock nets held while long wires were buffered"
report_slack "long wires buffered" $timing_report

puts "cts_top $level: writing $build_dir/4_cts.odb"
write_db $build_dir/4_cts.odb
