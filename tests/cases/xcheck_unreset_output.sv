// Stand-in for smg whose est_ready register has no reset, for the reset X check to catch.
module smg (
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

  always_ff @(posedge clk_core)
    est_ready <= est_ready & ~est_valid;

  assign cfg_ack      = 1'b0;
  assign cfg_rdata    = '0;
  assign rd_data      = '0;
  assign rd_set_ready = 1'b0;
  assign rd_set_codes = '0;
  assign scan_out     = '0;

endmodule
