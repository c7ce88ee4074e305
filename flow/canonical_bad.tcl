# A bad input for the canonical order step's check (make canonical-ci): the
# database with its first signal net made untouchable, which the rebuilt
# database cannot carry.

read_db $::env(CANONICAL_BAD_IN)
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        puts "untouchable: [$net getName]"
        break
    }
}
write_db $::env(CANONICAL_BAD_OUT)
