# Top pins: operand stream west, drain and status east, scan by tile column

source [file join [file dirname [info script]] common.tcl]

open_stage

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc bits {name from to} {
    set names {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Put one pin on a track of its layer at the given position along the edge.
# The tracks come from the block, because the platform's M4 tracks (48 nm)
# differ from the LEF's pitch, and pins on the LEF's pitch had no access
# point in detailed routing (DRT-0074).
proc put_pin {name side position} {
    global pins die
    set layer [$::tech findLayer $pins(${side}_layer)]
    set width [um [$layer getWidth]]
    set grid [$::block findTrackGrid $layer]
    if {$side in {north south}} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set pitch [um $step]
    set offset [um $origin]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $side {
        north { set location [list $position [um [$die yMax]]] }
        south { set location [list $position [um [$die yMin]]] }
        west  { set location [list [um [$die xMin]] $position] }
        east  { set location [list [um [$die xMax]] $position] }
    }
    # The pin runs along its layer's direction, into the die.
    set size [expr {$side in {north south} ? [list $width $pins(length)] : [list $pins(length) $width]}]
    place_pin -pin_name $name -layer [$layer getName] -location $location \
        -pin_size $size -force_to_die_boundary
    lappend ::placed $name
}

# Spread pins evenly from one position to another.
proc spread {names side from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        put_pin $name $side [expr {$from + ($index + 0.5) * $step}]
        incr index
    }
}

set placed {}

# West edge, north to south
# Byte n of either half of op_data feeds output row n or output column n,
# whichever the router makes of it, so both halves' byte n sit together at
# the height of tile row n / 4. Handshake, checksum, clock and scan enable
# sit in the middle.
set west {}
for {set byte 15} {$byte >= 0} {incr byte -1} {
    if {$byte == 7} {
        lappend west op_valid op_ready {*}[bits op_kind 0 1] op_last \
            {*}[bits op_data 256 271] clk rst_n scan_en
    }
    lappend west {*}[bits op_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] \
        {*}[bits op_data [expr {128 + 8 * $byte}] [expr {128 + 8 * $byte + 7}]]
}
spread [lreverse $west] west [um [$core yMin]] [um [$core yMax]]

# East edge
# The drain and status registers sit at the east end of the south strip,
# so their pins fill the south end of the east edge, status above drain.
set east [list {*}[lreverse [bits drain_data 0 127]] drain_ready drain_valid \
    {*}[lreverse [bits status_data 0 23]] status_ready status_valid]
set east_top [expr {[um [$core yMin]] + [llength $east] * $pins(east_pitch)}]
spread $east east [um [$core yMin]] $east_top

# Scan
# Tile (r, c) holds chains 8r + 2c and 8r + 2c + 1, whose tile pins sit at
# the west and east ends of the tile's edges. Every tile chain has its
# ports on the south edge, under its tile column's ends, one pair of
# tracks a tile row. The plain registers of u_scan_edge at both ends of
# each chain are fixed in the south strip beside those ports, among the
# top's own registers and their clock leaves. Placed by their ports at the
# north and south edges instead, the ones in the array's corners had no
# other register of the top near them, and the tree reached them late and
# with slow edges (runs/top-route-03.rst).
set tile_ports {}
foreach inst [$block getInsts] {
    if {![regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column]} continue
    set box [$inst getBBox]
    set offset [expr {$row * 2.0 + 1.0}]
    foreach half {0 1} {
        set chain [expr {8 * $row + 2 * $column + $half}]
        set x [expr {$half ? [um [$box xMax]] - $offset - 1.0 : [um [$box xMin]] + $offset}]
        put_pin "scan_in\[$chain\]" south $x
        put_pin "scan_out\[$chain\]" south [expr {$x + 0.5}]
        lappend tile_ports [list $chain $row $x]
    }
}

# Edge registers: the one after scan_in[k] and the one before scan_out[k]
# stand over their ports, each tile row's pair in rows of its own a few
# rows above the core's south edge, on the first free sites.
proc free_x {row_box x width occupied} {
    set step $::site_width
    set origin [$row_box xMin]
    set x [expr {$origin + int(round(($x - $origin) / double($step))) * $step}]
    for {set tries 0} {$tries < 400} {incr tries} {
        set clash 0
        foreach box $occupied {
            lassign $box x0 y0 x1 y1
            if {$x < $x1 && $x + $width > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
                set clash 1
                break
            }
        }
        if {!$clash && $x + $width <= [$row_box xMax]} {
            return $x
        }
        incr x $step
    }
    utl::error FLW 46 "no free site for an edge register near x [um $x]"
}
# The row segment that holds x, at the given count of row heights above
# the core's south edge
proc row_at {level x} {
    set rows [$::block getRows]
    set height [[[lindex $rows 0] getSite] getHeight]
    set y [expr {[$::core yMin] + $level * $height}]
    foreach row $rows {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
            return $row
        }
    }
    utl::error FLW 50 "no row at [um $y] um that holds x [um $x]"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] getName] ne "gemm_tile"} {
        set box [$inst getBBox]
        if {[$box yMin] < [$core yMin] + 40 * $dbu} {
            lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set edge {}
foreach inst [$block getInsts] {
    # The database keeps the brackets of a register's name escaped.
    if {[regexp {^u_scan_edge/(tile_scan_in|scan_out)\\?\[(\d+)\\?\]} [$inst getName] -> kind chain]} {
        dict lappend edge $kind,$chain $inst
    }
}
set edge_placed 0
foreach port $tile_ports {
    lassign $port chain row x
    foreach {kind level} {tile_scan_in 0 scan_out 1} {
        set matches [expr {[dict exists $edge $kind,$chain] ? [dict get $edge $kind,$chain] : {}}]
        if {[llength $matches] != 1} {
            utl::error FLW 47 "[llength $matches] instances for the edge register $kind\[$chain\]"
        }
        set inst [lindex $matches 0]
        set row_inst [row_at [expr {4 + 2 * $row + $level}] [expr {round($x * $dbu)}]]
        set row_box [$row_inst getBBox]
        set width [[$inst getMaster] getWidth]
        set left [free_x $row_box [expr {round($x * $dbu) - $width / 2}] $width $occupied]
        $inst setOrient [$row_inst getOrient]
        $inst setLocation $left [$row_box yMin]
        $inst setPlacementStatus FIRM
        lappend occupied [list $left [$row_box yMin] [expr {$left + $width}] [$row_box yMax]]
        incr edge_placed
    }
}
if {$edge_placed != 2 * $scan(block_chains)} {
    utl::error FLW 48 "fixed $edge_placed edge registers, expected [expr {2 * $scan(block_chains)}]"
}
utl::info FLW 49 "$edge_placed edge registers fixed in the south strip"
set own {}
for {set chain $scan(first_port)} {$chain < $scan(first_port) + $scan(chains)} {incr chain} {
    lappend own [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set step [expr {([um [$core xMax]] - [um [$core xMin]]) / [llength $own]}]
set index 0
foreach pair $own {
    set x [expr {[um [$core xMin]] + ($index + 0.5) * $step}]
    # Clear of the tile chains' ports by 2 um at least
    set moved 1
    while {$moved} {
        set moved 0
        foreach port $tile_ports {
            set other [lindex $port 2]
            if {$x > $other - 2.5 && $x < $other + 2.5} {
                set x [expr {$other + 2.5}]
                set moved 1
            }
        }
    }
    put_pin [lindex $pair 0] south $x
    put_pin [lindex $pair 1] south [expr {$x + 0.5}]
    incr index
}

# Every port must have been named above.
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 44 "ports left unplaced: [join $missing {, }]"
}
utl::info FLW 45 "[llength $west] pins west, [llength $east] east, [expr {[llength $placed] - [llength $west] - [llength $east]}] north and south"

save_stage
