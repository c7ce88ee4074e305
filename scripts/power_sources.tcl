# Bump feed points of the top's supplies, as TOML for its sign-off file
#
#   SOURCES_DB=build/flow/gemm_top/5_pdn.odb openroad -exit -no_init scripts/power_sources.tcl
#
# The bumps stand on a square grid of two M9 strap pitches, VDD and VSS in
# a checkerboard. Each bump feeds the M9 strap of its own rail under its
# 16 um pad at three points 7.2 um apart.

read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {double([$die dy]) / $dbu}]

# M9 straps of each rail, west to east
foreach rail {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    if {![llength $straps]} {
        error "no M9 straps on $rail"
    }
    set strap($rail) [lsort -real -unique $straps]
}
if {[llength $strap(VDD)] != [llength $strap(VSS)]} {
    error "VDD has [llength $strap(VDD)] M9 straps and VSS [llength $strap(VSS)]"
}

# Bump grid
set pitch 43.2
set rows [expr {int(($height - $pitch / 2) / $pitch) + 1}]
set points {VDD {} VSS {}}
for {set column 0} {$column * 2 < [llength $strap(VDD)]} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set rail [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [lindex $strap($rail) [expr {$column * 2}]]
        set y [expr {$pitch / 2 + $row * $pitch}]
        foreach offset {-7.2 0 7.2} {
            dict lappend points $rail [format {["M9", %.2f, %.2f]} $x [expr {$y + $offset}]]
        }
    }
}

puts "\[power\]"
foreach rail {VDD VSS} {
    puts "sources.$rail = \["
    foreach point [dict get $points $rail] {
        puts "    $point,"
    }
    puts "\]"
}
