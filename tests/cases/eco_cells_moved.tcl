# Bad input for the cell check: every standard cell of a band of rows one site further east, 8% of the cells or more.
# The fixed spare cells stay.
read_db $::env(CASE_FROM)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set core_bottom [[$block getCoreArea] yMin]

# CELLS BY ROW
set rows {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
    dict lappend rows [expr {([lindex [$inst getLocation] 1] - $core_bottom) / [$site getHeight]}] $inst
    incr cells
}

# SHIFT
# Rows are taken from the south until the band holds enough cells, since the logic fills the rows unevenly.
set moved 0
foreach row [lsort -integer [dict keys $rows]] {
    if {$moved >= 0.08 * $cells} break
    foreach inst [dict get $rows $row] {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [$site getWidth]}] $y
        incr moved
    }
    set last $row
}
puts "eco_cells_moved: $moved of $cells cells moved, rows [lindex [lsort -integer [dict keys $rows]] 0] to $last"
write_db $::env(CASE_DB)
