# Floorplan and scan check of a placed database against the flow settings
#
#   CHECK_DB=build/flow/gemm_tile/9_place.odb CHECK_SETTINGS=flow/gemm_tile_settings.tcl \
#       openroad -exit -no_init scripts/check_floorplan.tcl
#
# It fails on a bad input, for example a database written after
#   place_pin -pin_name {chain_out_data[0]} -layer M5 -location {10 <die top>} \
#       -pin_size {0.024 0.24} -force_to_die_boundary
# which reports "pin chain_out_data[0] is on the north edge, not the south",
# or, at the top, one in which every tile of column 1 (u_tile_*_1) was
# moved 0.096 um east, which reports "x channel of 12.018 um, planned 11.880
# within 0.048", or 0.024 um east, which reports "a macro column at x
# ... um is off the M5 tracks".

foreach name {CHECK_DB CHECK_SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc area {box} {
    return [expr {[um [$box dx]] * [um [$box dy]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    } elseif {![$master isFiller]} {
        set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {![$inst isPlaced]} {
            fail "[$inst getName] is not placed"
        }
    }
}

# Utilization
# Cells and taps over the core, macros counted in. The placed figure must
# leave room for the growth still to come in the clock tree and routing.
set utilization [expr {($cells + $macro_area) / [area $core]}]
lassign $floorplan(placed_utilization) low high
puts [format "utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), allowed %.1f to %.1f%%" \
    [expr {100 * $utilization}] $cells $macro_area [area $core] [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% is outside %.1f to %.1f%%" \
        [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# Macros and channels
if {[llength $macros] != $floorplan(macros)} {
    fail "[llength $macros] macros, expected $floorplan(macros)"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne $floorplan(macro_orient)} {
        fail "macro $name is [$inst getOrient], not $floorplan(macro_orient)"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
if {[llength $macros]} {
    set xs [lsort -unique -integer [lmap inst $macros {[$inst getBBox] xMin}]]
    set ys [lsort -unique -integer [lmap inst $macros {[$inst getBBox] yMin}]]
    set first [[lindex $macros 0] getBBox]
    lassign [list [$first getDX] [$first getDY]] dx dy
    if {[llength $xs] * [llength $ys] != [llength $macros]} {
        fail "macros are not on one grid of rows and columns"
    }
    # The floorplan snaps each macro's x to the track pitch of the layer
    # that carries the macros' pins (floorplan(tile_pin_layer)), so the
    # channels across x may differ from the planned width by up to that
    # pitch. Those across y are whole rows and must equal it.
    set tolerance(x) 0.0
    set tolerance(y) 0.0
    if {[info exists floorplan(tile_pin_layer)]} {
        set pin_layer [[ord::get_db_tech] findLayer $floorplan(tile_pin_layer)]
        # A macro's own tracks start at the same offset from its origin as
        # the die's do from the die's, so its origin lies on a whole pitch.
        lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] origin count step
        set tolerance(x) [um $step]
        foreach x $xs {
            if {$x % $step} {
                fail [format "a macro column at x %.3f um is off the %s tracks" [um $x] $floorplan(tile_pin_layer)]
            }
        }
    }
    set gaps {}
    foreach {axis starts size} [list x $xs $dx y $ys $dy] {
        for {set i 1} {$i < [llength $starts]} {incr i} {
            set gap [um [expr {[lindex $starts $i] - [lindex $starts [expr {$i - 1}]] - $size}]]
            lappend gaps $gap
            if {$gap <= 0 || $gap > $floorplan(channel_max)} {
                fail [format "%s channel of %.3f um, allowed up to %.1f" $axis $gap $floorplan(channel_max)]
            }
            if {[info exists floorplan(channel)] &&
                abs($gap - $floorplan(channel)) > $tolerance($axis) + 1e-6} {
                fail [format "%s channel of %.3f um, planned %.3f within %.3f" \
                    $axis $gap $floorplan(channel) $tolerance($axis)]
            }
        }
    }
    puts "macros [llength $macros] on a [llength $xs] x [llength $ys] grid, channels [lsort -unique -real $gaps] um"
}

# Pin sides and layers
set top_layer [[ord::get_db_tech] findLayer $routing(top)]
proc edge_of {box} {
    global die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "port $name has no pin"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $pdn(pin_layer)} {
                    fail "supply pin $name on [$layer getName], not $pdn(pin_layer)"
                }
                continue
            }
            incr pin_count
            if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                fail "pin $name on [$layer getName], above $routing(top)"
            }
            set edge [edge_of $box]
            set expected {}
            foreach side {north south east west} {
                foreach pattern $pins($side) {
                    if {[string match $pattern $name]} {
                        lappend expected $side
                    }
                }
            }
            if {![llength $expected]} {
                fail "pin $name matches no side in the settings"
            } elseif {$edge ni $expected} {
                fail "pin $name is on the $edge edge, not the [join [lsort -unique $expected] { or }]"
            }
        }
    }
}
puts "$pin_count signal pins checked"

# Routing layers
if {[lindex [split $routing(signal) -] end] ne $routing(top)} {
    fail "signal routing $routing(signal) does not end at $routing(top)"
}
foreach net [$block getNets] {
    set swire [$net getSWires]
    if {[$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
                    fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
                    break
                }
            }
        }
        continue
    }
    set highest 0
    foreach wire $swire {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} continue
            set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
        }
    }
    set supply_top [[[ord::get_db_tech] findLayer $pdn(top_layer)] getRoutingLevel]
    if {$highest != $supply_top} {
        fail "supply [$net getName] reaches metal $highest, expected $pdn(top_layer)"
    }
}

# Scan chains
# Each chain is traced from its scan input port through buffers and
# inverters to a scan flop's SI, on from that flop's QN, and so on to its
# scan output port. A hardened block's chain counts as one hop, and a flop
# that scan(keep_plain) names is a stage through its D pin.
proc kept_plain {inst} {
    foreach pattern $::scan(keep_plain) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc scan_sinks {net} {
    set sinks {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend sinks [list block $inst $pin]
                }
            } elseif {[string match SDFH* [$master getName]]} {
                if {$pin eq "SI"} {
                    lappend sinks [list flop $inst]
                }
            } elseif {[string match DFFHQN* [$master getName]] && [kept_plain $inst]} {
                if {$pin eq "D"} {
                    lappend sinks [list flop $inst]
                }
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

set on_chain {}
set chains 0
set block_chains 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_in\[(\d+)\]$} $name -> port]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fail "$name drives nothing"
        continue
    }
    set length 0
    set through_block 0
    set end ""
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            fail "chain from $name forks or ends after $length flops ([llength $sinks] scan loads)"
            break
        }
        lassign [lindex $sinks 0] kind object pin
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {$kind eq "block"} {
            set through_block 1
            set out [$object findITerm [string map {scan_in scan_out} $pin]]
            set net [$out getNet]
        } else {
            if {[dict exists $on_chain [$object getName]]} {
                fail "[$object getName] is on two chains"
                break
            }
            dict set on_chain [$object getName] $name
            incr length
            set net [[$object findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            fail "chain from $name is open after $length flops"
            break
        }
    }
    if {$end eq ""} continue
    if {$end ne "scan_out\[$port\]"} {
        fail "chain from $name ends at $end"
    }
    if {$through_block} {
        incr block_chains
    } else {
        incr chains
        if {$length > $scan(max_length)} {
            fail "chain from $name has $length flops, over $scan(max_length)"
        }
        puts "chain $name: $length flops"
    }
}
if {$chains != $scan(chains)} {
    fail "$chains chains of own flops, expected $scan(chains)"
}
set expected_block_chains [expr {[info exists scan(block_chains)] ? $scan(block_chains) : 0}]
if {$block_chains != $expected_block_chains} {
    fail "$block_chains chains through blocks, expected $expected_block_chains"
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] && [kept_plain $inst]} {
        incr plain
        if {![dict exists $on_chain [$inst getName]]} {
            fail "[$inst getName] is kept plain but on no chain"
        }
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    } elseif {[string match SDFH* $master]} {
        incr flops
        if {![dict exists $on_chain [$inst getName]]} {
            fail "[$inst getName] is on no chain"
        }
    }
}
puts "$flops scan flops and $plain plain flops, [dict size $on_chain] on chains"

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures in $::env(CHECK_DB)"
    exit 1
}
puts "check_floorplan: pass"
