# CI gate after global placement: constraints, macros and supplies

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(FLOW_IN)

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# Constraints
# Any warning while the SDC is read (an object not found, a clock missing)
# means that a constraint matches nothing.
utl::teeStringBegin
read_constraints
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR|[Ww]arning:|[Ee]rror:} $line]} {
        fail "SDC: $line"
    }
}

# Every endpoint is constrained and every register clocked.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
    fail "check_setup:\n$setup_log"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
            [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
puts "[llength $macros] macros checked"

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "$unconnected supply pins unconnected in all"
}
# The cells are not yet legal, so only the grid itself is traced.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid $net: $message"
    }
}

if {[llength $failures]} {
    utl::error FLW 50 "[llength $failures] CI failures in $::env(FLOW_IN)"
}
puts "ci_check: pass"
