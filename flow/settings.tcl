# LIBRARIES
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set site unithd
set dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*}

# OUTLINE
# Lengths are in microns. Fixed at RTL freeze: 446,391 um2 of placed cells (fill, taps and decap aside) and 1,713,352
# um2 of macros, at 45% utilization and 1.6:1, give 2,771.04 x 1,732.64 um of core. The die is 10 um larger on every
# side, rounded up to the site and row grid at the lower left corner.
set site_width 0.46
set row_height 2.72
set core_sites 6024
set core_rows 637
set core_margin 10.0
set utilization_target 45.0
set utilization_tolerance 1.0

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

# SCAN
# Chains of each clock domain, numbered as their pins.
set scan_domains {
    clk_core {0 1 2 3 4 5 6}
    clk_cfg {7}
}
set scan_port_buffer sky130_fd_sc_hd__buf_2

# SPARE CELLS
# Each cluster holds what a change of a few gates and two flip-flops needs, and one tie cell for all its inputs. The
# flip-flop is the logic's own kind with reset; its scan pins are tied, so it joins no chain.
set spare_pattern spare_*
set spare_tie sky130_fd_sc_hd__conb_1
set spare_mix {
    sky130_fd_sc_hd__inv_2 2    sky130_fd_sc_hd__inv_4 1    sky130_fd_sc_hd__buf_2 1    sky130_fd_sc_hd__buf_4 1
    sky130_fd_sc_hd__nand2_2 1  sky130_fd_sc_hd__nor2_2 1   sky130_fd_sc_hd__and2_2 1   sky130_fd_sc_hd__or2_2 1
    sky130_fd_sc_hd__a21oi_2 1  sky130_fd_sc_hd__o21ai_2 1  sky130_fd_sc_hd__mux2_2 1   sky130_fd_sc_hd__xor2_1 1
    sky130_fd_sc_hd__xnor2_1 1  sky130_fd_sc_hd__sdfrtp_1 2
}
# Cluster name, the unit's instance name and the unit's number of clusters. A unit's registers give its region.
set spare_units {
    lane0 {g_lane\[0\]} 1  lane1 {g_lane\[1\]} 1  lane2 {g_lane\[2\]} 1  lane3 {g_lane\[3\]} 1
    lane4 {g_lane\[4\]} 1  lane5 {g_lane\[5\]} 1  lane6 {g_lane\[6\]} 1  lane7 {g_lane\[7\]} 1
    builder u_builder 2  sequencer u_sequencer 2  registers u_regs 1  bridge u_cfg_bridge 1  writer u_row_writer 1
    broadcast u_bcast 1  estimate u_est_in 2  readeast u_read_port 1
}
# The read port's north cluster: its name, the cluster it stands above, and its distance from the core's north edge.
set spare_north_cluster {readnorth readeast 20.0}
set spare_spread_name spread
set spare_window_sites 60
set spare_window_rows 3
set spare_search 300.0
set spare_reach 400.0
# The spread that the reach gives on this placement.
set spare_cluster_count 35

# CLOCK TREE
# The clk_core trunk runs from the pin along the south band and up the middle bank channel to four hub buffers, with a
# fifth hub for the west block. Each hub drives the spoke buffers of its regions of registers. Below a spoke are two
# stages: taps, and the leaf drivers, which are leaf buffers and clock gates, the SRAM clock gates among them. Every
# sink is thus five cells from the pin. At the slow corner a strong buffer takes about 0.5 ns whatever its load, against
# 70 ps for 2 mm of met3 and met4, so the first segment runs 2 mm unbuffered.
# Buffer, driver, and the centre in um from the die's lower left corner. A spoke's centre is only the first guess: the
# tree script moves it to the centroid of the leaf drivers it serves.
set clock_trunk {
    root      clk_core   14.0   24.0
    hub_w     root      760.0  380.0
    hub_s     root     1395.0  650.0
    hub_m     root     1395.0  690.0
    hub_c     root     1395.0  720.0
    hub_e     root     1395.0  750.0
    spoke_w1  hub_w     150.0  240.0
    spoke_w2  hub_w     150.0  480.0
    spoke_s1  hub_s     820.0  230.0
    spoke_s2  hub_s    1030.0  230.0
    spoke_s3  hub_s    1250.0  300.0
    spoke_m1  hub_m     850.0 1100.0
    spoke_m2  hub_m    1250.0 1080.0
    spoke_m3  hub_m    1450.0 1030.0
    spoke_m4  hub_c    1680.0 1020.0
    spoke_m5  hub_c    1830.0 1080.0
    spoke_m6  hub_c    2100.0 1100.0
    spoke_ne  hub_e    2450.0 1150.0
}
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set spoke_rounds 100
# The route stage sizes the taps and then the spokes from these lists, weakest first, so that a tie goes to the weaker
# cell. The read port's spoke drives one to three taps and the west block's hub is the nearest to the pin, so those
# ran ahead with the strongest buffers.
set spoke_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tap_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tap_buffer sky130_fd_sc_hd__clkbuf_8
# The route stage sizes the leaf buffers from these. A weaker clock buffer is faster at a small load, so only the clock
# delay cells slow a small leaf to the gates' delay; their slow edge allows them over two registers at most.
set leaf_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set leaf_delay_cells {sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2}
set leaf_delay_loads 2
# Sign-off holds every register clock pin to 150 ps of slew at tt_025C_1v80. On release 1.5's first routed base the
# typical slew at the clock pins was 0.56 to 0.67 of the slow corner's, so the leaf buffers keep their registers within
# 0.22 ns at the slow corner.
set leaf_slew_limit 0.22
# A tap over fewer leaf drivers, such as one SRAM's alone, ran 0.3 ns ahead: such groups join the nearest tap.
set min_tap_loads 3
# Sign-off holds the slew at every register clock pin to 150 ps at the typical corner. The 4x leaf buffer over 14
# registers, and a gate over 8 to 10, reached 200 ps.
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set tap_fanout 12
set leaf_fanout 14
# A clock gate drives its registers as a leaf buffer would, but is slower, so it takes fewer.
set gate_fanout 6
# Largest width plus height of a group of sinks, in um.
set leaf_span 150.0
set tap_span 600.0
set clock_tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# TIMING REPAIR
set hold_margin 0.15
# The shift mode times the removal of the reset pins at every register, while the clocks come through the tree. The
# synchronizers' own flip-flops are fed straight from the pin buffers, and the registers beside the pins came out
# 0.04 ns short through the test-mode select. A delay cell after each pin buffer covers the removal time (0.67 ns at
# the slow corner).
set reset_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
# Limits on the late rising arrival at every register and SRAM clock pin of a domain, at the slow corner with derates.
set max_insertion 3.5
set max_skew 0.6

# GLOBAL ROUTING
# Capacity kept back on each layer for the detailed router. The lanes and broadcast store in the middle band load the
# horizontal layers most, so met1 and met3 keep back less than the vertical ones.
set layer_adjustments {met1 0.25 met2 0.3 met3 0.05 met4 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# FINISH
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
