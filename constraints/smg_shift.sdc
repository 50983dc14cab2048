# CLOCKS
# Both clock ports carry the tester clock. No chain mixes the two domains.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

# MODE
# Scan shift: every scan flip-flop takes its scan input, and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the resets to their pins, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] smg_common.sdc]

# PORT BUDGETS
# Every port has 30% of the tester period outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]
set core_share [expr {0.30 * [get_property [get_clocks clk_core] period]}]
set cfg_share [expr {0.30 * [get_property [get_clocks clk_cfg] period]}]

set core_inputs [get_ports {rst_core_n est_valid est_data[*] est_last rd_en rd_addr[*] rd_release scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {est_ready rd_data[*] rd_set_ready rd_set_codes[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set cfg_inputs [get_ports {rst_cfg_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]

set_input_delay {*}$core -max $core_share $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $core_share $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$cfg -max $cfg_share $cfg_inputs
set_input_delay {*}$cfg -min 0.0 $cfg_inputs
set_output_delay {*}$cfg -max $cfg_share $cfg_outputs
set_output_delay {*}$cfg -min 0.0 $cfg_outputs
