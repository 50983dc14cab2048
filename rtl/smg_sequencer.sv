// Set phases, Gram schedule, response bank ports and the lane tags.
module smg_sequencer #(
  parameter int unsigned LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               slot_full,
  input  logic [4:0]         slot_count,
  input  logic [3:0]         slot_out_shift,
  output logic               slot_release,
  output logic               build_start,
  input  logic               build_done,
  input  logic [3:0]         build_en,
  input  logic [31:0]        build_addr,
  input  logic [79:0]        build_data,     // 20 bits a bank
  output logic [3:0]         bank_en0,
  output logic [3:0]         bank_we0,
  output logic [31:0]        bank_addr0,
  output logic [79:0]        bank_wdata0,
  output logic [3:0]         bank_en1,
  output logic [31:0]        bank_addr1,
  input  logic [79:0]        bank_rdata0,
  input  logic [79:0]        bank_rdata1,
  output logic [79:0]        port0_data,
  output logic [79:0]        port1_data,
  output logic [2*LANES-1:0] lane_select,
  output logic [LANES-1:0]   lane_live,      // the lane's column is below K, with its select
  output logic               tag_valid,
  output logic               tag_first,
  output logic               tag_edge,
  output logic               tag_last,
  output logic               bcast_capture,
  output logic [1:0]         bcast_bank,
  output logic [5:0]         bcast_index,
  output logic               group_done,
  output logic [3:0]         group_row,
  output logic               group_lag,
  output logic [3:0]         group_c0,
  output logic               group_set_last,
  output logic [4:0]         group_count,
  output logic [3:0]         group_out_shift,
  input  logic               set_done,
  input  logic               pair_free,
  output logic               busy
);

  // Tag stages from the address registers (R-1) to the lanes' product stage
  // (R+4), and on to the row writer's start (R+7) for the last tag.
  localparam int unsigned TAG_STAGES = 6;
  localparam int unsigned LAST_STAGES = 9;

  typedef enum logic [1:0] {
    GRAM_IDLE,
    GRAM_ISSUE,
    GRAM_DRAIN
  } gram_state_t;

  gram_state_t     gram_state;
  logic            building;
  logic            loaded;          // the banks hold a built set
  logic            start_build;
  logic            start_gram;
  logic            issuing;
  logic [4:0]      count;
  logic [3:0]      out_shift;
  logic [3:0]      next_row;
  logic            next_lag;
  logic [3:0]      next_c0;
  logic            next_valid;
  logic [4:0]      step_c0;
  logic [4:0]      step_row;
  logic            more_columns;
  logic            more_rows;
  logic [3:0]      row;
  logic            lag;
  logic [3:0]      c0;
  logic [3:0][2:0] code_row;        // code c0 + ((b - c0) mod 4) div 4, port 0 of bank b
  logic [5:0]      offset;          // a*31 + n
  logic [5:0]      last_offset;
  logic            group_end;
  logic            load_group;
  logic            finish;
  logic            edge_sample;
  logic [3:0][7:0] read_addr0;
  logic [3:0][7:0] read_addr1;
  logic [3:0]      port0_live;
  logic [3:0]      port1_live;
  logic [LANES-1:0] column_live;
  logic [LANES-1:0] issue_live;
  logic [LANES-1:0] read_live;
  logic            issue_capture;
  logic [1:0]      issue_bank;
  logic [5:0]      issue_index;
  logic [1:0]      issue_first_bank;
  logic            read_capture;
  logic [1:0]      read_bank;
  logic [5:0]      read_index;
  logic [1:0]      read_first_bank;
  logic [TAG_STAGES-1:0]  valid_pipe;
  logic [TAG_STAGES-1:0]  first_pipe;
  logic [TAG_STAGES-1:0]  edge_pipe;
  logic [LAST_STAGES-1:0] last_pipe;

  // BUILD
  assign issuing = gram_state == GRAM_ISSUE;
  assign start_build = slot_full && !building && !loaded && !issuing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_start <= 1'b0;
      slot_release <= 1'b0;
      building <= 1'b0;
      loaded <= 1'b0;
    end else begin
      build_start <= start_build;
      slot_release <= build_done;
      if (start_build) begin
        building <= 1'b1;
      end else if (build_done) begin
        building <= 1'b0;
      end
      if (build_done) begin
        loaded <= 1'b1;
      end else if (start_gram) begin
        loaded <= 1'b0;
      end
    end
  end

  // The slot is released at the end of the build, so the set keeps its own
  // code count and output shift for the Gram phase and the row writer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
      out_shift <= 4'd0;
    end else if (build_done) begin
      count <= slot_count;
      out_shift <= slot_out_shift;
    end
  end

  // GRAM PHASE
  assign start_gram = gram_state == GRAM_IDLE && loaded && pair_free;
  assign last_offset = lag ? 6'd45 : 6'd61;
  assign group_end = issuing && offset == last_offset;
  assign load_group = start_gram || (group_end && next_valid);
  assign finish = group_end && !next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_state <= GRAM_IDLE;
    end else begin
      case (gram_state)
        GRAM_IDLE: begin
          if (start_gram) begin
            gram_state <= GRAM_ISSUE;
          end
        end
        GRAM_ISSUE: begin
          if (finish) begin
            gram_state <= GRAM_DRAIN;
          end
        end
        default: begin
          if (set_done) begin
            gram_state <= GRAM_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= building || loaded || gram_state != GRAM_IDLE;
    end
  end

  // GROUP SCHEDULE
  // The group after the one being issued is kept ready in the next_ registers,
  // which rest at row 0, lag 0, c0 = 0 between sets.
  assign step_c0 = {1'b0, next_c0} + 5'(LANES);
  assign step_row = {1'b0, next_row} + 5'd1;
  assign more_columns = step_c0 < count;
  assign more_rows = step_row < count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= 4'd0;
      next_lag <= 1'b0;
      next_c0 <= 4'd0;
      next_valid <= 1'b1;
    end else if (finish) begin
      next_row <= 4'd0;
      next_lag <= 1'b0;
      next_c0 <= 4'd0;
      next_valid <= 1'b1;
    end else if (load_group) begin
      if (more_columns) begin
        next_c0 <= step_c0[3:0];
      end else if (!next_lag) begin
        next_lag <= 1'b1;
        next_c0 <= 4'd0;
      end else begin
        next_row <= step_row[3:0];
        next_lag <= 1'b0;
        next_c0 <= step_row[3:0];
        next_valid <= more_rows;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 4'd0;
      lag <= 1'b0;
      c0 <= 4'd0;
      code_row <= '0;
    end else if (load_group) begin
      row <= next_row;
      lag <= next_lag;
      c0 <= next_c0;
      for (int b = 0; b < 4; b++) begin
        code_row[b] <= {1'b0, next_c0[3:2]} + 3'(b < int'(next_c0[1:0]));
      end
    end
  end

  // Lag 1 reads samples n = 0..14 of each antenna, so the offset jumps from
  // 14 to 31.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 6'd0;
    end else if (group_end) begin
      offset <= 6'd0;
    end else if (issuing) begin
      offset <= lag && offset == 6'd14 ? 6'd31 : offset + 6'd1;
    end
  end

  // BANK PORTS
  // Code k sits in bank k mod 4 at word (k div 4)*62 + a*31 + n, modulo 256.
  // A port is only enabled for a lane that exists and has a column below K.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_addr0[b] = 8'(code_row[b]) * 8'd62 + 8'(offset);
      read_addr1[b] = 8'(code_row[b] + 3'd1) * 8'd62 + 8'(offset);
      port0_live[b] = issuing && {code_row[b], 2'(b)} < count;
      port1_live[b] = issuing && {code_row[b] + 3'd1, 2'(b)} < count && {1'b0, 2'(2'(b) - c0[1:0])} < 3'(LANES - 4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en0 <= 4'd0;
      bank_we0 <= 4'd0;
      bank_en1 <= 4'd0;
    end else begin
      bank_en0 <= build_en | port0_live;
      bank_we0 <= build_en;
      bank_en1 <= port1_live;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_addr0[8*b +: 8] <= issuing ? read_addr0[b] : build_addr[8*b +: 8];
      bank_addr1[8*b +: 8] <= read_addr1[b];
    end
    bank_wdata0 <= build_data;
  end

  // READ DATA REGISTERS
  always_ff @(posedge clk) begin
    port0_data <= bank_rdata0;
    port1_data <= bank_rdata1;
  end

  // TAGS
  assign edge_sample = !lag && ((offset >= 6'd16 && offset <= 6'd30) || offset >= 6'd47);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      edge_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[TAG_STAGES-2:0], issuing};
      first_pipe <= {first_pipe[TAG_STAGES-2:0], issuing && offset == 6'd0};
      edge_pipe <= {edge_pipe[TAG_STAGES-2:0], issuing && edge_sample};
      last_pipe <= {last_pipe[LAST_STAGES-2:0], group_end};
    end
  end

  assign tag_valid = valid_pipe[TAG_STAGES-1];
  assign tag_first = first_pipe[TAG_STAGES-1];
  assign tag_edge = edge_pipe[TAG_STAGES-1];
  assign tag_last = last_pipe[TAG_STAGES-1];
  assign group_done = last_pipe[LAST_STAGES-1];

  // BROADCAST AND LANE SELECTS
  // In the first lag 0 group of a row (c0 = r), lane 0 reads code r on port 0
  // of bank r mod 4, and the broadcast captures that word. Other groups of the
  // row replay it, sample a*31 + n + 16 in lag 1.
  always_comb begin
    for (int j = 0; j < int'(LANES); j++) begin
      column_live[j] = issuing && {1'b0, c0} + 5'(j) < count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_capture <= 1'b0;
      issue_bank <= 2'd0;
      issue_index <= 6'd0;
      issue_first_bank <= 2'd0;
      read_capture <= 1'b0;
      read_bank <= 2'd0;
      read_index <= 6'd0;
      read_first_bank <= 2'd0;
      bcast_capture <= 1'b0;
      bcast_bank <= 2'd0;
      bcast_index <= 6'd0;
      lane_select <= '0;
      issue_live <= '0;
      read_live <= '0;
      lane_live <= '0;
    end else begin
      issue_capture <= issuing && !lag && c0 == row;
      issue_bank <= row[1:0];
      issue_index <= lag ? offset + 6'd16 : offset;
      issue_first_bank <= c0[1:0];
      read_capture <= issue_capture;
      read_bank <= issue_bank;
      read_index <= issue_index;
      read_first_bank <= issue_first_bank;
      bcast_capture <= read_capture;
      bcast_bank <= read_bank;
      bcast_index <= read_index;
      for (int j = 0; j < int'(LANES); j++) begin
        lane_select[2*j +: 2] <= read_first_bank + 2'(j);
      end
      issue_live <= column_live;
      read_live <= issue_live;
      lane_live <= read_live;
    end
  end

  // ROW WRITER
  // A group's description is taken at its last read and holds for the 30
  // cycles at least of the next group, so the writer finds it at R+7.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_row <= 4'd0;
      group_lag <= 1'b0;
      group_c0 <= 4'd0;
      group_set_last <= 1'b0;
    end else if (group_end) begin
      group_row <= row;
      group_lag <= lag;
      group_c0 <= c0;
      group_set_last <= !next_valid;
    end
  end

  assign group_count = count;
  assign group_out_shift = out_shift;

  // CHECKS
  bank_port_shared: assert property (@(posedge clk) disable iff (!rst_n) !(issuing && build_en != 4'd0));
  count_in_use: assert property (@(posedge clk) disable iff (!rst_n) !(build_done && gram_state != GRAM_IDLE));
  store_index: assert property (@(posedge clk) disable iff (!rst_n) bcast_index <= 6'd61);
  build_pulse: assert property (@(posedge clk) disable iff (!rst_n) !(build_done && !building));

endmodule
