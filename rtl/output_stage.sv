// ----------------------------------------------------------------------
// output_stage.sv  :  MPX output stage, delay line and crossfade
// ----------------------------------------------------------------------

module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        scan_en,

  // MPX samples of both paths
  input  logic        a_valid,
  input  logic [15:0] a_mpx,
  input  logic        b_valid,
  input  logic [15:0] b_mpx,
  input  logic [31:0] stamp,

  // foreground
  input  logic        fg_sel,
  input  logic [7:0]  fg_strength,
  input  logic [7:0]  fg_multipath,
  input  logic        mpx_enable,

  // switch_ctrl
  input  logic        sw_start,
  input  logic [19:0] sw_delay,
  input  logic [15:0] sw_gain,
  input  logic        sw_target,
  output logic        sw_done,
  output logic        sw_fail,
  output logic        switch_busy,

  // delay line in history A
  output logic        dl_borrow,
  output logic        dl_req,
  output logic        dl_write,
  output logic [9:0]  dl_addr,
  output logic [15:0] dl_wdata,
  input  logic        dl_ack,
  input  logic [15:0] dl_rdata,

  // mpx_tx and output FIFO
  input  logic        frame_toggle,
  input  logic        underrun_toggle,
  output logic        fifo_wr_en,
  output logic [32:0] fifo_wr_data,
  input  logic [3:0]  fifo_wr_level,
  output logic        evt_slip,

  // register bus
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [14:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam logic [17:0] PERIOD_NOMINAL = 18'd132042;
  localparam logic [15:0] UNITY          = 16'h8000;
  localparam logic [19:0] MAX_DELAY      = 20'd1040384;
  localparam logic [13:0] B_OFFSET       = 14'd6144;

  localparam logic [2:0] SW_IDLE    = 3'd0;
  localparam logic [2:0] SW_SETUP   = 3'd1;
  localparam logic [2:0] SW_FILL    = 3'd2;
  localparam logic [2:0] SW_DOWN    = 3'd3;
  localparam logic [2:0] SW_XFADE   = 3'd4;
  localparam logic [2:0] SW_UP      = 3'd5;
  localparam logic [2:0] SW_WAIT_FG = 3'd6;

  localparam logic [3:0] ST_IDLE   = 4'd0;
  localparam logic [3:0] ST_BPREP  = 4'd1;
  localparam logic [3:0] ST_BCHK   = 4'd2;
  localparam logic [3:0] ST_BDIV   = 4'd3;
  localparam logic [3:0] ST_BTAP   = 4'd4;
  localparam logic [3:0] ST_BDRAIN = 4'd5;
  localparam logic [3:0] ST_APREP  = 4'd6;
  localparam logic [3:0] ST_ACHK   = 4'd7;
  localparam logic [3:0] ST_ADIV   = 4'd8;
  localparam logic [3:0] ST_SETUP2 = 4'd9;
  localparam logic [3:0] ST_SHIFT  = 4'd10;
  localparam logic [3:0] ST_LWRITE = 4'd11;
  localparam logic [3:0] ST_LREAD  = 4'd12;
  localparam logic [3:0] ST_LDRAIN = 4'd13;
  localparam logic [3:0] ST_OPS    = 4'd14;
  localparam logic [3:0] ST_WRITE  = 4'd15;

  // ----------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------

  // frame tick and underrun toggles
  logic        frame_sync;
  logic        frame_seen;
  logic        frame_primed;
  logic        under_sync;
  logic        under_seen;
  logic        under_primed;
  logic        tick;
  logic        underrun_event;
  logic        tick_pending;
  logic        pickup;
  logic        lost_tick;

  // settings and status
  logic [3:0]  ramp_log;
  logic [3:0]  xfade_log;
  logic        gain_enable;
  logic [15:0] mute_depth;
  logic [15:0] slip_count;
  logic        slip_event;
  logic        overflow;

  // frame period
  logic [17:0] period;
  logic        armed;
  logic [3:0]  block_count;
  logic [14:0] measure;
  logic        measure_ok;

  // tick tracker
  logic [15:0] stamp16;
  logic [23:0] tick_time;
  logic [23:0] tick_pred;
  logic        tick_lock;
  logic [23:0] tick_error;
  logic        tick_reseed;

  // path A elastic buffer, packed since each entry has its own gate
  logic [3:0][15:0] a_samples;
  logic [3:0][15:0] a_stamps;
  logic [1:0]  a_wr;
  logic [1:0]  a_rd;
  logic [2:0]  a_count;
  logic        a_run;
  logic        a_pop;
  logic [2:0]  a_count_popped;
  logic        a_flush;

  // path B ring and tracker, packed since each entry has its own gate
  logic [15:0][15:0] b_ring;
  logic [3:0]  b_newest;
  logic [3:0]  b_next;
  logic [4:0]  b_count;
  logic        b_lock;
  logic [23:0] b_time;
  logic [23:0] b_pred;
  logic [23:0] b_error;
  logic        b_reseed;

  // tick snapshot and live samples
  logic        fg_q;
  logic        enable_q;
  logic [15:0] quality_q;
  logic [23:0] snap_b_time;
  logic [3:0]  snap_newest;
  logic [4:0]  snap_count;
  logic        snap_lock;
  logic [15:0] a_live;
  logic [15:0] a_stamp_live;
  logic        a_live_valid;
  logic [15:0] b_live;
  logic        b_live_valid;

  // direct paths, 4 ticks late
  logic [15:0] a_delay [4];
  logic [3:0]  a_delay_valid;
  logic [15:0] b_delay [4];
  logic [3:0]  b_delay_valid;
  logic [15:0] dir_a;
  logic        dir_a_valid;
  logic [15:0] dir_b;
  logic        dir_b_valid;

  // sequencer
  logic [3:0]  step;
  logic [2:0]  tap_count;
  logic [9:0]  b_mu;
  logic [3:0]  b_base;
  logic [23:0] dividend;
  logic        dividend_ok;

  // divider
  logic [20:0] div_rem;
  logic [12:0] div_quot;
  logic [3:0]  div_count;
  logic        div_load;
  logic [20:0] div_value;
  logic [20:0] div_four;
  logic        div_take;
  logic [20:0] div_left;

  // tap pipeline
  logic        tap_issue;
  logic [2:0]  tap_index;
  logic [9:0]  tap_mu;
  logic [15:0] tap_sample;
  logic [12:0] tap_distance;
  logic [27:0] kernel_entry;
  logic        s1_valid;
  logic signed [15:0] s1_value;
  logic signed [11:0] s1_slope;
  logic [5:0]  s1_rest;
  logic [15:0] s1_sample;
  logic signed [17:0] s1_scaled;
  logic signed [15:0] coef;

  // multiplier
  logic        op_load;
  logic signed [16:0] op_a;
  logic signed [16:0] op_b;
  logic signed [16:0] mul_a;
  logic signed [16:0] mul_b;
  logic        m0_valid;
  logic        m0_tap;
  logic signed [25:0] pp_low;
  logic signed [25:0] pp_high;
  logic        m1_valid;
  logic        m1_tap;
  logic signed [35:0] product;
  logic        m2_valid;
  logic        m2_tap;
  logic signed [35:0] acc;
  logic        acc_clear;
  logic        pipe_busy;

  // switch
  logic [2:0]  sstate;
  logic [2:0]  sstate_entry;
  logic        start_pending;
  logic        accept;
  logic [19:0] delay_q;
  logic [15:0] gain_q;
  logic        target_q;
  logic        fore_q;
  logic [3:0]  ramp_q;
  logic [3:0]  xfade_q;
  logic        use_gain_q;
  logic [15:0] depth_q;
  logic [15:0] depth_gain;
  logic        setup_ok;
  logic [22:0] applied;
  logic        lag;
  logic [9:0]  whole;
  logic [9:0]  fraction;
  logic        fraction_nz;
  logic [10:0] need;
  logic [15:0] count;
  logic        borrow;
  logic [9:0]  write_pointer;
  logic [10:0] recorded;
  logic [9:0]  read_base;
  logic [2:0]  line_index;
  logic [9:0]  line_mu;
  logic [15:0] line_value;
  logic        req_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [15:0] wdata_q;
  logic [12:0] gap;
  logic        busy;
  logic        abort;
  logic [15:0] count_limit;

  // mixer
  logic [2:0]  op_index;
  logic        op_wait;
  logic        src_tuner;
  logic [15:0] fore_value;
  logic [15:0] other_value;
  logic        source_valid;
  logic [16:0] weight;
  logic [15:0] span;
  logic [15:0] level_q;
  logic [15:0] gained;
  logic [15:0] mix;
  logic [15:0] out_value;
  logic [15:0] level_term;
  logic        mute;
  logic        lead_tuner;
  logic [15:0] lead_value;

  // gated clocks and their load terms
  logic        period_clk;
  logic        period_load;
  logic        pickup_clk;
  logic        b_arrival_clk;
  logic        divider_clk;
  logic        s1_clk;
  logic        m0_clk;
  logic        m1_clk;
  logic        m2_clk;
  logic        acc_clk;
  logic        acc_load;
  logic        dividend_clk;
  logic        b_live_clk;
  logic        b_live_fail;
  logic        b_live_done;
  logic        b_taps_ok;
  logic        applied_clk;
  logic        offset_clk;
  logic        count_clk;
  logic        count_load;
  logic        write_pointer_clk;
  logic        recorded_clk;
  logic        setup_accept;
  logic        line_written;
  logic        read_base_clk;
  logic        line_value_clk;
  logic        address_clk;
  logic        wdata_clk;
  logic        record_start;
  logic        read_issue;
  logic        ops_done;
  logic        level_clk;
  logic        gained_clk;
  logic        mix_clk;
  logic        out_value_clk;
  logic        depth_gain_clk;
  logic        accept_clk;
  logic        shift_clk;
  logic        config_clk;
  logic        depth_clk;
  logic        slip_clk;

  // register bus
  logic [7:0]  reg_offset;
  logic        reg_wr;
  logic [31:0] read_value;

  // ----------------------------------------------------------------------
  // Frame tick and underrun from mpx_tx
  // ----------------------------------------------------------------------

  sync_2ff u_frame_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (frame_toggle),
    .q     (frame_sync)
  );

  sync_2ff u_under_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (underrun_toggle),
    .q     (under_sync)
  );

  // Each receiver reloads its last-seen value in the first cycle after
  // reset. The receivers load every cycle and stay on the free clock.
  assign tick           = frame_primed & (frame_sync != frame_seen);
  assign underrun_event = under_primed & (under_sync != under_seen);
  assign pickup         = (step == ST_IDLE) & (tick | tick_pending);
  assign lost_tick      = tick & tick_pending & ~pickup;

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      frame_seen   <= 1'b0;
      frame_primed <= 1'b0;
      under_seen   <= 1'b0;
      under_primed <= 1'b0;
      tick_pending <= 1'b0;
    end else begin
      frame_seen   <= frame_sync;
      frame_primed <= 1'b1;
      under_seen   <= under_sync;
      under_primed <= 1'b1;
      if (tick & ~pickup) begin
        tick_pending <= 1'b1;
      end else if (pickup & ~tick) begin
        tick_pending <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Frame period, measured over 16 ticks
  // ----------------------------------------------------------------------

  assign measure_ok  = (measure >= 15'd1024) & (measure < 15'd16384);
  assign period_load = pickup & armed & (block_count == 4'd15) & measure_ok;

  // Every gate with reset registers behind it is also open in reset, so
  // that they reset when a reset is held from power-up and no reset edge
  // is seen.
  clock_gate u_period_gate (
    .clk       (clk),
    .enable    (period_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      period <= PERIOD_NOMINAL;
    end else begin
      period <= {measure[13:0], 4'd0};
    end
  end

  // The measure counter counts every cycle, and armed and block_count are
  // below the 8-bit gate minimum, so they stay on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      block_count <= 4'd0;
      measure     <= 15'd0;
    end else if (pickup & ~armed) begin
      armed       <= 1'b1;
      block_count <= 4'd0;
      measure     <= 15'd1;
    end else if (pickup & (block_count == 4'd15)) begin
      block_count <= 4'd0;
      measure     <= 15'd1;
    end else begin
      if (pickup) begin
        block_count <= block_count + 4'd1;
      end
      if (measure != 15'h7fff) begin
        measure <= measure + 15'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Tick time tracker
  // ----------------------------------------------------------------------

  assign stamp16     = stamp[15:0];
  assign tick_error  = {stamp16, 8'd0} - tick_pred;
  assign tick_reseed = ~tick_lock | ($signed(tick_error) < -24'sd16384) | ($signed(tick_error) >= 24'sd16384);

  // every register loaded at pickup shares one gate
  clock_gate u_pickup_gate (
    .clk       (clk),
    .enable    (pickup | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pickup_clk)
  );

  always_ff @(posedge pickup_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_time <= 24'd0;
      tick_lock <= 1'b0;
    end else begin
      tick_lock <= 1'b1;
      if (tick_reseed) begin
        tick_time <= {stamp16, 8'd0};
      end else begin
        tick_time <= tick_pred + {{5{tick_error[23]}}, tick_error[23:5]};
      end
    end
  end

  // the prediction loads every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_pred <= 24'd0;
    end else begin
      tick_pred <= tick_time + {6'd0, period};
    end
  end

  // ----------------------------------------------------------------------
  // Path A elastic buffer
  // ----------------------------------------------------------------------

  assign a_pop          = pickup & (a_run ? (a_count != 3'd0) : (a_count >= 3'd2));
  assign a_count_popped = a_count - {2'd0, a_pop};
  assign a_flush        = a_valid & (a_count_popped == 3'd4);

  always_ff @(posedge pickup_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_live       <= 16'd0;
      a_stamp_live <= 16'd0;
      a_live_valid <= 1'b0;
    end else begin
      a_live       <= a_samples[a_rd];
      a_stamp_live <= a_stamps[a_rd];
      a_live_valid <= a_pop;
    end
  end

  // pointers and count, below the 8-bit gate minimum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_wr    <= 2'd0;
      a_rd    <= 2'd0;
      a_count <= 3'd0;
      a_run   <= 1'b0;
    end else begin
      if (pickup) begin
        a_run <= a_pop;
      end
      if (a_flush) begin
        a_run   <= 1'b0;
        a_rd    <= a_wr;
        a_wr    <= a_wr + 2'd1;
        a_count <= 3'd1;
      end else begin
        a_rd    <= a_rd + {1'b0, a_pop};
        a_count <= a_count_popped + {2'd0, a_valid};
        if (a_valid) begin
          a_wr <= a_wr + 2'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Path B ring and arrival time tracker
  // ----------------------------------------------------------------------

  assign b_next   = b_newest + 4'd1;
  assign b_error  = {stamp16, 8'd0} - b_pred;
  assign b_reseed = ~b_lock | ($signed(b_error) < -24'sd16384) | ($signed(b_error) >= 24'sd16384);

  clock_gate u_b_arrival_gate (
    .clk       (clk),
    .enable    (b_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (b_arrival_clk)
  );

  always_ff @(posedge b_arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_newest <= 4'd0;
      b_lock   <= 1'b0;
      b_time   <= 24'd0;
    end else begin
      b_newest <= b_next;
      b_lock   <= 1'b1;
      if (b_reseed) begin
        b_time <= {stamp16, 8'd0};
      end else begin
        b_time <= b_pred + {{5{b_error[23]}}, b_error[23:5]};
      end
    end
  end

  // The prediction loads every cycle. The count saturates at 16 and, at 5
  // bits, keeps its enable below the 8-bit gate minimum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_pred  <= 24'd0;
      b_count <= 5'd0;
    end else begin
      b_pred <= b_time + {6'd0, period};
      if (b_valid & b_reseed) begin
        b_count <= 5'd1;
      end else if (b_valid & (b_count != 5'd16)) begin
        b_count <= b_count + 5'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sample storage, A buffer and B ring
  // ----------------------------------------------------------------------

  // One gate per entry. Storage needs no reset, an entry is read only
  // after it was written.
  for (genvar entry = 0; entry < 4; entry++) begin : g_a_entry
    logic entry_clk;

    clock_gate u_a_entry_gate (
      .clk       (clk),
      .enable    (a_valid & (a_wr == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      a_samples[entry] <= a_mpx;
      a_stamps[entry]  <= stamp16;
    end
  end

  // entry n is written when b_newest is n - 1
  for (genvar entry = 0; entry < 16; entry++) begin : g_b_entry
    logic entry_clk;

    clock_gate u_b_entry_gate (
      .clk       (clk),
      .enable    (b_valid & (b_newest == 4'(entry - 1))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      b_ring[entry] <= b_mpx;
    end
  end

  // ----------------------------------------------------------------------
  // Divider, 13 quotient bits of dividend / period, dividend below 8 periods
  // ----------------------------------------------------------------------

  assign div_four = {1'b0, period, 2'd0};
  assign div_take = (div_rem >= div_four);
  assign div_left = div_take ? (div_rem - div_four) : div_rem;

  clock_gate u_divider_gate (
    .clk       (clk),
    .enable    (div_load | (div_count != 4'd0) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (divider_clk)
  );

  always_ff @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_rem   <= 21'd0;
      div_quot  <= 13'd0;
      div_count <= 4'd0;
    end else if (div_load) begin
      div_rem   <= div_value;
      div_quot  <= 13'd0;
      div_count <= 4'd13;
    end else begin
      div_rem   <= {div_left[19:0], 1'b0};
      div_quot  <= {div_quot[11:0], div_take};
      div_count <= div_count - 4'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Tap pipeline: kernel lookup, coefficient, multiply, accumulate
  // ----------------------------------------------------------------------

  always_comb begin
    tap_issue  = 1'b0;
    tap_index  = tap_count;
    tap_mu     = b_mu;
    tap_sample = b_ring[b_base + {1'b0, tap_count}];
    if (step == ST_BTAP) begin
      tap_issue = 1'b1;
    end else if ((step == ST_LREAD) & req_q & dl_ack) begin
      tap_issue  = 1'b1;
      tap_index  = line_index;
      tap_mu     = line_mu;
      tap_sample = dl_rdata;
    end
  end

  // distance from the interpolation point, 1/1024 sample
  always_comb begin
    if (tap_index <= 3'd3) begin
      tap_distance = {1'b0, 2'd3 - tap_index[1:0], 10'd0} + {3'd0, tap_mu};
    end else begin
      tap_distance = {tap_index - 3'd3, 10'd0} - {3'd0, tap_mu};
    end
  end

  // interpolation kernel, value and slope; the case items are printed by model/output_stage.py
  always_comb begin
    case (tap_distance[12:6])
      7'd0  : kernel_entry = {16'h4000, 12'hf8c};
      7'd1  : kernel_entry = {16'h3f8c, 12'hea8};
      7'd2  : kernel_entry = {16'h3e34, 12'hdcc};
      7'd3  : kernel_entry = {16'h3c00, 12'hd02};
      7'd4  : kernel_entry = {16'h3902, 12'hc4c};
      7'd5  : kernel_entry = {16'h354e, 12'hbb1};
      7'd6  : kernel_entry = {16'h30ff, 12'hb33};
      7'd7  : kernel_entry = {16'h2c32, 12'had6};
      7'd8  : kernel_entry = {16'h2708, 12'ha9c};
      7'd9  : kernel_entry = {16'h21a4, 12'ha84};
      7'd10 : kernel_entry = {16'h1c28, 12'ha8e};
      7'd11 : kernel_entry = {16'h16b6, 12'hab8};
      7'd12 : kernel_entry = {16'h116e, 12'hb00};
      7'd13 : kernel_entry = {16'h0c6e, 12'hb60};
      7'd14 : kernel_entry = {16'h07ce, 12'hbd6};
      7'd15 : kernel_entry = {16'h03a4, 12'hc5c};
      7'd16 : kernel_entry = {16'h0000, 12'hced};
      7'd17 : kernel_entry = {16'hfced, 12'hd84};
      7'd18 : kernel_entry = {16'hfa71, 12'he1c};
      7'd19 : kernel_entry = {16'hf88d, 12'heaf};
      7'd20 : kernel_entry = {16'hf73c, 12'hf3a};
      7'd21 : kernel_entry = {16'hf676, 12'hfb9};
      7'd22 : kernel_entry = {16'hf62f, 12'h029};
      7'd23 : kernel_entry = {16'hf658, 12'h089};
      7'd24 : kernel_entry = {16'hf6e1, 12'h0d4};
      7'd25 : kernel_entry = {16'hf7b5, 12'h10e};
      7'd26 : kernel_entry = {16'hf8c3, 12'h133};
      7'd27 : kernel_entry = {16'hf9f6, 12'h149};
      7'd28 : kernel_entry = {16'hfb3f, 12'h14b};
      7'd29 : kernel_entry = {16'hfc8a, 12'h142};
      7'd30 : kernel_entry = {16'hfdcc, 12'h12a};
      7'd31 : kernel_entry = {16'hfef6, 12'h10a};
      7'd32 : kernel_entry = {16'h0000, 12'h0e3};
      7'd33 : kernel_entry = {16'h00e3, 12'h0b7};
      7'd34 : kernel_entry = {16'h019a, 12'h08a};
      7'd35 : kernel_entry = {16'h0224, 12'h05d};
      7'd36 : kernel_entry = {16'h0281, 12'h033};
      7'd37 : kernel_entry = {16'h02b4, 12'h00d};
      7'd38 : kernel_entry = {16'h02c1, 12'hfec};
      7'd39 : kernel_entry = {16'h02ad, 12'hfd1};
      7'd40 : kernel_entry = {16'h027e, 12'hfbc};
      7'd41 : kernel_entry = {16'h023a, 12'hfaf};
      7'd42 : kernel_entry = {16'h01e9, 12'hfa6};
      7'd43 : kernel_entry = {16'h018f, 12'hfa5};
      7'd44 : kernel_entry = {16'h0134, 12'hfa6};
      7'd45 : kernel_entry = {16'h00da, 12'hfad};
      7'd46 : kernel_entry = {16'h0087, 12'hfb7};
      7'd47 : kernel_entry = {16'h003e, 12'hfc2};
      7'd48 : kernel_entry = {16'h0000, 12'hfcf};
      7'd49 : kernel_entry = {16'hffcf, 12'hfdb};
      7'd50 : kernel_entry = {16'hffaa, 12'hfe7};
      7'd51 : kernel_entry = {16'hff91, 12'hff3};
      7'd52 : kernel_entry = {16'hff84, 12'hffc};
      7'd53 : kernel_entry = {16'hff80, 12'h004};
      7'd54 : kernel_entry = {16'hff84, 12'h00a};
      7'd55 : kernel_entry = {16'hff8e, 12'h00e};
      7'd56 : kernel_entry = {16'hff9c, 12'h010};
      7'd57 : kernel_entry = {16'hffac, 12'h011};
      7'd58 : kernel_entry = {16'hffbd, 12'h011};
      7'd59 : kernel_entry = {16'hffce, 12'h00f};
      7'd60 : kernel_entry = {16'hffdd, 12'h00c};
      7'd61 : kernel_entry = {16'hffe9, 12'h00a};
      7'd62 : kernel_entry = {16'hfff3, 12'h008};
      7'd63 : kernel_entry = {16'hfffb, 12'h005};
      default : kernel_entry = 28'd0;
    endcase
  end

  assign s1_scaled = 18'(($signed(s1_slope) * $signed({1'b0, s1_rest})) >>> 6);
  assign coef      = 16'(s1_value + s1_scaled);

  // valid bits, free clock because they load every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      m0_valid <= 1'b0;
      m0_tap   <= 1'b0;
      m1_valid <= 1'b0;
      m1_tap   <= 1'b0;
      m2_valid <= 1'b0;
      m2_tap   <= 1'b0;
    end else begin
      s1_valid <= tap_issue;
      m0_valid <= s1_valid | op_load;
      m0_tap   <= s1_valid;
      m1_valid <= m0_valid;
      m1_tap   <= m0_tap;
      m2_valid <= m1_valid;
      m2_tap   <= m1_tap;
    end
  end

  // Each stage is gated by the valid that it loads. Stage data needs no
  // reset, it is used only under its valid.
  clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (tap_issue),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  clock_gate u_m0_gate (
    .clk       (clk),
    .enable    (s1_valid | op_load),
    .scan_en   (scan_en),
    .gated_clk (m0_clk)
  );

  clock_gate u_m1_gate (
    .clk       (clk),
    .enable    (m0_valid),
    .scan_en   (scan_en),
    .gated_clk (m1_clk)
  );

  clock_gate u_m2_gate (
    .clk       (clk),
    .enable    (m1_valid),
    .scan_en   (scan_en),
    .gated_clk (m2_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_value  <= kernel_entry[27:12];
    s1_slope  <= kernel_entry[11:0];
    s1_rest   <= tap_distance[5:0];
    s1_sample <= tap_sample;
  end

  always_ff @(posedge m0_clk) begin
    mul_a <= s1_valid ? 17'(coef) : op_a;
    mul_b <= s1_valid ? 17'($signed(s1_sample)) : op_b;
  end

  always_ff @(posedge m1_clk) begin
    pp_low  <= mul_a * $signed({1'b0, mul_b[7:0]});
    pp_high <= mul_a * $signed(mul_b[16:8]);
  end

  always_ff @(posedge m2_clk) begin
    product <= (36'(pp_high) <<< 8) + 36'(pp_low);
  end

  assign pipe_busy = s1_valid | m0_valid | m1_valid | m2_valid;
  assign acc_clear = (step == ST_BPREP) | (step == ST_LWRITE);
  assign acc_load  = acc_clear | (m2_valid & m2_tap);

  clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (acc_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= 36'sd0;
    end else if (acc_clear) begin
      acc <= 36'sd0;
    end else begin
      acc <= acc + product;
    end
  end

  // ----------------------------------------------------------------------
  // Switch control signals
  // ----------------------------------------------------------------------

  assign sstate_entry = ((sstate == SW_WAIT_FG) & (fg_sel == target_q)) ? SW_IDLE : sstate;
  assign accept       = pickup & (sstate_entry == SW_IDLE) & start_pending;
  assign busy         = start_pending | ((sstate != SW_IDLE) & (sstate != SW_WAIT_FG));
  assign abort        = busy & (gap == 13'd4095) & (step == ST_IDLE) & ~pickup;
  assign fraction_nz  = (fraction != 10'd0);
  assign need         = {1'b0, whole} + 11'd8 + {10'd0, fraction_nz};
  assign count_limit  = 16'd1 << ((sstate == SW_XFADE) ? xfade_q : ramp_q);
  assign lead_tuner   = lag ? fore_q : target_q;
  assign lead_value   = lead_tuner ? (b_live_valid ? b_live : 16'd0) : (a_live_valid ? a_live : 16'd0);
  assign dividend_ok  = (dividend[23:21] == 3'd0) & (dividend[20:0] < {period, 3'd0});

  // ----------------------------------------------------------------------
  // Mixer operands
  // ----------------------------------------------------------------------

  always_comb begin
    src_tuner = target_q;
    if (sstate == SW_IDLE) begin
      src_tuner = fg_q;
    end else if ((sstate == SW_SETUP) | (sstate == SW_FILL) | (sstate == SW_DOWN)) begin
      src_tuner = fore_q;
    end
    fore_value   = src_tuner ? dir_b : dir_a;
    source_valid = src_tuner ? dir_b_valid : dir_a_valid;
    other_value  = 16'd0;
    weight       = 17'd0;
    span         = 16'd0;
    if (sstate == SW_XFADE) begin
      weight = 17'({1'b0, count} << (5'd15 - {1'b0, xfade_q}));
      if (lag) begin
        fore_value   = line_value;
        other_value  = target_q ? dir_b : dir_a;
        source_valid = target_q ? dir_b_valid : dir_a_valid;
      end else begin
        fore_value   = fore_q ? dir_b : dir_a;
        source_valid = fore_q ? dir_b_valid : dir_a_valid;
        other_value  = line_value;
      end
    end
    if (sstate == SW_DOWN) begin
      span = UNITY - depth_q;
    end else if (sstate == SW_UP) begin
      span = UNITY - depth_gain;
    end
  end

  always_comb begin
    op_a = 17'sd0;
    op_b = 17'sd0;
    case (op_index)
      3'd0 : begin
        op_a = $signed({1'b0, span});
        op_b = $signed({1'b0, count});
      end
      3'd1 : begin
        op_a = 17'($signed(other_value));
        op_b = $signed({1'b0, gain_q});
      end
      3'd2 : begin
        op_a = 17'($signed(gained)) - 17'($signed(fore_value));
        op_b = $signed(weight);
      end
      3'd3 : begin
        op_a = 17'($signed(mix));
        op_b = $signed({1'b0, level_q});
      end
      default : begin
        op_a = $signed({1'b0, depth_q});
        op_b = $signed({1'b0, gain_q});
      end
    endcase
  end

  assign level_term = 16'(product[30:0] >> ramp_q);
  assign mute       = ~enable_q | ~source_valid | ((sstate == SW_XFADE) & (depth_q == 16'd0));
  assign op_load    = (step == ST_OPS) & ~op_wait;

  // ----------------------------------------------------------------------
  // Tick sequencer and switch states
  // ----------------------------------------------------------------------

  assign b_mu    = div_quot[9:0];
  assign line_mu = 10'd0 - fraction;

  always_comb begin
    div_load  = 1'b0;
    div_value = dividend[20:0];
    if ((step == ST_BCHK) & snap_lock & dividend_ok) begin
      div_load = 1'b1;
    end
    if ((step == ST_ACHK) & a_live_valid & b_live_valid & dividend_ok) begin
      div_load = 1'b1;
    end
  end

  // load terms of the gated banks
  assign b_taps_ok    = (div_quot[12:10] != 3'd0) & (div_quot[12:10] != 3'd7)
                        & ({2'd0, div_quot[12:10]} + snap_count >= 5'd14);
  assign b_live_fail  = ((step == ST_BCHK) & ~(snap_lock & dividend_ok))
                        | ((step == ST_BDIV) & (div_count == 4'd0) & ~b_taps_ok);
  assign b_live_done  = (step == ST_BDRAIN) & ~pipe_busy;
  assign setup_accept = (step == ST_WRITE) & (sstate == SW_SETUP) & setup_ok;
  assign line_written = (step == ST_LWRITE) & dl_ack;
  assign record_start = (step == ST_SHIFT) & ((sstate == SW_FILL) | (sstate == SW_DOWN) | (sstate == SW_XFADE));
  assign read_issue   = (step == ST_LREAD) & ~req_q;
  assign ops_done     = (step == ST_OPS) & op_wait & m2_valid;
  assign count_load   = (step == ST_WRITE)
                        & (((sstate == SW_FILL) & (recorded >= need))
                           | (sstate == SW_DOWN)
                           | (sstate == SW_XFADE)
                           | ((sstate == SW_UP) & (count != count_limit)));

  // Control state: every register here is below the 8-bit gate minimum
  // and keeps its enable, except gap, which counts every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= ST_IDLE;
      sstate        <= SW_IDLE;
      start_pending <= 1'b0;
      sw_done       <= 1'b0;
      sw_fail       <= 1'b0;
      gap           <= 13'd0;
      b_base        <= 4'd0;
      tap_count     <= 3'd0;
      setup_ok      <= 1'b0;
      borrow        <= 1'b0;
      line_index    <= 3'd0;
      req_q         <= 1'b0;
      write_q       <= 1'b0;
      op_index      <= 3'd0;
      op_wait       <= 1'b0;
    end else begin
      sw_done    <= 1'b0;
      sw_fail    <= 1'b0;

      if (pickup) begin
        gap <= 13'd0;
      end else if (gap != 13'd4095) begin
        gap <= gap + 13'd1;
      end

      case (step)

        // pickup: snapshot, switch accept
        ST_IDLE : begin
          if (pickup) begin
            sstate <= sstate_entry;
            if (accept) begin
              start_pending <= 1'b0;
              if (sw_target == fg_sel) begin
                sw_fail <= 1'b1;
              end else begin
                sstate <= SW_SETUP;
              end
            end
            step <= ST_BPREP;
          end else if (abort) begin
            start_pending <= 1'b0;
            sstate        <= SW_IDLE;
            borrow        <= 1'b0;
            sw_fail       <= 1'b1;
          end
        end

        // path B position, dividend below 8 periods
        ST_BPREP : begin
          step <= ST_BCHK;
        end

        ST_BCHK : begin
          if (snap_lock & dividend_ok) begin
            step <= ST_BDIV;
          end else begin
            step <= (sstate == SW_SETUP) ? ST_APREP : ST_SHIFT;
          end
        end

        ST_BDIV : begin
          if (div_count == 4'd0) begin
            b_base    <= snap_newest + 4'd3 + {1'b0, div_quot[12:10]};
            tap_count <= 3'd0;
            if (b_taps_ok) begin
              step <= ST_BTAP;
            end else begin
              step <= (sstate == SW_SETUP) ? ST_APREP : ST_SHIFT;
            end
          end
        end

        ST_BTAP : begin
          tap_count <= tap_count + 3'd1;
          if (tap_count == 3'd7) begin
            step <= ST_BDRAIN;
          end
        end

        ST_BDRAIN : begin
          if (~pipe_busy) begin
            step <= (sstate == SW_SETUP) ? ST_APREP : ST_SHIFT;
          end
        end

        // switch setup: offset of path A, delay to apply
        ST_APREP : begin
          step <= ST_ACHK;
        end

        ST_ACHK : begin
          if (div_load) begin
            step <= ST_ADIV;
          end else begin
            setup_ok <= 1'b0;
            step     <= ST_SHIFT;
          end
        end

        ST_ADIV : begin
          if (div_count == 4'd0) begin
            step <= ST_SETUP2;
          end
        end

        ST_SETUP2 : begin
          setup_ok <= (magnitude(applied) <= MAX_DELAY);
          step     <= ST_SHIFT;
        end

        // direct paths, 4 ticks late
        ST_SHIFT : begin
          op_index <= 3'd0;
          op_wait  <= 1'b0;
          if (record_start) begin
            req_q   <= 1'b1;
            write_q <= 1'b1;
            step    <= ST_LWRITE;
          end else begin
            step <= ST_OPS;
          end
        end

        // record the leading path
        ST_LWRITE : begin
          if (dl_ack) begin
            req_q      <= 1'b0;
            line_index <= 3'd0;
            step       <= (sstate == SW_XFADE) ? ST_LREAD : ST_OPS;
          end
        end

        // eight taps of the delayed path
        ST_LREAD : begin
          if (~req_q) begin
            req_q   <= 1'b1;
            write_q <= 1'b0;
          end else if (dl_ack) begin
            req_q      <= 1'b0;
            line_index <= line_index + 3'd1;
            if (line_index == 3'd7) begin
              step <= ST_LDRAIN;
            end
          end
        end

        ST_LDRAIN : begin
          if (~pipe_busy) begin
            step <= ST_OPS;
          end
        end

        // level, gain, crossfade, output level, depth times gain
        ST_OPS : begin
          if (~op_wait) begin
            op_wait <= 1'b1;
          end else if (m2_valid) begin
            op_wait  <= 1'b0;
            op_index <= op_index + 3'd1;
            if (((op_index == 3'd3) & (sstate != SW_SETUP)) | op_index[2]) begin
              step <= ST_WRITE;
            end
          end
        end

        // FIFO entry and switch advance
        default : begin
          step <= ST_IDLE;
          case (sstate)
            SW_SETUP : begin
              if (setup_ok) begin
                sstate <= SW_FILL;
                borrow <= 1'b1;
              end else begin
                sstate  <= SW_IDLE;
                sw_fail <= 1'b1;
              end
            end
            SW_FILL : begin
              if (recorded >= need) begin
                sstate <= SW_DOWN;
              end
            end
            SW_DOWN : begin
              if (count == count_limit) begin
                sstate <= SW_XFADE;
              end
            end
            SW_XFADE : begin
              if (count == count_limit) begin
                sstate <= SW_UP;
                borrow <= 1'b0;
              end
            end
            SW_UP : begin
              if (count == count_limit) begin
                sstate  <= SW_WAIT_FG;
                sw_done <= 1'b1;
              end
            end
            default : begin
            end
          endcase
        end

      endcase

      // a start that meets an accept stays pending
      if (sw_start) begin
        start_pending <= 1'b1;
      end
    end
  end

  // division setup
  clock_gate u_dividend_gate (
    .clk       (clk),
    .enable    ((step == ST_BPREP) | (step == ST_APREP) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (dividend_clk)
  );

  always_ff @(posedge dividend_clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend <= 24'd0;
    end else if (step == ST_BPREP) begin
      dividend <= tick_time - snap_b_time + {4'd0, period, 2'd0};
    end else begin
      dividend <= tick_time - {a_stamp_live, 8'd0};
    end
  end

  // interpolated path B sample
  clock_gate u_b_live_gate (
    .clk       (clk),
    .enable    (b_live_fail | b_live_done | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (b_live_clk)
  );

  always_ff @(posedge b_live_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_live       <= 16'd0;
      b_live_valid <= 1'b0;
    end else if (b_live_done) begin
      b_live       <= saturate((acc + 36'sd8192) >>> 14);
      b_live_valid <= 1'b1;
    end else begin
      b_live       <= 16'd0;
      b_live_valid <= 1'b0;
    end
  end

  // applied delay and its parts
  clock_gate u_applied_gate (
    .clk       (clk),
    .enable    (((step == ST_ADIV) & (div_count == 4'd0)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied <= 23'd0;
    end else if (target_q) begin
      applied <= 23'($signed(delay_q)) * 23'sd4 + 23'(B_OFFSET) - 23'(div_quot);
    end else begin
      applied <= 23'($signed(delay_q)) * 23'sd4 - 23'(B_OFFSET) + 23'(div_quot);
    end
  end

  clock_gate u_offset_gate (
    .clk       (clk),
    .enable    ((step == ST_SETUP2) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag      <= 1'b0;
      whole    <= 10'd0;
      fraction <= 10'd0;
    end else begin
      lag      <= ~applied[22];
      whole    <= 10'(magnitude(applied) >> 10);
      fraction <= 10'(magnitude(applied));
    end
  end

  // ramp and crossfade step count
  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if ((sstate == SW_FILL) | (count == count_limit)) begin
      count <= 16'd1;
    end else begin
      count <= count + 16'd1;
    end
  end

  // delay line pointers
  clock_gate u_write_pointer_gate (
    .clk       (clk),
    .enable    (line_written | setup_accept | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_pointer_clk)
  );

  clock_gate u_recorded_gate (
    .clk       (clk),
    .enable    ((line_written & (recorded != 11'd1024)) | setup_accept | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (recorded_clk)
  );

  clock_gate u_read_base_gate (
    .clk       (clk),
    .enable    (line_written | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_base_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
    end else if (setup_accept) begin
      write_pointer <= 10'd0;
    end else begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  always_ff @(posedge recorded_clk or negedge rst_n) begin
    if (!rst_n) begin
      recorded <= 11'd0;
    end else if (setup_accept) begin
      recorded <= 11'd0;
    end else begin
      recorded <= recorded + 11'd1;
    end
  end

  always_ff @(posedge read_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_base <= 10'd0;
    end else begin
      read_base <= write_pointer - 10'd7 - whole - {9'd0, fraction_nz};
    end
  end

  // delay line request and its sum
  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (record_start | read_issue | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (record_start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  clock_gate u_line_value_gate (
    .clk       (clk),
    .enable    (((step == ST_LDRAIN) & ~pipe_busy) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (line_value_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= 10'd0;
    end else if (record_start) begin
      addr_q <= write_pointer;
    end else begin
      addr_q <= read_base + {7'd0, line_index};
    end
  end

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata_q <= 16'd0;
    end else begin
      wdata_q <= lead_value;
    end
  end

  always_ff @(posedge line_value_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_value <= 16'd0;
    end else begin
      line_value <= saturate((acc + 36'sd8192) >>> 14);
    end
  end

  // mixer results, one gate per operation
  clock_gate u_level_gate (
    .clk       (clk),
    .enable    ((ops_done & (op_index == 3'd0)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  clock_gate u_gained_gate (
    .clk       (clk),
    .enable    ((ops_done & (op_index == 3'd1)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gained_clk)
  );

  clock_gate u_mix_gate (
    .clk       (clk),
    .enable    ((ops_done & (op_index == 3'd2)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (mix_clk)
  );

  clock_gate u_out_value_gate (
    .clk       (clk),
    .enable    ((ops_done & (op_index == 3'd3)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_value_clk)
  );

  clock_gate u_depth_gain_gate (
    .clk       (clk),
    .enable    ((ops_done & op_index[2]) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (depth_gain_clk)
  );

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= 16'd0;
    end else if (sstate == SW_DOWN) begin
      level_q <= UNITY - level_term;
    end else if (sstate == SW_UP) begin
      level_q <= depth_gain + level_term;
    end else if (sstate == SW_XFADE) begin
      level_q <= depth_q;
    end else begin
      level_q <= UNITY;
    end
  end

  always_ff @(posedge gained_clk or negedge rst_n) begin
    if (!rst_n) begin
      gained <= 16'd0;
    end else if (use_gain_q & (sstate == SW_XFADE)) begin
      gained <= saturate((product + 36'sd2048) >>> 12);
    end else begin
      gained <= other_value;
    end
  end

  always_ff @(posedge mix_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix <= 16'd0;
    end else begin
      mix <= saturate(36'($signed(fore_value)) + ((product + 36'sd16384) >>> 15));
    end
  end

  always_ff @(posedge out_value_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_value <= 16'd0;
    end else begin
      out_value <= saturate((product + 36'sd16384) >>> 15);
    end
  end

  always_ff @(posedge depth_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_gain <= 16'd0;
    end else if (~use_gain_q) begin
      depth_gain <= depth_q;
    end else if (((product + 36'sd2048) >>> 12) > 36'sd32768) begin
      depth_gain <= UNITY;
    end else begin
      depth_gain <= 16'((product + 36'sd2048) >>> 12);
    end
  end

  // ----------------------------------------------------------------------
  // Register groups loaded at pickup, accept and shift
  // ----------------------------------------------------------------------

  clock_gate u_accept_gate (
    .clk       (clk),
    .enable    (accept | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (accept_clk)
  );

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    ((step == ST_SHIFT) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge pickup_clk or negedge rst_n) begin
    if (!rst_n) begin
      fg_q        <= 1'b0;
      enable_q    <= 1'b0;
      quality_q   <= 16'd0;
      snap_b_time <= 24'd0;
      snap_newest <= 4'd0;
      snap_count  <= 5'd0;
      snap_lock   <= 1'b0;
    end else begin
      fg_q        <= fg_sel;
      enable_q    <= mpx_enable;
      quality_q   <= {fg_strength, fg_multipath};
      snap_b_time <= b_time;
      snap_newest <= b_newest;
      snap_count  <= b_count;
      snap_lock   <= b_lock;
    end
  end

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q    <= 20'd0;
      gain_q     <= 16'd0;
      target_q   <= 1'b0;
      fore_q     <= 1'b0;
      ramp_q     <= 4'd0;
      xfade_q    <= 4'd0;
      use_gain_q <= 1'b0;
      depth_q    <= 16'd0;
    end else begin
      delay_q    <= sw_delay;
      gain_q     <= sw_gain;
      target_q   <= sw_target;
      fore_q     <= fg_sel;
      ramp_q     <= ramp_log;
      xfade_q    <= xfade_log;
      use_gain_q <= gain_enable;
      depth_q    <= mute_depth;
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_a         <= 16'd0;
      dir_a_valid   <= 1'b0;
      dir_b         <= 16'd0;
      dir_b_valid   <= 1'b0;
      a_delay_valid <= 4'd0;
      b_delay_valid <= 4'd0;
    end else begin
      dir_a         <= a_delay[3];
      dir_a_valid   <= a_delay_valid[3];
      dir_b         <= b_delay[3];
      dir_b_valid   <= b_delay_valid[3];
      a_delay_valid <= {a_delay_valid[2:0], a_live_valid};
      b_delay_valid <= {b_delay_valid[2:0], b_live_valid};
    end
  end

  // delay data needs no reset, its valid bits follow it
  always_ff @(posedge shift_clk) begin
    a_delay[0] <= a_live;
    a_delay[1] <= a_delay[0];
    a_delay[2] <= a_delay[1];
    a_delay[3] <= a_delay[2];
    b_delay[0] <= b_live;
    b_delay[1] <= b_delay[0];
    b_delay[2] <= b_delay[1];
    b_delay[3] <= b_delay[2];
  end

  // FIFO entry, written in the last step of a tick
  assign fifo_wr_en   = (step == ST_WRITE) & ~fifo_wr_level[3];
  assign fifo_wr_data = {mute, mute ? 16'd0 : out_value, quality_q};

  assign switch_busy = busy;
  assign dl_borrow   = borrow;
  assign dl_req      = req_q;
  assign dl_write    = write_q;
  assign dl_addr     = addr_q;
  assign dl_wdata    = wdata_q;

  // ----------------------------------------------------------------------
  // Slips and registers
  // ----------------------------------------------------------------------

  assign overflow   = (step == ST_WRITE) & fifo_wr_level[3];
  assign slip_event = lost_tick | underrun_event | overflow;
  assign reg_offset = reg_addr[7:0];
  assign reg_wr     = reg_req & reg_write;

  always_comb begin
    case (reg_offset)
      8'h00   : read_value = {23'd0, gain_enable, xfade_log, ramp_log};
      8'h01   : read_value = {16'd0, mute_depth};
      8'h02   : read_value = {22'd0, dir_b_valid, dir_a_valid, borrow, sstate, fifo_wr_level};
      8'h03   : read_value = {16'd0, slip_count};
      8'h04   : read_value = 32'($signed(applied));
      default : read_value = 32'd0;
    endcase
  end

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    ((reg_wr & (reg_offset == 8'h00)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  clock_gate u_depth_gate (
    .clk       (clk),
    .enable    ((reg_wr & (reg_offset == 8'h01)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (depth_clk)
  );

  clock_gate u_slip_gate (
    .clk       (clk),
    .enable    ((reg_wr & (reg_offset == 8'h03)) | (slip_event & (slip_count != 16'hffff)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (slip_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_log    <= 4'd9;
      xfade_log   <= 4'd8;
      gain_enable <= 1'b1;
    end else begin
      ramp_log    <= reg_wdata[3:0];
      xfade_log   <= reg_wdata[7:4];
      gain_enable <= reg_wdata[8];
    end
  end

  always_ff @(posedge depth_clk or negedge rst_n) begin
    if (!rst_n) begin
      mute_depth <= 16'd0;
    end else begin
      mute_depth <= (reg_wdata[15:0] > UNITY) ? UNITY : reg_wdata[15:0];
    end
  end

  // a slip in the clearing cycle is counted
  always_ff @(posedge slip_clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_count <= 16'd0;
    end else if (reg_wr & (reg_offset == 8'h03)) begin
      slip_count <= {15'd0, slip_event};
    end else begin
      slip_count <= slip_count + 16'd1;
    end
  end

  // event, ack and read data load every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_slip  <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      evt_slip  <= slip_event;
      reg_ack   <= reg_req;
      reg_rdata <= (reg_req & ~reg_write) ? read_value : 32'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Functions
  // ----------------------------------------------------------------------

  function automatic logic [15:0] saturate(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'h7fff;
    end else if (value < -36'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [19:0] magnitude(input logic [22:0] value);
    logic [22:0] positive;
    positive = value[22] ? (23'd0 - value) : value;
    return (positive[22:20] != 3'd0) ? 20'hfffff : positive[19:0];
  endfunction

endmodule
