# Routing

source flow/common.tcl

puts "route $level: reading $build_dir/4_cts.odb"
load_design $build_dir/4_cts.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Read constraints with the tree built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/${level}_func.sdc

# Set routing layers and track use
# Partitions keep M7 and above for the top. Clock nets stay on M4 and up, where the wires are wider.
# With a quarter of every layer held back, as on the platform, global routing put 57% of M3's
# tracks to use and left M6 almost empty, and the detailed router's first pass over the reorder
# ended with 7,553 violations, mostly end-of-line and spacing on M2 and M3, after 50 minutes.
# Holding back more of M2 and M3 moves the long wires up and leaves the low layers to pin access.
# The top keeps the platform's quarter, because its spine needs M2 for the crossbar's horizontal
# wires, and with 45% held back its global route was still overflowing after twelve extra passes.
if {$level eq "germander_pa"} {
  set top_layer M7
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
} else {
  set top_layer M6
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4-$top_layer 0.2
}

# Route globally
puts "route $level: global route"
# The slice ends with 84 overflowing edges of 1.6 million on M3 and M5, which detailed routing takes
# up, so congestion is reported and routing goes on.
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose \
  -allow_congestion
write_db $build_dir/5_1_grt.odb

# Report timing on global routes
proc report_slack {stage path} {
  global corners level
  set stream [open $path a]
  foreach corner $corners {
    set line [format "%s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    puts $stream $line
    puts "route $level: $line"
  }
  close $stream
}
set timing_report $report_dir/route_timing.rpt
file delete $timing_report
estimate_parasitics -global_routing
report_slack "global route" $timing_report

# Repair what the global routes show
# Repair works on the global routes and routes its own changes incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack "repaired" $timing_report

# Check antennas
# The ASAP7 technology LEF has no antenna rules, so this check has nothing to judge and no diode
# is inserted. It runs to show that.
check_antennas -report_file $report_dir/antenna.rpt

# Route in detail
puts "route $level: detailed route"
detailed_route -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter 40 -verbose 1
write_db $build_dir/5_2_route.odb

# Fill the rows
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

puts "route $level: writing $build_dir/5_route.odb"
write_db $build_dir/5_route.odb
