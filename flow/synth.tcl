# Synthesis
yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions {pa_slice pa_reorder}
file mkdir $build_dir

# List the slow-corner Liberty, primary flavor first
# SLVT stays out of mapping, so the share stays at zero until repair picks some.
set flavors {RVT LVT}
set cell_libs {}
foreach vt $flavors {
  lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

# Keep cells out of mapping
# Flops without a scan twin and the larger DFFHQN stay out, so every register maps to DFFHQNx1,
# which the floorplan swaps for SDFHx1.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# Read kit cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL, partitions below the level as black boxes
set slang_args [list --top $level --keep-hierarchy --ignore-assertions --threads 1]
foreach partition $partitions {
  if {$partition ne $level} {
    lappend slang_args --blackboxed-module $partition
  }
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $level

# Drop the local parameters that the reader copies onto black-box partitions
foreach partition $partitions {
  foreach line [split [tee -q -s result.string dump t:$partition] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      setparam -unset $name t:$partition
    }
  }
}

# Map register arrays a word at a time
# Merged write ports would widen an array into one word named after the first (bank_address[0][8]
# for bank_address[1][0]), and the rtl check would find no partner for either.
memory -nowiden

# Synthesize coarsely with the hierarchy as written
synth -top $level -run :fine

# Check for latches
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH*

# Keep modules that matter, flatten the rest
# Kit cells and macros count as one gate each, so that wrappers around them are flattened.
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost 1000
synth -top $level -flatten -noabc -run coarse:fine
synth -top $level -noabc -run fine:check
opt_clean -purge

# Name flops by the wire they drive
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops at the slow corner
dfflibmap -prepare -liberty $flop_lib {*}$dont_use_args

# Store flop data inverted where the logic ahead can absorb the inverter
# DFFHQNx1 has only QN, so every flop needs one inverter. Flops fed by logic take it on the data
# input, where the logic absorbs it, and flops fed straight from a port or a black box keep it on
# the output. The slice shrank from 43,100 to 37,300 cells and gained 50 ps on its worst register path.
set flip_map $build_dir/flop_flip.v
set stream [open $flip_map w]
puts $stream {module \$_DFF_P_ (input C, input D, output Q);
  wire stored;
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(~D), .Q(stored));
  assign Q = ~stored;
endmodule}
close $stream
select -set boundary_outputs {*}{t:* t:$* %d %co1 w:* %i i:* %u}
select -set from_boundary {*}{@boundary_outputs %co1:+$_DFF_P_[D] t:$_DFF_P_ %i}
setattr -set stored_inverted 1 {*}{t:$_DFF_P_ @from_boundary %d}
techmap -max_iter 1 -map $flip_map {*}{t:$_DFF_P_ @from_boundary %d}
techmap
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# Map logic for delay at the slow corner
# The adder map stays empty and ABC maps for delay, because a ripple of full adders misses 1 ns.
set constraint_file $build_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_R"
puts $stream "set_load 3.898"
close $stream
abc -D 1000 -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -constr $constraint_file {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# Rename the flops that store their data inverted
# The rtl check pairs a flop named after an RTL register with that register in the polarity of its D
# pin, so x_reg storing ~x reads as a difference. Renamed to x_inverted_reg, such a flop is paired
# through the net that its QN drives, which carries x.
foreach entry [split [tee -q -s result.string select -list {*}{t:DFF* a:stored_inverted %i}] "\n"] {
  if {![regexp {^([^/]+)/(.+)_reg$} $entry -> module name]} {
    continue
  }
  yosys cd $module
  yosys rename ${name}_reg ${name}_inverted_reg
  yosys cd ..
}

# Tie constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# Check the mapped netlist
check -assert -mapped -noinit
select -assert-none t:DHL* t:DLL*

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Report cells by module, then count them in a flattened copy
proc count_cells {args} {
  set names [tee -q -s result.string select -list {*}$args]
  return [llength [lsearch -all -inline -not [split $names "\n"] {}]]
}

set report $build_dir/synth_stat.txt
tee -q -o $report stat -top $level {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
design -save mapped
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
set total [count_cells t:*_ASAP7_75t_*]
set flops [count_cells t:DFF* t:SDF*]
set slvt [count_cells t:*_ASAP7_75t_SL]
set macros [count_cells t:fakeram_*]
set blocks [count_cells t:pa_*]
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set flat_stat [tee -q -s result.string stat -top $level {*}$liberty_args]
regexp {Chip area for (?:top )?module '[^']*': ([0-9.]+)} $flat_stat -> cell_area
set summary [format "standard cells %d\nflops %d\nstandard-cell area %.1f um2\nmacros %d\npartition instances %d\nSLVT cells %d (%.1f%%)" \
  $total $flops $cell_area $macros $blocks $slvt $share]
set stream [open $report a]
puts $stream "\n=== $level summary ===\n$summary"
close $stream
puts $summary
design -load mapped

# Hold the SLVT share to a quarter of the cells
if {$share > 25.0} {
  error [format "SLVT share %.1f%% is above 25%%" $share]
}
