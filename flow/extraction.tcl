# Only with -for_timing does the extraction reach the timer. The constraints are read again after it, because the port
# budgets take the clock's arrival at a register as it stands when they are read.
proc extract_and_constrain {sdc} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set ::clock_tree_built 1
    read_checked_sdc $sdc
    set_propagated_clock [all_clocks]
}
