# Final database, parasitics and reports

source flow/common.tcl

# Pick the revision's constraints
# The late change's revision (REVISION=eco) has port budgets of its own.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set sdc_name [expr {$revision eq "eco" ? "${level}_eco" : $level}]

# Read the repaired database after its threshold swaps (flow/eco_trim.tcl)
puts "final $level: reading $build_dir/6_1_trim.odb"
load_design $build_dir/6_1_trim.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Give the scan enable tree's nets names of their own
# Each tree buffer and its output net share a name, which a Verilog netlist cannot hold.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match scan_en_tree_* $name] && [$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final $level: renamed $renamed scan enable nets"

# Rename nets that carry a port's name without its port
# The top's scan outputs leave through buffers, so the net that still bears a port's name joins a
# partition's pin to the first buffer; Verilog would read it as the port and give the port two drivers.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$net getName]_link"
    incr renamed
  }
}
puts "final $level: renamed $renamed nets that bore a port's name"

# Name each inverted flop's output net after its register
# Synthesis stores some registers inverted and names those flops x_inverted_reg, so the rtl check
# pairs them with the RTL through the net named x on QN. Repair renames some of these nets, so the
# name is put back where no other net bears it.
set renamed 0
foreach inst [$block getInsts] {
  if {![regsub {_inverted_reg$} [$inst getName] {} register]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [$block findNet $register] eq "NULL"} {
    $net rename $register
    incr renamed
  }
}
puts "final $level: named $renamed inverted flop outputs"

# Write the routed design first
# Extraction drops the router's patches from the database, so every layout file is written before it.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final $level: wrote final.odb, final.def and final.v"

# Extract parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
puts "final $level: wrote final.spef"

# Read the parasitics, then the constraints with the tree built
# The SDC picks the register that its port budgets count from when it is read, so it is read after
# the parasitics, as sign-off reads it (see flow/eco_trim.tcl).
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/${sdc_name}_func.sdc
set_propagated_clock [all_clocks]

# Report timing at both corners
set timing_report $report_dir/final_timing.rpt
set stream [open $timing_report w]
puts $stream "level $level, routed, extracted parasitics, derate 0.95 early and 1.05 late"
foreach corner $corners {
  puts $stream [format "%s setup: worst slack %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max]]
  puts $stream [format "%s hold: worst slack %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $stream
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1 >> $timing_report
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1 >> $timing_report
  report_clock_latency -scenes $corner -digits 1 >> $timing_report
  report_clock_skew -setup -scenes $corner -digits 1 >> $timing_report
}
foreach corner $corners {
  puts [format "final $level: %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}

# Report slew, capacitance and fanout limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

# Save a picture of the routed layout
set ::env(QT_QPA_PLATFORM) offscreen
set resolution [expr {max(0.25, [[$block getDieArea] dx] / 1.0e6)}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/final.png
