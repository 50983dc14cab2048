# LIBRARIES
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set site unithd
set dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*}

# OUTLINE
# Lengths are in microns. The core is sized for 45% utilization at 1.6:1 and is set again at RTL freeze.
set site_width 0.46
set row_height 2.72
set core_sites 5960
set core_rows 630
set core_margin 10.0
set utilization_target 45.0
set utilization_tolerance 5.0

# MACROS
# Wrapper instance and the macro expected one level below it, in rows from the west.
set north_row {
    u_lag0_buf0 sky130_sram_2kbyte_1rw1r_32x512_8
    u_lag1_buf0 sky130_sram_1kbyte_1rw1r_32x256_8
    u_lag0_buf1 sky130_sram_2kbyte_1rw1r_32x512_8
    u_lag1_buf1 sky130_sram_1kbyte_1rw1r_32x256_8
}
set north_row_gap 60.0
set bank_row {
    u_resp_bank0 sky130_sram_1kbyte_1rw1r_32x256_8
    u_resp_bank1 sky130_sram_1kbyte_1rw1r_32x256_8
    u_resp_bank2 sky130_sram_1kbyte_1rw1r_32x256_8
    u_resp_bank3 sky130_sram_1kbyte_1rw1r_32x256_8
}
set bank_channel 80.0
set bank_row_bottom 500.0
# SRAM rows route cleanly with their top edge just above a global routing cell line (15 met2 pitches).
set gcell_size 6.9
set gcell_offset 1.0
set macro_halo 5.0

# The read port is held at the northeast corner, between the east pins and the gap kept for the I/O revision; without
# the guide its registers sat 0.8 to 1.5 mm from their pins, pulled towards the four output buffers.
set read_port_guide {u_read_port 230.0 720.0}

# PINS
# West and east edges take met3 pins, the south edge met2. The north edge's east end stays free for the I/O revision.
set pin_pitch 4.08
set eco_gap 235.0
set west_pins {
    clock_reset 12.0 {clk_core clk_cfg rst_core_n rst_cfg_n}
    estimate 60.0 {est_valid est_data[*] est_last est_ready}
    register 180.0 {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}
}
set east_pins_top 20.0
set east_pins {rd_en rd_addr[*] rd_release rd_data[*] rd_set_ready rd_set_codes[*]}
# Test pins: the clk_cfg chain 7 next to the register bridge in the west, chains 0 to 6 spread east.
set south_pins {
    40.0 test_mode 44.0 scan_en 80.0 scan_in[7] 84.0 scan_out[7]
    400.0 scan_in[0] 404.0 scan_out[0] 750.0 scan_in[1] 754.0 scan_out[1]
    1100.0 scan_in[2] 1104.0 scan_out[2] 1450.0 scan_in[3] 1454.0 scan_out[3]
    1800.0 scan_in[4] 1804.0 scan_out[4] 2150.0 scan_in[5] 2154.0 scan_out[5]
    2500.0 scan_in[6] 2504.0 scan_out[6]
}

# TAPS
set tap_distance 14.0

# POWER GRID
# met1 rails, met4 straps up and met5 straps across; met5 runs over the macros and ends in pins on the west and east edges.
# Fed only at those ends, the 63 met5 straps of a rail carry its current sideways: at 49 mA (eight SRAMs at 6 mW and
# 40 mW of logic, 1.8 V) a strap's middle drops about 5 mV under an even load, and 16 mV if the bank row's current all
# met mid-die, against 54 mV (3%). The met4 straps and met1 rails between them add well under 1 mV.
set rail_width 0.48
set met4_width 1.6
set met4_pitch 54.4
set met4_offset 13.6
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layers {met1 met4 met5}

# PLACEMENT
set place_density 0.55
