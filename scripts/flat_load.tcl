# The flat design of the top for OpenSTA: every tile's own netlist and
# parasitics under its instance path, one corner and one mode a session.
# Sourced by flat_timing.tcl and flat_mend.tcl.

foreach name {FLOW_VARS FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_LIBRARY_COPIES} {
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

# Standard cells of one corner
# One corner a session, so that no corner's clock latency leaks into another.
source $::env(FLOW_VARS)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]

# The kit's clock gates propagate no clock with scan_en held at 1, since
# their CLK to GCLK arcs carry a when condition. The flop libraries are
# read from copies without it, as sign-off reads them.
set copies $::env(FLAT_LIBRARY_COPIES)
puts [exec python3 [file join [file dirname [info script]] liberty_copies.py] $copies {*}$::env($libraries)]
set copied 0
foreach file $::env($libraries) {
    set copy [file join $copies [string trimleft [regsub {\.gz$} $file {}] /]]
    if {[file exists $copy]} {
        set file $copy
        incr copied
    }
    read_liberty $file
}
if {!$copied} {
    error "no library of the $corner corner has a copy in $copies"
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
# A caller's changes to the netlist (flat_mend.tcl's swaps) go in before
# the constraints, so that the reference register is chosen on the changed
# design, as flat timing chooses it on the final netlist.
if {[llength [info procs ::flat_before_constraints]]} {
    ::flat_before_constraints
}
read_sdc constraints/gemm_top.sdc
