# Detailed route of the route mend, then fill and supplies

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)

detailed_route -output_drc [file join $reports route_mend_drc.rpt] \
    -droute_end_iter $route(end_iteration) -no_pin_access -verbose 1
puts "route mend: [detailed_route_num_drvs] violations"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
save_stage
