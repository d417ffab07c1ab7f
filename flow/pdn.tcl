# Power grid
source [file dirname [info script]]/settings.tcl
load_stage $results/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, straps, and the mesh that the parent feeds on M9
# M6 and M8 both run east-west, so sparse M7 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $mesh_m8 M9 $mesh_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}

# The cut pitches keep pdngen's via arrays within the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid: M5 straps at half the core pitch across the supply pins on M4,
# joined to the core M6
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master -halo $macro_grid_halo
add_pdn_stripe -grid bank -layer M5 -width [dict get $strap_m5 width] \
  -spacing [dict get $strap_m5 spacing] -pitch [expr {[dict get $strap_m5 pitch] / 2}] \
  -offset $macro_strap_offset
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# Copy buffer grid: M5 and M7 straps of its own
# The buffers draw the most current per area. On the bank grid their current
# ran along a few thin M5 straps, and on the M6 straps to core M7 straps up
# to 10 um away, which made the worst drop of the block.
define_pdn_grid -name buffer -voltage_domains CORE -macro -cells $buffer_master -halo $macro_grid_halo
foreach {layer strap} [list M5 $buffer_strap_m5 M7 $buffer_strap_m7] {
  add_pdn_stripe -grid buffer -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] -number_of_straps [dict get $strap count]
}
add_pdn_connect -grid buffer -layers {M4 M5}
add_pdn_connect -grid buffer -layers {M5 M6}
add_pdn_connect -grid buffer -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid buffer -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

guard_macros
guard_supplies
write_db $results/2_pdn.odb
