# Bad input for the floorplan check: the placed layout without lane 7's spare cluster, which the check must refuse.
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
foreach net {spare_lane7_high spare_lane7_low} { [$block findNet $net] setDoNotTouch 0 }
foreach inst [$block getInsts] {
    if {![string match spare_lane7_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
write_def $::env(CASE_DEF)
