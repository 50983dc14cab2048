// Block-Toeplitz system-matrix generator, top level.
`include "smg_defines.svh"

module smg #(
  parameter int unsigned LANES = `SMG_LANES
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        est_valid,
  input  logic [19:0] est_data,
  input  logic        est_last,
  output logic        est_ready,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  input  logic        rd_release,
  output logic [31:0] rd_data,
  output logic        rd_set_ready,
  output logic [4:0]  rd_set_codes,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic cfg_rst_n;

  // REGISTER PORT
  logic         req_level;
  logic         we_hold;
  logic [5:0]   addr_hold;
  logic [31:0]  wdata_hold;
  logic         ack_level;
  logic         reset_mark;
  logic [31:0]  rdata_hold;
  logic         cfg_valid;
  logic [511:0] cfg_codes;
  logic [4:0]   cfg_count;
  logic [2:0]   cfg_resp_shift;
  logic [3:0]   cfg_out_shift;

  // SET SLOT
  logic         slot_full;
  logic [639:0] slot_taps;
  logic [511:0] slot_codes;
  logic [4:0]   slot_count;
  logic [2:0]   slot_resp_shift;
  logic [3:0]   slot_out_shift;
  logic         slot_release;
  logic         set_discarded;

  // BUILDER AND RESPONSE BANKS
  logic         build_start;
  logic         build_done;
  logic [3:0]   build_en;
  logic [31:0]  build_addr;
  logic [127:0] build_data;
  logic [3:0]   bank_en0;
  logic [3:0]   bank_we0;
  logic [31:0]  bank_addr0;
  logic [79:0]  bank_wdata0;
  logic [3:0]   bank_en1;
  logic [31:0]  bank_addr1;
  logic [31:0]  bank_rdata0 [4];
  logic [31:0]  bank_rdata1 [4];

  // GRAM ARRAY
  logic [79:0]        port0_data;
  logic [79:0]        port1_data;
  logic [2*LANES-1:0] lane_select;
  logic [LANES-1:0]   lane_live;
  logic               tag_valid;
  logic               tag_first;
  logic               tag_edge;
  logic               tag_last;
  logic               bcast_capture;
  logic [1:0]         bcast_bank;
  logic [5:0]         bcast_index;
  logic [19:0]        bcast_south;
  logic [19:0]        bcast_north;
  logic [52*LANES-1:0] result_main;
  logic [52*LANES-1:0] result_edge;

  // ROW WRITER AND OUTPUT BUFFERS
  logic        group_done;
  logic [3:0]  group_row;
  logic        group_lag;
  logic [3:0]  group_c0;
  logic        group_set_last;
  logic [4:0]  group_count;
  logic [3:0]  group_out_shift;
  logic        wr_en;
  logic        wr_lag1;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        set_done;
  logic [4:0]  set_count;
  logic        set_held;
  logic        unheld_access;
  logic        pair_free;
  logic        busy;
  logic [1:0]  lag0_en;
  logic [1:0]  lag0_we;
  logic [8:0]  lag0_addr0;
  logic [8:0]  lag0_addr1;
  logic [31:0] lag0_wdata0;
  logic [31:0] lag0_wdata1;
  logic [31:0] lag0_rdata0;
  logic [31:0] lag0_rdata1;
  logic [1:0]  lag1_en;
  logic [1:0]  lag1_we;
  logic [7:0]  lag1_addr0;
  logic [7:0]  lag1_addr1;
  logic [31:0] lag1_wdata0;
  logic [31:0] lag1_wdata1;
  logic [31:0] lag1_rdata0;
  logic [31:0] lag1_rdata1;

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = 8'd0;

  // RESET SYNCHRONIZERS
  smg_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  smg_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_n)
  );

  // REGISTER PORT
  smg_cfg_bridge u_cfg_bridge (
    .clk              (clk_cfg),
    .rst_n            (cfg_rst_n),
    .core_reset_pin_n (rst_core_n),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .req_level        (req_level),
    .we_hold          (we_hold),
    .addr_hold        (addr_hold),
    .wdata_hold       (wdata_hold),
    .reset_mark       (reset_mark),
    .ack_level        (ack_level),
    .rdata_hold       (rdata_hold)
  );

  smg_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .req_level      (req_level),
    .reset_mark     (reset_mark),
    .we_hold        (we_hold),
    .addr_hold      (addr_hold),
    .wdata_hold     (wdata_hold),
    .ack_level      (ack_level),
    .rdata_hold     (rdata_hold),
    .cfg_valid      (cfg_valid),
    .cfg_codes      (cfg_codes),
    .cfg_count      (cfg_count),
    .cfg_resp_shift (cfg_resp_shift),
    .cfg_out_shift  (cfg_out_shift),
    .busy           (busy),
    .set_held       (set_held),
    .unheld_access  (unheld_access),
    .set_done       (set_done),
    .set_discarded  (set_discarded)
  );

  // ESTIMATE INPUT
  smg_est_in u_est_in (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .est_valid       (est_valid),
    .est_data        (est_data),
    .est_last        (est_last),
    .est_ready       (est_ready),
    .cfg_valid       (cfg_valid),
    .cfg_codes       (cfg_codes),
    .cfg_count       (cfg_count),
    .cfg_resp_shift  (cfg_resp_shift),
    .cfg_out_shift   (cfg_out_shift),
    .slot_full       (slot_full),
    .slot_taps       (slot_taps),
    .slot_codes      (slot_codes),
    .slot_count      (slot_count),
    .slot_resp_shift (slot_resp_shift),
    .slot_out_shift  (slot_out_shift),
    .slot_release    (slot_release),
    .set_discarded   (set_discarded)
  );

  // RESPONSE BUILDER
  smg_resp_builder u_builder (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .start           (build_start),
    .done            (build_done),
    .slot_taps       (slot_taps),
    .slot_codes      (slot_codes),
    .slot_count      (slot_count),
    .slot_resp_shift (slot_resp_shift),
    .write_en        (build_en),
    .write_addr      (build_addr),
    .write_data      (build_data)
  );

  // SEQUENCER
  smg_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .slot_full       (slot_full),
    .slot_count      (slot_count),
    .slot_out_shift  (slot_out_shift),
    .slot_release    (slot_release),
    .build_start     (build_start),
    .build_done      (build_done),
    .build_en        (build_en),
    .build_addr      (build_addr),
    .build_data      ({build_data[115:96], build_data[83:64], build_data[51:32], build_data[19:0]}),
    .bank_en0        (bank_en0),
    .bank_we0        (bank_we0),
    .bank_addr0      (bank_addr0),
    .bank_wdata0     (bank_wdata0),
    .bank_en1        (bank_en1),
    .bank_addr1      (bank_addr1),
    .bank_rdata0     ({bank_rdata0[3][19:0], bank_rdata0[2][19:0], bank_rdata0[1][19:0], bank_rdata0[0][19:0]}),
    .bank_rdata1     ({bank_rdata1[3][19:0], bank_rdata1[2][19:0], bank_rdata1[1][19:0], bank_rdata1[0][19:0]}),
    .port0_data      (port0_data),
    .port1_data      (port1_data),
    .lane_select     (lane_select),
    .lane_live       (lane_live),
    .tag_valid       (tag_valid),
    .tag_first       (tag_first),
    .tag_edge        (tag_edge),
    .tag_last        (tag_last),
    .bcast_capture   (bcast_capture),
    .bcast_bank      (bcast_bank),
    .bcast_index     (bcast_index),
    .group_done      (group_done),
    .group_row       (group_row),
    .group_lag       (group_lag),
    .group_c0        (group_c0),
    .group_set_last  (group_set_last),
    .group_count     (group_count),
    .group_out_shift (group_out_shift),
    .set_done        (set_done),
    .pair_free       (pair_free),
    .busy            (busy)
  );

  // RESPONSE BANKS
  // Words hold I and Q in bits 19:0, and bits 31:20 are written as zero.
  smg_sram_256x32 u_resp_bank0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (bank_en0[0]),
    .we0         (bank_we0[0]),
    .addr0       (bank_addr0[7:0]),
    .wdata0      ({12'd0, bank_wdata0[19:0]}),
    .rdata0      (bank_rdata0[0]),
    .en1         (bank_en1[0]),
    .addr1       (bank_addr1[7:0]),
    .rdata1      (bank_rdata1[0])
  );

  smg_sram_256x32 u_resp_bank1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (bank_en0[1]),
    .we0         (bank_we0[1]),
    .addr0       (bank_addr0[15:8]),
    .wdata0      ({12'd0, bank_wdata0[39:20]}),
    .rdata0      (bank_rdata0[1]),
    .en1         (bank_en1[1]),
    .addr1       (bank_addr1[15:8]),
    .rdata1      (bank_rdata1[1])
  );

  smg_sram_256x32 u_resp_bank2 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (bank_en0[2]),
    .we0         (bank_we0[2]),
    .addr0       (bank_addr0[23:16]),
    .wdata0      ({12'd0, bank_wdata0[59:40]}),
    .rdata0      (bank_rdata0[2]),
    .en1         (bank_en1[2]),
    .addr1       (bank_addr1[23:16]),
    .rdata1      (bank_rdata1[2])
  );

  smg_sram_256x32 u_resp_bank3 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (bank_en0[3]),
    .we0         (bank_we0[3]),
    .addr0       (bank_addr0[31:24]),
    .wdata0      ({12'd0, bank_wdata0[79:60]}),
    .rdata0      (bank_rdata0[3]),
    .en1         (bank_en1[3]),
    .addr1       (bank_addr1[31:24]),
    .rdata1      (bank_rdata1[3])
  );

  // GRAM ARRAY
  smg_bcast u_bcast (
    .clk         (clk_core),
    .test_enable (scan_en),
    .port0_data  (port0_data),
    .capture     (bcast_capture),
    .bank        (bcast_bank),
    .index       (bcast_index),
    .bcast_south (bcast_south),
    .bcast_north (bcast_north)
  );

  // Lanes 0 to 3 sit south of the bank row on port 0, lanes 4 and up north
  // of it on port 1.
  genvar j;
  generate
    for (j = 0; j < LANES; j++) begin : g_lane
      smg_lane u_lane (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .port_data   (j < 4 ? port0_data : port1_data),
        .select      (lane_select[2*j +: 2]),
        .live        (lane_live[j]),
        .bcast       (j < 4 ? bcast_south : bcast_north),
        .tag_valid   (tag_valid),
        .tag_first   (tag_first),
        .tag_edge    (tag_edge),
        .tag_last    (tag_last),
        .result_main (result_main[52*j +: 52]),
        .result_edge (result_edge[52*j +: 52])
      );
    end
  endgenerate

  // ROW WRITER
  smg_row_writer #(
    .LANES (LANES)
  ) u_row_writer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .group_done      (group_done),
    .group_row       (group_row),
    .group_lag       (group_lag),
    .group_c0        (group_c0),
    .group_set_last  (group_set_last),
    .group_count     (group_count),
    .group_out_shift (group_out_shift),
    .result_main     (result_main),
    .result_edge     (result_edge),
    .wr_en           (wr_en),
    .wr_lag1         (wr_lag1),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .set_done        (set_done),
    .set_count       (set_count)
  );

  // READ PORT AND OUTPUT BUFFERS
  smg_read_port u_read_port (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_release   (rd_release),
    .rd_data      (rd_data),
    .rd_set_ready (rd_set_ready),
    .rd_set_codes (rd_set_codes),
    .fill_pair    (),
    .pair_free    (pair_free),
    .wr_en        (wr_en),
    .wr_lag1      (wr_lag1),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .set_done     (set_done),
    .set_count    (set_count),
    .set_held     (set_held),
    .unheld_access (unheld_access),
    .lag0_en      (lag0_en),
    .lag0_we      (lag0_we),
    .lag0_addr0   (lag0_addr0),
    .lag0_addr1   (lag0_addr1),
    .lag0_wdata0  (lag0_wdata0),
    .lag0_wdata1  (lag0_wdata1),
    .lag0_rdata0  (lag0_rdata0),
    .lag0_rdata1  (lag0_rdata1),
    .lag1_en      (lag1_en),
    .lag1_we      (lag1_we),
    .lag1_addr0   (lag1_addr0),
    .lag1_addr1   (lag1_addr1),
    .lag1_wdata0  (lag1_wdata0),
    .lag1_wdata1  (lag1_wdata1),
    .lag1_rdata0  (lag1_rdata0),
    .lag1_rdata1  (lag1_rdata1)
  );

  smg_sram_512x32 #(
    .READ_PORT1  (1'b0)
  ) u_lag0_buf0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (lag0_en[0]),
    .we0         (lag0_we[0]),
    .addr0       (lag0_addr0),
    .wdata0      (lag0_wdata0),
    .rdata0      (lag0_rdata0),
    .en1         (1'b0),
    .addr1       (9'd0),
    .rdata1      ()
  );

  smg_sram_512x32 #(
    .READ_PORT1  (1'b0)
  ) u_lag0_buf1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (lag0_en[1]),
    .we0         (lag0_we[1]),
    .addr0       (lag0_addr1),
    .wdata0      (lag0_wdata1),
    .rdata0      (lag0_rdata1),
    .en1         (1'b0),
    .addr1       (9'd0),
    .rdata1      ()
  );

  smg_sram_256x32 #(
    .READ_PORT1  (1'b0)
  ) u_lag1_buf0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (lag1_en[0]),
    .we0         (lag1_we[0]),
    .addr0       (lag1_addr0),
    .wdata0      (lag1_wdata0),
    .rdata0      (lag1_rdata0),
    .en1         (1'b0),
    .addr1       (8'd0),
    .rdata1      ()
  );

  smg_sram_256x32 #(
    .READ_PORT1  (1'b0)
  ) u_lag1_buf1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (lag1_en[1]),
    .we0         (lag1_we[1]),
    .addr0       (lag1_addr1),
    .wdata0      (lag1_wdata1),
    .rdata0      (lag1_rdata1),
    .en1         (1'b0),
    .addr1       (8'd0),
    .rdata1      ()
  );

endmodule
