# CLOCKS
# clk_core and clk_cfg are asynchronous; their only paths are the crossings bounded in smg_common.sdc.
create_clock -name clk_core -period 12.207 [get_ports clk_core]
create_clock -name clk_cfg -period 25.0 [get_ports clk_cfg]

# MODE
# Functional operation holds test mode low, so that the resets reach the registers only through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] smg_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# estimate stream
set_input_delay {*}$core -max 4.9 [get_ports {est_valid est_data[*] est_last}]
set_input_delay {*}$core -min 0.0 [get_ports {est_valid est_data[*] est_last}]
set_output_delay {*}$core -max 4.9 [get_ports est_ready]
set_output_delay {*}$core -min 0.0 [get_ports est_ready]

# register port
set_input_delay {*}$cfg -max 12.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg -max 12.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# read port
set_input_delay {*}$core -max 5.5 [get_ports {rd_en rd_addr[*] rd_release}]
set_input_delay {*}$core -min 0.0 [get_ports {rd_en rd_addr[*] rd_release}]
set_output_delay {*}$core -max 4.9 [get_ports {rd_data[*] rd_set_ready rd_set_codes[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {rd_data[*] rd_set_ready rd_set_codes[*]}]

# test ports
# Chain 7 holds the clk_cfg registers, chains 0 to 6 the clk_core ones.
set core_share [expr {0.30 * [get_property [get_clocks clk_core] period]}]
set cfg_share [expr {0.30 * [get_property [get_clocks clk_cfg] period]}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_share $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max $core_share $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_input_delay {*}$cfg -max $cfg_share [get_ports scan_in[7]]
set_input_delay {*}$cfg -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$cfg -max $cfg_share [get_ports scan_out[7]]
set_output_delay {*}$cfg -min 0.0 [get_ports scan_out[7]]

# Scan enable stands still in this mode and also reaches the clk_cfg registers. Those paths are bounded as asynchronous
# inputs, since a clk_core budget has no fixed phase to clk_cfg.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_cfg]

# RESETS
# rst_core_n and rst_cfg_n assert asynchronously and are released through reset synchronizers; rst_core_n also sets the
# register port's core reset mark in clk_cfg. Each gets a zero delay on its own clock only so that its endpoints count
# as constrained.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]

# The resets are asynchronous: this bound replaces the timing of the delays above and keeps assertion within one clk_core
# period everywhere, and their release is timed at the synchronizers.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
