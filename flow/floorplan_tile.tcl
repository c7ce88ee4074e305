# Tile floorplan: square core sized from the synthesized area, rows, taps

source [file join [file dirname [info script]] common.tcl]

read_technology
read_libraries
read_verilog $::env(FLOW_IN)
link_design $design
read_constraints

# Core size
# The routed tile is to sit at floorplan(utilization) of the core. The cells
# grow twice on the way: every plain flop becomes an SDFHx1 (0.0729 um2 more
# for a DFFHQNx1), and the scan netlist then grows by floorplan(growth) in
# placement, the clock tree and repair. Taps are counted at one per 25 um of
# row plus the two end caps. Example: the tile's 3,731.3 um2 with 3,502 flops
# gives 3,986.6 um2 of scan netlist, 4,066.3 um2 routed at 2% and, with
# 1,878 taps, a core of 84.51 um (313 rows).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set synth_area 0.0
set flops 0
set swap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + [master_area $master]}]
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
        set swap_area [expr {$swap_area + [master_area $scan_master] - [master_area $master]}]
    }
}
set scan_area [expr {$synth_area + $swap_area}]
set routed_area [expr {$scan_area * (1 + $floorplan(growth))}]

set row_height [expr {double([[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getHeight]) / $dbu}]
set tap_area [master_area [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]]
set side [expr {sqrt($routed_area / $floorplan(utilization))}]
for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {ceil($side / $row_height)}]
    set taps [expr {$rows * (2 + ceil($side / $floorplan(tap_distance)))}]
    set side [expr {sqrt(($routed_area + $taps * $tap_area) / $floorplan(utilization))}]
}
set side [expr {ceil($side / $row_height) * $row_height}]
set margin $floorplan(core_margin)
set die [expr {$side + 2 * $margin}]

utl::info FLW 1 [format "synthesized %.1f um2 with %d flops, scan netlist %.1f um2, routed estimate %.1f um2" \
    $synth_area $flops $scan_area $routed_area]
utl::info FLW 2 [format "core %.3f um square, die %.3f um" $side $die]

initialize_floorplan \
    -die_area [list 0 0 $die $die] \
    -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Ties
# Each constant load gets its own tie cell, placed next to it later.
foreach {cell port} [list {*}$::env(TIELO_CELL_AND_PORT) {*}$::env(TIEHI_CELL_AND_PORT)] {
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $lib/$cell/$port
}

# Taps
tapcell \
    -distance $floorplan(tap_distance) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)

save_stage
