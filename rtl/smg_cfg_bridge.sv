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
  input  logic        ack_level,
  input  logic [31:0] rdata_hold
);

  logic        req_pin;
  logic        we_pin;
  logic [5:0]  addr_pin;
  logic [31:0] wdata_pin;
  logic        ack_sync;
  logic        core_active;    // low while the core is in reset
  logic        start;
  logic        complete;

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

  // Sampled from the raw pin, because the core's own reset lives in the other
  // clock. The flag only blocks new completions, so one already registered
  // still finishes.
  smg_sync u_core_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_pin_n),
    .q     (core_active)
  );

  // HANDSHAKE
  // A new request waits for the core to drop the acknowledge of the last one,
  // which after a reset of this domain may still be up.
  assign start = req_pin & ~req_level & ~cfg_ack & ~ack_sync;
  assign complete = req_level & ack_sync & core_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (complete) begin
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
