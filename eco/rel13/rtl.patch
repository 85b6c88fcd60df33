diff -ru a/rtl/history.sv b/rtl/history.sv
--- a/rtl/history.sv
+++ b/rtl/history.sv
@@ -76,6 +76,7 @@
   logic        data_clk;
   logic        clear_clk;
   logic        capture_clk;
+  logic        index_clk;
   logic        fill_clk;
 
   logic [2:0]  window_read_pipe;
@@ -209,7 +210,7 @@
     end
   end
 
-  // write index and newest stamp
+  // newest stamp
   clock_gate u_capture_gate (
     .clk       (clk),
     .enable    (capture),
@@ -219,14 +220,32 @@
 
   always_ff @(posedge capture_clk or negedge rst_n) begin
     if (!rst_n) begin
-      write_index  <= '0;
       newest_stamp <= '0;
     end else begin
-      write_index  <= write_index + 10'd1;
       newest_stamp <= stamp;
     end
   end
 
+  // A window write of word w points the write index past it, at sample
+  // 2w + 2, so that a history written whole from word 0 to word 511 has
+  // sample 0 as its oldest.
+  clock_gate u_index_gate (
+    .clk       (clk),
+    .enable    (capture | window_write),
+    .scan_en   (scan_en),
+    .gated_clk (index_clk)
+  );
+
+  always_ff @(posedge index_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_index <= '0;
+    end else if (capture) begin
+      write_index <= write_index + 10'd1;
+    end else begin
+      write_index <= {reg_addr[8:0], 1'b0} + 10'd2;
+    end
+  end
+
   // fill counter
   clock_gate u_fill_gate (
     .clk       (clk),
