# a copy of the database in which one scan flop has lost its clock

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        puts "planted: [$inst getName] has no clock"
        break
    }
}
write_db $::env(PLANTED_DB)
