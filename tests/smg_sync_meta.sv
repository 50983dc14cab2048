// Two-flop synchronizer whose first flop takes the old or the new value of an input that changed just before the edge.
module smg_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic        sync_meta;
  logic        sync_out;
  logic        d_now = RESET_VALUE;
  logic        d_before = RESET_VALUE;  // value before the last change of d
  realtime     d_changed = -1.0e9;
  real         meta_window = 0.0;       // ns before the edge
  int unsigned state = 32'h6C07_8965;
  int          meta_events = 0;

  // SETTINGS
  // Each instance draws from a stream of its own, seeded from +seed and its
  // path, so that a run repeats exactly.
  initial begin
    int    seed;
    string path;
    seed = 1;
    path = $sformatf("%m");
    void'($value$plusargs("meta_window=%f", meta_window));
    void'($value$plusargs("seed=%d", seed));
    state ^= 32'(seed) * 32'h9E37_79B9;
    for (int i = 0; i < path.len(); i++)
      state = state * 33 ^ 32'(path[i]);
    if (state == 0)
      state = 1;
  end

  function automatic bit draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[11];
  endfunction

  always @(d) begin
    d_before = d_now;
    d_now = d;
    d_changed = $realtime;
  end

  // SYNCHRONIZER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      if (meta_window > 0.0 && $realtime - d_changed < meta_window && d_before !== d) begin
        meta_events++;
        sync_meta <= draw() ? d : d_before;
      end else begin
        sync_meta <= d;
      end
      sync_out <= sync_meta;
    end
  end

  assign q = sync_out;

endmodule
