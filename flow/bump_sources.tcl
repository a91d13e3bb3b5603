# Bump feed points of the top

# Bumps stand on a 43.2 x 51.4 um grid, VDD and VSS in a checkerboard, so that each rail has one bump
# in every 86.4 x 51.4 um (about a 67 um pitch a rail). A bump's pad is 16 um across and reaches every
# M9 strap of its own rail that lies wholly under it, so each bump feeds five points 4 um apart along
# each of those straps. The table is printed for the top's sign-off configuration.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# Collect the M9 straps of each rail
foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($rail) [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    }
  }
  set straps($rail) [lsort -real -unique $straps($rail)]
}

# Place the bumps and find the straps under each one
set pad_half 8.0
set strap_half 0.8
set pitch_x 43.2
set pitch_y [expr {$die_height / 5}]
set lines {}
for {set row 0} {$row < 5} {incr row} {
  set y [expr {($row + 0.5) * $pitch_y}]
  for {set column 0} {[expr {($column + 0.5) * $pitch_x}] < $die_width} {incr column} {
    set x [expr {($column + 0.5) * $pitch_x}]
    set rail [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set under {}
    foreach strap $straps($rail) {
      if {abs($strap - $x) + $strap_half <= $pad_half} {
        lappend under $strap
      }
    }
    if {$under eq {}} {
      error "bump_sources: no $rail strap lies under the bump at ($x, $y)"
    }
    foreach strap $under {
      foreach offset {-8 -4 0 4 8} {
        lappend points($rail) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
    }
  }
}

# Print one point a line
# OpenROAD's output garbled a single line of 300 points past its 4,096th character.
puts "\[power\]"
foreach rail {VDD VSS} {
  puts "sources.$rail = \["
  foreach point $points($rail) {
    puts "  $point,"
  }
  puts "\]"
}
