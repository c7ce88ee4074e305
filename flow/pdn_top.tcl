# Top power grid: rails and M5 to M6 straps in the strips and channels, M7
# straps over everything, M8 and M9 above with their pins on M9

source [file join [file dirname [info script]] common.tcl]

open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The tiles' obstructions cut the M5 and M6 straps over them, and the M7
# straps pass across every tile.
define_pdn_grid -name top -voltage_domains CORE -pins $pdn(pin_layer)
add_pdn_stripe -grid top -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid top -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid top -layer M5 -width $pdn(m5_width) -spacing 0.072 \
    -pitch $pdn(m5_pitch) -offset [expr {$pdn(m5_pitch) / 2}]
add_pdn_stripe -grid top -layer M6 -width $pdn(m6_width) -spacing 0.096 \
    -pitch $pdn(m6_pitch) -offset [expr {$pdn(m6_pitch) / 2}]
add_pdn_stripe -grid top -layer M7 -width $pdn(m7_width) -spacing 0.8 \
    -pitch $pdn(m7_pitch) -offset [expr {$pdn(m7_pitch) / 2}]
add_pdn_stripe -grid top -layer M8 -width $pdn(m8_width) -spacing 2.0 \
    -pitch $pdn(m8_pitch) -offset [expr {$pdn(m8_pitch) / 2}]
add_pdn_stripe -grid top -layer M9 -width $pdn(m9_width) -spacing 2.0 \
    -pitch $pdn(m9_pitch) -offset [expr {$pdn(m9_pitch) / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's own V6 arrays stand 34 nm apart where the deck wants 45, and
# its V8 arrays fail the GDS wire check, so both get a cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Each tile's M6 straps are its supply pins, reached from the M7 straps.
# The halo stops the top's M5 and M6 straps short of the tiles' edges, where
# the tiles' scan-chain pins stand on M5 every 0.412 um; straps up to the
# edge shorted to those pins in detailed routing.
define_pdn_grid -name tiles -macro -cells gemm_tile -voltage_domains CORE \
    -halo $pdn(tile_halo)
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# The cells are not placed yet, so only the grid itself is traced here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage
