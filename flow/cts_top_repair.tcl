# Top setup repair with margin, and hold, on the finished tree

source flow/common.tcl

puts "cts_top_repair $level: reading $build_dir/4_cts.odb"
load_design $build_dir/4_cts.odb
set report_dir $build_dir/reports

# Read the constraints afresh on the finished tree
# The SDC counts the port budgets from the register whose clock arrival lies nearest the mean, chosen
# when it is read. The top's tree stage (flow/cts_top.tcl) centres, feeds and splits leaves, which
# moves the registers' arrivals, so the register chosen before those changes is not the one that the
# later sessions and sign-off choose. With the repair in that same session, on the tree of commit
# 81d72dd, it ended with +0.8 ps of hold at the fast corner, and the shift session, reading the tree
# afresh, read -21.2 ps in func on u_reorder/desc_valid, which abuts the reorder's pin and takes no
# cell at the top. The repair is therefore a session of its own, which reads the SDC on the
# finished tree. (Dropping the port delays and reading the SDC again in the tree session crashed
# OpenSTA in unset_input_delay.)
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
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
    puts "cts_top_repair $level: $line"
  }
  close $stream
}
set timing_report $report_dir/cts_top_repair_timing.rpt
file delete $timing_report
report_slack "before" $timing_report

# Repair setup with margin for the routes
# The top is not repaired after the tree. Its crossbar met setup by 2.7 ps on placement parasitics,
# read -34.7 ps on the global routes and -102.2 ps extracted, where its select gates drive long
# detoured wires across the spine. Those paths are sized now with 50 ps to spare, and hold is
# repaired again behind them.
repair_timing -setup -setup_margin 50 -sequence "sizeup,swap,buffer"

# Give the scan inputs hold margin against flat timing's reference register
# The port budgets count from the register whose clock arrival lies nearest the mean. Across the
# hierarchy that is a slice register whose early arrival at the slow corner is about 32 ps ahead of
# the top's own (550.4 ps against 581.8 at flow commit d032aea), and flat timing read -22.6 ps of hold
# from scan_in[3] into u_crossbar/g_source[0].data[292]_reg/SI where the top alone reads +8.8 ps.
# The scan inputs are repaired here as if they arrived 35 ps earlier.
set_input_delay {*}[at_mean_arrival clk] -min -35 [get_ports scan_in]
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_connect

# Report the result
estimate_parasitics -placement
report_slack "repaired with margin" $timing_report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1 >> $timing_report
}

puts "cts_top_repair $level: writing $build_dir/4_cts.odb"
write_db $build_dir/4_cts.odb
