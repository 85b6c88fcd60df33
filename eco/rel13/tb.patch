diff -ru a/tb/doris_tb.sv b/tb/doris_tb.sv
--- a/tb/doris_tb.sv
+++ b/tb/doris_tb.sv
@@ -126,6 +126,8 @@
 
   real    core_period = 8.503;
   string  test_name   = "";
+  string  then_name   = "";
+  bit     then_go     = 1'b0;
   int     errors      = 0;
   real    limit_us    = 1000.0;
 
@@ -161,6 +163,15 @@
     $display("%s: %0d bench errors, ring %0d, spi %0d, mpx %0d; %0d mpx frames (%0d muted), %0d width checks",
              test_name, errors, u_host.errors, u_spi.errors, u_dsp.errors,
              u_dsp.frame_count, u_dsp.muted_count, u_dsp.width_checks);
+
+    // a run that follows keeps the counts, so the verdict covers both
+    if (then_name != "") begin
+      test_name = then_name;
+      then_name = "";
+      then_go   = 1'b1;
+      return;
+    end
+
     if (total == 0)
       $display("BENCH PASS");
     else
@@ -1747,8 +1758,9 @@
     $readmemh("tests/cases/lag_edges_words.hex", words);
     $readmemh("tests/cases/lag_edges_results.hex", results);
 
-    // the tuner clocks run through the reset with their streams held and then
-    // stop, so nothing is captured and every oldest index stays 0
+    // The tuner clocks run through the reset with their streams held and then
+    // stop, so nothing is captured. The writes of each history end with word
+    // 511, which sets its write index, and so its oldest sample, to 0.
     u_tuna.hold = 1'b1;
     u_tunb.hold = 1'b1;
     start_tuners(fast_period, fast_period);
@@ -1758,10 +1770,12 @@
     reg_write(SW_THRESHOLD, 32'h0000_C000);
     for (int k = 0; k < 17; k++)
       u_host.write_stream(words[k][46:32], words[k][31:0]);
+    u_host.write_stream(HIST_A_WINDOW + 15'd511, 32'h0);
     for (int number = 0; number < 4; number++) begin
       b_first = 17 + 17 * number;
       for (int k = 0; k < 17; k++)
         u_host.write_stream(words[b_first + k][46:32], words[b_first + k][31:0]);
+      u_host.write_stream(HIST_B_WINDOW + 15'd511, 32'h0);
       u_host.flush();
       reg_write(SW_FG_SEL, results[number][31:0]);
       irq_enable_only(EST_DONE);
@@ -3171,6 +3185,297 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Run: window_order
+  // ----------------------------------------------------------------------
+
+  // each history's memory as written, with the captured samples read back
+  // after the writes; sample p lives in word p >> 1
+  logic [15:0] order_a [0:1023];
+  logic [15:0] order_b [0:1023];
+
+  // Path B is path A delayed by ORDER_LAG samples through the taps 1 and
+  // 1/2, so the peak's neighbours differ and the fraction is not 0.
+  localparam int ORDER_LAG = 37;
+
+  // frames before the writes, 16 to an audio sample; tuner B stops first,
+  // so that the two write indices differ
+  localparam int ORDER_FRAMES_A = 768;
+  localparam int ORDER_FRAMES_B = 336;
+
+  // 12-bit noise, sign-extended to a sample
+  function automatic logic [15:0] order_noise(input int seed, input int index);
+    logic [31:0] x;
+    x = 32'(index) * 32'h9E37_79B1 + 32'(seed) * 32'h85EB_CA77;
+    x = x ^ (x >> 15);
+    x = x * 32'h2C1B_3C6D;
+    x = x ^ (x >> 12);
+    return {{4{x[31]}}, x[31:20]};
+  endfunction
+
+  task automatic order_contents();
+    logic [15:0] half;
+    for (int p = 0; p < 1024; p++)
+      order_a[p] = order_noise(1, p);
+    for (int p = 0; p < 1024; p++) begin
+      if (p > ORDER_LAG) begin
+        half = order_a[p - ORDER_LAG - 1];
+        order_b[p] = order_a[p - ORDER_LAG] + {half[15], half[15:1]};
+      end else begin
+        order_b[p] = order_noise(2, p);
+      end
+    end
+  endtask
+
+  function automatic logic [31:0] order_word(input int tuner, input int word);
+    if (tuner == 0)
+      return {order_a[2 * word + 1], order_a[2 * word]};
+    return {order_b[2 * word + 1], order_b[2 * word]};
+  endfunction
+
+  // floor of the square root of a value below 2^40
+  function automatic longint order_root(input longint value);
+    longint root;
+    longint trial;
+    root = 0;
+    for (int k = 19; k >= 0; k--) begin
+      trial = root | (longint'(1) << k);
+      if (trial * trial <= value)
+        root = trial;
+    end
+    return root;
+  endfunction
+
+  typedef struct {
+    int          lag;
+    int          fraction;
+    logic [31:0] peak;
+    logic [31:0] root_a;
+    logic [31:0] root_b;
+    logic [31:0] ratio;
+    bit          lag_fault;
+    bit          level_fault;
+  } order_result_t;
+
+  // Results of an estimate with the arithmetic of the specification's
+  // correlator section, tuner A in the foreground. The oldest sample of
+  // each history is the one at its write index.
+  function automatic order_result_t order_expected(input int index_a, input int index_b, input longint threshold);
+    order_result_t result;
+    longint        a [0:1023];
+    longint        b [0:1023];
+    longint        sums [0:511];
+    longint        total;
+    longint        energy_a;
+    longint        energy_b;
+    longint        slope;
+    longint        curve;
+    longint        quotient;
+    longint        root_a;
+    longint        root_b;
+    int            best;
+
+    // logical order
+    for (int k = 0; k < 1024; k++) begin
+      a[k] = longint'($signed(order_a[(k + index_a) % 1024]));
+      b[k] = longint'($signed(order_b[(k + index_b) % 1024]));
+    end
+
+    // R(L) at index L + 256, wrapped to 40 bits
+    for (int k = 0; k < 512; k++) begin
+      total = 0;
+      for (int n = 0; n < 512; n++)
+        total = total + a[256 + n] * b[n + k];
+      sums[k] = (total <<< 24) >>> 24;
+    end
+
+    // first greatest R over rising lags
+    best = 0;
+    for (int k = 1; k < 512; k++)
+      if (sums[k] > sums[best])
+        best = k;
+    result.lag  = best - 256;
+    result.peak = 32'(sums[best] >>> 8);
+
+    result.fraction = 0;
+    if (best > 0 && best < 511) begin
+      slope    = sums[best + 1] - sums[best - 1];
+      curve    = 2 * sums[best] - sums[best - 1] - sums[best + 1];
+      quotient = ((slope < 0 ? -slope : slope) * 512) / curve;
+      result.fraction = int'(slope < 0 ? -quotient : quotient);
+    end
+
+    energy_a = 0;
+    energy_b = 0;
+    for (int k = 256; k < 768; k++) begin
+      energy_a = energy_a + a[k] * a[k];
+      energy_b = energy_b + b[k] * b[k];
+    end
+    root_a = order_root(energy_a);
+    root_b = order_root(energy_b);
+    result.root_a = 32'(root_a);
+    result.root_b = 32'(root_b);
+
+    if (root_a * 4096 / root_b > 65535)
+      result.ratio = 32'h0000_FFFF;
+    else
+      result.ratio = 32'(root_a * 4096 / root_b);
+
+    result.lag_fault   = result.lag < -254 || result.lag > 253;
+    result.level_fault = !(sums[best] > 0 && sums[best] * 65536 >= threshold * root_a * root_b);
+    return result;
+  endfunction
+
+  // One tuner sends `frames` frames. Its clock stops 64 cycles after the
+  // stream is held, when the last word has crossed, because the idle tuner
+  // clocks would take most of the simulation time of the writes.
+  task automatic order_frames(input int tuner, input longint frames);
+    longint target;
+    if (tuner == 0) begin
+      target = u_tuna.frames_sent + frames;
+      u_tuna.running = 1'b1;
+      u_tuna.hold    = 1'b0;
+      while (u_tuna.frames_sent < target)
+        core_wait(8);
+      u_tuna.hold = 1'b1;
+      while (!u_tuna.paused)
+        core_wait(8);
+      core_wait(64);
+      u_tuna.running = 1'b0;
+    end else begin
+      target = u_tunb.frames_sent + frames;
+      u_tunb.running = 1'b1;
+      u_tunb.hold    = 1'b0;
+      while (u_tunb.frames_sent < target)
+        core_wait(8);
+      u_tunb.hold = 1'b1;
+      while (!u_tunb.paused)
+        core_wait(8);
+      core_wait(64);
+      u_tunb.running = 1'b0;
+    end
+  endtask
+
+  // read once the last word has passed the filter and the audio decimator
+  task automatic order_status(output logic [31:0] data);
+    core_wait(2000);
+    reg_read(HIST_STATUS, data);
+  endtask
+
+  // The captures after a write of the whole history must land in sample 0
+  // and on, and the word at the write index before the writes must keep
+  // its written value. The captured samples are kept for the estimate.
+  task automatic order_capture(input int tuner, input int frames, input int old_index, output int fill,
+                               input string what);
+    logic [14:0] base;
+    logic [14:0] addresses [];
+    logic [31:0] values [];
+    logic [31:0] data;
+    logic [31:0] written;
+    logic [31:0] old_word;
+
+    order_frames(tuner, frames);
+    order_status(data);
+    fill = tuner == 0 ? int'(data[10:0]) : int'(data[26:16]);
+    base = tuner == 0 ? HIST_A_WINDOW : HIST_B_WINDOW;
+    addresses = '{base, base + 15'(old_index / 2)};
+    u_host.read_many(addresses, values);
+    written  = order_word(tuner, 0);
+    old_word = order_word(tuner, old_index / 2);
+    note($sformatf("%s: fill %0d, word 0 reads %h (written %h), word %0d reads %h (written %h)", what, fill,
+                   values[0], written, old_index / 2, values[1], old_word));
+    if (fill != frames / 16)
+      fail($sformatf("%s: fill counter %0d after %0d frames, %0d expected", what, fill, frames, frames / 16));
+    if (values[0][15:0] == written[15:0])
+      fail($sformatf("%s: sample 0 still holds its written value %h", what, written[15:0]));
+    if (fill == 1 && values[0][31:16] != written[31:16])
+      fail($sformatf("%s: sample 1 reads %h after one capture, written %h", what, values[0][31:16],
+                     written[31:16]));
+    if (fill == 2 && values[0][31:16] == written[31:16])
+      fail($sformatf("%s: sample 1 still holds its written value %h after two captures", what, written[31:16]));
+    if (old_index / 2 > 0 && values[1] != old_word)
+      fail($sformatf("%s: word %0d at the old write index %0d reads %h, written %h", what, old_index / 2,
+                     old_index, values[1], old_word));
+
+    if (tuner == 0) begin
+      order_a[0] = values[0][15:0];
+      if (fill > 1)
+        order_a[1] = values[0][31:16];
+    end else begin
+      order_b[0] = values[0][15:0];
+      if (fill > 1)
+        order_b[1] = values[0][31:16];
+    end
+  endtask
+
+  task automatic run_window_order();
+    order_result_t expected;
+    logic [14:0]   addresses [];
+    logic [31:0]   values [];
+    logic [31:0]   data;
+    int            index_a;
+    int            index_b;
+    int            fill_a;
+    int            fill_b;
+
+    order_contents();
+
+    // captures from both tuners after the reset
+    u_tuna.channel = 60;
+    u_tunb.channel = 21;
+    u_tuna.hold    = 1'b1;
+    u_tunb.hold    = 1'b1;
+    start_tuners(fast_period, fast_period);
+    chip_reset();
+    fork
+      order_frames(0, ORDER_FRAMES_A);
+      order_frames(1, ORDER_FRAMES_B);
+    join
+
+    // nothing was written since the reset, so each write index stands at
+    // its fill count
+    order_status(data);
+    index_a = int'(data[10:0]);
+    index_b = int'(data[26:16]);
+    note($sformatf("fill counters %0d and %0d before the writes", index_a, index_b));
+    if (index_a < 1 || index_a > 1023 || index_b < 1 || index_b > 1023 || index_a == index_b)
+      fail($sformatf("fill counters %0d and %0d: each must lie within 1 to 1,023, and they must differ",
+                     index_a, index_b));
+
+    // both histories written whole, words 0 to 511 in that order
+    for (int w = 0; w < 512; w++)
+      u_host.write_stream(HIST_A_WINDOW + 15'(w), order_word(0, w));
+    for (int w = 0; w < 512; w++)
+      u_host.write_stream(HIST_B_WINDOW + 15'(w), order_word(1, w));
+    u_host.flush();
+    reg_expect(HIST_STATUS, 32'h0, 32'hC7FF_0FFF, "no write refused, both fill counters 0 after the writes");
+
+    // one capture in history A, two in history B
+    order_capture(0, 16, index_a, fill_a, "history A");
+    order_capture(1, 32, index_b, fill_b, "history B");
+
+    // The captures moved the oldest sample of history A to sample 1 and that
+    // of history B to sample 2, so the peak lies at ORDER_LAG - 1.
+    expected = order_expected(fill_a, fill_b, 64'h8000);
+    reg_write(SW_THRESHOLD, 32'h0000_8000);
+    irq_enable_only(EST_DONE);
+    reg_write(SW_COMMAND, 32'h2);
+    wait_irq_pin(ESTIMATE_WAIT_US, "estimate after the writes");
+    addresses = '{SW_FLAGS, SW_LAG, SW_FRACTION, SW_RATIO, SW_PEAK, SW_ROOT_A, SW_ROOT_B};
+    u_host.read_many(addresses, values);
+    note($sformatf("expected lag %0d fraction %0d ratio %h peak %h roots %0d %0d, lag fault %0d, level fault %0d",
+                   expected.lag, expected.fraction, expected.ratio, expected.peak, expected.root_a,
+                   expected.root_b, expected.lag_fault, expected.level_fault));
+    note($sformatf("measured lag %0d fraction %0d ratio %h peak %h roots %0d %0d, flags %h",
+                   signed_field(values[1]), signed_field(values[2]), values[3], values[4], values[5], values[6],
+                   values[0]));
+    if (signed_field(values[1]) != expected.lag || signed_field(values[2]) != expected.fraction
+        || values[3] != expected.ratio || values[4] != expected.peak || values[5] != expected.root_a
+        || values[6] != expected.root_b || values[0][1] != expected.lag_fault
+        || values[0][2] != expected.level_fault)
+      fail("estimate after the writes differs from the arithmetic on the written order");
+  endtask
+
+  // ----------------------------------------------------------------------
   // Runs
   // ----------------------------------------------------------------------
 
@@ -3186,6 +3491,8 @@
       test_name = "workload";
     if ($value$plusargs("period_ns=%f", core_period))
       ;
+    if ($value$plusargs("then=%s", then_name))
+      ;
     note($sformatf("core period %0.3f ns", core_period));
     fast_period = core_period;
     check_stimulus();
@@ -3201,11 +3508,23 @@
       "stopped":     limit_us = 3000.0;
       "sync_record": limit_us = 16000.0;
       "frame_errors": limit_us = 4000.0;
+      "window_order": limit_us = 8000.0;
       default: begin
         fail($sformatf("no run named %s", test_name));
+        then_name = "";
         finish_run();
       end
     endcase
+
+    // Only window_order can follow another run, because it sets every model
+    // it uses and starts with a chip reset.
+    if (then_name == "window_order") begin
+      limit_us = limit_us + 8000.0;
+    end else if (then_name != "") begin
+      fail($sformatf("no run named %s to follow %s", then_name, test_name));
+      then_name = "";
+      finish_run();
+    end
     run_go = 1'b1;
   end
 
@@ -3296,5 +3615,15 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_go);
+    if (then_name == "window_order")
+      wait (then_go);
+    if (test_name == "window_order") begin
+      run_window_order();
+      finish_run();
+    end
+  end
 
 endmodule
