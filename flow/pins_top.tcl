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
# the west and east ends of its north and south edges. Tile rows 0 and 1
# take their ports on the north edge and rows 2 and 3 on the south edge,
# each over its tile column's ends. The top's own chains, cut by x after
# placement, have their ports spread along the south edge in the same order.
foreach inst [$block getInsts] {
    if {![regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column]} continue
    set box [$inst getBBox]
    set side [expr {$row < 2 ? "north" : "south"}]
    set offset [expr {($row % 2) * 2.0 + 1.0}]
    foreach half {0 1} {
        set chain [expr {8 * $row + 2 * $column + $half}]
        set x [expr {$half ? [um [$box xMax]] - $offset - 1.0 : [um [$box xMin]] + $offset}]
        put_pin "scan_in\[$chain\]" $side $x
        put_pin "scan_out\[$chain\]" $side [expr {$x + 0.5}]
    }
}
set own {}
for {set chain $scan(first_port)} {$chain < $scan(first_port) + $scan(chains)} {incr chain} {
    lappend own [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set step [expr {([um [$core xMax]] - [um [$core xMin]]) / [llength $own]}]
set index 0
foreach pair $own {
    set x [expr {[um [$core xMin]] + ($index + 0.5) * $step}]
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
