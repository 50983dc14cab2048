module smg_xcheck_tb;

  timeunit 1ns;
  timeprecision 100fs;

  // PORTS

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        est_valid = 1'b0;
  logic [19:0] est_data = '0;
  logic        est_last = 1'b0;
  wire         est_ready;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        rd_en = 1'b0;
  logic [9:0]  rd_addr = '0;
  logic        rd_release = 1'b0;
  wire  [31:0] rd_data;
  wire         rd_set_ready;
  wire  [4:0]  rd_set_codes;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  smg dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_last     (est_last),
    .est_ready    (est_ready),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_release   (rd_release),
    .rd_data      (rd_data),
    .rd_set_ready (rd_set_ready),
    .rd_set_codes (rd_set_codes),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // clk_core's period comes from +period_ns as in the testbench, with the
  // same edge grid, so that the two clocks never share a time step.

  real period_ns;
  real core_high_ns;
  real core_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.207;
    core_high_ns = $floor(period_ns * 1000.0 + 0.5) / 2000.0;
    core_low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    forever begin
      #(core_low_ns);
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.7002;
    forever #12.5 clk_cfg = ~clk_cfg;
  end

  // CHECK

  int errors = 0;
  int checks = 0;

  task automatic check_outputs(string when);
    logic [79:0] control;
    control = {est_ready, cfg_ack, rd_set_ready, rd_set_codes, rd_data, cfg_rdata, scan_out};
    checks++;
    if ($isunknown(control)) begin
      errors++;
      $error("%s: unknown control output (est_ready %b cfg_ack %b rd_set_ready %b rd_set_codes %b rd_data %h cfg_rdata %h scan_out %h)",
             when, est_ready, cfg_ack, rd_set_ready, rd_set_codes, rd_data, cfg_rdata, scan_out);
    end
  endtask

  // Registers start unknown, and the resets are asserted before the first clock edge
  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    check_outputs("in reset");
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (60) begin
      @(negedge clk_core);
      check_outputs("after reset");
    end
    $display("%0d checks, %0d with unknown outputs", checks, errors);
    if (errors == 0 && checks > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
