# Partition utilization at the floorplan and at the end

set check utilization
source checks/common.tcl

# Set the floorplan target and its tolerance, in percent
set target 53.0
set tolerance 1.5

# Set the ceiling for the final database, in percent
# Placement may end at 62%, the floorplan check's limit. The fakeram hold buffers add under two
# points (about 50 um2 at each bank, by the floorplan document) and the clock tree a few more.
# The rest up to 70% is kept for repair after routing and for later changes. A partition that
# ends fuller than this should be resized at the floorplan rather than repaired in place.
set ceiling 70.0

# List the inputs
set databases [list \
  pa_slice [setting PA_SLICE_FLOORPLAN_DB $build/pa_slice/1_floorplan.odb] [setting PA_SLICE_DB $build/pa_slice/final.odb] \
  pa_reorder [setting PA_REORDER_FLOORPLAN_DB $build/pa_reorder/1_floorplan.odb] [setting PA_REORDER_DB $build/pa_reorder/final.odb]]
foreach {level floorplan final} $databases {
  require_file $floorplan
  require_file $final
  record "input $floorplan"
  record "input $final"
}

# Remove a third of the rows
proc spoil {block} {
  set rows [$block getRows]
  set removed [lrange $rows 0 [expr {[llength $rows] / 3 - 1}]]
  foreach row $removed {
    odb::dbRow_destroy $row
  }
  return [llength $removed]
}

# Sum the standard-cell area and the rows less hard blockages, in um2, the way the place stage does
# Fillers and decaps (CORE SPACER) only close the rows after routing, so they are counted apart.
proc areas {block} {
  set cell_area 0.0
  set spacer_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master getType] eq "CORE_SPACER"} {
      set spacer_area [expr {$spacer_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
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
  return [list $cell_area $spacer_area $free_area]
}

# Measure each partition at both stages
set heading [format "%-12s %-10s %10s %10s %10s %8s %s" level stage "cells um2" "fill um2" "rows um2" "util %" rule]
record ""
record $heading
progress $heading
set results {}
foreach {level floorplan final} $databases {
  foreach {stage path} [list floorplan $floorplan final $final] {
    progress "reading $path"
    set block [read_block $path]
    if {$fault ne "0"} {
      progress "$level $stage: removed [spoil $block] rows"
    }
    lassign [areas $block] cell_area spacer_area free_area
    if {$free_area <= 0} {
      fail "$level $stage: no free row area"
      continue
    }
    set utilization [expr {100.0 * $cell_area / $free_area}]
    if {$stage eq "floorplan"} {
      set rule [format "%.1f +/- %.1f" $target $tolerance]
      if {abs($utilization - $target) > $tolerance} {
        fail [format "%s floorplan: %.1f%%, target %.1f%% within %.1f points" $level $utilization $target $tolerance]
      }
    } else {
      set rule [format "at most %.1f" $ceiling]
      if {$utilization > $ceiling} {
        fail [format "%s final: %.1f%%, at most %.1f%%" $level $utilization $ceiling]
      }
    }
    set line [format "%-12s %-10s %10.1f %10.1f %10.1f %8.1f %s" $level $stage $cell_area $spacer_area $free_area $utilization $rule]
    record $line
    progress $line
    lappend results [format "%s %s %.1f%%" $level $stage $utilization]
  }
}

finish [join $results ", "]
