# Detailed routing, filler cells and the supplies of every new cell

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)
if {![grt::have_routes]} {
    utl::error FLW 40 "the database has no global routes"
}

detailed_route -output_drc [file join $reports route_drc.rpt] \
    -droute_end_iter $route(end_iteration) -verbose 1
set markers [detailed_route_num_drvs]
puts "detailed route: $markers violations"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
save_stage
