# Shift hold repair

source flow/common.tcl

puts "cts_shift $level: reading $build_dir/4_cts.odb"
load_design $build_dir/4_cts.odb
set report_dir $build_dir/reports

# Read the shift constraints with the tree built, and time the registers behind clock gates
# With scan_en and scan_mode held at 1, OpenSTA passes no rising edge through a clock gate whose SE
# pin is held at 1, so the registers behind it launch nothing in this session, while sign-off times
# them. At flow commit 6905fd5 sign-off read -17.2 ps of shift hold at SS on 32 paths from
# core_read_data[*] (clk, behind u_apb_core.u_read_gate) to apb_prdata[*] (pclk), which this
# session did not see; with the case lifted it reads the same -17.2 ps on the routed top. Lifting
# it times the functional and the scan paths together, which only adds hold checks.
# The case is kept off while the SDC is read, because the port budgets' reference register is
# chosen then, at the mean clock arrival of the registers that the clock reaches: with the case
# held, the gated registers were left out of that mean (fast 416.1 ps against 378.9 ps in func on
# the tree of commit 81d72dd), the reference sat 37 ps late at the fast corner, and the setup links'
# outputs, which abut the slices' pins and take no cell at the top, read -23.9 ps of hold there
# (3,080 endpoints, 1,121 hold buffers added elsewhere in vain).
set ::clock_tree_built 1
rename set_case_analysis flow_set_case_analysis
proc set_case_analysis {args} {}
read_sdc constraints/${level}_shift.sdc
rename set_case_analysis {}
rename flow_set_case_analysis set_case_analysis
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
    puts "cts_shift $level: $line"
  }
  close $stream
}
set timing_report $report_dir/cts_shift_timing.rpt
file delete $timing_report
report_slack "shift before" $timing_report

# Repair hold in shift
# The flow repairs hold in func, where scan_en holds every chain link off, so the links are repaired
# here. A chain passes between clk and pclk only through a lockup latch, which keeps the tree skew
# between the two clocks out of its hold; the functional paths from clk to pclk, which func holds
# asynchronous, are timed only here, and the repair after routing does not time shift, so the margin
# is 15 ps, above the func margin of 8, for the routes to come.
# The clk-to-pclk paths into apb_prdata cross between two trees whose skew the routes change: at flow
# commit d032aea this session read +21.2 ps of hold on them at the slow corner with no hold cell on
# them, and sign-off read -6.6 ps (SS), -10.4 ps (TT) and -6.2 ps (FF) on the routed top, 28 ps
# lost. Those paths alone get 30 ps more hold uncertainty in this session (38 ps in place of 8), so
# that they leave it with 45 ps of hold; shift setup from clk to pclk has some 240 ps to spare, and
# func times them only against a maximum delay of 1,000 ps.
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks pclk]
report_slack "shift with the clk-to-pclk uncertainty" $timing_report
repair_timing -hold -hold_margin 15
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
