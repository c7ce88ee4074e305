# Connected nets without wires in a routed database
#
# unrouted_nets DATABASE reads the database in a session of its own and
# returns the names of the signal and clock nets that join two or more
# pins and have no wires. It fails if the session cannot read the database
# or gives no count.

proc unrouted_nets {database} {
    set script {
        read_db $::env(UNROUTED_DB)
        set count 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            if {[$net getWire] ne "NULL"} continue
            incr count
            puts "unrouted: [$net getName]"
        }
        puts "unrouted count: $count"
    }
    set file [file join [file dirname $database] unrouted_check.tcl]
    set channel [open $file w]
    puts $channel $script
    close $channel
    set ::env(UNROUTED_DB) $database
    set text [exec openroad -exit -no_init -threads 1 $file 2>@1]
    file delete $file
    if {![regexp {unrouted count: (\d+)} $text -> count]} {
        error "unrouted_nets: no count from the session on $database"
    }
    set names {}
    foreach {match name} [regexp -all -inline -line {^unrouted: (\S+)$} $text] {
        lappend names $name
    }
    if {[llength $names] != $count} {
        error "unrouted_nets: $count counted, [llength $names] listed"
    }
    return $names
}
