# Bad input for the supply check: the base's final layout with one via of the VDD grid removed.
read_db $::env(CASE_FROM)
set net [[ord::get_db_block] findNet VDD]
foreach wire [[lindex [$net getSWires] 0] getWires] {
    if {[$wire isVia]} {
        puts "eco_supply_via: [[$wire getBlockVia] getName] at [$wire getViaXY] removed"
        odb::dbSBox_destroy $wire
        break
    }
}
write_db $::env(CASE_DB)
