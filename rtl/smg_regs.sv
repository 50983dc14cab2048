// Configuration and status registers behind the register port handshake.
module smg_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         req_level,
  input  logic         reset_mark,
  input  logic         we_hold,
  input  logic [5:0]   addr_hold,
  input  logic [31:0]  wdata_hold,
  output logic         ack_level,
  output logic [31:0]  rdata_hold,
  output logic         cfg_valid,
  output logic [511:0] cfg_codes,
  output logic [4:0]   cfg_count,
  output logic [2:0]   cfg_resp_shift,
  output logic [3:0]   cfg_out_shift,
  input  logic         busy,
  input  logic         set_held,
  input  logic         unheld_access,
  input  logic         set_done,
  input  logic         set_discarded
);

  localparam logic [5:0] ADDR_CONFIG = 6'h10;
  localparam logic [5:0] ADDR_COMMIT = 6'h11;
  localparam logic [5:0] ADDR_STATUS = 6'h12;

  logic              req_sync;
  logic              mark_sync;
  logic              access;
  logic              write;
  logic              read;
  logic [15:0]       code_write;
  logic [15:0]       code_clk;
  logic [15:0][31:0] pending_codes;
  logic [4:0]        pending_count;
  logic [2:0]        pending_resp_shift;
  logic [3:0]        pending_out_shift;
  logic              commit;
  logic              count_ok;
  logic              commit_accept;
  logic              committed_clk;
  logic              commit_rejected;
  logic [7:0]        sets_done_count;
  logic [7:0]        sets_discarded_count;
  logic [31:0]       read_value;

  // REQUEST HANDSHAKE
  smg_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  // Reads high from a core reset until the register port has cleared its
  // mark. Both synchronizers sample at the same edges, so once this reads low
  // req_sync holds a sample taken after the clear.
  smg_sync #(
    .RESET_VALUE (1'b1)
  ) u_mark_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_mark),
    .q     (mark_sync)
  );

  // The acknowledge follows the synchronized request one cycle later, so the
  // access happens exactly once, in the cycle between the two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= req_sync & ~mark_sync;
    end
  end

  assign access = req_sync & ~ack_level & ~mark_sync;
  assign write = access & we_hold;
  assign read = access & ~we_hold;

  // PENDING CODES
  genvar k;
  generate
    for (k = 0; k < 16; k++) begin : g_code
      logic [31:0] code;

      assign code_write[k] = write && addr_hold == 6'(k);

      smg_clock_gate u_code_gate (
        .clk         (clk),
        .enable      (code_write[k]),
        .test_enable (test_enable),
        .gated_clk   (code_clk[k])
      );

      always_ff @(posedge code_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          code <= 32'd0;
        end else begin
          code <= wdata_hold;
        end
      end

      assign pending_codes[k] = code;
    end
  endgenerate

  // PENDING CONFIG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 5'd0;
      pending_resp_shift <= 3'd0;
      pending_out_shift <= 4'd0;
    end else if (write && addr_hold == ADDR_CONFIG) begin
      pending_count <= wdata_hold[4:0];
      pending_resp_shift <= wdata_hold[10:8];
      pending_out_shift <= wdata_hold[19:16];
    end
  end

  // COMMIT
  assign commit = write && addr_hold == ADDR_COMMIT;
  assign count_ok = pending_count != 5'd0 && pending_count <= 5'd16;
  assign commit_accept = commit && count_ok;

  smg_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit_accept),
    .test_enable (test_enable),
    .gated_clk   (committed_clk)
  );

  // Committed codes need no reset because config_valid guards them.
  always_ff @(posedge committed_clk) begin
    cfg_codes <= pending_codes;
  end

  always_ff @(posedge committed_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_count <= 5'd0;
      cfg_resp_shift <= 3'd0;
      cfg_out_shift <= 4'd0;
    end else begin
      cfg_count <= pending_count;
      cfg_resp_shift <= pending_resp_shift;
      cfg_out_shift <= pending_out_shift;
    end
  end

  // A committed count is never 0, so it doubles as the valid flag.
  assign cfg_valid = cfg_count != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_rejected <= 1'b0;
    end else if (commit) begin
      commit_rejected <= ~count_ok;
    end
  end

  // STATUS COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sets_done_count <= 8'd0;
    end else if (set_done) begin
      sets_done_count <= sets_done_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sets_discarded_count <= 8'd0;
    end else if (set_discarded) begin
      sets_discarded_count <= sets_discarded_count + 8'd1;
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (addr_hold[5:4] == 2'b00) begin
      read_value = pending_codes[addr_hold[3:0]];
    end else if (addr_hold == ADDR_CONFIG) begin
      read_value = {12'd0, pending_out_shift, 5'd0, pending_resp_shift, 3'd0, pending_count};
    end else if (addr_hold == ADDR_STATUS) begin
      read_value = {8'd0, sets_discarded_count, sets_done_count, 3'd0, unheld_access, set_held, busy, commit_rejected, cfg_valid};
    end
  end

  // Held with no reset, so that a read carried out just before a core reset
  // still returns its data to the register port.
  always_ff @(posedge clk) begin
    if (read) begin
      rdata_hold <= read_value;
    end
  end

endmodule
