# Top power grid

source flow/common.tcl

puts "pdn $level: reading $build_dir/1_floorplan.odb"
load_design $build_dir/1_floorplan.odb

# Connect supplies, the partitions' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine's rails and straps, and the mesh over the whole die, with the supply pins on M9
# The partitions' abstracts block M1 to M6, so the M5 and M6 straps stop at their edges. With M8
# and M9 straps at a 21.6 um pitch, the drop to the slices' supply pins read 2.67% on VDD and 2.98%
# on VSS against the top's 2%, and the extraction rules give M7 to M9 0.4 ohm a square; the pitch is
# halved, which also halves the run along each M7 strap to the slices' M6 pins.
# pdngen packs V6 and V7 cuts 34 nm apart and V8 cuts closer than the deck allows, so every
# connection above M6 gets a cut pitch of its own (45 nm and 57 nm spacing).
# Align the M9 straps with the bump columns
# Bump columns stand 43.2 um apart from x = 21.6 um, a multiple of the straps' 10.8 um pitch. With VSS
# centred 3.8 um past a multiple of the pitch and VDD 3.2 um further, each 16 um pad covers two straps
# of its own rail (at -7.0 and +3.8 um from its centre for VSS, -3.8 and +7.0 um for VDD). pdngen
# counts the offset from the core's edge to the first strap's centre, and the first strap is VSS.
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set m9_offset [expr {fmod(3.8 - $core_x + 108.0, 10.8)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M6 supply pins to the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {pa_slice pa_reorder}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops any drop analysis of this database.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

puts "pdn $level: writing $build_dir/2_pdn.odb"
write_db $build_dir/2_pdn.odb
