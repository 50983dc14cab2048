set top       $::env(TOP)
set out_dir   $::env(SYNTH_DIR)
set file_list $::env(RTL_LIST)

set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner comes first, since the first library sets the units.
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
source flow/settings.tcl
set_dont_use $dont_use

# RTL
# Entries of the list count from its own folder, or from the project root where they are found there.
set sources {}
set list_dir [file dirname $file_list]
foreach line [split [read [set handle [open $file_list]]] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    if {[file exists $line]} { lappend sources $line } else { lappend sources [file join $list_dir $line] }
}
close $handle
read_rtl -top $top {*}$sources

# REGISTERS
# Every register of the RTL keeps its own flip-flop, never its complement, so that register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# BUILD
file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
