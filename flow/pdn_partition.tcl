# Partition power grid

source flow/common.tcl

puts "pdn $level: reading $build_dir/1_floorplan.odb"
load_design $build_dir/1_floorplan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# The M6 straps are the partition's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the memories' M4 rails to the M5 straps over them
# A strap that ends over a memory's edge, beyond its rails, gets no via there, and pdngen says so for
# every rail. Those notes are expected and left out of the log.
suppress_message PDN 110
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master] && [lsearch $memories $master] < 0} {
    lappend memories $master
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

puts "pdn $level: writing $build_dir/2_pdn.odb"
write_db $build_dir/2_pdn.odb
