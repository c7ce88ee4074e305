# Clock tree, then setup and hold repair against the built tree

source [file join [file dirname [info script]] common.tcl]

open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)
# The platform estimates clock wires at 51 ohm/um, where M5 has about 19,
# and the tree's trunks run on M5 and above.
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_tree.tcl]
if {[info exists cts(tile_tree)] && $cts(tile_tree)} {
    # The tiles on a tree of their own (the top)
    build_split_clock_tree
} else {
    repair_clock_inverters
    clock_tree_synthesis {*}[clock_tree_args]
}
estimate_parasitics -placement
detailed_placement

if {[info exists cts(restitch)] && $cts(restitch)} {
    source [file join [file dirname [info script]] scan_restitch.tcl]
    set folder [file dirname $::env(FLOW_OUT)]
    restitch_by_leaf [file join $folder scan_chains.txt] [file join $folder scan_chains_cts.txt]
}

# Port budgets follow the tree: the SDC is read again with the tree built,
# so that input and output delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage cts_tree
report_clock_skew > [file join $reports cts_skew.rpt]

repair_timing -setup -setup_margin $repair(setup_margin) -repair_tns 100
# Hold is repaired with a margin beyond the SDC's 8 ps of hold uncertainty,
# since flat timing and extraction read a few ps worse than the flow.
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew >> [file join $reports cts_skew.rpt]
save_stage
