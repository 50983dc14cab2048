source flow/constraints.tcl

# DATABASE
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(GRADE_DEF)
set corner $::env(GRADE_CORNER)
set out $::env(GRADE_OUT)
file mkdir $out

# LIBRARIES AND PARASITICS
# Sign-off's own extraction of the same layout is read, so that slack here is the slack sign-off reports at the period
# it was run at. A loaded net without parasitics stops the run; an extraction of another layout with the same nets
# would pass, so the make rule ties the extraction to this DEF.
if {$corner eq "slow"} {
    read_liberty $::env(LIB_SLOW)
    set path_delay max
} else {
    read_liberty $::env(LIB_FAST)
    set path_delay min
}
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
if {![file exists $::env(GRADE_SPEF)]} { error "grade_timing: no parasitics $::env(GRADE_SPEF)" }
read_spef $::env(GRADE_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_checked_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]
# The output loads come after the first reading, and the timer applies them only when the parasitics are read again.
read_spef $::env(GRADE_SPEF)

# Drivers without parasitics are expected only where nothing loads the net (open outputs, ties, antenna loads).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "grade_timing: unparsed annotation line '$line'" }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net]]
    if {$loads} { lappend unannotated $name }
}

# PATHS
# One path to each endpoint whose slack is below the limit, in full, for the class report.
report_checks -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -slack_max $::env(GRADE_SLACK_LIMIT) -format json > $out/paths.json

set summary [open $out/summary.txt w]
puts $summary "period_ns [get_property [get_clocks clk_core] period]"
puts $summary "corner $corner"
puts $summary "worst_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]]"
puts $summary "total_negative_slack_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]]"
puts $summary "unannotated_loaded_nets [llength $unannotated]"
close $summary
if {[llength $unannotated]} { error "grade_timing: [llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 4]" }
