# Bad input for the floorplan check: the placed layout with one input of a sequencer spare taken off its tie cell.
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
[$block findNet spare_sequencer0_high] setDoNotTouch 0
set inst [$block findInst spare_sequencer0_nand2_2_0]
$inst setDoNotTouch 0
[$inst findITerm A] disconnect
write_def $::env(CASE_DEF)
