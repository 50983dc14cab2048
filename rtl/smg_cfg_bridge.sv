// Register port front end on clk_cfg with a level handshake into the core.
module smg_cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic        reset_seen,
  input  logic        ack_level,
  input  logic        core_ready,
  input  logic [31:0] rdata_hold
);

  logic        req_pin;
  logic        we_pin;
  logic [5:0]  addr_pin;
  logic [31:0] wdata_pin;
  logic        ack_sync;
  logic        core_active;    // the core's ready level, synchronized
  logic        start;
  logic        complete;
  logic        withdraw;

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

  // The core drops its ready level at a core reset and raises it only after
  // this side has answered with reset_seen, so a core reset of any length is
  // seen here, however the clocks relate.
  smg_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_active)
  );

  // HANDSHAKE
  // A new request waits for the core to be ready and to have dropped the
  // acknowledge of the last one. Both synchronizers are cleared by this
  // domain's reset, and core_active reads high only once both have sampled
  // the core again. A request that is open while the core is not ready is
  // withdrawn without completing; the host still holds it, so it starts again
  // with the same values once the core is ready. A completion is taken only
  // from an acknowledge seen while the core is ready.
  assign start = req_pin & ~req_level & ~cfg_ack & ~ack_sync & core_active;
  assign complete = req_level & ack_sync & core_active;
  assign withdraw = req_level & ~core_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (complete | withdraw) begin
      req_level <= 1'b0;
    end
  end

  // Tells the core that this side has seen it not ready, and so holds no
  // request open. The core takes requests again only after it has seen this
  // high together with req_level low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= ~core_active;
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
