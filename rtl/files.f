rtl/smg_clock_gate.sv
rtl/smg_sync.sv
rtl/smg_reset_sync.sv
rtl/smg_sram_256x32.sv
rtl/smg_sram_512x32.sv
rtl/smg_cfg_bridge.sv
rtl/smg_regs.sv
rtl/smg_est_in.sv
rtl/smg_resp_builder.sv
rtl/smg_sequencer.sv
rtl/smg_bcast.sv
rtl/smg_lane.sv
rtl/smg_row_writer.sv
rtl/smg_read_port.sv
rtl/smg.sv
