# Tile power grid: rails on M1 and M2, straps on M5 and M6, pins on M6

source [file join [file dirname [info script]] common.tcl]

open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the tile's supply pins. The top reaches them from M7
# straps that cross the whole tile, so they run the full core width.
define_pdn_grid -name tile -voltage_domains CORE -pins $pdn(pin_layer)
add_pdn_stripe -grid tile -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid tile -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid tile -layer M5 -width $pdn(m5_width) -spacing 0.072 \
    -pitch $pdn(m5_pitch) -offset [expr {$pdn(m5_pitch) / 2}]
add_pdn_stripe -grid tile -layer M6 -width $pdn(m6_width) -spacing 0.096 \
    -pitch $pdn(m6_pitch) -offset [expr {$pdn(m6_pitch) / 2}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# The cells are not placed yet, so only the grid itself is traced here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage
