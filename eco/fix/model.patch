--- a/model/smg_model.sv
+++ b/model/smg_model.sv
@@ -248,4 +248,45 @@
     return set.word[addr];
   endfunction
 
+  // STATUS
+
+  localparam int STATUS_UNHELD_ACCESS = 4;
+
+  // unheld_access, set by an edge that samples rd_en or rd_release high with
+  // no set held and cleared by a core reset alone. A STATUS read may return
+  // any value the flag took while the request was open.
+  class smg_unheld_t;
+    bit       flag;
+    bit [1:0] read_values;    // bit v set: a read may return v
+
+    function new();
+      core_reset();
+    endfunction
+
+    function bit [1:0] values();
+      return flag ? 2'b10 : 2'b01;
+    endfunction
+
+    function void core_reset();
+      flag = 1'b0;
+      read_values |= values();
+    endfunction
+
+    function void sample(bit read, bit release_set, bit held);
+      if ((read || release_set) && !held)
+        flag = 1'b1;
+      read_values |= values();
+    endfunction
+
+    function void open_read();
+      read_values = values();
+    endfunction
+
+    function bit read_matches(logic [31:0] status);
+      if ($isunknown(status[STATUS_UNHELD_ACCESS]))
+        return 1'b0;
+      return read_values[status[STATUS_UNHELD_ACCESS]];
+    endfunction
+  endclass
+
 endpackage
