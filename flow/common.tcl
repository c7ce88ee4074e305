# Session set-up shared by the stages

foreach name {FLOW_VARS FLOW_SETTINGS FLOW_SDC FLOW_IN FLOW_OUT DESIGN_NAME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
# The FF libraries are a later release than the SS ones, and some XOR, XNOR
# and half adder arcs differ in name only.
suppress_message STA 1111
source $::env(FLOW_SETTINGS)

set design $::env(DESIGN_NAME)
set reports [file join [file dirname $::env(FLOW_OUT)] reports]
file mkdir $reports

# Libraries
# Both corners stay loaded in every stage, so that repair sees setup at the
# slow corner and hold at the fast one.
proc read_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $file
        }
    }
}

proc read_technology {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach file $::env(ADDITIONAL_LEFS) {
        read_lef $file
    }
}

# Open the previous stage's database with its constraints and wire models
proc open_stage {} {
    read_libraries
    read_db $::env(FLOW_IN)
    read_constraints
}

# A stage after the clock tree sets ::clock_tree_built first, so that the
# SDC propagates the clock and counts its port budgets from the tree's mean
# arrival.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Cells added since the power grid (buffers, ties, scan enable tree) take
# the supplies by the rules that the grid stage stored in the database.
proc save_stage {} {
    if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
        global_connect
    }
    write_db $::env(FLOW_OUT)
}

# Timing summary at the slow corner for setup and the fast one for hold
proc report_stage {name} {
    set file [file join $::reports $name.rpt]
    report_checks -corner slow -path_delay max -group_path_count 5 \
        -fields {slew cap fanout} -format full_clock_expanded > $file
    report_checks -corner fast -path_delay min -group_path_count 5 >> $file
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set tns [sta::total_negative_slack -max]
    set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d instances, cell area %.1f um2" \
        $name $setup $tns $hold \
        [llength [[ord::get_db_block] getInsts]] [cell_area]]
    puts $summary
    set channel [open [file join $::reports $name.summary] w]
    puts $channel $summary
    close $channel
}

proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double($area) / $dbu / $dbu}]
}
