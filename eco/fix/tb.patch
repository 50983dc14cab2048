--- a/tb/smg_tb.sv
+++ b/tb/smg_tb.sv
@@ -241,6 +241,11 @@
   int          stray_releases = 0;
   int          aborts = 0;
   int          rise_slots[$];
+  smg_unheld_t unheld = new();
+  int          reset_age = 0;           // clk_core edges seen with rst_core_n high since its fall
+  bit          access_read = 1'b0;      // command sampled at the last edge
+  bit          access_release = 1'b0;
+  bit          access_held = 1'b0;
   logic [31:0] seen_word [1024];      // last data read of each address of the held set
 
   bit          pipe_valid     [8];
@@ -352,6 +357,10 @@
     held         = 1'b0;
     prev_ready   = 1'b0;
     release_slot = -10;
+    access_read    = 1'b0;
+    access_release = 1'b0;
+    access_held    = 1'b0;
+    unheld.core_reset();
     for (int i = 0; i < 8; i++) begin
       pipe_valid[i]     = 1'b0;
       pipe_alt_valid[i] = 1'b0;
@@ -506,6 +515,7 @@
     int          next;
     logic [31:0] expected;
     bit          match;
+    bit          rose;
     port_cmd_t   cmd;
 
     // Read data
@@ -536,7 +546,8 @@
       `CHECK(0, ("rd_set_ready fell at edge %0d without a release or a core reset", slot))
       held = 1'b0;
     end
-    if (!prev_ready && obs_set_ready === 1'b1) begin
+    rose = !prev_ready && obs_set_ready === 1'b1;
+    if (rose) begin
       sets_published++;
       rise_slots.push_back(slot);
       if (expected_q.size() == 0) begin
@@ -552,6 +563,14 @@
           pipe_alt_valid[next] = 1'b1;
           pipe_alt[next]       = read_word(held_set, pipe_addr[next]);
         end
+        // A release sampled at that edge gives the new set back
+        if (access_release && !access_held) begin
+          release_slot   = slot - 1;
+          released_codes = 5'(held_set.count);
+          held           = 1'b0;
+          sets_released++;
+          stray_releases--;
+        end
         if (engine_auto)
           build_read_list();
       end
@@ -559,6 +578,13 @@
       `CHECK(obs_set_codes === 5'(held_set.count), ("rd_set_codes changed at edge %0d while a set is held", slot))
     prev_ready = obs_set_ready === 1'b1;
 
+    // The last edge's command against unheld_access, with a rise of
+    // rd_set_ready at that edge counted as a set held. The core leaves reset
+    // at the third edge after rst_core_n rises, or the first in test mode,
+    // where the synchronizer is bypassed.
+    if (reset_age >= (test_mode ? 1 : 3))
+      unheld.sample(access_read, access_release, access_held || rose);
+
     // This slot's command
     cmd = '{read: 1'b0, addr: 10'(timing_rand()), release_set: 1'b0};
     if (cmd_q.size() != 0)
@@ -577,6 +603,9 @@
       pipe_slot[next]      = slot;
       pipe_word[next]      = held ? read_word(held_set, cmd.addr) : 32'h0;
     end
+    access_read    = cmd.read;
+    access_release = cmd.release_set;
+    access_held    = held;
     if (cmd.release_set) begin
       if (held) begin
         release_slot   = slot;
@@ -627,6 +656,15 @@
   always @(negedge rst_core_n)
     core_fall_edges = 0;
 
+  always @(negedge rst_core_n)
+    reset_age = 0;
+
+  always @(posedge clk_core)
+    if (rst_core_n !== 1'b1)
+      reset_age = 0;
+    else if (reset_age < 1000)
+      reset_age++;
+
   // A request that the core carried out just before a core reset may
   // complete within the first two clk_cfg edges after the fall, so the
   // block on cfg_ack is checked from the third edge until the second edge
@@ -707,6 +745,8 @@
       if (count_valid(int'(pending_config[4:0])))
         config_may_be_valid = 1'b1;
     end
+    if (!we && addr == ADDR_STATUS)
+      unheld.open_read();
     -> host_raised;
 
     waited = 0;
@@ -729,6 +769,9 @@
     end
 
     rdata = obs_cfg_rdata;
+    if (!we && addr == ADDR_STATUS)
+      `CHECK(unheld.read_matches(rdata), ("STATUS unheld_access %b, expected %s", rdata[STATUS_UNHELD_ACCESS],
+                                          unheld.read_values == 2'b10 ? "1" : "0"))
     register_effect(we, addr, wdata);
     commit_open = 1'b0;
     cfg_req   = 1'b0;
@@ -1886,6 +1929,171 @@
     test_build_reset(1'b1);
   endtask
 
+  // UNHELD ACCESS
+
+  task automatic expect_unheld(bit expected, string step);
+    logic [31:0] value;
+    `CHECK(unheld.values() == {expected, !expected}, ("bench: model unheld_access %b %s", unheld.values(), step))
+    cfg_read(ADDR_STATUS, value);
+    `CHECK(value[STATUS_UNHELD_ACCESS] === expected,
+           ("STATUS unheld_access %b %s, expected %b", value[STATUS_UNHELD_ACCESS], step, expected))
+  endtask
+
+  task automatic drain_commands();
+    while (cmd_q.size() != 0)
+      @(core_slot_done);
+    core_cycles(2);
+  endtask
+
+  // Release at the coming edge, then nothing until the given edge after it
+  task automatic release_then_access(int delay, bit read, bit release_set, output int release_edge);
+    `CHECK(cmd_q.size() == 0, ("bench: commands still queued before a timed release"))
+    release_edge = slot + 1;
+    push_command(1'b0, 10'h0, 1'b1);
+    for (int i = 1; i < delay; i++)
+      push_command(1'b0, 10'h0, 1'b0);
+    push_command(read, inside_addr(4), release_set);
+  endtask
+
+  // Sets wait in both output buffers before each release, so that the next
+  // set rises at the same edge after the release every time.
+  task automatic check_rise_delay(int released_at, int delay, int rise);
+    `CHECK(rise_slots.size() >= rise && rise_slots[rise - 1] - 1 == released_at + delay,
+           ("bench: set %0d rose %0d edges after the release, not %0d", rise, rise_slots[rise - 1] - 1 - released_at, delay))
+  endtask
+
+  task automatic fill_buffers(int sets);
+    int first;
+    first = sets_published;
+    configure(random_config(4, 3, 7));
+    core_cycles(10);
+    for (int i = 0; i < sets; i++)
+      push_set(random_taps());
+    wait_published(first + 1);
+    core_cycles(1500);
+  endtask
+
+  task automatic test_unheld_access();
+    int release_edge;
+    int released;
+    int delay;
+    int rises_before;
+    // Sets are counted from the start of the run, so this test counts from its own first set.
+    rises_before = rise_slots.size();
+    set_engine(1'b0, READ_BLOCKS, 0, 0, 0, 1'b0);
+    source_gap_pct = 0;
+    expect_unheld(1'b0, "after the first reset");
+
+    // Reads with no set held, then the flag holds
+    push_command(1'b1, 10'h012, 1'b0);
+    push_command(1'b1, 10'h345, 1'b0);
+    drain_commands();
+    expect_unheld(1'b1, "after reads with no set held");
+    core_cycles(300);
+    configure(random_config(3, 2, 6));
+    expect_unheld(1'b1, "300 cycles after the reads and a commit");
+
+    // Core reset clears it, register port reset does not
+    core_reset_pulse(4);
+    core_cycles(8);
+    expect_unheld(1'b0, "after a core reset");
+    push_command(1'b1, 10'h0FF, 1'b0);
+    drain_commands();
+    expect_unheld(1'b1, "after a read with no set held");
+    cfg_reset_assert();
+    cfg_cycles(4);
+    @(cfg_slot_done);
+    #0.3;
+    rst_cfg_n = 1'b1;
+    expect_unheld(1'b1, "after a register port reset");
+
+    // Release with no set held
+    core_reset_pulse(4);
+    core_cycles(8);
+    expect_unheld(1'b0, "after a core reset with the flag set");
+    push_command(1'b0, 10'h0, 1'b1);
+    drain_commands();
+    expect_unheld(1'b1, "after a release with no set held");
+    core_cycles(200);
+    expect_unheld(1'b1, "200 cycles after the release");
+
+    // Read at the edge that releases the synchronizer, still in reset
+    core_reset_pulse(4);
+    push_command(1'b1, 10'h021, 1'b0);
+    drain_commands();
+    expect_unheld(1'b0, "after a read at the second edge after rst_core_n rose");
+
+    // Read at the first edge out of reset
+    core_reset_pulse(4);
+    push_command(1'b0, 10'h0, 1'b0);
+    push_command(1'b1, 10'h021, 1'b0);
+    drain_commands();
+    expect_unheld(1'b1, "after a read in the first cycle after a core reset");
+
+    // Reads, and a release with a read, on a held set
+    core_reset_pulse(4);
+    core_cycles(8);
+    expect_unheld(1'b0, "before the reads of a held set");
+    fill_buffers(4);
+    for (int i = 0; i < 20; i++)
+      push_command(1'b1, inside_addr(4), 1'b0);
+    push_command(1'b1, inside_addr(4), 1'b1);
+    drain_commands();
+    release_edge = release_slot;
+    wait_published(rises_before + 2);
+    delay = rise_slots[rises_before + 1] - 1 - release_edge;
+    $display("rd_set_ready rises %0d edges after a release with the next set waiting", delay);
+    `CHECK(delay >= 2, ("rd_set_ready rose %0d edges after the release", delay))
+    core_cycles(8);
+    expect_unheld(1'b0, "after reads and a release on a held set");
+
+    // Read at the edge where rd_set_ready rises
+    core_cycles(1500);
+    release_then_access(delay, 1'b1, 1'b0, release_edge);
+    drain_commands();
+    check_rise_delay(release_edge, delay, rises_before + 3);
+    push_command(1'b1, inside_addr(4), 1'b0);
+    drain_commands();
+    expect_unheld(1'b0, "after a read at the edge where rd_set_ready rose");
+
+    // Release at that edge, which gives the new set back
+    core_cycles(1500);
+    released = sets_released;
+    release_then_access(delay, 1'b0, 1'b1, release_edge);
+    drain_commands();
+    check_rise_delay(release_edge, delay, rises_before + 4);
+    `CHECK(!held && sets_released == released + 2 && release_slot == release_edge + delay,
+           ("bench: the release at the rise did not give set 4 back (%0d released)", sets_released - released))
+    core_cycles(8);
+    expect_unheld(1'b0, "after a release at the edge where rd_set_ready rose");
+
+    // Read one edge before the rise
+    fill_buffers(2);
+    release_then_access(delay - 1, 1'b1, 1'b0, release_edge);
+    drain_commands();
+    wait_published(rises_before + 6);
+    check_rise_delay(release_edge, delay, rises_before + 6);
+    expect_unheld(1'b1, "after a read one edge before rd_set_ready rose");
+
+    // Release one edge before the rise, which is ignored
+    core_reset_pulse(4);
+    core_cycles(8);
+    expect_unheld(1'b0, "after the core reset with set 6 held");
+    fill_buffers(2);
+    released = sets_released;
+    release_then_access(delay - 1, 1'b0, 1'b1, release_edge);
+    drain_commands();
+    wait_published(rises_before + 8);
+    check_rise_delay(release_edge, delay, rises_before + 8);
+    `CHECK(held && sets_released == released + 1, ("bench: the release before the rise was not ignored"))
+    expect_unheld(1'b1, "after a release one edge before rd_set_ready rose");
+    push_command(1'b0, 10'h0, 1'b1);
+    wait_released(released + 2);
+    settle();
+    check_status(1'b1);
+    expect_unheld(1'b1, "at the end");
+  endtask
+
   // MAIN
 
   initial begin
@@ -1918,6 +2126,8 @@
       "core_reset": begin
         test_core_reset();
         test_build_reset();
+        core_reset_pulse(4);
+        test_unheld_access();
       end
       "core_reset_cfg":  test_core_reset_cfg();
       "cfg_reset":       test_cfg_reset();
