read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(DEF)

# The northeast corner, where the read port's pins leave the east edge for the north edge: the last 400 um of the
# north edge and the top 300 um of the east edge.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set right [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
save_image -area [list [expr {$right - 400}] [expr {$top - 300}] $right $top] -width 1200 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE)
