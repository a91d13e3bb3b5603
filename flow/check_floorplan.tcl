# Floorplan and scan checks

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set placed_db $build_dir/3_place.odb
set floorplan_db $build_dir/1_floorplan.odb
foreach path [list $placed_db $floorplan_db] {
  if {![file exists $path]} {
    puts "check_floorplan $level: $path is missing"
    exit 1
  }
}

# Targets
set halo 2.0
set min_row 14.0
set target_utilization 53.0
set utilization_tolerance 1.5
set max_placed_utilization 62.0
set max_channel 12.0
set min_spine 85.0
set eco_height 140.0
set aspect_range {1.8 2.3}
set flush_tolerance 0.3
set sync_first_stage {stage1(_inverted)?_reg$}
array set cut_spacing {V6 0.045 V7 0.045 V8 0.057}
switch $level {
  pa_slice {
    set macro_master fakeram_256x128
    set macro_count 4
    set chain_count 2
    set top_layer M6
  }
  pa_reorder {
    set macro_master fakeram_256x64
    set macro_count 2
    set chain_count 2
    set top_layer M6
  }
  germander_pa {
    set macro_master {}
    set macro_count 5
    set chain_count 10
    set top_layer M7
  }
  default {
    puts "check_floorplan: unknown level $level"
    exit 1
  }
}

# Read a database of its own
proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc fail {check message} {
  lappend ::failures "$check: $message"
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Corners of a box as a list
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc is_port {object} {
  return [string match *dbBTerm $object]
}

# Find the macros, west to east
proc macros {block} {
  set keyed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keyed [list $inst [[$inst getBBox] xMin] [$inst getName]]
    }
  }
  set found {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend found [lindex $item 0]
  }
  return $found
}

# Find the first pin box of a port
proc port_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return {}
}

# Name the edge that a pin box touches
proc edge_of {block box} {
  set die [$block getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

# Area of standard cells and of the rows less hard blockages, in um2
proc utilization {block} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
  }
  set free_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set free_area [expr {$free_area + [$row_box dx] * [$row_box dy] / 1.0e6}]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      set box [$blockage getBBox]
      set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
      set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free_area [expr {$free_area - $dx * $dy / 1.0e6}]
      }
    }
  }
  if {$free_area <= 0} {
    return 100.0
  }
  return [expr {100.0 * $cell_area / $free_area}]
}

# Utilization at the floorplan and after placement
proc check_utilization {placed floorplan} {
  global level target_utilization utilization_tolerance max_placed_utilization
  if {$level eq "germander_pa"} {
    return
  }
  set at_floorplan [utilization $floorplan]
  set at_place [utilization $placed]
  puts [format "utilization: %.1f%% at the floorplan, %.1f%% placed" $at_floorplan $at_place]
  if {abs($at_floorplan - $target_utilization) > $utilization_tolerance} {
    fail utilization [format "%.1f%% at the floorplan, target %.1f%%" $at_floorplan $target_utilization]
  }
  if {$at_place > $max_placed_utilization} {
    fail utilization [format "%.1f%% placed, limit %.1f%%" $at_place $max_placed_utilization]
  }
}

# Macros: count, fixed, orientation, flush with their edges
proc check_macros {block} {
  global level macro_master macro_count flush_tolerance max_channel min_spine aspect_range
  set core [$block getCoreArea]
  set found [macros $block]
  if {[llength $found] != $macro_count} {
    fail macros "[llength $found] macros, expected $macro_count"
    return
  }
  foreach inst $found {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {$macro_master ne {} && [[$inst getMaster] getName] ne $macro_master} {
      fail macros "[$inst getName] is a [[$inst getMaster] getName]"
    }
  }
  set tolerance [expr {int($flush_tolerance * 1000)}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  switch $level {
    pa_slice {
      foreach inst $found {
        set box [$inst getBBox]
        if {[$box xMin] < $middle} {
          set orient MY
          set gap [expr {[$box xMin] - [$core xMin]}]
        } else {
          set orient R0
          set gap [expr {[$core xMax] - [$box xMax]}]
        }
        if {[$inst getOrient] ne $orient} {
          fail macros "[$inst getName] is [$inst getOrient], expected $orient so that its pins face the logic"
        }
        if {$gap > $tolerance} {
          fail macros "[$inst getName] stands [um $gap] um off its edge"
        }
      }
    }
    pa_reorder {
      # both banks stacked in the north-west corner, pins facing east
      set top_edge [$core yMax]
      foreach inst [lsort -decreasing -command {apply {{a b} {
          expr {[[$a getBBox] yMax] - [[$b getBBox] yMax]}}}} $found] {
        set box [$inst getBBox]
        if {[$inst getOrient] ne "MY"} {
          fail macros "[$inst getName] is [$inst getOrient], expected MY so that its pins face the logic"
        }
        if {$top_edge - [$box yMax] > $tolerance || [$box xMin] - [$core xMin] > $tolerance} {
          fail macros "[$inst getName] is not stacked in the north-west corner"
        }
        set top_edge [$box yMin]
      }
    }
    germander_pa {
      set order {}
      foreach inst $found {
        lappend order [$inst getName]
        if {[$inst getOrient] ne "R0"} {
          fail macros "[$inst getName] is [$inst getOrient], expected R0"
        }
      }
      if {$order ne {u_reorder u_slice0 u_slice1 u_slice2 u_slice3}} {
        fail macros "partitions stand in the order $order"
      }
      set row_y [[[lindex $found 0] getBBox] yMin]
      foreach inst $found {
        if {[[$inst getBBox] yMin] != $row_y} {
          fail macros "[$inst getName] is out of the partition row"
        }
      }
      if {[[[lindex $found 0] getBBox] xMin] - [$core xMin] > $tolerance} {
        fail macros "u_reorder is not at the west end of the core"
      }
      foreach west [lrange $found 0 end-1] east [lrange $found 1 end] {
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {$channel <= 0 || $channel > $max_channel} {
          fail macros [format "channel of %.3f um between %s and %s" $channel [$west getName] [$east getName]]
        }
      }
      set spine [um [expr {$row_y - [$core yMin]}]]
      if {$spine < $min_spine} {
        fail macros [format "spine of %.2f um, at least %.1f needed" $spine $min_spine]
      }
      set die [$block getDieArea]
      set aspect [expr {double([$die dx]) / [$die dy]}]
      if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
        fail macros [format "die aspect %.2f" $aspect]
      }
    }
  }
}

# Pins: sides, spans between the banks, alignment with the partitions, layers
proc check_pins {block} {
  global level halo top_layer eco_height
  set tech [[$block getDataBase] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set found [macros $block]
  set by_layer {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [port_box $bterm]
    if {$box eq {}} {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        fail pins "$name is not placed"
      }
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      fail pins "$name is on [$layer getName], above $top_layer"
    }
    dict lappend by_layer [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    set edge [edge_of $block $box]
    switch $level {
      pa_slice {
        set expected [expr {[string match setup_* $name] ? "north" : "south"}]
        set low [expr {[[[lindex $found 1] getBBox] xMax] + int($halo * 1000)}]
        set high [expr {[[[lindex $found 2] getBBox] xMin] - int($halo * 1000)}]
        if {[$box xMin] < $low || [$box xMax] > $high} {
          fail pins "$name lies outside the span between the bank columns"
        }
      }
      pa_reorder {
        set expected [expr {[string match desc_* $name] ? "west" : "south"}]
      }
      germander_pa {
        if {[regexp {^(ret|setup)([0-3])_(.*)$} $name -> link slice rest]} {
          set expected [expr {$link eq "ret" ? "south" : "north"}]
          set inst [$block findInst u_slice$slice]
          set partner "${link}_$rest"
        } elseif {[string match desc_* $name]} {
          set expected west
          set inst [$block findInst u_reorder]
          set partner $name
        } else {
          set expected west
          set inst NULL
        }
        if {$inst ne "NULL"} {
          set mterm [[$inst getMaster] findMTerm $partner]
          if {$mterm eq "NULL"} {
            fail pins "$name has no partner pin $partner on [$inst getName]"
          } else {
            set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            lassign [$inst getOrigin] origin_x origin_y
            if {$expected eq "west"} {
              set offset [expr {[$box yMin] + [$box yMax] - 2 * $origin_y - [$pin_box yMin] - [$pin_box yMax]}]
            } else {
              set offset [expr {[$box xMin] + [$box xMax] - 2 * $origin_x - [$pin_box xMin] - [$pin_box xMax]}]
            }
            if {$offset != 0 || [[$pin_box getTechLayer] getName] ne [$layer getName]} {
              fail pins "$name is not in line with [$inst getName]/$partner"
            }
          }
        }
        if {$edge eq "east" && [um [$box yMin]] < $eco_height} {
          fail pins "$name takes the lower ${eco_height} um of the east edge"
        }
      }
    }
    if {$edge ne $expected} {
      fail pins "$name is on the $edge edge, expected $expected"
    }
  }

  # Check spacing of pins that share a layer
  dict for {layer_name boxes} $by_layer {
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set sorted [lsort -integer -index 0 $boxes]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      lassign [lindex $sorted [expr {$index - 1}]] ax0 ay0 ax1 ay1 a_name
      for {set next $index} {$next < [llength $sorted]} {incr next} {
        lassign [lindex $sorted $next] bx0 by0 bx1 by1 b_name
        if {$bx0 >= $ax1 + $spacing} {
          break
        }
        if {$by0 < $ay1 + $spacing && $ay0 < $by1 + $spacing} {
          fail pins "$a_name and $b_name are closer than the $layer_name spacing"
        }
      }
    }
  }
}

# Keep-outs: halos, short rows, the top's blocked band and the open ECO corner
proc check_keepouts {block} {
  global level halo min_row eco_height
  set margin [expr {int($halo * 1000) - 1}]
  set found [macros $block]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [$blockage getBBox]
    }
  }

  # No cell within a macro's halo
  set zones {}
  foreach inst $found {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$inst getName]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1 macro
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail keepouts "[$inst getName] lies within the halo of $macro"
      }
    }
  }

  # Rows too short for a tap are blocked
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box dx] >= int($min_row * 1000)} {
      continue
    }
    set covered 0
    foreach box $blockages {
      if {[$box xMin] <= [$row_box xMin] && [$box xMax] >= [$row_box xMax]
          && [$box yMin] <= [$row_box yMin] && [$box yMax] >= [$row_box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail keepouts "row [$row getName] at [box_text $row_box] is shorter than $min_row um and not blocked"
    }
  }

  if {$level ne "germander_pa" || [llength $found] != 5} {
    return
  }

  # Channels are blocked, and no top cell stands in the partition band west of the ECO bay
  set core [$block getCoreArea]
  set row_y [[[lindex $found 0] getBBox] yMin]
  set row_east [[[lindex $found end] getBBox] xMax]
  foreach west [lrange $found 0 end-1] east [lrange $found 1 end] {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set covered 0
    foreach box $blockages {
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $row_y && [$box yMax] >= [$core yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail keepouts "channel east of [$west getName] is not blocked"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $row_y && $x < $row_east} {
      fail keepouts "[$inst getName] stands in the partition row"
    }
  }

  # The ECO corner holds no macro, blockage or pin
  set die [$block getDieArea]
  set eco [list $row_east [$die yMin] [$die xMax] [expr {int($eco_height * 1000)}]]
  foreach inst $found {
    if {[overlaps [corners [$inst getBBox]] $eco]} {
      fail keepouts "[$inst getName] reaches into the ECO corner"
    }
  }
  foreach box $blockages {
    if {[overlaps [corners $box] $eco]} {
      fail keepouts "a blockage at [box_text $box] reaches into the ECO corner"
    }
  }
  foreach bterm [$block getBTerms] {
    set box [port_box $bterm]
    if {[$bterm getSigType] ni {POWER GROUND} && $box ne {} && [overlaps [corners $box] $eco]} {
      fail keepouts "pin [$bterm getName] lies in the ECO corner"
    }
  }
}

# Routing layers, supply pins and the top's via cuts
proc check_routing {block} {
  global level top_layer cut_spacing
  set tech [[$block getDataBase] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  if {[$block getMaxRoutingLayer] != $top_level} {
    fail routing "signals may route up to layer [$block getMaxRoutingLayer], expected $top_layer"
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      fail routing "$net_name has no grid"
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          dict set layers [[$sbox getTechLayer] getName] 1
        }
      }
    }
    set layers [lsort [dict keys $layers]]
    if {$level eq "germander_pa"} {
      foreach needed {M7 M8 M9} {
        if {$needed ni $layers} {
          fail routing "$net_name has no $needed straps"
        }
      }
    } else {
      foreach layer_name $layers {
        if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level} {
          fail routing "$net_name has wires on $layer_name"
        }
      }
      set bterm [$block findBTerm $net_name]
      if {$bterm eq "NULL"} {
        fail routing "$net_name has no supply pins"
      } else {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} {
              fail routing "$net_name has a pin on [[$box getTechLayer] getName], expected M6"
            }
          }
        }
      }
    }
  }

  # Cut spacing inside the grid's via arrays
  foreach via [$block getVias] {
    set cuts {}
    foreach box [$via getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {[info exists cut_spacing($layer_name)]} {
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set cut_layer $layer_name
      }
    }
    if {[llength $cuts] < 2} {
      continue
    }
    set limit [expr {$cut_spacing($cut_layer) * 1000}]
    set closest {}
    foreach a $cuts {
      foreach b $cuts {
        if {$a eq $b} {
          continue
        }
        set gap_x [expr {max(0, max([lindex $b 0] - [lindex $a 2], [lindex $a 0] - [lindex $b 2]))}]
        set gap_y [expr {max(0, max([lindex $b 1] - [lindex $a 3], [lindex $a 1] - [lindex $b 3]))}]
        set gap [expr {sqrt($gap_x * $gap_x + $gap_y * $gap_y)}]
        if {$closest eq {} || $gap < $closest} {
          set closest $gap
        }
      }
    }
    if {$closest < $limit - 0.5} {
      fail routing [format "via %s has %s cuts %.0f nm apart, the deck wants %.0f" [$via getName] $cut_layer $closest $limit]
    }
  }
}

# Follow a net through buffers and inverters to the pins that end there
proc reach {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend stops $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend stops $bterm
      }
    }
  }
  return $stops
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  return [$bterm getNet]
}

# Scan: every scan flop in exactly one chain, chains between their ports, scan enable reaches every flop
proc check_chains {block} {
  global level chain_count sync_first_stage
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getId] $inst
    }
  }
  if {[dict size $scan_flops] == 0} {
    fail chains "no scan flops"
    return
  }

  # Scan enable
  set enable [port_net $block scan_en]
  if {$enable eq "NULL"} {
    fail chains "scan_en drives nothing"
    return
  }
  set enabled {}
  foreach iterm [reach $enable] {
    if {![is_port $iterm] && [[$iterm getMTerm] getName] eq "SE"} {
      dict set enabled [[$iterm getInst] getId] 1
    }
  }
  dict for {id inst} $scan_flops {
    if {![dict exists $enabled $id]} {
      fail chains "scan_en does not reach [$inst getName]/SE"
    }
  }

  # Walk each chain from its scan input
  set in_chain {}
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [port_net $block "scan_in\[$chain\]"]
    if {$net eq "NULL"} {
      fail chains "scan_in\[$chain\] is missing or drives nothing"
      continue
    }
    set length 0
    set last {}
    set end {}
    while {1} {
      set next {}
      foreach stop [reach $net] {
        if {[is_port $stop]} {
          if {[string match scan_out* [$stop getName]]} {
            lappend next $stop
          }
        } elseif {[[$stop getMTerm] getName] eq "SI" || [[[$stop getInst] getMaster] isBlock]} {
          if {[[$stop getMTerm] getName] eq "SI" || [string match scan_in* [[$stop getMTerm] getName]]} {
            lappend next $stop
          }
        }
      }
      if {[llength $next] != 1} {
        fail chains "chain $chain splits or stops after $length flops ([llength $next] next pins)"
        break
      }
      set stop [lindex $next 0]
      if {[is_port $stop] || [[[$stop getInst] getMaster] isBlock]} {
        set end $stop
        break
      }
      set inst [$stop getInst]
      if {[dict exists $in_chain [$inst getId]]} {
        fail chains "[$inst getName] is in chain $chain and chain [dict get $in_chain [$inst getId]]"
        break
      }
      dict set in_chain [$inst getId] $chain
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    if {$end eq {}} {
      continue
    }
    if {$last ne {} && [regexp -- $sync_first_stage [$last getName]]} {
      fail chains "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$level eq "germander_pa"} {
      set partition [lindex {u_reorder u_slice0 u_slice1 u_slice2 u_slice3} [expr {$chain / 2}]]
      set pin "scan_in\[[expr {$chain % 2}]\]"
      if {[is_port $end] || [[$end getInst] getName] ne $partition || [[$end getMTerm] getName] ne $pin} {
        fail chains "chain $chain does not enter $partition/$pin"
      } else {
        set out_net [[[$end getInst] findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
        set outputs {}
        if {$out_net ne "NULL"} {
          foreach stop [reach $out_net] {
            if {[is_port $stop]} {
              lappend outputs [$stop getName]
            }
          }
        }
        if {$outputs ne [list "scan_out\[$chain\]"]} {
          fail chains "$partition/scan_out\[[expr {$chain % 2}]\] reaches '$outputs', expected scan_out\[$chain\]"
        }
      }
    } elseif {![is_port $end] || [$end getName] ne "scan_out\[$chain\]"} {
      fail chains "chain $chain does not end at scan_out\[$chain\]"
    }
  }
  puts "chains: lengths $lengths"

  dict for {id inst} $scan_flops {
    if {![dict exists $in_chain $id]} {
      fail chains "[$inst getName] is in no chain"
    }
  }

  # Partition chains are balanced within a tenth
  if {$level ne "germander_pa" && [llength $lengths] == $chain_count} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > 1.1 * $shortest} {
      fail chains "chain lengths $lengths differ by more than a tenth"
    }
  }
}

proc run_checks {placed floorplan} {
  set ::failures {}
  check_utilization $placed $floorplan
  check_macros $placed
  check_pins $placed
  check_keepouts $placed
  check_routing $placed
  check_chains $placed
  return $::failures
}

# Spoil a fresh copy of the placed design in one way
proc inject {block fault} {
  global level
  set found [macros $block]
  switch $fault {
    macros {
      set inst [lindex $found 0]
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setOrient [expr {[$inst getOrient] eq "MX" ? "R0" : "MX"}]
      $inst setPlacementStatus $status
    }
    pins {
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [port_box $bterm] ne {}} {
          set bpin [lindex [$bterm getBPins] 0]
          set box [port_box $bterm]
          set layer [$box getTechLayer]
          set die [$block getDieArea]
          set width [expr {[$box xMax] - [$box xMin]}]
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] 1000 [$die xMax] [expr {1000 + $width}]
          break
        }
      }
    }
    keepouts {
      set macro [[lindex $found 0] getBBox]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
          $inst setLocation [expr {[$macro xMax] + 200}] [$macro yMin]
          break
        }
      }
    }
    utilization {
      set rows [$block getRows]
      foreach row [lrange $rows 0 [expr {[llength $rows] / 3}]] {
        odb::dbRow_destroy $row
      }
    }
    routing {
      $block setMaxRoutingLayer [expr {[$block getMaxRoutingLayer] + 1}]
    }
    chains {
      foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          [$inst findITerm SI] disconnect
          break
        }
      }
    }
  }
}

if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne "0"} {
  # Each spoiled copy must fail in the check that the fault belongs to
  set floorplan [load $floorplan_db]
  set missed 0
  foreach fault {macros pins keepouts utilization routing chains} {
    if {$level eq "germander_pa" && $fault eq "utilization"} {
      continue
    }
    set placed [load $placed_db]
    inject $placed $fault
    set found [lsearch -all -inline [run_checks $placed $floorplan] "$fault: *"]
    if {[llength $found] == 0} {
      puts "check_floorplan $level: fault in $fault was not caught"
      incr missed
    } else {
      puts "check_floorplan $level: fault in $fault caught: [lindex $found 0]"
    }
  }
  if {$missed > 0} {
    exit 1
  }
  puts "check_floorplan $level: every fault caught"
  exit 0
}

puts "check_floorplan $level: reading $placed_db and $floorplan_db"
set failures [run_checks [load $placed_db] [load $floorplan_db]]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_floorplan $level: [llength $failures] failures"
  exit 1
}
puts "check_floorplan $level: pass"
