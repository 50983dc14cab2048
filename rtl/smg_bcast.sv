// Broadcast operand b[r]: capture, replay store and the two side registers.
module smg_bcast (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [79:0] port0_data,     // port 0 read registers of the four banks
  input  logic        capture,
  input  logic [1:0]  bank,
  input  logic [5:0]  index,
  output logic [19:0] bcast_south,    // lanes 0 to 3
  output logic [19:0] bcast_north     // lanes 4 to 7
);

  localparam int unsigned DEPTH = 62;

  logic [19:0] capture_word;
  logic [19:0] store [DEPTH];
  logic [19:0] hub;

  assign capture_word = port0_data[20*bank +: 20];

  // REPLAY STORE
  // One clock gate for each entry, so the store needs no write multiplexers.
  genvar e;
  generate
    for (e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [19:0] word;

      smg_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture && index == 6'(e)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= capture_word;
      end

      assign store[e] = word;
    end
  endgenerate

  // HUB AND SIDE REGISTERS
  always_ff @(posedge clk) begin
    hub <= capture ? capture_word : store[index];
  end

  // The two copies are placed on either side of the bank row.
  always_ff @(posedge clk) begin
    bcast_south <= hub;
    bcast_north <= hub;
  end

endmodule
