# Global placement, timing and routability driven

source [file join [file dirname [info script]] common.tcl]

open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_global_routing_layer_adjustment $routing(signal) 0.25

global_placement -density $place(density) -timing_driven -routability_driven

estimate_parasitics -placement
report_stage global_place
save_stage
