# Scan flop swap: every plain flop becomes an SDFHx1 of its own Vt

source [file join [file dirname [info script]] common.tcl]

open_stage

# scan_replace fails on ASAP7, so the swap is done in odb. A new instance of
# the scan flop takes the old one's name, D, CLK and QN. SE joins scan_en.
# SI is tied to the flop's own QN until the chains are stitched after global
# placement, so that the placer sees no tie net spanning the whole block.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(DFF|DHL|DLL|SDFL)} $name]} continue
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        lappend refused "[$inst getName] ($name)"
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set replacement [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$replacement findITerm $pin] connect $net
        }
    }
    [$replacement findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${inst_name}_scan_q]
        [$replacement findITerm QN] connect $output
    }
    [$replacement findITerm SI] connect $output
    incr swapped
}

# A flop that the swap can't handle would leave a hole in the chains.
if {[llength $refused]} {
    utl::error FLW 10 "no scan flop for: [join [lrange $refused 0 19] {, }]"
}
utl::info FLW 11 "swapped $swapped flops to SDFHx1"

save_stage
