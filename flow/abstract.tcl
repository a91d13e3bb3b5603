# Partition abstract views

source flow/common.tcl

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
set view_dir $build_dir/views
file mkdir $view_dir

puts "abstract $level $corner: reading $build_dir/3_place.odb"
load_design $build_dir/3_place.odb

# Read the constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the model.
set source_sdc constraints/${level}_func.sdc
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

# Write the timing model with ideal clocks
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${level}_${corner} $view_dir/${level}_${corner}.lib
puts "abstract $level $corner: wrote $view_dir/${level}_${corner}.lib"

# Write the LEF, the same from every corner's session
set lef $view_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef.$corner
file rename -force $lef.$corner $lef
puts "abstract $level $corner: wrote $lef"
