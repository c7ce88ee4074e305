# Threshold-voltage mend of the top from flat timing
#
# One round of the flat mend stage (flow/flat_mend.mk): it reads the flat
# design at one corner and mode (flat_load.tcl), applies the swaps of the
# rounds before, and then, by FLAT_MEND_KIND:
#   hold   at the fast corner, makes every hold endpoint below the margin
#          slower by swapping top-level cells on its path to a slower
#          threshold voltage (SLVT to LVT to RVT), the capture and launch
#          registers included;
#   setup  at the slow corner, the same with faster flavours (RVT to LVT to
#          SLVT) for setup endpoints below the margin;
#   check  reports both kinds and swaps nothing.
# Endpoints that no swap brings to the margin are listed; the round fails
# where setup or hold stays below the limit.
# The flavours of one ASAP7 cell share their footprint and pin shapes and
# differ only in the threshold-voltage layers, so a swap needs no new
# routing. Cells inside the tiles are never touched. A round fails if an
# endpoint stays below the margin, so that the stage never writes a
# database that flat timing would fail.
#
# Seen to fail on a bad input: FLAT_MEND_LIMIT=500 with KIND=check.

foreach name {FLAT_MEND_KIND FLAT_MEND_MARGIN FLAT_MEND_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set kind $::env(FLAT_MEND_KIND)
if {$kind ni {hold setup check}} {
    error "FLAT_MEND_KIND is $kind, not hold, setup or check"
}
# The round aims at FLAT_MEND_MARGIN and fails below FLAT_MEND_LIMIT, the
# flat timing check's own limit (0 ps unless set).
set margin $::env(FLAT_MEND_MARGIN)
set limit [expr {[info exists ::env(FLAT_MEND_LIMIT)] ? $::env(FLAT_MEND_LIMIT) : 0}]
set swaps_in {}
if {[info exists ::env(FLAT_MEND_IN)] && $::env(FLAT_MEND_IN) ne ""} {
    foreach file $::env(FLAT_MEND_IN) {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[string trim $line] eq "" || [string match "#*" $line]} continue
            if {[llength $line] != 3} {
                error "$file: no swap in '$line'"
            }
            lappend swaps_in $line
        }
        close $channel
    }
}

# Threshold-voltage flavours, slowest last
set flavours {SL L R}
proc flavour {master} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
        return {}
    }
    return [list $base $flavour]
}
proc variants {master direction} {
    set parts [flavour $master]
    if {$parts eq {}} {
        return {}
    }
    lassign $parts base current
    set index [lsearch $::flavours $current]
    set result {}
    if {$direction eq "slower"} {
        set range [lrange $::flavours [expr {$index + 1}] end]
    } else {
        set range [lreverse [lrange $::flavours 0 [expr {$index - 1}]]]
    }
    foreach other $range {
        set name ${base}_ASAP7_75t_$other
        if {[llength [get_lib_cells -quiet */$name]]} {
            lappend result $name
        }
    }
    return $result
}

# The swaps of the rounds before go in before the constraints (see
# flat_load.tcl): the swapped registers' clock pins move the registers'
# mean, and with it the port budgets' reference, by up to 2 ps.
proc flat_before_constraints {} {
    global top_cells swaps swaps_in
    # Top-level standard cells, the only ones that a swap may touch
    set top_cells [dict create]
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] ne "gemm_tile"} {
            dict set top_cells [get_full_name $cell] 1
        }
    }

    # The swaps of the rounds before
    set swaps [dict create]
    foreach swap $swaps_in {
        lassign $swap name old new
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1 || ![dict exists $top_cells $name]} {
            error "swap of $name: no such top-level cell"
        }
        set current [get_property $cell ref_name]
        if {[dict exists $swaps $name]} {
            # The same swap from two sessions of the round before
            if {[dict get $swaps $name] ne [list $old $new]} {
                error "swap of $name: [dict get $swaps $name] and $old $new disagree"
            }
            continue
        } elseif {$current ne $old} {
            error "swap of $name: it is a $current, not a $old"
        }
        replace_cell $cell [lindex [get_lib_cells */$new] 0]
        dict set swaps $name [list $old $new]
    }
}

source [file join [file dirname [info script]] flat_load.tcl]

puts "flat-mend $mode $corner: [dict size $swaps] swaps read"
set swaps_in_names [dict keys $swaps]

proc slack_at {pin kind} {
    set delay [expr {$kind eq "hold" ? "min" : "max"}]
    set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return 1e9
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# The top-level cells on an endpoint's worst path: the capture register,
# the cells of the data path and the launch register.
proc path_cells {end} {
    set cells {}
    foreach pin [[$end path] pins] {
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell ni $cells} {
            lappend cells $cell
        }
        if {[get_property $pin is_register_clock]} break
    }
    set result {}
    foreach cell $cells {
        if {[dict exists $::top_cells $cell]} {
            lappend result $cell
        }
    }
    return $result
}

proc ends_below {kind limit} {
    set delay [expr {$kind eq "hold" ? "min" : "max"}]
    return [find_timing_paths -path_delay $delay -slack_max $limit \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
}

set lines {}
set unmet {}
if {$kind ne "check"} {
    set direction [expr {$kind eq "hold" ? "slower" : "faster"}]
    set pins {}
    foreach end [ends_below $kind $margin] {
        lappend pins [get_full_name [$end pin]]
    }
    puts "flat-mend $mode $corner: [llength $pins] $kind endpoints below $margin ps"
    foreach pin $pins {
        set before [slack_at $pin $kind]
        set slack $before
        set taken {}
        while {$slack < $margin} {
            set delay [expr {$kind eq "hold" ? "min" : "max"}]
            set end [lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
            # Of the swaps that reach the margin, the one that changes the
            # path least, since it moves the other corner's slack the other
            # way; else the one that gains most.
            set best {}
            set best_slack $slack
            set enough {}
            set enough_slack 1e9
            foreach name [path_cells $end] {
                # A cell that an earlier round swapped keeps its flavour.
                if {[lsearch -exact $::swaps_in_names $name] >= 0} continue
                set cell [get_cells $name]
                set current [get_property $cell ref_name]
                foreach other [variants $current $direction] {
                    replace_cell $cell [lindex [get_lib_cells */$other] 0]
                    set trial [slack_at $pin $kind]
                    replace_cell $cell [lindex [get_lib_cells */$current] 0]
                    if {$trial >= $margin && $trial < $enough_slack} {
                        set enough [list $name $current $other]
                        set enough_slack $trial
                    }
                    if {$trial > $best_slack + 0.01} {
                        set best [list $name $current $other]
                        set best_slack $trial
                    }
                }
            }
            if {$enough ne {}} {
                set best $enough
                set best_slack $enough_slack
            }
            if {$best eq {}} break
            lassign $best name current other
            replace_cell [get_cells $name] [lindex [get_lib_cells */$other] 0]
            set old [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : $current}]
            dict set swaps $name [list $old $other]
            lappend taken "$name $current>$other"
            set slack $best_slack
        }
        lappend lines [format "%s %s: %.2f -> %.2f ps by %s" $kind $pin $before $slack \
            [expr {[llength $taken] ? [join $taken ", "] : "nothing"}]]
        if {$slack < $limit} {
            lappend unmet $pin
        }
    }
}

# Both kinds after the swaps, in ps
set summary {}
foreach check {setup hold} {
    set delay [expr {$check eq "hold" ? "min" : "max"}]
    set worst [sta::worst_slack -$delay]
    lappend summary [format "%s WNS %.2f ps" $check $worst]
    if {$worst < $limit} {
        lappend unmet "$check WNS [format %.2f $worst] ps"
    }
}

set channel [open $::env(FLAT_MEND_OUT).new w]
puts $channel "# Threshold-voltage swaps, written by scripts/flat_mend.tcl"
puts $channel "# ($kind round at $mode $corner, margin $margin ps): instance, old and new master"
foreach name [lsort [dict keys $swaps]] {
    lassign [dict get $swaps $name] old new
    if {$old ne $new} {
        puts $channel [list $name $old $new]
    }
}
foreach line $lines {
    puts $channel "# $line"
}
puts $channel "# after: [join $summary {, }]"
close $channel
foreach line $lines {
    puts "flat-mend $mode $corner: $line"
}
puts "flat-mend $mode $corner: after [dict size $swaps] swaps: [join $summary {, }]"
if {[llength $unmet]} {
    puts "FAIL: flat-mend $mode $corner: below $limit ps: [join $unmet {, }]"
    exit 1
}
file rename -force $::env(FLAT_MEND_OUT).new $::env(FLAT_MEND_OUT)
puts "flat-mend $mode $corner: PASS"
