# Scan chains stitched by location after global placement, and the scan
# enable tree

source [file join [file dirname [info script]] common.tcl]

open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set count [llength $flops]
if {$count == 0} {
    utl::error FLW 30 "no scan flops to stitch"
}

# Chain order
# The flops are cut by x into scan(chains) groups of equal size, the
# westmost group for the lowest port. Each group is walked in columns, down
# one and up the next, starting at the end nearest its scan input. The
# number of columns is odd when the scan output lies across the group from
# the input and even when it lies on the same side, so the chain also ends
# near its output. A column width of sqrt(3 A / n) keeps hops short, since
# each hop then costs about as much across the column as along it.
set flops [lsort -real -index 1 $flops]
set length [expr {int(ceil(double($count) / $scan(chains)))}]
# Over-long chains are still stitched, so that the layout goes on, and the
# floorplan check fails on them.
if {$length > $scan(max_length)} {
    utl::warn FLW 31 "$count flops need chains of $length, over $scan(max_length)"
}
set first_port [expr {[info exists scan(first_port)] ? $scan(first_port) : 0}]
set report [open [file join [file dirname $::env(FLOW_OUT)] scan_chains.txt] w]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 32 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
        $bterm connect $net
    }
    return $net
}

proc tied_low {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match TIELO* [$master getName]]} {
            return 1
        }
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            return [tied_low [[[$iterm getInst] findITerm A] getNet]]
        }
    }
    return 0
}

proc port_centre {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set port [expr {$first_port + $chain}]
    set group [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set xs [lmap flop $group {lindex $flop 1}]
    set ys [lmap flop $group {lindex $flop 2}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set area [expr {($east - $west + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    set columns [expr {max(1, int(round(($east - $west + 1) / sqrt(3.0 * $area / [llength $group]))))}]

    lassign [port_centre $block "scan_in\[$port\]"] in_x in_y
    lassign [port_centre $block "scan_out\[$port\]"] out_x out_y
    set across [expr {($in_y > $middle) != ($out_y > $middle)}]
    if {$columns % 2 != $across} {
        incr columns
    }
    set width [expr {($east - $west + 1) / $columns}]
    set from_west [expr {$in_x < ($west + $east) / 2}]
    set down [expr {$in_y > $middle}]

    set keyed {}
    foreach flop $group {
        lassign $flop inst x y
        set column [expr {min($columns - 1, int(($x - $west) / $width))}]
        if {!$from_west} {
            set column [expr {$columns - 1 - $column}]
        }
        set falling [expr {$column % 2 ? !$down : $down}]
        lappend keyed [list $column [expr {$falling ? -$y : $y}] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

    set previous [port_net $block "scan_in\[$port\]"]
    puts $report "chain $chain scan_in\[$port\] scan_out\[$port\] [llength $ordered]"
    foreach entry $ordered {
        set inst [lindex $entry 2]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $report [$inst getName]
    }

    # The RTL ties each scan output low, perhaps through a buffer. The port
    # moves to the chain's last flop, and anything else on it is an error.
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set old [$bterm getNet]
    if {$old ne "NULL" && ![tied_low $old]} {
        utl::error FLW 33 "scan_out\[$port\] is driven by logic, not a tie cell"
    }
    $bterm disconnect
    $bterm connect $previous
    utl::info FLW 34 [format "chain %d: %d flops in %d columns of %.2f um" $chain [llength $ordered] $columns $width]
}
close $report

# The tie cells and buffers that fed the scan outputs now drive nothing.
eliminate_dead_logic

# Scan enable tree
# Timing-driven placement buffers scan_en as one long string of buffers,
# over a nanosecond from the pin to the last SE. Those buffers are taken out
# and a tree is built instead: the loads are cut in halves across their wider
# side until each group has scan(enable_fanout) loads, one buffer at the
# centre of each group drives it, and the buffers are grouped the same way
# until the port can drive what is left.
set enable [[$block findBTerm scan_en] getNet]
set strung {}
set queue [list $enable]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend strung [$inst getName]
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}
if {[llength $strung]} {
    remove_buffers {*}$strung
}

proc halves {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halves [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [halves [lrange $sorted $half end] $size]]
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set buffer_master [$db findMaster $scan(enable_buffer)]
set loads [lmap iterm [$enable getITerms] {
    expr {[$iterm isInputSignal] ? [list {*}[iterm_location $iterm] $iterm] : [continue]}
}]
set level 0
while {[llength $loads] > $scan(enable_fanout)} {
    set next {}
    set index 0
    foreach group [halves $loads $scan(enable_fanout)] {
        set name scan_enable_${level}_$index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_out]
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    utl::info FLW 35 "scan enable level $level: [llength $next] buffers"
    set loads $next
    incr level
}

report_stage stitch
save_stage
