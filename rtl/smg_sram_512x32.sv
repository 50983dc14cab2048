// Wrapper of the 512-word by 32-bit two-port SRAM macro.
module smg_sram_512x32 #(
  parameter bit READ_PORT1 = 1
) (
  input  logic        clk,
  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        en1,
  input  logic [8:0]  addr1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rdata1
);

  logic        clk1;
  logic        csb1;
  logic [8:0]  port1_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] dout1;
  /* verilator lint_on UNUSEDSIGNAL */

  // PORT 1 CONNECTION
  generate
    if (READ_PORT1) begin : g_port1
      assign clk1 = clk;
      assign csb1 = ~en1;
      assign port1_addr = addr1;
      assign rdata1 = dout1;
    end else begin : g_port1_off
      assign clk1 = 1'b0;
      assign csb1 = 1'b1;
      assign port1_addr = 9'd0;
      assign rdata1 = 32'd0;
    end
  endgenerate

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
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

endmodule
