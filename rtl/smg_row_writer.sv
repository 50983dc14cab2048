// Row writer: rounds the lane results of each group into the output buffer pair being filled.
module smg_row_writer #(
  parameter int unsigned LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                group_done,
  input  logic [3:0]          group_row,
  input  logic                group_lag,
  input  logic [3:0]          group_c0,
  input  logic                group_set_last,
  input  logic [4:0]          group_count,
  input  logic [3:0]          group_out_shift,
  input  logic [52*LANES-1:0] result_main,    // lane j at [52j+51:52j], {I[25:0], Q[25:0]}
  input  logic [52*LANES-1:0] result_edge,
  output logic                wr_en,
  output logic                wr_lag1,
  output logic [8:0]          wr_addr,
  output logic [31:0]         wr_data,
  output logic                set_done,
  output logic [4:0]          set_count
);

  logic               walking;
  logic [3:0]         step;           // lane, or lane and word for lag 0
  logic [3:0]         last_step;
  logic [3:0]         row;
  logic               lag;
  logic [3:0]         c0;
  logic               set_last;
  logic [3:0]         out_shift;
  logic [2:0]         lane;
  logic               edge_word;      // lag 0 word 256 + 16r + c
  logic [4:0]         column;
  logic               step_write;
  logic               step_final;
  logic [51:0]        lane_main;
  logic [51:0]        lane_edge;
  logic               select_write;
  logic               select_lag1;
  logic [8:0]         select_addr;
  logic               select_final;
  logic signed [25:0] select_main_i;
  logic signed [25:0] select_main_q;
  logic signed [25:0] select_edge_i;
  logic signed [25:0] select_edge_q;
  logic               add_write;
  logic               add_lag1;
  logic [8:0]         add_addr;
  logic               add_final;
  logic [25:0]        round_const;
  logic signed [25:0] add_sum_i;
  logic signed [25:0] add_sum_q;
  logic signed [25:0] scaled_i;
  logic signed [25:0] scaled_q;
  logic [15:0]        word_i;
  logic [15:0]        word_q;
  logic               write_final;

  // GROUP WALK
  // Lag 0 takes two steps a lane (main plus edge, then edge alone), lag 1 one.
  assign last_step = lag ? 4'(LANES - 1) : 4'(2 * LANES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      step <= 4'd0;
    end else if (group_done) begin
      walking <= 1'b1;
      step <= 4'd0;
    end else if (walking) begin
      step <= step + 4'd1;
      if (step == last_step) begin
        walking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 4'd0;
      lag <= 1'b0;
      c0 <= 4'd0;
      set_last <= 1'b0;
      set_count <= 5'd0;
      out_shift <= 4'd0;
    end else if (group_done) begin
      row <= group_row;
      lag <= group_lag;
      c0 <= group_c0;
      set_last <= group_set_last;
      set_count <= group_count;
      out_shift <= group_out_shift;
    end
  end

  // Lag 0 groups start at c0 = r, so every column of theirs has c >= r.
  assign lane = lag ? step[2:0] : step[3:1];
  assign edge_word = !lag && step[0];
  assign column = {1'b0, c0} + 5'(lane);
  assign step_write = walking && column < set_count;
  assign step_final = walking && step == last_step && set_last;

  // SELECT
  assign lane_main = result_main[52*lane +: 52];
  assign lane_edge = result_edge[52*lane +: 52];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_write <= 1'b0;
      select_final <= 1'b0;
    end else begin
      select_write <= step_write;
      select_final <= step_final;
    end
  end

  always_ff @(posedge clk) begin
    select_lag1 <= lag;
    select_addr <= {edge_word, row, column[3:0]};
    select_main_i <= edge_word ? '0 : lane_main[51:26];
    select_main_q <= edge_word ? '0 : lane_main[25:0];
    select_edge_i <= lane_edge[51:26];
    select_edge_q <= lane_edge[25:0];
  end

  // ADD
  // Lag 1 groups never add to the edge sum, so it is zero there. The total
  // of a lag 0 entry plus the rounding constant still fits 26 bits.
  assign round_const = out_shift == 4'd0 ? 26'd0 : 26'd1 << (out_shift - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_write <= 1'b0;
      add_final <= 1'b0;
    end else begin
      add_write <= select_write;
      add_final <= select_final;
    end
  end

  always_ff @(posedge clk) begin
    add_lag1 <= select_lag1;
    add_addr <= select_addr;
    add_sum_i <= select_main_i + select_edge_i + round_const;
    add_sum_q <= select_main_q + select_edge_q + round_const;
  end

  // ROUND AND SATURATE
  assign scaled_i = add_sum_i >>> out_shift;
  assign scaled_q = add_sum_q >>> out_shift;

  always_comb begin
    if (scaled_i > 26'sd32767) begin
      word_i = 16'd32767;
    end else if (scaled_i < -26'sd32767) begin
      word_i = -16'd32767;
    end else begin
      word_i = scaled_i[15:0];
    end
    if (scaled_q > 26'sd32767) begin
      word_q = 16'd32767;
    end else if (scaled_q < -26'sd32767) begin
      word_q = -16'd32767;
    end else begin
      word_q = scaled_q[15:0];
    end
  end

  // WRITE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      write_final <= 1'b0;
      set_done <= 1'b0;
    end else begin
      wr_en <= add_write;
      write_final <= add_final;
      set_done <= write_final;
    end
  end

  always_ff @(posedge clk) begin
    wr_lag1 <= add_lag1;
    wr_addr <= add_addr;
    wr_data <= {word_i, word_q};
  end

  // CHECKS
  walk_done: assert property (@(posedge clk) disable iff (!rst_n) !(group_done && walking));
  lane_range: assert property (@(posedge clk) disable iff (!rst_n) walking |-> 32'(lane) < LANES);
  lag0_upper: assert property (@(posedge clk) disable iff (!rst_n) group_done && !group_lag |-> group_c0 >= group_row);

endmodule
