# Port buffers, electrical repair and setup repair before the clock tree

source [file join [file dirname [info script]] common.tcl]

open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)
estimate_parasitics -placement

# Every port that switches gets a buffer of its own next to the pin.
buffer_ports -inputs -outputs
# At the top, nets across the array detour round the tiles once routed,
# and a 212 um net read 533 ps of slew where placement saw less than 320,
# so wire length is limited there.
set wire_limit {}
if {[info exists repair(max_wire_length)]} {
    set wire_limit [list -max_wire_length $repair(max_wire_length)]
}
repair_design -verbose -slew_margin $repair(design_margin) \
    -cap_margin $repair(design_margin) {*}$wire_limit

estimate_parasitics -placement
report_stage electrical
repair_timing -setup -setup_margin $repair(setup_margin) -repair_tns 100 -verbose

report_stage repair
save_stage
