# Clock tree procedures for the clock tree stage
#
# The tree builder puts hardened blocks and clock gates on one macro tree
# and balances the registers' tree against it. At the top that left the
# registers behind clock gates 500 to 860 ps down the tree, against 507 ps at
# a tile's clock pin (runs, top-route-01). With cts(tile_tree) set, the
# tiles' clock pins come off the clock net first, the builder makes the
# registers' and gates' tree alone, and the tiles then get a tree of their
# own from the same root net, delayed so that their pins lead the top's
# registers by the tiles' own insertion delay.

proc clock_tree_args {} {
    global cts
    return [list -sink_clustering_enable -repair_clock_nets \
        -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
        -sink_clustering_size $cts(cluster_size) \
        -sink_clustering_max_diameter $cts(cluster_diameter)]
}

# Clock pins of hardened blocks on the given net
proc block_clock_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend found $iterm
        }
    }
    return $found
}

# Mean, least and greatest arrival in ps at the slow corner, late rise
proc arrival_figures {pins} {
    set values {}
    foreach pin $pins {
        lappend values [get_property $pin arrival_max_rise]
    }
    if {![llength $values]} {
        error "arrival_figures: no pins"
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set values [lsort -real $values]
    return [list [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers] -filter "direction == input && is_clock"] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        lappend pins $pin
    }
    return $pins
}

proc tile_clock_pins {iterms} {
    return [lmap iterm $iterms {
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
}

# A buffer from one net to a new one, placed at a point
proc add_clock_buffer {name master input output x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# Middle of a channel: the channel after tile column or row INDEX, counted
# from the array's left or top edge.
proc channel_middle {edges index} {
    lassign [lindex $edges $index] low high
    lassign [lindex $edges [expr {$index + 1}]] next_low next_high
    return [expr {($high + $next_low) / 2}]
}

proc build_tile_tree {tile_iterms root_net} {
    global cts
    set block [ord::get_db_block]
    # Tile columns and rows by their edges, left to right and bottom to top
    set columns {}
    set rows {}
    foreach iterm $tile_iterms {
        set box [[$iterm getInst] getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
        lappend rows [list [$box yMin] [$box yMax]]
    }
    set columns [lsort -unique -integer -index 0 $columns]
    set rows [lsort -unique -integer -index 0 $rows]
    if {[llength $columns] != 4 || [llength $rows] != 4} {
        utl::error FLW 65 "the tiles stand in [llength $columns] columns and [llength $rows] rows, not 4 and 4"
    }
    # The leaf buffers stand over the tiles' clock pins on their north
    # edges. Each group buffer stands in the vertical channel halfway
    # between its two tile rows' pins, and each half buffer and the root
    # halfway between the buffers that they drive, so that every tile pin
    # is reached over about the same length of wire. With the group buffers
    # in the horizontal channel between their rows, the far row's pins were
    # about 90 um further off, and after routing those tiles were clocked
    # up to 88 ps later at FF than the tiles whose chains feed them
    # (runs/top-route-03.rst).
    set pin_y {}
    foreach row $rows {
        lappend pin_y [expr {[lindex $row 1] + 500}]
    }
    set x_middle [channel_middle $columns 1]
    set half_y {}
    foreach half {0 1} {
        lappend half_y [expr {([lindex $pin_y [expr {2 * $half}]] + [lindex $pin_y [expr {2 * $half + 1}]]) / 2}]
    }
    set y_middle [expr {([lindex $half_y 0] + [lindex $half_y 1]) / 2}]

    set root_name tile_clkbuf_root
    set root_out [odb::dbNet_create $block tile_clk_root]
    $root_out setSigType CLOCK
    add_clock_buffer $root_name $cts(tile_buffer) $root_net $root_out $x_middle $y_middle
    foreach half {0 1} {
        set y_half [lindex $half_y $half]
        set half_net [odb::dbNet_create $block tile_clk_half_$half]
        $half_net setSigType CLOCK
        add_clock_buffer tile_clkbuf_half_$half $cts(tile_buffer) $root_out $half_net $x_middle $y_half
        foreach side {0 1} {
            set x_group [channel_middle $columns [expr {2 * $side}]]
            set group_net [odb::dbNet_create $block tile_clk_group_${half}_$side]
            $group_net setSigType CLOCK
            add_clock_buffer tile_clkbuf_group_${half}_$side $cts(tile_buffer) $half_net $group_net $x_group $y_half
            foreach iterm $tile_iterms {
                set box [[$iterm getInst] getBBox]
                set column [lsearch -exact -integer -index 0 $columns [$box xMin]]
                set row [lsearch -exact -integer -index 0 $rows [$box yMin]]
                if {$column / 2 != $side || $row / 2 != $half} continue
                set name [[$iterm getInst] getName]
                set pin [$iterm getBBox]
                set leaf_net [odb::dbNet_create $block tile_clk_$name]
                $leaf_net setSigType CLOCK
                # Beside the pin, just outside the tile
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {[$box yMax] + 500}]
                add_clock_buffer tile_clkbuf_$name $cts(tile_leaf_buffer) $group_net $leaf_net $x $y
                $iterm connect $leaf_net
            }
        }
    }
    return $root_name
}

# Leaf drivers and their register clock pins, by driver instance. A pure
# leaf drives registers only; a mixed driver also drives other buffers or
# gates.
proc clock_leaves {{kind pure}} {
    set leaves {}
    foreach pin [register_clock_pins] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        dict lappend leaves [sta::sta_to_db_inst [$driver instance]] $pin
    }
    set found {}
    dict for {inst pins} $leaves {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
        }
        if {($loads == [llength $pins]) == ($kind eq "pure")} {
            dict set found $inst $pins
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc percentile {values share} {
    set values [lsort -real $values]
    set index [expr {min([llength $values] - 1, int($share * [llength $values]))}]
    return [lindex $values $index]
}

# Balancing of the leaves
# The builder balances gated against free branches coarsely: at the top the
# registers spread from 538 to 670 ps at SS, and hold repair paid for it with
# buffers. Each leaf whose registers arrive early gets a buffer ahead of its
# driver, one a round, until its mean arrival is within half a step of the
# target, a high percentile of all the registers' arrivals. A leaf driver
# whose registers see more slew than cts(leaf_slew) is made stronger first.
proc balance_clock_leaves {} {
    global cts
    set block [ord::get_db_block]
    set db [ord::get_db]

    set arrivals {}
    foreach pin [register_clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set target [percentile $arrivals $cts(balance_share)]
    set window [expr {$cts(balance_step) / 2.0}]
    set added 0

    # Early registers on a mixed driver move to a buffer of their own, so
    # that they can be delayed without the branches below that driver.
    set split 0
    dict for {inst pins} [clock_leaves mixed] {
        if {[mean_arrival $pins] >= $target - $window} continue
        set output {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        incr split
        set net [odb::dbNet_create $block clk_split_net_$split]
        $net setSigType CLOCK
        set x 0
        set y 0
        foreach pin $pins {
            set register [sta::sta_to_db_inst [$pin instance]]
            set iterm [$register findITerm [get_property $pin lib_pin_name]]
            $iterm disconnect
            $iterm connect $net
            lassign [$register getLocation] register_x register_y
            incr x $register_x
            incr y $register_y
        }
        set count [llength $pins]
        add_clock_buffer clk_split_$split $cts(balance_buffer) $output $net \
            [expr {$x / $count}] [expr {$y / $count}]
    }
    estimate_parasitics -placement
    utl::info FLW 73 "$split early groups of registers split off mixed drivers"

    # Slew at the leaves
    set stronger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L]
    set resized 0
    dict for {inst pins} [clock_leaves] {
        set slew 0
        foreach pin $pins {
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        if {$slew <= $cts(leaf_slew)} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $stronger $master]} continue
        $inst swapMaster [$db findMaster [dict get $stronger $master]]
        incr resized
    }
    estimate_parasitics -placement
    utl::info FLW 70 "$resized leaf drivers made stronger for slew"
    for {set round 1} {$round <= $cts(balance_rounds)} {incr round} {
        # Every leaf is judged before any is changed, since timing on a half-
        # edited tree reads the new nets without parasitics.
        set early {}
        dict for {inst pins} [clock_leaves] {
            if {[mean_arrival $pins] < $target - $window} {
                lappend early $inst
            }
        }
        foreach inst $early {
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set iterm [$inst findITerm $input]
            set parent [$iterm getNet]
            incr added
            set net [odb::dbNet_create $block clk_balance_net_$added]
            $net setSigType CLOCK
            $iterm disconnect
            $iterm connect $net
            lassign [$inst getLocation] x y
            add_clock_buffer clk_balance_$added $cts(balance_buffer) $parent $net $x $y
        }
        estimate_parasitics -placement
        lassign [arrival_figures [register_clock_pins]] mean least most
        utl::info FLW 71 [format "balance round %d: %d leaves delayed, registers %.1f ps (%.1f to %.1f), target %.1f ps" \
            $round [llength $early] $mean $least $most $target]
        if {![llength $early]} break
    }
    utl::info FLW 72 "$added balance buffers"
}

# The tree with the tiles on a tree of their own
proc build_split_clock_tree {} {
    global cts
    set block [ord::get_db_block]

    # The net that the clock port's buffers drive to the sinks
    set tile_iterms {}
    set root_net NULL
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"
                || [[$iterm getMTerm] getName] eq $cts(tile_clock_pin)} {
                lappend tile_iterms $iterm
                set root_net [$iterm getNet]
            }
        }
    }
    if {![llength $tile_iterms] || $root_net eq "NULL"} {
        utl::error FLW 60 "no tile clock pin on a net"
    }
    foreach iterm $tile_iterms {
        if {[$iterm getNet] ne $root_net} {
            utl::error FLW 61 "tile clock pins on more than one net"
        }
    }
    utl::info FLW 62 "[llength $tile_iterms] tile clock pins taken off [$root_net getName]"
    foreach iterm $tile_iterms {
        $iterm disconnect
    }

    # The registers' and gates' tree, with the tiles off it
    repair_clock_inverters
    clock_tree_synthesis {*}[clock_tree_args]

    # The tiles' own tree, an H-tree in the channels: a buffer at each
    # tile's clock pin, one at the middle of each 2 x 2 group of tiles, one
    # for each half of the array and a root at its middle, fed from the net
    # that feeds the builder's root buffer.
    set tile_root [build_tile_tree $tile_iterms $root_net]
    repair_clock_nets -max_wire_length $cts(tile_wire_length)
    detailed_placement
    set root_buffer [$block findInst $tile_root]
    lassign [$root_buffer getLocation] x y

    # Balance the registers' leaves, then delay the tiles' tree until their
    # pins lead the registers by the tiles' insertion delay.
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -placement
    if {[info exists cts(balance_share)]} {
        balance_clock_leaves
    }
    set registers [register_clock_pins]
    set tiles [tile_clock_pins $tile_iterms]
    set step 0
    while {1} {
        lassign [arrival_figures $registers] reg_mean reg_min reg_max
        lassign [arrival_figures $tiles] tile_mean tile_min tile_max
        set short [expr {$reg_mean - $cts(tile_lead) - $tile_mean}]
        utl::info FLW 64 [format "registers %.1f ps (%.1f to %.1f), tile pins %.1f ps (%.1f to %.1f), tiles short by %.1f ps" \
            $reg_mean $reg_min $reg_max $tile_mean $tile_min $tile_max $short]
        if {$short < $cts(tile_step) / 2.0 || $step >= $cts(tile_steps)} break
        # One more delay buffer ahead of the tiles' root buffer
        incr step
        set input [[$root_buffer findITerm A] getNet]
        set between [odb::dbNet_create $block tile_clk_delay_$step]
        $between setSigType CLOCK
        [$root_buffer findITerm A] disconnect
        [$root_buffer findITerm A] connect $between
        add_clock_buffer tile_clkbuf_delay_$step $cts(delay_buffer) $input $between $x $y
        estimate_parasitics -placement
    }
    detailed_placement
    estimate_parasitics -placement
}
