# Final database, netlist and DEF, extracted parasitics and the final
# timing report at both corners

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
set out [file rootname $::env(FLOW_OUT)]

# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
write_db $::env(FLOW_OUT)
write_def $out.def
write_verilog $out.v

# One extraction model serves both corners. The platform gives M8 and M9
# no resistance, so they get the extraction rules' figures first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out.spef
}
# The port budgets' reference register is chosen when the SDC is read, so
# it is read again on the extracted parasitics, as sign-off reads it
# (top-route-06: input hold 19.6 ps apart otherwise).
read_sdc $::env(FLOW_SDC)
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports final_electrical.rpt]
report_clock_skew > [file join $reports final_skew.rpt]
