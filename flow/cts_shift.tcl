# Shift hold repair

source flow/common.tcl

puts "cts_shift $level: reading $build_dir/4_cts.odb"
load_design $build_dir/4_cts.odb
set report_dir $build_dir/reports

# Read the shift constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/${level}_shift.sdc
set_propagated_clock [all_clocks]

# Add hold uncertainty from clk to pclk
# pclk's tree is balanced to the clk registers' mean on placement parasitics. In the routed top its
# registers saw the clock about 40 ps after that mean, and shift hold from clk registers and from
# scan_in into pclk registers missed by up to 89.4 ps. These paths get 60 ps more here. In func they
# are bounded by set_max_delay of 1 us without clock latency, so the buffers cost nothing there.
set_clock_uncertainty -hold 68 -from [get_clocks clk] -to [get_clocks pclk]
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
    puts "cts_shift $level: $line"
  }
  close $stream
}
set timing_report $report_dir/cts_shift_timing.rpt
file delete $timing_report
report_slack "shift before" $timing_report

# Repair hold in shift
# The flow repairs hold in func, where scan_en holds every chain link off; here the links and the
# clk-to-pclk paths are repaired with the same margin.
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_connect

# Report the result
estimate_parasitics -placement
report_slack "shift repaired" $timing_report
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1 >> $timing_report
}

puts "cts_shift $level: writing $build_dir/4_cts.odb"
write_db $build_dir/4_cts.odb
