# Instance boxes of a placed database, grouped by the unit that holds them
#   LAYOUT_DB=X.odb LAYOUT_BOXES=X.txt openroad -exit -no_init scripts/layout_boxes.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# The unit is the first level of the instance name, and a lane index where
# there is one, so the four lanes show apart.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock]} {
        set unit tile
    } elseif {[string match u_tile_* $name]} {
        set unit other
    } elseif {[regexp {^g_lane\[(\d)\]\.u_checksum_lane} $name -> lane]} {
        set unit "checksum_lane$lane"
    } elseif {[regexp {^(u_[a-z_]+)/g_lane\[(\d)\]} $name -> top lane]} {
        set unit "$top/$lane"
    } elseif {[regexp {^g_lane\[(\d)\]} $name -> lane]} {
        set unit "lane$lane"
    } elseif {[regexp {^(u_[a-z_]+)} $name -> top]} {
        set unit $top
    } else {
        set unit other
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $unit \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
