# Scan chains ordered by clock leaf once the tree is built
#
# The chains are stitched by location before the tree exists, so a chain
# hops between leaves, and between gated branches, at almost every flop.
# In shift each hop is a clock to Q into SI with the two leaves' skew
# against it, and hold repair put over 9,000 buffers on those paths at the
# top and 3,900 in the tile. Each chain keeps its flops and its ends, but
# visits them leaf by leaf: the leaves in the order in which the chain first
# reached them, the last flop's leaf last, and each leaf's flops in their
# old order. Only the hops between leaves still see skew.

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

# Buffers that drove only the old SI connections are left without loads.
proc remove_unloaded_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                } elseif {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            incr loads [llength [$net getBTerms]]
            if {$loads || $driver eq "NULL"} continue
            if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
            lappend next [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
        }
        set nets $next
    }
    return $removed
}

proc restitch_by_leaf {chain_file order_file} {
    set block [ord::get_db_block]
    set channel [open $chain_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel

    # Chains as the stitch wrote them: a header, then the flops in order
    set chains {}
    foreach line $lines {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index input output count]} {
            lappend chains [list $input $output {}]
            continue
        }
        if {![llength $chains]} {
            utl::error FLW 80 "$chain_file: flop before the first chain"
        }
        lset chains end 2 [list {*}[lindex $chains end 2] $line]
    }

    set report [open $order_file w]
    set old_nets {}
    set hops_before 0
    set hops_after 0
    foreach chain $chains {
        lassign $chain input output names
        set order {}
        set groups {}
        set previous_leaf ""
        set chain_hops 0
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 81 "scan flop $name is gone"
            }
            set leaf [leaf_of $inst]
            if {$leaf ne $previous_leaf} {
                incr chain_hops
            }
            set previous_leaf $leaf
            if {![dict exists $groups $leaf]} {
                lappend order $leaf
            }
            dict lappend groups $leaf $inst
        }

        # The leaf of the last flop goes last, so that the chain still ends
        # next to its scan output. A chain whose ends share a leaf keeps
        # its order.
        incr hops_before $chain_hops
        if {$previous_leaf eq [lindex $order 0]} {
            set groups [dict create $previous_leaf [lmap name $names {$block findInst $name}]]
            set order [list $previous_leaf]
            incr hops_after [expr {$chain_hops - 1}]
        } else {
            set order [list {*}[lsearch -all -inline -not -exact $order $previous_leaf] $previous_leaf]
        }

        # The chain keeps its first and last flop, so the port buffers on
        # either end stay where they are.
        set previous [[[lindex [dict get $groups [lindex $order 0]] 0] findITerm SI] getNet]
        puts $report "chain [lsearch -exact $chains $chain] $input $output [llength $names]"
        foreach leaf $order {
            incr hops_after
            foreach inst [dict get $groups $leaf] {
                set si [$inst findITerm SI]
                set old [$si getNet]
                if {$old ne $previous} {
                    lappend old_nets $old
                    $si disconnect
                    $si connect $previous
                }
                set previous [[$inst findITerm QN] getNet]
                puts $report [$inst getName]
            }
        }
        if {[$inst getName] ne [lindex $names end]} {
            utl::error FLW 83 "chain to $output would end on [$inst getName], not [lindex $names end]"
        }
    }
    close $report
    set removed [remove_unloaded_buffers [lsort -unique $old_nets]]
    utl::info FLW 82 "chains restitched by clock leaf: $hops_before leaf changes before, $hops_after after, $removed unloaded buffers removed"
}
