# Clock corrections of the ECO on a routed top
#
# The tree stage sets the tiles' lead on the registers, and the registers'
# leaves, from placement parasitics. Routed, the tiles' tree of top-route-04
# came out about 90 ps faster and the registers' about 35 ps faster, so the
# tiles' clock pins led the registers' mean by 232 ps at SS against the
# tiles' own insertion of 193 ps, and their outputs missed hold at the top.
# The edge registers in the south strip sat on the latest leaves, 63 ps
# after the mean at FF, where sign-off allows 58.8 ps to registers on port
# paths. Both are set here on the extracted parasitics, before the data
# repair of the ECO, with the resizer's own edits, so that the new and
# changed nets get placement estimates and every other net keeps its
# extraction.

source [file join [file dirname [info script]] clock_tree.tcl]

# The instance that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The gate above a clock net: the first clock gate up the tree, or "root"
# where the tree reaches the clock port. Registers may only move between
# nets with the same gate.
proc clock_gate_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return root
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            error "clock_gate_of: [$driver getName] ($master) on the clock"
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            error "clock_gate_of: [$driver getName] has no input net"
        }
        set net $input
    }
    error "clock_gate_of: no gate or root within 64 levels"
}

# Placement estimates for the input and output nets of a new buffer, whose
# wires the extraction has not seen
proc estimate_buffer_nets {buffer} {
    foreach pin [get_pins -of_objects $buffer] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
            est::estimate_parasitic_net $net
        }
    }
}

# Registers on port paths: behind an input or in front of an output, with
# the clock and the ports in eco(port_skip) left out.
proc port_register_clock_pins {} {
    global eco
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $eco(port_skip)} continue
        lappend inputs $port
    }
    set instances {}
    foreach path [sta::find_timing_paths -from $inputs -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$path pin]
        if {[$pin is_top_level_port]} continue
        dict set instances [get_full_name [$pin instance]] [$pin instance]
    }
    foreach path [sta::find_timing_paths -to [all_outputs] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {[$pin is_top_level_port]} continue
        dict set instances [get_full_name [$pin instance]] [$pin instance]
    }
    set pins {}
    dict for {name instance} $instances {
        set master [[sta::sta_to_db_inst $instance] getMaster]
        # Clock gates are no registers, and sit up the tree by design.
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        foreach pin [get_pins -of_objects $instance -filter "direction == input && is_clock"] {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock nets that a buffer drives, outside the tiles' tree, with their
# driver's place and its output's arrival (ps)
proc clock_buffer_nets {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || [string match tile_clkbuf* [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set pin [get_pins -quiet "[$inst getName]/Y"]
        if {[llength $pin] != 1} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        lassign [$inst getLocation] x y
        lappend found [list $net $x $y $arrival]
    }
    return $found
}

# Port registers more than eco(port_late) ps after the registers' mean
# arrival at SS, or eco(port_early) ps before it, move, in groups of those on one leaf, onto a new buffer
# fed from the clock net, under the same gate, whose arrival plus the
# buffer's lands nearest the mean, among those within eco(port_reach) um.
proc balance_port_registers {} {
    global eco
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [arrival_figures [register_clock_pins]] mean least most
    set port_pins [port_register_clock_pins]
    if {![llength $port_pins]} {
        utl::error FLW 80 "ECO clock: no registers on port paths"
    }
    set groups {}
    set off 0
    set worst 0.0
    foreach pin $port_pins {
        set arrival [get_property $pin arrival_max_rise]
        set worst [expr {max($worst, abs($arrival - $mean))}]
        if {$arrival - $mean <= $eco(port_late) && $mean - $arrival <= $eco(port_early)} continue
        incr off
        puts [format "ECO clock: %s at %.1f ps" [get_full_name $pin] $arrival]
        set net [get_nets -of_objects $pin]
        dict lappend groups [get_full_name $net] $pin
    }
    utl::info FLW 81 [format "ECO clock: %d registers on port paths, worst %.1f ps from the mean of %.1f ps, %d more than %.1f ps after it or %.1f ps before it" \
        [llength $port_pins] $worst $mean $off $eco(port_late) $eco(port_early)]
    if {!$off} {
        return
    }
    set candidates [clock_buffer_nets]
    set moved 0
    set group 0
    dict for {leaf pins} $groups {
        set gate [clock_gate_of [$block findNet $leaf]]
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        set best {}
        set best_error 1e9
        foreach candidate $candidates {
            lassign $candidate net net_x net_y arrival
            if {[$net getName] eq $leaf} continue
            set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
            if {$distance > $eco(port_reach)} continue
            set error [expr {abs($arrival + $eco(port_buffer_delay) - $mean)}]
            if {$error >= $best_error} continue
            if {[clock_gate_of $net] ne $gate} continue
            set best $net
            set best_error $error
            set best_arrival $arrival
            set best_distance $distance
        }
        if {$best eq {} || $best_error > $eco(port_late) / 2.0} {
            utl::warn FLW 82 [format "ECO clock: no clock net within %.0f um for the %d port registers on %s (nearest miss %.1f ps)" \
                $eco(port_reach) [llength $pins] $leaf $best_error]
            continue
        }
        # The registers move onto the chosen net, and a buffer goes in
        # ahead of them there.
        incr group
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            $iterm disconnect
            $iterm connect $best
        }
        set buffer [insert_buffer -buffer_cell $eco(port_buffer) -net [get_nets [$best getName]] \
            -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clk_port_$group -net_name clk_port_net_$group]
        if {$buffer eq "NULL" || $buffer eq ""} {
            utl::error FLW 87 "ECO clock: no buffer inserted on [$best getName]"
        }
        estimate_buffer_nets $buffer
        lassign [arrival_figures $pins] group_mean group_least group_most
        utl::info FLW 88 [format "ECO clock: %d port registers from %s onto %s (%.1f ps, %.1f um), now %.1f ps (%.1f to %.1f)" \
            [llength $pins] $leaf [$best getName] $best_arrival $best_distance $group_mean $group_least $group_most]
        incr moved [llength $pins]
    }
    set worst 0.0
    foreach pin $port_pins {
        set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $mean))}]
    }
    utl::info FLW 83 [format "ECO clock: %d port registers on %d new leaves, worst now %.1f ps from the mean at SS" \
        $moved $group $worst]
}

# One delay buffer after another ahead of the tiles' root buffer, until
# the tiles' clock pins lead the registers' mean by eco(tile_lead) ps
proc delay_tile_tree {} {
    global eco
    set block [ord::get_db_block]
    set root [$block findInst $eco(tile_root)]
    if {$root eq "NULL"} {
        utl::error FLW 84 "ECO clock: no tile root buffer $eco(tile_root)"
    }
    set tiles {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend tiles [get_pins "[$inst getName]/$eco(tile_clock_pin)"]
    }
    set registers [register_clock_pins]
    lassign [$root getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for {set step 0} {1} {incr step} {
        lassign [arrival_figures $registers] reg_mean reg_least reg_most
        lassign [arrival_figures $tiles] tile_mean tile_least tile_most
        set short [expr {$reg_mean - $eco(tile_lead) - $tile_mean}]
        utl::info FLW 85 [format "ECO clock: registers %.1f ps (%.1f to %.1f), tile pins %.1f ps (%.1f to %.1f), tiles short by %.1f ps" \
            $reg_mean $reg_least $reg_most $tile_mean $tile_least $tile_most $short]
        if {$short < $eco(tile_step) / 2.0 || $step >= $eco(tile_steps)} break
        set input [[$root findITerm A] getNet]
        set buffer [insert_buffer -buffer_cell $eco(tile_delay_buffer) -net [get_nets [$input getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name tile_clkbuf_eco -net_name tile_clk_eco]
        estimate_buffer_nets $buffer
    }
    utl::info FLW 86 "ECO clock: $step delay buffers ahead of the tiles' root"
}

proc eco_clock {} {
    global cts
    # Clock wires as the tree stage estimates them, on the trunk layer
    set_wire_rc -clock -layer $cts(wire_layer)
    # New clock nets carry the clock's signal type, for the router's rules.
    set before {}
    foreach net [[ord::get_db_block] getNets] {
        dict set before [$net getName] 1
    }
    balance_port_registers
    delay_tile_tree
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $before [$net getName]]} continue
        set driver [net_driver $net]
        if {$driver ne "NULL" && ([string match clk_port* [$driver getName]] || [string match tile_clkbuf_eco* [$driver getName]])} {
            $net setSigType CLOCK
        }
    }
}
