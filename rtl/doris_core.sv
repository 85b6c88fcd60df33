// ----------------------------------------------------------------------
// doris_core.sv  :  doris core, units and memories
// ----------------------------------------------------------------------

module doris_core
  import doris_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // tuners
  input  logic       tuna_clk,
  input  logic       tuna_fs,
  input  logic       tuna_sd,
  input  logic       tunb_clk,
  input  logic       tunb_fs,
  input  logic       tunb_sd,

  // control SPI
  output logic       spi_sck,
  output logic       spi_mosi,
  output logic       spi_cs_n,
  input  logic       spi_miso,

  // host ring and status
  input  logic       ring_clk,
  input  logic       ring_cs_n,
  input  logic       ring_sdi,
  output logic       ring_sdo,
  output logic       sts_irq,
  output logic       sts_scan,
  output logic       sts_switch,
  output logic       sts_sync,
  output logic       sts_ready,

  // MPX port
  output logic       mpx_sck,
  output logic       mpx_fs,
  output logic       mpx_sd,
  output logic       mpx_qd,
  output logic       mpx_mute
);

  logic                      clk;

  // clocks and resets
  logic                      tuna_domain_clk;
  logic                      tunb_domain_clk;
  logic                      ring_domain_clk;
  logic                      mpx_clk;
  logic                      spi_clk;
  logic                      spi_phase0;
  logic                      core_rst_n;
  logic                      dp_rst_n;
  logic                      tuna_rst_n;
  logic                      tunb_rst_n;
  logic                      mpx_rst_n;
  logic                      fifo_wr_rst_n;
  logic                      ring_rst_n;
  logic                      spi_rst_n;
  logic                      tuna_in_reset;
  logic                      tunb_in_reset;

  // host ring and register bus
  logic [47:0]               cmd_frame;
  logic                      cmd_toggle;
  logic                      ring_error_toggle;
  logic [47:0]               resp_frame;
  logic                      resp_toggle;
  logic [UNITS-1:0]          unit_req;
  logic                      unit_write;
  logic [14:0]               unit_addr;
  logic [31:0]               unit_wdata;
  logic [UNITS-1:0]          unit_ack;
  logic [UNITS-1:0][31:0]    unit_rdata;

  // control and status
  logic                      scan_run;
  logic                      mpx_enable;
  logic                      srst_tuna;
  logic                      srst_tunb;
  logic                      srst_mpx;
  logic                      srst_core;
  logic                      units_ready;
  logic                      fg_sel;
  logic                      est_busy;
  logic                      switch_busy;
  logic                      hist_full;
  logic                      scan_active;
  logic                      rds_sync;
  logic                      evt_est_done;
  logic                      evt_switch_done;
  logic                      evt_refused;
  logic                      evt_est_invalid;
  logic                      evt_scan_pass;
  logic                      evt_swap;
  logic                      evt_slip;
  logic                      evt_pi;

  // tuner words
  logic [31:0]               tuna_word;
  logic                      tuna_toggle;
  logic [31:0]               tunb_word;
  logic                      tunb_toggle;
  logic                      raw_a_valid;
  logic [31:0]               raw_a_word;
  logic                      raw_b_valid;
  logic [31:0]               raw_b_word;
  logic                      tuna_held;
  logic                      tunb_held;

  // channel filters
  logic                      filt_a_valid;
  logic signed [15:0]        filt_a_i;
  logic signed [15:0]        filt_a_q;
  logic                      filt_a_ready;
  logic                      filt_a_ram_en;
  logic                      filt_a_ram_we;
  logic [5:0]                filt_a_ram_addr;
  logic [63:0]               filt_a_ram_wdata;
  logic [63:0]               filt_a_ram_wmask;
  logic [63:0]               filt_a_ram_rdata;
  logic                      filt_b_valid;
  logic signed [15:0]        filt_b_i;
  logic signed [15:0]        filt_b_q;
  logic                      filt_b_ready;
  logic                      filt_b_ram_en;
  logic                      filt_b_ram_we;
  logic [5:0]                filt_b_ram_addr;
  logic [63:0]               filt_b_ram_wdata;
  logic [63:0]               filt_b_ram_wmask;
  logic [63:0]               filt_b_ram_rdata;

  // discriminator outputs
  logic                      mpx_a_valid;
  logic [15:0]               mag_a;
  logic signed [15:0]        mpx_a;
  logic                      mpx_b_valid;
  logic [15:0]               mag_b;
  logic signed [15:0]        mpx_b;

  // background measurement
  logic                      bg_start;
  logic                      bg_done;
  logic [7:0]                bg_strength;
  logic [7:0]                bg_multipath;
  logic [7:0]                bg_adjacent;
  logic [7:0]                fg_strength;
  logic [7:0]                fg_multipath;
  logic                      bg_mpx_valid;
  logic [15:0]               bg_mpx;
  logic                      bg_retune;
  logic [15:0]               rds_pi;
  logic                      rds_pi_valid;
  logic                      spi_start;
  logic [23:0]               spi_word;
  logic                      spi_done;
  logic [15:0]               spi_status;
  logic                      spi_sck_enable;
  logic                      tw_req;
  logic [7:0]                tw_channel;
  logic [63:0]               tw_record;
  logic                      tw_ack;

  // station table and rank lists
  logic                      table_ready;
  logic                      sr_req;
  logic [7:0]                sr_channel;
  logic                      sr_ack;
  logic [63:0]               sr_record;
  logic                      table_changed;
  logic                      table_refused;
  logic                      table_ram_en;
  logic                      table_ram_we;
  logic [7:0]                table_ram_addr;
  logic [63:0]               table_ram_wdata;
  logic [63:0]               table_ram_wmask;
  logic [63:0]               table_ram_rdata;
  logic                      sorter_ready;
  logic                      rank0_ram_en;
  logic                      rank0_ram_we;
  logic [7:0]                rank0_ram_addr;
  logic [15:0]               rank0_ram_wdata;
  logic [15:0]               rank0_ram_wmask;
  logic [15:0]               rank0_ram_rdata;
  logic                      rank1_ram_en;
  logic                      rank1_ram_we;
  logic [7:0]                rank1_ram_addr;
  logic [15:0]               rank1_ram_wdata;
  logic [15:0]               rank1_ram_wmask;
  logic [15:0]               rank1_ram_rdata;

  // audio histories
  logic                      audio_a_valid;
  logic signed [15:0]        audio_a;
  logic                      audio_b_valid;
  logic signed [15:0]        audio_b;
  logic [31:0]               stamp;
  logic                      hist_a_ready;
  logic                      hist_b_ready;
  logic                      freeze;
  logic                      clear_fill_a;
  logic                      clear_fill_b;
  logic [10:0]               fill_a;
  logic [10:0]               fill_b;
  logic                      fill_full_a;
  logic                      fill_full_b;
  logic [9:0]                oldest_a;
  logic [9:0]                oldest_b;
  logic [31:0]               newest_stamp_a;
  logic [31:0]               newest_stamp_b;
  logic                      window_refused_a;
  logic                      window_refused_b;
  logic                      hist_a_ram_en;
  logic                      hist_a_ram_we;
  logic [8:0]                hist_a_ram_addr;
  logic [31:0]               hist_a_ram_wdata;
  logic [31:0]               hist_a_ram_wmask;
  logic [31:0]               hist_a_ram_rdata;
  logic                      hist_b_ram_en;
  logic                      hist_b_ram_we;
  logic [8:0]                hist_b_ram_addr;
  logic [31:0]               hist_b_ram_wdata;
  logic [31:0]               hist_b_ram_wmask;
  logic [31:0]               hist_b_ram_rdata;
  logic                      dl_borrow;
  logic                      dl_req;
  logic                      dl_write;
  logic [9:0]                dl_addr;
  logic [15:0]               dl_wdata;
  logic                      dl_ack;
  logic [15:0]               dl_rdata;
  logic                      hist_b_dl_ack;
  logic [15:0]               hist_b_dl_rdata;

  // correlator and switch
  logic                      corr_start;
  logic [15:0]               threshold;
  logic                      corr_busy;
  logic                      corr_done;
  logic                      corr_a_req;
  logic [8:0]                corr_a_addr;
  logic [31:0]               corr_a_rdata;
  logic                      corr_b_req;
  logic [8:0]                corr_b_addr;
  logic [31:0]               corr_b_rdata;
  logic                      corr_valid;
  logic                      corr_lag_fault;
  logic                      corr_level_fault;
  logic                      corr_stamp_fault;
  logic                      corr_delay_fault;
  logic signed [9:0]         corr_lag;
  logic signed [10:0]        corr_fraction;
  logic signed [11:0]        corr_correction;
  logic signed [19:0]        corr_delay;
  logic [15:0]               corr_ratio;
  logic signed [39:0]        corr_peak;
  logic [19:0]               corr_root_a;
  logic [19:0]               corr_root_b;
  logic                      retune_a;
  logic                      retune_b;
  logic                      sw_start;
  logic signed [19:0]        sw_delay;
  logic [15:0]               sw_gain;
  logic                      sw_target;
  logic                      sw_done;
  logic                      sw_fail;
  logic                      switch_hold;

  // output stage and MPX port
  logic                      output_busy;
  logic                      frame_toggle;
  logic                      underrun_toggle;
  logic                      fifo_wr_en;
  logic [32:0]               fifo_wr_data;
  logic [3:0]                fifo_wr_level;
  logic                      fifo_rd_en;
  logic [32:0]               fifo_rd_data;
  logic [3:0]                fifo_rd_level;

  assign clk = clk_core;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  clk_rst u_clk_rst (
    .clk_core      (clk_core),
    .tuna_clk_in   (tuna_clk),
    .tunb_clk_in   (tunb_clk),
    .ring_clk_in   (ring_clk),
    .rst_pad_n     (rst_n),
    .test_mode     (test_mode),
    .srst_tuna     (srst_tuna),
    .srst_tunb     (srst_tunb),
    .srst_mpx      (srst_mpx),
    .srst_core     (srst_core),
    .tuna_clk      (tuna_domain_clk),
    .tunb_clk      (tunb_domain_clk),
    .ring_clk      (ring_domain_clk),
    .mpx_clk       (mpx_clk),
    .spi_clk       (spi_clk),
    .spi_phase0    (spi_phase0),
    .core_rst_n    (core_rst_n),
    .dp_rst_n      (dp_rst_n),
    .tuna_rst_n    (tuna_rst_n),
    .tunb_rst_n    (tunb_rst_n),
    .mpx_rst_n     (mpx_rst_n),
    .fifo_wr_rst_n (fifo_wr_rst_n),
    .ring_rst_n    (ring_rst_n),
    .spi_rst_n     (spi_rst_n),
    .tuna_in_reset (tuna_in_reset),
    .tunb_in_reset (tunb_in_reset)
  );

  // ----------------------------------------------------------------------
  // Host ring and registers
  // ----------------------------------------------------------------------

  host_ring u_ring (
    .clk          (ring_domain_clk),
    .rst_n        (ring_rst_n),
    .scan_en      (scan_en),
    .ring_cs_n    (ring_cs_n),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (ring_sdo),
    .cmd_frame    (cmd_frame),
    .cmd_toggle   (cmd_toggle),
    .error_toggle (ring_error_toggle),
    .resp_frame   (resp_frame),
    .resp_toggle  (resp_toggle)
  );

  reg_file u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dp_rst_n        (dp_rst_n),
    .cmd_frame       (cmd_frame),
    .cmd_toggle      (cmd_toggle),
    .resp_frame      (resp_frame),
    .resp_toggle     (resp_toggle),
    .unit_req        (unit_req),
    .unit_write      (unit_write),
    .unit_addr       (unit_addr),
    .unit_wdata      (unit_wdata),
    .unit_ack        (unit_ack),
    .unit_rdata      (unit_rdata),
    .scan_run        (scan_run),
    .mpx_enable      (mpx_enable),
    .srst_tuna       (srst_tuna),
    .srst_tunb       (srst_tunb),
    .srst_mpx        (srst_mpx),
    .srst_core       (srst_core),
    .units_ready     (units_ready),
    .tuna_word       (raw_a_valid),
    .tunb_word       (raw_b_valid),
    .fg_sel          (fg_sel),
    .est_busy        (est_busy),
    .switch_busy     (switch_busy),
    .hist_full       (hist_full),
    .scan_active     (scan_active),
    .rds_sync        (rds_sync),
    .evt_est_done    (evt_est_done),
    .evt_switch_done (evt_switch_done),
    .evt_refused     (evt_refused),
    .evt_est_invalid (evt_est_invalid),
    .evt_scan_pass   (evt_scan_pass),
    .evt_swap        (evt_swap),
    .evt_slip        (evt_slip),
    .evt_pi          (evt_pi),
    .sts_irq         (sts_irq),
    .sts_scan        (sts_scan),
    .sts_switch      (sts_switch),
    .sts_sync        (sts_sync),
    .sts_ready       (sts_ready)
  );

  // ----------------------------------------------------------------------
  // Tuner receivers
  // ----------------------------------------------------------------------

  tuner_rx u_tuna_rx (
    .clk         (tuna_domain_clk),
    .rst_n       (tuna_rst_n),
    .scan_en     (scan_en),
    .fs          (tuna_fs),
    .sd          (tuna_sd),
    .word        (tuna_word),
    .word_toggle (tuna_toggle)
  );

  word_handoff u_tuna_handoff (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .src_in_reset (tuna_held),
    .toggle_in    (tuna_toggle),
    .word_in      (tuna_word),
    .valid        (raw_a_valid),
    .word         (raw_a_word)
  );

  tuner_rx u_tunb_rx (
    .clk         (tunb_domain_clk),
    .rst_n       (tunb_rst_n),
    .scan_en     (scan_en),
    .fs          (tunb_fs),
    .sd          (tunb_sd),
    .word        (tunb_word),
    .word_toggle (tunb_toggle)
  );

  word_handoff u_tunb_handoff (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .src_in_reset (tunb_held),
    .toggle_in    (tunb_toggle),
    .word_in      (tunb_word),
    .valid        (raw_b_valid),
    .word         (raw_b_word)
  );

  // ----------------------------------------------------------------------
  // Channel filters and discriminator
  // ----------------------------------------------------------------------

  chan_filter #(
    .WINDOW_BASE (15'h6000)
  ) u_filt_a (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_en   (scan_en),
    .in_valid  (raw_a_valid),
    .in_i      (raw_a_word[31:16]),
    .in_q      (raw_a_word[15:0]),
    .out_valid (filt_a_valid),
    .out_i     (filt_a_i),
    .out_q     (filt_a_q),
    .ready     (filt_a_ready),
    .ram_en    (filt_a_ram_en),
    .ram_we    (filt_a_ram_we),
    .ram_addr  (filt_a_ram_addr),
    .ram_wdata (filt_a_ram_wdata),
    .ram_wmask (filt_a_ram_wmask),
    .ram_rdata (filt_a_ram_rdata),
    .reg_req   (unit_req[FILT_A]),
    .reg_write (unit_write),
    .reg_addr  (unit_addr),
    .reg_wdata (unit_wdata),
    .reg_ack   (unit_ack[FILT_A]),
    .reg_rdata (unit_rdata[FILT_A])
  );

  sram_64x64 u_filt_a_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (filt_a_ram_en),
    .we      (filt_a_ram_we),
    .addr    (filt_a_ram_addr),
    .wdata   (filt_a_ram_wdata),
    .wmask   (filt_a_ram_wmask),
    .rdata   (filt_a_ram_rdata)
  );

  chan_filter #(
    .WINDOW_BASE (15'h7000)
  ) u_filt_b (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_en   (scan_en),
    .in_valid  (raw_b_valid),
    .in_i      (raw_b_word[31:16]),
    .in_q      (raw_b_word[15:0]),
    .out_valid (filt_b_valid),
    .out_i     (filt_b_i),
    .out_q     (filt_b_q),
    .ready     (filt_b_ready),
    .ram_en    (filt_b_ram_en),
    .ram_we    (filt_b_ram_we),
    .ram_addr  (filt_b_ram_addr),
    .ram_wdata (filt_b_ram_wdata),
    .ram_wmask (filt_b_ram_wmask),
    .ram_rdata (filt_b_ram_rdata),
    .reg_req   (unit_req[FILT_B]),
    .reg_write (unit_write),
    .reg_addr  (unit_addr),
    .reg_wdata (unit_wdata),
    .reg_ack   (unit_ack[FILT_B]),
    .reg_rdata (unit_rdata[FILT_B])
  );

  sram_64x64 u_filt_b_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (filt_b_ram_en),
    .we      (filt_b_ram_we),
    .addr    (filt_b_ram_addr),
    .wdata   (filt_b_ram_wdata),
    .wmask   (filt_b_ram_wmask),
    .rdata   (filt_b_ram_rdata)
  );

  cordic_disc u_cordic (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .a_valid     (filt_a_valid),
    .a_i         (filt_a_i),
    .a_q         (filt_a_q),
    .b_valid     (filt_b_valid),
    .b_i         (filt_b_i),
    .b_q         (filt_b_q),
    .a_out_valid (mpx_a_valid),
    .a_mag       (mag_a),
    .a_mpx       (mpx_a),
    .b_out_valid (mpx_b_valid),
    .b_mag       (mag_b),
    .b_mpx       (mpx_b)
  );

  // ----------------------------------------------------------------------
  // Background measurement
  // ----------------------------------------------------------------------

  quality u_quality (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .fg_sel       (fg_sel),
    .raw_a_valid  (raw_a_valid),
    .raw_a_i      (raw_a_word[31:16]),
    .raw_a_q      (raw_a_word[15:0]),
    .raw_b_valid  (raw_b_valid),
    .raw_b_i      (raw_b_word[31:16]),
    .raw_b_q      (raw_b_word[15:0]),
    .filt_a_valid (filt_a_valid),
    .filt_a_i     (filt_a_i),
    .filt_a_q     (filt_a_q),
    .filt_b_valid (filt_b_valid),
    .filt_b_i     (filt_b_i),
    .filt_b_q     (filt_b_q),
    .mag_a_valid  (mpx_a_valid),
    .mag_a        (mag_a),
    .mag_b_valid  (mpx_b_valid),
    .mag_b        (mag_b),
    .bg_start     (bg_start),
    .bg_done      (bg_done),
    .bg_strength  (bg_strength),
    .bg_multipath (bg_multipath),
    .bg_adjacent  (bg_adjacent),
    .fg_strength  (fg_strength),
    .fg_multipath (fg_multipath),
    .reg_req      (unit_req[QUALITY]),
    .reg_write    (unit_write),
    .reg_addr     (unit_addr),
    .reg_wdata    (unit_wdata),
    .reg_ack      (unit_ack[QUALITY]),
    .reg_rdata    (unit_rdata[QUALITY])
  );

  rds_demod u_rds (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_en   (scan_en),
    .in_valid  (bg_mpx_valid),
    .in_mpx    (bg_mpx),
    .restart   (bg_retune),
    .sync      (rds_sync),
    .pi        (rds_pi),
    .pi_valid  (rds_pi_valid),
    .evt_pi    (evt_pi),
    .reg_req   (unit_req[RDS]),
    .reg_write (unit_write),
    .reg_addr  (unit_addr),
    .reg_wdata (unit_wdata),
    .reg_ack   (unit_ack[RDS]),
    .reg_rdata (unit_rdata[RDS])
  );

  hop_seq u_hop (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .scan_run      (scan_run),
    .fg_sel        (fg_sel),
    .switch_hold   (switch_hold),
    .bg_retune     (bg_retune),
    .bg_start      (bg_start),
    .bg_done       (bg_done),
    .bg_strength   (bg_strength),
    .bg_multipath  (bg_multipath),
    .bg_adjacent   (bg_adjacent),
    .rds_sync      (rds_sync),
    .rds_pi        (rds_pi),
    .rds_pi_valid  (rds_pi_valid),
    .spi_start     (spi_start),
    .spi_word      (spi_word),
    .spi_done      (spi_done),
    .spi_status    (spi_status),
    .tw_req        (tw_req),
    .tw_channel    (tw_channel),
    .tw_record     (tw_record),
    .tw_ack        (tw_ack),
    .scan_active   (scan_active),
    .evt_scan_pass (evt_scan_pass),
    .reg_req       (unit_req[HOP]),
    .reg_write     (unit_write),
    .reg_addr      (unit_addr),
    .reg_wdata     (unit_wdata),
    .reg_ack       (unit_ack[HOP]),
    .reg_rdata     (unit_rdata[HOP])
  );

  spi_master u_spi (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .spi_phase0     (spi_phase0),
    .spi_clk        (spi_clk),
    .spi_rst_n      (spi_rst_n),
    .command_start  (spi_start),
    .command_word   (spi_word),
    .command_done   (spi_done),
    .command_status (spi_status),
    .spi_mosi       (spi_mosi),
    .spi_cs_n       (spi_cs_n),
    .spi_miso       (spi_miso),
    .spi_sck_enable (spi_sck_enable)
  );

  clock_gate u_spi_sck_gate (
    .clk       (spi_clk),
    .enable    (spi_sck_enable),
    .scan_en   (scan_en),
    .gated_clk (spi_sck)
  );

  // ----------------------------------------------------------------------
  // Station table and ranking
  // ----------------------------------------------------------------------

  station_table u_table (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .ready         (table_ready),
    .tw_req        (tw_req),
    .tw_channel    (tw_channel),
    .tw_record     (tw_record),
    .tw_ack        (tw_ack),
    .sr_req        (sr_req),
    .sr_channel    (sr_channel),
    .sr_ack        (sr_ack),
    .sr_record     (sr_record),
    .table_changed (table_changed),
    .refused       (table_refused),
    .reg_req       (unit_req[TABLE]),
    .reg_write     (unit_write),
    .reg_addr      (unit_addr),
    .reg_wdata     (unit_wdata),
    .reg_ack       (unit_ack[TABLE]),
    .reg_rdata     (unit_rdata[TABLE]),
    .ram_en        (table_ram_en),
    .ram_we        (table_ram_we),
    .ram_addr      (table_ram_addr),
    .ram_wdata     (table_ram_wdata),
    .ram_wmask     (table_ram_wmask),
    .ram_rdata     (table_ram_rdata)
  );

  sram_256x64 u_table_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (table_ram_en),
    .we      (table_ram_we),
    .addr    (table_ram_addr),
    .wdata   (table_ram_wdata),
    .wmask   (table_ram_wmask),
    .rdata   (table_ram_rdata)
  );

  sorter u_sorter (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .ready         (sorter_ready),
    .table_changed (table_changed),
    .table_refused (table_refused),
    .sr_req        (sr_req),
    .sr_channel    (sr_channel),
    .sr_ack        (sr_ack),
    .sr_record     (sr_record),
    .evt_swap      (evt_swap),
    .reg_req       (unit_req[SORTER]),
    .reg_write     (unit_write),
    .reg_addr      (unit_addr),
    .reg_wdata     (unit_wdata),
    .reg_ack       (unit_ack[SORTER]),
    .reg_rdata     (unit_rdata[SORTER]),
    .rank0_en      (rank0_ram_en),
    .rank0_we      (rank0_ram_we),
    .rank0_addr    (rank0_ram_addr),
    .rank0_wdata   (rank0_ram_wdata),
    .rank0_wmask   (rank0_ram_wmask),
    .rank0_rdata   (rank0_ram_rdata),
    .rank1_en      (rank1_ram_en),
    .rank1_we      (rank1_ram_we),
    .rank1_addr    (rank1_ram_addr),
    .rank1_wdata   (rank1_ram_wdata),
    .rank1_wmask   (rank1_ram_wmask),
    .rank1_rdata   (rank1_ram_rdata)
  );

  sram_256x16 u_rank0_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rank0_ram_en),
    .we      (rank0_ram_we),
    .addr    (rank0_ram_addr),
    .wdata   (rank0_ram_wdata),
    .wmask   (rank0_ram_wmask),
    .rdata   (rank0_ram_rdata)
  );

  sram_256x16 u_rank1_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rank1_ram_en),
    .we      (rank1_ram_we),
    .addr    (rank1_ram_addr),
    .wdata   (rank1_ram_wdata),
    .wmask   (rank1_ram_wmask),
    .rdata   (rank1_ram_rdata)
  );

  // ----------------------------------------------------------------------
  // Audio histories and correlator
  // ----------------------------------------------------------------------

  audio_decim u_audio_a (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_en   (scan_en),
    .in_valid  (mpx_a_valid),
    .in_mpx    (mpx_a),
    .out_valid (audio_a_valid),
    .out_audio (audio_a)
  );

  audio_decim u_audio_b (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_en   (scan_en),
    .in_valid  (mpx_b_valid),
    .in_mpx    (mpx_b),
    .out_valid (audio_b_valid),
    .out_audio (audio_b)
  );

  stamp_counter u_stamp (
    .clk   (clk),
    .rst_n (dp_rst_n),
    .stamp (stamp)
  );

  history #(
    .WINDOW_BASE (15'h4000)
  ) u_hist_a (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .ready          (hist_a_ready),
    .in_valid       (audio_a_valid),
    .in_sample      (audio_a),
    .stamp          (stamp),
    .clear_fill     (clear_fill_a),
    .freeze         (freeze),
    .fill_count     (fill_a),
    .fill_full      (fill_full_a),
    .oldest         (oldest_a),
    .newest_stamp   (newest_stamp_a),
    .cr_req         (corr_a_req),
    .cr_addr        (corr_a_addr),
    .cr_rdata       (corr_a_rdata),
    .dl_borrow      (dl_borrow),
    .dl_req         (dl_req),
    .dl_write       (dl_write),
    .dl_addr        (dl_addr),
    .dl_wdata       (dl_wdata),
    .dl_ack         (dl_ack),
    .dl_rdata       (dl_rdata),
    .reg_req        (unit_req[HIST_A]),
    .reg_write      (unit_write),
    .reg_addr       (unit_addr),
    .reg_wdata      (unit_wdata),
    .reg_ack        (unit_ack[HIST_A]),
    .reg_rdata      (unit_rdata[HIST_A]),
    .window_refused (window_refused_a),
    .ram_en         (hist_a_ram_en),
    .ram_we         (hist_a_ram_we),
    .ram_addr       (hist_a_ram_addr),
    .ram_wdata      (hist_a_ram_wdata),
    .ram_wmask      (hist_a_ram_wmask),
    .ram_rdata      (hist_a_ram_rdata)
  );

  sram_512x32 u_hist_a_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (hist_a_ram_en),
    .we      (hist_a_ram_we),
    .addr    (hist_a_ram_addr),
    .wdata   (hist_a_ram_wdata),
    .wmask   (hist_a_ram_wmask),
    .rdata   (hist_a_ram_rdata)
  );

  history #(
    .WINDOW_BASE (15'h5000)
  ) u_hist_b (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .ready          (hist_b_ready),
    .in_valid       (audio_b_valid),
    .in_sample      (audio_b),
    .stamp          (stamp),
    .clear_fill     (clear_fill_b),
    .freeze         (freeze),
    .fill_count     (fill_b),
    .fill_full      (fill_full_b),
    .oldest         (oldest_b),
    .newest_stamp   (newest_stamp_b),
    .cr_req         (corr_b_req),
    .cr_addr        (corr_b_addr),
    .cr_rdata       (corr_b_rdata),
    .dl_borrow      (1'b0),
    .dl_req         (1'b0),
    .dl_write       (1'b0),
    .dl_addr        (10'd0),
    .dl_wdata       (16'd0),
    .dl_ack         (hist_b_dl_ack),
    .dl_rdata       (hist_b_dl_rdata),
    .reg_req        (unit_req[HIST_B]),
    .reg_write      (unit_write),
    .reg_addr       (unit_addr),
    .reg_wdata      (unit_wdata),
    .reg_ack        (unit_ack[HIST_B]),
    .reg_rdata      (unit_rdata[HIST_B]),
    .window_refused (window_refused_b),
    .ram_en         (hist_b_ram_en),
    .ram_we         (hist_b_ram_we),
    .ram_addr       (hist_b_ram_addr),
    .ram_wdata      (hist_b_ram_wdata),
    .ram_wmask      (hist_b_ram_wmask),
    .ram_rdata      (hist_b_ram_rdata)
  );

  sram_512x32 u_hist_b_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (hist_b_ram_en),
    .we      (hist_b_ram_we),
    .addr    (hist_b_ram_addr),
    .wdata   (hist_b_ram_wdata),
    .wmask   (hist_b_ram_wmask),
    .rdata   (hist_b_ram_rdata)
  );

  correlator #(
    .LANES (LANES)
  ) u_corr (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .start       (corr_start),
    .fg_sel      (fg_sel),
    .threshold   (threshold),
    .busy        (corr_busy),
    .done        (corr_done),
    .a_oldest    (oldest_a),
    .a_stamp     (newest_stamp_a),
    .a_req       (corr_a_req),
    .a_addr      (corr_a_addr),
    .a_rdata     (corr_a_rdata),
    .b_oldest    (oldest_b),
    .b_stamp     (newest_stamp_b),
    .b_req       (corr_b_req),
    .b_addr      (corr_b_addr),
    .b_rdata     (corr_b_rdata),
    .valid       (corr_valid),
    .lag_fault   (corr_lag_fault),
    .level_fault (corr_level_fault),
    .stamp_fault (corr_stamp_fault),
    .delay_fault (corr_delay_fault),
    .lag         (corr_lag),
    .fraction    (corr_fraction),
    .correction  (corr_correction),
    .delay       (corr_delay),
    .ratio       (corr_ratio),
    .peak        (corr_peak),
    .root_a      (corr_root_a),
    .root_b      (corr_root_b)
  );

  switch_ctrl u_switch (
    .clk              (clk),
    .rst_n            (dp_rst_n),
    .scan_en          (scan_en),
    .reg_req          (unit_req[SWITCH]),
    .reg_write        (unit_write),
    .reg_addr         (unit_addr),
    .reg_wdata        (unit_wdata),
    .reg_ack          (unit_ack[SWITCH]),
    .reg_rdata        (unit_rdata[SWITCH]),
    .fill_a           (fill_a),
    .fill_b           (fill_b),
    .window_refused_a (window_refused_a),
    .window_refused_b (window_refused_b),
    .retune_a         (retune_a),
    .retune_b         (retune_b),
    .freeze           (freeze),
    .clear_fill_a     (clear_fill_a),
    .clear_fill_b     (clear_fill_b),
    .corr_start       (corr_start),
    .threshold        (threshold),
    .corr_done        (corr_done),
    .corr_valid       (corr_valid),
    .corr_lag_fault   (corr_lag_fault),
    .corr_level_fault (corr_level_fault),
    .corr_stamp_fault (corr_stamp_fault),
    .corr_delay_fault (corr_delay_fault),
    .corr_lag         (corr_lag),
    .corr_fraction    (corr_fraction),
    .corr_correction  (corr_correction),
    .corr_delay       (corr_delay),
    .corr_ratio       (corr_ratio),
    .corr_peak        (corr_peak),
    .corr_root_a      (corr_root_a),
    .corr_root_b      (corr_root_b),
    .sw_start         (sw_start),
    .sw_delay         (sw_delay),
    .sw_gain          (sw_gain),
    .sw_target        (sw_target),
    .sw_done          (sw_done),
    .sw_fail          (sw_fail),
    .fg_sel           (fg_sel),
    .switch_hold      (switch_hold),
    .est_busy         (est_busy),
    .switch_busy      (switch_busy),
    .hist_full        (hist_full),
    .evt_est_done     (evt_est_done),
    .evt_switch_done  (evt_switch_done),
    .evt_refused      (evt_refused),
    .evt_est_invalid  (evt_est_invalid)
  );

  // ----------------------------------------------------------------------
  // Output stage and MPX port
  // ----------------------------------------------------------------------

  output_stage u_output (
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .fifo_rst_n      (fifo_wr_rst_n),
    .scan_en         (scan_en),
    .a_valid         (mpx_a_valid),
    .a_mpx           (mpx_a),
    .b_valid         (mpx_b_valid),
    .b_mpx           (mpx_b),
    .stamp           (stamp),
    .fg_sel          (fg_sel),
    .fg_strength     (fg_strength),
    .fg_multipath    (fg_multipath),
    .mpx_enable      (mpx_enable),
    .sw_start        (sw_start),
    .sw_delay        (sw_delay),
    .sw_gain         (sw_gain),
    .sw_target       (sw_target),
    .sw_done         (sw_done),
    .sw_fail         (sw_fail),
    .switch_busy     (output_busy),
    .dl_borrow       (dl_borrow),
    .dl_req          (dl_req),
    .dl_write        (dl_write),
    .dl_addr         (dl_addr),
    .dl_wdata        (dl_wdata),
    .dl_ack          (dl_ack),
    .dl_rdata        (dl_rdata),
    .frame_toggle    (frame_toggle),
    .underrun_toggle (underrun_toggle),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_wr_level   (fifo_wr_level),
    .evt_slip        (evt_slip),
    .reg_req         (unit_req[OUTPUT]),
    .reg_write       (unit_write),
    .reg_addr        (unit_addr),
    .reg_wdata       (unit_wdata),
    .reg_ack         (unit_ack[OUTPUT]),
    .reg_rdata       (unit_rdata[OUTPUT])
  );

  output_fifo u_out_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk),
    .wr_rst_n (fifo_wr_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_level (fifo_wr_level),
    .rd_clk   (mpx_clk),
    .rd_rst_n (mpx_rst_n),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_level (fifo_rd_level)
  );

  mpx_tx u_mpx (
    .clk             (mpx_clk),
    .rst_n           (mpx_rst_n),
    .fifo_rd_en      (fifo_rd_en),
    .fifo_rd_data    (fifo_rd_data),
    .fifo_rd_level   (fifo_rd_level),
    .frame_toggle    (frame_toggle),
    .underrun_toggle (underrun_toggle),
    .mpx_fs          (mpx_fs),
    .mpx_sd          (mpx_sd),
    .mpx_qd          (mpx_qd),
    .mpx_mute        (mpx_mute)
  );

  // ----------------------------------------------------------------------
  // Glue
  // ----------------------------------------------------------------------

  // the background path is the tuner that is not foreground
  assign bg_mpx_valid = fg_sel ? mpx_a_valid : mpx_b_valid;
  assign bg_mpx       = fg_sel ? mpx_a : mpx_b;

  // words stop from the soft-reset request on, before the synchronised status arrives
  assign tuna_held = srst_tuna | tuna_in_reset;
  assign tunb_held = srst_tunb | tunb_in_reset;

  // a retune or a reset of a tuner empties its history
  assign retune_a = (bg_retune & fg_sel) | tuna_in_reset;
  assign retune_b = (bg_retune & ~fg_sel) | tunb_in_reset;

  assign units_ready = filt_a_ready
                     & filt_b_ready
                     & table_ready
                     & sorter_ready
                     & hist_a_ready
                     & hist_b_ready;

  assign mpx_sck = mpx_clk;

endmodule
