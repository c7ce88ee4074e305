# Top floorplan: the 4 x 4 tile array in the east, strips to the west and south

source [file join [file dirname [info script]] common.tcl]

read_technology
read_libraries
read_verilog $::env(FLOW_IN)
link_design $design
read_constraints

# Outline
# The array is four tiles and three channels on each side. North and east
# of it stays one channel's width for the wiring into the first tile row
# and along the east edge. The south strip holds the comparator, the
# collector and the drain and status registers. The die is 1.1 times as
# wide as it is tall, and the west strip (port, router, trunk drivers and
# checksum lanes) takes the width that this leaves.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set tile [[ord::get_db] findMaster gemm_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set channel $floorplan(channel)
set array_width [expr {4 * $tile_width + 3 * $channel}]
set array_height [expr {4 * $tile_height + 3 * $channel}]
set margin $floorplan(core_margin)

set core_height [expr {$floorplan(edge_space) + $array_height + $floorplan(south_strip)}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [snap [expr {$floorplan(aspect) * $die_height}] $site_width]
set core_width [expr {$die_width - 2 * $margin}]
set west_strip [expr {$core_width - $array_width - $floorplan(edge_space)}]
utl::info FLW 40 [format "tile %.3f x %.3f um, array %.2f x %.2f um" \
    $tile_width $tile_height $array_width $array_height]
utl::info FLW 41 [format "die %.3f x %.3f um, west strip %.2f um, south strip %.2f um" \
    $die_width $die_height $west_strip $floorplan(south_strip)]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Tiles
# u_tile_R_C goes to tile row R from the north and tile column C from the
# west, all in R0, so every column's chain runs straight down.
set array_left [expr {$margin + [snap $west_strip $site_width]}]
set array_top [expr {$margin + [snap [expr {$floorplan(south_strip) + $array_height}] $row_height]}]

# The tile's pins sit on the M5 tracks of its own origin. A tile whose x is
# off the top's M5 pitch leaves them between the top's tracks, where the
# router found no access point (DRT-0073), so each tile's x is snapped to
# that pitch and the channels vary by a few nm.
set pin_layer [[ord::get_db_tech] findLayer $floorplan(tile_pin_layer)]
set pin_pitch [expr {double([lindex [[[ord::get_db_block] findTrackGrid $pin_layer] getGridPatternX 0] 2]) / $dbu}]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "gemm_tile"} continue
    if {![regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column]} {
        utl::error FLW 42 "tile [$inst getName] has no row and column in its name"
    }
    set x [snap [expr {$array_left + $column * ($tile_width + $channel)}] $pin_pitch]
    set y [expr {$array_top - ($row + 1) * $tile_height - $row * $channel}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != $floorplan(macros)} {
    utl::error FLW 43 "placed $placed tiles, expected $floorplan(macros)"
}

# Channels
# The channels and the edge space north and east of the array carry the
# trunks, so they get soft blockages. Without them the placer spread a
# checksum lane through the channels (runs/top-place-01.rst). Repair can
# still put trunk buffers there.
set block [ord::get_db_block]
proc blockage {x0 y0 x1 y1} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
set array_right [expr {$array_left + $array_width}]
set array_bottom [expr {$array_top - $array_height}]
for {set gap 1} {$gap < 4} {incr gap} {
    set x [expr {$array_left + $gap * $tile_width + ($gap - 1) * $channel}]
    blockage $x $array_bottom [expr {$x + $channel}] $array_top
    set y [expr {$array_top - $gap * $tile_height - $gap * $channel}]
    blockage $array_left $y $array_right [expr {$y + $channel}]
}
blockage $array_left $array_top [expr {$margin + $core_width}] [expr {$margin + $core_height}]
blockage $array_right $array_bottom [expr {$margin + $core_width}] $array_top

# Ties
foreach {cell port} [list {*}$::env(TIELO_CELL_AND_PORT) {*}$::env(TIEHI_CELL_AND_PORT)] {
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $lib/$cell/$port
}

# Rows and taps
# The rows are cut around each tile with a small halo, so that no cell
# blocks the tile's pins at its edge.
tapcell \
    -distance $floorplan(tap_distance) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $floorplan(macro_halo) \
    -halo_width_y $floorplan(macro_halo)

save_stage
