# Scan flop swap: plain flops become SDFHx1 of their own Vt

source [file join [file dirname [info script]] common.tcl]

open_stage

# scan_replace fails on ASAP7, so the swap is done in odb. A new instance of
# the scan flop takes the old one's name, D, CLK and QN. SE joins scan_en.
# SI is tied to the flop's own QN until the chains are stitched after global
# placement, so that the placer sees no tie net spanning the whole block.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops named by scan(keep_plain) stay plain. They are stages of chains
# that run through a hardened block, capture D in both modes, and must not
# join the chains that the stitch builds.
set kept [dict create]
foreach pattern $scan(keep_plain) {
    dict set kept $pattern 0
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(DFF|DHL|DLL|SDFL)} $name]} continue
    set plain 0
    foreach pattern $scan(keep_plain) {
        if {[string match $pattern [$inst getName]]} {
            dict incr kept $pattern
            set plain 1
            break
        }
    }
    if {$plain} continue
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

# A pattern that matches nothing would let renamed flops be swapped and
# stitched into the wrong chains.
dict for {pattern count} $kept {
    if {$count == 0} {
        utl::error FLW 12 "scan(keep_plain) pattern $pattern matches no flop"
    }
    utl::info FLW 13 "$count flops left plain by $pattern"
}

save_stage
