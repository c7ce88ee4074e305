# Flat timing of the top, with every tile's own netlist and parasitics
#
# It fails on a bad input, for example FLAT_TILE_SPEF set to the top's SPEF
# (the tiles' nets stay unannotated), a hold margin that the layout misses
# (FLAT_HOLD_MARGIN=50 gives "hold slack ... is below 50 ps"), or libraries
# that keep the clock gates' arc conditions, in shift mode (the registers
# behind the gates are then left without a clock).

if {![info exists ::env(FLAT_REPORT)] || $::env(FLAT_REPORT) eq ""} {
    error "FLAT_REPORT is not set"
}
set hold_margin [expr {[info exists ::env(FLAT_HOLD_MARGIN)] ? $::env(FLAT_HOLD_MARGIN) : 0}]
source [file join [file dirname [info script]] flat_load.tcl]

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

# Clocks and checks
# Every register must have a clock and every endpoint a timing check, in
# both modes. check_setup prints a count line for each kind it finds, with
# the pins below it.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set setup_lines [split [sta::redirect_string_end] \n]
set unclocked 0
set unconstrained 0
set listed 0
foreach line $setup_lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        set unclocked $count
    } elseif {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        set unconstrained $count
    } elseif {[regexp {^\s+\S+$} $line]} {
        incr listed
    } else {
        error "check_setup printed a line that is not read here: $line"
    }
}
if {$listed != $unclocked + $unconstrained} {
    error "check_setup counts [expr {$unclocked + $unconstrained}] pins but lists $listed"
}
if {$unclocked > 0} {
    lappend failures "$unclocked register clock pins have no clock"
}
if {$unconstrained > 0} {
    lappend failures "$unconstrained endpoints are unconstrained"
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
set lines [list "annotation: $unannotated loaded drivers unannotated, $partial partly, $unloaded without a load" \
    "clocks: $unclocked register clock pins without a clock, $unconstrained endpoints unconstrained"]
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
