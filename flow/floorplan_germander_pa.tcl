# Top floorplan

source flow/common.tcl

# Read the netlist and constraints
puts "floorplan $level: reading $build_dir/synth.v"
load_design $build_dir/synth.v
utl::teeStringBegin
read_sdc constraints/${level}_func.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {STA-\d+\] .*(not found|no valid objects)} $sdc_log]} {
  error "constraints/${level}_func.sdc names objects that the netlist does not have"
}

# Find the partitions
set block [ord::get_db_block]
set partition_order {u_reorder u_slice0 u_slice1 u_slice2 u_slice3}
foreach name $partition_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partition $name is missing"
  }
  set width($name) [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set height($name) [expr {[[$inst getMaster] getHeight] / 1000.0}]
}

# Outline
# Partition corners stay on a 0.432 um grid in x and 8.64 um in y, so that their pins fall on the
# top's tracks of every layer. The spine's rows fill the 85.32 um under the partition row.
set margin_x 1.296
set margin_y 1.08
set spine_height 85.32
set channel 4.32
set east_bay 16.416
set row_y [expr {$margin_y + $spine_height}]
set core_width [expr {4 * $channel + $east_bay}]
set row_height 0.0
foreach name $partition_order {
  set core_width [expr {$core_width + $width($name)}]
  set row_height [expr {max($row_height, $height($name))}]
}
set core_height [expr {$spine_height + $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Set routing layers
# M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# Place the partitions in one row, reorder at the west end
set x $margin_x
foreach name $partition_order {
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
  set left($name) $x
  set x [expr {$x + $width($name) + $channel}]
}
set row_east [expr {$left(u_slice3) + $width(u_slice3)}]

# Place pins
# place_pin reports every pin that it moves onto a track, which is all of them here.
suppress_message PPL 70
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Place a top port on the die edge in line with a partition pin
proc place_port_at_pin {port inst_name pin_name edge} {
  global die_height die_width
  set inst [[ord::get_db_block] findInst $inst_name]
  set mterm [[$inst getMaster] findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "$inst_name has no pin $pin_name for $port"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set origin [$inst getOrigin]
  set x [expr {([lindex $origin 0] + ([$box xMin] + [$box xMax]) / 2) / 1000.0}]
  set y [expr {([lindex $origin 1] + ([$box yMin] + [$box yMax]) / 2) / 1000.0}]
  switch $edge {
    south { set location [list $x 0] }
    north { set location [list $x $die_height] }
    west { set location [list 0 $y] }
  }
  place_pin -pin_name $port -layer [[$box getTechLayer] getName] -location $location -force_to_die_boundary
}

# Place the return links south and the setup links north, in line with their slice's pins
set placed 0
for {set slice 0} {$slice < 4} {incr slice} {
  foreach port [port_names ret${slice}_*] {
    regsub "^ret$slice" $port ret pin
    place_port_at_pin $port u_slice$slice $pin south
    incr placed
  }
  foreach port [port_names setup${slice}_*] {
    regsub "^setup$slice" $port setup pin
    place_port_at_pin $port u_slice$slice $pin north
    incr placed
  }
}

# Place the descriptor link west, level with the reorder's pins
foreach port [port_names desc_*] {
  place_port_at_pin $port u_reorder $port west
  incr placed
}

# Place clocks, resets, scan and APB west, beside the spine's APB end
set west {}
foreach pattern {clk rst_n pclk presetn scan_* apb_*} {
  lappend west {*}[port_names $pattern]
}
set step [expr {($spine_height - 4.0) / [llength $west]}]
set index 0
foreach port $west {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set y [expr {$margin_y + 2.0 + ($index + 0.5) * $step}]
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
  incr placed
}
puts "placed $placed pins"
set unplaced [expr {[llength [get_ports *]] - $placed}]
if {$unplaced != 0} {
  error "$unplaced ports have no edge"
}

# Insert taps and end caps
set halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# Keep the top's cells in the spine
# The east bay stays open below 140 um, where the return link of cluster 3 will enter later.
# Above that its rows and taps are removed rather than blocked, as a blockage over taps fails
# the legality check.
set dbu 1000
set core [$block getCoreArea]
set row_east_dbu [expr {int(round($row_east * $dbu))}]
set eco_top [expr {int(140.0 * $dbu)}]
odb::dbBlockage_create $block [$core xMin] [expr {int(round($row_y * $dbu))}] $row_east_dbu [$core yMax]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && $x >= $row_east_dbu && $y >= $eco_top} {
    odb::dbInst_destroy $inst
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $row_east_dbu && [$box yMin] >= $eco_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed bay rows above 140 um"

# Block rows too short for a tap
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 14000} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr short_rows
  }
}
puts "blocked $short_rows rows shorter than 14 um"

# Swap flops for scan flops
source flow/scan_replace.tcl

puts "floorplan $level: writing $build_dir/1_floorplan.odb"
write_db $build_dir/1_floorplan.odb
