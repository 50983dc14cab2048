read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(DEF)

set image [file join $::env(IMAGE_DIR) [[ord::get_db_block] getName]]
save_image -width 2400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $image.png
save_image -width 2400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} ${image}_congestion.png

# A routed layout also gets a picture of its clock nets alone.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    save_image -width 2400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
        -display_option {{Nets/Signal} false} ${image}_clock.png
}

# A placement with spare cells also gets a picture of them alone beside the macros. The read layout is not saved, so
# the other cells are taken out of it for that picture.
set block [ord::get_db_block]
set spares [lmap inst [$block getInsts] { if {[string match spare_* [$inst getName]]} { set inst } else continue }]
if {[llength $spares]} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    save_image -width 2400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
        -display_option {{Nets/Signal} false} ${image}_spares.png
}
