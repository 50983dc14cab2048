source flow/settings.tcl

# DATABASE
read_db $::env(FLOORPLAN_DB)
source flow/libraries.tcl
source flow/constraints.tcl
source $::env(PNR_SETUP)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set failures {}

# CONSTRAINTS
read_checked_sdc $::env(SDC_FUNC)
check_setup -verbose
if {![check_setup -unconstrained_endpoints]} { lappend failures "unconstrained endpoints (check_setup)" }

# MACROS
# Each lies in the core, on the manufacturing grid, in its planned orientation, and clear of the others.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$inst getOrient] ne "R0"} { lappend failures "macro $name is [$inst getOrient], not R0" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}
puts "place: [llength $macros] macros checked"

# SUPPLIES
# Every supply pin is on its net, and each net's grid reaches all of them.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "supply net $net: $message" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "place: FAIL $failure" }
    exit 1
}

# GLOBAL PLACEMENT
# A tie cell abutting some cells breaks the poly spacing rule (npc.2), so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
buffer_ports
# The placer's timing repairs run under ideal clocks: they steer the placement but stay out of the netlist, where
# they had left 2,800 buffers. The repairs after placement and after the tree buffer what the real wires and clock
# arrivals need.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement

# Legalization moves port buffers and lengthens a few of their wires, so one more repair follows.
estimate_parasitics -placement
repair_design
detailed_placement
if {[catch {check_placement -verbose} message]} {
    puts "place: FAIL illegal placement: $message"
    exit 1
}

# SAVE
file mkdir $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

# REPORTS
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 > $reports/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_power > $reports/power.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set whs [worst_slack -min]

# Utilization counts standard cells without fill, taps and decap, plus the macros, over the core.
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE" && ![regexp {__(fill|decap|tap)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ns %.3f\nsetup_tns_ns %.3f\nhold_wns_ns %.3f" $wns $tns $whs]
puts $summary [format "placed_cells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\ncore_area_um2 %.0f" $cells $cell_area $macro_area $core_area]
puts $summary [format "utilization_pct %.2f\nutilization_target_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $utilization_target]
close $summary
puts [read [set handle [open $reports/summary.txt]]]
close $handle

# Static drop of each rail, fed at its pins (the met5 strap ends on the west and east edges), at the power estimated here.
foreach {net volts} {VDD 1.8 VSS 0.0} {
    set sources [open $reports/$net.sources w]
    foreach bpin [[lindex [[$block findNet $net] getBTerms] 0] getBPins] {
        foreach box [$bpin getBoxes] {
            puts $sources [format "%.3f,%.3f,%.3f,%.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box dy] / double($dbu)}] $volts]
        }
    }
    close $sources
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $reports/$net.sources
}

# CONGESTION
# A global route of the placement, for its overflow only; the saved database stays unrouted.
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
