diff -ru a/rtl/doris_core.sv b/rtl/doris_core.sv
--- a/rtl/doris_core.sv
+++ b/rtl/doris_core.sv
@@ -114,6 +114,10 @@
   logic [31:0]               raw_b_word;
   logic                      tuna_held;
   logic                      tunb_held;
+  logic                      tuna_err_toggle;
+  logic                      tunb_err_toggle;
+  logic                      tuna_frame_error;
+  logic                      tunb_frame_error;
 
   // channel filters
   logic                      filt_a_valid;
@@ -341,48 +345,50 @@
   );
 
   reg_file u_regs (
-    .clk             (clk),
-    .rst_n           (core_rst_n),
-    .scan_en         (scan_en),
-    .dp_rst_n        (dp_rst_n),
-    .cmd_frame       (cmd_frame),
-    .cmd_toggle      (cmd_toggle),
-    .resp_frame      (resp_frame),
-    .resp_toggle     (resp_toggle),
-    .unit_req        (unit_req),
-    .unit_write      (unit_write),
-    .unit_addr       (unit_addr),
-    .unit_wdata      (unit_wdata),
-    .unit_ack        (unit_ack),
-    .unit_rdata      (unit_rdata),
-    .scan_run        (scan_run),
-    .mpx_enable      (mpx_enable),
-    .srst_tuna       (srst_tuna),
-    .srst_tunb       (srst_tunb),
-    .srst_mpx        (srst_mpx),
-    .srst_core       (srst_core),
-    .units_ready     (units_ready),
-    .tuna_word       (raw_a_valid),
-    .tunb_word       (raw_b_valid),
-    .fg_sel          (fg_sel),
-    .est_busy        (est_busy),
-    .switch_busy     (switch_busy),
-    .hist_full       (hist_full),
-    .scan_active     (scan_active),
-    .rds_sync        (rds_sync),
-    .evt_est_done    (evt_est_done),
-    .evt_switch_done (evt_switch_done),
-    .evt_refused     (evt_refused),
-    .evt_est_invalid (evt_est_invalid),
-    .evt_scan_pass   (evt_scan_pass),
-    .evt_swap        (evt_swap),
-    .evt_slip        (evt_slip),
-    .evt_pi          (evt_pi),
-    .sts_irq         (sts_irq),
-    .sts_scan        (sts_scan),
-    .sts_switch      (sts_switch),
-    .sts_sync        (sts_sync),
-    .sts_ready       (sts_ready)
+    .clk              (clk),
+    .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
+    .dp_rst_n         (dp_rst_n),
+    .cmd_frame        (cmd_frame),
+    .cmd_toggle       (cmd_toggle),
+    .resp_frame       (resp_frame),
+    .resp_toggle      (resp_toggle),
+    .unit_req         (unit_req),
+    .unit_write       (unit_write),
+    .unit_addr        (unit_addr),
+    .unit_wdata       (unit_wdata),
+    .unit_ack         (unit_ack),
+    .unit_rdata       (unit_rdata),
+    .scan_run         (scan_run),
+    .mpx_enable       (mpx_enable),
+    .srst_tuna        (srst_tuna),
+    .srst_tunb        (srst_tunb),
+    .srst_mpx         (srst_mpx),
+    .srst_core        (srst_core),
+    .units_ready      (units_ready),
+    .tuna_word        (raw_a_valid),
+    .tunb_word        (raw_b_valid),
+    .tuna_frame_error (tuna_frame_error),
+    .tunb_frame_error (tunb_frame_error),
+    .fg_sel           (fg_sel),
+    .est_busy         (est_busy),
+    .switch_busy      (switch_busy),
+    .hist_full        (hist_full),
+    .scan_active      (scan_active),
+    .rds_sync         (rds_sync),
+    .evt_est_done     (evt_est_done),
+    .evt_switch_done  (evt_switch_done),
+    .evt_refused      (evt_refused),
+    .evt_est_invalid  (evt_est_invalid),
+    .evt_scan_pass    (evt_scan_pass),
+    .evt_swap         (evt_swap),
+    .evt_slip         (evt_slip),
+    .evt_pi           (evt_pi),
+    .sts_irq          (sts_irq),
+    .sts_scan         (sts_scan),
+    .sts_switch       (sts_switch),
+    .sts_sync         (sts_sync),
+    .sts_ready        (sts_ready)
   );
 
   // ----------------------------------------------------------------------
@@ -396,18 +402,21 @@
     .fs          (tuna_fs),
     .sd          (tuna_sd),
     .word        (tuna_word),
-    .word_toggle (tuna_toggle)
+    .word_toggle (tuna_toggle),
+    .err_toggle  (tuna_err_toggle)
   );
 
   word_handoff u_tuna_handoff (
-    .clk          (clk),
-    .rst_n        (dp_rst_n),
-    .scan_en      (scan_en),
-    .src_in_reset (tuna_held),
-    .toggle_in    (tuna_toggle),
-    .word_in      (tuna_word),
-    .valid        (raw_a_valid),
-    .word         (raw_a_word)
+    .clk           (clk),
+    .rst_n         (dp_rst_n),
+    .scan_en       (scan_en),
+    .src_in_reset  (tuna_held),
+    .toggle_in     (tuna_toggle),
+    .word_in       (tuna_word),
+    .err_toggle_in (tuna_err_toggle),
+    .valid         (raw_a_valid),
+    .word          (raw_a_word),
+    .frame_error   (tuna_frame_error)
   );
 
   tuner_rx u_tunb_rx (
@@ -417,18 +426,21 @@
     .fs          (tunb_fs),
     .sd          (tunb_sd),
     .word        (tunb_word),
-    .word_toggle (tunb_toggle)
+    .word_toggle (tunb_toggle),
+    .err_toggle  (tunb_err_toggle)
   );
 
   word_handoff u_tunb_handoff (
-    .clk          (clk),
-    .rst_n        (dp_rst_n),
-    .scan_en      (scan_en),
-    .src_in_reset (tunb_held),
-    .toggle_in    (tunb_toggle),
-    .word_in      (tunb_word),
-    .valid        (raw_b_valid),
-    .word         (raw_b_word)
+    .clk           (clk),
+    .rst_n         (dp_rst_n),
+    .scan_en       (scan_en),
+    .src_in_reset  (tunb_held),
+    .toggle_in     (tunb_toggle),
+    .word_in       (tunb_word),
+    .err_toggle_in (tunb_err_toggle),
+    .valid         (raw_b_valid),
+    .word          (raw_b_word),
+    .frame_error   (tunb_frame_error)
   );
 
   // ----------------------------------------------------------------------
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -36,6 +36,8 @@
   input  logic                   units_ready,
   input  logic                   tuna_word,
   input  logic                   tunb_word,
+  input  logic                   tuna_frame_error,
+  input  logic                   tunb_frame_error,
   input  logic                   fg_sel,
   input  logic                   est_busy,
   input  logic                   switch_busy,
@@ -67,11 +69,12 @@
 
   localparam logic [31:0] CHIP_ID = 32'h444F_0100;
 
-  localparam logic [14:0] ADDR_ID     = 15'h0000;
-  localparam logic [14:0] ADDR_CTRL   = 15'h0001;
-  localparam logic [14:0] ADDR_STATUS = 15'h0002;
-  localparam logic [14:0] ADDR_IRQ    = 15'h0003;
-  localparam logic [14:0] ADDR_IRQ_EN = 15'h0004;
+  localparam logic [14:0] ADDR_ID        = 15'h0000;
+  localparam logic [14:0] ADDR_CTRL      = 15'h0001;
+  localparam logic [14:0] ADDR_STATUS    = 15'h0002;
+  localparam logic [14:0] ADDR_IRQ       = 15'h0003;
+  localparam logic [14:0] ADDR_IRQ_EN    = 15'h0004;
+  localparam logic [14:0] ADDR_FRAME_ERR = 15'h0005;
 
 
   // tuner watchdog, about 32 frames at the nominal rate
@@ -113,6 +116,14 @@
   logic                     irq_clk;
   logic                     tuna_idle_clk;
   logic                     tunb_idle_clk;
+  logic [7:0]               err_a;
+  logic [7:0]               err_b;
+  logic [7:0]               err_a_next;
+  logic [7:0]               err_b_next;
+  logic                     err_a_write;
+  logic                     err_b_write;
+  logic                     err_a_clk;
+  logic                     err_b_clk;
 
   // ----------------------------------------------------------------------
   // Command handoff from the ring domain
@@ -327,21 +338,22 @@
 
   always_comb begin
     case (addr)
-      ADDR_ID:     global_rdata = CHIP_ID;
-      ADDR_CTRL:   global_rdata = {24'd0, ctrl};
-      ADDR_STATUS: global_rdata = {23'd0,
-                                   rds_sync,
-                                   scan_active,
-                                   hist_full,
-                                   switch_busy,
-                                   est_busy,
-                                   fg_sel,
-                                   tunb_alive,
-                                   tuna_alive,
-                                   sts_ready};
-      ADDR_IRQ:    global_rdata = {22'd0, irq};
-      ADDR_IRQ_EN: global_rdata = {22'd0, irq_enable};
-      default:     global_rdata = '0;
+      ADDR_ID:        global_rdata = CHIP_ID;
+      ADDR_CTRL:      global_rdata = {24'd0, ctrl};
+      ADDR_STATUS:    global_rdata = {23'd0,
+                                      rds_sync,
+                                      scan_active,
+                                      hist_full,
+                                      switch_busy,
+                                      est_busy,
+                                      fg_sel,
+                                      tunb_alive,
+                                      tuna_alive,
+                                      sts_ready};
+      ADDR_IRQ:       global_rdata = {22'd0, irq};
+      ADDR_IRQ_EN:    global_rdata = {22'd0, irq_enable};
+      ADDR_FRAME_ERR: global_rdata = {16'd0, err_b, err_a};
+      default:        global_rdata = '0;
     endcase
   end
 
@@ -398,6 +410,65 @@
   assign tunb_alive = (tunb_idle != '1);
 
   // ----------------------------------------------------------------------
+  // Frame sync error counts
+  // ----------------------------------------------------------------------
+
+  // A subtracting write stops at 0 and an error in the same cycle is added
+  // after it, so the host's write-back of a read count keeps later errors.
+  assign err_a_write = global_write & (addr == ADDR_FRAME_ERR) & wdata[16];
+  assign err_b_write = global_write & (addr == ADDR_FRAME_ERR) & wdata[17];
+
+  always_comb begin
+    err_a_next = err_a;
+    if (err_a_write) begin
+      err_a_next = (wdata[7:0] > err_a) ? 8'd0 : err_a - wdata[7:0];
+    end
+    if (tuna_frame_error && err_a_next != 8'hFF) begin
+      err_a_next = err_a_next + 8'd1;
+    end
+  end
+
+  always_comb begin
+    err_b_next = err_b;
+    if (err_b_write) begin
+      err_b_next = (wdata[15:8] > err_b) ? 8'd0 : err_b - wdata[15:8];
+    end
+    if (tunb_frame_error && err_b_next != 8'hFF) begin
+      err_b_next = err_b_next + 8'd1;
+    end
+  end
+
+  clock_gate u_err_a_gate (
+    .clk       (clk),
+    .enable    ((tuna_frame_error & (err_a != 8'hFF)) | err_a_write),
+    .scan_en   (scan_en),
+    .gated_clk (err_a_clk)
+  );
+
+  always_ff @(posedge err_a_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      err_a <= '0;
+    end else begin
+      err_a <= err_a_next;
+    end
+  end
+
+  clock_gate u_err_b_gate (
+    .clk       (clk),
+    .enable    ((tunb_frame_error & (err_b != 8'hFF)) | err_b_write),
+    .scan_en   (scan_en),
+    .gated_clk (err_b_clk)
+  );
+
+  always_ff @(posedge err_b_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      err_b <= '0;
+    end else begin
+      err_b <= err_b_next;
+    end
+  end
+
+  // ----------------------------------------------------------------------
   // Status pins
   // ----------------------------------------------------------------------
 
diff -ru a/rtl/tuner_rx.sv b/rtl/tuner_rx.sv
--- a/rtl/tuner_rx.sv
+++ b/rtl/tuner_rx.sv
@@ -9,7 +9,8 @@
   input  logic        fs,
   input  logic        sd,
   output logic [31:0] word,
-  output logic        word_toggle
+  output logic        word_toggle,
+  output logic        err_toggle
 );
 
   logic        fs_in;
@@ -21,6 +22,9 @@
   logic        frame_clk;
   logic        frame_end;
   logic        word_clk;
+  logic        restart;
+  logic        restarted;
+  logic        sync_error;
 
   // port registers
   always_ff @(posedge clk or negedge rst_n) begin
@@ -83,4 +87,29 @@
     end
   end
 
+  // frame sync errors
+  assign restart    = fs_in & active;
+  assign sync_error = restart & ~restarted;
+
+  // Only the first restart after a complete frame is an error, because the
+  // true sync that follows a stray one restarts a frame that held no word.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      restarted <= 1'b0;
+    end else if (restart) begin
+      restarted <= 1'b1;
+    end else if (frame_end) begin
+      restarted <= 1'b0;
+    end
+  end
+
+  // error toggle, a crossing source on the free clock
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      err_toggle <= 1'b0;
+    end else if (sync_error) begin
+      err_toggle <= ~err_toggle;
+    end
+  end
+
 endmodule
diff -ru a/rtl/word_handoff.sv b/rtl/word_handoff.sv
--- a/rtl/word_handoff.sv
+++ b/rtl/word_handoff.sv
@@ -9,8 +9,10 @@
   input  logic        src_in_reset,
   input  logic        toggle_in,
   input  logic [31:0] word_in,
+  input  logic        err_toggle_in,
   output logic        valid,
-  output logic [31:0] word
+  output logic [31:0] word,
+  output logic        frame_error
 );
 
   logic       toggle_sync;
@@ -19,6 +21,8 @@
   logic       armed;
   logic       take;
   logic       word_clk;
+  logic       err_sync;
+  logic       err_seen;
 
   sync_2ff u_toggle_sync (
     .clk   (clk),
@@ -70,4 +74,22 @@
     end
   end
 
+  // frame sync error pulse, armed as the words are
+  sync_2ff u_err_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (err_toggle_in),
+    .q     (err_sync)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      err_seen    <= 1'b0;
+      frame_error <= 1'b0;
+    end else begin
+      err_seen    <= err_sync;
+      frame_error <= armed & (err_sync != err_seen);
+    end
+  end
+
 endmodule
