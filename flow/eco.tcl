# Timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set block [ord::get_db_block]
set out [file rootname $::env(FLOW_OUT)]
set scripts [file dirname [info script]]
source [file join $scripts canonical.tcl]

# The repairs run in this session, which make starts on one thread so that
# they repeat. Extraction and the detailed route run in sessions of their
# own, on FLOW_ROUTE_THREADS.
set route_threads [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : [ord::thread_count]}]

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the wires that this session goes on to edit.
proc extract {database spef} {
    set ::env(FLOW_IN) $database
    set ::env(FLOW_SPEF_OUT) $spef
    exec openroad -exit -no_init -threads $::route_threads \
        [file join $::scripts extract.tcl] > [file rootname $spef]_extract.log 2>@1
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_sdc_again
}

# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), chosen when the SDC is read. Read before the extracted
# parasitics, as open_stage does, it was a register whose extracted arrival
# lay about 20 ps from the mean, and top-route-06's ECO saw input hold
# 19.6 ps better than sign-off did, so it left 28 input paths missing hold
# at FF. The SDC is read again whenever the parasitics or the tree change.
#
# The tiles' Liberty views carry one clock-to-output table for each pin,
# from the late analysis, since write_timing_model writes no early one, and
# the top reads that table for hold as well. On the tile's final database
# at FF, the early arrival at each of its 137 outputs lay 3.7 to 4.7% under
# its table (chain_out_data[39]: 166.86 ps against 175.09), and
# top-route-12's ECO, which repaired hold on the views to its 10 ps target,
# left u_tile_3_1's chain_out_data[39] at -0.37 ps in flat timing, 9.7 ps
# under the views' +9.31, where no threshold-voltage swap helped. With the
# tiles' early cell derate at eco(tile_early_derate) in place of the SDC's
# 0.95, the views read that path and the three next to it 0.8 to 1.0 ps
# under flat timing (a trial on top-route-12's route mend; 0.90 read them
# 0.8 to 0.9 ps over), so the ECO's repairs read the tiles so, and the
# SDC itself, which sign-off reads, is not changed.
proc read_sdc_again {} {
    global eco
    read_sdc $::env(FLOW_SDC)
    if {[info exists eco(tile_early_derate)]} {
        set names {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend names [$inst getName]
            }
        }
        if {[llength $names] != $::floorplan(macros)} {
            utl::error FLW 79 "ECO: [llength $names] tile instances, not $::floorplan(macros)"
        }
        set_timing_derate -early -cell_delay $eco(tile_early_derate) [get_cells $names]
    }
}

proc report_electrical {name} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $::reports ${name}_electrical.rpt]
    return [sta::max_slew_violation_count]
}

proc read_log {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Timing of the routed input, without fill
extract $::env(FLOW_IN) ${out}_input.spef
remove_fillers
report_stage eco_before
set slew [report_electrical eco_before]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slew]
if {$setup >= 0 && $hold >= $eco(hold_target) && $slew == 0} {
    puts "eco: nothing to repair"
    filler_placement $::env(FILL_CELLS)
    save_stage
    exit
}

# Instances and connections before the edit
proc instance_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_connections {block} {
    set connections {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach term [$net getITerms] {
            lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
        }
        foreach term [$net getBTerms] {
            lappend names [$term getName]
        }
        dict set connections [$net getName] [lsort $names]
    }
    return $connections
}

set instances_before [instance_states $block]
set connections_before [net_connections $block]

# Repair on the extracted parasitics
# The resizer estimates the nets that it changes from placement, and every
# other net keeps its extraction. The incremental global route starts only
# afterwards: started before the edits, it made repair_timing estimate
# nets from global routes, and on the top that stopped with GRT-0703.
est::set_parasitics_src placement
if {[info exists eco(tile_lead)]} {
    # The top: the tiles' lead and the port registers' leaves first
    source [file join $scripts eco_clock.tcl]
    eco_clock
    read_sdc_again
    report_stage eco_clock
}
repair_design -slew_margin $repair(design_margin) -cap_margin $repair(design_margin)
repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $eco(hold_target) -setup_margin $eco(setup_margin)
global_route -start_incremental

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]} continue
    if {[lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets to route again: those on a new, resized or moved cell, and those
# whose pins changed (new nets, swapped pins, removed buffers)
set instances_after [instance_states $block]
set changed 0
set nets {}
dict for {name state} $instances_after {
    if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq $state} continue
    incr changed
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
set removed 0
foreach name [dict keys $instances_before] {
    if {![dict exists $instances_after $name]} {
        incr removed
    }
}
dict for {name connection} [net_connections $block] {
    if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq $connection} continue
    dict set nets $name [$block findNet $name]
}

# The wires go, and each pin is connected again so that the incremental
# global route sees the net as changed.
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach term [$net getITerms] {
        $term disconnect
        $term connect $net
    }
}
puts "eco: $changed instances new or changed, $removed removed, [dict size $nets] nets to route"
global_route -end_incremental
global_connect

# The router's session routes only nets with a route guide. A net that the
# clock step or the repairs created before -start_incremental gets none
# from -end_incremental (top-route-05: 474 such nets went unrouted). Each
# such net is made anew, under its name and with its pins, inside a second
# incremental global route, which routes a net created after its start
# (a one-buffer trial on the tile: no guide, then 3). A net still without
# a guide stops the stage here rather than after the detailed route.
proc unguided_nets {nets} {
    set unguided {}
    dict for {name net} $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {![llength [$net getGuides]]} {
            lappend unguided $name
        }
    }
    return $unguided
}
set unguided [unguided_nets $nets]
if {[llength $unguided]} {
    utl::info FLW 78 "ECO: [llength $unguided] nets without a route guide are made anew"
    global_route -start_incremental
    foreach name $unguided {
        set old [dict get $nets $name]
        set fresh [odb::dbNet_create $block ${name}_eco_anew]
        $fresh setSigType [$old getSigType]
        if {[$old getNonDefaultRule] ne "NULL"} {
            $fresh setNonDefaultRule [$old getNonDefaultRule]
        }
        foreach term [$old getITerms] {
            $term disconnect
            $term connect $fresh
        }
        foreach term [$old getBTerms] {
            $term disconnect
            $term connect $fresh
        }
        odb::dbNet_destroy $old
        $fresh rename $name
        dict set nets $name $fresh
    }
    global_route -end_incremental
    global_connect
    set unguided [unguided_nets $nets]
}
if {[llength $unguided]} {
    utl::error FLW 76 "ECO: [llength $unguided] of the nets to route have no route guide, first [lindex $unguided 0]"
}

# Nets on the scan flops' scan pins (eco(scan_pins)) that are not yet to
# be routed, with wires
proc scan_pin_nets {block pins skip} {
    set found {}
    foreach inst [$block getInsts] {
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
            dict set found [$net getName] $net
        }
    }
    return $found
}

# Detailed route in sessions of its own
# A router pass that rips up an untouched net may find a pin of it without
# an access point (DRT-1231) and stop. That net then loses its wires as
# well, and the route starts again from this database.
# The stops have all come on scan pins of scan flops that the ECO did not
# touch: on scan inputs (SI) three attempts running in top-route-05, whose
# fourth, with every scan input's net routed again, routed clean; and on
# scan enables (SE) in rebuild-01 and in both of top-route-11's attempts
# (25 to 45 minutes into a 12-thread route each), where only the one net
# was routed again after each stop. Where the settings say so, every net on
# each of those pins is routed again from the first attempt, so that no
# such net keeps wires for the router to rip up.
if {[info exists eco(scan_pins_first)] && $eco(scan_pins_first)} {
    set more [scan_pin_nets $block $eco(scan_pins) $nets]
    dict for {name net} $more {
        odb::dbWire_destroy [$net getWire]
        dict set nets $name $net
    }
    utl::info FLW 77 "ECO detailed route: [dict size $more] more nets on scan pins $eco(scan_pins) are routed again"
}
set placed ${out}_placed.odb
set log ${out}_route.log
# The input route's violation markers no longer hold after the edits, and
# a database rebuilt in content order cannot carry them: they go, and the
# route writes its own.
foreach category [$block getMarkerCategories] {
    odb::dbMarkerCategory_destroy $category
}
set attempt 1
while 1 {
    write_db $placed
    # The repairs above put new cells and nets in table places that change
    # from run to run, so the route reads the database rebuilt in an order
    # that follows its content (flow/canonical.tcl).
    canonical_order $placed
    set ::env(FLOW_IN) $placed
    if {![catch {exec openroad -exit -no_init -threads $::route_threads \
            [file join $scripts eco_route.tcl] > $log 2>@1}]} break
    set stuck_pins {}
    foreach {match pin} [regexp -all -inline \
            {DRT-1231\] Pin (\S+) does not have access point} [read_log $log]] {
        lappend stuck_pins $pin
    }
    if {$stuck_pins eq {}} {
        utl::error FLW 70 "ECO detailed route failed, see $log"
    }
    if {$attempt >= $eco(route_attempts)} {
        utl::error FLW 71 "ECO detailed route: pins without access point after $attempt attempts"
    }
    set more {}
    foreach pin [lsort -unique $stuck_pins] {
        set net [[$block findITerm $pin] getNet]
        if {[dict exists $nets [$net getName]]} {
            utl::error FLW 73 "ECO detailed route: $pin has no access point on a net that was routed again"
        }
        utl::warn FLW 72 "ECO detailed route: $pin has no access point, net [$net getName] is routed again"
        dict set more [$net getName] $net
    }
    # After a stop on a scan pin, every net on the scan pins is routed
    # again, where the first attempt did not already do so.
    if {[info exists eco(scan_pins)]} {
        foreach pin [lsort -unique $stuck_pins] {
            if {[[[$block findITerm $pin] getMTerm] getName] ni $eco(scan_pins)} continue
            set scan [scan_pin_nets $block $eco(scan_pins) [dict merge $nets $more]]
            set more [dict merge $more $scan]
            utl::warn FLW 74 "ECO detailed route: [dict size $scan] more nets on scan pins are routed again"
            break
        }
    }
    dict for {name net} $more {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set nets $name $net
    }
    file rename -force $log ${out}_route_$attempt.log
    incr attempt
}
file delete $placed
regexp {eco route: (\d+) violations} [read_log $log] -> markers
puts "eco: detailed route in $attempt attempts, $markers violations"

# Every net with a driver and a load has wires. The router leaves a net
# that has no route guide unrouted without a word, and top-route-05 lost
# the ECO's 474 new nets so.
source [file join $scripts unrouted.tcl]
set unrouted [unrouted_nets $::env(FLOW_OUT)]
if {[llength $unrouted]} {
    utl::error FLW 75 "ECO: [llength $unrouted] connected nets have no wires, first [lindex $unrouted 0]"
}

# Timing of the result
extract $::env(FLOW_OUT) $out.spef
report_stage eco_after
set slew [report_electrical eco_after]
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d slew violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] $slew]
