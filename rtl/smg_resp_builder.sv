// Response builder: four slices convolve the set's codes with its taps into the banks.
module smg_resp_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  output logic         done,
  input  logic [639:0] slot_taps,
  input  logic [511:0] slot_codes,
  input  logic [4:0]   slot_count,
  input  logic [2:0]   slot_resp_shift,
  output logic [3:0]   write_en,
  output logic [31:0]  write_addr,
  output logic [127:0] write_data
);

  logic             running;
  logic [1:0]       code_row;       // k div 4
  logic             antenna;
  logic [4:0]       sample;         // n
  logic [7:0]       address;
  logic [1:0]       last_row;
  logic             run_end;
  logic             chip_valid;
  logic [3:0]       in_range;
  logic             window_valid;
  logic             quad_valid;
  logic             half_valid;
  logic             sum_valid;
  logic [3:0]       window_in_range;
  logic [3:0]       quad_in_range;
  logic [3:0]       half_in_range;
  logic [3:0]       sum_in_range;
  logic             window_last;
  logic             quad_last;
  logic             half_last;
  logic             sum_last;
  logic             window_antenna;
  logic [7:0]       window_address;
  logic [7:0]       quad_address;
  logic [7:0]       half_address;
  logic [7:0]       sum_address;
  logic [7:0]       out_address;
  logic [6:0]       round_const;
  logic             pipe_active;
  logic             pipe_clk;
  logic [15:0][19:0] taps;          // h[a][w] of the window's antenna

  // SAMPLE COUNTERS
  // One sample a cycle in the order of the bank words: code row, antenna, n.
  assign last_row = 2'((slot_count - 5'd1) >> 2);
  assign run_end = running && code_row == last_row && antenna && sample == 5'd30;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      code_row <= 2'd0;
      antenna <= 1'b0;
      sample <= 5'd0;
      address <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      code_row <= 2'd0;
      antenna <= 1'b0;
      sample <= 5'd0;
      address <= 8'd0;
    end else if (running) begin
      address <= address + 8'd1;
      if (sample == 5'd30) begin
        sample <= 5'd0;
        antenna <= ~antenna;
        code_row <= code_row + 2'(antenna);
      end else begin
        sample <= sample + 5'd1;
      end
      if (run_end) begin
        running <= 1'b0;
      end
    end
  end

  // Chip n enters the window while n < 16. Codes k >= K are not written.
  assign chip_valid = running && !sample[4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      in_range[b] = {1'b0, code_row, 2'(b)} < slot_count;
    end
  end

  // PIPELINE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      quad_valid <= 1'b0;
      half_valid <= 1'b0;
      sum_valid <= 1'b0;
      window_in_range <= 4'd0;
      quad_in_range <= 4'd0;
      half_in_range <= 4'd0;
      sum_in_range <= 4'd0;
      window_last <= 1'b0;
      quad_last <= 1'b0;
      half_last <= 1'b0;
      sum_last <= 1'b0;
      write_en <= 4'd0;
      done <= 1'b0;
    end else begin
      window_valid <= running;
      quad_valid <= window_valid;
      half_valid <= quad_valid;
      sum_valid <= half_valid;
      window_in_range <= in_range;
      quad_in_range <= window_in_range;
      half_in_range <= quad_in_range;
      sum_in_range <= half_in_range;
      window_last <= run_end;
      quad_last <= window_last;
      half_last <= quad_last;
      sum_last <= half_last;
      write_en <= sum_in_range & {4{sum_valid}};
      done <= sum_last;
    end
  end

  // The datapath clock runs while a sample is anywhere in the pipeline.
  assign pipe_active = running | window_valid | quad_valid | half_valid | sum_valid;

  smg_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    window_antenna <= antenna;
    window_address <= address;
    quad_address <= window_address;
    half_address <= quad_address;
    sum_address <= half_address;
    out_address <= sum_address;
  end

  // The slices run in lockstep, so all four banks take the same word.
  assign write_addr = {4{out_address}};

  // SHARED TAPS AND ROUNDING
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      taps[w] = slot_taps[20*(16*int'(window_antenna) + w) +: 20];
    end
  end

  assign round_const = slot_resp_shift == 3'd0 ? 7'd0 : 7'd1 << (slot_resp_shift - 3'd1);

  // SLICES
  genvar s;
  generate
    for (s = 0; s < 4; s++) begin : g_slice
      logic [3:0]         code;
      logic [1:0]         chip;
      logic [15:0]        window_chip_valid;
      logic [15:0][1:0]   window_chip;
      logic [15:0]        negate_i;
      logic [15:0]        negate_q;
      logic signed [9:0]  term_i [16];
      logic signed [9:0]  term_q [16];
      logic signed [11:0] quad_i [4];
      logic signed [11:0] quad_q [4];
      logic [3:0][2:0]    quad_negations_i;
      logic [3:0][2:0]    quad_negations_q;
      logic signed [12:0] half_i [2];
      logic signed [12:0] half_q [2];
      logic [6:0]         half_offset_i;    // negated terms plus the rounding constant
      logic [6:0]         half_offset_q;
      logic signed [14:0] sum_i;
      logic signed [14:0] sum_q;
      logic signed [14:0] scaled_i;
      logic signed [14:0] scaled_q;
      logic [9:0]         response_i;
      logic [9:0]         response_q;
      logic [19:0]        response;

      // CHIP WINDOW
      // Window place w holds chip n - w of the code, so it multiplies tap w.
      assign code = {code_row, 2'(s)};
      assign chip = slot_codes[32*code + 2*sample[3:0] +: 2];

      always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
          window_chip_valid <= 16'd0;
        end else begin
          window_chip_valid <= {window_chip_valid[14:0], chip_valid};
        end
      end

      always_ff @(posedge pipe_clk) begin
        window_chip <= {window_chip[14:0], chip};
      end

      // TERMS
      // A chip j^m swaps I and Q for odd m and negates I for m = 1, 2 and Q
      // for m = 2, 3. Negation is a ones' complement here, and the missing
      // ones are counted and added with the rounding constant.
      always_comb begin
        for (int w = 0; w < 16; w++) begin
          negate_i[w] = window_chip_valid[w] & (window_chip[w][0] ^ window_chip[w][1]);
          negate_q[w] = window_chip_valid[w] & window_chip[w][1];
          if (!window_chip_valid[w]) begin
            term_i[w] = 10'sd0;
            term_q[w] = 10'sd0;
          end else if (window_chip[w][0]) begin
            term_i[w] = taps[w][9:0] ^ {10{negate_i[w]}};
            term_q[w] = taps[w][19:10] ^ {10{negate_q[w]}};
          end else begin
            term_i[w] = taps[w][19:10] ^ {10{negate_i[w]}};
            term_q[w] = taps[w][9:0] ^ {10{negate_q[w]}};
          end
        end
      end

      // ADDER TREE
      always_ff @(posedge pipe_clk) begin
        for (int g = 0; g < 4; g++) begin
          quad_i[g] <= 12'(term_i[4*g]) + 12'(term_i[4*g+1]) + 12'(term_i[4*g+2]) + 12'(term_i[4*g+3]);
          quad_q[g] <= 12'(term_q[4*g]) + 12'(term_q[4*g+1]) + 12'(term_q[4*g+2]) + 12'(term_q[4*g+3]);
          quad_negations_i[g] <= 3'(negate_i[4*g]) + 3'(negate_i[4*g+1]) + 3'(negate_i[4*g+2]) + 3'(negate_i[4*g+3]);
          quad_negations_q[g] <= 3'(negate_q[4*g]) + 3'(negate_q[4*g+1]) + 3'(negate_q[4*g+2]) + 3'(negate_q[4*g+3]);
        end
      end

      always_ff @(posedge pipe_clk) begin
        for (int h = 0; h < 2; h++) begin
          half_i[h] <= 13'(quad_i[2*h]) + 13'(quad_i[2*h+1]);
          half_q[h] <= 13'(quad_q[2*h]) + 13'(quad_q[2*h+1]);
        end
        half_offset_i <= 7'(quad_negations_i[0]) + 7'(quad_negations_i[1]) + 7'(quad_negations_i[2]) + 7'(quad_negations_i[3]) + round_const;
        half_offset_q <= 7'(quad_negations_q[0]) + 7'(quad_negations_q[1]) + 7'(quad_negations_q[2]) + 7'(quad_negations_q[3]) + round_const;
      end

      always_ff @(posedge pipe_clk) begin
        sum_i <= 15'(half_i[0]) + 15'(half_i[1]) + 15'(half_offset_i);
        sum_q <= 15'(half_q[0]) + 15'(half_q[1]) + 15'(half_offset_q);
      end

      // ROUND AND SATURATE
      assign scaled_i = sum_i >>> slot_resp_shift;
      assign scaled_q = sum_q >>> slot_resp_shift;

      always_comb begin
        if (scaled_i > 15'sd511) begin
          response_i = 10'd511;
        end else if (scaled_i < -15'sd511) begin
          response_i = -10'd511;
        end else begin
          response_i = scaled_i[9:0];
        end
        if (scaled_q > 15'sd511) begin
          response_q = 10'd511;
        end else if (scaled_q < -15'sd511) begin
          response_q = -10'd511;
        end else begin
          response_q = scaled_q[9:0];
        end
      end

      always_ff @(posedge pipe_clk) begin
        response <= {response_i, response_q};
      end

      assign write_data[32*s +: 32] = {12'd0, response};

      // CHECKS
      window_clear: assert property (@(posedge clk) disable iff (!rst_n) start |-> window_chip_valid == 16'd0);
    end
  endgenerate

endmodule
