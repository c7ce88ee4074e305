# Mend of the router's last violations on a routed database
#
# The detailed route of the top's ECO can end with a few violations that
# its stubborn-tile passes do not clear. On top-route-07 three remained, all
# on one clock net that the ECO's clock step had given a new load 56 um
# away: its route guides still covered only its old pins, so the router
# reached the new pin off its guides, over a tile's edge on M6, and shorted
# it to the tile and to VDD. Each net named in the router's report loses its
# wires and is made anew, under its name and with its type, rule and pins,
# inside an incremental global route, which then gives it guides to every
# pin; the detailed route then routes those nets only. The stage fails if a
# mended net still has a pin outside its guides, or if violations remain.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] unrouted.tcl]

set ::clock_tree_built 1
open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set block [ord::get_db_block]

# The nets in the router's report of the input stage, supplies left out
set report [file join $::reports $mend(report)]
if {![file exists $report]} {
    utl::error FLW 100 "route mend: no router report $report"
}
set channel [open $report]
set text [read $channel]
close $channel
set markers [regexp -all -line {^violation type:} $text]
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 101 "route mend: net $name of the report is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set names $name 1
}
set names [dict keys $names]
utl::info FLW 102 "route mend: $markers violations in $mend(report), [llength $names] nets to route again"
if {$markers > 0 && ![llength $names]} {
    utl::error FLW 103 "route mend: violations on supplies or cells only, none on a net to route again"
}
if {!$markers} {
    save_stage
    exit
}

# Is each pin of a net inside one of its route guides?
proc pins_outside_guides {net} {
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    set outside {}
    foreach term [$net getITerms] {
        set pin [$term getBBox]
        set inside 0
        foreach box $boxes {
            if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax]
                && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend outside [[$term getInst] getName]/[[$term getMTerm] getName]
        }
    }
    return $outside
}

global_route -start_incremental
foreach name $names {
    set old [$block findNet $name]
    puts "route mend: $name ([$old getSigType]), pins outside its guides: [pins_outside_guides $old]"
    if {[$old getWire] ne "NULL"} {
        odb::dbWire_destroy [$old getWire]
    }
    set fresh [odb::dbNet_create $block ${name}_mend_anew]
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
}
global_route -end_incremental
global_connect
foreach name $names {
    set outside [pins_outside_guides [$block findNet $name]]
    if {[llength $outside]} {
        utl::error FLW 104 "route mend: $name still has pins outside its guides: $outside"
    }
}

# Every net on the scan flops' scan pins (mend(scan_pins)) is routed again
# from the first attempt, as in the ECO (flow/eco.tcl): the stops below came
# on such pins of flops that the stage did not touch (top-route-07 and
# top-route-09 here, top-route-11 in the ECO), and a net that keeps no wires
# is not ripped up by the router.
if {[info exists mend(scan_pins)]} {
    set rerouted {}
    foreach inst [$block getInsts] {
        foreach pin $mend(scan_pins) {
            set term [$inst findITerm $pin]
            if {$term eq "NULL"} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            dict set rerouted [$net getName] 1
        }
    }
    utl::info FLW 111 "route mend: [dict size $rerouted] more nets on scan pins $mend(scan_pins) are routed again"
}

# The route takes the access points that the ECO's route stored with every
# pin (-no_pin_access, in flow/route_mend_route.tcl). On top-route-07 the
# route stopped with DRT-1231 on the scan-enable pin of a flop on an
# untouched net, 25 minutes into its first iteration, both with pin access
# analysed again and with the stored points. After such a stop that pin's
# net also loses its wires, and the route starts again in a new session.
# The fill goes, as in the ECO, and comes back after the route.
remove_fillers
set placed [file rootname $::env(FLOW_OUT)]_placed.odb
set log [file rootname $::env(FLOW_OUT)]_route.log
set script [file join [file dirname [info script]] route_mend_route.tcl]
for {set attempt 1} {1} {incr attempt} {
    write_db $placed
    set ::env(FLOW_IN) $placed
    if {![catch {exec openroad -exit -no_init -threads [ord::thread_count] $script > $log 2>@1}]} break
    set channel [open $log]
    set text [read $channel]
    close $channel
    set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $stuck] || $attempt >= $mend(attempts)} {
        utl::error FLW 107 "route mend: detailed route failed in attempt $attempt, see $log"
    }
    foreach {match pin} $stuck {
        # The router prints the database's names, escapes and all. The
        # instance's name holds the hierarchy's slashes, so the pin's name
        # is split at the last one.
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
        if {$term eq "NULL"} {
            utl::error FLW 108 "route mend: pin $pin of DRT-1231 is not in the database"
        }
        set net [$term getNet]
        utl::warn FLW 109 "route mend: $pin has no access point, net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    file rename -force $log [file rootname $log]_$attempt.log
}
file delete $placed
set channel [open $log]
set text [read $channel]
close $channel
if {![regexp {route mend: (\d+) violations} $text -> left]} {
    utl::error FLW 110 "route mend: no violation count in $log"
}
puts "route mend: $left violations after $attempt attempts"
if {$left > 0} {
    utl::error FLW 105 "route mend: $left violations remain, see route_mend_drc.rpt"
}

set unrouted [unrouted_nets $::env(FLOW_OUT)]
if {[llength $unrouted]} {
    utl::error FLW 106 "route mend: [llength $unrouted] connected nets have no wires, first [lindex $unrouted 0]"
}
