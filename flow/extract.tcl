# Parasitics of a routed database, written as SPEF
#
# It runs in a session of its own, because extract_parasitics drops the
# router's patches from the wires that the calling stage goes on to edit.

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(FLOW_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_SPEF_OUT)
