// Register port front end on clk_cfg with a level handshake into the core.
module smg_cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_pin_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req_level,
  output logic        we_hold,
  output logic [5:0]  addr_hold,
  output logic [31:0] wdata_hold,
  output logic        reset_mark,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold
);

  logic        req_pin;
  logic        we_pin;
  logic [5:0]  addr_pin;
  logic [31:0] wdata_pin;
  logic        ack_sync;
  logic        core_in_reset;  // the core-in-reset flag
  logic        start;
  logic        complete;
  logic        withdraw;
  logic        clear_mark;
  logic [1:0]  clear_hold;     // edges since a clear or this domain's reset

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_pin <= cfg_we;
    addr_pin <= cfg_addr;
    wdata_pin <= cfg_wdata;
  end

  // SYNCHRONIZERS
  smg_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // CORE RESET MARK
  // Set at once by a core reset of any length, and cleared here only with no
  // request open. The core takes a request only after it has seen the mark
  // clear, so a request level from before its reset is never taken as new.
  always_ff @(posedge clk or negedge core_reset_pin_n) begin
    if (!core_reset_pin_n) begin
      reset_mark <= 1'b1;
    end else if (clear_mark) begin
      reset_mark <= 1'b0;
    end
  end

  // The mark can change between edges, so this side reads it through a
  // synchronizer as well.
  smg_sync #(
    .RESET_VALUE (1'b1)
  ) u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_mark),
    .q     (core_in_reset)
  );

  // The flag lags the mark by two edges, so a clear is taken only from a
  // sample made after the last clear and after this domain's reset. A clear
  // taken from an older sample could remove the mark of a newer core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_hold <= 2'b11;
    end else begin
      clear_hold <= {clear_hold[0], clear_mark};
    end
  end

  // HANDSHAKE
  // A new request waits for the core to drop the acknowledge of the last one,
  // which after a reset of this domain may still be up. A request still open
  // when the flag rises is withdrawn without completing; the host holds it, so
  // it starts again with the same values once the mark has cleared.
  assign start = req_pin & ~req_level & ~cfg_ack & ~ack_sync & ~core_in_reset;
  assign complete = req_level & ack_sync & ~core_in_reset;
  assign withdraw = req_level & core_in_reset;
  assign clear_mark = core_in_reset & ~req_level & ~|clear_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (complete | withdraw) begin
      req_level <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (complete) begin
      cfg_ack <= 1'b1;
    end else if (!req_pin) begin
      cfg_ack <= 1'b0;
    end
  end

  // HOLD REGISTERS
  // No reset, so that a write the core has already started keeps its data
  // through a reset of this domain.
  always_ff @(posedge clk) begin
    if (start) begin
      we_hold <= we_pin;
      addr_hold <= addr_pin;
      wdata_hold <= wdata_pin;
    end
  end

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (complete && !we_hold) begin
      cfg_rdata <= rdata_hold;
    end
  end

endmodule
