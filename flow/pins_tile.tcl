# Tile pins: inputs on the north edge, chain and scan outputs on the south

source [file join [file dirname [info script]] common.tcl]

open_stage

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc slice {name lane width} {
    set names {}
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# North edge, west to east
# Lane p owns column p of the tile, so its column byte and its chain word
# sit over its slice of the core. The row bytes feed every lane and take
# their turn in the same slices. Shared control sits in the middle, and each
# scan input at the end of the half that its chain covers.
set north [list "scan_in\[0\]"]
for {set lane 0} {$lane < $floorplan(lanes)} {incr lane} {
    if {$lane == $floorplan(lanes) / 2} {
        lappend north clk rst_n ctl_beat ctl_end ctl_row_format ctl_col_format \
            ctl_commit ctl_restore ctl_clear scan_en chain_in_valid \
            {*}[bits chain_in_kind 2] {*}[bits chain_in_tag 4]
    }
    lappend north {*}[slice col_data $lane 8] {*}[slice row_data $lane 8] \
        {*}[slice chain_in_data $lane 32]
}
lappend north "scan_in\[1\]"

# South edge
# Each output sits under its input on the north edge, so a token crosses the
# channel to the tile below in a straight wire.
set south {}
foreach name $north {
    if {[regsub {^chain_in_} $name chain_out_ out]} {
        lappend south $name $out
    } elseif {[regsub {^scan_in} $name scan_out out]} {
        lappend south $name $out
    }
}

# Place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]
set layer [[ord::get_db_tech] findLayer $pins(layer)]
set track_pitch [expr {double([$layer getPitchX]) / $dbu}]
set track_offset [expr {double([$layer getOffsetX]) / $dbu}]
set width [expr {double([$layer getWidth]) / $dbu}]
set pitch [expr {($right - $left) / [llength $north]}]
set x_of {}
set index 0
foreach name $north {
    set x [expr {$left + ($index + 0.5) * $pitch}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    dict set x_of $name $x
    place_pin -pin_name $name -layer $pins(layer) -location [list $x $top] \
        -pin_size [list $width $pins(length)] -force_to_die_boundary
    incr index
}
foreach {input output} $south {
    place_pin -pin_name $output -layer $pins(layer) -location [list [dict get $x_of $input] 0] \
        -pin_size [list $width $pins(length)] -force_to_die_boundary
}

# Every port must have been named above.
set placed [concat $north [dict values $south]]
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 20 "ports left unplaced: [join $missing {, }]"
}
utl::info FLW 21 [format "%d pins north at %.3f um pitch, %d south" [llength $north] $pitch [expr {[llength $south] / 2}]]

save_stage
