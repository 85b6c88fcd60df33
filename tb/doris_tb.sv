// ----------------------------------------------------------------------
// doris_tb.sv  :  self-checking chip testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module doris_tb;

  // ----------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------

  logic       clk_core  = 1'b0;
  logic       rst_n     = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [3:0] scan_in   = 4'h0;

  wire        tuna_clk;
  wire        tuna_fs;
  wire        tuna_sd;
  wire        tunb_clk;
  wire        tunb_fs;
  wire        tunb_sd;
  wire        spi_sck;
  wire        spi_mosi;
  wire        spi_cs_n;
  wire        spi_miso;
  wire        ring_clk;
  wire        ring_cs_n;
  wire        ring_sdi;
  wire        ring_sdo;
  wire        sts_irq;
  wire        sts_scan;
  wire        sts_switch;
  wire        sts_sync;
  wire        sts_ready;
  wire        mpx_sck;
  wire        mpx_fs;
  wire        mpx_sd;
  wire        mpx_qd;
  wire        mpx_mute;
  wire [3:0]  scan_out;

  tuner_source #(.NOISE_SALT(32'h1000)) u_tuna (
    .clk (tuna_clk),
    .fs  (tuna_fs),
    .sd  (tuna_sd)
  );

  tuner_source #(.NOISE_SALT(32'h2000)) u_tunb (
    .clk (tunb_clk),
    .fs  (tunb_fs),
    .sd  (tunb_sd)
  );

  ring_master u_host (
    .clk  (ring_clk),
    .cs_n (ring_cs_n),
    .sdi  (ring_sdi),
    .sdo  (ring_sdo)
  );

  spi_tuner u_spi (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  mpx_receiver u_dsp (
    .sck  (mpx_sck),
    .fs   (mpx_fs),
    .sd   (mpx_sd),
    .qd   (mpx_qd),
    .mute (mpx_mute)
  );

  doris_chip dut (
    .tuna_sd    (tuna_sd),
    .tuna_fs    (tuna_fs),
    .tuna_clk   (tuna_clk),
    .spi_sck    (spi_sck),
    .spi_mosi   (spi_mosi),
    .spi_cs_n   (spi_cs_n),
    .spi_miso   (spi_miso),
    .tunb_clk   (tunb_clk),
    .tunb_fs    (tunb_fs),
    .tunb_sd    (tunb_sd),
    .ring_clk   (ring_clk),
    .ring_cs_n  (ring_cs_n),
    .ring_sdi   (ring_sdi),
    .ring_sdo   (ring_sdo),
    .rst_n      (rst_n),
    .sts_irq    (sts_irq),
    .sts_scan   (sts_scan),
    .sts_switch (sts_switch),
    .sts_sync   (sts_sync),
    .sts_ready  (sts_ready),
    .mpx_sck    (mpx_sck),
    .mpx_fs     (mpx_fs),
    .mpx_sd     (mpx_sd),
    .mpx_qd     (mpx_qd),
    .mpx_mute   (mpx_mute),
    .clk_core   (clk_core),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------------

  localparam real TUNER_PERIOD = 34.265;

  real    core_period = 8.503;
  string  test_name   = "";
  int     errors      = 0;
  real    limit_us    = 1000.0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 40)
      $display("%t ERROR %s: %s", $realtime, test_name, text);
  endtask

  task automatic note(input string text);
    $display("%t %s: %s", $realtime, test_name, text);
  endtask

  // a paused core clock stops low
  bit core_paused = 1'b0;

  always #(core_period / 2.0)
    if (!core_paused || clk_core)
      clk_core = ~clk_core;


  // one long delay rather than a wake-up every cycle, then back on an edge
  task automatic core_wait(input longint cycles);
    if (cycles > 1)
      #(real'(cycles - 1) * core_period);
    @(posedge clk_core);
  endtask

  // every run ends here; the verdict is the last line
  task automatic finish_run();
    int total;
    total = errors + u_host.errors + u_spi.errors + u_dsp.errors;
    $display("%s: %0d bench errors, ring %0d, spi %0d, mpx %0d; %0d mpx frames (%0d muted), %0d width checks",
             test_name, errors, u_host.errors, u_spi.errors, u_dsp.errors,
             u_dsp.frame_count, u_dsp.muted_count, u_dsp.width_checks);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // starts after the run has set its limit
  initial begin
    #(2.0);
    forever begin
      #(limit_us * 1000.0);
      $display("%t watchdog: %s ran past %0.0f us", $realtime, test_name, limit_us);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ----------------------------------------------------------------------
  // Chip reset
  // ----------------------------------------------------------------------

  // rst_n starts high, so that the reset synchronisers clock in ones and each
  // gives its domain a falling reset edge, which also resets the flops behind
  // a closed clock gate from any start state. Two rising edges of the slowest
  // clock, mpx_clk (6 tuner clocks at the nominal rate), fit in 300 ns.
  task automatic pull_reset();
    if ($realtime < 300.0)
      #(300.0 - $realtime);
    rst_n = 1'b0;
  endtask

  // tuners and ring run before the release, so that every reset
  // synchroniser sees its clock; rst_n stays low for at least 1 us
  task automatic chip_reset();
    pull_reset();
    u_dsp.enable       = 1'b0;
    u_dsp.check_widths = 1'b0;
    u_spi.enable       = 1'b0;
    core_wait(120);
    rst_n = 1'b1;
    wait_ready(200000);
    u_spi.enable = 1'b1;
  endtask

  // polls every 16 cycles, so the figure printed is rounded up to that
  task automatic wait_ready(input longint cycles);
    realtime start;
    start = $realtime;
    while (sts_ready !== 1'b1 && ($realtime - start) < real'(cycles) * core_period)
      core_wait(16);
    if (sts_ready !== 1'b1)
      fail("sts_ready not asserted");
    else
      note($sformatf("ready within %0d core cycles", longint'(($realtime - start) / core_period)));
  endtask

  // mpx_sck is tuna_clk divided by 4, so in this zero-delay simulation each
  // of its edges falls in the time step of a rising edge of tuna_clk
  realtime tuna_rise_time = -1.0;

  always @(posedge tuna_clk)
    tuna_rise_time = $realtime;

  always @(mpx_sck)
    if (u_dsp.check_widths && ($realtime - tuna_rise_time) > 0.001)
      fail($sformatf("mpx_sck changed %0.3f ns after the last rising edge of tuna_clk",
                     $realtime - tuna_rise_time));

  task automatic start_tuners(input real period_a, input real period_b);
    u_tuna.period_ns = period_a;
    u_tunb.period_ns = period_b;
    u_dsp.half_period_ns = 2.0 * period_a;
    u_tuna.running = 1'b1;
    u_tunb.running = 1'b1;
  endtask

  // the tuner model answers a TUNE by streaming the new channel's station
  always @(u_spi.tuned) begin
    if (u_spi.tuned_tuner)
      u_tunb.channel = u_spi.tuned_channel;
    else
      u_tuna.channel = u_spi.tuned_channel;
  end

  // ----------------------------------------------------------------------
  // Stimulus self-check
  // ----------------------------------------------------------------------

  logic [95:0] check_rows [0:63];

  task automatic check_stimulus();
    logic [31:0] got;
    int          rows;
    for (int k = 0; k < 64; k++)
      check_rows[k] = 96'h0;
    $readmemh("tests/cases/stations_check.hex", check_rows);
    rows = 0;
    for (int k = 0; k < 64; k++) begin
      if (check_rows[k] == 96'h0)
        break;
      if (check_rows[k][63:32] == 32'h1000)
        got = u_tuna.plan_checksum(int'(check_rows[k][95:64]), 2048);
      else
        got = u_tunb.plan_checksum(int'(check_rows[k][95:64]), 2048);
      if (got != check_rows[k][31:0])
        fail($sformatf("station generator differs from its Python twin on channel %0d", check_rows[k][95:64]));
      rows = rows + 1;
    end
    if (rows == 0)
      fail("no station checksums read");
  endtask

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  localparam logic [14:0] ID_ADDR     = 15'h0000;
  localparam logic [14:0] CTRL_ADDR   = 15'h0001;
  localparam logic [14:0] STATUS_ADDR = 15'h0002;
  localparam logic [14:0] IRQ_ADDR    = 15'h0003;
  localparam logic [14:0] IRQ_EN_ADDR = 15'h0004;
  localparam logic [31:0] ID_VALUE    = 32'h444F_0100;

  // CTRL bits
  localparam int SCAN_RUN   = 0;
  localparam int MPX_EN     = 1;
  localparam int SRST_TUNA  = 4;
  localparam int SRST_TUNB  = 5;
  localparam int SRST_MPX   = 6;
  localparam int SRST_CORE  = 7;

  // STATUS bits
  localparam int READY       = 0;
  localparam int TUNA_ALIVE  = 1;
  localparam int TUNB_ALIVE  = 2;
  localparam int FG_SEL      = 3;
  localparam int EST_BUSY    = 4;
  localparam int SWITCH_BUSY = 5;
  localparam int HIST_FULL   = 6;
  localparam int SCAN_ACTIVE = 7;
  localparam int RDS_SYNC    = 8;

  // IRQ bits
  localparam int EST_DONE       = 0;
  localparam int SWITCH_DONE    = 1;
  localparam int SWITCH_REFUSED = 2;
  localparam int EST_INVALID    = 3;
  localparam int SCAN_PASS      = 4;
  localparam int RANK_SWAP      = 5;
  localparam int TUNA_STOPPED   = 6;
  localparam int TUNB_STOPPED   = 7;
  localparam int FIFO_SLIP      = 8;
  localparam int PI_FOUND       = 9;

  localparam logic [14:0] SORT_STATUS   = 15'h0400;
  localparam logic [14:0] SORT_CONTROL  = 15'h0401;
  localparam logic [14:0] SORT_COMMAND  = 15'h0402;
  localparam logic [14:0] OUT_CTRL      = 15'h0600;
  localparam logic [14:0] MUTE_DEPTH    = 15'h0601;
  localparam logic [14:0] OUT_STATUS    = 15'h0602;
  localparam logic [14:0] SLIP_COUNT    = 15'h0603;
  localparam logic [14:0] TABLE_WINDOW  = 15'h1000;
  localparam logic [14:0] RANK_WINDOW   = 15'h2000;
  localparam logic [14:0] HIST_A_WINDOW = 15'h4000;
  localparam logic [14:0] HIST_B_WINDOW = 15'h5000;
  localparam logic [14:0] FILT_A_WINDOW = 15'h6000;
  localparam logic [14:0] FILT_B_WINDOW = 15'h7000;

  localparam logic [14:0] QUAL_CONFIG    = 15'h0100;
  localparam logic [14:0] QUAL_BG_RESULT = 15'h0101;
  localparam logic [14:0] QUAL_FG_RESULT = 15'h0102;
  localparam logic [14:0] RDS_STATUS     = 15'h0200;
  localparam logic [14:0] RDS_GOOD       = 15'h0201;
  localparam logic [14:0] RDS_BAD        = 15'h0202;
  localparam logic [14:0] RDS_EVENTS     = 15'h0203;
  localparam logic [14:0] RDS_CONFIG     = 15'h0204;
  localparam logic [14:0] HOP_STATUS     = 15'h0300;
  localparam logic [14:0] SCAN_RANGE     = 15'h0301;
  localparam logic [14:0] SETTLE         = 15'h0302;
  localparam logic [14:0] DWELL          = 15'h0303;
  localparam logic [14:0] HOST_TUNE      = 15'h0304;
  localparam logic [14:0] HOP_FLAGS      = 15'h0305;
  localparam logic [14:0] TUNER_STATUS   = 15'h0306;
  localparam logic [14:0] SCAN_POSITION  = 15'h0307;
  localparam logic [14:0] SW_COMMAND     = 15'h0500;
  localparam logic [14:0] SW_STATUS      = 15'h0501;
  localparam logic [14:0] SW_THRESHOLD   = 15'h0502;
  localparam logic [14:0] SW_FG_SEL      = 15'h0503;
  localparam logic [14:0] SW_FLAGS       = 15'h0504;
  localparam logic [14:0] SW_LAG         = 15'h0505;
  localparam logic [14:0] SW_FRACTION    = 15'h0506;
  localparam logic [14:0] SW_CORRECTION  = 15'h0507;
  localparam logic [14:0] SW_DELAY       = 15'h0508;
  localparam logic [14:0] SW_RATIO       = 15'h0509;
  localparam logic [14:0] SW_PEAK        = 15'h050A;
  localparam logic [14:0] SW_ROOT_A      = 15'h050B;
  localparam logic [14:0] SW_ROOT_B      = 15'h050C;
  localparam logic [14:0] HIST_STATUS    = 15'h050D;
  localparam logic [14:0] APPLIED_DELAY  = 15'h0604;

  logic [31:0] ctrl_value = 32'h0;

  task automatic reg_write(input logic [14:0] address, input logic [31:0] data);
    u_host.write(address, data);
    if (address == CTRL_ADDR)
      ctrl_value = data;
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [31:0] data);
    u_host.read(address, data);
  endtask

  task automatic reg_expect(input logic [14:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic ctrl_set(input int bit_index, input bit value);
    logic [31:0] data;
    data = ctrl_value;
    data[bit_index] = value;
    reg_write(CTRL_ADDR, data);
  endtask

  // polls a register until (value & mask) == expected; false on time-out
  task automatic reg_poll(input logic [14:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input real timeout_us, output bit met);
    logic [31:0] data;
    realtime     start;
    start = $realtime;
    met   = 1'b0;
    while (!met && ($realtime - start) < timeout_us * 1000.0) begin
      reg_read(address, data);
      met = (data & mask) == expected;
    end
  endtask

  // ----------------------------------------------------------------------
  // MPX analysis
  // ----------------------------------------------------------------------

  // expected MPX of tuner A's station, one table for each filter phase
  localparam int EXPECT_WORDS = 16384;
  logic [15:0] expected_mpx [0:4*EXPECT_WORDS-1];
  bit          have_expected = 1'b0;

  // alignment found by the last comparison: filter phase, model index of
  // its first frame, that frame, and the model index after its last frame
  int model_phase = -1;
  int model_index = 0;
  int model_frame = 0;
  int model_end   = 0;

  // index in u_dsp.frames of the first frame at or after a time
  function automatic int frame_at(input realtime when);
    foreach (u_dsp.frames[k])
      if (u_dsp.frames[k].time_ns >= when)
        return k;
    return u_dsp.frames.size();
  endfunction

  // compares the unmuted frames in [first, last) with the model's MPX;
  // the alignment is searched near the tuner sample index `near`
  task automatic check_mpx_model(input int first, input int last, input longint near, input string what);
    int  phase_found;
    int  start_found;
    int  mismatches;
    int  checked;
    bit  matched;
    if (!have_expected) begin
      fail($sformatf("%s: no expected MPX loaded", what));
      return;
    end
    while (first < last && u_dsp.frames[first].mute)
      first = first + 1;
    if (last - first < 64) begin
      fail($sformatf("%s: only %0d unmuted frames to compare", what, last - first));
      return;
    end
    matched = 1'b0;
    for (int phase = 0; phase < 4 && !matched; phase++) begin
      for (longint start = near / 4 - 400; start < near / 4 + 64 && !matched; start++) begin
        if (start < 40 || start + 64 >= EXPECT_WORDS)
          continue;
        matched = 1'b1;
        for (int k = 0; k < 64 && matched; k++)
          if (u_dsp.frames[first + k].sample != expected_mpx[phase * EXPECT_WORDS + int'(start) + k])
            matched = 1'b0;
        if (matched) begin
          phase_found = phase;
          start_found = int'(start);
        end
      end
    end
    if (!matched) begin
      fail($sformatf("%s: MPX output matches the model at no alignment near tuner sample %0d", what, near));
      model_phase = -1;
      return;
    end
    mismatches = 0;
    checked    = 0;
    for (int k = 0; first + k < last && start_found + k < EXPECT_WORDS; k++) begin
      if (u_dsp.frames[first + k].mute) begin
        fail($sformatf("%s: muted frame inside the compared stretch", what));
        break;
      end
      checked = checked + 1;
      if (u_dsp.frames[first + k].sample != expected_mpx[phase_found * EXPECT_WORDS + start_found + k]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 5)
          fail($sformatf("%s: frame %0d sample %h, model %h", what, first + k, u_dsp.frames[first + k].sample,
                         expected_mpx[phase_found * EXPECT_WORDS + start_found + k]));
      end
    end
    note($sformatf("%s: %0d frames against the model (filter phase %0d, MPX index %0d), %0d differ",
                   what, checked, phase_found, start_found, mismatches));
    model_phase = phase_found;
    model_index = start_found;
    model_frame = first;
    model_end   = start_found + checked;
  endtask

  // pilot phase in degrees of the 19 kHz tone over frames [first, first + length);
  // a double comb (zeros at 0 Hz, gain 4 at 19 kHz) and a Hann window keep the
  // program audio out of the estimate; the first 12 frames before `first` feed
  // the comb
  function automatic real pilot_phase(input int first, input int length, output real amplitude);
    real in_phase;
    real quadrature;
    real angle;
    real window;
    real combed;
    in_phase   = 0.0;
    quadrature = 0.0;
    for (int k = 0; k < length; k++) begin
      combed = real'($signed(u_dsp.frames[first + k].sample))
               - 2.0 * real'($signed(u_dsp.frames[first + k - 6].sample))
               + real'($signed(u_dsp.frames[first + k - 12].sample));
      window     = 0.5 - 0.5 * $cos(2.0 * 3.14159265358979 * real'(k) / real'(length - 1));
      angle      = 2.0 * 3.14159265358979 * real'((first + k) % 12) / 12.0;
      in_phase   = in_phase + window * combed * $cos(angle);
      quadrature = quadrature - window * combed * $sin(angle);
    end
    amplitude = $sqrt(in_phase * in_phase + quadrature * quadrature) / real'(length);
    return $atan2(quadrature, in_phase) * 180.0 / 3.14159265358979;
  endfunction

  function automatic real wrap_degrees(input real value);
    while (value > 180.0)
      value = value - 360.0;
    while (value <= -180.0)
      value = value + 360.0;
    return value;
  endfunction

  // the pilot phase must not step by more than `limit` degrees between
  // blocks of 48 frames, after `drift` degrees per block are taken off, inside
  // each unmuted stretch of [first, last); blocks whose pilot is below
  // `floor` (ramp bottom) are skipped
  task automatic check_pilot(input int first, input int last, input real limit, input real drift,
                             input real floor, input string what, output int blocks);
    real previous;
    real current;
    real amplitude;
    real step;
    real worst;
    bit  have_previous;
    bit  muted;
    have_previous = 1'b0;
    worst  = 0.0;
    blocks = 0;
    if (first < 12)
      first = 12;
    for (int k = first; k + 48 <= last; k = k + 48) begin
      muted = 1'b0;
      for (int j = -12; j < 48; j++)
        muted = muted | u_dsp.frames[k + j].mute;
      if (muted) begin
        have_previous = 1'b0;
        continue;
      end
      current = pilot_phase(k, 48, amplitude);
      if (amplitude < floor) begin
        have_previous = 1'b0;
        continue;
      end
      if (have_previous) begin
        step = wrap_degrees(current - previous - drift);
        if (step < 0.0)
          step = -step;
        if (step > worst)
          worst = step;
        if (step > limit)
          fail($sformatf("%s: pilot phase steps by %0.1f degrees at frame %0d", what, step, k));
      end
      previous      = current;
      have_previous = 1'b1;
      blocks        = blocks + 1;
    end
    note($sformatf("%s: pilot over %0d blocks, largest step %0.1f degrees", what, blocks, worst));
  endtask

  // ----------------------------------------------------------------------
  // Common steps
  // ----------------------------------------------------------------------

  // Runs other than the workload clock both tuners with the core's period:
  // one word per 32 core cycles, the fastest rate the design takes, with
  // every tuner edge on a core edge so that the simulator has no extra steps
  real fast_period = 8.503;


  // waits on the receiver's frame event: a wait on the count itself would
  // give the simulator one trigger for each place this task is used
  task automatic wait_frames(input int count);
    longint target;
    target = u_dsp.frame_count + count;
    while (u_dsp.frame_count < target)
      @(u_dsp.frame_done);
  endtask

  // index of the first unmuted frame at or after `first`, or -1
  function automatic int first_unmuted(input int first);
    for (int k = first; k < u_dsp.frames.size(); k++)
      if (!u_dsp.frames[k].mute)
        return k;
    return -1;
  endfunction

  // tuner A sample index at a time, for the alignment search
  function automatic longint tuner_a_index(input realtime when);
    return longint'((when - tuner_a_start) / (32.0 * u_tuna.period_ns));
  endfunction

  realtime tuner_a_start = 0.0;

  // waits for the output to run unmuted, then compares `length` frames
  // with the model, starting `settle` frames after the first unmuted one
  task automatic output_matches(input int settle, input int length, input string what,
                                output int first_index);
    int      start;
    longint  waited;
    start  = u_dsp.frames.size();
    waited = 0;
    first_index = -1;
    while (first_unmuted(start) < 0 && waited < 2000) begin
      wait_frames(1);
      waited = waited + 1;
    end
    if (first_unmuted(start) < 0) begin
      fail($sformatf("%s: output stays muted", what));
      return;
    end
    start = first_unmuted(start) + settle;
    if (length < 64)
      length = 64;
    wait_frames(settle + length + 2);
    first_index = start;
    check_mpx_model(start, start + length, tuner_a_index(u_dsp.frames[start].time_ns), what);
  endtask

  task automatic load_expected();
    $readmemh("tests/cases/mpx_tuner_a.hex", expected_mpx);
    have_expected = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Run: resets
  // ----------------------------------------------------------------------

  task automatic soft_reset(input int bit_index, input real hold_us);
    ctrl_set(bit_index, 1'b1);
    #(hold_us * 1000.0);
    ctrl_set(bit_index, 1'b0);
  endtask

  // raw frame and its expected response, for accesses outside the normal flow
  task automatic ring_frame(input logic [47:0] command, output logic [47:0] response);
    u_host.frame({48'h0, command}, 48, response);
  endtask

  // The tuner models' flags are polled, because each wait on an expression
  // adds a trigger that the simulator evaluates on every pass in every run.
  task automatic poll_paused(input bit both);
    while (!u_tuna.paused || (both && !u_tunb.paused))
      core_wait(8);
  endtask

  // holds tuner A's stream until the watchdog has reported it
  task automatic stop_tuner_a(input string what);
    u_tuna.hold = 1'b1;
    poll_paused(1'b0);
    core_wait(4200);
    reg_expect(STATUS_ADDR, 32'h1 << TUNB_ALIVE, (32'h1 << TUNA_ALIVE) | (32'h1 << TUNB_ALIVE), what);
    reg_expect(IRQ_ADDR, 32'h1 << TUNA_STOPPED, (32'h1 << TUNA_STOPPED) | (32'h1 << TUNB_STOPPED), what);
  endtask

  task automatic core_reset_tuner_a_held(input string what);
    reg_write(IRQ_ADDR, 32'h1 << TUNA_STOPPED);
    u_dsp.allow_break = 1'b1;
    soft_reset(SRST_CORE, 1.0);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1 << TUNA_ALIVE, $sformatf("%s: no word after the release", what));
    wait_ready(2000);
    core_wait(4200);
    u_dsp.allow_break = 1'b0;
    reg_expect(IRQ_ADDR, 32'h0, 32'h1 << TUNA_STOPPED, $sformatf("%s: no stop reported again", what));
  endtask

  task automatic run_resets();
    logic [14:0] addresses [];
    logic [31:0] values [];
    longint      frames;
    int          first;
    int          phase_before;
    int          index_before;
    logic [31:0] data;
    logic [47:0] response;
    bit          met;

    load_expected();
    start_tuners(fast_period, fast_period);
    u_tuna.channel = 60;
    u_tunb.channel = 21;

    // rst_n: the first frame after the release writes history A while it
    // still clears, which refuses the write
    pull_reset();
    core_wait(120);
    rst_n = 1'b1;
    @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
    u_host.last_end = -1.0e9;
    ring_frame({1'b1, HIST_A_WINDOW, 32'h1234_5678}, response);
    if (response !== 48'h0)
      fail($sformatf("first frame after rst_n returned %h, not zeros", response));
    ring_frame({1'b0, HIST_STATUS, 32'h0}, response);
    if (response[47] !== 1'b1 || response[46:32] !== HIST_A_WINDOW)
      fail($sformatf("history write in the first frame after rst_n answered %h", response));
    ring_frame({1'b0, ID_ADDR, 32'h0}, response);
    if (response[47] !== 1'b1 || response[30] !== 1'b1)
      fail($sformatf("HIST_STATUS after a write during the clear reads %h, REFUSED_A not set", response));
    u_host.have_command = 1'b0;
    wait_ready(2000);
    reg_write(HIST_STATUS, 32'h4000_0000);
    reg_expect(HIST_STATUS, 32'h0, 32'h4000_0000, "WINDOW_REFUSED_A cleared");
    u_spi.enable       = 1'b1;
    u_dsp.enable       = 1'b1;
    u_dsp.check_widths = 1'b1;
    ctrl_set(MPX_EN, 1'b1);
    output_matches(40, 64, "after rst_n", first);

    // tuner B alone: the foreground output runs on, unmuted and exact
    first = u_dsp.frames.size();
    soft_reset(SRST_TUNB, 3.0);
    wait_frames(64);
    check_mpx_model(first, u_dsp.frames.size(), tuner_a_index(u_dsp.frames[first].time_ns),
                    "across a tuner B reset");

    // tuner A alone in mid-frame: mpx_sck runs on, path A runs dry and primes again
    soft_reset(SRST_TUNA, 3.0);
    output_matches(40, 64, "after a tuner A reset in mid-frame", first);

    // tuner A alone with the stream held across it: the handoff must make no
    // false word and lose none, so the filter keeps its phase
    phase_before = model_phase;
    index_before = model_end;
    u_tuna.hold = 1'b1;
    wait (u_tuna.paused);
    soft_reset(SRST_TUNA, 3.0);
    u_tuna.hold = 1'b0;
    output_matches(40, 64, "after a tuner A reset with the stream held", first);
    if (model_phase != phase_before)
      fail($sformatf("filter phase %0d after the tuner A reset, %0d before: a word was lost or added",
                     model_phase, phase_before));

    // MPX alone: the frame in progress is cut, four muted refill frames, no
    // slip, and no sample sent twice
    reg_write(SLIP_COUNT, 32'h0);
    index_before = model_end;
    u_dsp.allow_break = 1'b1;
    ctrl_set(SRST_MPX, 1'b1);
    first = u_dsp.frames.size();
    #(3000.0);
    ctrl_set(SRST_MPX, 1'b0);
    wait_frames(8);
    u_dsp.allow_break = 1'b0;
    if (u_dsp.broken_frames > 1)
      fail($sformatf("MPX reset broke %0d frames", u_dsp.broken_frames));
    if (first_unmuted(first) >= 0 && first_unmuted(first) - first < 4)
      fail($sformatf("only %0d muted frames after the MPX reset", first_unmuted(first) - first));
    output_matches(40, 64, "after MPX reset", first);
    if (model_index <= index_before)
      fail($sformatf("MPX index %0d after the MPX reset, %0d before: samples replayed", model_index, index_before));
    reg_expect(SLIP_COUNT, 32'h0, 32'h0000_FFFF, "no slip across the MPX reset");

    // core datapath alone: register file served, other blocks answer done = 0
    u_dsp.allow_break = 1'b1;
    ctrl_set(SRST_CORE, 1'b1);
    core_wait(20);
    if (sts_ready !== 1'b0)
      fail("sts_ready high during the core datapath reset");
    ring_frame({1'b0, SORT_STATUS, 32'h0}, response);
    ring_frame({1'b0, ID_ADDR, 32'h0}, response);
    if (response !== {1'b0, SORT_STATUS, 32'h0})
      fail($sformatf("SORT_STATUS read during the core reset answered %h, not done = 0", response));
    ring_frame({1'b0, ID_ADDR, 32'h0}, response);
    if (response !== {1'b1, ID_ADDR, ID_VALUE})
      fail($sformatf("ID read during the core reset answered %h", response));
    u_host.have_command = 1'b0;
    ctrl_set(SRST_CORE, 1'b0);
    wait_ready(2000);
    wait_frames(8);
    u_dsp.allow_break = 1'b0;
    reg_expect(OUT_CTRL, 32'h0000_0189, 32'h0000_01FF, "OUT_CTRL back at its reset value");
    output_matches(40, 64, "after core datapath reset", first);

    // reads of filter A's delay line while its output is compared: a window
    // read never disturbs the filter, also when it cuts into a pass
    addresses = new[24];
    for (int k = 0; k < 24; k++)
      addresses[k] = FILT_A_WINDOW + 15'(5 * k);
    first = u_dsp.frames.size();
    u_host.read_many(addresses, values);
    wait_frames(2);
    check_mpx_model(first, u_dsp.frames.size(), tuner_a_index(u_dsp.frames[first].time_ns),
                    "filter A window reads during the output");

    // tuner A's stream held: the watchdog reports it after 4,095 cycles
    reg_expect(STATUS_ADDR, (32'h1 << TUNA_ALIVE) | (32'h1 << TUNB_ALIVE),
               (32'h1 << TUNA_ALIVE) | (32'h1 << TUNB_ALIVE), "both tuners alive");
    reg_write(IRQ_ADDR, 32'h0000_03FF);
    stop_tuner_a("tuner A held");

    // core datapath reset with tuner A held: the handoff makes no word, whether
    // the tuner's toggle stands at 0 or 1, so tuner A stays reported stopped
    core_reset_tuner_a_held("core reset, tuner A held");
    frames = u_tuna.frames_sent;
    u_tuna.hold = 1'b0;
    while (u_tuna.frames_sent == frames)
      core_wait(4);
    u_tuna.hold = 1'b1;
    poll_paused(1'b0);
    reg_expect(STATUS_ADDR, 32'h1 << TUNA_ALIVE, 32'h1 << TUNA_ALIVE, "tuner A alive after one word");
    stop_tuner_a("tuner A held after one word");
    core_reset_tuner_a_held("core reset, tuner A held after one more word");
    u_tuna.hold = 1'b0;

    // core clock stopped for 12 frames: the FIFO runs empty at a frame
    // boundary, which mutes the frame and counts a slip
    output_matches(40, 64, "before the core clock stops", first);
    reg_write(SLIP_COUNT, 32'h0);
    reg_write(IRQ_ADDR, 32'h0000_03FF);
    first = u_dsp.frames.size();
    core_wait(1);
    #(0.75 * core_period);
    core_paused = 1'b1;
    #(12.0 * 128.0 * fast_period);
    core_paused = 1'b0;
    wait_frames(4);
    if (muted_since(first) == 0)
      fail("no muted frame while the core clock stood still");
    reg_read(SLIP_COUNT, data);
    if (data[15:0] == 16'h0)
      fail("SLIP_COUNT 0 after the FIFO ran empty");
    else
      note($sformatf("%0d slips while the core clock stood still", data[15:0]));
    reg_expect(IRQ_ADDR, 32'h1 << FIFO_SLIP, 32'h1 << FIFO_SLIP, "FIFO_SLIP after the FIFO ran empty");
    reg_write(OUT_CTRL, 32'h0000_0189);
    reg_write(MUTE_DEPTH, 32'h0);
    reg_expect(SLIP_COUNT, data, 32'h0000_FFFF, "SLIP_COUNT kept by writes of other registers");
    reg_write(SLIP_COUNT, 32'h0);
    reg_expect(SLIP_COUNT, 32'h0, 32'h0000_FFFF, "SLIP_COUNT cleared by its write");
    output_matches(40, 64, "after the core clock stood still", first);

    // chip reset in mid traffic: a frame open at the release is ignored,
    // the next one is taken and returns zeros, the one after the ID
    u_dsp.check_widths = 1'b0;
    u_dsp.enable       = 1'b0;
    rst_n = 1'b0;
    core_wait(100);
    @(negedge ring_clk);
    u_host.last_end = -1.0e9;
    fork
      begin
        #(200.0);
        rst_n = 1'b1;
      end
    join_none
    ring_frame({1'b0, ID_ADDR, 32'h0}, response);
    ring_frame({1'b0, ID_ADDR, 32'h0}, response);
    if (response !== 48'h0)
      fail($sformatf("frame after one open at the release returned %h, not zeros", response));
    ring_frame({1'b0, ID_ADDR, 32'h0}, response);
    if (response !== {1'b1, ID_ADDR, ID_VALUE})
      fail($sformatf("ID read after rst_n returned %h", response));
    u_host.have_command = 1'b0;
    wait_ready(2000);
    u_dsp.enable       = 1'b1;
    u_dsp.check_widths = 1'b1;
    ctrl_value = 32'h0;
    ctrl_set(MPX_EN, 1'b1);
    output_matches(40, 64, "after a second rst_n", first);
  endtask

  // ----------------------------------------------------------------------
  // Run: host
  // ----------------------------------------------------------------------

  // station table as the bench wrote it
  logic [63:0] table_model [0:255];

  // record fields of the specification
  function automatic int record_score(input logic [63:0] record);
    int value;
    if (!record[RECORD_MEASURED])
      return 0;
    value = int'(record[RECORD_STRENGTH +: 8]) - int'(record[RECORD_MULTIPATH +: 8] >> 1)
            - int'(record[RECORD_ADJACENT +: 8] >> 1) + (record[RECORD_PI_VALID] ? 64 : 0);
    if (value < 1)
      value = 1;
    if (value > 255)
      value = 255;
    return value;
  endfunction

  localparam int RECORD_STRENGTH  = 0;
  localparam int RECORD_MULTIPATH = 8;
  localparam int RECORD_ADJACENT  = 16;
  localparam int RECORD_PI        = 24;
  localparam int RECORD_PI_VALID  = 40;
  localparam int RECORD_MEASURED  = 41;
  localparam int RECORD_CHANNEL   = 48;

  function automatic logic [63:0] make_record(input int channel, input int strength, input int multipath,
                                              input int adjacent, input int pi_code, input bit measured);
    logic [63:0] record;
    record = 64'h0;
    record[RECORD_STRENGTH +: 8]  = 8'(strength);
    record[RECORD_MULTIPATH +: 8] = 8'(multipath);
    record[RECORD_ADJACENT +: 8]  = 8'(adjacent);
    record[RECORD_PI +: 16]       = 16'(pi_code);
    record[RECORD_PI_VALID]       = pi_code != 0;
    record[RECORD_MEASURED]       = measured;
    record[RECORD_CHANNEL +: 8]   = 8'(channel);
    return record;
  endfunction

  // expected front list: score high first, then channel low first
  logic [15:0] rank_model [0:255];

  task automatic rank_table();
    logic [15:0] entry;
    int          position;
    for (int channel = 0; channel < 256; channel++) begin
      entry    = {8'(channel), 8'(record_score(table_model[channel]))};
      position = channel;
      while (position > 0 && rank_model[position - 1][7:0] < entry[7:0]) begin
        rank_model[position] = rank_model[position - 1];
        position = position - 1;
      end
      rank_model[position] = entry;
    end
  endtask

  task automatic table_write(input int channel, input logic [63:0] record);
    reg_write(TABLE_WINDOW + 15'(2 * channel), record[31:0]);
    reg_write(TABLE_WINDOW + 15'(2 * channel + 1), record[63:32]);
    table_model[channel] = record;
  endtask

  task automatic wait_sort_idle(input string what);
    bit met;
    reg_poll(SORT_STATUS, 32'h6, 32'h0, 3000.0, met);
    if (!met)
      fail($sformatf("%s: sorter still busy", what));
  endtask

  task automatic check_front_list(input int entries, input string what);
    logic [14:0] addresses [];
    logic [31:0] values [];
    logic [31:0] data;
    int          wrong;
    rank_table();
    wrong = 0;
    addresses = new[entries];
    for (int n = 0; n < entries; n++)
      addresses[n] = RANK_WINDOW + 15'(n);
    u_host.read_many(addresses, values);
    for (int n = 0; n < entries; n++) begin
      data = values[n];
      if (data !== {16'h0, rank_model[n]}) begin
        wrong = wrong + 1;
        if (wrong <= 4)
          fail($sformatf("%s: rank %0d reads %h, expected %h", what, n, data, rank_model[n]));
      end
    end
    note($sformatf("%s: %0d rank entries read, %0d wrong", what, entries, wrong));
  endtask

  // reset values and read back of the settings of the quality unit, the RDS
  // demodulator, the hop sequencer, the switch control and the output stage
  typedef struct {
    bit          write;
    logic [14:0] address;
    logic [31:0] value;
    logic [31:0] mask;
  } access_t;

  task automatic unit_registers();
    access_t steps [$];
    steps = '{
      '{1'b0, QUAL_CONFIG,    32'h0000_0A0B, 32'hFFFF_FFFF},
      '{1'b1, QUAL_CONFIG,    32'h0000_0F02, 32'h0},
      '{1'b0, QUAL_CONFIG,    32'h0000_0E04, 32'hFFFF_FFFF},
      '{1'b1, QUAL_CONFIG,    32'h0000_0607, 32'h0},
      '{1'b0, QUAL_CONFIG,    32'h0000_0607, 32'hFFFF_FFFF},
      '{1'b0, QUAL_CONFIG,    32'h0000_0607, 32'hFFFF_FFFF},
      '{1'b1, QUAL_CONFIG,    32'h0000_0A0B, 32'h0},
      '{1'b0, QUAL_BG_RESULT, 32'h0,         32'hFFFF_FFFF},
      '{1'b0, QUAL_FG_RESULT, 32'h0,         32'hFFFF_FFFF},
      '{1'b0, 15'h0103,       32'h0,         32'hFFFF_FFFF},
      '{1'b0, 15'h0205,       32'h0,         32'hFFFF_FFFF},
      '{1'b0, 15'h0308,       32'h0,         32'hFFFF_FFFF},
      '{1'b0, 15'h0005,       32'h0,         32'hFFFF_FFFF},
      '{1'b0, 15'h0700,       32'h0,         32'hFFFF_FFFF},
      '{1'b0, 15'h3000,       32'h0,         32'hFFFF_FFFF},
      '{1'b0, RDS_STATUS,     32'h0,         32'hFFFF_0003},
      '{1'b0, RDS_GOOD,       32'h0,         32'hFFFF_FFFF},
      '{1'b0, RDS_BAD,        32'h0,         32'hFFFF_FFFF},
      '{1'b0, RDS_EVENTS,     32'h0,         32'hFFFF_FFFF},
      '{1'b0, RDS_CONFIG,     32'h0000_0008, 32'hFFFF_FFFF},
      '{1'b1, RDS_CONFIG,     32'h0000_0103, 32'h0},
      '{1'b0, RDS_CONFIG,     32'h0000_0003, 32'hFFFF_FFFF},
      '{1'b1, RDS_CONFIG,     32'h0000_0008, 32'h0},
      '{1'b0, HOP_STATUS,     32'h0,         32'hFFFF_FFFF},
      '{1'b0, SCAN_RANGE,     32'h0000_CC00, 32'hFFFF_FFFF},
      '{1'b0, SCAN_POSITION,  32'h0,         32'hFFFF_FFFF},
      '{1'b1, SCAN_RANGE,     32'hFFFF_FFFF, 32'h0},
      '{1'b0, SCAN_RANGE,     32'h0000_CCCC, 32'hFFFF_FFFF},
      '{1'b0, SCAN_POSITION,  32'h0000_0100, 32'hFFFF_FFFF},
      '{1'b1, SCAN_RANGE,     32'h0000_CC00, 32'h0},
      '{1'b0, SETTLE,         32'h0000_01C0, 32'hFFFF_FFFF},
      '{1'b1, SETTLE,         32'h0001_2345, 32'h0},
      '{1'b0, SETTLE,         32'h0000_2345, 32'hFFFF_FFFF},
      '{1'b1, SETTLE,         32'h0000_01C0, 32'h0},
      '{1'b0, DWELL,          32'h0001_C000, 32'hFFFF_FFFF},
      '{1'b1, DWELL,          32'hFFFF_FFFF, 32'h0},
      '{1'b0, DWELL,          32'h000F_FFFF, 32'hFFFF_FFFF},
      '{1'b1, DWELL,          32'h0001_C000, 32'h0},
      '{1'b0, TUNER_STATUS,   32'h0,         32'hFFFF_FFFF},
      '{1'b0, HOP_FLAGS,      32'h0,         32'hFFFF_FFFF},
      '{1'b1, HOST_TUNE,      32'd205,       32'h0},
      '{1'b0, HOP_FLAGS,      32'h1,         32'hFFFF_FFFF},
      '{1'b0, HOST_TUNE,      32'h0,         32'hFFFF_FFFF},
      '{1'b1, HOP_FLAGS,      32'h1,         32'h0},
      '{1'b0, HOP_FLAGS,      32'h0,         32'hFFFF_FFFF},
      '{1'b0, SW_THRESHOLD,   32'h0000_8000, 32'hFFFF_FFFF},
      '{1'b1, SW_THRESHOLD,   32'h0000_1234, 32'h0},
      '{1'b0, SW_THRESHOLD,   32'h0000_1234, 32'hFFFF_FFFF},
      '{1'b1, SW_THRESHOLD,   32'h0000_8000, 32'h0},
      '{1'b0, SW_FLAGS,       32'h0,         32'hFFFF_FFFF},
      '{1'b0, SW_DELAY,       32'h0,         32'hFFFF_FFFF},
      '{1'b0, SW_STATUS,      32'h0,         32'h0000_0017},
      '{1'b0, OUT_STATUS,     32'h0000_0300, 32'h0000_03F0},
      '{1'b0, APPLIED_DELAY,  32'h0,         32'hFFFF_FFFF}
    };
    foreach (steps[k]) begin
      if (steps[k].write)
        reg_write(steps[k].address, steps[k].value);
      else
        reg_expect(steps[k].address, steps[k].value, steps[k].mask, $sformatf("unit register step %0d", k));
    end
  endtask

  // a host retune of the background tuner, and its record once it ends
  task automatic start_retune(input int channel, input int dwell);
    reg_write(DWELL, dwell);
    reg_write(HOST_TUNE, channel);
  endtask

  task automatic retune_record(input int channel, output logic [63:0] record);
    bit met;
    core_wait(200);
    reg_poll(HOP_STATUS, 32'h5, 32'h0, 1000.0, met);
    if (!met)
      fail($sformatf("host retune to channel %0d did not end", channel));
    reg_read(TABLE_WINDOW + 15'(2 * channel), record[31:0]);
    reg_read(TABLE_WINDOW + 15'(2 * channel + 1), record[63:32]);
  endtask

  // a record with a valid quality measurement carries the figures that
  // BG_RESULT published
  task automatic check_quality_record(input int channel, input logic [63:0] record, input string what);
    logic [31:0] data;
    reg_read(QUAL_BG_RESULT, data);
    if (!record[43] || record[41] !== 1'b1 || record[46] !== 1'b1 || record[55:48] != 8'(channel))
      fail($sformatf("%s: record %0d reads %h", what, channel, record));
    if (data[31] !== 1'b1 || data[30] !== 1'b0 || data[23:0] != record[23:0] || record[7:0] == 8'd0)
      fail($sformatf("%s: BG_RESULT %h, record figures %h", what, data, record[23:0]));
  endtask

  // background measurements against the dwell: one ends within it, one
  // outlasts twice the dwell and times out, one ends in the wait after it
  task automatic quality_against_dwell();
    logic [63:0] record;
    logic [31:0] data;
    reg_write(QUAL_CONFIG, 32'h0000_0E06);
    reg_write(SETTLE, 32'd8);
    reg_write(HOP_FLAGS, 32'h7);

    start_retune(20, 48);
    retune_record(20, record);
    check_quality_record(20, record, "measurement within the dwell");
    reg_expect(TUNER_STATUS, 32'h1, 32'hFFFF_FFFF, "TUNER_STATUS of a settled tuner");
    reg_expect(HOST_TUNE, 32'd20, 32'hFFFF_FFFF, "HOST_TUNE after the retune");

    start_retune(21, 4);
    core_wait(3000);
    reg_expect(QUAL_BG_RESULT, 32'h4000_0000, 32'hC000_0000, "BG_RESULT busy and not valid while measuring");
    retune_record(21, record);
    if (record[43] || record[23:0] != 24'h0 || record[41] !== 1'b1 || record[55:48] != 8'd21)
      fail($sformatf("timed-out measurement: record 21 reads %h", record));
    reg_expect(HOP_FLAGS, 32'h2, 32'h2, "FLAGS.QUALITY_TIMEOUT after the time-out");

    start_retune(22, 24);
    retune_record(22, record);
    check_quality_record(22, record, "measurement ending after the dwell");
    reg_write(QUAL_CONFIG, 32'h0000_0A0B);
  endtask

  task automatic run_host();
    logic [31:0] data;
    logic [31:0] swaps;
    logic [15:0] old_list [0:15];
    logic [47:0] response;
    bit          met;
    bit          seen_new;

    for (int channel = 0; channel < 256; channel++)
      table_model[channel] = 64'h0;
    start_tuners(fast_period, fast_period);
    u_tuna.channel = 60;
    u_tunb.channel = 21;
    chip_reset();

    // global registers
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_write(CTRL_ADDR, 32'h0000_0002);
    reg_expect(CTRL_ADDR, 32'h0000_0002, 32'h0000_00F3, "CTRL read back");
    reg_expect(STATUS_ADDR, 32'h1, 32'h1, "STATUS.READY");
    reg_write(IRQ_EN_ADDR, 32'h0000_03FF);
    reg_expect(IRQ_EN_ADDR, 32'h0000_03FF, 32'h0000_03FF, "IRQ_EN read back");
    reg_write(IRQ_ADDR, 32'h0000_03FF);
    reg_expect(IRQ_ADDR, 32'h0, 32'h0000_0020, "IRQ cleared");

    // unit registers: reset values, read back, limits
    unit_registers();

    // unused addresses inside blocks read 0 and keep no write
    reg_write(15'h0405, 32'hFFFF_FFFF);
    reg_expect(15'h0405, 32'h0, 32'hFFFF_FFFF, "unused sorter address");
    reg_write(15'h0610, 32'hFFFF_FFFF);
    reg_expect(15'h0610, 32'h0, 32'hFFFF_FFFF, "unused output address");

    // output stage settings
    reg_expect(OUT_CTRL, 32'h0000_0189, 32'h0000_01FF, "OUT_CTRL reset value");
    reg_write(OUT_CTRL, 32'h0000_0055);
    reg_expect(OUT_CTRL, 32'h0000_0055, 32'h0000_01FF, "OUT_CTRL read back");
    reg_write(MUTE_DEPTH, 32'h0000_9000);
    reg_expect(MUTE_DEPTH, 32'h0000_8000, 32'h0000_FFFF, "MUTE_DEPTH above 1.0");
    reg_write(MUTE_DEPTH, 32'h0000_1234);
    reg_expect(MUTE_DEPTH, 32'h0000_1234, 32'h0000_FFFF, "MUTE_DEPTH read back");
    reg_write(SLIP_COUNT, 32'h0);
    reg_expect(SLIP_COUNT, 32'h0, 32'h0000_FFFF, "SLIP_COUNT cleared");

    // station table window, whole records and a half write
    // scores 120, 1 (clamped), 255 (clamped), 64 and 64 (tie: lower channel first);
    // HOLD keeps the sorter from starting a sort for every write
    reg_write(SORT_CONTROL, 32'h1);
    table_write(5, make_record(5, 150, 40, 20, 0, 1'b1));
    table_write(100, make_record(100, 10, 200, 200, 0, 1'b1));
    table_write(204, make_record(204, 240, 2, 2, 16'hD311, 1'b1));
    table_write(18, make_record(18, 64, 0, 0, 0, 1'b1));
    table_write(17, make_record(17, 64, 0, 0, 0, 1'b1));
    table_write(60, make_record(60, 250, 0, 0, 0, 1'b0));
    reg_write(TABLE_WINDOW + 15'(2 * 5), 32'h0000_0077);
    table_model[5][31:0] = 32'h0000_0077;
    reg_expect(TABLE_WINDOW + 15'(2 * 5), 32'h0000_0077, 32'hFFFF_FFFF, "table record 5 low half");
    reg_expect(TABLE_WINDOW + 15'(2 * 5 + 1), table_model[5][63:32], 32'hFFFF_FFFF, "table record 5 high half kept");
    reg_expect(TABLE_WINDOW + 15'(2 * 204 + 1), table_model[204][63:32], 32'hFFFF_FFFF, "table record 204 high half");
    reg_expect(SORT_STATUS, 32'h4, 32'h6, "sort pending under HOLD");

    // the sort starts when HOLD falls; reads that straddle its swap see the
    // old list (all zero after reset) or the new one, never a mix
    rank_table();
    for (int n = 0; n < 16; n++)
      old_list[n] = 16'h0;
    reg_read(SORT_STATUS, swaps);
    reg_write(SORT_CONTROL, 32'h0);
    seen_new = 1'b0;
    for (int pass = 0; pass < 200; pass++) begin
      logic [14:0] addresses [];
      logic [31:0] values [];
      addresses = '{RANK_WINDOW, RANK_WINDOW + 15'd1, RANK_WINDOW + 15'd2, SORT_STATUS};
      u_host.read_many(addresses, values);
      for (int n = 0; n < 3; n++) begin
        data = values[n];
        if (data[15:0] == rank_model[n] && data[15:0] != old_list[n])
          seen_new = 1'b1;
        else if (data[15:0] == old_list[n] && data[15:0] != rank_model[n] && seen_new)
          fail($sformatf("rank %0d went back to the old list", n));
        else if (data[15:0] != old_list[n] && data[15:0] != rank_model[n])
          fail($sformatf("rank %0d reads %h during the swap, neither old nor new list", n, data[15:0]));
      end
      data = values[3];
      if (seen_new && data[31:16] != swaps[31:16] && data[2:1] == 2'b00)
        break;
    end
    if (!seen_new)
      fail("the new rank list never appeared");
    wait_sort_idle("table writes");
    check_front_list(16, "front list after the swap");
    reg_expect(IRQ_ADDR, 32'h0000_0020, 32'h0000_0020, "RANK_SWAP raised");
    if (sts_irq !== 1'b1)
      fail("sts_irq low with RANK_SWAP enabled");
    reg_write(IRQ_ADDR, 32'h0000_0020);
    reg_expect(IRQ_ADDR, 32'h0, 32'h0000_0020, "RANK_SWAP cleared");
    core_wait(4);
    if (sts_irq !== 1'b0)
      fail("sts_irq high after the clear");

    // the rank window cannot be written
    reg_write(RANK_WINDOW, 32'h0000_FFFF);
    reg_expect(RANK_WINDOW, {16'h0, rank_model[0]}, 32'hFFFF_FFFF, "rank window write ignored");

    // history and filter windows, with the tuners stopped so that the
    // datapath leaves the memories alone
    u_tuna.running = 1'b0;
    u_tunb.running = 1'b0;
    u_dsp.check_widths = 1'b0;
    core_wait(2000);
    reg_write(HIST_A_WINDOW + 15'd3, 32'h1234_5678);
    reg_write(HIST_B_WINDOW + 15'd511, 32'h8765_4321);
    reg_expect(HIST_A_WINDOW + 15'd3, 32'h1234_5678, 32'hFFFF_FFFF, "history A window");
    reg_expect(HIST_B_WINDOW + 15'd511, 32'h8765_4321, 32'hFFFF_FFFF, "history B window");
    reg_expect(STATUS_ADDR, 32'h0, 32'h1 << HIST_FULL, "HIST_FULL after a window write");
    reg_write(FILT_A_WINDOW + 15'd6, 32'hCAFE_0001);
    reg_write(FILT_A_WINDOW + 15'd7, 32'hCAFE_0002);
    reg_write(FILT_B_WINDOW + 15'd127, 32'hCAFE_0003);
    reg_expect(FILT_A_WINDOW + 15'd6, 32'hCAFE_0001, 32'hFFFF_FFFF, "filter A window low");
    reg_expect(FILT_A_WINDOW + 15'd7, 32'hCAFE_0002, 32'hFFFF_FFFF, "filter A window high");
    reg_expect(FILT_B_WINDOW + 15'd127, 32'hCAFE_0003, 32'hFFFF_FFFF, "filter B window");
    u_tuna.running = 1'b1;
    u_tunb.running = 1'b1;

    // a frame of 47 clocks is ignored and the next one shifts out zeros
    u_host.frame({48'h0, 1'b0, ID_ADDR, 32'h0}, 47, response);
    u_host.frame({48'h0, 1'b0, ID_ADDR, 32'h0}, 48, response);
    if (response[47] !== 1'b0)
      fail($sformatf("frame after a 47-clock frame returned %h", response));
    u_host.frame({48'h0, 1'b0, ID_ADDR, 32'h0}, 48, response);
    if (response !== {1'b1, ID_ADDR, ID_VALUE})
      fail($sformatf("ID read after a framing error returned %h", response));
    u_host.have_command = 1'b0;

    // a frame of 96 clocks carries the command in its last 48 bits
    u_host.frame({1'b0, STATUS_ADDR, 32'h0, 1'b0, ID_ADDR, 32'h0}, 96, response);
    u_host.frame({48'h0, 1'b0, ID_ADDR, 32'h0}, 48, response);
    if (response !== {1'b1, ID_ADDR, ID_VALUE})
      fail($sformatf("ID read in a 96-clock frame returned %h", response));
    u_host.have_command = 1'b0;

    quality_against_dwell();
  endtask

  // ----------------------------------------------------------------------
  // Switch tasks
  // ----------------------------------------------------------------------

  // One estimate at 2 lanes takes N = 512 x 256 + 2 x 2 + 24 correlator
  // cycles (1.115 ms), and sts_irq rises N + 3 cycles after sts_switch.
  localparam longint ESTIMATE_CYCLES  = 131100;
  localparam real    ESTIMATE_WAIT_US = 1500.0;

  // pin times for the estimate figure
  realtime switch_rise_time = 0.0;
  realtime irq_rise_time    = 0.0;

  always @(posedge sts_switch)
    switch_rise_time = $realtime;

  always @(posedge sts_irq)
    irq_rise_time = $realtime;

  // waits until sts_irq is 1, checking every 32 cycles
  task automatic wait_irq_pin(input real timeout_us, input string what);
    realtime start;
    start = $realtime;
    while (sts_irq !== 1'b1 && ($realtime - start) < timeout_us * 1000.0)
      core_wait(32);
    if (sts_irq !== 1'b1)
      fail($sformatf("%s: no interrupt within %0.0f us", what, timeout_us));
  endtask

  task automatic irq_enable_only(input int bit_index);
    reg_write(IRQ_ADDR, 32'h0000_03FF);
    reg_write(IRQ_EN_ADDR, 32'h1 << bit_index);
  endtask

  // waits until both fill counters are full
  task automatic wait_histories_full(input real timeout_us, input string what);
    bit met;
    reg_poll(SW_STATUS, 32'h8, 32'h8, timeout_us, met);
    if (!met)
      fail($sformatf("%s: histories not full after %0.0f us", what, timeout_us));
  endtask

  function automatic int signed_field(input logic [31:0] value);
    return int'($signed(value));
  endfunction

  // a request that the switch control must refuse
  task automatic expect_refused(input logic [31:0] command, input string what);
    logic [31:0] data;
    reg_write(IRQ_ADDR, 32'h1 << SWITCH_REFUSED);
    reg_write(SW_COMMAND, command);
    reg_read(IRQ_ADDR, data);
    if (!data[SWITCH_REFUSED])
      fail($sformatf("%s: request not refused", what));
    else
      note($sformatf("%s: refused", what));
  endtask

  // first frame from `first` on that differs from the model, on the
  // alignment of the last comparison
  function automatic int first_departure(input int first, input int last);
    int index;
    for (int k = first; k < last; k++) begin
      index = model_index + (k - model_frame);
      if (index >= EXPECT_WORDS)
        return -1;
      if (u_dsp.frames[k].mute || u_dsp.frames[k].sample != expected_mpx[model_phase * EXPECT_WORDS + index])
        return k;
    end
    return -1;
  endfunction

  // the run of muted frames inside [first, last): its start and length
  task automatic muted_run(input int first, input int last, output int start, output int length,
                           output int runs);
    bit in_run;
    start  = -1;
    length = 0;
    runs   = 0;
    in_run = 1'b0;
    for (int k = first; k < last; k++) begin
      if (u_dsp.frames[k].mute && !in_run) begin
        runs  = runs + 1;
        if (start < 0)
          start = k;
      end
      if (u_dsp.frames[k].mute && runs == 1)
        length = length + 1;
      in_run = u_dsp.frames[k].mute;
    end
  endtask

  // The new station carries tuner A's program, `lag` MPX samples late, so
  // after the switch the output follows the model's MPX at a fractional
  // position, which is fitted over 64 frames after the ramp up. The ramp
  // starts from the mute depth of 0, and its frame j carries (j + 1) / length
  // of that program, within 64 plus four times the fit's mean error at the
  // ramp's level.
  function automatic int model_at(input int phase, input int index, input int sixteenths);
    int low;
    int high;
    low  = int'($signed(expected_mpx[phase * EXPECT_WORDS + index]));
    high = int'($signed(expected_mpx[phase * EXPECT_WORDS + index + 1]));
    return ((16 - sixteenths) * low + sixteenths * high) / 16;
  endfunction

  task automatic check_ramp_up(input int first, input int length, input int lag, input string what);
    int     fit_first;
    int     near;
    int     best_phase;
    int     best_index;
    int     best_sixteenths;
    longint best_error;
    longint error;
    int     value;
    int     expected;
    int     worst;
    int     limit;
    fit_first = first + length;
    if (model_phase < 0 || fit_first + 64 > u_dsp.frames.size()) begin
      fail($sformatf("%s: no model alignment or too few frames after the ramp up", what));
      return;
    end
    near       = model_index + (fit_first - model_frame) - lag;
    best_error = -1;
    for (int phase = 0; phase < 4; phase++)
      for (int index = near - 24; index <= near + 24; index++) begin
        if (index < length + 1 || index + 66 >= EXPECT_WORDS)
          continue;
        for (int sixteenths = 0; sixteenths < 16; sixteenths++) begin
          error = 0;
          for (int k = 0; k < 64; k++) begin
            value = int'($signed(u_dsp.frames[fit_first + k].sample)) - model_at(phase, index + k, sixteenths);
            error = error + (value < 0 ? -value : value);
          end
          if (best_error < 0 || error < best_error) begin
            best_error      = error;
            best_phase      = phase;
            best_index      = index;
            best_sixteenths = sixteenths;
          end
        end
      end
    if (best_error < 0 || best_error > 64 * 300) begin
      fail($sformatf("%s: the new station does not follow the program after the ramp up (mean error %0d)",
                     what, best_error / 64));
      return;
    end
    worst = 0;
    for (int j = 0; j < length; j++) begin
      expected = model_at(best_phase, best_index + j - length, best_sixteenths) * (j + 1) / length;
      value    = int'($signed(u_dsp.frames[first + j].sample)) - expected;
      limit    = 64 + int'(4 * best_error / 64) * (j + 1) / length;
      if (value < 0)
        value = -value;
      if (value > worst)
        worst = value;
      if (value > limit)
        fail($sformatf("%s: frame %0d of the ramp up carries %0d, the ramp gives %0d", what, j,
                       $signed(u_dsp.frames[first + j].sample), expected));
    end
    note($sformatf("%s: ramp up against the program (mean error %0d after it), largest difference %0d", what,
                   best_error / 64, worst));
  endtask

  // one switch with checks common to both directions; `need` is the delay
  // plus taps in frames that the fill must record before the ramp-down
  task automatic switch_and_check(input int expected_delay, input int tolerance, input int need,
                                  input bit measure, input string what);
    logic [31:0] data;
    logic [31:0] flags;
    int          request_frame;
    int          done_frame;
    int          departure;
    int          mute_start;
    int          mute_length;
    int          mute_runs;
    int          blocks;
    realtime     done_time;
    realtime     edge_time;
    longint      estimate_cycles;

    reg_write(OUT_CTRL, 32'h0000_0164);
    reg_write(MUTE_DEPTH, 32'h0);
    irq_enable_only(EST_DONE);
    request_frame = u_dsp.frames.size();
    reg_write(SW_COMMAND, 32'h1);
    wait_irq_pin(ESTIMATE_WAIT_US, $sformatf("%s estimate", what));
    done_time = irq_rise_time;

    // The simulator rounds the half period to its precision (8.504 ns for
    // 8.503), so the pin interval is divided by the period it runs.
    @(posedge clk_core);
    edge_time = $realtime;
    @(posedge clk_core);
    estimate_cycles = longint'((irq_rise_time - switch_rise_time) / ($realtime - edge_time));
    if (measure) begin
      $display("FIGURE estimate_cycles %0d", estimate_cycles);
    end
    note($sformatf("%s: estimate took %0d core cycles from sts_switch to EST_DONE on sts_irq", what,
                   estimate_cycles));
    if (estimate_cycles != ESTIMATE_CYCLES + 3)
      fail($sformatf("%s: estimate of %0d core cycles at the pins, expected N + 3 = %0d", what, estimate_cycles,
                     ESTIMATE_CYCLES + 3));

    // S2: the end of the estimate clears both fill counters
    reg_read(HIST_STATUS, data);
    if (data[10:0] > 11'd8 || data[26:16] > 11'd8)
      fail($sformatf("%s: fill counters %0d and %0d just after the estimate", what, data[10:0], data[26:16]));

    // R3: delay against the true one
    reg_read(SW_FLAGS, flags);
    if (flags[0] !== 1'b1)
      fail($sformatf("%s: estimate not valid, flags %h", what, flags));
    reg_read(SW_DELAY, data);
    note($sformatf("%s: delay %0d / 256 MPX samples, expected %0d", what, signed_field(data), expected_delay));
    if (signed_field(data) > expected_delay + tolerance || signed_field(data) < expected_delay - tolerance)
      fail($sformatf("%s: delay %0d, expected %0d +- %0d", what, signed_field(data), expected_delay, tolerance));
    reg_read(SW_RATIO, data);
    if (data[15:0] < 16'h0F00 || data[15:0] > 16'h1100)
      fail($sformatf("%s: level ratio %h for one program at two levels", what, data[15:0]));

    // R7: a request while the switch runs is refused
    expect_refused(32'h2, $sformatf("%s: estimate request during the switch", what));

    irq_enable_only(SWITCH_DONE);
    wait_irq_pin(6000.0, $sformatf("%s switch", what));
    u_spi.foreground = 1'b1;
    done_frame = u_dsp.frames.size();
    reg_read(SW_STATUS, data);
    if (data[2] !== 1'b1 || data[4] !== 1'b0 || data[1:0] !== 2'b00)
      fail($sformatf("%s: SW_STATUS %h after the switch", what, data));

    // R7: a request one sample after the end is refused (history A was the delay line)
    expect_refused(32'h1, $sformatf("%s: switch request just after the end", what));
    reg_read(APPLIED_DELAY, data);
    note($sformatf("%s: applied delay %0d / 1024 MPX samples", what, signed_field(data)));

    wait_frames(80);

    // S4: the ramp-down starts only after the fill has recorded `need` frames
    departure = first_departure(frame_at(done_time), u_dsp.frames.size());
    if (departure < 0)
      fail($sformatf("%s: output never left tuner A's exact samples", what));
    else if (departure - frame_at(done_time) < need - 2)
      fail($sformatf("%s: ramp-down %0d frames after the estimate, the delay line needs %0d",
                     what, departure - frame_at(done_time), need));
    else
      note($sformatf("%s: ramp-down %0d frames after the estimate (need %0d)", what,
                     departure - frame_at(done_time), need));

    // mute only in the crossfade: one run of 2^XFADE_LOG frames
    muted_run(request_frame, u_dsp.frames.size(), mute_start, mute_length, mute_runs);
    if (mute_runs != 1 || mute_length != 64)
      fail($sformatf("%s: %0d muted runs, the first %0d frames long, expected one of 64", what,
                     mute_runs, mute_length));

    // the ramp up of 2^RAMP_LOG frames from the mute depth of 0
    if (mute_runs == 1)
      check_ramp_up(mute_start + mute_length, 16, expected_delay / 256, what);

    // R1: no resampled stretch outside the muted interval
    check_pilot(request_frame - 96, u_dsp.frames.size(), 15.0, 0.0, 300.0, what, blocks);
    if (blocks < 8)
      fail($sformatf("%s: only %0d pilot blocks", what, blocks));
  endtask

  // ----------------------------------------------------------------------
  // Run: workload
  // ----------------------------------------------------------------------

  logic [223:0] scan_rows [0:7];

  task automatic check_record(input int channel, input bit host, input string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] record;
    int          row;
    reg_read(TABLE_WINDOW + 15'(2 * channel), low);
    reg_read(TABLE_WINDOW + 15'(2 * channel + 1), high);
    record = {high, low};
    table_model[channel] = record;
    row = -1;
    for (int k = 0; k < 4; k++)
      if (scan_rows[k][223:192] == channel)
        row = k;
    if (record[RECORD_CHANNEL +: 8] != 8'(channel) || !record[RECORD_MEASURED] || !record[43] || !record[44]
        || record[45] !== 1'b1 || record[46] !== host)
      fail($sformatf("%s: record %0d reads %h", what, channel, record));
    if (row >= 0) begin
      if (record[7:0] + 1 < scan_rows[row][191:160] || record[7:0] > scan_rows[row][159:128] + 1)
        fail($sformatf("%s: channel %0d strength %0d, model %0d..%0d", what, channel, record[7:0],
                       scan_rows[row][191:160], scan_rows[row][159:128]));
      if (record[15:8] > scan_rows[row][95:64] + 2)
        fail($sformatf("%s: channel %0d multipath %0d, model up to %0d", what, channel, record[15:8],
                       scan_rows[row][95:64]));
      if (channel == 22 && (record[23:16] + 2 < scan_rows[row][63:32] || record[23:16] > scan_rows[row][31:0] + 2))
        fail($sformatf("%s: channel %0d adjacent %0d, model %0d..%0d", what, channel, record[23:16],
                       scan_rows[row][63:32], scan_rows[row][31:0]));
    end
    note($sformatf("%s: record %0d strength %0d multipath %0d adjacent %0d", what, channel, record[7:0],
                   record[15:8], record[23:16]));
  endtask

  task automatic run_workload();
    logic [31:0]  data;
    int           first;
    bit           met;

    load_expected();
    for (int k = 0; k < 8; k++)
      scan_rows[k] = 224'h0;
    $readmemh("tests/cases/scan_figures.hex", scan_rows);
    for (int channel = 0; channel < 256; channel++)
      table_model[channel] = 64'h0;

    // R3: tuner B's frames start half an audio sample (8 frames) after A's
    u_tuna.period_ns = TUNER_PERIOD;
    u_tunb.period_ns = TUNER_PERIOD;
    u_dsp.half_period_ns = 2.0 * TUNER_PERIOD;
    u_tuna.channel = 60;
    u_tunb.channel = 20;
    u_tuna.running = 1'b1;
    fork
      begin
        #(8.0 * 32.0 * TUNER_PERIOD);
        u_tunb.running = 1'b1;
      end
    join_none
    chip_reset();
    u_dsp.enable       = 1'b1;
    u_dsp.check_widths = 1'b1;

    // scan of channels 20 to 22
    reg_write(QUAL_CONFIG, 32'h0000_0605);
    reg_write(SETTLE, 32'd70);
    reg_write(DWELL, 32'd80);
    reg_write(SCAN_RANGE, 32'h0000_1614);
    reg_write(IRQ_ADDR, 32'h0000_03FF);
    reg_write(CTRL_ADDR, 32'h0000_0003);
    output_matches(40, 64, "tuner A in the foreground", first);
    reg_poll(IRQ_ADDR, 32'h1 << SCAN_PASS, 32'h1 << SCAN_PASS, 3000.0, met);
    if (!met)
      fail("no scan pass");
    reg_write(CTRL_ADDR, 32'h0000_0002);
    reg_poll(HOP_STATUS, 32'h1, 32'h0, 1000.0, met);
    foreach (u_spi.commands[k])
      if (u_spi.commands[k].tuner !== 1'b1)
        fail("scan command to tuner A, the foreground tuner");
    for (int channel = 20; channel <= 22; channel++)
      check_record(channel, 1'b0, "scan");

    // host retune of tuner B to the alternate frequency
    reg_write(HOST_TUNE, 32'd62);
    core_wait(200);
    reg_poll(HOP_STATUS, 32'h5, 32'h0, 1000.0, met);
    if (!met)
      fail("host retune to channel 62 did not end");
    check_record(62, 1'b1, "host retune");
    if (u_tunb.channel != 62)
      fail($sformatf("tuner B on channel %0d after the host retune", u_tunb.channel));

    wait_histories_full(22000.0, "workload");
    check_front_list(5, "front list after the scan");

    // R1 (lead) and R3: tuner B leads by 400 MPX samples
    switch_and_check(-400 * 256, 26, 408, 1'b1, "switch to a leading station");
    reg_expect(SLIP_COUNT, 32'h0, 32'h0000_FFFF, "no slip in the workload");
  endtask

  // ----------------------------------------------------------------------
  // Run: switch_lag
  // ----------------------------------------------------------------------

  task automatic run_switch_lag();
    logic [31:0] data;
    int          first;
    int          blocks;
    int          tunes;
    realtime     start;
    bit          met;

    load_expected();
    start_tuners(fast_period, fast_period);
    u_tuna.channel = 60;
    u_tunb.channel = 61;
    chip_reset();
    u_dsp.enable       = 1'b1;
    u_dsp.check_widths = 1'b1;
    reg_write(CTRL_ADDR, 32'h0000_0002);

    // S1: a scan step on channel 61 whose dwell outlasts the fill
    reg_write(SETTLE, 32'd20);
    reg_write(DWELL, 32'd3000);
    reg_write(SCAN_RANGE, 32'h0000_3D3D);
    reg_write(CTRL_ADDR, 32'h0000_0003);
    output_matches(40, 64, "tuner A in the foreground", first);

    // R7: a request just before the counters fill is refused
    met = 1'b0;
    for (int poll = 0; poll < 2000 && !met; poll++) begin
      reg_read(HIST_STATUS, data);
      met = data[26:16] >= 11'd1000 && data[26:16] < 11'd1024 && data[10:0] >= 11'd1024;
      if (!met && data[26:16] < 11'd900)
        #(real'(900 - int'(data[26:16])) * 4.0 * 32.0 * 4.0 * fast_period * 0.9);
    end
    if (!met)
      fail("fill counter B never seen between 1000 and 1023");
    else
      expect_refused(32'h1, "switch request before the counters fill");
    wait_histories_full(2000.0, "switch_lag");

    // S1: no TUNE during the switch, a host retune is refused
    tunes = u_spi.tune_count;
    fork
      begin
        wait (sts_switch === 1'b1);
        core_wait(2000);
        reg_write(HOP_FLAGS, 32'h7);
        reg_write(HOST_TUNE, 32'd30);
        reg_read(HOP_FLAGS, data);
        if (!data[0])
          fail("host retune during the switch not refused");
      end
    join_none
    switch_and_check(400 * 256, 26, 408, 1'b0, "switch to a lagging station");
    if (u_spi.tune_count != tunes) begin
      foreach (u_spi.commands[k])
        if (u_spi.commands[k].time_ns > switch_rise_time && u_spi.commands[k].time_ns < irq_rise_time
            && u_spi.commands[k].command == 3'd1)
          fail("TUNE command during the switch");
    end
    start = $realtime;
    while ((u_spi.tune_count == tunes || u_spi.tuned_tuner !== 1'b0) && ($realtime - start) < 20000.0 * core_period)
      core_wait(64);
    if (u_spi.tune_count == tunes || u_spi.tuned_tuner !== 1'b0 || u_spi.tuned_channel != 61) begin
      fail("the interrupted dwell was not restarted with a TUNE of tuner A to channel 61");
      foreach (u_spi.commands[k])
        note($sformatf("SPI command at %t: tuner %0d command %0d argument %0d", u_spi.commands[k].time_ns,
                       u_spi.commands[k].tuner, u_spi.commands[k].command, u_spi.commands[k].argument));
    end
    reg_write(CTRL_ADDR, 32'h0000_0002);

    // R2: tuner B in the foreground at +100 ppm, -100 ppm and +0.5%
    reg_write(SLIP_COUNT, 32'h0);
    reg_write(IRQ_ADDR, 32'h0000_03FF);
    u_tunb.ppm = 100.0;
    wait_frames(40);
    first = u_dsp.frames.size();
    wait_frames(240);
    check_pilot(first, u_dsp.frames.size(), 10.0, -0.144, 300.0, "tuner B at +100 ppm", blocks);
    u_tunb.ppm = -100.0;
    wait_frames(40);
    first = u_dsp.frames.size();
    wait_frames(240);
    check_pilot(first, u_dsp.frames.size(), 10.0, 0.144, 300.0, "tuner B at -100 ppm", blocks);
    u_tunb.ppm = 5000.0;
    wait_frames(40);
    first = u_dsp.frames.size();
    wait_frames(240);
    check_pilot(first, u_dsp.frames.size(), 10.0, -7.2, 300.0, "tuner B at +0.5%", blocks);
    reg_expect(SLIP_COUNT, 32'h0, 32'h0000_FFFF, "no slip with tuner B off its rate");
    reg_expect(IRQ_ADDR, 32'h0, 32'h1 << FIFO_SLIP, "no FIFO_SLIP with tuner B off its rate");
    if (muted_since(first) != 0)
      fail("muted frames with tuner B off its rate");

    // R6 and S5: tuner A reset in mid-frame while tuner B plays
    u_tunb.ppm = 0.0;
    wait_frames(20);
    first = u_dsp.frames.size();
    soft_reset(SRST_TUNA, 3.0);
    wait_frames(100);
    if (muted_since(first) != 0)
      fail("tuner B's output muted by a tuner A reset");
    check_pilot(first, u_dsp.frames.size(), 10.0, 0.0, 300.0, "tuner B across a tuner A reset", blocks);
  endtask

  function automatic int muted_since(input int first);
    int total;
    total = 0;
    for (int k = first; k < u_dsp.frames.size(); k++)
      if (u_dsp.frames[k].mute)
        total = total + 1;
    return total;
  endfunction

  // ----------------------------------------------------------------------
  // Run: lag_edges
  // ----------------------------------------------------------------------

  task automatic run_lag_edges();
    logic [63:0]  words [0:127];
    logic [351:0] results [0:7];
    logic [31:0]  data;
    logic [31:0]  fields [0:8];
    logic [14:0]  addresses [];
    logic [31:0]  values [];
    int           b_first;
    string        got;
    string        model;

    for (int k = 0; k < 128; k++)
      words[k] = 64'h0;
    $readmemh("tests/cases/lag_edges_words.hex", words);
    $readmemh("tests/cases/lag_edges_results.hex", results);

    // the tuner clocks run through the reset with their streams held and then
    // stop, so nothing is captured and every oldest index stays 0
    u_tuna.hold = 1'b1;
    u_tunb.hold = 1'b1;
    start_tuners(fast_period, fast_period);
    chip_reset();
    u_tuna.running = 1'b0;
    u_tunb.running = 1'b0;
    reg_write(SW_THRESHOLD, 32'h0000_C000);
    for (int k = 0; k < 17; k++)
      u_host.write_stream(words[k][46:32], words[k][31:0]);
    for (int number = 0; number < 4; number++) begin
      b_first = 17 + 17 * number;
      for (int k = 0; k < 17; k++)
        u_host.write_stream(words[b_first + k][46:32], words[b_first + k][31:0]);
      u_host.flush();
      reg_write(SW_FG_SEL, results[number][31:0]);
      irq_enable_only(EST_DONE);
      reg_write(SW_COMMAND, 32'h2);

      // while the estimate runs: the foreground select and history writes
      // are refused, history reads are served
      if (number == 2) begin
        reg_write(SW_FG_SEL, 32'h1);
        reg_expect(SW_FG_SEL, 32'h0, 32'hFFFF_FFFF, "SW_FG_SEL written during an estimate");
        reg_write(HIST_B_WINDOW + 15'd7, 32'h5555_AAAA);
        reg_expect(HIST_STATUS, 32'h8000_0800, 32'hC000_0800, "history B write refused while frozen");
        reg_write(HIST_STATUS, 32'h8000_0000);
        reg_expect(HIST_STATUS, 32'h0, 32'hC000_0000, "WINDOW_REFUSED_B cleared");
        reg_expect(HIST_B_WINDOW + 15'd7, 32'h0, 32'hFFFF_FFFF, "history B word after a refused write");
      end

      wait_irq_pin(ESTIMATE_WAIT_US, $sformatf("lag_edges case %0d", number));
      addresses = '{SW_FLAGS, SW_LAG, SW_FRACTION, SW_DELAY, SW_RATIO, SW_PEAK, SW_ROOT_A, SW_ROOT_B,
                    SW_FG_SEL, IRQ_ADDR, SW_STATUS};
      u_host.read_many(addresses, values);
      for (int k = 0; k < 9; k++)
        fields[k] = values[k];
      if (fields[0][4:0] != results[number][132:128] || fields[1] != results[number][287:256]
          || fields[2] != results[number][255:224] || fields[3] != results[number][223:192]
          || fields[4][15:0] != results[number][175:160] || fields[5] != results[number][127:96]
          || fields[6] != results[number][95:64] || fields[7] != results[number][63:32]) begin
        got   = $sformatf("flags %h lag %0d fraction %0d delay %0d ratio %h peak %h roots %0d %0d", fields[0],
                          signed_field(fields[1]), signed_field(fields[2]), signed_field(fields[3]), fields[4],
                          fields[5], fields[6], fields[7]);
        model = $sformatf("flags %h lag %0d fraction %0d delay %0d ratio %h peak %h roots %0d %0d",
                          results[number][159:128], signed_field(results[number][287:256]),
                          signed_field(results[number][255:224]), signed_field(results[number][223:192]),
                          results[number][191:160], results[number][127:96], results[number][95:64],
                          results[number][63:32]);
        fail($sformatf("case %0d: %s, model %s", number, got, model));
      end else begin
        note($sformatf("case %0d: lag %0d, flags %h, peak %h as the model", number, signed_field(fields[1]),
                       fields[0], fields[5]));
      end
      if (fields[8] != results[number][31:0])
        fail($sformatf("case %0d: SW_FG_SEL %h after the estimate", number, fields[8]));
      data = values[9];
      if (data[EST_INVALID] !== !results[number][128] || data[SWITCH_DONE])
        fail($sformatf("case %0d: IRQ %h after the estimate", number, data));
      if (values[10][2:0] != {results[number][0], 2'b00})
        fail($sformatf("case %0d: SW_STATUS %h after an estimate-only request", number, values[10]));
      reg_write(SW_FG_SEL, 32'h0);
      for (int k = 0; k < 17; k++)
        u_host.write_stream(words[b_first + k][46:32], 32'h0);
    end
    u_host.flush();
  endtask

  // ----------------------------------------------------------------------
  // Run: twin
  // ----------------------------------------------------------------------

  // compares window words with expected rows of one kind
  task automatic check_window_rows(input logic [95:0] rows [0:63], input int kind, input logic [14:0] base,
                                   input string what);
    logic [14:0] addresses [];
    logic [31:0] values [];
    int          count;
    int          wrong;
    count = 0;
    for (int k = 0; k < 64; k++)
      if (rows[k][95:64] == kind)
        count = count + 1;
    addresses = new[count];
    count = 0;
    for (int k = 0; k < 64; k++)
      if (rows[k][95:64] == kind) begin
        addresses[count] = base + 15'(rows[k][63:32]);
        count = count + 1;
      end
    u_host.read_many(addresses, values);
    wrong = 0;
    count = 0;
    for (int k = 0; k < 64; k++)
      if (rows[k][95:64] == kind) begin
        if (values[count] !== rows[k][31:0]) begin
          wrong = wrong + 1;
          if (wrong <= 4)
            fail($sformatf("%s: word at %h reads %h, model %h", what, addresses[count], values[count],
                           rows[k][31:0]));
        end
        count = count + 1;
      end
    if (count == 0)
      fail($sformatf("%s: no expected words", what));
    note($sformatf("%s: %0d words against the model, %0d differ", what, count, wrong));
  endtask

  // Both tuners send one noise-free station in step from their first word
  // after READY, so both paths must hold the same words, and the RDS
  // demodulator's bit timing follows the model from a known first sample.
  // Their clocks run with the streams held through the reset.
  task automatic run_twin();
    logic [95:0] rows [0:63];
    logic [14:0] addresses [];
    logic [31:0] values [];
    int          stops;
    int          last_stop;

    for (int k = 0; k < 64; k++)
      rows[k] = 96'h0;
    $readmemh("tests/cases/twin.hex", rows);
    last_stop = -1;
    for (int k = 0; k < 64; k++)
      if (rows[k][95:64] == 32'd1)
        last_stop = k;
    u_tuna.channel = 90;
    u_tunb.channel = 90;
    u_tuna.hold    = 1'b1;
    u_tunb.hold    = 1'b1;
    start_tuners(fast_period, fast_period);
    chip_reset();
    u_tuna.hold = 1'b0;
    u_tunb.hold = 1'b0;

    // the streams are held at each stop, so the RDS state stands still while
    // it is read
    stops = 0;
    for (int k = 0; k < 64; k++) begin
      if (rows[k][95:64] != 32'd1)
        continue;
      while (u_tuna.frames_sent < rows[k][63:32])
        core_wait(8);
      u_tuna.hold = 1'b1;
      u_tunb.hold = 1'b1;
      poll_paused(1'b1);
      core_wait(400);
      addresses = '{RDS_STATUS, RDS_GOOD, RDS_BAD, RDS_EVENTS};
      u_host.read_many(addresses, values);
      if (values[0] !== {27'h0, rows[k][2:0], 2'b00} || values[1] !== 32'h0 || values[2] !== 32'h0
          || values[3] !== 32'h0)
        fail($sformatf("after %0d words: RDS_STATUS %h GOOD %h BAD %h EVENTS %h, model bit phase %0d",
                       rows[k][63:32], values[0], values[1], values[2], values[3], rows[k][2:0]));
      else
        note($sformatf("after %0d words: RDS bit phase %0d as the model", rows[k][63:32], values[0][4:2]));
      stops = stops + 1;
      if (k != last_stop) begin
        u_tuna.hold = 1'b0;
        u_tunb.hold = 1'b0;
      end
    end
    u_tuna.running = 1'b0;
    u_tunb.running = 1'b0;
    if (stops == 0)
      fail("no stops read from twin.hex");
    if (u_tuna.frames_sent != u_tunb.frames_sent)
      fail($sformatf("tuners sent %0d and %0d frames", u_tuna.frames_sent, u_tunb.frames_sent));

    check_window_rows(rows, 2, HIST_A_WINDOW, "history A");
    check_window_rows(rows, 2, HIST_B_WINDOW, "history B");
    check_window_rows(rows, 3, FILT_A_WINDOW, "filter A delay line");
    check_window_rows(rows, 3, FILT_B_WINDOW, "filter B delay line");
  endtask

  // ----------------------------------------------------------------------
  // Run: qd_follow
  // ----------------------------------------------------------------------

  task automatic check_qd(input int first, input int last, input logic [159:0] row, input int busy_floor,
                          input string what);
    int highest;
    int checked;
    int wrong;
    highest = 0;
    checked = 0;
    wrong   = 0;
    for (int k = first; k < last; k++) begin
      if (u_dsp.frames[k].mute)
        continue;
      checked = checked + 1;
      if (u_dsp.frames[k].multipath > highest)
        highest = u_dsp.frames[k].multipath;
      if (u_dsp.frames[k].strength + 1 < row[127:96] || u_dsp.frames[k].strength > row[95:64] + 1
          || u_dsp.frames[k].multipath + 1 < row[63:32] || u_dsp.frames[k].multipath > row[31:0] + 1) begin
        wrong = wrong + 1;
        if (wrong == 1)
          fail($sformatf("%s: frame %0d strength %0d multipath %0d, model %0d..%0d and %0d..%0d", what, k,
                         u_dsp.frames[k].strength, u_dsp.frames[k].multipath, row[127:96], row[95:64],
                         row[63:32], row[31:0]));
      end
    end
    if (wrong > 1)
      fail($sformatf("%s: %0d of %0d frames outside the model's range", what, wrong, checked));
    if (checked < 64)
      fail($sformatf("%s: only %0d unmuted frames", what, checked));
    if (highest < busy_floor)
      fail($sformatf("%s: multipath at most %0d, the foreground's envelope gives more", what, highest));
    note($sformatf("%s: %0d frames, multipath up to %0d", what, checked, highest));
  endtask

  task automatic run_qd_follow();
    logic [159:0] rows [0:3];
    int           first;
    $readmemh("tests/cases/qd_follow.hex", rows);
    start_tuners(fast_period, fast_period);
    u_tuna.channel = 81;
    u_tunb.channel = 80;
    chip_reset();
    u_dsp.enable       = 1'b1;
    u_dsp.check_widths = 1'b1;
    reg_write(QUAL_CONFIG, 32'h0000_0605);
    reg_write(CTRL_ADDR, 32'h0000_0002);

    // clean foreground, envelope-modulated background
    wait_frames(320);
    first = u_dsp.frames.size();
    wait_frames(256);
    check_qd(first, u_dsp.frames.size(), rows[1], 0, "clean foreground");

    // the foreground takes the envelope, the background goes clean
    u_tuna.channel = 80;
    u_tunb.channel = 81;
    wait_frames(320);
    first = u_dsp.frames.size();
    wait_frames(256);
    check_qd(first, u_dsp.frames.size(), rows[0], 40, "modulated foreground");
  endtask

  // ----------------------------------------------------------------------
  // Run: memories
  // ----------------------------------------------------------------------

  // The ring leaves at least 2 us between frames, so with the datapath idle
  // each window read is the only access of its SRAM for hundreds of cycles
  // on either side.
  task automatic isolated_read(input logic [14:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: isolated read of %h returned %h, written %h", what, address, data, expected));
  endtask

  // Two words, read back so that no read follows an access of its own word.
  // A read register loaded one access late then returns the other word.
  task automatic word_pair(input logic [14:0] first, input logic [14:0] second, input logic [31:0] first_word,
                           input logic [31:0] second_word, input string what);
    reg_write(first, first_word);
    reg_write(second, second_word);
    isolated_read(first, first_word, what);
    isolated_read(second, second_word, what);
  endtask

  // the same for two 64-bit words, read as halves in crossed order
  task automatic half_pairs(input logic [14:0] first, input logic [14:0] second, input logic [63:0] first_word,
                            input logic [63:0] second_word, input string what);
    reg_write(first, first_word[31:0]);
    reg_write(first + 15'd1, first_word[63:32]);
    reg_write(second, second_word[31:0]);
    reg_write(second + 15'd1, second_word[63:32]);
    isolated_read(first, first_word[31:0], what);
    isolated_read(second + 15'd1, second_word[63:32], what);
    isolated_read(first + 15'd1, first_word[63:32], what);
    isolated_read(second, second_word[31:0], what);
  endtask

  // front list entries, each read alone, against the ranking of the table
  task automatic isolated_ranks(input int entries, input bit front, input string what);
    bit met;
    reg_poll(SORT_STATUS, 32'h7, {31'h0, front}, 3000.0, met);
    if (!met)
      fail($sformatf("%s: no swap to rank list %0d", what, front));
    rank_table();
    for (int n = 0; n < entries; n++)
      isolated_read(RANK_WINDOW + 15'(n), {16'h0, rank_model[n]}, what);
  endtask

  // counts rising edges of tuna_clk from the release of rst_n to the first
  // rising edge of mpx_sck
  int mpx_first_edge = 0;

  task automatic count_mpx_start();
    mpx_first_edge = 0;
    while (mpx_sck !== 1'b1) begin
      @(posedge tuna_clk);
      #(0.1);
      mpx_first_edge = mpx_first_edge + 1;
    end
  endtask

  task automatic run_memories();
    logic [47:0] response;
    bit          met;

    for (int channel = 0; channel < 256; channel++)
      table_model[channel] = 64'h0;
    start_tuners(fast_period, fast_period);
    u_tuna.channel = 60;
    u_tunb.channel = 21;

    // rst_n released a quarter tuner period after an edge: mpx_sck first
    // rises on the fourth rising edge of tuna_clk, and word 0 of a history
    // reads 0 while the clear runs on
    pull_reset();
    core_wait(120);
    @(posedge tuna_clk);
    #(fast_period / 4.0);
    rst_n = 1'b1;
    fork
      count_mpx_start();
    join_none
    @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
    u_host.last_end = -1.0e9;
    ring_frame({1'b0, HIST_B_WINDOW, 32'h0}, response);
    ring_frame({1'b0, ID_ADDR, 32'h0}, response);
    if (response !== {1'b1, HIST_B_WINDOW, 32'h0})
      fail($sformatf("history B word 0 read during the clear answered %h", response));
    ring_frame({1'b0, ID_ADDR, 32'h0}, response);
    u_host.have_command = 1'b0;
    wait_ready(2000);
    if (mpx_first_edge != 4)
      fail($sformatf("mpx_sck first rose on rising edge %0d of tuna_clk after rst_n, not 4", mpx_first_edge));
    u_spi.enable = 1'b1;

    // tuners stopped, so that only the ring reaches the memories
    u_tuna.running = 1'b0;
    u_tunb.running = 1'b0;
    core_wait(2000);

    // station table, with the sorter held
    reg_write(SORT_CONTROL, 32'h1);
    table_write(64, make_record(64, 200, 0, 0, 0, 1'b1));
    table_write(33, make_record(33, 120, 0, 0, 0, 1'b1));
    table_write(150, make_record(150, 60, 20, 0, 0, 1'b1));
    table_write(99, make_record(99, 15, 0, 0, 0, 1'b1));
    table_model[7]   = make_record(7, 90, 10, 10, 0, 1'b1);
    table_model[200] = make_record(200, 30, 0, 0, 16'hC201, 1'b1);
    half_pairs(TABLE_WINDOW + 15'(2 * 7), TABLE_WINDOW + 15'(2 * 200), table_model[7], table_model[200],
               "station table");

    // rank list 1 becomes the front list at the first swap, rank list 0 at the second
    reg_write(SORT_CONTROL, 32'h0);
    isolated_ranks(8, 1'b1, "rank list 1");
    reg_write(SORT_CONTROL, 32'h1);
    table_write(99, make_record(99, 250, 0, 0, 0, 1'b1));
    reg_write(SORT_CONTROL, 32'h0);
    isolated_ranks(8, 1'b0, "rank list 0");

    // histories and filter delay lines
    word_pair(HIST_A_WINDOW + 15'd17, HIST_A_WINDOW + 15'd400, 32'h5A01_C3E7, 32'hA5FE_3C18, "history A");
    word_pair(HIST_B_WINDOW + 15'd511, HIST_B_WINDOW + 15'd2, 32'h0F1E_2D3C, 32'hF0E1_D2C3, "history B");
    half_pairs(FILT_A_WINDOW + 15'd18, FILT_A_WINDOW + 15'd100, 64'h1357_9BDF_2468_ACE0,
               64'hECA8_6420_FDB9_7531, "filter A delay line");
    half_pairs(FILT_B_WINDOW + 15'd0, FILT_B_WINDOW + 15'd126, 64'h7E57_0001_C0DE_0002,
               64'h0BAD_0003_F00D_0004, "filter B delay line");

    // HOST_STEP describes the current or last step: it stays 1 after a host
    // step and falls when a scan step begins
    reg_write(SETTLE, 32'd16);
    reg_write(DWELL, 32'd4);
    reg_write(HOST_TUNE, 32'd30);
    core_wait(200);
    reg_poll(HOP_STATUS, 32'h5, 32'h0, 200.0, met);
    if (!met)
      fail("host retune to channel 30 did not end");
    reg_expect(HOP_STATUS, 32'h0000_1E08, 32'h0000_FFFF, "HOST_STEP kept after the host step");
    ctrl_set(SCAN_RUN, 1'b1);
    reg_expect(HOP_STATUS, 32'h1, 32'h9, "HOST_STEP 0 in a scan step");
    ctrl_set(SCAN_RUN, 1'b0);
  endtask

  // ----------------------------------------------------------------------
  // Run: stopped
  // ----------------------------------------------------------------------

  // tuner B's clock starts after the reset and its stream is held from the
  // fourth frame; frame k carries the word 0xB0B0_0000 + k
  task automatic start_tuner_b_frames();
    u_tunb.use_pattern = 1'b1;
    u_tunb.pattern     = 32'hB0B0_0000;
    u_tunb.running     = 1'b1;
    while (u_tunb.frames_sent < 3) begin
      core_wait(4);
      u_tunb.pattern = 32'hB0B0_0000 + 32'(u_tunb.frames_sent);
    end
    u_tunb.hold = 1'b1;
    while (!u_tunb.paused)
      core_wait(8);
  endtask

  task automatic run_stopped();
    logic [31:0] data;
    logic [31:0] fill_before;
    realtime     release_start;
    longint      elapsed;
    int          first;
    int          unmuted;
    bit          met;

    // tuner B has no clock: its domain stays in reset and path B gets no word
    u_tuna.period_ns     = fast_period;
    u_tunb.period_ns     = fast_period;
    u_dsp.half_period_ns = 2.0 * fast_period;
    u_tuna.running       = 1'b1;
    u_tuna.channel = 60;
    u_tunb.channel = 21;
    chip_reset();
    u_dsp.enable       = 1'b1;
    u_dsp.check_widths = 1'b1;
    ctrl_set(MPX_EN, 1'b1);
    wait_frames(32);
    reg_expect(OUT_STATUS, 32'h0000_0100, 32'h0000_0300, "path A valid, path B not valid without words");

    // tuner B as the foreground without words: every frame is muted
    reg_write(SW_FG_SEL, 32'h1);
    wait_frames(16);
    first = u_dsp.frames.size();
    wait_frames(32);
    unmuted = 0;
    for (int k = first; k < u_dsp.frames.size(); k++)
      if (!u_dsp.frames[k].mute || u_dsp.frames[k].sample != 16'h0)
        unmuted = unmuted + 1;
    if (unmuted != 0)
      fail($sformatf("%0d of %0d frames unmuted with tuner B silent in the foreground", unmuted,
                     u_dsp.frames.size() - first));
    reg_write(SW_FG_SEL, 32'h0);
    wait_frames(16);

    // Stamps count from the release of the core datapath reset, and history
    // B captures nothing after it, so its newest stamp stays 0. An estimate
    // started within 4,096 cycles of the release is then in stamp range, with
    // a negative correction for history A's later newest sample.
    if ($realtime < 150000.0)
      #(150000.0 - $realtime);
    u_dsp.allow_break = 1'b1;
    ctrl_set(SRST_CORE, 1'b1);
    release_start = $realtime;
    ctrl_set(SRST_CORE, 1'b0);
    wait_ready(2000);
    core_wait(600);
    reg_write(SW_COMMAND, 32'h2);
    elapsed = longint'(($realtime - release_start) / core_period);
    u_dsp.allow_break = 1'b0;
    while (sts_switch === 1'b1 && ($realtime - release_start) < 3.0e6)
      core_wait(256);
    reg_expect(IRQ_ADDR, 32'h1, 32'h1, "EST_DONE of the estimate after the core reset");
    reg_expect(SW_FLAGS, 32'h0, 32'h8, "no STAMP_FAULT with stamps counted from the core reset");
    reg_read(SW_CORRECTION, data);
    if (signed_field(data) >= 0 || signed_field(data) < -int'(elapsed / 2) - 2)
      fail($sformatf("RESULT_CORRECTION %0d for history A's newest sample at most %0d cycles after the release",
                     signed_field(data), elapsed));
    else
      note($sformatf("correction %0d within %0d cycles of the core reset", signed_field(data), elapsed));

    // a tuner clock that starts after the reset: the domain leaves reset on
    // its second rising edge, so the first frame is lost and the next two
    // form pair 0 of filter B's delay line
    start_tuner_b_frames();
    core_wait(400);
    reg_expect(FILT_B_WINDOW, 32'hB0B0_0001, 32'hFFFF_FFFF, "filter B pair 0 older word from the second frame");
    reg_expect(FILT_B_WINDOW + 15'd1, 32'hB0B0_0002, 32'hFFFF_FFFF, "filter B pair 0 newer word");
    u_tunb.use_pattern = 1'b0;
    u_tunb.hold        = 1'b0;

    // rst_n pulsed in test mode with every clock stopped: no domain resets,
    // also after test_mode falls
    reg_write(SW_THRESHOLD, 32'h0000_1234);
    met = 1'b0;
    for (int k = 0; k < 60 && !met; k++) begin
      reg_read(HIST_STATUS, fill_before);
      met = fill_before[26:16] >= 11'd24 && fill_before[10:0] >= 11'd24;
    end
    if (!met)
      fail($sformatf("fill counters %0d and %0d before the test-mode pulse", fill_before[10:0], fill_before[26:16]));
    u_dsp.check_widths = 1'b0;
    u_dsp.enable       = 1'b0;
    u_host.running     = 1'b0;
    u_tuna.running     = 1'b0;
    u_tunb.running     = 1'b0;
    #(100.0);
    core_paused = 1'b1;
    #(100.0);
    test_mode = 1'b1;
    #(200.0);
    rst_n = 1'b0;
    #(1000.0);
    rst_n = 1'b1;
    #(200.0);
    test_mode = 1'b0;
    #(200.0);
    core_paused    = 1'b0;
    u_tuna.running = 1'b1;
    u_tunb.running = 1'b1;
    u_host.running = 1'b1;
    core_wait(100);
    reg_read(HIST_STATUS, data);
    if (data[10:0] < fill_before[10:0] || data[26:16] < fill_before[26:16])
      fail($sformatf("fill counters %0d and %0d after rst_n in test mode, %0d and %0d before", data[10:0],
                     data[26:16], fill_before[10:0], fill_before[26:16]));
    reg_expect(CTRL_ADDR, ctrl_value, 32'h0000_00F3, "CTRL kept across rst_n in test mode");
    reg_expect(SW_THRESHOLD, 32'h0000_1234, 32'hFFFF_FFFF, "SW_THRESHOLD kept across rst_n in test mode");
    reg_expect(STATUS_ADDR, 32'h1, 32'h1, "READY kept across rst_n in test mode");
  endtask

  // ----------------------------------------------------------------------
  // Run: sync_record
  // ----------------------------------------------------------------------

  // A host retune of tuner B to a clean station with a dwell that outlasts
  // block sync. Once sts_sync rises the dwell is cut to one unit, so the
  // record is written while the sync is held and after the quality window.
  // Tuner A stands still, which saves simulation time.
  //
  // At the TUNE the station's stream is placed one RDS bit before a block
  // boundary. The demodulator then sees whole blocks from its restart and
  // acquires at the end of the second, 11.1 ms after the retune, where a
  // free start point costs up to one block (5.4 ms) more.
  //
  // The first whole block is a B block, so the sync is found on the pair B
  // and C. Keep a B block first if the start point moves, because this pair
  // is the bench's only check of the block position of offset word B.
  localparam longint BLOCK_WORDS = 26 * 768;

  task automatic run_sync_record();
    logic [63:0] record;
    realtime     start;
    bit          met;
    int          tunes;

    start_tuners(fast_period, fast_period);
    u_tuna.channel = 60;
    u_tunb.channel = 90;
    chip_reset();
    u_tuna.running = 1'b0;
    reg_write(SORT_CONTROL, 32'h1);
    reg_write(SETTLE, 32'd16);
    reg_write(DWELL, 32'h000F_FFFF);
    tunes = u_spi.tune_count;
    reg_write(HOST_TUNE, 32'd90);
    start = $realtime;
    while (u_spi.tune_count == tunes && ($realtime - start) < 100000.0)
      core_wait(4);
    if (u_spi.tune_count == tunes) begin
      fail("no TUNE within 100 us of the host retune");
      return;
    end
    u_tunb.count = BLOCK_WORDS - (u_tunb.PROGRAM_BASE % BLOCK_WORDS) - 768;
    while (sts_sync !== 1'b1 && ($realtime - start) < 13.0e6)
      core_wait(256);
    if (sts_sync !== 1'b1) begin
      fail("no block sync within 13 ms of the retune");
      return;
    end
    note($sformatf("block sync %0.0f us after the retune", ($realtime - start) / 1000.0));
    reg_expect(QUAL_BG_RESULT, 32'h8000_0000, 32'hC000_0000, "quality measurement ended before the sync");
    reg_write(DWELL, 32'd1);
    reg_poll(HOP_STATUS, 32'h1, 32'h0, 100.0, met);
    if (!met)
      fail("host step did not end after the dwell was cut");
    reg_read(TABLE_WINDOW + 15'(2 * 90), record[31:0]);
    reg_read(TABLE_WINDOW + 15'(2 * 90 + 1), record[63:32]);
    if (record[42] !== 1'b1 || record[43] !== 1'b1 || record[41] !== 1'b1 || record[46] !== 1'b1
        || record[55:48] != 8'd90)
      fail($sformatf("record 90 reads %h: rds_sync, quality_valid, measured and host must be 1", record));
    reg_expect(STATUS_ADDR, 32'h1 << RDS_SYNC, 32'h1 << RDS_SYNC, "STATUS.RDS_SYNC with the record");
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  // Each run is an initial block of its own, which keeps the simulator's
  // code for each one small enough to compile quickly.
  bit run_go = 1'b0;

  // starts after the tuner models have read their tables
  initial begin
    #(1.0);
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    note($sformatf("core period %0.3f ns", core_period));
    fast_period = core_period;
    check_stimulus();
    case (test_name)
      "resets":      limit_us = 3000.0;
      "host":        limit_us = 6000.0;
      "workload":    limit_us = 40000.0;
      "switch_lag":  limit_us = 15000.0;
      "lag_edges":   limit_us = 8000.0;
      "qd_follow":   limit_us = 4000.0;
      "twin":        limit_us = 3000.0;
      "memories":    limit_us = 3000.0;
      "stopped":     limit_us = 3000.0;
      "sync_record": limit_us = 16000.0;
      default: begin
        fail($sformatf("no run named %s", test_name));
        finish_run();
      end
    endcase
    run_go = 1'b1;
  end

  initial begin
    wait (run_go);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "host") begin
      run_host();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "switch_lag") begin
      run_switch_lag();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "lag_edges") begin
      run_lag_edges();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "qd_follow") begin
      run_qd_follow();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "twin") begin
      run_twin();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "memories") begin
      run_memories();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "stopped") begin
      run_stopped();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "sync_record") begin
      run_sync_record();
      finish_run();
    end
  end

endmodule
