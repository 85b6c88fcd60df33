// ----------------------------------------------------------------------
// mpx_receiver.sv  :  audio DSP model on the MPX port
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module mpx_receiver (
  input logic sck,
  input logic fs,
  input logic sd,
  input logic qd,
  input logic mute
);

  typedef struct {
    realtime       time_ns;
    logic [15:0]   sample;
    logic [7:0]    strength;
    logic [7:0]    multipath;
    bit            mute;
  } frame_t;

  // settings, changed by the bench
  bit  enable         = 1'b0;
  bit  check_widths   = 1'b0;
  real half_period_ns = 68.53;
  real tolerance      = 0.01;
  bit  keep_frames    = 1'b1;
  bit  allow_break    = 1'b0;

  // results
  frame_t frames [$];
  int     errors        = 0;
  longint frame_count   = 0;
  longint muted_count   = 0;
  longint width_checks  = 0;
  longint length_checks = 0;
  longint broken_frames = 0;
  event   frame_done;

  // frame assembly
  logic [31:0] sd_shift   = 32'h0;
  logic [31:0] qd_shift   = 32'h0;
  int          bit_count  = 0;
  bit          in_frame   = 1'b0;
  bit          frame_mute = 1'b0;
  bit          mute_mixed = 1'b0;
  bit          fs_extra   = 1'b0;

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("%t ERROR mpx_receiver: %s", $realtime, text);
  endtask

  // a frame starts at fs; re-synchronise after enable
  // a frame that a reset cut short is dropped while the bench allows it
  task automatic finish_frame();
    frame_t frame;
    if (allow_break && (bit_count != 32 || mute_mixed)) begin
      broken_frames = broken_frames + 1;
      return;
    end
    if (bit_count != 32) begin
      report($sformatf("frame of %0d clocks", bit_count));
      return;
    end
    length_checks = length_checks + 1;
    if (sd_shift[15:0] != 16'h0)
      report($sformatf("mpx_sd bits 15..0 not zero: %h", sd_shift));
    if (qd_shift[15:0] != 16'h0)
      report($sformatf("mpx_qd bits 15..0 not zero: %h", qd_shift));
    if (mute_mixed)
      report("mpx_mute changed inside a frame");
    if (fs_extra)
      report("mpx_fs high for more than the first bit");
    if (frame_mute && sd_shift[31:16] != 16'h0)
      report($sformatf("muted frame carries sample %h", sd_shift[31:16]));
    frame.time_ns   = $realtime;
    frame.sample    = sd_shift[31:16];
    frame.strength  = qd_shift[31:24];
    frame.multipath = qd_shift[23:16];
    frame.mute      = frame_mute;
    frame_count = frame_count + 1;
    if (frame_mute)
      muted_count = muted_count + 1;
    if (keep_frames)
      frames.push_back(frame);
    -> frame_done;
  endtask

  always @(posedge sck) begin
    if (!enable) begin
      in_frame  = 1'b0;
      bit_count = 0;
    end else begin
      if (fs === 1'b1) begin
        if (in_frame)
          finish_frame();
        in_frame   = 1'b1;
        bit_count  = 0;
        frame_mute = mute;
        mute_mixed = 1'b0;
        fs_extra   = 1'b0;
      end else if (in_frame && fs !== 1'b0) begin
        report("mpx_fs unknown");
      end
      if (in_frame) begin
        if (bit_count > 0 && fs === 1'b1)
          fs_extra = 1'b1;
        if (mute !== frame_mute)
          mute_mixed = 1'b1;
        if ($isunknown({sd, qd, mute}))
          report("mpx data unknown");
        sd_shift  = {sd_shift[30:0], sd};
        qd_shift  = {qd_shift[30:0], qd};
        bit_count = bit_count + 1;
        if (bit_count > 32) begin
          if (allow_break)
            broken_frames = broken_frames + 1;
          else
            report("no mpx_fs after 32 clocks");
          in_frame = 1'b0;
        end
      end
    end
  end

  // pulse widths of mpx_sck
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  bit      seen_rise = 1'b0;
  bit      seen_fall = 1'b0;

  task automatic check_width(input string phase, input realtime width);
    if (width < half_period_ns * (1.0 - tolerance) || width > half_period_ns * (1.0 + tolerance))
      report($sformatf("mpx_sck %s for %0.3f ns, expected %0.3f ns", phase, width, half_period_ns));
    width_checks = width_checks + 1;
  endtask

  always @(posedge sck) begin
    if (check_widths && seen_fall)
      check_width("low", $realtime - last_fall);
    last_rise = $realtime;
    seen_rise = check_widths;
  end

  always @(negedge sck) begin
    if (check_widths && seen_rise)
      check_width("high", $realtime - last_rise);
    last_fall = $realtime;
    seen_fall = check_widths;
  end

  // a stopped clock shows as a missing edge
  task automatic check_running(input realtime now);
    if (check_widths && seen_rise && seen_fall && (now - last_rise) > 2.5 * half_period_ns && (now - last_fall) > 2.5 * half_period_ns)
      report("mpx_sck stopped");
  endtask

  // The check polls on a grid of one half period, but each poll is a time
  // step of its own for the simulator, so the poller sleeps through the
  // polls that cannot fail. Those are the polls before both edges are 2.5
  // half periods old, and every poll while a flag is clear, since only an
  // edge of mpx_sck sets the flags again. A sleep ends on the grid only
  // for a half period of whole picoseconds; the bench sets the half period
  // before the first poll.
  function automatic bit whole_picoseconds(input real value_ns);
    real picoseconds;
    picoseconds = value_ns * 1000.0;
    return picoseconds - real'(longint'(picoseconds)) < 1.0e-6
           && real'(longint'(picoseconds)) - picoseconds < 1.0e-6;
  endfunction

  initial begin
    realtime now;
    longint  poll_ps;
    longint  step_ps;
    longint  quiet_ps;
    longint  now_ps;
    longint  next_ps;

    #(half_period_ns);
    forever begin
      check_running($realtime);

      // plain poll
      if (!whole_picoseconds(half_period_ns)) begin
        #(half_period_ns);
        continue;
      end

      // next poll that can fail; the time goes through a variable, since
      // $realtime inside a cast loses its fraction in compiled simulation
      now     = $realtime;
      poll_ps = longint'(now * 1000.0);
      step_ps = longint'(half_period_ns * 1000.0);
      if (!(seen_rise && seen_fall))
        @(sck);
      now      = $realtime;
      now_ps   = longint'(now * 1000.0);
      quiet_ps = longint'((last_rise > last_fall ? last_rise : last_fall) * 1000.0) + (5 * step_ps) / 2;
      next_ps  = poll_ps + step_ps;
      if (next_ps <= now_ps)
        next_ps = next_ps + ((now_ps - next_ps) / step_ps + 1) * step_ps;
      if (next_ps < quiet_ps)
        next_ps = next_ps + ((quiet_ps - next_ps + step_ps - 1) / step_ps) * step_ps;
      #(real'(next_ps - now_ps) / 1000.0);
    end
  end

  function automatic int frames_since(input realtime start);
    int total;
    total = 0;
    foreach (frames[k])
      if (frames[k].time_ns >= start)
        total = total + 1;
    return total;
  endfunction

endmodule
