# Detailed route of the ECO's edits, then fill and supplies

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)

detailed_route -output_drc [file join $reports eco_drc.rpt] \
    -droute_end_iter $route(end_iteration) -verbose 1
puts "eco route: [detailed_route_num_drvs] violations"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
save_stage
