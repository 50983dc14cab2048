# The constraints are read again after the extraction, because the port budgets take the clock's arrival at a register
# as it stands when they are read. The options that make the extraction reach the timer are the router's own.
proc extract_and_constrain {sdc} {
    extract_parasitics {*}$::extraction_options -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set ::clock_tree_built 1
    read_checked_sdc $sdc
    set_propagated_clock [all_clocks]
}
