# Bad input for the pin check: cfg_ack, which the revision must leave in place, one met3 track further north.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set box [[$block findBTerm cfg_ack] getBBox]
set pitch [[[ord::get_db_tech] findLayer met3] getPitch]
place_pin -pin_name cfg_ack -layer met3 -location [list [expr {[$box xCenter] / $dbu}] [expr {([$box yCenter] + $pitch) / $dbu}]] \
    -pin_size [list [expr {[$box dx] / $dbu}] [expr {[$box dy] / $dbu}]] -force_to_die_boundary
puts "eco_pin_moved: cfg_ack from [$box yMin] to [[[$block findBTerm cfg_ack] getBBox] yMin]"
