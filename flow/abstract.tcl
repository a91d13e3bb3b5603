# Partition abstract views

source flow/common.tcl

# Pick the revision's constraints
# The late change's revision (REVISION=eco) has port budgets of its own.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set sdc_name [expr {$revision eq "eco" ? "${level}_eco" : $level}]

# Write one corner a session
# With several corners loaded, the fast view takes the slow clock-to-output and hides hold misses at
# the top, so a run over several corners starts a fresh session for each.
if {[llength $corners] != 1} {
  foreach corner $corners {
    puts "abstract $level: starting the session for the $corner corner"
    exec env CORNERS=$corner openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
  }
  exit
}
set corner [lindex $corners 0]
set view_dir $build_dir/$views
file mkdir $view_dir

# Read the final partition, or with ABSTRACT_SOURCE=route the routed one before its repair after
# routing, so that the top can be built while the partition is repaired (ABSTRACT_SOURCE=cts reads
# the one with its clock tree)
set abstract_source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final"}]
switch $abstract_source {
  final {set source_db $build_dir/final.odb}
  route {set source_db $build_dir/5_route.odb}
  cts {set source_db $build_dir/4_cts.odb}
  default {error "ABSTRACT_SOURCE $abstract_source is not final, route or cts"}
}
puts "abstract $level $corner: reading $source_db"
load_design $source_db

# Read the constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the model.
set source_sdc constraints/${sdc_name}_func.sdc
set stream [open $source_sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
set view_sdc $view_dir/${level}_${corner}.sdc
set stream [open $view_sdc w]
puts $stream [join $kept "\n"]
close $stream
puts "abstract $level $corner: dropped $dropped set_driving_cell commands"

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $view_sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {STA-\d+\] .*(not found|no valid objects)} $sdc_log]} {
  error "$source_sdc names objects that the netlist does not have"
}

# Check that no driving cell is left
set written_sdc $view_dir/${level}_${corner}_written.sdc
write_sdc $written_sdc
set stream [open $written_sdc]
set written [read $stream]
close $stream
file delete $written_sdc
if {[regexp {set_driving_cell} $written]} {
  error "a driving cell is still set after filtering $source_sdc"
}

# Write the timing model with the tree's latency in every arc
set_propagated_clock [all_clocks]
# The routed database is extracted in the session; the extraction is written beside the views.
if {$abstract_source eq "final"} {
  read_spef $build_dir/final.spef
} elseif {$abstract_source eq "route"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/${level}_${corner}.spef
  read_spef $view_dir/${level}_${corner}.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -scene $corner -library_name ${level}_${corner} $view_dir/${level}_${corner}.lib
puts "abstract $level $corner: wrote $view_dir/${level}_${corner}.lib"

# Record the mean clock latency at the registers
# The top's tree feeds the partition's clock pin this much earlier than its own registers.
set latency [mean_clock_arrival clk]
set stream [open $view_dir/${level}_latency_${corner}.txt w]
puts $stream [format "%.1f" $latency]
close $stream
puts [format "abstract $level $corner: mean register clock latency %.1f ps" $latency]

# Write the LEF, the same from every corner's session
set lef $view_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef.$corner
file rename -force $lef.$corner $lef
puts "abstract $level $corner: wrote $lef"
