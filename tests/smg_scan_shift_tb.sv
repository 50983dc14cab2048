module smg_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int Chains = 8;
  localparam realtime Period = 40.0;
  localparam int Margin = 64;     // shift cycles beyond twice the longest chain
  localparam int SearchSpan = 64; // lengths tried around a failing chain's report

  // PORTS

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        est_valid = 1'b0;
  logic [19:0] est_data = '0;
  logic        est_last = 1'b0;
  wire         est_ready;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        rd_en = 1'b0;
  logic [9:0]  rd_addr = '0;
  logic        rd_release = 1'b0;
  wire  [31:0] rd_data;
  wire         rd_set_ready;
  wire  [4:0]  rd_set_codes;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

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

  // CLOCKS

  always #(Period / 2) clk_core = ~clk_core;
  always #(Period / 2) clk_cfg = ~clk_cfg;

  // CHAIN REPORT

  int length [Chains];
  bit listed [Chains];
  int problems = 0;

  // The report is split by hand because simulators differ in what $sscanf returns at the end of its input.
  function automatic void split(string line, ref string words [$]);
    string word = "";
    words.delete();
    // tab, line feed, carriage return and space
    for (int index = 0; index <= line.len(); index++) begin
      if (index == line.len() || line[index] inside {8'd9, 8'd10, 8'd13, 8'd32}) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[index])};
      end
    end
  endfunction

  function automatic bit number(string word, output int value);
    value = 0;
    if (word.len() == 0 || word.len() > 9)
      return 0;
    foreach (word[index]) begin
      if (!(word[index] inside {["0":"9"]}))
        return 0;
      value = value * 10 + int'(word[index]) - 48;
    end
    return 1;
  endfunction

  function automatic string joined(string words [$]);
    string line = "";
    foreach (words[index])
      line = (index == 0) ? words[index] : {line, " ", words[index]};
    return line;
  endfunction

  function automatic void read_chains();
    string path;
    string line;
    string words [$];
    int file;
    int chain;
    int flops;
    int wire_um;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("no chain report given (+chains=FILE)");
      problems++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("chain report %s can't be opened", path);
      problems++;
      return;
    end

    line = "";
    void'($fgets(line, file));
    split(line, words);
    if (joined(words) != "chain flops length_um first last") begin
      $display("chain report %s: unexpected header: %s", path, joined(words));
      problems++;
    end
    while ($fgets(line, file) != 0) begin
      split(line, words);
      if (words.size() == 0)
        continue;
      if (words.size() != 5 || !number(words[0], chain) || !number(words[1], flops) || !number(words[2], wire_um)
          || chain >= Chains || flops < 1 || listed[chain]) begin
        $display("chain report %s: unparsed line: %s", path, joined(words));
        problems++;
        continue;
      end
      listed[chain] = 1'b1;
      length[chain] = flops;
    end
    $fclose(file);

    foreach (listed[chain_index])
      if (!listed[chain_index]) begin
        $display("chain report %s: chain %0d missing", path, chain_index);
        problems++;
      end
  endfunction

  // PATTERN

  logic [Chains-1:0] pattern [];
  logic [Chains-1:0] observed [];

  function automatic void make_pattern(int unsigned seed);
    int unsigned state;
    state = (seed == 0) ? 32'h2545_f491 : seed;
    foreach (pattern[cycle]) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[cycle] = state[23 -: Chains];
    end
  endfunction

  // COMPARE

  // Mismatches of one chain against the pattern delayed by delay cycles, unknown bits counted as mismatches.
  function automatic int mismatches_at(int chain, int delay, output int compared, output int unknown);
    int mismatches = 0;
    compared = 0;
    unknown = 0;
    for (int edge_count = delay; edge_count <= observed.size(); edge_count++) begin
      logic bit_out;
      bit_out = observed[edge_count - 1][chain];
      compared++;
      if ($isunknown(bit_out)) begin
        unknown++;
        mismatches++;
      end else if (bit_out != pattern[edge_count - delay][chain]) begin
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  // Reported as a hint only, so that a failing chain shows how far it is off.
  function automatic string matching_length(int chain);
    int compared;
    int unknown;
    for (int delay = length[chain] - SearchSpan; delay <= length[chain] + SearchSpan; delay++)
      if (delay >= 1 && delay < observed.size() && mismatches_at(chain, delay, compared, unknown) == 0)
        return $sformatf("shifts as a chain of %0d", delay);
    return $sformatf("matches no length within %0d of the report", SearchSpan);
  endfunction

  // SHIFT

  initial begin
    int unsigned seed;
    int longest;
    int cycles;
    int total_compared;
    int failed_chains;

    read_chains();
    if (problems > 0) begin
      $display("%0d problems with the chain report", problems);
      $display("SCAN FAIL");
      $finish;
    end

    longest = 0;
    foreach (length[chain])
      longest = (length[chain] > longest) ? length[chain] : longest;
    cycles = 2 * longest + Margin;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pattern = new[cycles];
    observed = new[cycles];
    make_pattern(seed);

    // Inputs change and outputs are sampled on the falling edge, half a period from the shift edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clk_core);
      @(negedge clk_core);
      observed[cycle] = scan_out;
    end

    // RESULTS
    total_compared = 0;
    failed_chains = 0;
    foreach (length[chain]) begin
      int compared;
      int unknown;
      int mismatches;
      mismatches = mismatches_at(chain, length[chain], compared, unknown);
      total_compared += compared;
      if (mismatches == 0 && compared > 0) begin
        $display("chain %0d length %0d compared %0d mismatches 0 unknown 0 PASS", chain, length[chain], compared);
      end else begin
        failed_chains++;
        $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d FAIL (%s)",
                 chain, length[chain], compared, mismatches, unknown, matching_length(chain));
      end
    end
    $display("%0d chains, %0d shift cycles, %0d bits compared, seed %0d", Chains, cycles, total_compared, seed);
    if (failed_chains == 0 && total_compared > 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
