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
# the clock and the ports in eco(port_skip) left out. Returns a list of
# clock pin and side, the side "in", "out" or "both".
proc port_register_clock_pins {} {
    global eco
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $eco(port_skip)} continue
        lappend inputs $port
    }
    set instances {}
    set sides {}
    foreach path [sta::find_timing_paths -from $inputs -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$path pin]
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        dict set instances $name [$pin instance]
        dict set sides $name in
    }
    foreach path [sta::find_timing_paths -to [all_outputs] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        dict set instances $name [$pin instance]
        if {[dict exists $sides $name] && [dict get $sides $name] eq "in"} {
            dict set sides $name both
        } else {
            dict set sides $name out
        }
    }
    set pins {}
    dict for {name instance} $instances {
        set master [[sta::sta_to_db_inst $instance] getMaster]
        # Clock gates are no registers, and sit up the tree by design.
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        foreach pin [get_pins -of_objects $instance -filter "direction == input && is_clock"] {
            lappend pins [list $pin [dict get $sides $name]]
        }
    }
    return $pins
}

# Clock nets that a buffer drives, outside the tiles' tree, with their
# driver's place, its output's arrival (ps) at SS (late) and FF (early),
# and the net in the timer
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
        set fast [get_property $pin arrival_min_rise]
        if {$arrival in {"" INF -INF} || $fast in {"" INF -INF}} continue
        lassign [$inst getLocation] x y
        lappend found [list $net $x $y $arrival $fast [get_nets -of_objects $pin]]
    }
    return $found
}

# The mean, least and most of the pins' early arrivals: with the slow and
# the fast corner loaded, the fast corner's
proc fast_arrival_figures {pins} {
    set values [lmap pin $pins {get_property $pin arrival_min_rise}]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set values [lsort -real $values]
    return [list [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
}

# How far a port register's clock lies outside its window, in ps: late or
# early of the registers' mean at SS, and at FF, where setup has hundreds
# of ps to spare, late of their mean for a register behind an input (its
# input path's hold) and early of it for one in front of an output (its
# output path's hold)
proc port_register_excess {side arrival fast mean fast_mean} {
    global eco
    set excess [expr {max($arrival - $mean - $eco(port_late), $mean - $arrival - $eco(port_early))}]
    if {$side in {in both}} {
        set excess [expr {max($excess, $fast - $fast_mean - $eco(port_late_fast))}]
    }
    if {$side in {out both}} {
        set excess [expr {max($excess, $fast_mean - $fast - $eco(port_early_fast))}]
    }
    return $excess
}

# The delay of a new leaf's buffer and its wire at a corner, from the
# distance (um) between the net that feeds it and its registers
proc port_leaf_delay {setting distance} {
    global eco
    lassign $eco($setting) base per_um
    return [expr {$base + $per_um * $distance}]
}

# Port registers whose clock lies outside the window of
# port_register_excess move, in groups of those on one leaf, onto a new
# buffer fed from a clock net under the same gate, within eco(port_reach)
# um, chosen so that the buffer's output lands inside the window, where it
# widens the registers' port paths most. The wire delay of a long clock net falls
# less from SS to FF than the buffers' delay, so a leaf behind one can be
# near the mean at SS and late at FF: top-route-06's edge registers were
# 11.7 ps after the mean at SS and 28.1 ps after it at FF, and missed input
# hold at FF by 11.8 ps.
proc balance_port_registers {} {
    global eco
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers [register_clock_pins]
    lassign [arrival_figures $registers] mean least most
    lassign [fast_arrival_figures $registers] fast_mean fast_least fast_most
    set port_pins [port_register_clock_pins]
    if {![llength $port_pins]} {
        utl::error FLW 80 "ECO clock: no registers on port paths"
    }
    set groups {}
    set leaves {}
    set off 0
    set worst 0.0
    set worst_fast 0.0
    foreach entry $port_pins {
        lassign $entry pin side
        set arrival [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        set worst [expr {max($worst, abs($arrival - $mean))}]
        set worst_fast [expr {max($worst_fast, abs($fast - $fast_mean))}]
        if {[port_register_excess $side $arrival $fast $mean $fast_mean] <= 0} continue
        incr off
        puts [format "ECO clock: %s (%s) at %.1f ps SS, %.1f ps FF" [get_full_name $pin] $side $arrival $fast]
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict lappend groups [$net getName] $entry
        dict set leaves [$net getName] $net
    }
    utl::info FLW 81 [format "ECO clock: %d registers on port paths, worst %.1f ps from the mean of %.1f ps at SS and %.1f ps from the mean of %.1f ps at FF, %d outside the window" \
        [llength $port_pins] $worst $mean $worst_fast $fast_mean $off]
    if {!$off} {
        return
    }
    set candidates [clock_buffer_nets]
    set moved 0
    set group 0
    dict for {leaf entries} $groups {
        set gate [clock_gate_of [dict get $leaves $leaf]]
        set x 0
        set y 0
        set pins {}
        set group_sides {}
        foreach entry $entries {
            lassign $entry pin side
            lappend pins $pin
            lappend group_sides $side
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        # Inside the window, a group behind inputs takes the net that
        # widens its input paths' window most: their setup at SS gains what
        # the clock arrives later there, their hold at FF what it arrives
        # earlier there, and the data path's hold buffers trade the two at
        # eco(port_fast_ratio). A group in front of outputs takes the
        # opposite, and a mixed one the net nearest the means.
        lassign [arrival_figures $pins] old old_least old_most
        lassign [fast_arrival_figures $pins] old_fast old_fast_least old_fast_most
        set sides [lsort -unique $group_sides]
        set kind [expr {[llength $sides] == 1 ? [lindex $sides 0] : "both"}]
        set best {}
        set best_cost 1e9
        foreach candidate $candidates {
            lassign $candidate net net_x net_y arrival fast sta_net
            if {[$net getName] eq $leaf} continue
            set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
            if {$distance > $eco(port_reach)} continue
            set new [expr {$arrival + [port_leaf_delay port_buffer_delay $distance]}]
            set new_fast [expr {$fast + [port_leaf_delay port_buffer_delay_fast $distance]}]
            switch $kind {
                in {set cost [expr {($new_fast - $old_fast) - $eco(port_fast_ratio) * ($new - $old)}]}
                out {set cost [expr {$eco(port_fast_ratio) * ($new - $old) - ($new_fast - $old_fast)}]}
                default {set cost [expr {max(abs($new - $mean), abs($new_fast - $fast_mean))}]}
            }
            if {$cost >= $best_cost} continue
            set excess -1e9
            foreach side $sides {
                set excess [expr {max($excess, [port_register_excess $side $new $new_fast $mean $fast_mean])}]
            }
            if {$excess > -$eco(port_guard)} continue
            if {[clock_gate_of $net] ne $gate} continue
            set best $net
            set best_sta $sta_net
            set best_cost $cost
            set best_arrival $arrival
            set best_fast $fast
            set best_distance $distance
        }
        if {$best eq {}} {
            utl::warn FLW 82 [format "ECO clock: no clock net within %.0f um for the %d port registers on %s lands them inside the window" \
                $eco(port_reach) [llength $pins] $leaf]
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
        set buffer [insert_buffer -buffer_cell $eco(port_buffer) -net $best_sta \
            -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clk_port_$group -net_name clk_port_net_$group]
        if {$buffer eq "NULL" || $buffer eq ""} {
            utl::error FLW 87 "ECO clock: no buffer inserted on [$best getName]"
        }
        estimate_buffer_nets $buffer
        lassign [arrival_figures $pins] group_mean group_least group_most
        lassign [fast_arrival_figures $pins] group_fast group_fast_least group_fast_most
        utl::info FLW 88 [format "ECO clock: %d port registers (%s) from %s at %.1f ps SS, %.1f ps FF onto %s (%.1f ps SS, %.1f ps FF, %.1f um), now %.1f ps SS (%.1f to %.1f), %.1f ps FF (%.1f to %.1f)" \
            [llength $pins] $kind $leaf $old $old_fast [$best getName] $best_arrival $best_fast $best_distance \
            $group_mean $group_least $group_most $group_fast $group_fast_least $group_fast_most]
        incr moved [llength $pins]
    }
    set worst 0.0
    set worst_fast 0.0
    set outside 0
    foreach entry $port_pins {
        lassign $entry pin side
        set arrival [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        set worst [expr {max($worst, abs($arrival - $mean))}]
        set worst_fast [expr {max($worst_fast, abs($fast - $fast_mean))}]
        set excess [port_register_excess $side $arrival $fast $mean $fast_mean]
        if {$excess > 0} {
            incr outside
            puts [format "ECO clock: still outside by %.1f ps: %s (%s) at %.1f ps SS, %.1f ps FF" \
                $excess [get_full_name $pin] $side $arrival $fast]
        }
    }
    utl::info FLW 83 [format "ECO clock: %d port registers on %d new leaves, worst now %.1f ps from the mean at SS and %.1f ps at FF, %d outside the window" \
        $moved $group $worst $worst_fast $outside]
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
