source flow/settings.tcl
set started [clock seconds]

# DATABASE
read_db $::env(CTS_DB)
source flow/corners.tcl
source flow/constraints.tcl
source $::env(PNR_SETUP)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if {$setup_before < 0} { repair_timing -setup }
if {$hold_before < $hold_margin} { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
global_route -end_incremental

# ANTENNAS
# The SRAM LEFs that the flow reads give their input pins a gate area, so nets into the macros are protected too.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
if {[catch {check_placement -verbose} message]} {
    puts "route: FAIL illegal placement: $message"
    exit 1
}
estimate_parasitics -global_routing
set setup_global [worst_slack -max -corner slow]
set hold_global [worst_slack -min -corner fast]

# DETAILED ROUTE
set route_options [list -output_drc $reports/drc.rpt -or_seed 1 -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1]
detailed_route {*}$route_options

# IMPLANT SPACING
# An and2_0 that abuts an o21ai breaks npc.2, on either side once the pair is mirrored. Each such and2_0 gets a site
# of padding on both sides and the placement is legalized again; the nets of the cells that moved are routed again.
source flow/implant_spacing.tcl
set parted [npc_pairs]
if {[llength $parted]} {
    set locations [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set locations $inst [$inst getLocation] }
    global_route -start_incremental
    set_placement_padding -instances [lmap inst $parted { $inst getName }] -left 1 -right 1
    detailed_placement
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getLocation] eq [dict get $locations $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $net 1 }
        }
    }
    foreach net [dict keys $nets] { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
    global_route -end_incremental
    detailed_route {*}$route_options
    puts "route: [llength $parted] and2_0 cells parted from an o21ai, [dict size $nets] nets routed again"
}
set left [llength [npc_pairs]]
if {$left} {
    puts "route: FAIL $left and2_0 cells still abut an o21ai"
    exit 1
}

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def

set summary [open $reports/summary.txt w]
puts $summary [format "global_setup_wns_slow_ns_before_repair %.3f\nglobal_hold_wns_fast_ns_before_repair %.3f" $setup_before $hold_before]
puts $summary [format "global_setup_wns_slow_ns %.3f\nglobal_hold_wns_fast_ns %.3f" $setup_global $hold_global]
puts $summary "runtime_s [expr {[clock seconds] - $started}]"
close $summary
puts [read [set handle [open $reports/summary.txt]]]
close $handle
