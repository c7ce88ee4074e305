# Global routing, then electrical and timing repair on its parasitics

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)
foreach {layers adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layers $adjustment
}

set congestion [file join $reports congestion.rpt]
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_stage global_route_first

# Repair on the routed estimate, then route the changes again
global_route -start_incremental
set wire_limit {}
if {[info exists repair(max_wire_length)]} {
    set wire_limit [list -max_wire_length $repair(max_wire_length)]
}
repair_design -slew_margin $repair(design_margin) -cap_margin $repair(design_margin) {*}$wire_limit
repair_timing -setup -setup_margin $repair(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
# On the top the incremental update once stopped on an edge whose usage had
# gone below zero (GRT-0229, usage=65535, after 1,623 hold buffers); the
# whole design is then routed again, which takes a few minutes.
if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
    utl::warn FLW 66 "incremental global routing stopped ($message); routing every net again"
    global_route -congestion_report_file $congestion -verbose
}
check_placement -verbose

# Setup repair removes buffers and hold repair adds weak ones, so slew is
# checked again on the new routes, with a second hold round after it. At
# the top, the first round left ctl_clear to two tiles at 1.3 ns of slew,
# and nine scan inputs 16 ps short of hold.
estimate_parasitics -global_routing
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    global_route -start_incremental
    repair_design -slew_margin $repair(design_margin) -cap_margin $repair(design_margin) {*}$wire_limit
    repair_timing -hold -hold_margin $cts(hold_margin)
    detailed_placement
    if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
        utl::warn FLW 67 "incremental global routing stopped ($message); routing every net again"
        global_route -congestion_report_file $congestion -verbose
    }
    check_placement -verbose
    estimate_parasitics -global_routing
}
report_stage global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports global_route_electrical.rpt]
save_stage
