--- a/rtl/smg.sv
+++ b/rtl/smg.sv
@@ -104,6 +104,7 @@
   logic        set_done;
   logic [4:0]  set_count;
   logic        set_held;
+  logic        unheld_access;
   logic        pair_free;
   logic        busy;
   logic [1:0]  lag0_en;
@@ -178,6 +179,7 @@
     .cfg_out_shift  (cfg_out_shift),
     .busy           (busy),
     .set_held       (set_held),
+    .unheld_access  (unheld_access),
     .set_done       (set_done),
     .set_discarded  (set_discarded)
   );
@@ -403,6 +405,7 @@
     .set_done     (set_done),
     .set_count    (set_count),
     .set_held     (set_held),
+    .unheld_access (unheld_access),
     .lag0_en      (lag0_en),
     .lag0_we      (lag0_we),
     .lag0_addr0   (lag0_addr0),
--- a/rtl/smg_read_port.sv
+++ b/rtl/smg_read_port.sv
@@ -17,6 +17,7 @@
   input  logic        set_done,
   input  logic [4:0]  set_count,
   output logic        set_held,
+  output logic        unheld_access,
   output logic [1:0]  lag0_en,
   output logic [1:0]  lag0_we,
   output logic [8:0]  lag0_addr0,
@@ -43,6 +44,7 @@
   logic [1:0][4:0] pair_count;
   logic            release_set;
   logic            publish;
+  logic            ready_next;
   logic [1:0]      block;
   logic [3:0]      row;
   logic [3:0]      col;
@@ -134,6 +136,20 @@
 
   assign set_held = rd_set_ready;
 
+  // UNHELD ACCESS
+  // A read or release acts only if a set is held after the edge that samples
+  // it, so the flag sets at that edge from rd_set_ready's next value, and
+  // holds until the next core reset.
+  assign ready_next = ~release_set & (publish | rd_set_ready);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      unheld_access <= 1'b0;
+    end else if ((rd_en | rd_release) & ~ready_next) begin
+      unheld_access <= 1'b1;
+    end
+  end
+
   // READ ADDRESS
   assign block = addr_pin[9:8];
   assign row = addr_pin[7:4];
--- a/rtl/smg_regs.sv
+++ b/rtl/smg_regs.sv
@@ -16,6 +16,7 @@
   output logic [3:0]   cfg_out_shift,
   input  logic         busy,
   input  logic         set_held,
+  input  logic         unheld_access,
   input  logic         set_done,
   input  logic         set_discarded
 );
@@ -170,7 +171,7 @@
     end else if (addr_hold == ADDR_CONFIG) begin
       read_value = {12'd0, pending_out_shift, 5'd0, pending_resp_shift, 3'd0, pending_count};
     end else if (addr_hold == ADDR_STATUS) begin
-      read_value = {8'd0, sets_discarded_count, sets_done_count, 4'd0, set_held, busy, commit_rejected, cfg_valid};
+      read_value = {8'd0, sets_discarded_count, sets_done_count, 3'd0, unheld_access, set_held, busy, commit_rejected, cfg_valid};
     end
   end
 
