# ECO on the routed database: timing repair on extracted parasitics, then
# only the nets whose pins changed or moved are routed again. With nothing
# to repair the database passes through unchanged.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set block [ord::get_db_block]

proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}
define_process_corner -ext_model_index 0 X
extract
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

remove_fillers
set before [snapshot $block]
global_route -start_incremental
repair_timing -setup -setup_margin $repair(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $eco(hold_target)
detailed_placement
set after [snapshot $block]

# Every net on an instance that is new, resized or moved loses its wires
set nets {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc [file join $reports eco_drc.rpt] \
    -droute_end_iter $route(end_iteration) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose

extract
report_stage eco
save_stage
