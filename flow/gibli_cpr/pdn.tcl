add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top rows and the mesh above the tiles
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# the M5 pairs repeat every 2.16 um, so each 3.888 um side strip holds one,
# and stand 0.54 um either side of the centre line, clear of the
# configuration pins
set core [[ord::get_db_block] getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set offset [expr {($centre - [ord::microns_to_dbu 0.54] - [$core xMin]) % [ord::microns_to_dbu 2.16]}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 2.16 -spacing 0.96 \
  -offset [ord::dbu_to_microns $offset]

# M6 straps stand 2.16 um apart, so every channel and strip on the 2.16 um
# grid holds one of each net
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 4.32 -spacing 1.872 -offset 0.936

add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.428
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 21.6 -offset 4.6

# the M9 pins run to the outline and meet those of the stacked blocks
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 21.6 -offset 4.6 -extend_to_boundary

# the default via arrays break the V6 spacing of the kit's deck and the
# check of the wires in the GDS at V8, hence the cut pitches
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, joined at their M5 supply pins
set tile_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name tile -macro -cells [lsort -unique $tile_cells] -halo 0 \
  -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# the kit gives M8 and M9 no resistance, which stops the grid check; values from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
