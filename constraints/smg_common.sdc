# Both modes source this after their clocks and case analysis, and before their port budgets.

# CLOCK MARGINS
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# PORT ELECTRICALS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set sram_lib_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early -cell_delay 0.90 $sram_lib_cells
set_timing_derate -late -cell_delay 1.10 $sram_lib_cells

# SLEW LIMIT
# The cells' own limit, set here for the SRAM address and mask pins: their view asks for 0.04 ns, which no cell can drive.
# The flow reads a copy of the view that asks 0.5 ns there instead.
set_max_transition 1.5 [current_design]

# CROSSINGS
# Every path between clk_cfg and clk_core goes through the register bridge's handshake. Registers are named by their own
# names and the synchronizer's, whatever the levels above them. Each bound keeps a path within one clk_core period less
# margin, so that a held value has settled before the synchronized level that qualifies it is seen, and a level is seen
# no more than one edge late.

# Request level into the two-flop synchronizer in clk_core.
set_max_delay 10.0 -ignore_clock_latency -from [get_pins *.req_level*/CLK] -to [get_pins *.u_req_sync.sync_meta*/D]
set_false_path -hold -from [get_pins *.req_level*/CLK] -to [get_pins *.u_req_sync.sync_meta*/D]

# Held write enable, address and data. They are loaded only when a request starts, which waits until the core reset
# mark is seen clear and the acknowledge of the last request is seen low, and read in clk_core only once the
# synchronized request is seen. After a register port reset that holds the interface specification's minimum, four clk_core periods, the core
# has dropped any older request before the first start.
set_max_delay 10.0 -ignore_clock_latency -from [get_pins {*.we_hold*/CLK *.addr_hold*/CLK *.wdata_hold*/CLK}] -to [get_clocks clk_core]
set_false_path -hold -from [get_pins {*.we_hold*/CLK *.addr_hold*/CLK *.wdata_hold*/CLK}] -to [get_clocks clk_core]

# Acknowledge level into the two-flop synchronizer in clk_cfg.
set_max_delay 10.0 -ignore_clock_latency -from [get_pins *.ack_level*/CLK] -to [get_pins *.u_ack_sync.sync_meta*/D]
set_false_path -hold -from [get_pins *.ack_level*/CLK] -to [get_pins *.u_ack_sync.sync_meta*/D]

# The register port's core reset mark into the two-flop synchronizer in clk_core. rst_core_n sets the mark at once; the
# functional reset pins' bound reaches the mark's set pin, and the set-to-output arc is not timed.
set_max_delay 10.0 -ignore_clock_latency -from [get_pins *.reset_mark*/CLK] -to [get_pins *.u_mark_sync.sync_meta*/D]
set_false_path -hold -from [get_pins *.reset_mark*/CLK] -to [get_pins *.u_mark_sync.sync_meta*/D]

# Read data held by the core, without reset, until the bridge has seen the acknowledge and captured it.
set_max_delay 10.0 -ignore_clock_latency -from [get_pins *.rdata_hold*/CLK] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_pins *.rdata_hold*/CLK] -to [get_clocks clk_cfg]
