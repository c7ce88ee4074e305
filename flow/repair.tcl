# Port buffers, electrical repair and setup repair before the clock tree

source [file join [file dirname [info script]] common.tcl]

open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)
estimate_parasitics -placement

# Every port that switches gets a buffer of its own next to the pin.
buffer_ports -inputs -outputs
repair_design -verbose -slew_margin $repair(design_margin) \
    -cap_margin $repair(design_margin)

estimate_parasitics -placement
report_stage electrical
repair_timing -setup -setup_margin $repair(setup_margin) -repair_tns 100 -verbose

report_stage repair
save_stage
