# Database in an order that follows its content
#
# The top's tree stage on one thread writes the same cells, places and
# connections from run to run, but puts nets in other places of the
# database's net table (runs/top-cts-repeat-02.rst). The detailed router
# reads that order, and a clean build's detailed route diverged from the
# build of record on it (runs/rebuild-02.rst). A database rebuilt from its
# DEF has the DEF's order, and the DEF writer sorts nets and components by
# name, so two databases with the same content come out the same.
#
# What the DEF does not hold is carried beside it, in a sidecar in the
# database's own order or sorted by name: block properties, the supplies'
# global connection rules, the module hierarchy and its members, the
# routing layer ranges, and the route guides. The sidecar also counts what
# is carried by neither (untouchable cells and nets, instance and net
# properties, scan chains, marker categories), so that a database with any
# of it fails the check below. Pin access points are not carried or
# counted: the router finds them again on every route but the route
# mend's, whose input is not rebuilt so.
#
# The rebuilt database is then written out again as DEF and sidecar, and
# both must equal the originals, or the step fails.
#
# Run as a script with CANONICAL_DB set, it rebuilds that database in place,
# in two sessions of its own. A stage script sources it and calls
# canonical_order with a database path. The stage's environment (FLOW_VARS
# and the rest of flow/common.tcl's) must be set.

set canonical_script [info script]

proc canonical_order {database} {
    set base [file rootname $database].canonical
    file delete -force $base.def $base.side $base.odb $base.check.def $base.check.side
    foreach step {dump load} {
        set ::env(CANONICAL_STEP) $step
        set ::env(CANONICAL_DB) $database
        if {[catch {exec openroad -exit -no_init -threads 1 $::canonical_script \
                > $base.$step.log 2>@1} message]} {
            unset ::env(CANONICAL_STEP) ::env(CANONICAL_DB)
            error "canonical order of $database: the $step session failed, see $base.$step.log"
        }
    }
    unset ::env(CANONICAL_STEP) ::env(CANONICAL_DB)
    file rename -force $base.odb $database
    file delete -force $base.def $base.side $base.check.def $base.check.side
}

# DEF and sidecar of the database that is loaded
proc canonical_write {def side} {
    set block [ord::get_db_block]
    write_def $def
    set channel [open $side w]
    set properties {}
    foreach property [odb::dbProperty_getProperties $block] {
        lappend properties [list [$property getName] $property]
    }
    # Sorted, since a new property goes to the head of the list
    foreach item [lsort -index 0 $properties] {
        lassign $item name property
        set type [$property getType]
        set kind [lindex {String Bool Int Double} $type]
        if {$kind eq ""} {
            error "canonical order: block property $name has type $type"
        }
        set value [[odb::db${kind}Property_find $block $name] getValue]
        if {$kind eq "Double"} {
            set value [format %.17g $value]
        }
        puts $channel [list property $name $kind $value]
    }
    foreach rule [$block getGlobalConnects] {
        set region [$rule getRegion]
        puts $channel [list global_connect [[$rule getNet] getName] \
            [expr {$region eq "NULL" ? "" : [$region getName]}] \
            [$rule getInstPattern] [$rule getPinPattern]]
    }
    foreach name {MinRoutingLayer MaxRoutingLayer MinLayerForClock MaxLayerForClock} {
        puts $channel [list layers $name [$block get$name]]
    }
    # Modules, each with its one instance of a parent module, parents first
    set top [$block getTopModule]
    set module_lines {}
    foreach module [$block getModules] {
        if {$module eq $top} continue
        set instance [$module getModInst]
        if {$instance eq "NULL"} {
            error "canonical order: module [$module getName] has no instance"
        }
        set depth 0
        for {set parent [$instance getParent]} {$parent ne $top} {set parent [[$parent getModInst] getParent]} {
            incr depth
        }
        set members {}
        foreach inst [$module getInsts] {
            lappend members [$inst getName]
        }
        lappend module_lines [list $depth [$module getName] [[$instance getParent] getName] \
            [$instance getName] [lsort $members]]
    }
    foreach line [lsort -integer -index 0 [lsort -index 1 $module_lines]] {
        lassign $line depth name parent instance members
        puts $channel [list module $name $parent $instance $members]
    }
    # Counts of what neither the DEF nor this sidecar carries, so that the
    # check fails where the database had any of it
    set untouchable_insts 0
    set inst_properties 0
    foreach inst [$block getInsts] {
        incr untouchable_insts [$inst isDoNotTouch]
        incr inst_properties [llength [odb::dbProperty_getProperties $inst]]
    }
    set untouchable_nets 0
    set net_properties 0
    foreach net [$block getNets] {
        incr untouchable_nets [$net isDoNotTouch]
        incr net_properties [llength [odb::dbProperty_getProperties $net]]
    }
    set dft [$block getDft]
    puts $channel [list count dont_touch_instances $untouchable_insts]
    puts $channel [list count dont_touch_nets $untouchable_nets]
    puts $channel [list count instance_properties $inst_properties]
    puts $channel [list count net_properties $net_properties]
    puts $channel [list count scan_chains [expr {$dft eq "NULL" ? 0 : [llength [$dft getScanChains]]}]]
    puts $channel [list count marker_categories [llength [$block getMarkerCategories]]]
    # Supplies' connections, which the DEF may write as one wildcard
    set nets {}
    foreach net [$block getNets] {
        lappend nets [list [$net getName] $net]
    }
    foreach item [lsort -index 0 $nets] {
        lassign $item name net
        if {[$net isSpecial]} {
            puts $channel [list supply $name [llength [$net getITerms]]]
        }
    }
    # Route guides, sorted within each net
    foreach item [lsort -index 0 $nets] {
        lassign $item name net
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via [$guide getViaLayer]
            lappend guides [list [[$guide getLayer] getName] \
                [expr {$via eq "NULL" ? "" : [$via getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        if {[llength $guides]} {
            puts $channel [list guides $name [lsort $guides]]
        }
    }
    close $channel
}

# Apply a sidecar to the database that read_def made
proc canonical_apply {side} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set channel [open $side]
    while {[gets $channel line] >= 0} {
        switch -- [lindex $line 0] {
            property {
                lassign $line kind name type value
                odb::db${type}Property_create $block $name $value
            }
            global_connect {
                lassign $line kind net region instances pins
                set region [expr {$region eq "" ? "NULL" : [$block findRegion $region]}]
                odb::dbGlobalConnect_create [$block findNet $net] $region $instances $pins
            }
            layers {
                lassign $line kind name value
                $block set$name $value
            }
            module {
                lassign $line kind name parent instance members
                set module [odb::dbModule_create $block $name]
                set parent_module [$block findModule $parent]
                if {$module eq "NULL" || $parent_module eq "NULL"} {
                    error "canonical order: module $name or its parent $parent not made"
                }
                if {[odb::dbModInst_create $parent_module $module $instance] eq "NULL"} {
                    error "canonical order: instance $instance of $name not made"
                }
                foreach member $members {
                    set inst [$block findInst $member]
                    if {$inst eq "NULL"} {
                        error "canonical order: member $member of $name is not in the DEF"
                    }
                    $module addInst $inst
                }
            }
            supply -
            count {}
            guides {
                lassign $line kind name guides
                set net [$block findNet $name]
                foreach guide $guides {
                    lassign $guide layer via xl yl xh yh congested jumper terminal
                    set via [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
                    set made [odb::dbGuide_create $net [$tech findLayer $layer] $via \
                        [odb::new_Rect $xl $yl $xh $yh] $congested]
                    $made setIsJumper $jumper
                    $made setIsConnectedToTerm $terminal
                }
            }
            default {
                error "canonical order: unknown sidecar line [lindex $line 0]"
            }
        }
    }
    close $channel
}

proc canonical_same {a b} {
    set size [file size $a]
    if {$size != [file size $b]} {
        return 0
    }
    set one [open $a rb]
    set two [open $b rb]
    set same 1
    while {![eof $one]} {
        if {[read $one 1048576] ne [read $two 1048576]} {
            set same 0
            break
        }
    }
    close $one
    close $two
    return $same
}

if {[info exists ::env(CANONICAL_STEP)]} {
    source [file join [file dirname $canonical_script] common.tcl]
    set database $::env(CANONICAL_DB)
    set base [file rootname $database].canonical
    switch -- $::env(CANONICAL_STEP) {
        dump {
            read_db $database
            canonical_write $base.def $base.side
        }
        load {
            read_technology
            read_def $base.def
            canonical_apply $base.side
            write_db $base.odb
            canonical_write $base.check.def $base.check.side
            foreach kind {def side} {
                if {![canonical_same $base.$kind $base.check.$kind]} {
                    utl::error FLW 120 "canonical order: the rebuilt database's $kind differs from $database's"
                }
            }
            set block [ord::get_db_block]
            utl::info FLW 121 "canonical order: $database rebuilt, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
        }
        default {
            error "CANONICAL_STEP is $::env(CANONICAL_STEP)"
        }
    }
} elseif {[info exists ::env(CANONICAL_DB)]} {
    canonical_order $::env(CANONICAL_DB)
}
