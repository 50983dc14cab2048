# Bad input for the pin check: rd_addr[3] and rd_addr[4] change places on the north edge.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set top [expr {[[$block getDieArea] yMax] / $dbu}]
set third [expr {[[[$block findBTerm {rd_addr[3]}] getBBox] xCenter] / $dbu}]
set fourth [expr {[[[$block findBTerm {rd_addr[4]}] getBBox] xCenter] / $dbu}]
# The first pin waits on a free stretch of the edge, so that neither lands beside a taken track.
place_pin -pin_name {rd_addr[3]} -layer met2 -location [list 2000.0 $top] -force_to_die_boundary
place_pin -pin_name {rd_addr[4]} -layer met2 -location [list $third $top] -force_to_die_boundary
place_pin -pin_name {rd_addr[3]} -layer met2 -location [list $fourth $top] -force_to_die_boundary
