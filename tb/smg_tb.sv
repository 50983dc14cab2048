module smg_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import smg_model_pkg::*;

  // PORTS

  logic        clk_core = '0;
  logic        clk_cfg = '0;
  logic        rst_core_n = '0;
  logic        rst_cfg_n = '0;
  logic        est_valid = '0;
  logic [19:0] est_data = '0;
  logic        est_last = '0;
  wire         est_ready;
  logic        cfg_req = '0;
  logic        cfg_we = '0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        rd_en = '0;
  logic [9:0]  rd_addr = '0;
  logic        rd_release = '0;
  wire  [31:0] rd_data;
  wire         rd_set_ready;
  wire  [4:0]  rd_set_codes;
  logic        scan_en = '0;
  logic        test_mode = '0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  smg dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_last     (est_last),
    .est_ready    (est_ready),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_release   (rd_release),
    .rd_data      (rd_data),
    .rd_set_ready (rd_set_ready),
    .rd_set_codes (rd_set_codes),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CONSTANTS

  localparam logic [5:0] ADDR_CONFIG = 6'h10;
  localparam logic [5:0] ADDR_COMMIT = 6'h11;
  localparam logic [5:0] ADDR_STATUS = 6'h12;
  localparam logic [31:0] CONFIG_MASK = 32'h000F_071F;

  localparam int ERROR_LIMIT   = 20;
  localparam int HOST_TIMEOUT  = 400;   // clk_cfg cycles
  localparam int SET_TIMEOUT   = 20000; // clk_core cycles
  localparam int THROUGHPUT_LIMIT = 4600;

  localparam int READ_BLOCKS = 0;       // blocks 0 to 2 in address order
  localparam int READ_ALL    = 1;       // all 1024 addresses
  localparam int READ_SHUFFLE = 2;      // blocks 0 to 2 and some of block 3, random order

  // RUN CONTROL

  string       test_name;
  int          errors = 0;
  bit          run_finished = 1'b0;
  bit          checks_armed = 1'b0;
  int          figure_cycles = 0;
  bit          figure_valid = 1'b0;
  real         period_ns = 0.0;
  real         watchdog_us = 0.0;

  `define CHECK(cond, msg) \
    if (!(cond)) begin \
      errors++; \
      $error msg; \
    end

  function automatic void finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (figure_valid)
      $display("FIGURE cycles_per_set %0d", figure_cycles);
    $display("%s: %0d error(s) at %0.1f us", test_name, errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // RANDOM NUMBERS
  // Own generators keep the stimulus the same in every simulator. Content
  // and timing draw from separate streams so that the data of a run does
  // not depend on the design's timing.

  int unsigned content_state = 32'h2545_F491;
  int unsigned timing_state  = 32'h9E37_79B9;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned content_rand();
    content_state = xorshift(content_state);
    return content_state;
  endfunction

  function automatic int unsigned timing_rand();
    timing_state = xorshift(timing_state);
    return timing_state;
  endfunction

  function automatic int content_range(int low, int high);
    return low + int'(content_rand() % (high - low + 1));
  endfunction

  function automatic int timing_range(int low, int high);
    return low + int'(timing_rand() % (high - low + 1));
  endfunction

  function automatic bit timing_chance(int percent);
    return (timing_rand() % 100) < percent;
  endfunction

  // CLOCKS
  // Edges of clk_core fall on multiples of 0.5 ps and edges of clk_cfg on
  // 0.2 ps past them, so the two clocks never share a time step.

  real core_high_ns = 0.0;
  real core_low_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.207;
    core_high_ns = $floor(period_ns * 1000.0 + 0.5) / 2000.0;
    core_low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    clk_core = 1'b0;
    #(core_low_ns);
    forever begin
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    clk_cfg = 1'b0;
    #3.7002;
    forever begin
      clk_cfg = 1'b1;
      #12.5;
      clk_cfg = 1'b0;
      #12.5;
    end
  end

  // TEST MODE PINS
  // test_mode is driven from MAIN, because one run holds it high from before
  // the first reset.

  initial begin
    scan_en   = 1'b0;
    scan_in   = 8'h00;
  end

  // BENCH STATE
  // Loop bounds are variables, not parameters, so that the simulator does
  // not unroll these loops at every call site.

  int          code_slots = 16;
  int          set_taps   = 32;

  // Core side

  typedef struct {
    logic [19:0] data;
    bit          last;
  } tap_item_t;

  typedef struct {
    bit          read;
    logic [9:0]  addr;
    bit          release_set;
  } port_cmd_t;

  int          slot = 0;                  // clk_core edge that the current slot drives
  logic        obs_est_ready = '0;
  logic        obs_set_ready = '0;
  logic [4:0]  obs_set_codes = '0;
  logic [31:0] obs_rd_data = '0;

  tap_item_t   source_q[$];
  tap_item_t   source_item;
  bit          source_holding = 1'b0;
  int          source_gap_pct = 0;

  int          est_index = 0;
  bit          est_discarding = 1'b0;
  logic [19:0] est_taps [32];
  smg_config_t est_cfg;
  int          copy_slot = 0;
  int          set_end_slot = 0;
  bit          build_wait = 1'b0;
  int          taps_transferred = 0;
  int          first_taps = 0;
  int          sets_accepted = 0;
  int          sets_discarded = 0;
  int          build_ends = 0;
  int          accepted_counts[$];

  smg_set_t    expected_q[$];
  smg_set_t    held_set;
  bit          held = 1'b0;
  bit          prev_ready = 1'b0;
  int          release_slot = 0;
  logic [4:0]  released_codes = '0;
  int          sets_released = 0;
  int          sets_published = 0;
  int          stray_releases = 0;
  int          aborts = 0;
  int          rise_slots[$];
  smg_unheld_t unheld = new();
  int          reset_age = 0;           // clk_core edges seen with rst_core_n high since its fall
  bit          access_read = 1'b0;      // command sampled at the last edge
  bit          access_release = 1'b0;
  bit          access_held = 1'b0;
  logic [31:0] seen_word [1024];      // last data read of each address of the held set

  bit          pipe_valid     [8];
  bit          pipe_no_set    [8];
  bit          pipe_alt_valid [8];
  logic [31:0] pipe_word      [8];
  logic [31:0] pipe_alt       [8];
  logic [9:0]  pipe_addr      [8];
  int          pipe_slot      [8];

  port_cmd_t   cmd_q[$];
  bit          engine_auto = 1'b0;
  int          read_mode = 0;
  int          read_gap_pct = 0;
  int          release_min = 0;
  int          release_max = 0;
  bit          release_with_last = 1'b0;
  logic [9:0]  auto_list[$];
  int          auto_pos = 0;
  int          auto_delay = 0;

  // Register side

  logic        obs_cfg_ack = '0;
  logic [31:0] obs_cfg_rdata = '0;
  bit          prev_cfg_ack = 1'b0;
  logic [31:0] rdata_ref = '0;
  bit          host_busy = 1'b0;
  bit          host_open = 1'b0;
  bit          host_we = 1'b0;
  int          longest_access = 0;        // clk_core cycles, longest request since cleared

  logic [31:0] pending_code [16];
  logic [31:0] pending_config = '0;
  smg_config_t committed_cfg;
  bit          committed_valid = 1'b0;
  bit          commit_rejected = 1'b0;
  bit          config_may_be_valid = 1'b0;
  bit          commit_open = 1'b0;
  smg_config_t inflight_cfg;

  int          core_fall_edges = 0;
  int          core_rise_edges = 0;
  bit          window_armed = 1'b0;
  bit          edge_blocked = 1'b0;

  event        core_slot_done;
  event        cfg_slot_done;
  event        host_raised;

  // REGISTER MODEL

  function automatic smg_config_t pending_as_config();
    return config_from_regs(pending_code, pending_config);
  endfunction

  function automatic bit count_valid(int count);
    return count >= 1 && count <= 16;
  endfunction

  function automatic void clear_register_model();
    for (int k = 0; k < 16; k++)
      pending_code[k] = '0;
    pending_config      = '0;
    committed_valid     = 1'b0;
    commit_rejected     = 1'b0;
    config_may_be_valid = 1'b0;
  endfunction

  // Carried out before cfg_ack rose, so the model follows at the acknowledge
  function automatic void register_effect(bit we, logic [5:0] addr, logic [31:0] wdata);
    if (!we)
      return;
    if (addr < 6'h10)
      pending_code[addr[3:0]] = wdata;
    else if (addr == ADDR_CONFIG)
      pending_config = wdata & CONFIG_MASK;
    else if (addr == ADDR_COMMIT) begin
      if (count_valid(int'(pending_config[4:0]))) begin
        committed_cfg   = pending_as_config();
        committed_valid = 1'b1;
        commit_rejected = 1'b0;
      end else
        commit_rejected = 1'b1;
    end
  endfunction

  function automatic logic [31:0] register_value(logic [5:0] addr);
    if (addr < 6'h10)
      return pending_code[addr[3:0]];
    if (addr == ADDR_CONFIG)
      return pending_config;
    return '0;
  endfunction

  // CORE RESET OF THE MODELS

  function automatic void core_reset_models();
    if (held || prev_ready)
      aborts++;
    est_index      = 0;
    est_discarding = 1'b0;
    copy_slot      = -1;
    set_end_slot   = -10;
    build_wait     = 1'b0;
    sets_accepted  = 0;
    sets_discarded = 0;
    expected_q.delete();
    held         = 1'b0;
    prev_ready   = 1'b0;
    release_slot = -10;
    access_read    = 1'b0;
    access_release = 1'b0;
    access_held    = 1'b0;
    unheld.core_reset();
    for (int i = 0; i < 8; i++) begin
      pipe_valid[i]     = 1'b0;
      pipe_alt_valid[i] = 1'b0;
    end
    cmd_q.delete();
    auto_list.delete();
    clear_register_model();
  endfunction

  // ESTIMATE STREAM

  function automatic smg_taps_t taps_of_set();
    smg_taps_t taps;
    for (int t = 0; t < set_taps; t++) begin
      taps.re[t / 16][t % 16] = int'($signed(est_taps[t][19:10]));
      taps.im[t / 16][t % 16] = int'($signed(est_taps[t][9:0]));
    end
    return taps;
  endfunction

  // The set copies the configuration at the edge after its first tap. A
  // commit still open then is only unambiguous when no configuration was
  // valid before it, because then only that commit can have opened est_ready.
  function automatic void take_config();
    if (commit_open) begin
      if (!committed_valid)
        est_cfg = inflight_cfg;
      else begin
        est_cfg = committed_cfg;
        `CHECK(0, ("bench: commit open at the configuration copy of the set started at edge %0d", slot - 1))
      end
    end else begin
      est_cfg = committed_cfg;
      `CHECK(committed_valid, ("first tap at edge %0d taken with no valid configuration", slot - 1))
    end
  endfunction

  function automatic void accept_tap(tap_item_t item);
    taps_transferred++;
    if (est_discarding) begin
      if (item.last)
        est_discarding = 1'b0;
      return;
    end
    if (est_index == 0) begin
      first_taps++;
      copy_slot = slot + 1;
    end
    est_taps[est_index] = item.data;
    est_index++;
    if (item.last) begin
      if (est_index == 32) begin
        expected_q.push_back(compute_set(taps_of_set(), est_cfg));
        accepted_counts.push_back(est_cfg.count);
        sets_accepted++;
        set_end_slot = slot;
        build_wait   = 1'b1;
      end else
        sets_discarded++;
      est_index = 0;
    end else if (est_index == 32) begin
      sets_discarded++;
      est_discarding = 1'b1;
      est_index      = 0;
    end
  endfunction

  function automatic void est_slot();
    `CHECK(!$isunknown(obs_est_ready), ("est_ready unknown at edge %0d", slot))
    if (!config_may_be_valid)
      `CHECK(obs_est_ready !== 1'b1, ("est_ready high at edge %0d with no valid configuration committed", slot))
    if (set_end_slot == slot - 1)
      `CHECK(obs_est_ready !== 1'b1, ("est_ready high at edge %0d, the cycle after a 32nd tap", slot))
    if (build_wait && obs_est_ready === 1'b1) begin
      build_wait = 1'b0;
      build_ends++;
    end
    if (copy_slot == slot)
      take_config();

    if (!source_holding && source_q.size() != 0 && !timing_chance(source_gap_pct)) begin
      source_item    = source_q.pop_front();
      source_holding = 1'b1;
    end
    if (source_holding) begin
      est_valid = 1'b1;
      est_data  = source_item.data;
      est_last  = source_item.last;
    end else begin
      est_valid = 1'b0;
      est_data  = timing_rand() % (1 << 20);
      est_last  = timing_rand() % 2;
    end
    if (source_holding && obs_est_ready === 1'b1) begin
      source_holding = 1'b0;
      accept_tap(source_item);
    end
  endfunction

  // READ ENGINE

  function automatic void build_read_list();
    logic [9:0] addr;
    int         pick;
    auto_list.delete();
    if (read_mode == READ_ALL) begin
      for (int a = 0; a < 1024; a++)
        auto_list.push_back(10'(a));
    end else begin
      for (int a = 0; a < 768; a++)
        auto_list.push_back(10'(a));
      if (read_mode == READ_SHUFFLE) begin
        for (int i = 0; i < 16; i++)
          auto_list.push_back(10'(768 + timing_range(0, 255)));
        for (int i = auto_list.size() - 1; i > 0; i--) begin
          pick = timing_range(0, i);
          addr = auto_list[i];
          auto_list[i] = auto_list[pick];
          auto_list[pick] = addr;
        end
      end
    end
    auto_pos   = 0;
    auto_delay = -1;
  endfunction

  function automatic port_cmd_t auto_command();
    port_cmd_t cmd;
    cmd = '{read: 1'b0, addr: 10'(timing_rand()), release_set: 1'b0};
    if (auto_pos < auto_list.size()) begin
      if (timing_chance(read_gap_pct))
        return cmd;
      cmd.read = 1'b1;
      cmd.addr = auto_list[auto_pos];
      auto_pos++;
      if (auto_pos == auto_list.size()) begin
        auto_delay = timing_range(release_min, release_max);
        if (release_with_last && auto_delay == 0)
          cmd.release_set = 1'b1;
        else if (auto_delay == 0)
          auto_delay = 1;
      end
    end else if (auto_delay > 1)
      auto_delay--;
    else
      cmd.release_set = 1'b1;
    return cmd;
  endfunction

  function automatic void engine_slot();
    int          index;
    int          next;
    logic [31:0] expected;
    bit          match;
    bit          rose;
    port_cmd_t   cmd;

    // Read data
    index    = slot % 8;
    expected = pipe_valid[index] ? pipe_word[index] : 32'h0;
    match    = rd_data_matches(obs_rd_data, expected, index);
    if (pipe_valid[index])
      `CHECK(match, ("rd_data %h at edge %0d, expected %h for the read of %h at edge %0d",
                     obs_rd_data, slot, expected, pipe_addr[index], pipe_slot[index]))
    else
      `CHECK(match, ("rd_data %h at edge %0d with no read four cycles earlier", obs_rd_data, slot))
    if (pipe_valid[index] && !pipe_no_set[index])
      seen_word[pipe_addr[index]] = obs_rd_data;
    pipe_valid[index]     = 1'b0;
    pipe_alt_valid[index] = 1'b0;

    // Set ready and code count
    `CHECK(!$isunknown(obs_set_ready) && !$isunknown(obs_set_codes),
           ("rd_set_ready or rd_set_codes unknown at edge %0d", slot))
    if (obs_set_ready !== 1'b1)
      `CHECK(obs_set_codes === 5'd0, ("rd_set_codes %0d with rd_set_ready low at edge %0d", obs_set_codes, slot))
    if (release_slot == slot - 1)
      `CHECK(obs_set_ready === 1'b1 && obs_set_codes === released_codes,
             ("rd_set_ready or rd_set_codes changed before edge T+1 of the release at edge %0d", release_slot))
    if (release_slot == slot - 2)
      `CHECK(obs_set_ready === 1'b0, ("rd_set_ready not sampled low at edge T+2 of the release at edge %0d", release_slot))
    if (prev_ready && obs_set_ready !== 1'b1 && release_slot != slot - 2) begin
      `CHECK(0, ("rd_set_ready fell at edge %0d without a release or a core reset", slot))
      held = 1'b0;
    end
    rose = !prev_ready && obs_set_ready === 1'b1;
    if (rose) begin
      sets_published++;
      rise_slots.push_back(slot);
      if (expected_q.size() == 0) begin
        `CHECK(0, ("a set was published at edge %0d with none expected", slot))
      end else begin
        held_set = expected_q.pop_front();
        held     = 1'b1;
        `CHECK(obs_set_codes === 5'(held_set.count),
               ("rd_set_codes %0d at the rise at edge %0d, expected %0d", obs_set_codes, slot, held_set.count))
        // A read sampled at the edge where rd_set_ready rose may see either state
        next = (slot + 3) % 8;
        if (pipe_valid[next] && pipe_no_set[next]) begin
          pipe_alt_valid[next] = 1'b1;
          pipe_alt[next]       = read_word(held_set, pipe_addr[next]);
        end
        // A release sampled at that edge gives the new set back
        if (access_release && !access_held) begin
          release_slot   = slot - 1;
          released_codes = 5'(held_set.count);
          held           = 1'b0;
          sets_released++;
          stray_releases--;
        end
        if (engine_auto)
          build_read_list();
      end
    end else if (held)
      `CHECK(obs_set_codes === 5'(held_set.count), ("rd_set_codes changed at edge %0d while a set is held", slot))
    prev_ready = obs_set_ready === 1'b1;

    // The last edge's command against unheld_access, with a rise of
    // rd_set_ready at that edge counted as a set held. The core leaves reset
    // at the third edge after rst_core_n rises, or the first in test mode,
    // where the synchronizer is bypassed.
    if (reset_age >= (test_mode ? 1 : 3))
      unheld.sample(access_read, access_release, access_held || rose);

    // This slot's command
    cmd = '{read: 1'b0, addr: 10'(timing_rand()), release_set: 1'b0};
    if (cmd_q.size() != 0)
      cmd = cmd_q.pop_front();
    else if (engine_auto && held)
      cmd = auto_command();
    rd_en      = cmd.read;
    rd_addr    = cmd.addr;
    rd_release = cmd.release_set;
    if (cmd.read) begin
      next = (slot + 4) % 8;
      pipe_valid[next]     = 1'b1;
      pipe_no_set[next]    = !held;
      pipe_alt_valid[next] = 1'b0;
      pipe_addr[next]      = cmd.addr;
      pipe_slot[next]      = slot;
      pipe_word[next]      = held ? read_word(held_set, cmd.addr) : 32'h0;
    end
    access_read    = cmd.read;
    access_release = cmd.release_set;
    access_held    = held;
    if (cmd.release_set) begin
      if (held) begin
        release_slot   = slot;
        released_codes = 5'(held_set.count);
        held           = 1'b0;
        sets_released++;
      end else
        stray_releases++;
    end
  endfunction

  function automatic bit rd_data_matches(logic [31:0] seen, logic [31:0] expected, int index);
    if (seen === expected)
      return 1'b1;
    return pipe_alt_valid[index] && seen === pipe_alt[index];
  endfunction

  // CORE SLOT
  // Outputs seen here are those the downstream samples at the coming edge,
  // and inputs driven here are sampled by the block at that edge.

  function automatic void core_slot();
    slot++;
    obs_est_ready = est_ready;
    obs_set_ready = rd_set_ready;
    obs_set_codes = rd_set_codes;
    obs_rd_data   = rd_data;
    if (!checks_armed)
      return;
    // scan_out is not checked: the layout stitches the chains onto it, so in
    // functional mode it shows the last flop of each chain.
    if (rst_core_n !== 1'b1)
      `CHECK(obs_est_ready === 1'b0 && obs_set_ready === 1'b0 && obs_set_codes === 5'd0 && obs_rd_data === 32'h0,
             ("core outputs not low in core reset at edge %0d", slot))
    est_slot();
    engine_slot();
  endfunction

  always @(negedge clk_core) begin
    core_slot();
    if (errors >= ERROR_LIMIT)
      finish_run();
    -> core_slot_done;
  end

  // REGISTER PORT SLOT

  always @(negedge rst_core_n)
    core_fall_edges = 0;

  always @(negedge rst_core_n)
    reset_age = 0;

  always @(posedge clk_core)
    if (rst_core_n !== 1'b1)
      reset_age = 0;
    else if (reset_age < 1000)
      reset_age++;

  // A request that the core carried out just before a core reset may
  // complete within the first two clk_cfg edges after the fall, so the
  // block on cfg_ack is checked from the third edge until the second edge
  // after the rise.
  always @(posedge clk_cfg) begin
    if (rst_core_n === 1'b0) begin
      core_fall_edges++;
      core_rise_edges = 0;
      if (core_fall_edges >= 3)
        window_armed = 1'b1;
      edge_blocked = core_fall_edges >= 3;
    end else begin
      if (core_rise_edges < 1000)
        core_rise_edges++;
      edge_blocked = window_armed && core_rise_edges < 2;
      if (core_rise_edges >= 2)
        window_armed = 1'b0;
    end
  end

  function automatic void cfg_slot();
    obs_cfg_ack   = cfg_ack;
    obs_cfg_rdata = cfg_rdata;
    if (!checks_armed)
      return;
    if (rst_cfg_n !== 1'b1) begin
      `CHECK(obs_cfg_ack === 1'b0 && obs_cfg_rdata === 32'h0, ("cfg_ack or cfg_rdata not low in register port reset"))
      prev_cfg_ack = 1'b0;
      rdata_ref    = '0;
      return;
    end
    `CHECK(!$isunknown(obs_cfg_ack) && !$isunknown(obs_cfg_rdata), ("cfg_ack or cfg_rdata unknown"))
    if (obs_cfg_ack === 1'b1 && !prev_cfg_ack) begin
      `CHECK(cfg_req === 1'b1, ("cfg_ack rose with no request open"))
      `CHECK(!edge_blocked, ("cfg_ack rose at clk_cfg edge %0d after the fall of rst_core_n (%0d after its rise)",
                             core_fall_edges, core_rise_edges))
      if (host_open && !host_we)
        rdata_ref = obs_cfg_rdata;
      else
        `CHECK(obs_cfg_rdata === rdata_ref, ("cfg_rdata changed from %h to %h on a write", rdata_ref, obs_cfg_rdata))
    end else
      `CHECK(obs_cfg_rdata === rdata_ref, ("cfg_rdata changed from %h to %h with no read completing", rdata_ref, obs_cfg_rdata))
    if (obs_cfg_ack !== 1'b1 && prev_cfg_ack)
      `CHECK(cfg_req === 1'b0, ("cfg_ack fell while cfg_req was high"))
    prev_cfg_ack = obs_cfg_ack === 1'b1;
  endfunction

  always @(negedge clk_cfg) begin
    cfg_slot();
    -> cfg_slot_done;
  end

  // HOST
  // Returns done = 0 when a register port reset ends the request.

  task automatic cfg_access(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    int start_slot;
    done  = 1'b0;
    rdata = '0;
    start_slot = slot;
    `CHECK(!host_busy, ("bench: two register requests at once"))
    host_busy = 1'b1;
    @(cfg_slot_done);
    while (rst_cfg_n !== 1'b1)
      @(cfg_slot_done);

    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    host_open = 1'b1;
    host_we   = we;
    if (we && addr == ADDR_COMMIT) begin
      commit_open  = 1'b1;
      inflight_cfg = pending_as_config();
      if (count_valid(int'(pending_config[4:0])))
        config_may_be_valid = 1'b1;
    end
    if (!we && addr == ADDR_STATUS)
      unheld.open_read();
    -> host_raised;

    waited = 0;
    forever begin
      @(cfg_slot_done);
      if (rst_cfg_n !== 1'b1) begin
        cfg_req     = 1'b0;
        host_open   = 1'b0;
        host_busy   = 1'b0;
        commit_open = 1'b0;
        return;
      end
      if (obs_cfg_ack === 1'b1)
        break;
      waited++;
      if (waited > HOST_TIMEOUT) begin
        `CHECK(0, ("register request to %h hangs", addr))
        finish_run();
      end
    end

    rdata = obs_cfg_rdata;
    if (!we && addr == ADDR_STATUS)
      `CHECK(unheld.read_matches(rdata), ("STATUS unheld_access %b, expected %s", rdata[STATUS_UNHELD_ACCESS],
                                          unheld.read_values == 2'b10 ? "1" : "0"))
    register_effect(we, addr, wdata);
    commit_open = 1'b0;
    cfg_req   = 1'b0;
    cfg_we    = timing_rand() % 2;
    cfg_addr  = timing_rand() % 64;
    cfg_wdata = timing_rand();

    waited = 0;
    forever begin
      @(cfg_slot_done);
      if (rst_cfg_n !== 1'b1 || obs_cfg_ack !== 1'b1)
        break;
      waited++;
      if (waited > HOST_TIMEOUT) begin
        `CHECK(0, ("cfg_ack stays high after cfg_req fell"))
        finish_run();
      end
    end
    host_open = 1'b0;
    host_busy = 1'b0;
    done      = 1'b1;
    if (slot - start_slot > longest_access)
      longest_access = slot - start_slot;
  endtask

  task automatic cfg_write(logic [5:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    bit          done;
    cfg_access(1'b1, addr, wdata, rdata, done);
    `CHECK(done, ("write to %h did not complete", addr))
  endtask

  task automatic cfg_read(logic [5:0] addr, output logic [31:0] rdata);
    bit done;
    cfg_access(1'b0, addr, 32'h0, rdata, done);
    `CHECK(done, ("read of %h did not complete", addr))
  endtask

  task automatic cfg_read_expect(logic [5:0] addr, logic [31:0] expected);
    logic [31:0] rdata;
    cfg_read(addr, rdata);
    `CHECK(rdata === expected, ("register %h reads %h, expected %h", addr, rdata, expected))
  endtask

  task automatic check_status(bit quiescent);
    logic [31:0] value;
    bit          held_before;
    held_before = obs_set_ready === 1'b1;
    cfg_read(ADDR_STATUS, value);
    `CHECK(value[0] === committed_valid, ("STATUS config_valid %b, expected %b", value[0], committed_valid))
    `CHECK(value[1] === commit_rejected, ("STATUS commit_rejected %b, expected %b", value[1], commit_rejected))
    if (quiescent) begin
      `CHECK(value[2] === 1'b0, ("STATUS busy set with no set in progress"))
      if (held_before == (obs_set_ready === 1'b1))
        `CHECK(value[3] === held_before, ("STATUS set_held %b, rd_set_ready %b", value[3], held_before))
      `CHECK(value[15:8] === 8'(sets_accepted), ("STATUS sets_done %0d, expected %0d", value[15:8], sets_accepted % 256))
      `CHECK(value[23:16] === 8'(sets_discarded),
             ("STATUS sets_discarded %0d, expected %0d", value[23:16], sets_discarded % 256))
    end
  endtask

  // CONFIGURATION TASKS

  task automatic write_pending(smg_config_t cfg);
    logic [31:0] word;
    for (int k = 0; k < code_slots; k++)
      if (pending_code[k] !== cfg.code[k])
        cfg_write(6'(k), cfg.code[k]);
    word = config_word(cfg.count, cfg.resp_shift, cfg.out_shift);
    if (pending_config !== word)
      cfg_write(ADDR_CONFIG, word);
  endtask

  task automatic commit();
    cfg_write(ADDR_COMMIT, content_rand());
  endtask

  task automatic configure(smg_config_t cfg);
    write_pending(cfg);
    commit();
  endtask

  function automatic smg_config_t random_config(int count, int resp_shift, int out_shift);
    smg_config_t cfg;
    for (int k = 0; k < code_slots; k++)
      cfg.code[k] = content_rand();
    cfg.count      = count;
    cfg.resp_shift = resp_shift;
    cfg.out_shift  = out_shift;
    return cfg;
  endfunction

  function automatic smg_taps_t random_taps();
    smg_taps_t taps;
    for (int t = 0; t < set_taps; t++) begin
      taps.re[t / 16][t % 16] = content_range(-512, 511);
      taps.im[t / 16][t % 16] = content_range(-512, 511);
    end
    return taps;
  endfunction

  function automatic smg_taps_t zero_taps();
    smg_taps_t taps;
    for (int t = 0; t < set_taps; t++) begin
      taps.re[t / 16][t % 16] = 0;
      taps.im[t / 16][t % 16] = 0;
    end
    return taps;
  endfunction

  function automatic void push_tap(logic [19:0] data, bit last);
    tap_item_t item;
    item.data = data;
    item.last = last;
    source_q.push_back(item);
  endfunction

  // Taps 0 to n-1 of the set, with est_last on the tap given (-1 for none)
  function automatic void push_taps(smg_taps_t taps, int count, int last_tap);
    for (int t = 0; t < count; t++)
      push_tap(tap_word(taps.re[(t / 16) % 2][t % 16], taps.im[(t / 16) % 2][t % 16]), t == last_tap);
  endfunction

  function automatic void push_set(smg_taps_t taps);
    push_taps(taps, 32, 31);
  endfunction

  function automatic void push_command(bit read, logic [9:0] addr, bit release_set);
    port_cmd_t cmd;
    cmd.read        = read;
    cmd.addr        = read ? addr : 10'(timing_rand());
    cmd.release_set = release_set;
    cmd_q.push_back(cmd);
  endfunction

  function automatic void set_engine(bit auto_mode, int mode, int gap_pct, int rel_min, int rel_max, bit with_last);
    engine_auto       = auto_mode;
    read_mode         = mode;
    read_gap_pct      = gap_pct;
    release_min       = rel_min;
    release_max       = rel_max;
    release_with_last = with_last;
  endfunction

  // WAITS

  task automatic core_cycles(int count);
    repeat (count) @(core_slot_done);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(cfg_slot_done);
  endtask

  task automatic wait_released(int count);
    int waited = 0;
    while (sets_released < count) begin
      @(core_slot_done);
      waited++;
      if (waited > SET_TIMEOUT) begin
        `CHECK(0, ("timeout waiting for set %0d to be read and released (%0d released)", count, sets_released))
        finish_run();
      end
    end
  endtask

  task automatic wait_published(int count);
    int waited = 0;
    while (sets_published < count) begin
      @(core_slot_done);
      waited++;
      if (waited > SET_TIMEOUT) begin
        `CHECK(0, ("timeout waiting for set %0d to be published", count))
        finish_run();
      end
    end
  endtask

  task automatic wait_first_taps(int count);
    int waited = 0;
    while (first_taps < count) begin
      @(core_slot_done);
      waited++;
      if (waited > SET_TIMEOUT) begin
        `CHECK(0, ("timeout waiting for first tap number %0d", count))
        finish_run();
      end
    end
  endtask

  task automatic wait_build_ends(int count);
    int waited = 0;
    while (build_ends < count) begin
      @(core_slot_done);
      waited++;
      if (waited > SET_TIMEOUT) begin
        `CHECK(0, ("timeout waiting for est_ready after set %0d", count))
        finish_run();
      end
    end
  endtask

  task automatic wait_source_idle();
    int waited = 0;
    while (source_q.size() != 0 || source_holding) begin
      @(core_slot_done);
      waited++;
      if (waited > SET_TIMEOUT) begin
        `CHECK(0, ("timeout waiting for the estimate source (%0d taps left)", source_q.size()))
        finish_run();
      end
    end
  endtask

  // Pushes a set and waits until all its taps are taken, so that a
  // following commit cannot meet its configuration copy.
  task automatic send_set(smg_taps_t taps);
    push_set(taps);
    wait_source_idle();
    core_cycles(10);
  endtask

  // Checks that no set is published after the expected ones
  task automatic settle();
    core_cycles(300);
    `CHECK(expected_q.size() == 0, ("%0d expected set(s) never published", expected_q.size()))
    `CHECK(!held, ("bench: a set is still held at the end"))
  endtask

  // RESETS

  task automatic core_reset_assert();
    @(posedge clk_core);
    #1.3;
    rst_core_n = 1'b0;
    core_reset_models();
    #0.01;
    `CHECK(est_ready === 1'b0 && rd_set_ready === 1'b0 && rd_set_codes === 5'd0 && rd_data === 32'h0,
           ("core outputs not low at the core reset assertion"))
  endtask

  task automatic core_reset_release();
    @(core_slot_done);
    #0.7;
    rst_core_n = 1'b1;
  endtask

  // Core reset once the reader is well into a held set, which must count as an abort
  task automatic core_reset_during_readout();
    int aborts_before;
    while (!(held && auto_pos >= 100))
      @(core_slot_done);
    aborts_before = aborts;
    core_reset_assert();
    `CHECK(aborts == aborts_before + 1, ("bench: the held set was not aborted"))
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    core_cycles(cycles);
    core_reset_release();
  endtask

  // In test mode the core reset follows its pin, so a pulse between two edges
  // clears every register with reset and lets no edge pass while it is low.
  task automatic core_reset_short_pulse();
    `CHECK(test_mode === 1'b1, ("bench: a core reset shorter than a cycle outside test mode"))
    core_reset_assert();
    #(period_ns / 3.0);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_assert();
    rst_cfg_n = 1'b0;
    cfg_req   = 1'b0;
    #0.01;
    `CHECK(cfg_ack === 1'b0 && cfg_rdata === 32'h0, ("cfg_ack or cfg_rdata not low at the register port reset assertion"))
    rdata_ref    = '0;
    prev_cfg_ack = 1'b0;
  endtask

  // Gate-level runs fill uninitialised bench variables at random
  function automatic void clear_bench_arrays();
    smg_config_t zero_cfg;
    for (int k = 0; k < code_slots; k++)
      zero_cfg.code[k] = '0;
    zero_cfg.count      = 0;
    zero_cfg.resp_shift = 0;
    zero_cfg.out_shift  = 0;
    est_cfg       = zero_cfg;
    committed_cfg = zero_cfg;
    inflight_cfg  = zero_cfg;
    for (int t = 0; t < set_taps; t++)
      est_taps[t] = '0;
    for (int a = 0; a < 1024; a++)
      seen_word[a] = '0;
    for (int i = 0; i < 8; i++) begin
      pipe_no_set[i] = 1'b0;
      pipe_word[i]   = '0;
      pipe_alt[i]    = '0;
      pipe_addr[i]   = '0;
      pipe_slot[i]   = 0;
    end
  endfunction

  task automatic start();
    clear_bench_arrays();
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    est_valid  = 1'b0;
    est_data   = '0;
    est_last   = 1'b0;
    rd_en      = 1'b0;
    rd_addr    = '0;
    rd_release = 1'b0;
    cfg_req    = 1'b0;
    cfg_we     = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    #1.3;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    core_reset_models();
    repeat (2) @(negedge clk_cfg);
    checks_armed = 1'b1;
    core_cycles(6);
    rst_cfg_n = 1'b1;
    core_reset_release();
    core_cycles(8);
  endtask

  // RUNS

  task automatic test_workload();
    smg_config_t cfg;
    int          sets;
    int          interval;
    sets = 5;
    cfg  = random_config(16, 3, 7);
    configure(cfg);
    set_engine(1'b1, READ_BLOCKS, 0, 0, 0, 1'b1);
    source_gap_pct = 0;
    for (int i = 0; i < sets; i++)
      push_set(random_taps());
    wait_released(sets);
    settle();

    figure_cycles = 0;
    for (int i = 1; i < rise_slots.size(); i++) begin
      interval = rise_slots[i] - rise_slots[i - 1];
      $display("set %0d published %0d cycles after set %0d", i, interval, i - 1);
      if (interval > figure_cycles)
        figure_cycles = interval;
    end
    figure_valid = rise_slots.size() >= 3;
    `CHECK(figure_valid, ("too few sets published to measure the interval"))
    `CHECK(figure_cycles <= THROUGHPUT_LIMIT, ("%0d cycles a set, above the limit of %0d", figure_cycles, THROUGHPUT_LIMIT))
    check_status(1'b1);
  endtask

  task automatic test_code_counts();
    int counts [3] = '{1, 5, 16};
    int resp   [3] = '{5, 2, 3};
    int out    [3] = '{3, 9, 7};
    set_engine(1'b1, READ_ALL, 0, 0, 3, 1'b0);
    source_gap_pct = 0;
    for (int i = 0; i < 3; i++) begin
      configure(random_config(counts[i], resp[i], out[i]));
      core_cycles(10);
      send_set(random_taps());
    end
    // Busy in the Gram phase of the K = 16 set
    wait_build_ends(3);
    core_cycles(200);
    begin
      logic [31:0] value;
      cfg_read(ADDR_STATUS, value);
      `CHECK(value[2] === 1'b1, ("STATUS busy clear during the Gram phase of a set"))
    end
    wait_released(3);
    settle();
    check_status(1'b1);
  endtask

  task automatic test_stalls();
    int sets;
    sets = 6;
    set_engine(1'b1, READ_SHUFFLE, 40, 0, 300, 1'b1);
    for (int i = 0; i < sets; i++) begin
      source_gap_pct = content_range(10, 60);
      if (i == 0 || content_range(0, 99) < 60) begin
        configure(random_config(content_range(1, 16), content_range(0, 7), content_range(0, 15)));
        core_cycles(10);
      end
      send_set(random_taps());
    end
    wait_released(sets);
    settle();
    check_status(1'b1);
  endtask

  // Commit loop for the phase run
  bit loop_run = 1'b0;
  bit loop_pause = 1'b0;
  bit loop_idle = 1'b0;
  int commits_in_taps = 0;
  int commits_in_build = 0;
  int commits_in_gram = 0;
  int commits_in_readout = 0;
  int commit_slots[$];
  event loop_resume;

  // Phases of the sets in flight when a commit completes
  function automatic void note_commit_phase();
    commit_slots.push_back(slot);
    if (est_index > 0)
      commits_in_taps++;
    if (build_wait)
      commits_in_build++;
    if (build_ends > sets_published)
      commits_in_gram++;
    if (held)
      commits_in_readout++;
  endfunction

  // A commit follows every second register access, writing a code and CONFIG
  // in turn. Three accesses take more than 60 cycles at the faster clk_core,
  // which would let a publication pass with no commit in the 60 cycles before it.
  task automatic commit_loop();
    bit code_turn = 1'b1;
    while (loop_run) begin
      if (loop_pause) begin
        loop_idle = 1'b1;
        @(loop_resume);
        continue;
      end
      loop_idle = 1'b0;
      commit();
      note_commit_phase();
      if (loop_pause)
        continue;
      if (code_turn)
        cfg_write(6'(content_range(0, 15)), content_rand());
      else
        cfg_write(ADDR_CONFIG, config_word(content_range(4, 16), content_range(0, 7), content_range(4, 12)));
      code_turn = !code_turn;
    end
    loop_idle = 1'b1;
  endtask

  task automatic pause_loop();
    loop_pause = 1'b1;
    while (!loop_idle)
      @(cfg_slot_done);
    core_cycles(10);
  endtask

  // Cycles from a set's first tap to the start of a commit that must complete
  // during its taps. A write as long as the longest seen then sits midway
  // between the set's configuration copy and its 32nd tap, so the lead
  // follows the clock ratio.
  function automatic int commit_lead();
    return longest_access < set_taps - 3 ? (set_taps - 1 - longest_access) / 2 : 1;
  endfunction

  task automatic test_commit_phases();
    smg_config_t cfg_x;
    smg_config_t cfg_y;
    int          first;
    int          lead;
    int          start_slot;
    int          accepted_before;
    int          drain_commits;
    set_engine(1'b1, READ_BLOCKS, 10, 100, 250, 1'b0);
    source_gap_pct = 0;

    // Sets A and B back to back, B's codes committed during A's taps
    cfg_x = random_config(16, 3, 7);
    cfg_y = random_config(6, 2, 8);
    configure(cfg_x);
    longest_access = 0;
    write_pending(cfg_y);
    core_cycles(10);
    first = first_taps;
    push_set(random_taps());
    push_set(random_taps());
    wait_first_taps(first + 1);
    lead = commit_lead();
    $display("register writes to Y took up to %0d cycles, so the commit starts %0d cycles after the first tap of A",
             longest_access, lead);
    core_cycles(lead);
    start_slot = slot;
    commit();
    note_commit_phase();
    $display("commit of Y took %0d cycles and completed at tap %0d of A", slot - start_slot, est_index);
    `CHECK(first_taps == first + 1 && est_index > 0 && est_index < 32,
           ("bench: commit of Y did not complete during the taps of A (tap %0d)", est_index))
    wait_first_taps(first + 2);
    `CHECK(accepted_counts.size() >= 1 && accepted_counts[accepted_counts.size() - 1] == 16,
           ("set A did not take configuration X"))
    core_cycles(10);
    wait_released(2);
    `CHECK(accepted_counts.size() == 2 && accepted_counts[1] == 6, ("set B did not take configuration Y"))

    // Sets C to E with commits running through every phase
    loop_run   = 1'b1;
    loop_pause = 1'b1;
    loop_idle  = 1'b1;
    fork
      commit_loop();
    join_none
    accepted_before = build_ends;
    for (int i = 0; i < 3; i++) begin
      pause_loop();
      first = first_taps;
      push_set(random_taps());
      wait_first_taps(first + 1);
      core_cycles(commit_lead());
      loop_pause = 1'b0;
      -> loop_resume;
      wait_build_ends(accepted_before + i + 1);
    end
    wait_published(5);
    wait_released(4);
    core_cycles(200);
    loop_run = 1'b0;
    while (!loop_idle)
      @(cfg_slot_done);
    wait_released(5);
    drain_commits = 0;
    foreach (commit_slots[i])
      foreach (rise_slots[j])
        if (rise_slots[j] > commit_slots[i] && rise_slots[j] <= commit_slots[i] + 60)
          drain_commits++;
    $display("%0d commits: %0d during taps, %0d during a build, %0d during a Gram phase, %0d within 60 cycles before a publication, %0d during a read-out",
             commit_slots.size(), commits_in_taps, commits_in_build, commits_in_gram, drain_commits, commits_in_readout);
    `CHECK(commits_in_taps > 0 && commits_in_build > 0 && commits_in_gram > 0 && drain_commits > 0 && commits_in_readout > 0,
           ("bench: the commits did not reach every phase of a set"))
    settle();
  endtask

  task automatic test_full_scale();
    smg_config_t cfg;
    smg_taps_t   taps;
    smg_set_t    set;
    logic [31:0] word;
    int          first_sets;
    set_engine(1'b0, READ_ALL, 0, 0, 0, 1'b0);
    source_gap_pct = 0;

    // Codes +1, +j, -1, -j and every tap at -512 - 512j
    cfg = random_config(4, 0, 0);
    cfg.code[0] = 32'h0000_0000;
    cfg.code[1] = 32'h5555_5555;
    cfg.code[2] = 32'hAAAA_AAAA;
    cfg.code[3] = 32'hFFFF_FFFF;
    taps = zero_taps();
    for (int t = 0; t < set_taps; t++) begin
      taps.re[t / 16][t % 16] = -512;
      taps.im[t / 16][t % 16] = -512;
    end
    set = compute_set(taps, cfg);
    `CHECK(set.resp_re[0][0][15] == -511 && set.resp_im[0][0][15] == -511 && set.resp_re[2][1][15] == 511,
           ("model: responses do not saturate at -511 and +511"))
    `CHECK(set.word[10'h000] == {16'sd32767, 16'sd0}, ("model: diagonal %h", set.word[10'h000]))
    `CHECK(set.word[10'h001] == {16'sd0, 16'sd32767}, ("model: lag 0 (0,1) %h", set.word[10'h001]))
    `CHECK(set.word[10'h010] == {16'sd0, -16'sd32767}, ("model: mirrored lag 0 (1,0) %h", set.word[10'h010]))
    `CHECK(set.word[10'h002] == {-16'sd32767, 16'sd0}, ("model: lag 0 (0,2) %h", set.word[10'h002]))

    configure(cfg);
    core_cycles(10);
    first_sets = sets_published;
    send_set(taps);

    // Second set with random taps and codes, still saturating
    cfg = random_config(7, 0, 9);
    taps = random_taps();
    for (int w = 0; w < 16; w += 3)
      taps.re[1][w] = -512;
    configure(cfg);
    core_cycles(10);
    send_set(taps);

    // Directed reads of the first set, then every entry of both
    wait_published(first_sets + 1);
    core_cycles(2);
    for (int r = 0; r < 4; r++)
      push_command(1'b1, 10'(r * 17), 1'b0);
    push_command(1'b1, 10'h010, 1'b0);
    push_command(1'b1, 10'h210, 1'b0);
    for (int i = 0; i < 8; i++)
      push_command(1'b0, 10'h0, 1'b0);
    while (cmd_q.size() != 0)
      @(core_slot_done);
    core_cycles(1);
    for (int r = 0; r < 4; r++) begin
      word = seen_word[r * 17];
      `CHECK(word_re(word) > 0 && word_im(word) == 0, ("lag 0 diagonal (%0d,%0d) reads %h, not positive real", r, r, word))
    end
    `CHECK(seen_word[10'h010] === {16'sd0, -16'sd32767}, ("mirrored saturated lag 0 (1,0) reads %h", seen_word[10'h010]))
    set_engine(1'b1, READ_ALL, 0, 0, 2, 1'b0);
    build_read_list();
    wait_released(2);
    settle();
  endtask

  task automatic test_late_tap();
    smg_config_t cfg;
    smg_taps_t   taps;
    smg_set_t    set;
    set_engine(1'b1, READ_ALL, 0, 0, 2, 1'b0);
    source_gap_pct = 0;
    cfg = random_config(1, 0, 0);
    cfg.code[0] = 32'h0;
    configure(cfg);
    core_cycles(10);
    for (int a = 0; a < 2; a++) begin
      taps = zero_taps();
      taps.re[a][15] = 1;
      set = compute_set(taps, cfg);
      `CHECK(set.lag0_re[0][0] == 16 && set.lag0_im[0][0] == 0 && set.edge_re[0][0] == 15 && set.edge_im[0][0] == 0,
             ("model: late tap gives L0 %0d and E %0d", set.lag0_re[0][0], set.edge_re[0][0]))
      `CHECK(set.word[10'h000] == 32'h0010_0000 && set.word[10'h200] == 32'h000F_0000 && set.word[10'h100] == 32'h0,
             ("model: late tap words %h %h %h", set.word[10'h000], set.word[10'h200], set.word[10'h100]))
      send_set(taps);
    end
    wait_released(2);
    settle();
  endtask

  task automatic test_all_entries();
    smg_config_t cfg;
    smg_taps_t   taps;
    smg_set_t    set;
    int          first;
    first = sets_released;
    set_engine(1'b1, READ_ALL, 0, 0, 2, 1'b0);
    source_gap_pct = 0;
    cfg = random_config(16, 0, 0);
    cfg.code[0] = 32'h0000_0000;
    cfg.code[1] = 32'h0000_0002;
    taps = zero_taps();
    taps.re[0][0]  = 1;
    taps.re[0][15] = 1;
    set = compute_set(taps, cfg);
    `CHECK(set.lag1_re[0][1] == 13 && set.lag1_re[1][0] == 15 && set.word[10'h101] == 32'h000D_0000
           && set.word[10'h110] == 32'h000F_0000,
           ("model: lag 1 (0,1) %0d and (1,0) %0d", set.lag1_re[0][1], set.lag1_re[1][0]))
    configure(cfg);
    core_cycles(10);
    send_set(taps);
    cfg.resp_shift = 3;
    cfg.out_shift  = 7;
    configure(cfg);
    core_cycles(10);
    send_set(random_taps());
    wait_released(first + 2);
    settle();
  endtask

  // Address of an entry inside the code count, in blocks 0 to 2
  function automatic logic [9:0] inside_addr(int count);
    return {2'(timing_range(0, 2)), 4'(timing_range(0, count - 1)), 4'(timing_range(0, count - 1))};
  endfunction

  task automatic release_then_reads(int reads, int count);
    for (int i = 0; i < reads; i++)
      push_command(1'b1, inside_addr(count), i == 0);
  endtask

  task automatic test_release();
    smg_config_t cfg;
    int          sets;
    int          stalled;
    int          rel;
    logic [31:0] value;
    set_engine(1'b0, READ_BLOCKS, 0, 0, 0, 1'b0);
    source_gap_pct = 0;
    cfg = random_config(4, 3, 6);
    configure(cfg);
    core_cycles(10);

    // Release and reads with no set held
    for (int i = 0; i < 6; i++)
      push_command(i % 2 == 0, 10'(timing_range(0, 1023)), 1'b1);
    core_cycles(10);

    // Five sets back to back, none released: both buffers fill and the block stalls
    sets = 5;
    for (int i = 0; i < sets; i++)
      push_set(random_taps());
    wait_published(1);
    core_cycles(2000);
    stalled = source_q.size();
    core_cycles(500);
    `CHECK(stalled > 0 && source_q.size() == stalled, ("bench: the estimate stream did not stall with both buffers full"))
    `CHECK(sets_published == 1, ("%0d sets published with the first still held", sets_published))
    cfg_read(ADDR_STATUS, value);
    `CHECK(value[15:8] === 8'd2 && value[3] === 1'b1, ("STATUS %h with one set held and one waiting", value))

    // Reads, then a release together with a read, then reads every cycle until the rise
    for (int i = 0; i < 20; i++)
      push_command(1'b1, inside_addr(4), 1'b0);
    release_then_reads(12, 4);
    wait_published(2);
    rel = release_slot;
    $display("set 2 published %0d cycles after the release of set 1", rise_slots[1] - rel);
    while (cmd_q.size() != 0)
      @(core_slot_done);

    // Read all of set 2, then release it on two successive cycles with set 3 waiting
    for (int a = 0; a < 768; a++)
      push_command(1'b1, 10'(a), 1'b0);
    while (cmd_q.size() != 0)
      @(core_slot_done);
    core_cycles(1200);
    push_command(1'b0, 10'h0, 1'b1);
    push_command(1'b0, 10'h0, 1'b1);
    for (int i = 0; i < 10; i++)
      push_command(1'b1, inside_addr(4), 1'b0);
    wait_published(3);
    `CHECK(stray_releases >= 1, ("bench: the second release found a set held"))

    // The rest in automatic mode with slow release
    set_engine(1'b1, READ_SHUFFLE, 20, 50, 400, 1'b1);
    build_read_list();
    wait_released(sets);
    core_cycles(20);

    // Stray releases, then one more set must still come through
    for (int i = 0; i < 8; i++)
      push_command(1'b0, 10'h0, 1'b1);
    core_cycles(20);
    send_set(random_taps());
    wait_released(sets + 1);
    settle();
    check_status(1'b1);
  endtask

  task automatic post_reset_accesses(int cycles);
    for (int i = 0; i < cycles; i++)
      push_command(1'b1, 10'(timing_range(0, 1023)), 1'b1);
  endtask

  task automatic test_core_reset();
    smg_config_t cfg;
    int          first;
    set_engine(1'b1, READ_BLOCKS, 0, 0, 2, 1'b0);
    source_gap_pct = 0;

    // During taps
    cfg = random_config(16, 3, 7);
    configure(cfg);
    core_cycles(10);
    push_set(random_taps());
    while (taps_transferred < 10)
      @(core_slot_done);
    core_reset_assert();
    core_cycles(5);
    core_reset_release();
    post_reset_accesses(6);
    `CHECK(source_holding, ("bench: the estimate source is not holding a tap through the reset"))
    cfg_cycles(4);
    check_status(1'b1);
    commit();
    check_status(1'b1);
    cfg_write(ADDR_CONFIG, config_word(17, 0, 0));
    commit();
    check_status(1'b1);
    `CHECK(commit_rejected && !committed_valid, ("bench: commits with count 0 and 17 not seen as rejected"))
    cfg = random_config(5, 2, 8);
    configure(cfg);
    wait_source_idle();
    core_cycles(10);
    `CHECK(sets_discarded == 1, ("bench: the rest of the interrupted set was not discarded"))
    check_status(1'b1);
    send_set(random_taps());
    wait_released(1);

    // During the Gram phase
    cfg = random_config(16, 3, 7);
    configure(cfg);
    core_cycles(10);
    send_set(random_taps());
    wait_build_ends(build_ends + 1);
    core_cycles(400);
    core_reset_assert();
    core_cycles(4);
    core_reset_release();
    post_reset_accesses(4);
    core_cycles(10);
    check_status(1'b1);
    configure(random_config(3, 4, 6));
    core_cycles(10);
    send_set(random_taps());
    wait_released(2);

    // During a read-out
    cfg = random_config(4, 3, 8);
    configure(cfg);
    core_cycles(10);
    set_engine(1'b1, READ_BLOCKS, 50, 0, 2, 1'b0);
    send_set(random_taps());
    wait_published(3);
    core_reset_during_readout();
    core_cycles(3);
    first = first_taps;
    push_set(random_taps());
    core_reset_release();
    post_reset_accesses(6);
    core_cycles(20);
    set_engine(1'b1, READ_BLOCKS, 0, 0, 2, 1'b0);
    configure(random_config(6, 3, 7));
    wait_first_taps(first + 1);
    wait_source_idle();
    core_cycles(10);
    send_set(random_taps());
    wait_released(sets_released + 2);
    settle();
    check_status(1'b1);
  endtask

  // Core reset at a given clk_core cycle after a register request is raised
  int ref_ack_cycles = 0;
  int reads_prior = 0;
  int reads_reset = 0;
  int writes_kept = 0;
  int writes_lost = 0;
  int resets_with_ack = 0;

  task automatic reset_during_access(bit we, int offset, int hold_cfg_cycles);
    logic [31:0] prior;
    logic [31:0] value;
    logic [31:0] rdata;
    bit          done;
    prior = 32'h5A00_0000 | (content_rand() & 32'h00FF_FFFF);
    value = ~prior;
    if (we)
      cfg_write(6'h05, prior);
    else
      cfg_write(6'h03, prior);
    fork
      begin
        if (we)
          cfg_access(1'b1, 6'h05, value, rdata, done);
        else
          cfg_access(1'b0, 6'h03, 32'h0, rdata, done);
        `CHECK(done, ("register request did not complete after the core reset"))
      end
      begin
        @(host_raised);
        core_cycles(offset);
        core_reset_assert();
        if (cfg_ack === 1'b1)
          resets_with_ack++;
        cfg_cycles(hold_cfg_cycles);
        core_reset_release();
      end
    join
    if (we) begin
      cfg_read(6'h05, rdata);
      `CHECK(rdata === value || rdata === 32'h0,
             ("CODE5 reads %h after a write of %h met a core reset %0d cycles after the request", rdata, value, offset))
      pending_code[5] = rdata;
      if (rdata === value)
        writes_kept++;
      else
        writes_lost++;
    end else begin
      `CHECK(rdata === prior || rdata === 32'h0,
             ("CODE3 read returned %h (prior %h) with a core reset %0d cycles after the request", rdata, prior, offset))
      if (rdata === prior)
        reads_prior++;
      else
        reads_reset++;
    end
    cfg_read_expect(6'h04, 32'h0);
    cfg_read_expect(6'h06, 32'h0);
  endtask

  // A write whose cfg_ack rises within the first two clk_cfg edges after the
  // fall of rst_core_n completes with the access made before the reset,
  // which the reset clears, so the register reads 0 afterwards. A later
  // completion means the write was carried out after the reset.
  int          short_resets_early = 0;
  int          short_resets_late = 0;
  realtime     ack_rise_time = 0.0;

  always @(posedge cfg_ack)
    ack_rise_time = $realtime;

  task automatic short_reset_after_write(int offset, int phase);
    logic [31:0] value;
    logic [31:0] rdata;
    bit          done;
    realtime     fall_time;
    int          edges;
    value = 32'hA500_0001 | (content_rand() & 32'h00FF_FFF0);
    cfg_write(6'h05, 32'h0);
    fall_time = 0.0;
    fork
      begin
        cfg_access(1'b1, 6'h05, value, rdata, done);
        `CHECK(done, ("write to CODE5 did not complete after a short core reset"))
      end
      begin
        // Asserted at one of five points of a clk_core cycle and held for
        // 1.05 cycles, so it spans one rising edge
        @(host_raised);
        core_cycles(offset);
        @(posedge clk_core);
        #(1.3 + (period_ns - 2.6) * phase / 4.0);
        rst_core_n = 1'b0;
        core_reset_models();
        fall_time = $realtime;
        #0.01;
        `CHECK(est_ready === 1'b0 && rd_set_ready === 1'b0 && rd_set_codes === 5'd0 && rd_data === 32'h0,
               ("core outputs not low at the core reset assertion"))
        #(period_ns * 1.05 - 0.01);
        rst_core_n = 1'b1;
      end
    join
    // clk_cfg rises at 3.7002 ns plus whole periods of 25 ns
    edges = int'($floor((ack_rise_time - 3.7002) / 25.0)) - int'($floor((fall_time - 3.7002) / 25.0));
    cfg_read(6'h05, rdata);
    if (edges <= 2) begin
      `CHECK(rdata === 32'h0, ("CODE5 reads %h after a write of %h that completed at clk_cfg edge %0d after a core reset, expected 0",
                               rdata, value, edges))
      short_resets_early++;
    end else begin
      `CHECK(rdata === value, ("CODE5 reads %h after a write of %h that completed at clk_cfg edge %0d after a core reset, expected the write",
                               rdata, value, edges))
      short_resets_late++;
    end
    pending_code[5] = rdata;
  endtask

  task automatic test_core_reset_cfg();
    int          start_slot;
    logic [31:0] rdata;
    set_engine(1'b1, READ_BLOCKS, 0, 0, 2, 1'b0);

    // Reference request time
    start_slot = slot;
    cfg_write(6'h07, 32'h1234_5678);
    ref_ack_cycles = slot - start_slot;
    $display("a register write takes %0d clk_core cycles", ref_ack_cycles);

    for (int offset = 0; offset <= ref_ack_cycles + 4; offset++) begin
      reset_during_access(1'b0, offset, 3 + offset % 3);
      reset_during_access(1'b1, offset, 3 + offset % 3);
    end
    $display("reads: %0d returned the value before the reset, %0d the reset value", reads_prior, reads_reset);
    $display("writes: %0d kept, %0d cleared by the reset; %0d resets met cfg_ack high", writes_kept, writes_lost, resets_with_ack);
    `CHECK(reads_prior > 0 && reads_reset > 0 && writes_kept > 0 && resets_with_ack > 0,
           ("bench: the resets did not meet every step of a request"))

    // A request in the first clk_cfg cycle after the reset ends
    for (int i = 0; i < 3; i++) begin
      core_reset_assert();
      cfg_cycles(3 + i);
      rst_core_n = 1'b1;
      cfg_write(6'h09, 32'hC0DE_0000 + i);
      cfg_read_expect(6'h09, 32'hC0DE_0000 + i);
    end

    // Core resets of just over one cycle around a write
    for (int offset = 0; offset <= ref_ack_cycles + 4; offset++)
      for (int phase = 0; phase <= 4; phase++)
        short_reset_after_write(offset, phase);
    $display("writes met by a short core reset: %0d completed within two clk_cfg edges, %0d later", short_resets_early,
             short_resets_late);
    `CHECK(short_resets_early > 0 && short_resets_late > 0, ("bench: the short core resets did not meet both outcomes of a write"))

    // The block still works
    configure(random_config(3, 3, 7));
    core_cycles(10);
    send_set(random_taps());
    wait_released(1);
    settle();
    cfg_read(ADDR_STATUS, rdata);
    `CHECK(rdata[0] === 1'b1, ("STATUS config_valid clear after the commit"))
  endtask

  int cfg_writes_done = 0;
  int cfg_writes_absent = 0;

  task automatic cfg_reset_during_write(int offset, int reg_index);
    logic [31:0] prior;
    logic [31:0] value;
    logic [31:0] rdata;
    bit          done;
    prior = pending_code[reg_index];
    value = ~prior;
    fork
      cfg_access(1'b1, 6'(reg_index), value, rdata, done);
      begin
        @(host_raised);
        core_cycles(offset);
        @(posedge clk_core);
        #1.3;
        cfg_reset_assert();
        cfg_cycles(3);
        @(cfg_slot_done);
        #0.3;
        rst_cfg_n = 1'b1;
      end
    join
    // The first request after the reset
    cfg_read(6'(reg_index), rdata);
    `CHECK(rdata === prior || rdata === value,
           ("CODE%0d reads %h after a write of %h (prior %h) met a register port reset %0d cycles in",
            reg_index, rdata, value, prior, offset))
    pending_code[reg_index] = rdata;
    if (rdata === value)
      cfg_writes_done++;
    else
      cfg_writes_absent++;
    cfg_read_expect(6'((reg_index + 1) % 16), pending_code[(reg_index + 1) % 16]);
    cfg_read_expect(6'((reg_index + 15) % 16), pending_code[(reg_index + 15) % 16]);
  endtask

  task automatic test_cfg_reset();
    smg_config_t cfg;
    int          start_slot;
    set_engine(1'b1, READ_BLOCKS, 0, 0, 2, 1'b0);
    source_gap_pct = 0;
    cfg = random_config(16, 3, 7);
    configure(cfg);
    core_cycles(10);
    push_set(random_taps());
    push_set(random_taps());
    start_slot = slot;
    cfg_write(6'h0A, pending_code[10]);
    ref_ack_cycles = slot - start_slot;
    for (int offset = 0; offset <= ref_ack_cycles + 2; offset += 2)
      cfg_reset_during_write(offset, offset % 16);
    $display("writes met by a register port reset: %0d carried out, %0d absent", cfg_writes_done, cfg_writes_absent);
    `CHECK(cfg_writes_done > 0 && cfg_writes_absent > 0, ("bench: the register port resets did not meet both sides of a write"))
    `CHECK(sets_released < 2, ("bench: the sets finished before the register port resets"))
    wait_released(2);
    settle();
    check_status(1'b1);
  endtask

  task automatic test_est_last();
    smg_config_t cfg_a;
    smg_config_t cfg_b;
    smg_taps_t   taps;
    logic [31:0] value;
    set_engine(1'b1, READ_BLOCKS, 0, 0, 2, 1'b0);
    source_gap_pct = 0;

    // Register map
    cfg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    cfg_read_expect(ADDR_CONFIG, CONFIG_MASK);
    for (int k = 0; k < code_slots; k++)
      cfg_write(6'(k), content_rand());
    for (int k = 0; k < code_slots; k++)
      cfg_read_expect(6'(k), pending_code[k]);
    cfg_write(6'h13, 32'hFFFF_FFFF);
    cfg_write(6'h3F, 32'hFFFF_FFFF);
    cfg_read_expect(6'h13, 32'h0);
    cfg_read_expect(6'h3F, 32'h0);
    cfg_read_expect(ADDR_COMMIT, 32'h0);

    cfg_a = random_config(4, 3, 7);
    configure(cfg_a);
    core_cycles(10);
    check_status(1'b1);

    // est_last on tap 9, then a good set
    taps = random_taps();
    push_taps(taps, 10, 9);
    send_set(random_taps());
    wait_released(1);

    // 32 taps without est_last, then a whole set that is dropped with them, then a good set
    push_taps(random_taps(), 32, -1);
    push_set(random_taps());
    send_set(random_taps());
    wait_released(2);

    // est_last on the first tap
    push_taps(random_taps(), 1, 0);
    send_set(random_taps());
    wait_released(3);
    wait_source_idle();
    core_cycles(20);
    `CHECK(sets_discarded == 3, ("bench: %0d discards counted", sets_discarded))
    check_status(1'b1);

    // A commit with code count 0 changes nothing
    cfg_b = random_config(3, 2, 8);
    write_pending(cfg_b);
    cfg_write(ADDR_CONFIG, config_word(0, 1, 1));
    commit();
    cfg_read(ADDR_STATUS, value);
    `CHECK(value[1:0] === 2'b11, ("STATUS %h after a commit with code count 0", value))
    core_cycles(10);
    send_set(random_taps());
    wait_released(4);
    `CHECK(accepted_counts[accepted_counts.size() - 1] == 4, ("bench: set after the rejected commit not on configuration A"))
    configure(cfg_b);
    core_cycles(10);
    send_set(random_taps());
    wait_released(5);
    settle();
    check_status(1'b1);
  endtask

  // Core reset at every cycle from the 32nd tap of a set until the end of its build
  int build_cycles = 0;

  task automatic test_build_reset(bit short_pulse = 1'b0);
    smg_config_t cfg;
    smg_config_t sweep_cfg;
    int          first;
    first = sets_released;
    set_engine(1'b1, READ_BLOCKS, 0, 0, 2, 1'b0);
    source_gap_pct = 0;

    // Reference build
    cfg = random_config(4, 3, 7);
    configure(cfg);
    core_cycles(10);
    push_set(random_taps());
    wait_source_idle();
    wait_build_ends(build_ends + 1);
    build_cycles = slot - set_end_slot;
    $display("est_ready rises %0d cycles after the 32nd tap", build_cycles);
    wait_released(first + 1);

    // Codes at their reset value, so that each commit takes two writes
    sweep_cfg = random_config(4, 3, 7);
    for (int k = 0; k < code_slots; k++)
      sweep_cfg.code[k] = '0;
    for (int offset = 0; offset <= build_cycles + 2; offset++) begin
      configure(sweep_cfg);
      core_cycles(10);
      push_set(random_taps());
      wait_source_idle();
      core_cycles(offset);
      if (short_pulse)
        core_reset_short_pulse();
      else
        core_reset_pulse(4);

      // A new set would restart the builder and hide a start left over from
      // the lost set. The block is left idle for longer than a build at
      // K = 16 plus a Gram phase at K = 4 before STATUS is read.
      core_cycles(700);
      check_status(1'b1);
    end

    // The block still works
    configure(random_config(16, 3, 7));
    core_cycles(10);
    send_set(random_taps());
    wait_released(first + 2);
    settle();
    check_status(1'b1);
  endtask

  // Test mode with scan_en low: the resets follow their pins
  task automatic test_test_mode_reset();
    smg_config_t cfg;
    logic [31:0] value;
    `CHECK(test_mode === 1'b1 && scan_en === 1'b0, ("bench: test_mode %b, scan_en %b", test_mode, scan_en))
    set_engine(1'b1, READ_BLOCKS, 30, 0, 2, 1'b0);
    source_gap_pct = 0;

    // A set after the first reset
    cfg = random_config(4, 3, 7);
    configure(cfg);
    core_cycles(10);
    send_set(random_taps());
    wait_published(1);

    // Core reset during the read-out, held long enough to see the outputs stay low
    core_reset_during_readout();
    core_cycles(20);
    core_reset_release();
    post_reset_accesses(4);

    // Registers back at their reset values
    check_status(1'b1);
    cfg_read_expect(ADDR_CONFIG, 32'h0);
    cfg_read_expect(6'h02, 32'h0);

    // Core resets with a register request open
    reset_during_access(1'b0, 4, 4);
    reset_during_access(1'b1, 9, 5);

    // Register port reset with the core idle
    cfg_write(6'h0C, 32'hA5A5_0F0F);
    cfg_reset_assert();
    cfg_cycles(4);
    @(cfg_slot_done);
    #0.3;
    rst_cfg_n = 1'b1;
    cfg_read_expect(6'h0C, 32'hA5A5_0F0F);

    // A set after both resets, with a commit rejected first
    cfg = random_config(6, 2, 8);
    write_pending(cfg);
    cfg_write(ADDR_CONFIG, config_word(0, 2, 8));
    commit();
    cfg_read(ADDR_STATUS, value);
    `CHECK(value[1:0] === 2'b10, ("STATUS %h after a rejected commit", value))
    configure(cfg);
    core_cycles(10);
    set_engine(1'b1, READ_BLOCKS, 0, 0, 2, 1'b0);
    send_set(random_taps());
    wait_released(sets_released + 1);
    settle();
    check_status(1'b1);

    // Core resets shorter than a cycle across a build
    test_build_reset(1'b1);
  endtask

  // UNHELD ACCESS

  task automatic expect_unheld(bit expected, string step);
    logic [31:0] value;
    `CHECK(unheld.values() == {expected, !expected}, ("bench: model unheld_access %b %s", unheld.values(), step))
    cfg_read(ADDR_STATUS, value);
    `CHECK(value[STATUS_UNHELD_ACCESS] === expected,
           ("STATUS unheld_access %b %s, expected %b", value[STATUS_UNHELD_ACCESS], step, expected))
  endtask

  task automatic drain_commands();
    while (cmd_q.size() != 0)
      @(core_slot_done);
    core_cycles(2);
  endtask

  // Release at the coming edge, then nothing until the given edge after it
  task automatic release_then_access(int delay, bit read, bit release_set, output int release_edge);
    `CHECK(cmd_q.size() == 0, ("bench: commands still queued before a timed release"))
    release_edge = slot + 1;
    push_command(1'b0, 10'h0, 1'b1);
    for (int i = 1; i < delay; i++)
      push_command(1'b0, 10'h0, 1'b0);
    push_command(read, inside_addr(4), release_set);
  endtask

  // Sets wait in both output buffers before each release, so that the next
  // set rises at the same edge after the release every time.
  task automatic check_rise_delay(int released_at, int delay, int rise);
    `CHECK(rise_slots.size() >= rise && rise_slots[rise - 1] - 1 == released_at + delay,
           ("bench: set %0d rose %0d edges after the release, not %0d", rise, rise_slots[rise - 1] - 1 - released_at, delay))
  endtask

  task automatic fill_buffers(int sets);
    int first;
    first = sets_published;
    configure(random_config(4, 3, 7));
    core_cycles(10);
    for (int i = 0; i < sets; i++)
      push_set(random_taps());
    wait_published(first + 1);
    core_cycles(1500);
  endtask

  task automatic test_unheld_access();
    int release_edge;
    int released;
    int delay;
    int rises_before;
    // Sets are counted from the start of the run, so this test counts from its own first set.
    rises_before = rise_slots.size();
    set_engine(1'b0, READ_BLOCKS, 0, 0, 0, 1'b0);
    source_gap_pct = 0;
    expect_unheld(1'b0, "after the first reset");

    // Reads with no set held, then the flag holds
    push_command(1'b1, 10'h012, 1'b0);
    push_command(1'b1, 10'h345, 1'b0);
    drain_commands();
    expect_unheld(1'b1, "after reads with no set held");
    core_cycles(300);
    configure(random_config(3, 2, 6));
    expect_unheld(1'b1, "300 cycles after the reads and a commit");

    // Core reset clears it, register port reset does not
    core_reset_pulse(4);
    core_cycles(8);
    expect_unheld(1'b0, "after a core reset");
    push_command(1'b1, 10'h0FF, 1'b0);
    drain_commands();
    expect_unheld(1'b1, "after a read with no set held");
    cfg_reset_assert();
    cfg_cycles(4);
    @(cfg_slot_done);
    #0.3;
    rst_cfg_n = 1'b1;
    expect_unheld(1'b1, "after a register port reset");

    // Release with no set held
    core_reset_pulse(4);
    core_cycles(8);
    expect_unheld(1'b0, "after a core reset with the flag set");
    push_command(1'b0, 10'h0, 1'b1);
    drain_commands();
    expect_unheld(1'b1, "after a release with no set held");
    core_cycles(200);
    expect_unheld(1'b1, "200 cycles after the release");

    // Read at the edge that releases the synchronizer, still in reset
    core_reset_pulse(4);
    push_command(1'b1, 10'h021, 1'b0);
    drain_commands();
    expect_unheld(1'b0, "after a read at the second edge after rst_core_n rose");

    // Read at the first edge out of reset
    core_reset_pulse(4);
    push_command(1'b0, 10'h0, 1'b0);
    push_command(1'b1, 10'h021, 1'b0);
    drain_commands();
    expect_unheld(1'b1, "after a read in the first cycle after a core reset");

    // Reads, and a release with a read, on a held set
    core_reset_pulse(4);
    core_cycles(8);
    expect_unheld(1'b0, "before the reads of a held set");
    fill_buffers(4);
    for (int i = 0; i < 20; i++)
      push_command(1'b1, inside_addr(4), 1'b0);
    push_command(1'b1, inside_addr(4), 1'b1);
    drain_commands();
    release_edge = release_slot;
    wait_published(rises_before + 2);
    delay = rise_slots[rises_before + 1] - 1 - release_edge;
    $display("rd_set_ready rises %0d edges after a release with the next set waiting", delay);
    `CHECK(delay >= 2, ("rd_set_ready rose %0d edges after the release", delay))
    core_cycles(8);
    expect_unheld(1'b0, "after reads and a release on a held set");

    // Read at the edge where rd_set_ready rises
    core_cycles(1500);
    release_then_access(delay, 1'b1, 1'b0, release_edge);
    drain_commands();
    check_rise_delay(release_edge, delay, rises_before + 3);
    push_command(1'b1, inside_addr(4), 1'b0);
    drain_commands();
    expect_unheld(1'b0, "after a read at the edge where rd_set_ready rose");

    // Release at that edge, which gives the new set back
    core_cycles(1500);
    released = sets_released;
    release_then_access(delay, 1'b0, 1'b1, release_edge);
    drain_commands();
    check_rise_delay(release_edge, delay, rises_before + 4);
    `CHECK(!held && sets_released == released + 2 && release_slot == release_edge + delay,
           ("bench: the release at the rise did not give set 4 back (%0d released)", sets_released - released))
    core_cycles(8);
    expect_unheld(1'b0, "after a release at the edge where rd_set_ready rose");

    // Read one edge before the rise
    fill_buffers(2);
    release_then_access(delay - 1, 1'b1, 1'b0, release_edge);
    drain_commands();
    wait_published(rises_before + 6);
    check_rise_delay(release_edge, delay, rises_before + 6);
    expect_unheld(1'b1, "after a read one edge before rd_set_ready rose");

    // Release one edge before the rise, which is ignored
    core_reset_pulse(4);
    core_cycles(8);
    expect_unheld(1'b0, "after the core reset with set 6 held");
    fill_buffers(2);
    released = sets_released;
    release_then_access(delay - 1, 1'b0, 1'b1, release_edge);
    drain_commands();
    wait_published(rises_before + 8);
    check_rise_delay(release_edge, delay, rises_before + 8);
    `CHECK(held && sets_released == released + 1, ("bench: the release before the rise was not ignored"))
    expect_unheld(1'b1, "after a release one edge before rd_set_ready rose");
    push_command(1'b0, 10'h0, 1'b1);
    wait_released(released + 2);
    settle();
    check_status(1'b1);
    expect_unheld(1'b1, "at the end");
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        content_state = xorshift(32'h2545_F491 ^ seed);
        timing_state  = xorshift(32'h9E37_79B9 ^ (seed * 7919));
      end
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = test_name inside {"core_reset", "test_mode_reset"} ? 2000.0 : 600.0;
    test_mode = test_name == "test_mode_reset";
    source_gap_pct = 0;
    slot = 0;
    start();
    case (test_name)
      "workload":        test_workload();
      "code_counts":     test_code_counts();
      "stalls":          test_stalls();
      "commit_phases":   test_commit_phases();
      "full_scale":      test_full_scale();
      "late_tap_all_entries": begin
        test_late_tap();
        test_all_entries();
      end
      "release":         test_release();
      "core_reset": begin
        test_core_reset();
        test_build_reset();
        core_reset_pulse(4);
        test_unheld_access();
      end
      "core_reset_cfg":  test_core_reset_cfg();
      "cfg_reset":       test_cfg_reset();
      "est_last":        test_est_last();
      "test_mode_reset": test_test_mode_reset();
      default:           `CHECK(0, ("unknown test %s", test_name))
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    `CHECK(0, ("watchdog: %s still running after %0.0f us", test_name, watchdog_us))
    finish_run();
  end

endmodule
