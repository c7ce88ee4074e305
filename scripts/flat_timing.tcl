# Flat timing of the top, with every tile's own netlist and parasitics
#
# It fails on a bad input, for example FLAT_TILE_SPEF set to the top's SPEF
# (the tiles' nets stay unannotated), or a hold margin that the layout
# misses (FLAT_HOLD_MARGIN=50 gives "hold slack ... is below 50 ps").

foreach name {FLOW_VARS FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF} {
    if {![file exists $::env($name)]} {
        error "$name: no file $::env($name)"
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set hold_margin [expr {[info exists ::env(FLAT_HOLD_MARGIN)] ? $::env(FLAT_HOLD_MARGIN) : 0}]

# Standard cells of one corner
# One corner a session, so that no corner's clock latency leaks into another.
source $::env(FLOW_VARS)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach file $::env($libraries) {
    read_liberty $file
}

# Netlists and constraints
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gemm_top
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1

# Parasitics, the tiles' under their instance paths
read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -filter "ref_name == gemm_tile"]
if {[llength $tiles] != 16} {
    error "found [llength $tiles] gemm_tile instances, not 16"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Constraints after the parasitics: the port budgets count from the
# register nearest the mean clock arrival, and that register is chosen when
# the SDC is read. Read before the parasitics, it was one whose extracted
# arrival lay about 20 ps from the mean, and input hold read 19.6 ps better
# than sign-off's on top-route-06.
read_sdc constraints/gemm_top.sdc

set report_file $::env(FLAT_REPORT)
set failures {}

# Annotation
# Every driver of a net with loads must carry extracted parasitics. Drivers
# without a load, such as the clock tree's dummy loads and unused tie
# outputs, have no wire to extract and are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
    error "no count of unannotated drivers in report_parasitic_annotation"
}
set unannotated 0
set unloaded 0
set partial -1
foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} break
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "report_parasitic_annotation names $name, which is no pin"
    }
    set loads 0
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] eq "input"} {
                incr loads
            }
        }
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
        incr unannotated
    } else {
        incr unloaded
    }
}
if {$partial < 0} {
    error "no count of partially annotated drivers in report_parasitic_annotation"
}
if {$unannotated + $unloaded != $listed} {
    error "report_parasitic_annotation counts $listed unannotated drivers but lists [expr {$unannotated + $unloaded}]"
}
if {$unannotated > 0} {
    lappend failures "$unannotated drivers of loaded nets have no parasitics"
}
if {$partial > 0} {
    lappend failures "$partial drivers are partly annotated"
}

# Worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report_file

# Slack inside the tiles and elsewhere, in ps
proc worst {kind pattern inside} {
    foreach path [find_timing_paths -path_delay $kind -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [$path pin]]
        if {[string match $pattern $endpoint] == $inside} {
            return [format %.1f [sta::time_sta_ui [$path slack]]]
        }
    }
    return none
}
set lines [list "annotation: $unannotated loaded drivers unannotated, $partial partly, $unloaded without a load"]
foreach kind {max min} {
    set name [dict get {max setup min hold} $kind]
    set total [sta::worst_slack -$kind]
    set tns [sta::total_negative_slack -$kind]
    lappend lines [format "%s WNS %.1f ps (TNS %.1f ps), inside tiles %s ps, elsewhere %s ps" \
        $name $total $tns [worst $kind u_tile_* 1] [worst $kind u_tile_* 0]]
    set limit [expr {$kind eq "min" ? $hold_margin : 0}]
    if {$total < $limit} {
        lappend failures [format "%s slack %.1f ps is below %s ps" $name $total $limit]
    }
}

set report [open $report_file a]
foreach line $lines {
    puts $report $line
    puts "flat-timing $mode $corner: $line"
}
foreach failure $failures {
    puts $report "FAIL: $failure"
    puts "FAIL: flat-timing $mode $corner: $failure"
}
close $report
if {[llength $failures]} {
    exit 1
}
puts "flat-timing $mode $corner: PASS"
