# Tile views for the top: LEF, and Liberty for one corner a session

source [file join [file dirname [info script]] common.tcl]

# With several corners loaded, the fast view took the slow clock to output,
# which hides hold at the top, so each session loads exactly one corner.
set corner $::env(FLOW_CORNER)
# The typical view is for sign-off's typical corner and power only.
set libraries [expr {$corner eq "typical" ? "TC_NLDM_LIB_FILES" : "[string toupper $corner]_LIB_FILES"}]
foreach file $::env($libraries) {
    read_liberty $file
}
if {$corner eq "typical" && [info exists ::env(FLOW_TYPICAL_MACRO_LIBS)]} {
    foreach file $::env(FLOW_TYPICAL_MACRO_LIBS) {
        read_liberty $file
    }
}
read_db $::env(FLOW_IN)

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

# The views come from an SDC without port drivers, because the clock
# driver's delay would otherwise be counted into every arc.
set ::abstract_view 1
if {[info exists ::env(FLOW_CLOCK_BUILT)] && $::env(FLOW_CLOCK_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Each corner's library has a name of its own, so that the top can load
# both into one session.
write_timing_model -library_name ${design}_$corner $::env(FLOW_OUT)
if {[info exists ::env(FLOW_LEF)] && $::env(FLOW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}
