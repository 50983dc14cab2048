// Estimate stream input, tap counting and the set slot.
module smg_est_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         est_valid,
  input  logic [19:0]  est_data,
  input  logic         est_last,
  output logic         est_ready,
  input  logic         cfg_valid,
  input  logic [511:0] cfg_codes,
  input  logic [4:0]   cfg_count,
  input  logic [2:0]   cfg_resp_shift,
  input  logic [3:0]   cfg_out_shift,
  output logic         slot_full,
  output logic [639:0] slot_taps,
  output logic [511:0] slot_codes,
  output logic [4:0]   slot_count,
  output logic [2:0]   slot_resp_shift,
  output logic [3:0]   slot_out_shift,
  input  logic         slot_release,
  output logic         set_discarded
);

  logic        valid_pin;
  logic        last_pin;
  logic        ready_pin;      // est_ready as seen at the same edge
  logic [19:0] data_pin;
  logic        tap_taken;
  logic        tap_stored;
  logic        first_tap;
  logic        last_place;
  logic        early_last;
  logic        missing_last;
  logic        set_complete;
  logic        dropping;
  logic [4:0]  tap_count;
  logic [5:0]  taps_in_flight;
  logic [31:0] tap_write;
  logic [31:0] tap_clk;
  logic        config_clk;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin <= 1'b0;
      last_pin <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      valid_pin <= est_valid;
      last_pin <= est_last;
      ready_pin <= est_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_pin <= est_data;
  end

  // TAP COUNTING
  assign tap_taken = valid_pin & ready_pin;
  assign tap_stored = tap_taken & ~dropping;
  assign first_tap = tap_stored && tap_count == 5'd0;
  assign last_place = tap_count == 5'd31;
  assign early_last = tap_stored & last_pin & ~last_place;
  assign missing_last = tap_stored & ~last_pin & last_place;
  assign set_complete = tap_stored & last_pin & last_place;

  // The count wraps to 0 after the 32nd tap, whether the set completes or not.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_count <= 5'd0;
    end else if (early_last) begin
      tap_count <= 5'd0;
    end else if (tap_stored) begin
      tap_count <= tap_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (missing_last) begin
      dropping <= 1'b1;
    end else if (tap_taken && last_pin) begin
      dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
    end else if (set_complete) begin
      slot_full <= 1'b1;
    end else if (slot_release) begin
      slot_full <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_discarded <= 1'b0;
    end else begin
      set_discarded <= early_last | missing_last;
    end
  end

  // FLOW CONTROL
  // Counts the stored taps, the tap in the pin registers and the one that may
  // be transferred at this edge, so that no 33rd tap ever enters the slot.
  assign taps_in_flight = {1'b0, tap_count} + {5'd0, tap_taken} + {5'd0, est_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_ready <= 1'b0;
    end else begin
      est_ready <= (taps_in_flight <= 6'd31) && !slot_full && cfg_valid;
    end
  end

  // TAP STORE
  genvar t;
  generate
    for (t = 0; t < 32; t++) begin : g_tap
      logic [19:0] tap;

      assign tap_write[t] = tap_stored && tap_count == 5'(t);

      smg_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (tap_write[t]),
        .test_enable (test_enable),
        .gated_clk   (tap_clk[t])
      );

      always_ff @(posedge tap_clk[t]) begin
        tap <= data_pin;
      end

      assign slot_taps[20*t +: 20] = tap;
    end
  endgenerate

  // CONFIGURATION COPY
  smg_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (first_tap),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    slot_codes <= cfg_codes;
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 5'd0;
      slot_resp_shift <= 3'd0;
      slot_out_shift <= 4'd0;
    end else begin
      slot_count <= cfg_count;
      slot_resp_shift <= cfg_resp_shift;
      slot_out_shift <= cfg_out_shift;
    end
  end

endmodule
