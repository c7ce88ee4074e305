# Hold endpoints that repair left, mended with buffers at their loads

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
set_routing_layers -signal $routing(signal) -clock $routing(clock)
foreach {layers adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layers $adjustment
}
if {![grt::have_routes]} {
    utl::error FLW 92 "the database has no global routes"
}
set congestion [file join $reports congestion_mend.rpt]
estimate_parasitics -global_routing
report_stage hold_mend_before

# repair_timing -hold stopped on the scan inputs into the tile chains' edge
# registers (RSZ-0064), whose input delay counts from a reference register
# with no common clock path to credit. A buffer in front of each such load
# pin adds its delay to that pin alone. A pin is left alone if its setup
# slack at SS could not take the buffers.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set count 0
set mended {}
for {set round 1} {$round <= $hold_mend(rounds)} {incr round} {
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $cts(hold_margin)]
    # Path objects do not outlive the next timing query, so their pins and
    # slacks are taken first.
    set found {}
    foreach path $paths {
        lappend found [list [$path pin] [sta::time_sta_ui [$path slack]]]
    }
    set loads {}
    foreach item $found {
        lassign $item pin hold
        set name [get_full_name $pin]
        if {[dict exists $mended $name] && [dict get $mended $name] >= $hold_mend(per_pin)} continue
        set setup [get_property $pin slack_max]
        if {$setup < $hold_mend(setup_reserve)} {
            utl::info FLW 93 [format "%s: hold %.1f ps, left alone with %.1f ps of setup" $name $hold $setup]
            continue
        }
        lappend loads $pin
    }
    utl::info FLW 90 [format "hold mend round %d: %d endpoints under %s ps, %d taken, worst %.1f ps" \
        $round [llength $found] $cts(hold_margin) [llength $loads] [sta::worst_slack -min]]
    if {![llength $loads]} break

    global_route -start_incremental
    foreach pin $loads {
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        incr count
        insert_buffer -buffer_cell $hold_mend(buffer) -load_pins [list $pin] \
            -buffer_name hold_mend_$count -net_name hold_mend_net_$count \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        dict incr mended [get_full_name $pin]
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    estimate_parasitics -global_routing
}
utl::info FLW 91 "$count mend buffers on [dict size $mended] pins"
check_placement -verbose

report_stage hold_mend
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports hold_mend_electrical.rpt]
save_stage
