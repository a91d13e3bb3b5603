# Timing ECO on the routed database

source flow/common.tcl

# Extract the routed database in a session of its own
# Extraction drops the router's patches from the database, so the repair session reads the routed
# database afresh and only the parasitics from the extraction.
if {[info exists ::env(ECO_EXTRACT)]} {
  puts "eco $level: extracting $build_dir/5_route.odb"
  load_design $build_dir/5_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_before.spef
  exit
}
exec env ECO_EXTRACT=1 openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr

puts "eco $level: reading $build_dir/5_route.odb"
load_design $build_dir/5_route.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Read constraints with the tree built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/${level}_func.sdc

# Time the routed design from extracted parasitics
proc report_slack {stage} {
  global corners level
  set worst {}
  foreach corner $corners {
    set setup [sta::worst_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    puts [format "eco %s: %s %s: setup %.1f ps, hold %.1f ps" $level $stage $corner $setup $hold]
    lappend worst $setup $hold
  }
  return [tcl::mathfunc::min {*}$worst]
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_before.spef
}
set worst [report_slack "routed"]

# Report the misses, and repair them only with ECO_REPAIR=1
# The reroute after a repair visits every window in the router's first three passes: on the slice,
# 330 changed cells left 1,799 violations after a first pass of 47 minutes on three threads, and a
# second pass took as long. Until it is cheaper, the repair runs on request.
set eco_report $report_dir/eco_timing.rpt
report_checks -path_delay min_max -group_path_count 20 -format end -digits 1 > $eco_report
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1"}]
if {!$repair} {
  puts "eco $level: misses reported in $eco_report, not repaired"
  file copy -force $build_dir/5_route.odb $build_dir/6_eco.odb
  exit
}

# Repair slew, hold, then setup, on the extracted parasitics
# Only the fill is taken out, so that new and resized cells find room next to their old places.
# Both modes hold scan_en constant, so repair_design passes over the scan enable tree, whose
# top net crosses the whole partition (1.04 ns of slew on the slice against 0.32); the case is
# lifted while the design is repaired.
remove_fillers
set before [llength [$block getInsts]]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 4 -allow_setup_violations
repair_timing -setup -setup_margin 2 -sequence "sizeup,swap,buffer"
report_slack "repaired"
puts "eco $level: [expr {[llength [$block getInsts]] - $before}] cells added"

# Legalize, then find the new, moved and resized cells
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    lappend changed $inst
  }
}
puts "eco $level: [llength $changed] cells new, moved or resized"
global_connect

# Route the changed nets again
# Every net with a pin on a new or moved cell loses its wires and is routed afresh.
global_route -start_incremental
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# The top's first routing passes take about 40 minutes each, so its ECO routes two passes at most
# (the last pass is counted from 0).
set end_iteration [expr {$level eq "germander_pa" ? 1 : 30}]
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
puts "eco $level: rerouted [dict size $nets] nets"

# Fill the rows again
# The fill goes in after routing, as in the route stage: with the rows filled, the router's first
# pass over the reorder had done a tenth of its work after 8 minutes on four threads.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

puts "eco $level: writing $build_dir/6_eco.odb"
write_db $build_dir/6_eco.odb
