# Flow settings

# Read the run's settings
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Locate the platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macros(pa_slice) {fakeram_256x128}
set macros(pa_reorder) {fakeram_256x64}
set macros(germander_pa) {}

# Read the partitions into the top as macros
set blocks {}
if {$level eq "germander_pa"} {
  set blocks {pa_slice pa_reorder}
}

# Use three threshold flavors, primary first
set vt_flavors {R L SL}

# Choose the corners
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} else {
  set corners {slow fast}
}
array set corner_tag {slow SS typical TT fast FF}

# List the standard-cell Liberty of one corner
proc cell_libs {corner} {
  global lib_dir vt_flavors corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach flavor $vt_flavors {
    set vt ${flavor}VT
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# Locate the views that a partition's abstract stage writes
# The top reads the views of the routed partitions (views). VIEWS names another set, such as the one
# that the abstract stage writes from a partition's clock-tree stage with ABSTRACT_SOURCE=cts.
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
} else {
  set views views
}
proc view_dir {partition} {
  global build_dir views
  return [file join [file dirname $build_dir] $partition $views]
}

# Read Liberty for every corner
# The fast RVT SIMPLE view is a later release whose XOR and XNOR timing groups differ from the
# slow view's. OpenSTA warns once per arc but still times each corner from its own view.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
  foreach file [cell_libs $corner] {
    read_liberty -corner $corner $file
  }

  # The fakeram views exist at the typical corner only, so every corner reads the same file.
  foreach macro $macros($level) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach partition $blocks {
    set view [view_dir $partition]/${partition}_$corner.lib
    if {![file exists $view]} {
      error "missing partition view $view: run the abstract stage of $partition first"
    }
    read_liberty -corner $corner $view
  }
}

# List the LEF files
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macros($level) {
  lappend macro_lefs $platform_dir/lef/$macro.lef
}
foreach partition $blocks {
  lappend macro_lefs [view_dir $partition]/$partition.lef
}

# Keep cells away from repair
# Plain flops stay out, so that repair never brings back a flop that the chains would miss.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* DFFHQN* DHL* DLL*}

# Open the stage's input: the synthesized netlist or a database
proc load_design {path} {
  global level tech_lef cell_lefs macro_lefs platform_dir dont_use_cells
  if {[file extension $path] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $path
    link_design $level
  } else {
    read_db $path
  }

  # Set parasitics estimates
  # Clock wires are estimated on M5, whose resistance is a third of the platform's default for clocks.
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  set_dont_use [get_lib_cells $dont_use_cells]
}
