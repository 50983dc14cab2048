// Clock activity test: the testbench's runs, with every gated clock held to its rules.
module smg_clock_activity_tb;

  timeunit 1ns;
  timeprecision 100fs;

  smg_tb tb ();

  `include "activity_probes.svh"

  // RULES

  localparam int Rules = 9;
  localparam int RuleGates = 0;
  localparam int RuleScan = 1;
  localparam int RulePortEdges = 2;
  localparam int RulePortSelect = 3;
  localparam int RuleLaneStages = 4;
  localparam int RuleBankPorts = 5;
  localparam int RuleQuietStart = 6;
  localparam int RuleLaneResults = 7;
  localparam int RuleUngated = 8;
  localparam int ReportLimit = 8;     // lines printed for each rule

  string stage_name [5] = '{"select", "operand", "partial product", "product", "accumulator"};
  string rule_name [Rules] = '{"gates", "scan", "port edges", "port select", "lane stages", "bank ports", "quiet start",
                               "lane results", "ungated"};
  int    violations [Rules];
  int    checked [Rules];

  function automatic void fail(int rule, string text);
    violations[rule]++;
    if (violations[rule] <= ReportLimit)
      $display("FAIL %s: %s", rule_name[rule], text);
  endfunction

  // PINS

  wire clk = tb.clk_core;
  wire rst_pin_n = tb.dut.rst_core_n;
  wire test_mode = tb.dut.test_mode;
  wire scan_en = tb.dut.scan_en;

  // CORE RESET
  // The reset as the wrappers see it: through two flops in functional mode,
  // from the pin in test mode.
  logic sync_meta;
  logic sync_out;
  wire  core_rst_n = test_mode ? rst_pin_n : sync_out;
  bit   reset_pulse;                  // the core reset fell since the last sample

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      sync_meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out <= sync_meta;
    end
  end

  always @(negedge core_rst_n)
    reset_pulse = 1'b1;

  // SCAN WINDOW
  // With +scan_edges=N the first N edges shift, with scan_en and test_mode
  // high and both resets released, before the testbench's first reset
  // reaches the block. With +scan_reset_edges=M, scan_en then stays high
  // for M edges of that reset. The block's own assertions hold for
  // functional operation only, so they are off while it shifts from an
  // unknown state.
  int scan_edges = 0;
  int scan_reset_edges = 0;

  // The bad inputs run, as sign-off's mutants do, without the block's own
  // assertions.
  initial begin
    if ($test$plusargs("no_design_assertions"))
      $assertoff(0, tb.dut);
  end

  initial begin
    if ($value$plusargs("scan_edges=%d", scan_edges) && scan_edges > 0) begin
      $assertoff(0, tb.dut);
      force tb.dut.scan_en = 1'b1;
      force tb.dut.test_mode = 1'b1;
      force tb.dut.rst_core_n = 1'b1;
      force tb.dut.rst_cfg_n = 1'b1;
      repeat (scan_edges) @(posedge clk);
      @(negedge clk);
      release tb.dut.rst_core_n;
      release tb.dut.rst_cfg_n;
      if ($value$plusargs("scan_reset_edges=%d", scan_reset_edges) && scan_reset_edges > 0) begin
        repeat (scan_reset_edges) @(posedge clk);
        @(negedge clk);
      end
      release tb.dut.scan_en;
      release tb.dut.test_mode;
      if (!$test$plusargs("no_design_assertions"))
        $asserton(0, tb.dut);
    end
  end

  // EDGE COUNTS

  int gate_rises [Gates];
  int port_rises [Ports];

  for (genvar g = 0; g < Gates; g++) begin : g_gate_watch
    always @(posedge gate_clock[g])
      gate_rises[g]++;
  end

  for (genvar p = 0; p < Ports; p++) begin : g_port_watch
    always @(posedge port_clock[p])
      port_rises[p]++;
  end

  // A change's register on an ungated leaf must see every edge of clk_core,
  // in reset and in scan as well. Moved onto a gate's clock it would miss
  // the cycles that the gate stops.
  localparam int UngatedSlots = Ungated > 0 ? Ungated : 1;
  int   ungated_rises [UngatedSlots];
  int   ungated_seen [UngatedSlots];
  int   ungated_edges [UngatedSlots];
  logic ungated_high [UngatedSlots];

  for (genvar u = 0; u < Ungated; u++) begin : g_ungated_watch
    always @(posedge ungated_clock[u])
      ungated_rises[u]++;
  end

  // SAMPLES
  // Inputs of an edge are taken 0.1 ns before it, and the gated clocks' level
  // 1 ns after it. The testbench drives nothing in either window.
  real period_ns;
  real low_ns;

  logic pre_enable [Gates];
  logic pre_select_n [Ports];
  logic pre_write_n [Ports];
  logic pre_scan;
  logic pre_reset;
  logic pre_reset_any;                // in reset, or reset since the last sample
  logic pre_issuing;
  logic [3:0] pre_c0;
  logic [4:0] pre_count;
  logic gate_high [Gates];
  logic port_high [Ports];
  int   gate_seen [Gates];
  int   port_seen [Ports];

  // Per edge: the lanes live in the sample issued at it, and whether it was
  // a group's last. Stage s expects the entry 3 + s edges back, the results
  // the entry 8 edges back.
  logic [Lanes-1:0] live_pipe [8];
  logic             last_pipe [9];
  logic             last_issuing;
  logic [3:0]       last_c0;
  logic [4:0]       last_count;
  logic             last_access [Ports];
  logic             port_selected [Ports];

  bit   sampled = 1'b0;
  int   edge_index = 0;
  bit   had_reset = 1'b0;             // a core reset has been seen
  bit   quiet = 1'b0;                 // after a core reset, before the first issued sample
  bit   leaving_reset = 1'b0;
  bit   counting = 1'b0;              // activity is counted from the end of the first core reset
  int   counted_cycles = 0;
  int   scan_checked = 0;
  int   issued_samples = 0;
  int   live_samples [Lanes];
  longint class_edges [Classes];
  int   class_gates [Classes];
  int   class_cells [Classes];
  longint port_edges [Ports];
  longint port_accesses [Ports];

  initial begin
    int ticks;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.207;
    ticks = int'($floor(period_ns * 1000.0 + 0.5));
    period_ns = ticks / 1000.0;
    low_ns = ticks / 1000.0 - ticks / 2000.0;
    for (int i = 0; i < Rules; i++) begin
      violations[i] = 0;
      checked[i] = 0;
    end
    for (int d = 0; d < 8; d++)
      live_pipe[d] = '0;
    for (int d = 0; d < 9; d++)
      last_pipe[d] = 1'b0;
    for (int p = 0; p < Ports; p++) begin
      port_selected[p] = 1'bx;
      last_access[p] = 1'b0;
      port_edges[p] = 0;
      port_accesses[p] = 0;
    end
    for (int c = 0; c < Classes; c++) begin
      class_edges[c] = 0;
      class_gates[c] = 0;
      class_cells[c] = 0;
    end
    for (int j = 0; j < Lanes; j++)
      live_samples[j] = 0;
    #0;
    for (int g = 0; g < Gates; g++) begin
      class_cells[gate_class[g]]++;
      if (gate_original[g])
        class_gates[gate_class[g]]++;
    end
    #(low_ns - 0.1);
    before_edge();
  end

  always @(posedge clk) begin
    #1.0;
    after_edge();
    #(period_ns - 1.1);
    before_edge();
  end

  function automatic void after_edge();
    for (int g = 0; g < Gates; g++)
      gate_high[g] = gate_clock[g];
    for (int p = 0; p < Ports; p++)
      port_high[p] = port_clock[p];
    for (int u = 0; u < Ungated; u++)
      ungated_high[u] = ungated_clock[u];
  endfunction

  // An edge is seen when the clock rose exactly once, was high after the
  // edge and is low again before the next. Anything else, an X included,
  // counts as a clock that is neither passed nor stopped.
  function automatic logic observed(logic high, logic now, int rises);
    if (rises == 0 && high === 1'b0 && now === 1'b0)
      return 1'b0;
    if (rises == 1 && high === 1'b1 && now === 1'b0)
      return 1'b1;
    return 1'bx;
  endfunction

  function automatic string edge_text(logic value);
    return value === 1'b1 ? "an edge" : (value === 1'b0 ? "no edge" : "an unknown clock");
  endfunction

  function automatic void before_edge();
    if (sampled)
      judge_edge();
    take_sample();
    sampled = 1'b1;
  endfunction

  // JUDGEMENT OF THE LAST EDGE

  function automatic void judge_edge();
    logic edge_seen;
    logic access;
    logic expected;
    bit   functional;
    int   lane;
    string at;

    edge_index++;
    at = $sformatf("edge %0d (%0.1f ns)", edge_index, $realtime + 0.1 - period_ns);
    functional = pre_scan === 1'b0;
    if (pre_scan !== 1'b0 && pre_scan !== 1'b1)
      fail(RuleScan, $sformatf("scan_en unknown at %s", at));
    if (counting && functional)
      counted_cycles++;
    if (pre_scan === 1'b1)
      scan_checked++;

    // Gate cells
    for (int g = 0; g < Gates; g++) begin
      edge_seen = observed(gate_high[g], gate_clock[g], gate_rises[g] - gate_seen[g]);
      gate_seen[g] = gate_rises[g];
      if (pre_scan === 1'b1) begin
        checked[RuleScan]++;
        if (edge_seen !== 1'b1)
          fail(RuleScan, $sformatf("%s has %s at %s with scan_en high", gate_name[g], edge_text(edge_seen), at));
        continue;
      end
      if (!functional)
        continue;
      checked[RuleGates]++;
      if (pre_enable[g] !== 1'b0 && pre_enable[g] !== 1'b1)
        fail(RuleGates, $sformatf("%s has an unknown enable before %s", gate_name[g], at));
      else if (edge_seen !== pre_enable[g])
        fail(RuleGates, $sformatf("%s has %s at %s with its enable %b", gate_name[g], edge_text(edge_seen), at, pre_enable[g]));
      if (gate_stage[g] == 5) begin
        checked[RuleLaneResults]++;
        if (edge_seen !== last_pipe[8])
          fail(RuleLaneResults, $sformatf("lane %0d result registers (%s) have %s at %s, where %s", gate_lane[g], gate_name[g],
                                          edge_text(edge_seen), at, last_pipe[8] === 1'b1 ?
                                          "a group's last sample reaches them" : "no group ends"));
      end else if (gate_stage[g] >= 0) begin
        lane = gate_lane[g];
        expected = live_pipe[3 + gate_stage[g]][lane];
        checked[RuleLaneStages]++;
        if (edge_seen !== expected)
          fail(RuleLaneStages, $sformatf("lane %0d %s stage (%s) has %s at %s, where the lane's sample %s",
                                         lane, stage_name[gate_stage[g]], gate_name[g], edge_text(edge_seen), at,
                                         expected === 1'b1 ? "is live" : "is not live"));
        if (quiet) begin
          checked[RuleQuietStart]++;
          if (edge_seen !== 1'b0)
            fail(RuleQuietStart, $sformatf("lane %0d %s stage (%s) has %s at %s, after a core reset and before the first issued sample",
                                           lane, stage_name[gate_stage[g]], gate_name[g], edge_text(edge_seen), at));
        end
      end
      if (counting && gate_original[g] && edge_seen === 1'b1)
        class_edges[gate_class[g]]++;
    end

    // Ungated registers
    for (int u = 0; u < Ungated; u++) begin
      edge_seen = observed(ungated_high[u], ungated_clock[u], ungated_rises[u] - ungated_seen[u]);
      ungated_seen[u] = ungated_rises[u];
      checked[RuleUngated]++;
      if (edge_seen === 1'b1)
        ungated_edges[u]++;
      else
        fail(RuleUngated, $sformatf("%s has %s at %s, where its clock must never stop", ungated_name[u], edge_text(edge_seen), at));
    end

    // SRAM ports
    for (int p = 0; p < Ports; p++) begin
      edge_seen = observed(port_high[p], port_clock[p], port_rises[p] - port_seen[p]);
      port_seen[p] = port_rises[p];
      access = !pre_select_n[p];
      if (pre_scan === 1'b1) begin
        checked[RuleScan]++;
        if (edge_seen !== 1'b1)
          fail(RuleScan, $sformatf("%s clock pin has %s at %s with scan_en high", port_name[p], edge_text(edge_seen), at));
        port_selected[p] = edge_seen === 1'b1 ? access : 1'bx;
        last_access[p] = 1'bx;
        continue;
      end
      if (!functional)
        continue;

      // One edge for each access, one closing edge after each run of
      // accesses, and one for each edge in reset
      checked[RulePortEdges]++;
      if (access !== 1'b0 && access !== 1'b1 && pre_reset !== 1'b1) begin
        fail(RulePortEdges, $sformatf("%s has an unknown chip select before %s", port_name[p], at));
      end else begin
        expected = access | last_access[p] | pre_reset;
        if (edge_seen !== expected)
          fail(RulePortEdges, $sformatf("%s clock pin has %s at %s, where %s", port_name[p], edge_text(edge_seen), at,
                                        access === 1'b1 ? "it is accessed" :
                                        (last_access[p] === 1'b1 ? "it closes the access before" :
                                        (pre_reset === 1'b1 ? "the core is in reset" : "it is idle"))));
      end

      // The chip select as the macro registers it at the port's own edges
      if (edge_seen === 1'b1)
        port_selected[p] = access;
      else if (edge_seen !== 1'b0)
        port_selected[p] = 1'bx;
      checked[RulePortSelect]++;
      if (port_selected[p] !== 1'b0 && !(edge_seen === 1'b1 && access === 1'b1))
        fail(RulePortSelect, $sformatf("%s is still selected after %s, where it was not accessed", port_name[p], at));

      if (quiet) begin
        checked[RuleQuietStart]++;
        if (edge_seen !== 1'b0 && !(access === 1'b1 || last_access[p] === 1'b1))
          fail(RuleQuietStart, $sformatf("%s clock pin has %s at %s, after a core reset and before the first issued sample, with no access to close",
                                         port_name[p], edge_text(edge_seen), at));
      end

      // A bank port reads in a Gram phase exactly for a column below K
      if (port_bank[p] >= 0) begin
        checked[RuleBankPorts]++;
        lane = (port_bank[p] - int'(last_c0[1:0]) + 4) % 4 + 4 * port_index[p];
        if (pre_reset_any) begin
          if (access !== 1'b0)
            fail(RuleBankPorts, $sformatf("%s is accessed at %s, after a core reset", port_name[p], at));
        end else if (last_issuing === 1'b1) begin
          expected = lane < Lanes && int'(last_c0) + lane < int'(last_count);
          if (access !== expected)
            fail(RuleBankPorts, $sformatf("%s is %s at %s for column %0d (c0 %0d, lane %0d), with K = %0d",
                                          port_name[p], access === 1'b1 ? "accessed" : "not accessed", at,
                                          int'(last_c0) + lane, last_c0, lane, last_count));
          else if (access === 1'b1 && pre_write_n[p] !== 1'b1)
            fail(RuleBankPorts, $sformatf("%s is written at %s in a Gram phase", port_name[p], at));
        end else if (last_issuing === 1'b0) begin
          if (port_index[p] == 1 && access !== 1'b0)
            fail(RuleBankPorts, $sformatf("%s is accessed at %s outside a Gram phase", port_name[p], at));
          else if (access === 1'b1 && pre_write_n[p] !== 1'b0)
            fail(RuleBankPorts, $sformatf("%s is read at %s outside a Gram phase", port_name[p], at));
        end else if (edge_index > 1) begin
          fail(RuleBankPorts, $sformatf("the sequencer's phase is unknown before the edge ahead of %s", at));
        end
      end

      if (counting) begin
        port_edges[p] += edge_seen === 1'b1;
        port_accesses[p] += access === 1'b1;
      end
      last_access[p] = access;
    end
  endfunction

  // SAMPLE FOR THE COMING EDGE

  function automatic void take_sample();
    logic [Lanes-1:0] live;
    for (int g = 0; g < Gates; g++)
      pre_enable[g] = gate_enable[g];
    for (int p = 0; p < Ports; p++) begin
      pre_select_n[p] = port_select_n[p];
      pre_write_n[p] = port_write_n[p];
    end
    last_issuing = pre_issuing;
    last_c0 = pre_c0;
    last_count = pre_count;
    pre_scan = scan_en;
    pre_reset = core_rst_n !== 1'b1;
    pre_reset_any = pre_reset || reset_pulse;
    pre_issuing = seq_issuing;
    pre_c0 = seq_c0;
    pre_count = seq_count;

    // The live flags reset low, so a reset since the last sample clears every
    // sample still in a lane.
    if (pre_reset_any) begin
      for (int d = 0; d < 8; d++)
        live_pipe[d] = '0;
      for (int d = 0; d < 9; d++)
        last_pipe[d] = 1'b0;
      had_reset = 1'b1;
    end
    for (int d = 8; d > 0; d--)
      last_pipe[d] = last_pipe[d - 1];
    if (pre_issuing === 1'b0)
      last_pipe[0] = 1'b0;
    else if (pre_issuing === 1'b1)
      last_pipe[0] = seq_offset == (seq_lag ? 6'd45 : 6'd61);
    else
      last_pipe[0] = 1'bx;
    for (int d = 7; d > 0; d--)
      live_pipe[d] = live_pipe[d - 1];
    for (int j = 0; j < Lanes; j++) begin
      if (pre_issuing === 1'b0)
        live[j] = 1'b0;
      else if (pre_issuing === 1'b1)
        live[j] = int'(pre_c0) + j < int'(pre_count);
      else
        live[j] = 1'bx;
    end
    live_pipe[0] = live;

    // Quiet from the first edge out of reset to the first issued sample
    if (pre_reset) begin
      quiet = 1'b0;
      leaving_reset = 1'b1;
    end else if (leaving_reset || reset_pulse) begin
      quiet = 1'b1;
      leaving_reset = 1'b0;
    end
    if (!pre_reset && had_reset && pre_scan === 1'b0)
      counting = 1'b1;
    if (pre_issuing === 1'b1) begin
      quiet = 1'b0;
      if (counting) begin
        issued_samples++;
        for (int j = 0; j < Lanes; j++)
          live_samples[j] += live[j] === 1'b1;
      end
    end
    reset_pulse = 1'b0;
  endfunction

  // REPORT

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  final begin
    int total;
    total = 0;
    $display("activity: %0d edges judged, %0d counted from the end of the first core reset, %0d with scan_en high",
             edge_index, counted_cycles, scan_checked);
    $display("activity: %0d samples issued; live samples by lane:", issued_samples);
    for (int j = 0; j < Lanes; j++)
      $display("activity:   lane %0d %0d (%0.1f%%)", j, live_samples[j],
               issued_samples > 0 ? 100.0 * live_samples[j] / issued_samples : 0.0);
    $display("activity: %s %6s %6s %10s %9s %9s", padded("class", 24), "gates", "cells", "edges", "enabled", "gated");
    for (int c = 0; c < Classes; c++) begin
      real share;
      share = counted_cycles > 0 && class_gates[c] > 0 ? 100.0 * class_edges[c] / (real'(class_gates[c]) * counted_cycles) : 0.0;
      $display("activity: %s %6d %6d %10d %8.1f%% %8.1f%%", padded(class_name[c], 24), class_gates[c], class_cells[c], class_edges[c],
               share, 100.0 - share);
    end
    $display("activity: %s %10s %10s", padded("SRAM port", 24), "accesses", "edges");
    for (int p = 0; p < Ports; p++)
      $display("activity: %s %10d %10d", padded(port_name[p], 24), port_accesses[p], port_edges[p]);
    for (int u = 0; u < Ungated; u++)
      $display("activity: ungated %s, %0d edges of %0d", ungated_name[u], ungated_edges[u], edge_index);
    for (int i = 0; i < Rules; i++) begin
      if (i == RuleUngated && Ungated == 0)
        continue;
      $display("activity: rule %s %10d checks, %0d violations", padded(rule_name[i], 12), checked[i], violations[i]);
      total += violations[i];
    end

    // The run itself must have reached what the rules judge.
    if (counted_cycles == 0) begin
      $display("FAIL run: no edge was judged in functional mode after a core reset");
      total++;
    end
    if (issued_samples == 0) begin
      $display("FAIL run: no sample was issued");
      total++;
    end
    if (Ungated > 0 && checked[RuleUngated] == 0) begin
      $display("FAIL run: no edge of the ungated registers was judged");
      total++;
    end
    if (scan_edges > 0 && scan_checked != scan_edges + scan_reset_edges) begin
      $display("FAIL run: %0d edges judged with scan_en high, where %0d were asked for", scan_checked,
               scan_edges + scan_reset_edges);
      total++;
    end
    if (!tb.run_finished || tb.errors != 0) begin
      $display("FAIL run: the testbench ended with %0d error(s)%s", tb.errors, tb.run_finished ? "" : " before its verdict");
      total++;
    end
    if (total == 0)
      $display("ACTIVITY PASS");
    else
      $display("ACTIVITY FAIL");
  end

endmodule
