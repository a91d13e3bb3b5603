# Channels between the partitions and the spine under them

set check channels
source checks/common.tcl

# Set the limits, in um
set max_channel 12.0
set min_spine 85.0
set order {u_reorder u_slice0 u_slice1 u_slice2 u_slice3}

# Read the top's database
set path [setting GERMANDER_PA_DB $build/germander_pa/final.odb]
record "input $path"
progress "reading $path"
set block [read_block $path]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions, west to east
set keyed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keyed [list [[$inst getBBox] xMin] [$inst getName] $inst]
  }
}
set names {}
foreach item $keyed {
  lappend names [lindex $item 1]
}
if {[lsort $names] ne [lsort $order]} {
  stop "the top holds the macros [lsort $names], expected $order"
}

# Spoil the row by moving u_slice2 20 um east
if {$fault ne "0"} {
  set inst [$block findInst u_slice2]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 20 * $dbu}] $y
  progress "spoiling the row: u_slice2 moved 20 um east"
  set keyed [lmap item $keyed {
    list [[[lindex $item 2] getBBox] xMin] [lindex $item 1] [lindex $item 2]
  }]
}
set partitions [lmap item [lsort -integer -index 0 $keyed] {lindex $item 2}]
set names [lmap inst $partitions {$inst getName}]
if {$names ne $order} {
  fail "the partitions stand west to east as $names, expected $order"
}

# Measure the channels between neighbors
set heading [format "%-22s %10s %10s %10s" channel "west um" "east um" "width um"]
record ""
record $heading
progress $heading
set widths {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set width [expr {double($x1 - $x0) / $dbu}]
  set line [format "%-22s %10.3f %10.3f %10.3f" "[$west getName] [$east getName]" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $width]
  record $line
  progress $line
  lappend widths [format %.3f $width]
  if {$width < 0} {
    fail [format "%s overlaps %s by %.3f um" [$west getName] [$east getName] [expr {-$width}]]
  } elseif {$width > $max_channel} {
    fail [format "channel of %.3f um between %s and %s, at most %.1f um" $width [$west getName] [$east getName] $max_channel]
  }
}

# Measure the spine from the core's south edge to the row
set core [$block getCoreArea]
set bottoms [lsort -integer -unique [lmap inst $partitions {[$inst getBBox] yMin}]]
if {[llength $bottoms] > 1} {
  fail "the partitions stand at [llength $bottoms] heights, not in one row"
}
set spine [expr {double([lindex $bottoms 0] - [$core yMin]) / $dbu}]
set line [format "spine from %.3f um to %.3f um: %.3f um high" \
  [expr {double([$core yMin]) / $dbu}] [expr {double([lindex $bottoms 0]) / $dbu}] $spine]
record $line
progress $line
if {$spine < $min_spine} {
  fail [format "spine of %.3f um under the row, at least %.1f um" $spine $min_spine]
}

finish [format "channels %s um, spine %.3f um" [join $widths ", "] $spine]
