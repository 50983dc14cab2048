read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(DEF)

# The registers that fail setup at the faster grade beside the macros. The read layout is not saved, so everything
# else is taken out of it.
set failing {}
set handle [open $::env(ENDPOINTS)]
while {[gets $handle line] >= 0} {
    lassign [split $line ,] class slack endpoint
    if {$slack < 0 && [string first / $endpoint] > 0} { dict set failing [string range $endpoint 0 [string last / $endpoint]-1] 1 }
}
close $handle
if {![dict size $failing]} { error "grade_picture: no failing register in $::env(ENDPOINTS)" }

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $failing [string map {\\ {}} [$inst getName]]]} { incr kept; continue }
    odb::dbInst_destroy $inst
}
puts "grade_picture: $kept of [dict size $failing] failing registers drawn"
if {$kept != [dict size $failing]} { error "grade_picture: failing registers missing from the layout" }
save_image -width 2400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE)
