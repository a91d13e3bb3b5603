# Flat timing across the hierarchy

set check flat_timing
source checks/common.tcl
source checks/flat_session.tcl

# Spoil the core clock with 300 ps more setup uncertainty, as if its period were that much shorter
if {$fault ne "0"} {
  progress "spoiling clk: setup uncertainty 330 ps instead of 30 ps"
  set_clock_uncertainty -setup 330 [get_clocks clk]
}

# Time the whole design
progress "timing setup and hold"
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set result [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
record $result
if {$setup_wns < 0} {
  fail [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  fail [format "hold slack %.1f ps" $hold_wns]
}

# Split the endpoints by the instance that holds them
progress "sorting the endpoints by level"
set groups {top u_reorder u_slice0 u_slice1 u_slice2 u_slice3}
foreach group $groups {
  set figures($group,count) 0
  set figures($group,setup) {}
  set figures($group,hold) {}
  set figures($group,setup_tns) 0.0
  set figures($group,hold_tns) 0.0
}
foreach pin [sta::endpoints] {
  set group top
  regexp {^(u_slice[0-3]|u_reorder)/} [get_full_name $pin] -> group
  incr figures($group,count)
  foreach {key property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$figures($group,$key) eq {} || $slack < $figures($group,$key)} {
      set figures($group,$key) $slack
    }
    if {$slack < 0} {
      set figures($group,${key}_tns) [expr {$figures($group,${key}_tns) + $slack}]
    }
  }
}

# Report the flat figures of each level for comparison with its own run
record ""
record [format "%-10s %9s %12s %12s %12s %12s" instance endpoints "setup ps" "setup TNS" "hold ps" "hold TNS"]
foreach group $groups {
  set line [format "%-10s %9d" $group $figures($group,count)]
  foreach key {setup setup_tns hold hold_tns} {
    if {$figures($group,$key) eq {}} {
      append line [format " %12s" none]
    } else {
      append line [format " %12.1f" $figures($group,$key)]
    }
  }
  record $line
  progress $line
}

# Write the worst paths
set paths_file $report_dir/[file rootname [file tail $report_file]]_paths.rpt
progress "writing the worst paths to $paths_file"
report_checks -path_delay max -format full_clock_expanded -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout input_pin} -digits 1 > $paths_file
report_checks -path_delay min -format full_clock_expanded -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $paths_file
report_checks -path_delay max -format end -group_path_count 20 -digits 1 >> $paths_file
report_checks -path_delay min -format end -group_path_count 20 -digits 1 >> $paths_file
record "worst paths in $paths_file"

finish "$result ($clocks clocks, $unannotated + $partial drivers without parasitics)"
