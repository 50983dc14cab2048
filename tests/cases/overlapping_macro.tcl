# Bad input for the placement stage: the floorplan with the second bank moved onto the first, which the stage must refuse.
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}
set first [dict get $macros [lsearch -inline [dict keys $macros] u_resp_bank0*]]
set second [dict get $macros [lsearch -inline [dict keys $macros] u_resp_bank1*]]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
write_db $::env(CASE_DB)
