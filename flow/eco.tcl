# Timing ECO on the routed database

source flow/common.tcl

puts "eco $level: reading $build_dir/5_route.odb"
load_design $build_dir/5_route.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Read constraints with the tree built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/${level}_func.sdc

# Time the routed design from extracted parasitics
proc extract_and_read {path} {
  global corners platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $path
  foreach corner $corners {
    read_spef -corner $corner $path
  }
}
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
extract_and_read $build_dir/eco_before.spef
set worst [report_slack "routed"]

# Leave a clean design as it is
# Extraction drops the router's patches from the database, so the routed database is read again and
# written unchanged.
if {$worst >= 0} {
  puts "eco $level: nothing to repair"
  file copy -force $build_dir/5_route.odb $build_dir/6_eco.odb
  exit
}

# Repair hold, then setup, on the extracted parasitics
# Only the fill is taken out, so that new and resized cells find room next to their old places.
remove_fillers
set before [llength [$block getInsts]]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
repair_timing -hold -hold_margin 2 -allow_setup_violations
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap,buffer"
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
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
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
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco $level: rerouted [dict size $nets] nets"

puts "eco $level: writing $build_dir/6_eco.odb"
write_db $build_dir/6_eco.odb
