# ECO on the routed database: timing repair on extracted parasitics, then
# only the nets whose pins changed or moved are routed again. With nothing
# to repair the database passes through unchanged.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set block [ord::get_db_block]

# Parasitics of the routed input
set spef [file rootname $::env(FLOW_OUT)]_input.spef
set ::env(FLOW_SPEF_OUT) $spef
exec openroad -exit -no_init -threads [ord::thread_count] \
    [file join [file dirname [info script]] extract.tcl] \
    > [file rootname $::env(FLOW_OUT)]_extract.log 2>@1
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_stage eco_before
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup >= 0 && $hold >= $eco(hold_target)} {
    puts "eco: nothing to repair (setup $setup ps, hold $hold ps)"
    save_stage
    return
}

# Instances before the edit: master and place
proc snapshot {block} {
    set found {}
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $found
}

# Repair on the extracted parasitics. The incremental global route starts
# only afterwards, because it switches repair to global-route estimates.
remove_fillers
set before [snapshot $block]
repair_timing -setup -setup_margin $repair(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $eco(hold_target)
global_route -start_incremental
detailed_placement
set after [snapshot $block]

# Instances that are new, resized or moved
set changed {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    lappend changed [$block findInst $name]
}

# Their neighbours within eco(halo)
# The router stopped with DRT-1231 on a pin next to a new hold buffer whose
# own net kept its wires, so the nets of neighbouring cells are routed
# again too.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($eco(halo) * $dbu)}]
set bin [expr {5 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
}
set touched {}
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins "$bx $by"]} continue
            foreach other [dict get $bins "$bx $by"] {
                set near [$other getBBox]
                if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
                dict set touched [$other getName] $other
            }
        }
    }
}

# Every net on those instances loses its wires. Its pins are connected
# again so that the incremental route takes it up.
set nets {}
dict for {name inst} $touched {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach term [$net getITerms] {
        $term disconnect
        $term connect $net
    }
}
puts "eco: [llength $changed] instances changed, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc [file join $reports eco_drc.rpt] \
    -droute_end_iter $route(end_iteration) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
save_stage
