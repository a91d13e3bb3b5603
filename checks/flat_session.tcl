# Flat timing session across the hierarchy

# Choose the corner and the clock mode
set corner [setting CORNER {}]
if {$corner ni {slow fast}} {
  stop "CORNER must be slow or fast, not '$corner'"
}
set check_label "$check $corner"
name_report $corner
array set corner_tag {slow SS fast FF}
set clocks [setting CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  stop "CLOCKS must be propagated or ideal, not '$clocks'"
}
set max_unannotated [setting MAX_UNANNOTATED 0]
record "corner $corner, $clocks clocks, one corner in this session"

# List the inputs
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
set lib_dir [setting LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set netlists [list \
  [setting PA_SLICE_NETLIST $build/pa_slice/final.v] \
  [setting PA_REORDER_NETLIST $build/pa_reorder/final.v] \
  [setting GERMANDER_PA_NETLIST $build/germander_pa/final.v]]

# Take a level's SPEF for the corner, or its one SPEF where the flow writes a single file
proc default_spef {level} {
  set for_corner $::build/$level/final_$::corner.spef
  if {[file exists $for_corner]} {
    return $for_corner
  }
  return $::build/$level/final.spef
}

set slice_spef [setting PA_SLICE_SPEF [default_spef pa_slice]]
set reorder_spef [setting PA_REORDER_SPEF [default_spef pa_reorder]]
set top_spef [setting GERMANDER_PA_SPEF [default_spef germander_pa]]
set spefs [list {} $top_spef u_reorder $reorder_spef]
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  lappend spefs $instance $slice_spef
}
set sdc [setting GERMANDER_PA_SDC constraints/germander_pa_func.sdc]
foreach path [concat $netlists [list $top_spef $reorder_spef $slice_spef $sdc]] {
  require_file $path
  record "input $path"
}

# Read the flow's Liberty for the corner
# The fakeram views exist at the typical corner only, so every corner reads the same file.
# The platform's SIMPLE views warn about timing groups on output ports, which carry no arcs.
progress "reading Liberty"
suppress_msg 1212
set tag $corner_tag($corner)
foreach flavor {R L SL} {
  set vt ${flavor}VT
  foreach file [list \
      asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
    require_file $lib_dir/$file
    attempt "reading $file" {
      read_liberty $lib_dir/$file
    }
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  require_file $lib_dir/$macro.lib
  attempt "reading $macro.lib" {
    read_liberty $lib_dir/$macro.lib
  }
}

# Link the three levels into one design
progress "reading [llength $netlists] netlists"
foreach netlist $netlists {
  attempt "reading $netlist" {
    read_verilog $netlist
  }
}
attempt "linking germander_pa" {
  link_design germander_pa
}
foreach {instance module} {u_reorder pa_reorder u_slice0 pa_slice u_slice1 pa_slice u_slice2 pa_slice u_slice3 pa_slice} {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
    stop "$instance is not a linked $module"
  }
}

# Check that every leaf instance has a Liberty cell
# Taps, fillers and decaps have no timing view and are left out.
set leaf_count 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_count
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict lappend unlinked $master [get_full_name $cell]
  }
}
if {[dict size $unlinked] > 0} {
  dict for {master cells} $unlinked {
    record "unlinked: [llength $cells] instances of $master, first [lindex $cells 0]"
  }
  stop "[llength [concat {*}[dict values $unlinked]]] instances have no Liberty cell ([join [dict keys $unlinked] {, }])"
}
progress "linked germander_pa with $leaf_count leaf instances"
record "linked germander_pa: $leaf_count leaf instances"

# Read each level's parasitics onto its instances
# They are read before the SDC, as sign-off reads them, so that the port budgets pick their reference
# register (the one nearest the clock's mean arrival) with the wires' delays.
proc read_parasitics {} {
  foreach {instance file} $::spefs {
    if {$instance eq ""} {
      progress "reading $file onto the top"
      attempt "reading $file" {
        read_spef $file
      }
    } else {
      progress "reading $file onto $instance"
      attempt "reading $file" {
        read_spef -path $instance $file
      }
    }
  }
}
read_parasitics

# Read the top's constraints
progress "reading $sdc"
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
attempt "reading $sdc" {
  read_sdc $sdc
}
if {[get_clocks -quiet clk] eq ""} {
  stop "$sdc defines no clock clk"
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] budget_clock budget_pin
    record "port budgets of $budget_clock counted from $budget_pin"
  }
}

# Derate the fakeram instances of the partitions
# The partition SDCs take 10% on every fakeram arc, because the views are characterized at the
# typical corner only. The top's SDC has no fakeram of its own, so the derate is set here on the
# 18 instances. The partition SDCs have no other exception to carry over.
set rams [get_cells -hierarchical -filter "ref_name =~ fakeram_*" *]
if {[llength $rams] != 18} {
  stop "found [llength $rams] fakeram instances, expected 18"
}
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams
record "derate 0.90 early and 1.10 late on the cell delays of [llength $rams] fakeram instances"

# Propagate the clocks through the built trees
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Read the parasitics again
# Once the SDC has asked for a clock arrival, OpenSTA keeps each net's reduced model, which the
# SDC's port loads do not reach; reading the SPEF again rebuilds them with those loads.
read_parasitics

# Count the loaded drivers whose nets carry no parasitics
# OpenSTA also lists drivers of floating nets, such as the clock tree's dummy loads, which need none.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  stop "report_parasitic_annotation gave no counts"
}
set missing(none) {}
set missing(partial) {}
set floating 0
set section none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [$driver net]
  } else {
    set net [get_nets -quiet $name]
  }
  set connections 0
  if {$net ne "" && $net ne "NULL"} {
    set connections [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {$section eq "none" && $connections < 2} {
    incr floating
    continue
  }
  lappend missing($section) $name
}
set unannotated [llength $missing(none)]
set partial [llength $missing(partial)]
progress "$unannotated loaded drivers without parasitics, $partial partly without, $max_unannotated allowed"
record "parasitics: $unannotated loaded drivers unannotated, $partial partly annotated, $max_unannotated allowed, $floating floating drivers left out"
foreach name [lrange [concat $missing(none) $missing(partial)] 0 19] {
  record "  driver without parasitics: $name"
}
if {$unannotated + $partial > $max_unannotated} {
  fail "[expr {$unannotated + $partial}] loaded drivers lack parasitics, at most $max_unannotated allowed"
}
