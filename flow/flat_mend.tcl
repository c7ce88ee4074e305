# Flat mend stage of the top, OpenROAD's two steps (flow/flat_mend.mk)
#
# FLAT_MEND_STEP=prepare writes the routed top's netlist and parasitics for
# the flat rounds of scripts/flat_mend.tcl; FLAT_MEND_STEP=apply swaps the
# masters that those rounds chose and writes the stage's database. Each
# swap changes only a cell's threshold-voltage flavour, whose footprint and
# pin shapes are the same, so the routing stays as it is; the step checks
# that each swapped cell is top-level, has the master that the rounds read,
# and keeps its size.

source [file join [file dirname [info script]] common.tcl]

set step $::env(FLAT_MEND_STEP)
read_libraries
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

if {$step eq "prepare"} {
    write_verilog $::env(FLAT_MEND_NETLIST)
    # The final stage's extraction
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(FLAT_MEND_SPEF)
    exit 0
}
if {$step ne "apply"} {
    error "FLAT_MEND_STEP is $step, not prepare or apply"
}

set db [ord::get_db]
set count 0
set channel [open $::env(FLAT_MEND_SWAPS)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 3} {
        error "[file tail $::env(FLAT_MEND_SWAPS)]: no swap in '$line'"
    }
    lassign $line name old new
    # The netlist writes escaped names without the database's backslashes.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "swap of $name: no such instance"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $old} {
        error "swap of $name: it is a [$master getName], not a $old"
    }
    if {[$master isBlock]} {
        error "swap of $name: it is a block"
    }
    set other [$db findMaster $new]
    if {$other eq "NULL"} {
        error "swap of $name: no master $new"
    }
    if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        error "swap of $name: $new is not the size of $old"
    }
    if {![$inst swapMaster $other]} {
        error "swap of $name to $new failed"
    }
    incr count
}
close $channel
puts "flat mend: $count masters swapped"

# The same swaps through the tiles' views, as sign-off times the top: the
# routing is unchanged, so the parasitics of the prepare step hold.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLAT_MEND_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "flat mend: through the views, setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
    error "flat mend: the swaps leave the views' timing below 0"
}
write_db $::env(FLOW_OUT)
