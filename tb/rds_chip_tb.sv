// ----------------------------------------------------------------------
// rds_chip_tb.sv  :  PI code of a station through the host ring
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module rds_chip_tb;

  // channel 21 of the station plan and the PI code it sends
  localparam int          CHANNEL = 21;
  localparam logic [15:0] PI_CODE = 16'hD322;

  // the specification's window for a confirmed PI code after a retune, in
  // MPX samples, widened by the settle time, the status command and the
  // interrupt path at the bench's word rate
  localparam int PI_EARLIEST = 24900;
  localparam int PI_LATEST   = 44900 + 32;

  localparam real CORE_PERIOD = 8.503;

  // settle of 4 x 256 cycles, past the tuner model's 4 us, and a dwell of
  // 24,000 x 256 cycles (52.2 ms), past the latest PI code at one word per
  // 32 core cycles
  localparam logic [31:0] SETTLE_UNITS = 32'd4;
  localparam logic [31:0] DWELL_UNITS  = 32'd24000;

  localparam logic [14:0] STATUS_ADDR  = 15'h0002;
  localparam logic [14:0] IRQ_ADDR     = 15'h0003;
  localparam logic [14:0] IRQ_EN_ADDR  = 15'h0004;
  localparam logic [14:0] RDS_STATUS   = 15'h0200;
  localparam logic [14:0] RDS_GOOD     = 15'h0201;
  localparam logic [14:0] HOP_STATUS   = 15'h0300;
  localparam logic [14:0] SETTLE       = 15'h0302;
  localparam logic [14:0] DWELL        = 15'h0303;
  localparam logic [14:0] HOST_TUNE    = 15'h0304;
  localparam logic [14:0] TABLE_WINDOW = 15'h1000;

  localparam int READY    = 0;
  localparam int RDS_SYNC = 8;
  localparam int PI_FOUND = 9;

  // ----------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------

  logic       clk_core = 1'b0;
  logic       rst_n    = 1'b0;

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

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'h0),
    .scan_out   (scan_out)
  );

  // the tuner model answers a TUNE by streaming the new channel's station
  always @(u_spi.tuned) begin
    if (u_spi.tuned_tuner)
      u_tunb.channel = u_spi.tuned_channel;
    else
      u_tuna.channel = u_spi.tuned_channel;
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("%t rds_chip_tb ERROR: %s", $realtime, text);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  // polls sts_ready (0) or sts_irq (1) every 16 cycles
  task automatic wait_pin(input int which, input string what, input real timeout_us);
    realtime start;
    logic    value;
    start = $realtime;
    value = (which == 0) ? sts_ready : sts_irq;
    while (value !== 1'b1 && ($realtime - start) < timeout_us * 1000.0) begin
      core_wait(16);
      value = (which == 0) ? sts_ready : sts_irq;
    end
    if (value !== 1'b1)
      fail($sformatf("%s not seen within %0.0f us", what, timeout_us));
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] record;
    longint      frames_at_tune;
    longint      samples;
    realtime     tune_time;
    bit          done;

    $timeformat(-6, 1, " us", 12);

    // both tuners at one word per 32 core cycles, clocks running through
    // the reset so that every synchronizer sees its clock; rst_n is low from
    // the start, because the four-state simulator would otherwise check the
    // design's assertions on unknown state
    u_tuna.period_ns = CORE_PERIOD;
    u_tunb.period_ns = CORE_PERIOD;
    u_tuna.channel   = 60;
    u_tunb.channel   = 0;
    u_tuna.running   = 1'b1;
    u_tunb.running   = 1'b1;
    u_spi.enable     = 1'b0;
    core_wait(160);
    rst_n = 1'b1;
    wait_pin(0, "sts_ready", 2000.0);
    u_spi.enable = 1'b1;

    // host retune of the background tuner
    u_host.write(SETTLE, SETTLE_UNITS);
    u_host.write(DWELL, DWELL_UNITS);
    u_host.write(IRQ_ADDR, 32'h0000_03FF);
    u_host.write(IRQ_EN_ADDR, 32'h1 << PI_FOUND);
    u_host.write(HOST_TUNE, 32'(CHANNEL));
    while (u_spi.tune_count == 0)
      core_wait(64);
    tune_time      = $realtime;
    frames_at_tune = u_tunb.frames_sent;
    if (u_spi.tuned_tuner !== 1'b1 || u_spi.tuned_channel != CHANNEL)
      fail($sformatf("TUNE of tuner %0d to channel %0d", u_spi.tuned_tuner, u_spi.tuned_channel));
    $display("%t rds_chip_tb: tuner B tuned to channel %0d", $realtime, CHANNEL);

    // PI_FOUND on sts_irq, then the code through the ring
    wait_pin(1, "PI_FOUND on sts_irq", 60000.0);
    samples = (u_tunb.frames_sent - frames_at_tune) / 4;
    $display("%t rds_chip_tb: PI_FOUND on sts_irq %0d MPX samples (%0.0f core cycles) after the TUNE command",
             $realtime, samples, ($realtime - tune_time) / CORE_PERIOD);
    if (samples < PI_EARLIEST || samples > PI_LATEST)
      fail($sformatf("PI code confirmed after %0d MPX samples, outside %0d to %0d", samples, PI_EARLIEST,
                     PI_LATEST));
    if (sts_sync !== 1'b1)
      fail("sts_sync low with a confirmed PI code");
    u_host.read(RDS_STATUS, data);
    $display("%t rds_chip_tb: RDS_STATUS %h through the ring", $realtime, data);
    if (data[31:16] != PI_CODE || data[1:0] != 2'b11)
      fail($sformatf("RDS_STATUS %h, expected PI %h with PI_VALID and SYNC", data, PI_CODE));
    u_host.read(STATUS_ADDR, data);
    if (!data[RDS_SYNC] || !data[READY])
      fail($sformatf("STATUS %h without RDS_SYNC and READY", data));
    u_host.read(IRQ_ADDR, data);
    if (!data[PI_FOUND])
      fail($sformatf("IRQ %h without PI_FOUND", data));
    u_host.read(RDS_GOOD, data);
    $display("%t rds_chip_tb: %0d good blocks", $realtime, data[15:0]);

    // the record written at the end of the dwell
    done = 1'b0;
    while (!done && ($realtime - tune_time) < 60000.0 * 1000.0) begin
      core_wait(20000);
      u_host.read(HOP_STATUS, data);
      done = (data[2:0] == 3'b000);
    end
    if (!done)
      fail($sformatf("host retune still running, HOP_STATUS %h", data));
    u_host.read(TABLE_WINDOW + 15'(2 * CHANNEL), low);
    u_host.read(TABLE_WINDOW + 15'(2 * CHANNEL + 1), high);
    record = {high, low};
    $display("%t rds_chip_tb: record %0d reads %h", $realtime, CHANNEL, record);
    if (record[39:24] != PI_CODE || !record[40] || !record[41] || !record[42] || !record[45] || !record[46]
        || record[55:48] != 8'(CHANNEL))
      fail($sformatf("record %0d: pi %h pi_valid %0d measured %0d rds_sync %0d tuner %0d host %0d channel %0d",
                     CHANNEL, record[39:24], record[40], record[41], record[42], record[45], record[46],
                     record[55:48]));

    if (errors + u_host.errors + u_spi.errors == 0)
      $display("rds_chip_tb: PASS, PI %h after %0d MPX samples, %0.1f ms simulated", PI_CODE, samples,
               $realtime / 1.0e6);
    else
      $error("rds_chip_tb: FAIL, %0d bench errors, ring %0d, spi %0d", errors, u_host.errors, u_spi.errors);
    $finish;
  end

  // watchdog
  initial begin
    #(130.0e6);
    $error("rds_chip_tb: watchdog at 130 ms");
    $finish;
  end

endmodule
