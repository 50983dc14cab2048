// Directed sweep of the register handshake across core and register port resets.
module smg_handshake_tb;

  timeunit 1ns;
  timeprecision 100fs;

  // CONSTANTS

  localparam int ERROR_LIMIT = 20;      // errors printed
  localparam int BAD_TRIAL_LIMIT = 3;   // bad trials described
  localparam int OPEN = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;
  localparam real CORE_FIRST = 6.1035;  // first rising edge of each clock
  localparam real CFG_FIRST = 3.7002;
  localparam real EDGE_MARGIN = 1.0;    // test-mode releases keep this far from their clock's edges

  // SETTINGS

  string test_name;
  real   tc = 12.207;                   // clk_core period
  real   tf = 25.0;                     // clk_cfg period
  int    seed = 1;
  int    trials_wanted = 0;
  real   mark_delay = 0.0;              // rst_core_n to the mark's set
  real   core_delay = 0.0;              // rst_core_n to the core's reset synchronizer
  real   cross_delay = 0.0;             // longest delay of a crossing between the two blocks
  real   mark_window = 0.0;
  real   mark_resolve = 0.0;
  real   reset_ns = 0.0;

  // PINS

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        mark_pin_n = 1'b0;
  logic        core_pin_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         core_rst_n;
  wire         cfg_rst_n;
  wire         req_level;
  wire         we_hold;
  wire  [5:0]  addr_hold;
  wire  [31:0] wdata_hold;
  wire         reset_mark;
  wire         ack_level;
  wire  [31:0] rdata_hold;
  logic        req_level_core;
  logic        we_hold_core;
  logic [5:0]  addr_hold_core;
  logic [31:0] wdata_hold_core;
  logic        reset_mark_core;
  logic        ack_level_cfg;
  logic [31:0] rdata_hold_cfg;

  // Reset pin delays
  always @(rst_core_n) begin
    mark_pin_n <= #(mark_delay) rst_core_n;
    core_pin_n <= #(core_delay) rst_core_n;
  end

  // DESIGN
  // With SMG_NO_RESET_MARK the bench builds against the handshake before the
  // core reset mark, with the issue, overlap and stress cases only.

  smg_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (core_pin_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  smg_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_n)
  );

  smg_cfg_bridge u_cfg_bridge (
    .clk              (clk_cfg),
    .rst_n            (cfg_rst_n),
    .core_reset_pin_n (mark_pin_n),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .req_level        (req_level),
    .we_hold          (we_hold),
    .addr_hold        (addr_hold),
    .wdata_hold       (wdata_hold),
`ifndef SMG_NO_RESET_MARK
    .reset_mark       (reset_mark),
`endif
    .ack_level        (ack_level_cfg),
    .rdata_hold       (rdata_hold_cfg)
  );

  smg_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (1'b0),
    .req_level      (req_level_core),
`ifndef SMG_NO_RESET_MARK
    .reset_mark     (reset_mark_core),
`endif
    .we_hold        (we_hold_core),
    .addr_hold      (addr_hold_core),
    .wdata_hold     (wdata_hold_core),
    .ack_level      (ack_level),
    .rdata_hold     (rdata_hold),
    .cfg_valid      (),
    .cfg_codes      (),
    .cfg_count      (),
    .cfg_resp_shift (),
    .cfg_out_shift  (),
    .busy           (1'b0),
    .set_held       (1'b0),
    .unheld_access  (1'b0),
    .set_done       (1'b0),
    .set_discarded  (1'b0)
  );

  // CLOCKS
  // The first edges are placed so that the two clocks never share a time
  // step at the ratios of the run list.

  real core_high;
  real core_low;
  real cfg_high;
  real cfg_low;

  function automatic real high_part(real period);
    longint ticks = longint'(period * 1.0e4 + 0.5);
    return (ticks / 2) / 1.0e4;
  endfunction

  initial begin
    #(CORE_FIRST);
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  initial begin
    #(CFG_FIRST);
    forever begin
      clk_cfg = 1'b1;
      #(cfg_high);
      clk_cfg = 1'b0;
      #(cfg_low);
    end
  end

  // RANDOM NUMBERS
  // Own generators keep the stimulus the same in every simulator.

  int unsigned stimulus_state = 32'h9E37_79B9;
  int unsigned mark_state = 32'h2545_F491;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_int(int low, int high);
    stimulus_state = xorshift(stimulus_state);
    return low + int'(stimulus_state % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    stimulus_state = xorshift(stimulus_state);
    return low + (high - low) * real'(stimulus_state % 1000000) / 1.0e6;
  endfunction

  // RUN CONTROL

  int      errors = 0;
  int      trials = 0;
  int      bad_trials = 0;
  int      trial_errors = 0;
  realtime last_trial_time = 0.0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("%s", text);
  endfunction

  function automatic void trial_end(string what);
    trials++;
    last_trial_time = $realtime;
    if (errors != trial_errors) begin
      bad_trials++;
      if (bad_trials <= BAD_TRIAL_LIMIT)
        $display("bad trial %0d: %s", trials, what);
    end
    trial_errors = errors;
  endfunction

  task automatic settle();
    #(12 * tf + 12 * tc);
  endtask

  // REQUESTS

  typedef struct {
    bit          we;
    logic [5:0]  addr;
    logic [31:0] data;
    int          state;
    int          runs;                  // executions in the core
    int          epoch;                 // core reset epoch of the last execution
    logic [31:0] read;                  // what the core read at the last execution
    bit          early;                 // completed on an execution from before a core reset
    int          done_epoch;
    realtime     raised;
  } request_t;

  request_t requests [int];
  int       next_id = 0;
  int       wire_id = 0;                // request on the host's pins, 0 for none
  int       pin_id = 0;                 // request in the bridge's pin registers
  int       held_id = 0;                // request in the bridge's hold registers

  // COUNTS

  int executions = 0;
  int writes = 0;
  int reads = 0;
  int repeats = 0;                      // executions of a request carried out before
  int completions = 0;
  int early_completions = 0;            // completions of an execution from before a core reset
  int aborts = 0;
  int core_resets = 0;
  int cfg_resets = 0;

  // RESET TIMES

  int      core_edges_in_cfg_reset = 0;
  realtime cfg_fall_time = 0.0;
  realtime core_fall_time = 0.0;
  realtime reset_quiet_time = 0.0;      // last change of either reset pin
  bit      running = 1'b0;

  // CROSSINGS
  // Each crossing between the blocks is delayed by 0 or +cross_delay ns,
  // drawn once a run, so that a run meets one corner of their skews.

  real req_delay;
  real hold_delay;
  real mark_core_delay;
  real ack_delay;
  real rdata_delay;

  always @(req_level)
    req_level_core <= #(req_delay) req_level;

  always @(we_hold or addr_hold or wdata_hold)
    {we_hold_core, addr_hold_core, wdata_hold_core} <= #(hold_delay) {we_hold, addr_hold, wdata_hold};

  always @(reset_mark)
    reset_mark_core <= #(mark_core_delay) reset_mark;

  always @(ack_level)
    ack_level_cfg <= #(ack_delay) ack_level;

  always @(rdata_hold)
    rdata_hold_cfg <= #(rdata_delay) rdata_hold;

  // CORE RESET EPOCHS

  int          core_epoch = 0;
  logic [31:0] codes [16];

  always @(negedge core_rst_n) begin
    core_epoch++;
    foreach (codes[i])
      codes[i] = 32'd0;
  end

  // CORE ACCESS MONITOR

  function automatic void core_access();
    int          id = held_id;
    logic [31:0] value = u_regs.read_value;
    executions++;
    if (we_hold_core === 1'b1)
      writes++;
    else
      reads++;

    // Matching request
    if (!requests.exists(id) || requests[id].we !== we_hold_core || requests[id].addr !== addr_hold_core
        || (we_hold_core && requests[id].data !== wdata_hold_core)) begin
      fail($sformatf("the core carries out a %s of address %h, data %h, of no request (hold registers last took request %0d)",
                     we_hold_core ? "write" : "read", addr_hold_core, wdata_hold_core, id));
    end else begin
      if (requests[id].state == DONE)
        fail($sformatf("request %0d carried out again after its completion (epoch %0d)", id, core_epoch));
      else if (requests[id].runs > 0 && requests[id].epoch == core_epoch)
        fail($sformatf("request %0d carried out twice in core reset epoch %0d", id, core_epoch));
      if (cfg_fall_time > requests[id].raised && $realtime - cfg_fall_time > 3 * tc + req_delay)
        fail($sformatf("request %0d carried out %0.2f ns after a register port reset ended it", id,
                       $realtime - cfg_fall_time));
      if (requests[id].runs > 0)
        repeats++;
      requests[id].runs++;
      requests[id].epoch = core_epoch;
      requests[id].read = value;
    end

    // Register model
    if (addr_hold_core < 6'd16) begin
      if (we_hold_core === 1'b1)
        codes[addr_hold_core[3:0]] = wdata_hold_core;
      else if (value !== codes[addr_hold_core[3:0]])
        fail($sformatf("the core reads %h from CODE%0d, which holds %h", value, addr_hold_core,
                       codes[addr_hold_core[3:0]]));
    end
  endfunction

  always @(posedge clk_core)
    if (u_regs.access === 1'b1)
      core_access();

  // REGISTER PORT MONITOR
  // The request in the hold registers is followed from the host's pins, so
  // that an access can be matched to it without comparing values alone.

  int cfg_edges_since_core_fall = 0;

  always @(negedge rst_core_n)
    cfg_edges_since_core_fall = 0;

  function automatic void bridge_completes(int id);
    completions++;
    if (!requests.exists(id)) begin
      fail("the register port completes with no request held");
    end else if (requests[id].runs == 0) begin
      fail($sformatf("request %0d completes without being carried out", id));
    end else begin
      requests[id].early = requests[id].epoch != core_epoch;
      requests[id].done_epoch = core_epoch;
      if (requests[id].early)
        early_completions++;
      if (requests[id].early && cfg_edges_since_core_fall > 3)
        fail($sformatf("request %0d completes at the %0dth clk_cfg edge after rst_core_n fell", id,
                       cfg_edges_since_core_fall));
      requests[id].state = DONE;
    end
  endfunction

  always @(posedge clk_cfg) begin
    cfg_edges_since_core_fall++;
    if (u_cfg_bridge.complete === 1'b1)
      bridge_completes(held_id);
    if (u_cfg_bridge.start === 1'b1)
      held_id <= pin_id;
    pin_id <= wire_id;
  end

  // RESET LIMITS

  always @(posedge clk_core)
    if (rst_cfg_n === 1'b0)
      core_edges_in_cfg_reset++;

  always @(negedge rst_cfg_n) begin
    core_edges_in_cfg_reset = 0;
    cfg_fall_time = $realtime;
    reset_quiet_time = $realtime;
  end

  always @(posedge rst_cfg_n) begin
    reset_quiet_time = $realtime;
    if (running && core_edges_in_cfg_reset < 4)
      fail($sformatf("bench: rst_cfg_n low for %0d clk_core edges", core_edges_in_cfg_reset));
    if (running && $realtime - cfg_fall_time < 10.0)
      fail($sformatf("bench: rst_cfg_n low for %0.2f ns", $realtime - cfg_fall_time));
  end

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
    reset_quiet_time = $realtime;
  end

  always @(posedge rst_core_n) begin
    reset_quiet_time = $realtime;
    if (running && $realtime - core_fall_time < 10.0)
      fail($sformatf("bench: rst_core_n low for %0.2f ns", $realtime - core_fall_time));
  end

  // RESET PULSES
  // In test mode a reset pin reaches its registers directly, so a release
  // is moved 1 ns clear of its clock's edges, as the tester does.

  function automatic real clear_of_edges(real delay, real period, real first);
    real phase = ($realtime + delay - first) - period * $floor(($realtime + delay - first) / period);
    if (!test_mode)
      return 0.0;
    if (phase < EDGE_MARGIN)
      return EDGE_MARGIN - phase;
    if (phase > period - EDGE_MARGIN)
      return period - phase + EDGE_MARGIN;
    return 0.0;
  endfunction

  task automatic core_pulse(real length);
    core_resets++;
    rst_core_n = 1'b0;
    #(length);
    #(clear_of_edges(core_delay, tc, CORE_FIRST));
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_pulse(real length);
    cfg_resets++;
    rst_cfg_n = 1'b0;
    #(length);
    #(clear_of_edges(0.0, tf, CFG_FIRST));
    rst_cfg_n = 1'b1;
  endtask

  // Four clk_core edges or 10 ns
  function automatic real cfg_reset_length();
    return (4 * tc + 0.2 > 10.0 ? 4 * tc + 0.2 : 10.0) + random_real(0.0, tf);
  endfunction

  function automatic real short_core_reset(int periods);
    return 10.0 + random_real(0.0, periods * tc);
  endfunction

  // HOST
  // A register port reset ends the open request, which the core may still
  // carry out once.

  bit  cfg_reset_seen = 1'b0;
  real hang_ns;

  always @(negedge rst_cfg_n)
    cfg_reset_seen = 1'b1;

  task automatic host_access(input bit we, input logic [5:0] addr, output int id);
    realtime raised;
    bit      acked = 1'b0;
    @(posedge clk_cfg);
    while (rst_cfg_n !== 1'b1)
      @(posedge clk_cfg);
    #0.5;
    next_id++;
    id = next_id;
    requests[id] = '{we: we, addr: addr, data: {16'(random_int(0, 65535)), 16'(id)}, state: OPEN, runs: 0, epoch: 0,
                     read: 'x, early: 1'b0, done_epoch: 0, raised: $realtime};
    cfg_reset_seen = 1'b0;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = we ? requests[id].data : 32'hDEAD_BEEF;
    wire_id = id;
    raised = $realtime;

    // Wait for cfg_ack
    forever begin
      @(posedge clk_cfg);
      if (cfg_reset_seen || rst_cfg_n !== 1'b1) begin
        aborts++;
        if (requests[id].state == OPEN)
          requests[id].state = ABORTED;
        break;
      end
      if (cfg_ack === 1'b1) begin
        acked = 1'b1;
        break;
      end
      if ($realtime - (raised > reset_quiet_time ? raised : reset_quiet_time) > hang_ns) begin
        fail($sformatf("request %0d hangs: no cfg_ack %0.1f ns after it was raised", id, $realtime - raised));
        requests[id].state = ABORTED;
        break;
      end
    end

    // Completion
    if (acked) begin
      if (requests[id].state != DONE)
        fail($sformatf("cfg_ack for request %0d, which the register port did not complete", id));
      else if (!we && cfg_rdata !== requests[id].read)
        fail($sformatf("read %0d of CODE%0d returns %h, the core read %h", id, addr, cfg_rdata, requests[id].read));
    end
    #0.5;
    cfg_req = 1'b0;
    wire_id = 0;
    while (cfg_ack === 1'b1)
      @(posedge clk_cfg);
  endtask

  // MARK RECOVERY
  // A release of the mark's set within +mark_window of a clearing edge, on
  // either side, is forced to settle at a random value up to +mark_resolve
  // ns later. The default of 0.8 clk_cfg periods is far beyond a real
  // flop's, so that both synchronizers of the mark sample it unsettled.

  int      mark_events = 0;
`ifndef SMG_NO_RESET_MARK
  realtime cfg_edge_time = -1.0e9;
  realtime mark_rise_time = -1.0e9;
  bit      clear_at_edge = 1'b0;
  bit      mark_forced = 1'b0;
  int      mark_turn = 0;               // a newer set cancels a pending settle

  task automatic mark_settle();
    int  turn = ++mark_turn;
    bit  value;
    real delay;
    mark_state = xorshift(mark_state);
    value = mark_state[7];
    delay = mark_resolve * real'(mark_state % 1000) / 1000.0;
    mark_events++;
    force u_cfg_bridge.reset_mark = 1'b1;
    mark_forced = 1'b1;
    fork
      begin
        #(delay);
        if (turn == mark_turn) begin
          force u_cfg_bridge.reset_mark = value;
          release u_cfg_bridge.reset_mark;
          mark_forced = 1'b0;
        end
      end
    join_none
  endtask

  always @(posedge clk_cfg) begin
    if (mark_window > 0.0 && u_cfg_bridge.clear_mark === 1'b1 && mark_pin_n === 1'b1
        && $realtime - mark_rise_time < mark_window)
      mark_settle();
    clear_at_edge = u_cfg_bridge.clear_mark === 1'b1;
    cfg_edge_time = $realtime;
  end

  always @(posedge mark_pin_n) begin
    mark_rise_time = $realtime;
    if (mark_window > 0.0 && clear_at_edge && $realtime - cfg_edge_time < mark_window)
      mark_settle();
  end

  // A new set wins over a settle still pending.
  always @(negedge mark_pin_n) begin
    mark_turn++;
    if (mark_forced) begin
      force u_cfg_bridge.reset_mark = 1'b1;
      release u_cfg_bridge.reset_mark;
      mark_forced = 1'b0;
    end
  end
`endif

  // SYNCHRONIZER EVENTS

  function automatic int meta_events();
`ifdef SMG_NO_RESET_MARK
    return u_cfg_bridge.u_ack_sync.meta_events + u_cfg_bridge.u_core_flag_sync.meta_events
           + u_regs.u_req_sync.meta_events;
`else
    return u_cfg_bridge.u_ack_sync.meta_events + u_cfg_bridge.u_flag_sync.meta_events
           + u_regs.u_req_sync.meta_events + u_regs.u_mark_sync.meta_events;
`endif
  endfunction

  // ISSUE CASE
  // A write that completed early on its execution from before the reset is
  // lost, so CODE5 must read back 0.

  task automatic test_issue();
    int  n = trials_wanted > 0 ? trials_wanted : 200;
    real span = 5 * tf + 4 * tc;
    real length = reset_ns > 0.0 ? reset_ns : (1.25 * tc > 10.0 ? 1.25 * tc : 10.0);
    for (int i = 0; i < n; i++) begin
      int          write_id;
      int          read_id;
      logic [31:0] expected;
      real         offset = span * i / n;
      fork
        host_access(1'b1, 6'h05, write_id);
        begin
          @(posedge cfg_req);
          #(offset);
          core_pulse(length);
        end
      join
      host_access(1'b0, 6'h05, read_id);
      expected = requests[write_id].state == DONE && !requests[write_id].early && requests[write_id].done_epoch == core_epoch
                 ? requests[write_id].data : 32'd0;
      if (requests[read_id].state == DONE && cfg_rdata !== expected)
        fail($sformatf("CODE5 reads back %h after write %0d of %h met a core reset %0.2f ns after the raise, expected %h",
                       cfg_rdata, write_id, requests[write_id].data, offset, expected));
      settle();
      trial_end($sformatf("core reset %0.2f ns after the raise of write %0d", offset, write_id));
    end
    $display("issue: %0d offsets up to %0.1f ns, core reset %0.2f ns long", n, span, length);
  endtask

`ifndef SMG_NO_RESET_MARK
  // SECOND CORE RESET

  task automatic test_double();
    int  n = trials_wanted > 0 ? trials_wanted : 200;
    real span = 4 * tf + 3 * tc;
    for (int i = 0; i < n; i++) begin
      int  id;
      real delay = span * i / n;
      real phase = random_real(0.0, 2 * tf + 2 * tc);
      fork
        host_access(random_int(0, 2) != 0, 6'(random_int(0, 15)), id);
        begin
          @(posedge cfg_req);
          #(phase);
          core_pulse(short_core_reset(3));
          @(negedge u_regs.mark_sync);
          #(delay);
          core_pulse(short_core_reset(2));
        end
      join
      settle();
      trial_end($sformatf("first reset %0.2f ns after the raise, second %0.2f ns after the core read the mark clear", phase,
                          delay));
    end
  endtask

  // CORE RESET AFTER A REGISTER PORT RESET

  task automatic test_cfg_core();
    int n = trials_wanted > 0 ? trials_wanted : 200;
    real span = 6 * tf + 2 * tc;
    for (int i = 0; i < n; i++) begin
      int  first_id;
      int  next;
      int  back;
      bit  through = i % 2 == 1;
      bit  released = 1'b0;
      real delay = span * i / n;
      real offset = random_real(0.0, 3 * tf + 3 * tc);
      fork
        begin
          if (through)
            host_access(1'b1, 6'(random_int(0, 15)), first_id);
          wait (released);
          host_access(1'b1, 6'(i % 16), next);
          host_access(1'b0, 6'(i % 16), back);
        end
        begin
          if (through) begin
            @(posedge cfg_req);
            #(offset);
          end
          cfg_pulse(cfg_reset_length());
          released = 1'b1;
          #(delay);
          core_pulse(short_core_reset(2));
        end
      join
      settle();
      trial_end($sformatf("core reset %0.2f ns after rst_cfg_n rises%s", delay,
                          through ? $sformatf(", register port reset %0.2f ns after a raise", offset) : ""));
    end
  endtask

  // CLEAR RELEASE

  realtime cfg_edge_seen = 0.0;

  always @(posedge clk_cfg)
    cfg_edge_seen = $realtime;

  task automatic test_clear_release();
    int n = trials_wanted > 0 ? trials_wanted : 300;
    for (int i = 0; i < n; i++) begin
      int  id;
      real offset = -1.0 + 2.0 * (i % 200) / 200.0 + 0.0001;
      real wait_ns;
      fork
        host_access(random_int(0, 2) != 0, 6'(random_int(0, 15)), id);
        begin
          @(posedge cfg_req);
          #(random_real(0.0, 2 * tf));
          rst_core_n = 1'b0;
          core_resets++;
          repeat (5)
            @(posedge clk_cfg);
          do begin
            @(posedge clk_cfg);
            #0.01;
          end while (u_cfg_bridge.clear_mark !== 1'b1);
          // The mark's set releases mark_delay after the pin.
          wait_ns = cfg_edge_seen + tf + offset - mark_delay - $realtime;
          while (wait_ns < 0.0)
            wait_ns += 3 * tf;
          #(wait_ns);
          #(clear_of_edges(core_delay, tc, CORE_FIRST));
          rst_core_n = 1'b1;
          if (i % 3 == 1) begin
            #(random_real(0.0, 5 * tf));
            core_pulse(short_core_reset(1));
          end else if (i % 3 == 2) begin
            @(negedge reset_mark);
            #(random_real(0.0, 3 * tf));
            core_pulse(short_core_reset(1));
          end
        end
      join
      settle();
      trial_end($sformatf("mark released %0.2f ns from a clearing edge, variant %0d", offset, i % 3));
    end
  endtask
`endif

  // OVERLAP

  task automatic test_overlap();
    int n = trials_wanted > 0 ? trials_wanted : 300;
    for (int i = 0; i < n; i++) begin
      int  id;
      int  next;
      int  back;
      real cfg_length = cfg_reset_length();
      real core_length = short_core_reset(3);
      real gap = random_real(-(6 * tf + 6 * tc), 6 * tf + 6 * tc);
      fork
        host_access(random_int(0, 2) != 0, 6'(random_int(0, 15)), id);
        begin
          @(posedge cfg_req);
          #(random_real(0.0, 2 * tf + 3 * tc));
          fork
            begin
              if (gap < 0.0)
                #(-gap);
              cfg_pulse(cfg_length);
            end
            begin
              if (gap > 0.0)
                #(gap);
              core_pulse(core_length);
            end
          join
        end
      join
      host_access(1'b1, 6'(i % 16), next);
      host_access(1'b0, 6'(i % 16), back);
      settle();
      trial_end($sformatf("core reset %0.2f ns after the register port reset", gap));
    end
  endtask

  // STRESS

  task automatic test_stress();
    int  n = trials_wanted > 0 ? trials_wanted : 400;
    real unit = (tc + tf) / 2.0;
    bit  host_done = 1'b0;
    fork
      begin
        for (int i = 0; i < n; i++) begin
          int id;
          host_access(random_int(0, 2) != 0, 6'(random_int(0, 15)), id);
          trial_end($sformatf("request %0d", id));
          if (random_int(0, 1) == 1)
            #(random_real(0.0, 3 * tf));
        end
        host_done = 1'b1;
      end
      while (!host_done) begin
        int kind;
        #(random_real(4 * unit, 120 * unit));
        kind = random_int(0, 9);
        if (kind < 6) begin
          core_pulse(short_core_reset(8));
          if (random_int(0, 1) == 1) begin
            #(random_real(0.0, 6 * tf + 3 * tc));
            core_pulse(short_core_reset(2));
          end
        end else if (kind < 9) begin
          cfg_pulse(cfg_reset_length());
        end
      end
    join
    settle();
  endtask

  // WATCHDOG

  initial begin
    #1;
    forever begin
      #(2000 * (tc + tf));
      if (running && $realtime - last_trial_time > 2000 * (tc + tf)) begin
        fail($sformatf("%s hangs: no trial ended in %0.1f us", test_name, ($realtime - last_trial_time) / 1000.0));
        finish_run();
      end
    end
  end

  // RUN

  function automatic void finish_run();
    string mode = "functional";
    if (test_mode)
      mode = "test";
    $display("%s: tc %0.3f ns, tf %0.3f ns, %s mode, mark delay %0.1f ns, core delay %0.1f ns, seed %0d", test_name, tc, tf,
             mode, mark_delay, core_delay, seed);
    $display("crossing delays: request %0.2f ns, hold registers %0.2f ns, mark %0.2f ns, acknowledge %0.2f ns, read data %0.2f ns",
             req_delay, hold_delay, mark_core_delay, ack_delay, rdata_delay);
    $display("%0d completions, %0d early, %0d requests carried out again, %0d aborted, %0d core resets, %0d register port resets",
             completions, early_completions, repeats, aborts, core_resets, cfg_resets);
    $display("COUNTS trials %0d bad %0d executions %0d writes %0d reads %0d repeats %0d early %0d meta %0d mark %0d errors %0d",
             trials, bad_trials, executions, writes, reads, repeats, early_completions, meta_events(), mark_events, errors);
    if (errors == 0 && trials == 0)
      $error("%s ran no trial", test_name);
    if (errors == 0 && trials > 0)
      $display("HANDSHAKE PASS");
    else
      $display("HANDSHAKE FAIL");
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "issue";
    void'($value$plusargs("tc=%f", tc));
    void'($value$plusargs("tf=%f", tf));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials_wanted));
    void'($value$plusargs("mark_delay=%f", mark_delay));
    void'($value$plusargs("core_delay=%f", core_delay));
    void'($value$plusargs("cross_delay=%f", cross_delay));
    void'($value$plusargs("mark_window=%f", mark_window));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    if (!$value$plusargs("mark_resolve=%f", mark_resolve))
      mark_resolve = 0.8 * tf;
    test_mode = $test$plusargs("test_mode");
    stimulus_state ^= 32'(seed) * 32'h0100_0193;
    mark_state ^= 32'(seed) * 32'h0001_0003;
    if (stimulus_state == 0)
      stimulus_state = 1;
    if (mark_state == 0)
      mark_state = 1;
    req_delay = cross_delay * random_int(0, 1);
    hold_delay = cross_delay * random_int(0, 1);
    mark_core_delay = cross_delay * random_int(0, 1);
    ack_delay = cross_delay * random_int(0, 1);
    rdata_delay = cross_delay * random_int(0, 1);
    core_high = high_part(tc);
    core_low = tc - core_high;
    cfg_high = high_part(tf);
    cfg_low = tf - cfg_high;
    hang_ns = 30 * (tc + tf);

    // Power-up
    #(5 * tc + 5 * tf);
    #(clear_of_edges(0.0, tf, CFG_FIRST));
    rst_cfg_n = 1'b1;
    #(2 * tf);
    #(clear_of_edges(core_delay, tc, CORE_FIRST));
    rst_core_n = 1'b1;
    #(10 * tf + 10 * tc);
    running = 1'b1;
    last_trial_time = $realtime;

    case (test_name)
      "issue":         test_issue();
`ifndef SMG_NO_RESET_MARK
      "double":        test_double();
      "cfg_core":      test_cfg_core();
      "clear_release": test_clear_release();
`endif
      "overlap":       test_overlap();
      "stress":        test_stress();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
