source flow/settings.tcl
set started [clock seconds]

# DATABASE
read_db $::env(CTS_DB)
source flow/corners.tcl
source flow/constraints.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {met3 met4}
# The router's settings, with the extraction rules, come after the wire values, since values set later would take every
# estimate off the rules.
source $::env(PNR_SETUP)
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
global_route -start_incremental

# TAP AND SPOKE SIZES
# Taps carry uneven groups and spokes uneven sets of taps, at different distances from the pin. They are sized here,
# on the global routes that the detailed routes follow, since on the tree stage's own estimates the spokes' arrivals
# came out up to 0.17 ns off when routed. Spokes, taps and leaf drivers are found from the tree's nets.
set block [ord::get_db_block]
proc clock_loads {inst pin} {
    lmap iterm [[[$inst findITerm $pin] getNet] getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }
}
proc driver_output {inst} {
    expr {[regexp {__sdlclkp_} [[$inst getMaster] getName]] ? "GCLK" : "X"}
}
proc pin_arrival {inst pin} {
    get_property [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin] arrival_max_rise
}
proc pin_slew {inst pin} {
    get_property [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin] slew_max_rise
}
proc driver_span {drivers} {
    set arrivals [lmap driver $drivers { pin_arrival $driver [driver_output $driver] }]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Each cell is tried on the instance in turn and the one that misses least is kept. A later cell wins only if it misses
# by more than 5 ps less, so that a near tie goes to the weaker cell. The score command returns the miss and then any
# figures to log.
# Each replacement is followed by a fresh estimate. Inside the incremental session the estimate of a net whose driver
# is replaced is only partly updated, and spoke trials read up to 0.14 ns off a fresh one.
proc best_cell {inst cells score} {
    set best ""
    foreach cell $cells {
        replace_cell [$inst getName] $cell
        estimate_parasitics -global_routing
        set result [{*}$score]
        set miss [lindex $result 0]
        if {$best eq "" || $miss < $best_miss - 0.005} {
            set best [list $cell {*}[lrange $result 1 end]]
            set best_miss $miss
        }
    }
    replace_cell [$inst getName] [lindex $best 0]
    estimate_parasitics -global_routing
    return $best
}
proc tap_miss {tap target} {
    expr {abs([pin_arrival $tap X] - [pin_arrival $tap A] - $target)}
}
proc load_slew {inst} {
    set worst 0.0
    foreach load [clock_loads $inst X] {
        foreach iterm [$load getITerms] {
            if {[$iterm getNet] ne [[$inst findITerm X] getNet]} continue
            set worst [expr {max($worst, [pin_slew $load [[$iterm getMTerm] getName]])}]
        }
    }
    return $worst
}
proc leaf_miss {leaf target slew_limit} {
    set slew [load_slew $leaf]
    if {$slew > $slew_limit} { return [expr {1.0 + $slew}] }
    expr {abs([pin_arrival $leaf X] - [pin_arrival $leaf A] - $target)}
}
proc tree_spread {drivers loads} {
    lassign [driver_span $drivers] earliest latest
    list [expr {$latest - $earliest}] {*}[driver_span $loads]
}

set spoke_taps {}
set spoke_drivers {}
foreach inst [$block getInsts] {
    if {![regexp {^clock_trunk_spoke_} [$inst getName]]} continue
    set taps [clock_loads $inst X]
    dict set spoke_taps $inst $taps
    dict set spoke_drivers $inst [concat {*}[lmap tap $taps { clock_loads $tap X }]]
}
set leaves {}
set gate_delays {}
foreach driver [concat {*}[dict values $spoke_drivers]] {
    if {[regexp {^clock_leaf_} [$driver getName]]} {
        lappend leaves $driver
    } else {
        lappend gate_delays [expr {[pin_arrival $driver GCLK] - [pin_arrival $driver CLK]}]
    }
}
set tree_cells [concat [dict keys $spoke_taps] {*}[dict values $spoke_taps] $leaves]
foreach inst $tree_cells { unset_dont_touch [$inst getName] }

# Each leaf buffer takes the cell whose delay is nearest to the median clock gate delay, with the slew at its registers
# no worse than under the worst 8x leaf buffer, and within the flow's limit. An 8x leaf buffer over one to four
# registers ran up to 0.18 ns ahead of the gates. The clock gates' own worst slew is no limit: 2x leaf buffers within
# it broke 150 ps at the typical corner. Slew is read at the registers, since a 2x leaf buffer read 0.233 ns at its
# output and its registers 0.279 ns when extracted. A leaf that no cell brings within the limit takes the cell with
# the least slew.
set gate_delays [lsort -real $gate_delays]
set leaf_target [lindex $gate_delays [expr {[llength $gate_delays] / 2}]]
set slew_limit [expr {min($leaf_slew_limit, [tcl::mathfunc::max {*}[lmap leaf $leaves { load_slew $leaf }]])}]
set leaf_sizes {}
foreach leaf $leaves {
    set cells $leaf_cells
    if {[llength [clock_loads $leaf X]] <= $leaf_delay_loads} { lappend cells {*}$leaf_delay_cells }
    dict incr leaf_sizes [lindex [best_cell $leaf $cells [list leaf_miss $leaf $leaf_target $slew_limit]] 0]
}
puts [format "route: leaf buffers sized to %.3f ns, slew within %.3f ns: %s" $leaf_target $slew_limit $leaf_sizes]

# Each tap takes the cell whose delay on its own load is nearest to the median tap delay.
set taps [concat {*}[dict values $spoke_taps]]
set delays [lsort -real [lmap tap $taps { expr {[pin_arrival $tap X] - [pin_arrival $tap A]} }]]
set tap_target [lindex $delays [expr {[llength $delays] / 2}]]
set tap_sizes {}
foreach tap $taps { dict incr tap_sizes [lindex [best_cell $tap $tap_cells [list tap_miss $tap $tap_target]] 0] }
puts [format "route: taps sized to %.3f ns: %s" $tap_target $tap_sizes]

# Each spoke then takes the cell that gives the narrowest spread of arrivals at all leaf drivers' outputs. A spoke may
# run late up to the latest spoke at no cost in skew, whereas aiming every spoke at the mean of the spokes' middles left
# an early south spoke on 16x, 0.25 ns ahead of that mean. A second pass takes up the change of load on the hubs.
set drivers [concat {*}[dict values $spoke_drivers]]
for {set pass 1} {$pass <= 2} {incr pass} {
    dict for {spoke loads} $spoke_drivers {
        lassign [best_cell $spoke $spoke_cells [list tree_spread $drivers $loads]] cell earliest latest
        puts [format "route: pass %d, %s takes %s, %.3f to %.3f ns" $pass [$spoke getName] $cell $earliest $latest]
    }
}
lassign [driver_span $drivers] earliest latest
puts [format "route: leaf drivers' outputs from %.3f to %.3f ns" $earliest $latest]
foreach inst $tree_cells { set_dont_touch [$inst getName] }

# REPAIRS
# Setup and hold are decided on slack measured here, after the tree's cells have been sized, since the sizing moves
# the leaf drivers' arrivals.
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
if {$setup_before < 0} { repair_timing -setup {*}$repair_options }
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
# Abutting cells can break npc.2 although each is clean alone. The later cell of each such pair gets a site of padding
# on both sides and the placement is legalized again; the nets of the cells that moved are routed again.
source flow/implant_spacing.tcl
set parted [npc_conflicts]
if {[llength $parted]} {
    set locations [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set locations $inst [$inst getLocation] }
    global_route -start_incremental
    set_placement_padding -instances $parted -left 1 -right 1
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
    puts "route: [llength $parted] cells parted for npc.2, [dict size $nets] nets routed again"
}
set left [llength [npc_conflicts]]
if {$left} {
    puts "route: FAIL $left cells still break npc.2 with a neighbour"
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
