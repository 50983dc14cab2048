# CLOCKS
# The faster speed grade is the functional mode with clk_core at 98.304 MHz. The clock is defined anew after the
# functional constraints are read, which keeps every margin, delay and bound that names it, so the port budgets stay the
# same in ns.
source [file join [file dirname [info script]] smg_func.sdc]
create_clock -name clk_core -period 10.172 [get_ports clk_core]

# PORT BUDGETS
# test ports
# The test ports' budget is a share of the period, so it follows the new one.
set core_share [expr {0.30 * [get_property [get_clocks clk_core] period]}]
set_input_delay {*}$core -max $core_share $core_test_inputs
set_output_delay {*}$core -max $core_share $core_test_outputs
