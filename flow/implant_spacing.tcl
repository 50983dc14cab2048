# Cells to part for npc.2: every pair of neighbours whose nitride poly cut shapes come closer than the rule allows is
# found from the cells' layouts (flow/npc_pairs.py) on a DEF of the present placement, and of each pair the cell named
# in movable, or else the later one, is returned.
proc npc_conflicts {{movable {}}} {
    set def $::env(STAGE_DIR)/npc_search.def
    write_def $def
    set listed [open $::env(STAGE_DIR)/npc_movable.txt w]
    foreach inst $movable { puts $listed [$inst getName] }
    close $listed
    exec $::env(PYTHON_EXE) flow/npc_pairs.py --def $def --gds $::env(CELL_GDS) --out $::env(STAGE_DIR)/npc_conflicts.txt \
        --movable $::env(STAGE_DIR)/npc_movable.txt
    set conflicts [open $::env(STAGE_DIR)/npc_conflicts.txt]
    set names [lsort -unique [lmap line [split [string trim [read $conflicts]] \n] { lindex $line 0 }]]
    close $conflicts
    file delete $def
    return [lmap name $names { if {$name eq ""} continue; set name }]
}
