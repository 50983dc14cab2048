source flow/settings.tcl
set started [clock seconds]

# BASE DATABASE
# The signed-off base, routed and filled. Nothing is synthesized, placed or clocked again.
read_db $::env(BASE_DB)
source flow/corners.tcl
source flow/constraints.tcl
source $::env(PNR_SETUP)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set ::clock_tree_built 1
read_checked_sdc $::env(ECO_SDC_FUNC)
set_propagated_clock [all_clocks]

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# The base's cells and masters, to tell the cells that this script adds or resizes.
foreach inst [$block getInsts] { dict set base_masters [$inst getName] [[$inst getMaster] getName] }

proc changed_cells {} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::base_masters $name] || [dict get $::base_masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalization and detailed routing may move only the cells that this script added or resized, and those given: the
# others are locked around them. Unlocked, the router would also trade fill for antenna diodes of its own.
proc locked_around {command {movable {}}} {
    set free [concat [changed_cells] $movable]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $free} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    uplevel #0 $command
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Nets of the given cells lose their wires, so that the next incremental route takes them.
proc unroute_nets_of {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $net 1 }
        }
    }
    foreach net [dict keys $nets] { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
    return [dict size $nets]
}

# READ PORT PINS
# The base's east-edge order, from north to south, becomes the north-edge order from east to west.
source flow/pin_side.tcl
set east {}
foreach bterm [$block getBTerms] {
    if {![regexp {^rd_} [$bterm getName]]} continue
    if {[side_of $bterm] ne "east"} { error "eco: [$bterm getName] is not on the east edge of the base" }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend east [list [$bterm getName] [expr {[$box yMin] + [$box yMax]}]]
}
set order [lmap pin [lsort -integer -decreasing -index 1 $east] { lindex $pin 0 }]
if {[llength $order] != 50} { error "eco: [llength $order] read port pins on the east edge, expected 50" }

# The pins take met2, as on the south edge, nine met2 tracks apart (4.14 um). rd_en sits 20 um from the northeast corner,
# as it did on the east edge, so the 50 pins end 223 um from the corner, inside the 265 um kept free there.
set north_pin_pitch 4.14
set die [$block getDieArea]
set x [expr {[$die xMax] / double($dbu) - $east_pins_top}]
set die_ury [expr {[$die yMax] / double($dbu)}]
foreach name $order {
    place_pin -pin_name $name -layer met2 -location [list $x $die_ury] -force_to_die_boundary
    set x [expr {$x - $north_pin_pitch}]
}

# The moved pins' nets lose their old wires; every other net keeps its wires.
foreach name $order {
    set net [[$block findBTerm $name] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $order] read port pins moved to the north edge, their nets unrouted"

# GLOBAL ROUTE
# Only nets without wires are routed; the others keep the base's routes.
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# REPAIR
# Timing, slew and capacitance are judged on the global routes with the revision's budgets. Only a violation brings a
# repair, and its new and resized cells are the only ones that legalization may move. Fill gives way to them.
estimate_parasitics -global_routing
set setup_global [worst_slack -max -corner slow]
set hold_global [worst_slack -min -corner fast]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: on global routes, setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations" \
    $setup_global $hold_global $electrical]
if {$setup_global < 0 || $hold_global < 0 || $electrical} {
    remove_fillers
    global_route -start_incremental
    repair_design
    if {$setup_global < 0} { repair_timing -setup {*}$repair_options }
    if {$hold_global < 0} { repair_timing -hold {*}$repair_options }
    locked_around detailed_placement
    set changed [changed_cells]
    puts "eco: repair added or resized [llength $changed] cells, [unroute_nets_of $changed] nets unrouted"
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
}

# DETAILED ROUTE
set route_options [list -output_drc $reports/drc.rpt -or_seed 1 -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1]
locked_around {detailed_route {*}$route_options}

# ANTENNAS
# The rerouted nets are long; a violation gets diodes and another routing pass.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas} {
    remove_fillers
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    locked_around detailed_placement
    set changed [changed_cells]
    puts "eco: $antennas antenna violations, [llength $changed] cells added or resized so far, [unroute_nets_of $changed] nets unrouted"
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    locked_around {detailed_route {*}$route_options}
    set antennas [check_antennas -report_file $reports/antenna.rpt]
}

# IMPLANT SPACING
# The cell that this script changed, or else the later one of a pair, gets a site of padding and is legalized again.
source flow/implant_spacing.tcl
set parted [npc_conflicts [changed_cells]]
if {[llength $parted]} {
    set insts [lmap name $parted { $block findInst $name }]
    remove_fillers
    global_route -start_incremental
    set_placement_padding -instances $parted -left 1 -right 1
    locked_around detailed_placement $insts
    puts "eco: [llength $parted] cells parted for npc.2, [unroute_nets_of $insts] nets unrouted"
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    locked_around {detailed_route {*}$route_options}
}
set left [llength [npc_conflicts [changed_cells]]]

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/$::env(TOP).v

# TIMING
source flow/extraction.tcl
extract_and_constrain $::env(ECO_SDC_FUNC)
set outputs [get_ports {rd_data[*] rd_set_ready rd_set_codes[*]}]
set inputs [get_ports {rd_en rd_addr[*] rd_release est_valid est_data[*] est_last}]
report_checks -path_delay max -corner slow -to $outputs -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/read_port_setup.rpt
report_checks -path_delay max -corner slow -from $inputs -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $reports/read_port_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# SUMMARY
set violations 0
set drc [open $reports/drc.rpt]
foreach line [split [read $drc] \n] { if {[regexp -nocase {^\s*violation type} $line]} { incr violations } }
close $drc
set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
    puts $summary [format "setup_wns_%s_ns %.3f\nhold_wns_%s_ns %.3f" $corner [worst_slack -max -corner $corner] $corner [worst_slack -min -corner $corner]]
}
puts $summary [format "read_port_output_slack_ns %.3f\nport_input_slack_ns %.3f" \
    [get_property [lindex [find_timing_paths -to $outputs -path_delay max -corner slow] 0] slack] \
    [get_property [lindex [find_timing_paths -from $inputs -path_delay max -corner slow] 0] slack]]
puts $summary "cells_changed [llength [changed_cells]]\nrouter_violations $violations\nantenna_violations $antennas\nnpc_conflicts $left"
puts $summary "runtime_s [expr {[clock seconds] - $started}]"
close $summary
puts [read [set handle [open $reports/summary.txt]]]
close $handle

if {$violations || $antennas || $left} {
    puts "eco: FAIL $violations router violations, $antennas antenna violations, $left npc.2 conflicts"
    exit 1
}
