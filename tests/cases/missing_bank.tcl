# Bad case of the rebank record: the shard with one sketch bank taken out

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match u_sketch.* [$inst getName]]} {
        lappend banks $inst
    }
}
if {![llength $banks]} {
    error "missing_bank: no sketch bank in $::env(CASE_ODB)"
}
set bank [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] end]
puts "missing_bank: [$bank getName] taken out"
odb::dbInst_destroy $bank

write_db $::env(CASE_OUT)
