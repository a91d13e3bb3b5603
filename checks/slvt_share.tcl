# SLVT share of every level

set check slvt_share
source checks/common.tcl

# Take the SLVT share limit of the project's targets, in percent of placed cells
set max_share 25.0

# List the inputs
set databases [list \
  pa_slice [setting PA_SLICE_DB $build/pa_slice/final.odb] \
  pa_reorder [setting PA_REORDER_DB $build/pa_reorder/final.odb] \
  germander_pa [setting GERMANDER_PA_DB $build/germander_pa/final.odb]]
foreach {level path} $databases {
  require_file $path
  record "input $path"
}

# Swap about 30% of the placed cells that have an SL twin to that twin
proc spoil {block} {
  set db [$block getDataBase]
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    incr index
    if {$index % 10 >= 3} {
      continue
    }
    set name [$master getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
      continue
    }
    set twin [$db findMaster $twin_name]
    # The final databases keep the flow's dont_touch marks on clock cells, which swapMaster refuses
    # (ODB-0368); the mark is lifted in memory only.
    if {$twin ne "NULL" && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    }
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  return $swapped
}

# Count the placed standard cells of each level by flavor and use
# Taps are CORE WELLTAP and fillers and decaps CORE SPACER in the platform's LEF. The share of the
# logic cells, without them, is judged, and the share of all placed cells is given beside it.
set heading [format "%-14s %8s %8s %8s %8s %9s %9s" level placed SL taps "fill" "share %" "logic %"]
record ""
record $heading
progress $heading
set worst 0.0
foreach {level path} $databases {
  progress "reading $path"
  set block [read_block $path]
  if {$fault ne "0"} {
    progress "$level: swapped [spoil $block] cells to SL masters"
  }
  set placed 0
  set slvt 0
  set taps 0
  set fill 0
  set logic_slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    incr placed
    set is_slvt [string match *_ASAP7_75t_SL [$master getName]]
    incr slvt $is_slvt
    switch [$master getType] {
      CORE_WELLTAP {
        incr taps
      }
      CORE_SPACER {
        incr fill
      }
      default {
        incr logic_slvt $is_slvt
      }
    }
  }
  if {$placed == 0} {
    stop "$path has no placed standard cell"
  }
  set logic [expr {$placed - $taps - $fill}]
  set share [expr {100.0 * $slvt / $placed}]
  set logic_share [expr {$logic > 0 ? 100.0 * $logic_slvt / $logic : 0.0}]
  set line [format "%-14s %8d %8d %8d %8d %9.2f %9.2f" $level $placed $slvt $taps $fill $share $logic_share]
  record $line
  progress $line
  set worst [expr {max($worst, $logic_share)}]
  if {$logic_share > $max_share} {
    fail [format "%s: %.2f%% of placed logic cells are SLVT, at most %.1f%%" $level $logic_share $max_share]
  }
}

finish [format "highest SLVT share %.2f%% of placed logic cells (limit %.1f%%)" $worst $max_share]
