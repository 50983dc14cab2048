# Bad input for the placement stage: the floorplan with one bank's vccd1 pin taken off its net, which the stage must refuse.
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_resp_bank2* [$inst getName]]} { [$inst findITerm vccd1] disconnect }
}
write_db $::env(CASE_DB)
