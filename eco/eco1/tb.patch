--- a/tb/doris_tb.sv
+++ b/tb/doris_tb.sv
@@ -42,15 +42,24 @@
   wire        mpx_mute;
   wire [3:0]  scan_out;
 
+  // extra frame syncs from the bench, on top of each tuner model's own
+  wire        tuna_model_fs;
+  wire        tunb_model_fs;
+  logic       tuna_stray = 1'b0;
+  logic       tunb_stray = 1'b0;
+
+  assign tuna_fs = tuna_model_fs | tuna_stray;
+  assign tunb_fs = tunb_model_fs | tunb_stray;
+
   tuner_source #(.NOISE_SALT(32'h1000)) u_tuna (
     .clk (tuna_clk),
-    .fs  (tuna_fs),
+    .fs  (tuna_model_fs),
     .sd  (tuna_sd)
   );
 
   tuner_source #(.NOISE_SALT(32'h2000)) u_tunb (
     .clk (tunb_clk),
-    .fs  (tunb_fs),
+    .fs  (tunb_model_fs),
     .sd  (tunb_sd)
   );
 
@@ -2318,6 +2327,850 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Run: frame_errors
+  // ----------------------------------------------------------------------
+
+  localparam logic [14:0] FRAME_ERR_ADDR = 15'h0005;
+
+  // FRAME_ERR write bits
+  localparam int SUB_A = 16;
+  localparam int SUB_B = 17;
+
+  // offsets of the strays that meet an access, in core cycles from the
+  // first core edge after its command frame closes
+  localparam int SWEEP_FIRST = -9;
+  localparam int SWEEP_LAST  = 3;
+
+  // Frame n of tuner A carries the word 0xA0000000 + n, and of tuner B
+  // 0xB0000000 + n, so the filter delay lines show which frames reached
+  // the core.
+  function automatic logic [31:0] frame_tag(input int tuner, input longint frame);
+    return (tuner == 0 ? 32'hA000_0000 : 32'hB000_0000) + 32'(frame);
+  endfunction
+
+  // receiver model of the restart rule, one entry a tuner
+  int     expected_count [2];
+  bit     toggle_parity  [2];
+  longint restart_frame  [2];
+  longint anchor_frame   [2];
+  bit     lost_a [longint];
+  bit     lost_b [longint];
+
+  // tuner model access
+  function automatic longint frames_sent(input int tuner);
+    return tuner == 0 ? u_tuna.frames_sent : u_tunb.frames_sent;
+  endfunction
+
+  // frame and clock on the pin between two rising edges
+  function automatic longint pin_frame(input int tuner);
+    return frames_sent(tuner) - 1;
+  endfunction
+
+  function automatic int pin_bit(input int tuner);
+    return ((tuner == 0 ? u_tuna.bit_index : u_tunb.bit_index) + 31) % 32;
+  endfunction
+
+  function automatic bit stream_paused(input int tuner);
+    return tuner == 0 ? u_tuna.paused : u_tunb.paused;
+  endfunction
+
+  function automatic bit frame_lost(input int tuner, input longint frame);
+    return tuner == 0 ? lost_a.exists(frame) : lost_b.exists(frame);
+  endfunction
+
+  task automatic mark_lost(input int tuner, input longint frame);
+    if (tuner == 0)
+      lost_a[frame] = 1'b1;
+    else
+      lost_b[frame] = 1'b1;
+  endtask
+
+  task automatic tuner_fall(input int tuner);
+    if (tuner == 0)
+      @(negedge tuna_clk);
+    else
+      @(negedge tunb_clk);
+  endtask
+
+  task automatic set_stray(input int tuner, input bit value);
+    if (tuner == 0)
+      tuna_stray = value;
+    else
+      tunb_stray = value;
+  endtask
+
+  // the model reads the pattern when a frame starts
+  task automatic keep_tags(input int tuner);
+    forever begin
+      tuner_fall(tuner);
+      if (tuner == 0)
+        u_tuna.pattern = frame_tag(0, u_tuna.frames_sent);
+      else
+        u_tunb.pattern = frame_tag(1, u_tunb.frames_sent);
+    end
+  endtask
+
+  // A restart counts only after a complete frame since the last one.
+  task automatic model_restart(input int tuner, input longint frame, input bit counted);
+    if (restart_frame[tuner] < frame - 1) begin
+      toggle_parity[tuner] = ~toggle_parity[tuner];
+      if (counted && expected_count[tuner] < 255)
+        expected_count[tuner] = expected_count[tuner] + 1;
+    end
+    restart_frame[tuner] = frame;
+    mark_lost(tuner, frame);
+  endtask
+
+  // a reset of the tuner domain clears restarted and the error toggle
+  task automatic model_tuner_reset(input int tuner);
+    restart_frame[tuner] = -2;
+    toggle_parity[tuner] = 1'b0;
+  endtask
+
+  // An extra frame sync of `width` clocks from clock `position` of
+  // `frame`, raised on a falling edge so the receiver registers it with
+  // that clock's data.
+  task automatic stray_at(input int tuner, input longint frame, input int position, input int width,
+                          input bit counted);
+    longint shown_frame;
+    int     shown_bit;
+    bit     found;
+    for (int k = 0; k < width; k++)
+      if ((position + k) % 32 != 0)
+        model_restart(tuner, frame + (position + k) / 32, counted);
+    found = 1'b0;
+    while (!found) begin
+      tuner_fall(tuner);
+      shown_frame = pin_frame(tuner);
+      shown_bit   = pin_bit(tuner);
+      if (stream_paused(tuner))
+        continue;
+      if (shown_frame > frame || (shown_frame == frame && shown_bit > position)) begin
+        fail($sformatf("stray sync of tuner %0d missed frame %0d clock %0d", tuner, frame, position));
+        return;
+      end
+      found = shown_frame == frame && shown_bit == position;
+    end
+    set_stray(tuner, 1'b1);
+    repeat (width)
+      tuner_fall(tuner);
+    set_stray(tuner, 1'b0);
+  endtask
+
+  task automatic stray(input int tuner, input int ahead, input int position, input int width, input bit counted);
+    tuner_fall(tuner);
+    stray_at(tuner, pin_frame(tuner) + ahead, position, width, counted);
+  endtask
+
+  task automatic stray_both(input int ahead, input int position, input int width, input bit counted);
+    fork
+      stray(0, ahead, position, width, counted);
+      stray(1, ahead, position, width, counted);
+    join
+  endtask
+
+  // core period as the simulator runs it, measured at the start
+  realtime core_step = 8.504;
+
+  // frame on the pin of a running stream at another time
+  task automatic frame_near(input int tuner, input realtime when, output longint frame);
+    realtime fall_time;
+    int      position;
+    tuner_fall(tuner);
+    fall_time = $realtime;
+    position  = pin_bit(tuner) + int'($floor((when - fall_time) / core_step + 0.5));
+    frame     = pin_frame(tuner) + longint'($floor(real'(position) / 32.0));
+  endtask
+
+  // The streams stop after a complete frame. A stray frame must never run
+  // into the gap, where it would end as a word, so the frame after the
+  // last restart is awaited first. Both stop on the same edge, which keeps
+  // strays on both in the same core cycles.
+  task automatic pause_both();
+    while (pin_frame(0) <= restart_frame[0] || pin_frame(1) <= restart_frame[1])
+      tuner_fall(0);
+    u_tuna.hold = 1'b1;
+    u_tunb.hold = 1'b1;
+    while (!u_tuna.paused || !u_tunb.paused)
+      core_wait(8);
+    core_wait(40);
+  endtask
+
+  task automatic resume_both();
+    u_tuna.hold = 1'b0;
+    u_tunb.hold = 1'b0;
+  endtask
+
+  // FRAME_ERR against the model
+  function automatic logic [31:0] model_counts();
+    return {16'h0, 8'(expected_count[1]), 8'(expected_count[0])};
+  endfunction
+
+  task automatic expect_counts(input string what);
+    logic [31:0] data;
+    reg_read(FRAME_ERR_ADDR, data);
+    if (data !== model_counts())
+      fail($sformatf("%s: FRAME_ERR reads %h, expected %h", what, data, model_counts()));
+  endtask
+
+  function automatic logic [14:0] word_address(input int tuner, input int index);
+    return (tuner == 0 ? FILT_A_WINDOW : FILT_B_WINDOW) + 15'(2 * ((index / 2) % 64) + index % 2);
+  endfunction
+
+  // words the model expects in the delay line since its anchor, with the
+  // frames from `gap_first` to `gap_last` lost as well
+  task automatic model_words(input int tuner, input longint gap_first, input longint gap_last,
+                             output logic [31:0] tags []);
+    longint last;
+    int     count;
+    last  = frames_sent(tuner) - 1;
+    count = 0;
+    for (longint frame = anchor_frame[tuner]; frame <= last; frame++)
+      if (!frame_lost(tuner, frame) && (frame < gap_first || frame > gap_last))
+        count = count + 1;
+    tags  = new[count];
+    count = 0;
+    for (longint frame = anchor_frame[tuner]; frame <= last; frame++)
+      if (!frame_lost(tuner, frame) && (frame < gap_first || frame > gap_last)) begin
+        tags[count] = frame_tag(tuner, frame);
+        count = count + 1;
+      end
+  endtask
+
+  // The words of the complete pairs from frame `from_frame` on, read from
+  // the delay line with the streams stopped, against the model.
+  task automatic check_words(input int tuner, input longint from_frame, input string what);
+    logic [31:0] tags [];
+    logic [14:0] addresses [];
+    logic [31:0] values [];
+    int          complete;
+    int          first;
+    int          wrong;
+    model_words(tuner, 1, 0, tags);
+    complete = (tags.size() / 2) * 2;
+    first    = complete;
+    while (first > 0 && tags[first - 1] >= frame_tag(tuner, from_frame))
+      first = first - 1;
+    if (complete - first < 4 || complete - first > 120) begin
+      fail($sformatf("%s: %0d words to compare", what, complete - first));
+      return;
+    end
+    addresses = new[complete - first];
+    for (int k = first; k < complete; k++)
+      addresses[k - first] = word_address(tuner, k);
+    u_host.read_many(addresses, values);
+    wrong = 0;
+    for (int k = first; k < complete; k++)
+      if (values[k - first] !== tags[k]) begin
+        wrong = wrong + 1;
+        if (wrong <= 4)
+          fail($sformatf("%s: delay line word %0d reads %h, expected frame tag %h", what, k, values[k - first],
+                         tags[k]));
+      end
+    note($sformatf("%s: words %0d to %0d of tuner %0d against the model, %0d differ", what, first, complete - 1,
+                   tuner, wrong));
+  endtask
+
+  function automatic bit same_words(input logic [31:0] first [], input logic [31:0] second []);
+    if (first.size() != second.size())
+      return 1'b0;
+    foreach (first[k])
+      if (first[k] !== second[k])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // After a reset the frames lost across it form one block, whose ends the
+  // bench knows only within bounds. Every candidate block is compared with
+  // the delay line from four words before the block to the last word,
+  // every candidate that matches must give the same words, and the block
+  // then joins the model. No word may be repeated or invented.
+  task automatic check_gap(input int tuner, input longint first_low, input longint first_high,
+                           input longint last_low, input longint last_high, input string what);
+    logic [31:0] tags [];
+    logic [31:0] found [];
+    logic [14:0] addresses [];
+    logic [31:0] values [];
+    int          complete;
+    int          low;
+    int          high;
+    int          span;
+    int          match_count;
+    longint      found_first;
+    longint      found_last;
+    bit          same;
+
+    // words after the latest end, and four before the block
+    span = int'(frames_sent(tuner) - last_low) + 4;
+    low  = 1 << 30;
+    high = 0;
+    for (longint first = first_low; first <= first_high; first++)
+      for (longint last = last_low; last <= last_high; last++) begin
+        if (last < first)
+          continue;
+        model_words(tuner, first, last, tags);
+        complete = (tags.size() / 2) * 2;
+        if (complete - span < low)
+          low = complete - span;
+        if (complete > high)
+          high = complete;
+      end
+    if (low < 0)
+      low = 0;
+    if (high - low < 4 || high - low > 120) begin
+      fail($sformatf("%s: %0d words to read for the gap", what, high - low));
+      return;
+    end
+    addresses = new[high - low];
+    for (int k = low; k < high; k++)
+      addresses[k - low] = word_address(tuner, k);
+    u_host.read_many(addresses, values);
+
+    match_count = 0;
+    for (longint first = first_low; first <= first_high; first++)
+      for (longint last = last_low; last <= last_high; last++) begin
+        if (last < first)
+          continue;
+        model_words(tuner, first, last, tags);
+        complete = (tags.size() / 2) * 2;
+        same = 1'b1;
+        for (int k = complete - span; k < complete; k++)
+          if (k >= low && values[k - low] !== tags[k])
+            same = 1'b0;
+        if (same && match_count > 0 && !same_words(tags, found))
+          match_count = match_count + 1;
+        if (same && match_count == 0) begin
+          match_count = 1;
+          found       = tags;
+          found_first = first;
+          found_last  = last;
+        end
+      end
+    if (match_count != 1) begin
+      fail($sformatf("%s: %0d candidate gaps match the delay line (frames %0d..%0d to %0d..%0d lost)", what,
+                     match_count, first_low, first_high, last_low, last_high));
+      for (int k = low; k < high; k++)
+        note($sformatf("%s: delay line word %0d reads %h", what, k, values[k - low]));
+      return;
+    end
+    for (longint frame = found_first; frame <= found_last; frame++)
+      mark_lost(tuner, frame);
+    note($sformatf("%s: frames %0d to %0d of tuner %0d lost, words %0d to %0d as the model", what, found_first,
+                   found_last, tuner, low, high - 1));
+  endtask
+
+  // A host command whose frame closes at a time known in advance: cs_n
+  // rises 48 ring clocks after it falls and is taken on the next rising
+  // edge. For `tuner` 0 or 1 a stray sync is registered by the receiver
+  // half a cycle after core edge `offset`, counted from the first core
+  // edge after the close. Where that clock is a frame's own sync the stray
+  // is either not placed (`exact`) or moved one clock later.
+  task automatic timed_command(input bit write, input logic [14:0] address, input logic [31:0] data,
+                               input int tuner, input int offset, input bit exact,
+                               output logic [47:0] response, output realtime first_edge, output bit placed);
+    realtime close;
+    realtime edge_time;
+    realtime fall_time;
+    realtime target;
+    int      position;
+    longint  frame;
+    placed = 1'b0;
+    fork
+      u_host.transfer(write, address, data, response);
+      begin
+        @(negedge ring_cs_n);
+        close = $realtime + 48.0 * u_host.period_ns + u_host.period_ns / 2.0;
+        @(posedge clk_core);
+        edge_time  = $realtime;
+        first_edge = edge_time + $ceil((close - edge_time) / core_step) * core_step;
+        if (tuner >= 0) begin
+          tuner_fall(tuner);
+          fall_time = $realtime;
+          target    = first_edge + real'(offset) * core_step;
+          position  = pin_bit(tuner) + int'($ceil((target - fall_time - core_step / 2.0) / core_step));
+          frame     = pin_frame(tuner) + position / 32;
+          if (position % 32 == 0 && !exact)
+            position = position + 1;
+          if (position % 32 != 0) begin
+            placed = 1'b1;
+            stray_at(tuner, frame, position % 32, 1, 1'b1);
+          end
+        end
+      end
+    join
+  endtask
+
+  // the response of the last command, carried by a read of ID
+  task automatic collect(output logic [47:0] response);
+    u_host.transfer(1'b0, ID_ADDR, 32'h0, response);
+    u_host.have_command = 1'b0;
+  endtask
+
+  task automatic check_echo(input logic [47:0] response, input logic [14:0] address, input logic [31:0] data,
+                            input string what);
+    if (response !== {1'b1, address, data})
+      fail($sformatf("%s: write of %h answered %h", what, address, response));
+  endtask
+
+  // One access of FRAME_ERR with a stray error on `tuner` at `offset`.
+  // Modes: 0 reads, 1 subtracts the count plus one, 2 writes back the
+  // count. The outcome is 0 when the error was counted before the access
+  // was served and 1 when it was counted in that cycle or after it, and
+  // -1 for a count outside the specification's outcomes.
+  task automatic meet_step(input int mode, input int tuner, input int offset, output int outcome);
+    logic [47:0] response;
+    logic [31:0] data;
+    realtime     first_edge;
+    bit          placed;
+    int          count_before;
+    int          value;
+    string       what;
+    placed = 1'b0;
+    while (!placed) begin
+      count_before = expected_count[tuner];
+      data         = 32'h0;
+      if (mode == 1)
+        data = (32'h1 << (SUB_A + tuner)) | (32'(count_before + 1) << (8 * tuner));
+      if (mode == 2)
+        data = (32'h1 << (SUB_A + tuner)) | (32'(count_before) << (8 * tuner));
+      what = $sformatf("tuner %0d mode %0d offset %0d", tuner, mode, offset);
+      timed_command(mode != 0, FRAME_ERR_ADDR, data, tuner, offset, 1'b1, response, first_edge, placed);
+      if (mode == 0) begin
+        collect(response);
+      end else begin
+        u_host.transfer(1'b0, FRAME_ERR_ADDR, 32'h0, response);
+        check_echo(response, FRAME_ERR_ADDR, data, what);
+        collect(response);
+      end
+      if (response[47:32] !== {1'b1, FRAME_ERR_ADDR} || response[31:16] !== 16'h0
+          || response[15 - 8 * tuner -: 8] !== 8'(expected_count[1 - tuner])) begin
+        fail($sformatf("%s: FRAME_ERR read answered %h", what, response));
+        outcome = -1;
+        return;
+      end
+      value   = int'(response[8 * tuner +: 8]);
+      outcome = -1;
+      if (mode == 0 && placed && value == count_before + 1)
+        outcome = 0;
+      if (mode == 0 && value == count_before)
+        outcome = 1;
+      if (mode == 1 && placed && value == 0)
+        outcome = 0;
+      if (mode == 1 && value == (placed ? 1 : 0))
+        outcome = 1;
+      if (mode == 2 && value == (placed ? 1 : 0))
+        outcome = 1;
+      if (outcome < 0) begin
+        fail($sformatf("%s: count %0d before, %0d after, stray placed %0d", what, count_before, value, placed));
+        return;
+      end
+      if (mode != 0)
+        expected_count[tuner] = value;
+    end
+  endtask
+
+  // The outcome must change once over the offsets, from counted before the
+  // access to counted in its cycle or after, and inside the range.
+  task automatic meet_sweep(input int mode, input int tuner, output int boundary);
+    int outcome;
+    boundary = SWEEP_LAST + 1;
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      meet_step(mode, tuner, offset, outcome);
+      if (outcome == 1 && boundary > SWEEP_LAST)
+        boundary = offset;
+      if (outcome == 0 && boundary <= SWEEP_LAST)
+        fail($sformatf("mode %0d: counted before the access at offset %0d, after it at %0d", mode, offset,
+                       boundary));
+    end
+    if (boundary == SWEEP_FIRST || boundary > SWEEP_LAST)
+      fail($sformatf("mode %0d: the error meets the access at no offset from %0d to %0d", mode, SWEEP_FIRST,
+                     SWEEP_LAST));
+    note($sformatf("mode %0d on tuner %0d: errors from offset %0d on are counted in or after the access cycle",
+                   mode, tuner, boundary));
+  endtask
+
+  // cases of the restart rule: the strays of each case, in frames after
+  // its start, and the errors and words lost that the specification gives
+  typedef struct {
+    int case_index;
+    int frame;
+    int position;
+    int width;
+  } stray_step_t;
+
+  typedef struct {
+    string case_name;
+    int    errors;
+    int    lost;
+  } stray_case_t;
+
+  stray_case_t stray_cases [$];
+  stray_step_t stray_steps [$];
+
+  task automatic load_stray_cases();
+    stray_cases = '{
+      '{"extra sync at clock 1",                    1, 1},
+      '{"extra sync at clock 16",                   1, 1},
+      '{"extra sync at clock 31",                   1, 1},
+      '{"extra sync at clocks 7 and 8",             1, 1},
+      '{"extra sync at clocks 30 and 31",           1, 1},
+      '{"extra syncs in frames N and N + 1",        1, 2},
+      '{"extra syncs in frames N and N + 2",        2, 2},
+      '{"extra syncs in frames N, N + 1 and N + 2", 1, 3}
+    };
+    stray_steps = '{
+      '{0, 0, 1,  1},
+      '{1, 0, 16, 1},
+      '{2, 0, 31, 1},
+      '{3, 0, 7,  2},
+      '{4, 0, 30, 2},
+      '{5, 0, 12, 1},
+      '{5, 1, 20, 1},
+      '{6, 0, 3,  1},
+      '{6, 2, 25, 1},
+      '{7, 0, 9,  1},
+      '{7, 1, 9,  1},
+      '{7, 2, 9,  1}
+    };
+  endtask
+
+  // one case on one tuner, from frame `start`
+  task automatic stray_case(input int tuner, input int index, input longint start, input string what);
+    int errors;
+    int lost;
+    errors = expected_count[tuner];
+    foreach (stray_steps[k])
+      if (stray_steps[k].case_index == index)
+        stray_at(tuner, start + stray_steps[k].frame, stray_steps[k].position, stray_steps[k].width, 1'b1);
+    lost = 0;
+    for (longint frame = start; frame <= restart_frame[tuner]; frame++)
+      if (frame_lost(tuner, frame))
+        lost = lost + 1;
+    errors = expected_count[tuner] - errors;
+    if (errors != stray_cases[index].errors || lost != stray_cases[index].lost)
+      fail($sformatf("%s, %s: the bench model gives %0d errors and %0d words lost, the specification %0d and %0d",
+                     what, stray_cases[index].case_name, errors, lost, stray_cases[index].errors,
+                     stray_cases[index].lost));
+  endtask
+
+  // Each case starts after a gap and a clean frame, and its counts are
+  // read in the gap that follows it. The words are then read back from the
+  // delay lines.
+  task automatic stray_table(input bit on_a, input bit on_b, input logic [7:0] chosen, input string what);
+    longint start [2];
+    longint first [2];
+    first[0] = frames_sent(0);
+    first[1] = frames_sent(1);
+    foreach (stray_cases[index]) begin
+      if (!chosen[index])
+        continue;
+      resume_both();
+      tuner_fall(0);
+      start[0] = frames_sent(0) + 1;
+      start[1] = frames_sent(1) + 1;
+      fork
+        if (on_a)
+          stray_case(0, index, start[0], what);
+        if (on_b)
+          stray_case(1, index, start[1], what);
+      join
+      pause_both();
+      expect_counts($sformatf("%s, %s", what, stray_cases[index].case_name));
+    end
+    if (on_a)
+      check_words(0, first[0], what);
+    if (on_b)
+      check_words(1, first[1], what);
+  endtask
+
+  task automatic run_frame_errors();
+    logic [31:0] read_back;
+    logic [47:0] response;
+    realtime     first_edge;
+    realtime     start;
+    longint      request_frame;
+    longint      release_frame [2];
+    longint      last_frame [2];
+    int          read_boundary;
+    int          write_boundary;
+    int          outcome;
+    bit          placed;
+
+    // Both tuners run at the core's period, started on a core edge so that
+    // their rising edges fall on falling core edges, and hold their tagged
+    // streams until the filters are ready.
+    load_stray_cases();
+    u_tuna.use_pattern = 1'b1;
+    u_tunb.use_pattern = 1'b1;
+    u_tuna.pattern     = frame_tag(0, 0);
+    u_tunb.pattern     = frame_tag(1, 0);
+    u_tuna.hold        = 1'b1;
+    u_tunb.hold        = 1'b1;
+    @(posedge clk_core);
+    start = $realtime;
+    start_tuners(fast_period, fast_period);
+    @(posedge clk_core);
+    core_step = $realtime - start;
+    chip_reset();
+    fork
+      keep_tags(0);
+      keep_tags(1);
+    join_none
+    for (int tuner = 0; tuner < 2; tuner++) begin
+      expected_count[tuner] = 0;
+      model_tuner_reset(tuner);
+      anchor_frame[tuner] = frames_sent(tuner);
+    end
+    expect_counts("reset value");
+
+    // frames back to back, then after a gap: no error
+    resume_both();
+    core_wait(32 * 24);
+    expect_counts("frames back to back");
+    pause_both();
+    resume_both();
+    core_wait(32 * 8);
+    expect_counts("frames after a gap");
+    pause_both();
+
+    // E1 and the cases of the restart rule on each tuner alone, and some
+    // of them on both at once
+    stray_table(1'b1, 1'b0, 8'hFF, "tuner A");
+    stray_table(1'b0, 1'b1, 8'hFF, "tuner B");
+    stray_table(1'b1, 1'b1, 8'h4A, "both tuners");
+    resume_both();
+
+    // E3: errors between the read and the write-back are kept
+    reg_read(FRAME_ERR_ADDR, read_back);
+    if (read_back !== model_counts())
+      fail($sformatf("FRAME_ERR reads %h before the write-back, expected %h", read_back, model_counts()));
+    stray_both(2, 5, 1, 1'b1);
+    stray(0, 2, 18, 1, 1'b1);
+    stray_both(2, 27, 2, 1'b1);
+    stray(0, 2, 2, 1, 1'b1);
+    reg_write(FRAME_ERR_ADDR, read_back | (32'h1 << SUB_A) | (32'h1 << SUB_B));
+    expected_count[0] = expected_count[0] - int'(read_back[7:0]);
+    expected_count[1] = expected_count[1] - int'(read_back[15:8]);
+    expect_counts("errors between the read and the write-back");
+
+    // only the selected count is subtracted, bits 31:18 are ignored, and a
+    // write of more than the count stops at 0
+    reg_write(FRAME_ERR_ADDR, 32'hFFFD_FF01);
+    expected_count[0] = expected_count[0] - 1;
+    expect_counts("subtracting write of tuner A alone");
+    reg_write(FRAME_ERR_ADDR, 32'h0000_FFFF);
+    expect_counts("write without subtract bits");
+    reg_write(FRAME_ERR_ADDR, 32'h0002_09FF);
+    expected_count[1] = 0;
+    expect_counts("subtracting write of more than the count of tuner B");
+    reg_write(FRAME_ERR_ADDR, 32'h0003_0000);
+    expect_counts("subtracting write of zero");
+
+    // A read and a subtracting write meet an error at every offset around
+    // the access. The register file serves both in the same cycle after
+    // the frame closes, so the offset from which the error counts in or
+    // after that cycle must be the same for both: there the read returns
+    // the count before the error, and the write subtracts before the error
+    // is added. The bench stays at the pins because the sign-off also runs
+    // it on netlists, so the cycle itself is not observed.
+    meet_sweep(0, 0, read_boundary);
+    meet_sweep(1, 0, write_boundary);
+    if (read_boundary != write_boundary)
+      fail($sformatf("a read and a write meet an error from offsets %0d and %0d", read_boundary,
+                     write_boundary));
+
+    // E3: a write-back that meets an error in its cycle, or next to it,
+    // keeps the error
+    for (int offset = write_boundary - 1; offset <= write_boundary + 1; offset++) begin
+      meet_step(2, 0, offset, outcome);
+      meet_step(2, 1, offset, outcome);
+    end
+
+    // tuner B's count at the boundary, whose receiver and handoff are built
+    // and clocked as tuner A's
+    meet_step(0, 1, write_boundary - 1, outcome);
+    if (outcome != 0)
+      fail("tuner B: a read after the error did not return it");
+    meet_step(0, 1, write_boundary, outcome);
+    if (outcome != 1)
+      fail("tuner B: a read in the cycle of an error returned it");
+    meet_step(1, 1, write_boundary - 1, outcome);
+    if (outcome != 0)
+      fail("tuner B: a write after the error did not subtract it");
+    meet_step(1, 1, write_boundary, outcome);
+    if (outcome != 1)
+      fail("tuner B: an error in the cycle of a write was subtracted or lost");
+
+    // Saturation at 255 and no wrap, each count alone, with no carry into
+    // the other. Each stray waits two frames, so a complete frame lies
+    // between two errors.
+    fork
+      while (expected_count[0] < 254)
+        stray(0, 2, 1 + expected_count[0] % 31, 1, 1'b1);
+      while (expected_count[1] < 200)
+        stray(1, 2, 31 - expected_count[1] % 31, 1, 1'b1);
+    join
+    core_wait(20);
+    expect_counts("tuner A at 254");
+    stray(0, 2, 6, 1, 1'b1);
+    while (expected_count[1] < 254)
+      stray(1, 2, 1 + expected_count[1] % 31, 1, 1'b1);
+    core_wait(20);
+    expect_counts("tuner A at 255");
+    stray(1, 2, 13, 1, 1'b1);
+    for (int k = 0; k < 3; k++)
+      stray(0, 2, 10 + k, 1, 1'b1);
+    core_wait(20);
+    expect_counts("both at 255");
+    stray_both(2, 21, 2, 1'b1);
+    core_wait(20);
+    expect_counts("both held at 255");
+    reg_write(FRAME_ERR_ADDR, 32'h0003_FFFF);
+    expected_count[0] = 0;
+    expected_count[1] = 0;
+    stray_both(2, 4, 1, 1'b1);
+    expect_counts("counts after 255 written back");
+
+    // Tuner A's domain reset alone in mid-traffic. The error toggle stands
+    // at 1 and restarted is set at the request, and their reset must not
+    // count; the counts are read first after the release.
+    if (toggle_parity[0])
+      stray(0, 2, 9, 1, 1'b1);
+    timed_command(1'b1, CTRL_ADDR, ctrl_value | (32'h1 << SRST_TUNA), 0, -24, 1'b0, response, first_edge,
+                  placed);
+    ctrl_value = ctrl_value | (32'h1 << SRST_TUNA);
+    frame_near(0, first_edge + 3.0 * core_step, request_frame);
+    collect(response);
+    check_echo(response, CTRL_ADDR, ctrl_value, "tuner A reset request");
+    if (!placed || !toggle_parity[0])
+      fail("no error with the toggle at 1 just before the tuner A reset");
+    model_tuner_reset(0);
+    expect_counts("during the tuner A reset");
+    timed_command(1'b1, CTRL_ADDR, ctrl_value & ~(32'h1 << SRST_TUNA), -1, 0, 1'b0, response, first_edge,
+                  placed);
+    ctrl_value = ctrl_value & ~(32'h1 << SRST_TUNA);
+    frame_near(0, first_edge + 3.0 * core_step, release_frame[0]);
+    pause_both();
+    u_host.transfer(1'b0, FRAME_ERR_ADDR, 32'h0, response);
+    check_echo(response, CTRL_ADDR, ctrl_value, "tuner A reset release");
+    collect(response);
+    if (response !== {1'b1, FRAME_ERR_ADDR, model_counts()})
+      fail($sformatf("FRAME_ERR after the tuner A reset answered %h, expected %h", response,
+                     {1'b1, FRAME_ERR_ADDR, model_counts()}));
+    resume_both();
+    stray(0, 4, 14, 1, 1'b1);
+    pause_both();
+    check_gap(0, request_frame - 1, request_frame + 1, release_frame[0] - 1, release_frame[0] + 1,
+              "across the tuner A reset");
+    expect_counts("errors after the tuner A reset");
+    resume_both();
+
+    // Tuner B's domain reset alone: the request in mid-traffic as for tuner
+    // A, the release with B's clock stopped. The clock then starts on a
+    // core edge, the first frame sync is on the pin at the second rising
+    // edge and registered at the third, the first that the receiver takes,
+    // and a stray late in that frame must count, because the reset cleared
+    // restarted.
+    core_wait(64);
+    if (toggle_parity[1])
+      stray(1, 2, 9, 1, 1'b1);
+    timed_command(1'b1, CTRL_ADDR, ctrl_value | (32'h1 << SRST_TUNB), 1, -24, 1'b0, response, first_edge,
+                  placed);
+    ctrl_value = ctrl_value | (32'h1 << SRST_TUNB);
+    frame_near(1, first_edge + 3.0 * core_step, request_frame);
+    collect(response);
+    check_echo(response, CTRL_ADDR, ctrl_value, "tuner B reset request");
+    if (!placed || !toggle_parity[1])
+      fail("no error with the toggle at 1 just before the tuner B reset");
+    model_tuner_reset(1);
+    u_tunb.hold = 1'b1;
+    while (!u_tunb.paused)
+      core_wait(8);
+    last_frame[1] = pin_frame(1);
+    u_tunb.running = 1'b0;
+    core_wait(8);
+    reg_write(CTRL_ADDR, ctrl_value & ~(32'h1 << SRST_TUNB));
+    expect_counts("after the tuner B reset, its clock stopped");
+    @(posedge clk_core);
+    u_tunb.running = 1'b1;
+    @(negedge tunb_clk);
+    u_tunb.hold = 1'b0;
+    stray_at(1, frames_sent(1), 20, 1, 1'b1);
+    stray(1, 4, 3, 1, 1'b1);
+    pause_both();
+    check_gap(1, request_frame - 1, request_frame + 1, last_frame[1], last_frame[1], "across the tuner B reset");
+    expect_counts("errors in the first frame after the tuner B reset");
+    resume_both();
+
+    // Core datapath reset alone: counts and receivers keep their state,
+    // errors during it are lost and none is invented from the toggles that
+    // flipped meanwhile, and the counts are read first after the release.
+    // The filters clear, so the delay lines start again from word 0.
+    core_wait(64);
+    stray_both(2, 11, 1, 1'b1);
+    ctrl_set(SRST_CORE, 1'b1);
+    expect_counts("during the core datapath reset");
+    stray(0, 2, 17, 1, 1'b0);
+    stray(1, 2, 17, 2, 1'b0);
+    stray(1, 2, 5, 1, 1'b0);
+    timed_command(1'b1, CTRL_ADDR, ctrl_value & ~(32'h1 << SRST_CORE), -1, 0, 1'b0, response, first_edge,
+                  placed);
+    ctrl_value = ctrl_value & ~(32'h1 << SRST_CORE);
+    frame_near(0, first_edge + 3.0 * core_step, release_frame[0]);
+    frame_near(1, first_edge + 3.0 * core_step, release_frame[1]);
+    pause_both();
+    last_frame[0] = pin_frame(0);
+    last_frame[1] = pin_frame(1);
+    u_host.transfer(1'b0, FRAME_ERR_ADDR, 32'h0, response);
+    check_echo(response, CTRL_ADDR, ctrl_value, "core datapath reset release");
+    collect(response);
+    if (response !== {1'b1, FRAME_ERR_ADDR, model_counts()})
+      fail($sformatf("FRAME_ERR after the core datapath reset answered %h, expected %h", response,
+                     {1'b1, FRAME_ERR_ADDR, model_counts()}));
+    wait_ready(2000);
+    for (int tuner = 0; tuner < 2; tuner++)
+      anchor_frame[tuner] = release_frame[tuner] - 1;
+    resume_both();
+    stray_both(3, 6, 1, 1'b1);
+    pause_both();
+    check_gap(0, anchor_frame[0], anchor_frame[0], release_frame[0] - 1, last_frame[0],
+              "tuner A after the core datapath reset");
+    check_gap(1, anchor_frame[1], anchor_frame[1], release_frame[1] - 1, last_frame[1],
+              "tuner B after the core datapath reset");
+    expect_counts("errors after the core datapath reset");
+    resume_both();
+
+    // rst_n in mid-traffic clears the counts; the first frame after the
+    // release reads FRAME_ERR, and errors count again from 0
+    core_wait(64);
+    stray_both(2, 23, 1, 1'b1);
+    expect_counts("before rst_n");
+    rst_n = 1'b0;
+    core_wait(150);
+    rst_n = 1'b1;
+    @(negedge ring_clk);
+    @(negedge ring_clk);
+    @(negedge ring_clk);
+    u_host.last_end = -1.0e9;
+    ring_frame({1'b0, FRAME_ERR_ADDR, 32'h0}, response);
+    if (response !== 48'h0)
+      fail($sformatf("first frame after rst_n returned %h, not zeros", response));
+    ring_frame({1'b0, ID_ADDR, 32'h0}, response);
+    if (response !== {1'b1, FRAME_ERR_ADDR, 32'h0})
+      fail($sformatf("FRAME_ERR read in the first frame after rst_n answered %h", response));
+    u_host.have_command = 1'b0;
+    ctrl_value = 32'h0;
+    for (int tuner = 0; tuner < 2; tuner++) begin
+      expected_count[tuner] = 0;
+      model_tuner_reset(tuner);
+    end
+    wait_ready(2000);
+    stray_both(2, 8, 1, 1'b1);
+    stray(1, 2, 19, 2, 1'b1);
+    expect_counts("errors after rst_n");
+  endtask
+
+  // ----------------------------------------------------------------------
   // Runs
   // ----------------------------------------------------------------------
 
@@ -2347,6 +3200,7 @@
       "memories":    limit_us = 3000.0;
       "stopped":     limit_us = 3000.0;
       "sync_record": limit_us = 16000.0;
+      "frame_errors": limit_us = 4000.0;
       default: begin
         fail($sformatf("no run named %s", test_name));
         finish_run();
@@ -2434,5 +3288,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "frame_errors") begin
+      run_frame_errors();
+      finish_run();
+    end
+  end
 
 endmodule
