source flow/settings.tcl
set started [clock seconds]

# DATABASE
read_db $::env(ROUTE_DB)
source flow/corners.tcl
source flow/constraints.tcl
source $::env(PNR_SETUP)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set failures {}

# FILL
filler_placement $fill_cells
global_connect

# CHECKS
if {[catch {check_placement -verbose} message]} { lappend failures "illegal placement: $message" }

# The router's report lists one violation a block; a report that holds text but no such block can't be judged.
set violations 0
set drc [open [file dirname $::env(ROUTE_DB)]/reports/drc.rpt]
set text [read $drc]
close $drc
foreach line [split $text \n] { if {[regexp -nocase {^\s*violation type} $line]} { incr violations } }
if {$violations} { lappend failures "$violations router violations" }
if {!$violations && [string trim $text] ne ""} { lappend failures "router report not understood" }

set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas} { lappend failures "$antennas antenna violations" }

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { lappend failures "[llength $unrouted] unrouted nets, such as [lrange $unrouted 0 4]" }

# SPARE CELLS
# Tree, repair and fill must leave every spare where the spare stage put it.
set listed [open $::env(SPARE_LIST)]
gets $listed
set spares_listed 0
set spares_changed {}
while {[gets $listed line] >= 0} {
    lassign [split $line ,] name cell x y orient cluster
    incr spares_listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend spares_changed "$name removed"; continue }
    lassign [$inst getLocation] at_x at_y
    if {[[$inst getMaster] getName] ne $cell || [format %.3f [expr {$at_x / double($dbu)}]] ne $x || [format %.3f [expr {$at_y / double($dbu)}]] ne $y \
            || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
        lappend spares_changed "$name now [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
}
close $listed
set spares_found [llength [lmap inst [$block getInsts] { if {[string match $spare_pattern [$inst getName]]} { set inst } else continue }]]
if {$spares_found != $spares_listed} { lappend spares_changed "$spares_found spares in the layout, $spares_listed listed" }
if {!$spares_listed || [llength $spares_changed]} { lappend failures "spare cells changed: [lrange $spares_changed 0 4]" }

# SAVE
# The database and the DEF are written before extraction, which would drop the router's patches.
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/$::env(TOP).v

# TIMING
source flow/extraction.tcl
extract_and_constrain $::env(SDC_FUNC)
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_latency -corner slow > $reports/clock_latency.rpt

# SUMMARY
# Utilization counts standard cells without fill, taps and decap, plus the macros, over the core.
set cell_area 0
set spare_area 0
set macro_area 0
set cells 0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match $spare_pattern [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
    } elseif {[$master getType] eq "CORE" && ![regexp {__(fill|decap|tap)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
    puts $summary [format "setup_wns_%s_ns %.3f\nsetup_tns_%s_ns %.3f" $corner [worst_slack -max -corner $corner] $corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "hold_wns_%s_ns %.3f\nhold_tns_%s_ns %.3f" $corner [worst_slack -min -corner $corner] $corner [total_negative_slack -min -corner $corner]]
}
puts $summary "router_violations $violations\nantenna_violations $antennas\nunrouted_nets [llength $unrouted]"
puts $summary [format "placed_cells %d\ncell_area_um2 %.0f\nutilization_pct %.2f" $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "spare_cells_with_ties %d\nspare_area_um2 %.0f\nutilization_with_spares_pct %.2f" $spare_cells $spare_area \
    [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
puts $summary "runtime_s [expr {[clock seconds] - $started}]"
close $summary
puts [read [set handle [open $reports/summary.txt]]]
close $handle

if {[llength $failures]} {
    foreach failure $failures { puts "finish: FAIL $failure" }
    exit 1
}
