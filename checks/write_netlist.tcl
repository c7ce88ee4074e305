# Netlist of a placed or routed database for simulation

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The scan enable buffers are named after the nets that they drive, which
# Verilog does not allow in one scope. The copy written here renames those
# instances, and only those, so that a simulator can read it.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        if {![$inst rename ${name}_cell]} {
            utl::error CHK 1 "cannot rename instance $name"
        }
        incr renamed
    }
}
if {$renamed} {
    utl::warn CHK 2 "$renamed instances share a name with a net and were renamed in the copy"
}

write_verilog $::env(CHECK_NETLIST)
