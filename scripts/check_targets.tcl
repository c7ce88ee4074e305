# Targets that the sign-off command does not measure, on one level's database
#
#   TARGETS_DB=build/flow/gemm_tile/final.odb TARGETS_SETTINGS=flow/gemm_tile_settings.tcl \
#   TARGETS_VARS=build/flow/orfs/objects/asap7/gemm_tile/base/vars.tcl \
#   TARGETS_SDC=constraints/gemm_tile.sdc TARGETS_SPEF=build/flow/gemm_tile/final.spef \
#       openroad -exit -no_init -threads 2 scripts/check_targets.tcl
#
# TARGETS_PLACED=1 accepts a database without signal wires. Each target
# fails on a bad input:
#   utilization: the placed tile without TARGETS_PLACED=1,
#     "52.2% is outside the routed band 55.0 to 58.0%"
#   square: a tile copy whose die is widened to 90 um, "die is 90.000 x 89.100 um"
#   aspect: a top copy whose die is 8 um narrower, "die aspect 1.0816 is not 1.10 within 1.0%"
#   channels: a top copy with u_tile_0_1 moved 1 um east, "u_tile_0_0 to u_tile_0_1 is 12.880 um, over 12 um"
#   pins: a top copy with op_data[0] placed on the north edge, "op_data[0] is on the north edge, not on the west"
#   routing: a tile copy with one wire on M7 and one via up to M7, "net _0101_ reaches M7, above M6",
#     and a placed database without TARGETS_PLACED=1, "the database has no signal wires"
#   slvt: target(slvt_share) 0.25 in a settings copy, "SLVT share 30.3% is over 25.0%"
#   register file: target(regfile_share) 0.05, "area share 9.7% is over 5.0%", and an SDC
#     copy at a 700 ps period, "worst loop slack is -320.7 ps"
#   operand reach: a top copy with a flop added in front of u_tile_0_3/row_data[0],
#     "u_tile_0_3 takes 5 stages, over 4"
#   clock-path slew: an SDC copy ending in "set_max_transition 100 -clock_path [all_clocks]",
#     "func slow: 7122 edges over the limit" on the placed tile

foreach name {TARGETS_DB TARGETS_SETTINGS TARGETS_VARS TARGETS_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    if {![file exists $::env($name)]} {
        error "$name: $::env($name) does not exist"
    }
}
set spef ""
if {[info exists ::env(TARGETS_SPEF)] && $::env(TARGETS_SPEF) ne ""} {
    set spef $::env(TARGETS_SPEF)
    if {![file exists $spef]} {
        error "TARGETS_SPEF: $spef does not exist"
    }
}
set placed_only [expr {[info exists ::env(TARGETS_PLACED)] && [string is true -strict $::env(TARGETS_PLACED)]}]

source $::env(TARGETS_VARS)
source $::env(PLATFORM_TCL)
# The FF libraries are a later release than the SS ones, and some XOR, XNOR
# and half adder arcs differ in name only.
suppress_message STA 1111
source $::env(TARGETS_SETTINGS)

foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $file
}
read_db $::env(TARGETS_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set level [$block getName]
if {$level ni {gemm_tile gemm_top}} {
    error "$::env(TARGETS_DB) holds $level, neither gemm_tile nor gemm_top"
}
puts "check_targets: $level from $::env(TARGETS_DB)[expr {$placed_only ? ", placed only" : ""}]"

proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc area {box} {
    return [expr {[um [$box dx]] * [um [$box dy]]}]
}
proc routing_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        error "$name is not a routing layer"
    }
    return [$layer getRoutingLevel]
}

# Failures
# Each target prints its first 20 misses and a count of the rest. A target
# that cannot be measured fails with the reason.
set missed {}
set checked {}
proc fail {message} {
    dict incr ::missed $::item
    if {[dict get $::missed $::item] <= 20} {
        puts "FAIL: $::item: $message"
    }
}
proc target {name body} {
    set ::item $name
    lappend ::checked $name
    if {[catch {uplevel #0 $body} message]} {
        fail "cannot be measured: $message"
    }
    if {[dict exists $::missed $name] && [dict get $::missed $name] > 20} {
        puts "FAIL: $name: [expr {[dict get $::missed $name] - 20}] more misses"
    }
}

# Limits
# A level's targets stand in its settings. A missing one fails.
set required_keys(gemm_tile) {utilization signal_top supply_top slvt_share regfile_module lane_module regfile_share}
set required_keys(gemm_top) {aspect channel_max signal_top supply_top pin_sides slvt_share operand_reach operand_ports operand_pins}
set item settings
foreach key $required_keys($level) {
    if {![info exists target($key)]} {
        fail "target($key) is not set in $::env(TARGETS_SETTINGS)"
    }
}

# Utilization
# The routed tile must lie in the band of target(utilization). A placed
# database is held to the placed band of the floorplan settings instead,
# since the tree and routing are still to add their cells.
if {$level eq "gemm_tile"} {
    target utilization {
        set cells 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller]} continue
            set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set core_area [area [$block getCoreArea]]
        set utilization [expr {$cells / $core_area}]
        if {$placed_only} {
            lassign $floorplan(placed_utilization) low high
            set band "placed band"
        } else {
            lassign $target(utilization) low high
            set band "routed band"
        }
        puts [format "utilization: %.1f%% (cells and taps %.1f um2, core %.1f um2), %s %.1f to %.1f%%" \
            [expr {100 * $utilization}] $cells $core_area $band [expr {100 * $low}] [expr {100 * $high}]]
        if {$utilization < $low || $utilization > $high} {
            fail [format "%.1f%% is outside the %s %.1f to %.1f%%" \
                [expr {100 * $utilization}] $band [expr {100 * $low}] [expr {100 * $high}]]
        }
    }
}

# Shape
# The tile's core height is a whole number of rows, so a square tile may
# differ by less than one row between its sides.
if {$level eq "gemm_tile"} {
    target square {
        set row [um [[[lindex [$block getRows] 0] getSite] getHeight]]
        set core [$block getCoreArea]
        puts [format "square: core %.3f x %.3f um, die %.3f x %.3f um, sides equal within one row (%.3f um)" \
            [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]] $row]
        foreach {name box} [list core $core die $die] {
            if {abs([um [$box dx]] - [um [$box dy]]) >= $row} {
                fail [format "%s is %.3f x %.3f um" $name [um [$box dx]] [um [$box dy]]]
            }
        }
    }
}

if {$level eq "gemm_top"} {
    target aspect {
        lassign $target(aspect) aspect tolerance
        set ratio [expr {double([$die dx]) / [$die dy]}]
        puts [format "aspect: die %.3f x %.3f um, %.4f to 1 east-west, target %.2f within %.1f%%" \
            [um [$die dx]] [um [$die dy]] $ratio $aspect [expr {100 * $tolerance}]]
        if {abs($ratio / $aspect - 1) > $tolerance} {
            fail [format "die aspect %.4f is not %.2f within %.1f%%" $ratio $aspect [expr {100 * $tolerance}]]
        }
    }

    # Each tile's neighbour to the east and to the north is the nearest
    # tile that overlaps it across the channel.
    target channels {
        set tiles {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend tiles $inst
            }
        }
        if {[llength $tiles] < 2} {
            error "[llength $tiles] tile instances in the database"
        }
        set gaps {}
        foreach inst $tiles {
            set box [$inst getBBox]
            set east ""
            set north ""
            foreach other $tiles {
                set other_box [$other getBBox]
                if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
                    && [$other_box xMin] >= [$box xMax]} {
                    if {$east eq "" || [$other_box xMin] < [[$east getBBox] xMin]} {
                        set east $other
                    }
                }
                if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
                    && [$other_box yMin] >= [$box yMax]} {
                    if {$north eq "" || [$other_box yMin] < [[$north getBBox] yMin]} {
                        set north $other
                    }
                }
            }
            if {$east ne ""} {
                lappend gaps [list [um [expr {[[$east getBBox] xMin] - [$box xMax]}]] [$inst getName] [$east getName]]
            }
            if {$north ne ""} {
                lappend gaps [list [um [expr {[[$north getBBox] yMin] - [$box yMax]}]] [$inst getName] [$north getName]]
            }
        }
        if {![llength $gaps]} {
            error "no two tiles face each other"
        }
        set widths [lsort -real [lmap gap $gaps {lindex $gap 0}]]
        puts [format "channels: %d between %d tiles, %.3f to %.3f um, limit %s um" \
            [llength $gaps] [llength $tiles] [lindex $widths 0] [lindex $widths end] $target(channel_max)]
        foreach gap $gaps {
            lassign $gap width from to
            if {$width > $target(channel_max)} {
                fail [format "%s to %s is %.3f um, over %s um" $from $to $width $target(channel_max)]
            }
        }
    }
}

# Pin sides and layers
# Every pin sits on the side and layer that the pin settings give it, and
# at the top the specification's sides hold in addition.
proc edge_of {box} {
    global die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
proc edge_words {edge} {
    return [expr {$edge eq "inside" ? "off the die edge" : "on the $edge edge"}]
}
proc sides_of {name sides} {
    set found {}
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $side
            }
        }
    }
    return [lsort -unique $found]
}

target pins {
    set settings_sides {}
    foreach side {north south east west} {
        dict set settings_sides $side $pins($side)
    }
    set required_sides [expr {[info exists target(pin_sides)] ? $target(pin_sides) : {}}]
    set signal_top [routing_level $target(signal_top)]
    set count 0
    set required_count {}
    set on_required {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            fail "$name has no pin"
            continue
        }
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {$layer ne $pdn(pin_layer)} {
                        fail "supply pin $name is on $layer, not $pdn(pin_layer)"
                    }
                    continue
                }
                incr count
                set edge [edge_of $box]
                set expected [sides_of $name $settings_sides]
                set required [sides_of $name $required_sides]
                if {![llength $expected]} {
                    fail "$name matches no side in the pin settings"
                } elseif {$edge ni $expected} {
                    fail "$name is [edge_words $edge], not on the [join $expected { or }]"
                } elseif {[llength $required] && $edge ni $required} {
                    fail "$name is on the $edge edge, and the specification puts it on the [join $required { or }]"
                }
                foreach side $required {
                    dict incr required_count $side
                }
                if {$edge in $required} {
                    dict incr on_required $edge
                }
                if {$edge ne "inside"} {
                    set expected_layer [expr {[info exists pins(layer)] ? $pins(layer) : [lindex [array get pins ${edge}_layer] 1]}]
                    if {$expected_layer eq ""} {
                        fail "$name is on the $edge edge, which has no pin layer in the settings"
                    } elseif {$layer ne $expected_layer} {
                        fail "$name is on $layer, not $expected_layer"
                    }
                }
                if {[routing_level $layer] > $signal_top} {
                    fail "$name is on $layer, above $target(signal_top)"
                }
            }
        }
    }
    set summary {}
    dict for {side patterns} $required_sides {
        set total [expr {[dict exists $required_count $side] ? [dict get $required_count $side] : 0}]
        set found [expr {[dict exists $on_required $side] ? [dict get $on_required $side] : 0}]
        if {!$total} {
            fail "no pin matches [join $patterns {, }]"
        }
        lappend summary "[join $patterns {, }] $found of $total on the $side edge"
    }
    puts "pins: $count signal pins against the pin settings[expr {[llength $summary] ? ", [join $summary {, }]" : ""}]"
}

# Routing layers
# Signal and clock wires stay at or below target(signal_top) and supply
# wires at or below target(supply_top). A via counts at its upper layer.
proc via_top {via} {
    return [[$via getTopLayer] getRoutingLevel]
}
proc layer_name {level} {
    return [expr {$level ? [[$::tech findRoutingLayer $level] getName] : "none"}]
}

target routing {
    set signal_top [routing_level $target(signal_top)]
    set supply_top [routing_level $target(supply_top)]
    foreach key {signal clock} {
        set highest [lindex [split $routing($key) -] end]
        if {[routing_level $highest] > $signal_top} {
            fail "routing($key) $routing($key) ends above $target(signal_top)"
        }
    }
    if {[routing_level $pdn(top_layer)] > $supply_top} {
        fail "pdn(top_layer) $pdn(top_layer) is above $target(supply_top)"
    }

    set decoder [odb::dbWireDecoder]
    set wired 0
    set signal_highest 0
    set supply_highest 0
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        set limit [expr {$supply ? $supply_top : $signal_top}]
        set highest 0
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    set highest [expr {max($highest, [via_top $via])}]
                } else {
                    set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            if {!$supply} {
                incr wired
            }
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                    set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
                } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
                    set highest [expr {max($highest, [via_top [$decoder getTechVia]])}]
                } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
                    set highest [expr {max($highest, [via_top [$decoder getVia]])}]
                }
            }
        }
        if {$highest > $limit} {
            set name [[$tech findRoutingLayer $highest] getName]
            set allowed [expr {$supply ? $target(supply_top) : $target(signal_top)}]
            fail "net [$net getName] reaches $name, above $allowed"
        }
        if {$supply} {
            set supply_highest [expr {max($supply_highest, $highest)}]
        } else {
            set signal_highest [expr {max($signal_highest, $highest)}]
        }
    }
    puts "routing: $wired signal nets routed, highest [layer_name $signal_highest], limit $target(signal_top);\
        supply highest [layer_name $supply_highest], limit $target(supply_top)"
    if {!$wired} {
        if {$placed_only} {
            puts "routing: the database has no signal wires and is placed only, so no signal wire is judged"
        } else {
            fail "the database has no signal wires, and a routed one is required"
        }
    }
}

# Threshold voltage
# Every standard cell of the level's own counts, tie cells included.
# Fillers, decaps, taps, end caps and the tiles do not.
target slvt {
    set counts {SL 0 L 0 R 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master isEndCap]
            || [$master getType] eq "CORE_WELLTAP"} continue
        if {![regexp {_(SL|L|R)$} [$master getName] -> threshold]} {
            fail "[$inst getName] is a [$master getName], which names no threshold voltage"
            continue
        }
        dict incr counts $threshold
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {!$cells} {
        error "no standard cells"
    }
    set share [expr {double([dict get $counts SL]) / $cells}]
    puts [format "slvt: %d of %d cells SLVT (%.1f%%), %d LVT, %d RVT, limit %.1f%%" \
        [dict get $counts SL] $cells [expr {100 * $share}] [dict get $counts L] [dict get $counts R] \
        [expr {100 * $target(slvt_share)}]]
    if {$share > $target(slvt_share)} {
        fail [format "SLVT share %.1f%% is over %.1f%%" [expr {100 * $share}] [expr {100 * $target(slvt_share)}]]
    }
}

# Timing session
# The clock tree counts as built when a buffer or inverter drives a
# register's clock pin, and the SDC then propagates the clock. The session
# holds both corners from the start, because estimate_parasitics aborted
# on a corner added later. It starts in func. OpenSTA's modes shared one
# clock in this check's trials, so the other sign-off modes are read over func
# later, one at a time. set_max_transition is wrapped to catch every
# clock-path slew limit that the SDC sets.
set clock_tree_built 0
foreach pin [all_registers -clock_pins] {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set clock_tree_built 1
        break
    }
}
if {$clock_tree_built} {
    set ::clock_tree_built 1
}

rename set_max_transition sdc_set_max_transition
set clock_path_limits {}
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::clock_path_limits [list $::SIGNOFF_MODE $args]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

define_scene slow -liberty $::env(SLOW_LIB_FILES)
define_scene fast -liberty $::env(FAST_LIB_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set SIGNOFF_MODE func
read_sdc $::env(TARGETS_SDC)
puts "timing: func at the slow corner, [expr {$spef ne "" ? "parasitics from $spef" : "placement estimate of parasitics"}],\
    clock tree [expr {$clock_tree_built ? "built" : "not built"}]"

# Register file
# An instance belongs to the register file when it lies under an instance
# of target(regfile_module) in the module hierarchy, or when its name
# starts with that instance's path. The names matter because the scan swap
# creates its flops in the top module. The lanes are found alike. Slack is
# timed at the slow corner in func. The loop is every register-to-register
# path among the registers that lie on a cycle through the register file
# and the lanes.
proc module_scope {module name} {
    set scope {modules {} paths {}}
    foreach child [$module getChildren] {
        set master [$child getMaster]
        if {[$master getName] eq $name || [string match "$name\$*" [$master getName]]} {
            dict lappend scope paths "[$child getHierarchicalName]/"
            foreach below [concat $master [all_modules $master]] {
                dict set scope modules $below 1
            }
        } else {
            set below [module_scope $master $name]
            dict lappend scope paths {*}[dict get $below paths]
            dict set scope modules [dict merge [dict get $scope modules] [dict get $below modules]]
        }
    }
    return $scope
}
proc all_modules {module} {
    set found {}
    foreach child [$module getChildren] {
        lappend found [$child getMaster] {*}[all_modules [$child getMaster]]
    }
    return $found
}
proc in_scope {scope inst} {
    if {[dict exists $scope modules [$inst getModule]]} {
        return 1
    }
    foreach path [dict get $scope paths] {
        if {[string equal -length [string length $path] $path [$inst getName]]} {
            return 1
        }
    }
    return 0
}
proc pins_named {cells names} {
    set found {}
    foreach pin [get_pins -of_objects $cells] {
        if {[get_property $pin lib_pin_name] in $names} {
            lappend found $pin
        }
    }
    return $found
}
proc worst_path {name args} {
    set path [lindex [find_timing_paths -scenes slow -path_delay max -group_path_count 1 {*}$args] 0]
    if {$path eq ""} {
        error "no $name path"
    }
    return [list $name [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
proc report_slack {name slack from to} {
    puts [format "register file: worst %s slack %.1f ps, %s to %s" $name $slack $from $to]
    if {$slack < 0} {
        fail [format "worst %s slack is %.1f ps" $name $slack]
    }
}

# Registers among candidates reached from start, one register stage a round
proc reach {candidates start direction} {
    set found {}
    foreach cell $start {
        dict set found [get_full_name $cell] $cell
    }
    set frontier $start
    while {[llength $frontier]} {
        if {$direction eq "forward"} {
            set pins [get_fanout -from [get_pins -of_objects $frontier -filter "direction == output"] \
                -endpoints_only -flat]
            set pins [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] {/(SI|SE)$}]
        } else {
            set pins [get_fanin -to [pins_named $frontier D] -startpoints_only -flat]
            set pins [lmap pin $pins {get_full_name $pin}]
        }
        set frontier {}
        foreach pin $pins {
            set name [file dirname $pin]
            if {[dict exists $candidates $name] && ![dict exists $found $name]} {
                dict set found $name [dict get $candidates $name]
                lappend frontier [dict get $candidates $name]
            }
        }
    }
    return $found
}

if {$level eq "gemm_tile"} {
    target "register file" {
        set top [$block getTopModule]
        set regfile [module_scope $top $target(regfile_module)]
        set lanes [module_scope $top $target(lane_module)]
        if {![llength [dict get $regfile paths]]} {
            error "no instance of module $target(regfile_module) in the hierarchy"
        }
        if {![llength [dict get $lanes paths]]} {
            error "no instance of module $target(lane_module) in the hierarchy"
        }

        # Area share
        set total 0.0
        set regfile_area 0.0
        set regfile_cells 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
            set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            set total [expr {$total + $cell_area}]
            if {[in_scope $regfile $inst]} {
                set regfile_area [expr {$regfile_area + $cell_area}]
                incr regfile_cells
            }
        }
        set share [expr {$regfile_area / $total}]
        puts [format "register file: %d cells, %.1f of %.1f um2 of cells without taps (%.1f%%), limit %.1f%%" \
            $regfile_cells $regfile_area $total [expr {100 * $share}] [expr {100 * $target(regfile_share)}]]
        if {$share > $target(regfile_share)} {
            fail [format "area share %.1f%% is over %.1f%%" [expr {100 * $share}] [expr {100 * $target(regfile_share)}]]
        }

        # Ports
        # A register's data pin is its D; a clock gate's is its enable.
        # Scan inputs are left out, since func holds the chains still.
        set registers {}
        foreach cell [all_registers -edge_triggered -cells] {
            dict set registers [get_full_name $cell] 1
        }
        set entries {}
        set lane_registers {}
        set gates {}
        foreach cell [get_cells -hierarchical *] {
            set inst [sta::sta_to_db_inst $cell]
            if {[dict exists $registers [get_full_name $cell]]} {
                if {[in_scope $regfile $inst]} {
                    lappend entries $cell
                } elseif {[in_scope $lanes $inst]} {
                    lappend lane_registers $cell
                }
            } elseif {[[$inst getMaster] isSequential] && [in_scope $regfile $inst]} {
                lappend gates $cell
            }
        }
        if {![llength $entries]} {
            error "no registers under $target(regfile_module)"
        }
        set data_pins [concat [pins_named [all_registers -edge_triggered -cells] D] \
            [pins_named [get_cells -hierarchical *] ENA] [all_outputs]]
        set entry_pins [concat [pins_named $entries D] [pins_named $gates ENA]]
        puts "register file: [llength $entries] registers and [llength $gates] clock gates,\
            [llength $lane_registers] lane registers"
        report_slack {*}[worst_path "write port" -to $entry_pins]
        report_slack {*}[worst_path "read port" -from $entries -to $data_pins]

        # Loop
        set candidates {}
        foreach cell [concat $entries $lane_registers] {
            dict set candidates [get_full_name $cell] $cell
        }
        set forward [reach $candidates $entries forward]
        set backward [reach $candidates $entries backward]
        set loop {}
        dict for {name cell} $forward {
            if {[dict exists $backward $name]} {
                lappend loop $cell
            }
        }
        set loop_lanes [expr {[llength $loop] - [llength $entries]}]
        if {$loop_lanes <= 0} {
            error "no cycle from the register file through the lanes"
        }
        puts "register file: loop of [llength $entries] entries and $loop_lanes lane registers"
        report_slack {*}[worst_path loop -from $loop -to [pins_named $loop D]]
    }
}

# Operand reach
# Register stages are counted breadth first from the operand ports, one a
# round, until the tiles' operand pins. A tile pin counts as a stage, the
# tile's input register. It is only reached where the tile's Liberty view
# gives it a setup check, so a pin that does not end in a register fails.
# Scan inputs and clock-gate enables carry no operand, so the walk does
# not follow them.
if {$level eq "gemm_top"} {
    target "operand reach" {
        set ports [get_ports $target(operand_ports)]
        if {![llength $ports]} {
            error "no port matches $target(operand_ports)"
        }
        set port_x 0.0
        set port_y 0.0
        foreach port $ports {
            set bpin [lindex [[$block findBTerm [get_full_name $port]] getBPins] 0]
            set box [$bpin getBBox]
            set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set port_x [expr {$port_x / [llength $ports]}]
        set port_y [expr {$port_y / [llength $ports]}]

        set tile_pins {}
        set distance {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            dict set distance [$inst getName] [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $port_x)
                + abs(([$box yMin] + [$box yMax]) / 2.0 - $port_y)}]]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                foreach pattern $target(operand_pins) {
                    if {[string match $pattern $pin]} {
                        dict set tile_pins "[$inst getName]/$pin" 0
                    }
                }
            }
        }
        if {![dict size $tile_pins]} {
            error "no tile pin matches $target(operand_pins)"
        }

        set visited {}
        set frontier $ports
        set stage 0
        set rounds [expr {$target(operand_reach) + 8}]
        while {[llength $frontier] && $stage < $rounds} {
            incr stage
            set next {}
            foreach pin [get_fanout -from $frontier -endpoints_only -flat] {
                set name [get_full_name $pin]
                if {[dict exists $tile_pins $name]} {
                    if {![dict get $tile_pins $name]} {
                        dict set tile_pins $name $stage
                    }
                    continue
                }
                if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} continue
                set cell [get_cells -of_objects $pin]
                set cell_name [get_full_name $cell]
                if {![dict exists $visited $cell_name]} {
                    dict set visited $cell_name 1
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
            set frontier $next
        }

        set tile_stages {}
        dict for {name stages} $tile_pins {
            set tile [file dirname $name]
            if {!$stages} {
                fail "$name is not reached from $target(operand_ports) within $rounds stages"
                continue
            }
            if {![dict exists $tile_stages $tile] || $stages > [dict get $tile_stages $tile]} {
                dict set tile_stages $tile $stages
            }
        }
        set farthest [lindex [lsort -real -stride 2 -index 1 -decreasing $distance] 0]
        if {![dict exists $tile_stages $farthest]} {
            error "no operand pin of the farthest tile $farthest is reached"
        }
        set counts [lsort -integer -unique [dict values $tile_stages]]
        puts [format "operand reach: farthest tile %s (%.1f um from the port) takes %d stages, all tiles %s, limit %d" \
            $farthest [dict get $distance $farthest] [dict get $tile_stages $farthest] [join $counts { to }] \
            $target(operand_reach)]
        dict for {tile stages} $tile_stages {
            if {$stages > $target(operand_reach)} {
                fail "$tile takes $stages stages, over $target(operand_reach)"
            }
        }
    }
}

# Clock-path slew
# Where the SDC limits the clock paths' slew, every pin of the clock
# network is read at both corners in each mode: buffers, gates, muxes and
# register clock pins. The clock is propagated for the reading even
# before the tree, since an unbuilt tree has real slews too.
proc clock_path_limit {mode} {
    set limit ""
    foreach entry $::clock_path_limits {
        lassign $entry limit_mode words
        if {$limit_mode ne $mode} continue
        set value [lindex [lsearch -all -inline -not -regexp $words {^-}] 0]
        if {![string is double -strict $value]} {
            error "cannot read the limit of set_max_transition $words"
        }
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
    return $limit
}

target "clock-path slew" {
    set modes {func shift}
    set limited {}
    foreach mode $modes {
        if {$mode ne $SIGNOFF_MODE} {
            set SIGNOFF_MODE $mode
            read_sdc $::env(TARGETS_SDC)
        }
        set limit [clock_path_limit $mode]
        if {$limit eq ""} continue
        lappend limited $mode
        set_propagated_clock [all_clocks]
        set sources {}
        foreach clock [all_clocks] {
            lappend sources {*}[get_property $clock sources]
        }
        set network [get_fanout -from $sources -flat]
        foreach corner {slow fast} {
            set scene [get_scenes $corner]
            set worst 0.0
            set worst_pin ""
            set over 0
            foreach pin $network {
                foreach vertex [$pin vertices] {
                    foreach edge {rise fall} {
                        set slew [$vertex slew_scenes_string $edge $scene max 0 3]
                        if {![string is double -strict $slew]} {
                            error "unreadable slew '$slew' at [get_full_name $pin]"
                        }
                        if {$slew > $worst} {
                            set worst $slew
                            set worst_pin [get_full_name $pin]
                        }
                        if {$slew > $limit} {
                            incr over
                        }
                    }
                }
            }
            puts [format "clock-path slew: %s %s, %d clock pins, worst %.1f ps at %s, limit %s ps" \
                $mode $corner [llength $network] $worst $worst_pin $limit]
            if {$worst > $limit} {
                fail [format "%s %s: %d edges over the limit, worst %.1f ps at %s is over %s ps" \
                    $mode $corner $over $worst $worst_pin $limit]
            }
        }
    }
    if {![llength $limited]} {
        puts "clock-path slew: the SDC sets no clock-path slew limit (set_max_transition -clock_path)\
            in [join $modes { or }], so this target does not apply"
    }
}

# Summary
set failed [dict keys $missed]
if {[llength $failed]} {
    puts "check_targets: [llength $failed] of [llength $checked] targets missed ([join $failed {, }]) in $::env(TARGETS_DB)"
    exit 1
}
puts "check_targets: pass, [llength $checked] targets met in $::env(TARGETS_DB)"
