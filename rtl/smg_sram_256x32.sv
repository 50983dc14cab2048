// Wrapper of the 256-word by 32-bit two-port SRAM macro.
module smg_sram_256x32 #(
  parameter bit READ_PORT1 = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        en0,
  input  logic        we0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        en1,
  input  logic [7:0]  addr1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rdata1
);

  logic        clk0;
  logic        clk1;
  logic        en0_last;
  logic        clk0_enable;
  logic        clk1_enable;
  logic        csb1;
  logic [7:0]  port1_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] dout1;
  /* verilator lint_on UNUSEDSIGNAL */

  // CLOCK GATES
  // The macro draws a fixed energy at every clock edge, selected or not, so
  // each port's clock only runs in the cycles it is enabled. A port keeps its
  // word line on while its clock is low after an access, until an edge finds
  // the chip select high. So the gate also passes the edge after each access,
  // and every edge while the core is in reset.
  always_ff @(posedge clk) begin
    en0_last <= en0;
  end

  assign clk0_enable = en0 | en0_last | ~rst_n;

  smg_clock_gate u_clk0_gate (
    .clk         (clk),
    .enable      (clk0_enable),
    .test_enable (test_enable),
    .gated_clk   (clk0)
  );

  // PORT 1 CONNECTION
  generate
    if (READ_PORT1) begin : g_port1
      logic en1_last;

      always_ff @(posedge clk) begin
        en1_last <= en1;
      end

      assign clk1_enable = en1 | en1_last | ~rst_n;
      assign csb1 = ~en1;
      assign port1_addr = addr1;
      assign rdata1 = dout1;
    end else begin : g_port1_off
      // The unused port only gets edges in reset, to clear the chip select
      // that it powered up with.
      assign clk1_enable = ~rst_n;
      assign csb1 = 1'b1;
      assign port1_addr = 8'd0;
      assign rdata1 = 32'd0;
    end
  endgenerate

  smg_clock_gate u_clk1_gate (
    .clk         (clk),
    .enable      (clk1_enable),
    .test_enable (test_enable),
    .gated_clk   (clk1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (port1_addr),
    .dout1  (dout1)
  );

  // CHECKS
  port0_closing_edge: assert property (@(posedge clk) disable iff (!rst_n) en0 |=> clk0_enable);
  port1_closing_edge: assert property (@(posedge clk) disable iff (!rst_n) READ_PORT1 && en1 |=> clk1_enable);
  reset_edges: assert property (@(posedge clk) !rst_n |-> clk0_enable && clk1_enable);

endmodule
