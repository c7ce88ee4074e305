# Detailed placement and the placed timing report

source [file join [file dirname [info script]] common.tcl]

open_stage

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports place_electrical.rpt]
save_stage
