source flow/settings.tcl
source flow/constraints.tcl
set corner $::env(MARK_CORNER)

# The timer leaves set and clear arcs out by default, and sign-off times none of them. The mark's set-to-output arc
# is turned on here, so that the reset pins' bound reaches the core's synchronizer of the mark. In test mode the core
# leaves reset with its pin, so the mark must be there within the shortest reset.
set sta_preset_clear_arcs_enabled 1

read_db $::env(MARK_DB)
switch $corner {
    ss_100C_1v60 { read_liberty $::env(LIB_SLOW) }
    ff_n40C_1v95 { read_liberty $::env(LIB_FAST) }
    default { error "mark_path: no corner named $corner" }
}
foreach sram $::env(SRAM_LIBS) { read_liberty $sram }
read_spef $::env(MARK_SPEF)
set ::clock_tree_built 1
read_checked_sdc $::env(MARK_SDC)
set_propagated_clock [all_clocks]

# PATHS
set marks [get_pins -quiet u_cfg_bridge.reset_mark*/Q]
set ends [get_pins -quiet u_regs.u_mark_sync.sync_meta*/D]
if {[llength $marks] != 1 || [llength $ends] != 1} {
    puts "mark_path: FAIL [llength $marks] mark outputs and [llength $ends] synchronizer inputs, not one of each"
    exit 1
}
set paths [find_timing_paths -from [get_ports rst_core_n] -through $marks -to $ends -path_delay max]
if {![llength $paths]} {
    puts "mark_path: FAIL no timed path from rst_core_n through [get_full_name $marks] to [get_full_name $ends]"
    exit 1
}
set path [lindex $paths 0]
set arrival [get_property $path arrival]
set required [get_property $path required]
set slack [get_property $path slack]
set through_set 0
foreach point [get_property $path points] {
    if {[string match "*reset_mark*/SET_B" [get_full_name [get_property $point pin]]]} { set through_set 1 }
}
report_checks -from [get_ports rst_core_n] -through $marks -to $ends -digits 3
set verdict [expr {$through_set && $slack >= 0 ? "PASS" : "FAIL"}]
puts [format "mark_path: %s %s arrival %.3f ns, required %.3f ns, slack %.3f ns%s" $verdict $corner $arrival $required \
    $slack [expr {$through_set ? "" : ", path not through the set pin"}]]
exit [expr {$verdict ne "PASS"}]
