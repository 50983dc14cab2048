source flow/settings.tcl
# A second settings file, for a bad input, can override the limits.
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_def $::env(DEF)

# TIMING
# The constraints bring the slow corner's derates; the tree's latency is propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1; break }
}
# Routed wires are extracted with the kit's maximum rules, as for the slow corner at sign-off.
if {$routed} {
    extract_parasitics -ext_model_file $::env(RC_RULES_MAX)
    set spef [file rootname $::env(REPORT)].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# INSERTION AND SKEW
# Late arrivals of the rising edge at every register clock pin and SRAM clock pin of the domain.
set failed 0
set report [open $::env(REPORT) w]
puts $report "clock pin arrival_ns"
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {![llength [get_property $pin clocks]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        lappend arrivals [list $arrival [get_full_name $pin]]
        puts $report [format "%s %s %.3f" $name [get_full_name $pin] $arrival]
    }
    if {![llength $arrivals]} {
        puts [format "clock_report FAIL %-9s no clock pin reached" $name]
        incr failed
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set sum 0.0
    foreach arrival $arrivals { set sum [expr {$sum + [lindex $arrival 0]}] }
    set mean [expr {$sum / [llength $arrivals]}]
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    set skew [expr {$latest - $earliest}]
    set ok [expr {$latest <= $max_insertion && $skew <= $max_skew}]
    if {!$ok} { incr failed }
    puts [format "clock_report %-4s %-9s %5d pins  insertion mean %.3f max %.3f ns  skew %.3f ns  (limits %.2f, %.2f)" \
        [expr {$ok ? "PASS" : "FAIL"}] $name [llength $arrivals] $mean $latest $skew $max_insertion $max_skew]
    puts [format "clock_report      %-9s earliest %s, latest %s" $name $first $last]
}
close $report

puts "clock_report: $failed failed"
exit [expr {$failed ? 1 : 0}]
