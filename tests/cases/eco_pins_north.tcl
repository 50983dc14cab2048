# Stand-in for the I/O revision's layout: the base's final layout with the read port's pins on the north edge.
source flow/pin_side.tcl
read_db $::env(CASE_FROM)
set block [ord::get_db_block]
set die_top [expr {[[$block getDieArea] yMax] / double([$block getDefUnits])}]

# BASE ORDER
set east {}
foreach bterm [$block getBTerms] {
    if {[side_of $bterm] eq "east"} { lappend east [list [$bterm getName] [[$bterm getBBox] yMin]] }
}
set order [lmap pin [lsort -integer -decreasing -index 1 $east] { lindex $pin 0 }]

# NORTH EDGE
# 4.14 um is nine met2 tracks; rd_en takes the east end.
set x 2761.0
foreach name $order {
    place_pin -pin_name $name -layer met2 -location [list $x $die_top] -force_to_die_boundary
    set x [expr {$x - 4.14}]
}
puts "eco_pins_north: [llength $order] pins from [lindex $order 0] to [lindex $order end]"

# A bad case edits the copy further.
if {[info exists ::env(CASE_EDIT)]} { source $::env(CASE_EDIT) }
write_db $::env(CASE_DB)
