# One mode of a level's SDC, standalone, for its hand-off netlist and SPEF

foreach name {FLOW_VARS FLOW_SDC FLOW_MODE FLOW_NETLIST FLOW_SPEF FLOW_LIBRARY_COPIES FLOW_OUT DESIGN_NAME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set design $::env(DESIGN_NAME)
set mode $::env(FLOW_MODE)
set sdc $::env(FLOW_SDC)

# Libraries, one corner each
# The FF libraries are a later release than the SS ones, and some arcs
# differ in name only. The netlist keeps fillers and taps, which have no
# timing model.
source $::env(FLOW_VARS)
suppress_msg 1111 1212 198
set corners {slow typical fast}
define_corners {*}$corners

# The kit's flop libraries give the clock gate's CLK to GCLK arc a when
# condition, under which scan_en held high leaves every gated register
# without a clock. Sign-off reads copies without it, and so does this script.
set copies $::env(FLOW_LIBRARY_COPIES)
foreach {corner libraries} {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES} {
    set copied 0
    foreach file $::env($libraries) {
        set copy [file join $copies [string trimleft [file normalize $file] /]]
        if {[file exists $copy]} {
            set file $copy
            incr copied
        }
        read_liberty -corner $corner $file
    }
    if {!$copied} {
        error "no library of the $corner corner has a copy in $copies"
    }
}
if {[info exists ::env(FLOW_TYPICAL_MACRO_LIBS)]} {
    foreach file $::env(FLOW_TYPICAL_MACRO_LIBS) {
        read_liberty -corner typical $file
    }
}

read_verilog $::env(FLOW_NETLIST)
link_design $design
foreach {corner file} $::env(FLOW_SPEF) {
    read_spef -corner $corner $file
}

# Constraints as sign-off reads them
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc

# Reference register
# With all three corners loaded, at_mean_arrival picks the register whose
# clock arrives nearest the mean at every corner, so one pin serves all.
set words [at_mean_arrival clk]
set index [lsearch $words -reference_pin]
if {$index < 0} {
    error "at_mean_arrival gave no register ($words): is the clock tree in the netlist?"
}
set pin [lindex $words [expr {$index + 1}]]
set pin_name [get_full_name $pin]
if {[llength [get_pins -quiet $pin_name]] != 1} {
    error "the reference pin $pin_name is not found again by its name"
}

# Its clock arrival, midway between early and late, against the mean
set means {}
set offset 0.0
foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set report [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
        error "no rising clock arrival at $pin_name for $corner"
    }
    set offset [expr {max($offset, abs(($early + $late) / 2.0 - $mean))}]
    lappend means [format "%s %.1f ps" [dict get {slow SS typical TT fast FF} $corner] $mean]
}

# Standalone text
set channel [open $sdc]
set text [read $channel]
close $channel
set lines [split [string trimright $text \n] \n]
if {[string match "#*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
}
set body {}
set sourced 0
foreach line $lines {
    if {[regexp {^source\s+\S*signoff/sdc\.tcl\s*$} $line]} {
        incr sourced
        continue
    }
    lappend body $line
}
set body [string trimleft [join $body \n] \n]

# The helper also propagates the clock once the tree is built, so the
# standalone file does that itself.
set call {set clock [at_mean_arrival clk]}
set calls [regexp -all -line {^set clock \[at_mean_arrival clk\]$} $body]
if {$sourced != 1 || $calls != 1} {
    error "$sdc: expected one source of the sign-off helper and one '$call', found $sourced and $calls"
}
set body [string map [list $call "set_propagated_clock \[get_clocks clk\]
set clock \[list -clock clk -reference_pin \[get_pins {$pin_name}\]\]"] $body]
if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $body]} {
    error "$sdc: a call to the sign-off helper is left"
}

set channel [open $::env(FLOW_OUT) w]
puts $channel "# $design constraints in $mode mode, for $design.v and its SPEF (ps, fF)
#
# Written by make handoff from $sdc.
# The port budgets count from the mean clock arrival at the block's
# registers, which the sign-off SDC finds on the layout with a helper of the
# sign-off tools. Here the reference is the clock pin named in 'set clock'
# below, whose arrival lies within [format %.1f $offset] ps of the mean at SS, TT and FF.
# Mean clock arrival: [join $means {, }].

set ::SIGNOFF_MODE $mode
"
puts $channel $body
close $channel

puts "$design $mode: reference pin $pin_name, within [format %.2f $offset] ps of the mean ([join $means {, }])"
