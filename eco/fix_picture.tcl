read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(DEF)

# The change alone beside the macros: its nets' wires and the used spares. The read layout is not saved, so the rest
# is taken out of it.
set block [ord::get_db_block]
set changed [split [string trim [read [set handle [open $::env(CHANGED)]]]] \n]
close $handle
set used [split [string trim [read [set handle [open $::env(USED)]]]] \n]
close $handle
foreach net [$block getNets] {
    if {[$net getName] ni $changed && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getName] ni $used} { odb::dbInst_destroy $inst }
}
save_image -width 2400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE)
