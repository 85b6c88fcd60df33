// ----------------------------------------------------------------------
// hop_seq.sv  :  background scan and host retune sequencer
// ----------------------------------------------------------------------

module hop_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        scan_run,
  input  logic        fg_sel,
  input  logic        switch_hold,

  output logic        bg_retune,
  output logic        bg_start,
  input  logic        bg_done,
  input  logic [7:0]  bg_strength,
  input  logic [7:0]  bg_multipath,
  input  logic [7:0]  bg_adjacent,

  input  logic        rds_sync,
  input  logic [15:0] rds_pi,
  input  logic        rds_pi_valid,

  output logic        spi_start,
  output logic [23:0] spi_word,
  input  logic        spi_done,
  input  logic [15:0] spi_status,

  output logic        tw_req,
  output logic [7:0]  tw_channel,
  output logic [63:0] tw_record,
  input  logic        tw_ack,

  output logic        scan_active,
  output logic        evt_scan_pass,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [14:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // ----------------------------------------------------------------------
  // constants
  // ----------------------------------------------------------------------

  localparam logic [7:0] CHANNEL_LAST = 8'd204;

  localparam logic [3:0] STATE_IDLE    = 4'd0;
  localparam logic [3:0] STATE_PREPARE = 4'd1;
  localparam logic [3:0] STATE_TUNE    = 4'd2;
  localparam logic [3:0] STATE_SETTLE  = 4'd3;
  localparam logic [3:0] STATE_STATUS  = 4'd4;
  localparam logic [3:0] STATE_RETUNE  = 4'd5;
  localparam logic [3:0] STATE_DWELL   = 4'd6;
  localparam logic [3:0] STATE_QUALITY = 4'd7;
  localparam logic [3:0] STATE_RECORD  = 4'd8;
  localparam logic [3:0] STATE_HOLD    = 4'd9;

  localparam logic [2:0] COMMAND_TUNE   = 3'd1;
  localparam logic [2:0] COMMAND_STATUS = 3'd2;

  localparam logic [7:0] ADDR_STATUS       = 8'h00;
  localparam logic [7:0] ADDR_RANGE        = 8'h01;
  localparam logic [7:0] ADDR_SETTLE       = 8'h02;
  localparam logic [7:0] ADDR_DWELL        = 8'h03;
  localparam logic [7:0] ADDR_HOST_TUNE    = 8'h04;
  localparam logic [7:0] ADDR_FLAGS        = 8'h05;
  localparam logic [7:0] ADDR_TUNER_STATUS = 8'h06;
  localparam logic [7:0] ADDR_POSITION     = 8'h07;

  // ----------------------------------------------------------------------
  // register writes
  // ----------------------------------------------------------------------

  logic        register_write;
  logic [7:0]  register_index;
  logic        write_range;
  logic        write_settle;
  logic        write_dwell;
  logic        write_host;
  logic        write_flags;
  logic        host_accept;
  logic        host_refuse;
  logic [7:0]  write_first;
  logic [7:0]  write_last;

  logic [7:0]  scan_first;
  logic [7:0]  scan_last;
  logic [15:0] settle_units;
  logic [19:0] dwell_units;
  logic [7:0]  host_channel;

  logic        range_clk;
  logic        settle_clk;
  logic        dwell_clk;
  logic        host_clk;

  assign register_index = reg_addr[7:0];
  assign register_write = reg_req && reg_write;
  assign write_range    = register_write && (register_index == ADDR_RANGE);
  assign write_settle   = register_write && (register_index == ADDR_SETTLE);
  assign write_dwell    = register_write && (register_index == ADDR_DWELL);
  assign write_host     = register_write && (register_index == ADDR_HOST_TUNE);
  assign write_flags    = register_write && (register_index == ADDR_FLAGS);
  assign host_accept    = write_host && !switch_hold && (reg_wdata[7:0] <= CHANNEL_LAST);
  assign host_refuse    = write_host && !host_accept;
  assign write_first    = (reg_wdata[7:0] > CHANNEL_LAST) ? CHANNEL_LAST : reg_wdata[7:0];
  assign write_last     = (reg_wdata[15:8] > CHANNEL_LAST) ? CHANNEL_LAST : reg_wdata[15:8];

  // scan range
  clock_gate u_range_gate (
    .clk       (clk),
    .enable    (write_range),
    .scan_en   (scan_en),
    .gated_clk (range_clk)
  );

  always_ff @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_first <= 8'd0;
      scan_last  <= CHANNEL_LAST;
    end else begin
      scan_first <= write_first;
      scan_last  <= write_last;
    end
  end

  // settle time
  clock_gate u_settle_gate (
    .clk       (clk),
    .enable    (write_settle),
    .scan_en   (scan_en),
    .gated_clk (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_units <= 16'h01C0;
    end else begin
      settle_units <= reg_wdata[15:0];
    end
  end

  // dwell time
  clock_gate u_dwell_gate (
    .clk       (clk),
    .enable    (write_dwell),
    .scan_en   (scan_en),
    .gated_clk (dwell_clk)
  );

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_units <= 20'h1C000;
    end else begin
      dwell_units <= reg_wdata[19:0];
    end
  end

  // host retune channel
  clock_gate u_host_gate (
    .clk       (clk),
    .enable    (host_accept),
    .scan_en   (scan_en),
    .gated_clk (host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_channel <= 8'd0;
    end else begin
      host_channel <= reg_wdata[7:0];
    end
  end

  // ----------------------------------------------------------------------
  // timer in units of 256 core cycles
  // ----------------------------------------------------------------------

  logic [3:0]  state;
  logic [7:0]  prescale;
  logic [19:0] timer;
  logic        timer_clear;
  logic        settle_over;
  logic        dwell_over;
  logic        timer_clk;

  assign settle_over = (timer >= {4'd0, settle_units});
  assign dwell_over  = (timer >= dwell_units);

  // the prescaler counts every cycle, cleared or not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
    end else if (timer_clear) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 8'd1;
    end
  end

  clock_gate u_timer_gate (
    .clk       (clk),
    .enable    (timer_clear | ((prescale == 8'hFF) & (timer != 20'hFFFFF))),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (timer_clear) begin
      timer <= '0;
    end else begin
      timer <= timer + 20'd1;
    end
  end

  // ----------------------------------------------------------------------
  // step sequence
  // ----------------------------------------------------------------------

  logic        step_host;
  logic        step_tuner;
  logic [7:0]  step_channel;
  logic [7:0]  scan_next;
  logic [7:0]  channel_after;
  logic        restart_pass;
  logic        scan_run_last;
  logic [7:0]  pass_count;
  logic        host_request;
  logic        status_command;
  logic        settled;
  logic [15:0] tuner_status;
  logic        quality_seen;
  logic [7:0]  strength;
  logic [7:0]  multipath;
  logic [7:0]  adjacent;
  logic        held_sync;
  logic        held_pi_valid;
  logic [15:0] held_pi;
  logic        flag_refused;
  logic        flag_quality;
  logic        flag_settle;
  logic        begin_host;
  logic        begin_scan;
  logic        step_break;
  logic        enter_hold;
  logic        leave_step;
  logic        quality_arrives;
  logic        step_clk;
  logic        next_clk;
  logic        pass_clk;
  logic        status_clk;
  logic        quality_clk;
  logic        held_clk;
  logic        begin_step;
  logic        record_done;
  logic        pass_done;
  logic        next_load;
  logic        status_load;
  logic        quality_load;
  logic        enter_record;

  // a scan step begins once scan_run has been 1 for two cycles, so that
  // its rising edge has already marked the pass to start at the first channel
  assign begin_host      = (state == STATE_IDLE) && !switch_hold && host_request;
  assign begin_scan      = (state == STATE_IDLE) && !switch_hold && !host_request
                           && scan_run && scan_run_last;
  assign step_break      = (state == STATE_PREPARE) || (state == STATE_SETTLE)
                           || (state == STATE_DWELL) || (state == STATE_QUALITY)
                           || (((state == STATE_TUNE) || (state == STATE_STATUS)) && spi_done);
  assign enter_hold      = step_break && switch_hold;
  assign leave_step      = step_break && !switch_hold && host_request;
  assign channel_after   = (step_channel >= CHANNEL_LAST) ? 8'd0 : step_channel + 8'd1;
  assign quality_arrives = bg_done && ((state == STATE_DWELL) || (state == STATE_QUALITY));
  assign timer_clear     = (state == STATE_IDLE) || (state == STATE_TUNE) || (state == STATE_STATUS)
                           || (state == STATE_RETUNE)
                           || ((state == STATE_DWELL) && dwell_over);

  assign begin_step   = begin_host || begin_scan;
  assign record_done  = (state == STATE_RECORD) && tw_ack && !step_host;
  assign pass_done    = record_done && (step_channel == scan_last);
  assign next_load    = (begin_scan && restart_pass) || record_done;
  assign status_load  = (state == STATE_STATUS) && spi_done;
  assign quality_load = quality_arrives || (state == STATE_RETUNE);
  assign enter_record = !enter_hold && !leave_step
                        && (((state == STATE_DWELL) && dwell_over && (quality_seen || bg_done))
                            || ((state == STATE_QUALITY) && (bg_done || dwell_over)));

  // 1 bit each or the 4-bit state: below the 8-bit gate minimum, keep their enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      restart_pass   <= 1'b0;
      scan_run_last  <= 1'b0;
      host_request   <= 1'b0;
      status_command <= 1'b0;
      spi_start      <= 1'b0;
      bg_retune      <= 1'b0;
      bg_start       <= 1'b0;
      evt_scan_pass  <= 1'b0;
    end else begin
      spi_start     <= 1'b0;
      bg_retune     <= 1'b0;
      bg_start      <= 1'b0;
      evt_scan_pass <= pass_done;
      scan_run_last <= scan_run;

      if ((scan_run && !scan_run_last) || write_range) begin
        restart_pass <= 1'b1;
      end
      if (host_accept) begin
        host_request <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (begin_step) begin
            state     <= STATE_PREPARE;
            bg_retune <= 1'b1;
          end
          if (begin_host) begin
            if (!host_accept) begin
              host_request <= 1'b0;
            end
          end else if (begin_scan) begin
            if (!write_range) begin
              restart_pass <= 1'b0;
            end
          end
        end

        // The retune pulse clears the background history's fill counter
        // eight cycles before the TUNE command, so a switch accepted just
        // before it is seen here and no command goes out.
        STATE_PREPARE: begin
          if (enter_hold) begin
            state <= STATE_HOLD;
          end else if (leave_step) begin
            state <= STATE_IDLE;
          end else if (prescale == 8'd7) begin
            state          <= STATE_TUNE;
            spi_start      <= 1'b1;
            status_command <= 1'b0;
          end
        end

        STATE_TUNE: begin
          if (enter_hold) begin
            state <= STATE_HOLD;
          end else if (leave_step) begin
            state <= STATE_IDLE;
          end else if (spi_done) begin
            state <= STATE_SETTLE;
          end
        end

        STATE_SETTLE: begin
          if (enter_hold) begin
            state <= STATE_HOLD;
          end else if (leave_step) begin
            state <= STATE_IDLE;
          end else if (settle_over) begin
            state          <= STATE_STATUS;
            spi_start      <= 1'b1;
            status_command <= 1'b1;
          end
        end

        STATE_STATUS: begin
          if (enter_hold) begin
            state <= STATE_HOLD;
          end else if (leave_step) begin
            state <= STATE_IDLE;
          end else if (spi_done) begin
            state     <= STATE_RETUNE;
            bg_retune <= 1'b1;
          end
        end

        STATE_RETUNE: begin
          state    <= STATE_DWELL;
          bg_start <= 1'b1;
        end

        STATE_DWELL: begin
          if (enter_hold) begin
            state <= STATE_HOLD;
          end else if (leave_step) begin
            state <= STATE_IDLE;
          end else if (dwell_over) begin
            if (quality_seen || bg_done) begin
              state <= STATE_RECORD;
            end else begin
              state <= STATE_QUALITY;
            end
          end
        end

        STATE_QUALITY: begin
          if (enter_hold) begin
            state <= STATE_HOLD;
          end else if (leave_step) begin
            state <= STATE_IDLE;
          end else if (bg_done || dwell_over) begin
            state <= STATE_RECORD;
          end
        end

        STATE_RECORD: begin
          if (tw_ack) begin
            state <= STATE_IDLE;
          end
        end

        STATE_HOLD: begin
          if (!switch_hold) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // an interrupted host step is asked for again
      if (enter_hold && step_host) begin
        host_request <= 1'b1;
      end
    end
  end

  // step channel, tuner and kind
  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (begin_step),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_host    <= 1'b0;
      step_tuner   <= 1'b0;
      step_channel <= '0;
    end else begin
      step_host    <= begin_host;
      step_tuner   <= !fg_sel;
      step_channel <= begin_host ? host_channel : (restart_pass ? scan_first : scan_next);
    end
  end

  // A dropped first step of a pass resumes at its own channel, so the next
  // channel is set to SCAN_FIRST as that step begins.
  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_next <= '0;
    end else if (begin_scan || (step_channel == scan_last)) begin
      scan_next <= scan_first;
    end else begin
      scan_next <= channel_after;
    end
  end

  // pass counter
  clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_done),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else begin
      pass_count <= pass_count + 8'd1;
    end
  end

  // tuner status
  clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_load),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      tuner_status <= '0;
      settled      <= 1'b0;
    end else begin
      tuner_status <= spi_status;
      settled      <= spi_status[0];
    end
  end

  // quality figures, cleared as the dwell starts
  clock_gate u_quality_gate (
    .clk       (clk),
    .enable    (quality_load),
    .scan_en   (scan_en),
    .gated_clk (quality_clk)
  );

  always_ff @(posedge quality_clk or negedge rst_n) begin
    if (!rst_n) begin
      quality_seen <= 1'b0;
      strength     <= '0;
      multipath    <= '0;
      adjacent     <= '0;
    end else if (quality_arrives) begin
      quality_seen <= 1'b1;
      strength     <= bg_strength;
      multipath    <= bg_multipath;
      adjacent     <= bg_adjacent;
    end else begin
      quality_seen <= 1'b0;
      strength     <= '0;
      multipath    <= '0;
      adjacent     <= '0;
    end
  end

  // RDS state, held for the record
  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (enter_record),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sync     <= 1'b0;
      held_pi_valid <= 1'b0;
      held_pi       <= '0;
    end else begin
      held_sync     <= rds_sync;
      held_pi_valid <= rds_pi_valid;
      held_pi       <= rds_pi_valid ? rds_pi : 16'd0;
    end
  end

  assign spi_word = status_command ? {step_tuner, COMMAND_STATUS, 4'd0, 16'd0}
                                   : {step_tuner, COMMAND_TUNE, 4'd0, 8'd0, step_channel};

  // ----------------------------------------------------------------------
  // station table record
  // ----------------------------------------------------------------------

  assign tw_req      = (state == STATE_RECORD);
  assign tw_channel  = step_channel;
  assign tw_record   = {pass_count, step_channel, 1'b0, step_host, step_tuner, settled, quality_seen,
                        held_sync, 1'b1, held_pi_valid, held_pi, adjacent, multipath, strength};
  assign scan_active = (state != STATE_IDLE);

  // ----------------------------------------------------------------------
  // flags, set by hardware over a clear in the same cycle
  // ----------------------------------------------------------------------

  logic set_quality;
  logic set_settle;

  assign set_quality = (state == STATE_QUALITY) && !enter_hold && !leave_step && !bg_done && dwell_over;
  assign set_settle  = (state == STATE_STATUS) && spi_done && !spi_status[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_refused <= 1'b0;
      flag_quality <= 1'b0;
      flag_settle  <= 1'b0;
    end else begin
      if (host_refuse) begin
        flag_refused <= 1'b1;
      end else if (write_flags && reg_wdata[0]) begin
        flag_refused <= 1'b0;
      end
      if (set_quality) begin
        flag_quality <= 1'b1;
      end else if (write_flags && reg_wdata[1]) begin
        flag_quality <= 1'b0;
      end
      if (set_settle) begin
        flag_settle <= 1'b1;
      end else if (write_flags && reg_wdata[2]) begin
        flag_settle <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // register reads
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  // address and write flag are held until the ack
  always_comb begin
    reg_rdata = '0;
    if (reg_ack && !reg_write) begin
      case (register_index)
        ADDR_STATUS:       reg_rdata = {7'd0, step_tuner, pass_count, step_channel,
                                        state, step_host, host_request, switch_hold, scan_active};
        ADDR_RANGE:        reg_rdata = {16'd0, scan_last, scan_first};
        ADDR_SETTLE:       reg_rdata = {16'd0, settle_units};
        ADDR_DWELL:        reg_rdata = {12'd0, dwell_units};
        ADDR_HOST_TUNE:    reg_rdata = {23'd0, host_request, host_channel};
        ADDR_FLAGS:        reg_rdata = {29'd0, flag_settle, flag_quality, flag_refused};
        ADDR_TUNER_STATUS: reg_rdata = {16'd0, tuner_status};
        ADDR_POSITION:     reg_rdata = {23'd0, restart_pass, scan_next};
        default:           reg_rdata = '0;
      endcase
    end
  end

endmodule
