// Reset synchronizer, asserted at once and released after two edges.
module smg_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      sync_meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out <= sync_meta;
    end
  end

  // Test mode hands the reset to the pin so that scan controls it.
  assign rst_n = test_mode ? rst_pin_n : sync_out;

endmodule
