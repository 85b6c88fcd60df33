// ----------------------------------------------------------------------
// quality.sv  :  field strength, multipath and adjacent energy
// ----------------------------------------------------------------------

module quality (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               fg_sel,

  input  logic               raw_a_valid,
  input  logic signed [15:0] raw_a_i,
  input  logic signed [15:0] raw_a_q,
  input  logic               raw_b_valid,
  input  logic signed [15:0] raw_b_i,
  input  logic signed [15:0] raw_b_q,
  input  logic               filt_a_valid,
  input  logic signed [15:0] filt_a_i,
  input  logic signed [15:0] filt_a_q,
  input  logic               filt_b_valid,
  input  logic signed [15:0] filt_b_i,
  input  logic signed [15:0] filt_b_q,
  input  logic               mag_a_valid,
  input  logic        [15:0] mag_a,
  input  logic               mag_b_valid,
  input  logic        [15:0] mag_b,

  input  logic               bg_start,
  output logic               bg_done,
  output logic        [7:0]  bg_strength,
  output logic        [7:0]  bg_multipath,
  output logic        [7:0]  bg_adjacent,
  output logic        [7:0]  fg_strength,
  output logic        [7:0]  fg_multipath,

  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [14:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata
);

  localparam int FG = 0;
  localparam int BG = 1;

  localparam logic [7:0] ADDR_CONFIG    = 8'h00;
  localparam logic [7:0] ADDR_BG_RESULT = 8'h01;
  localparam logic [7:0] ADDR_FG_RESULT = 8'h02;

  localparam logic [2:0] ENGINE_IDLE     = 3'd0;
  localparam logic [2:0] ENGINE_DIVIDE   = 3'd1;
  localparam logic [2:0] ENGINE_STRENGTH = 3'd2;
  localparam logic [2:0] ENGINE_ADJACENT = 3'd3;
  localparam logic [2:0] ENGINE_PUBLISH  = 3'd4;

  function automatic logic [3:0] clamp_window(input logic [3:0] value);
    if (value < 4'd4) begin
      return 4'd4;
    end else if (value > 4'd14) begin
      return 4'd14;
    end
    return value;
  endfunction

  // ======================================================================
  // Path selection and settings
  // ======================================================================

  logic        fg_sel_seen;
  logic        config_write;
  logic        config_written;
  logic        config_clk;
  logic        path_change;
  logic [3:0]  bg_window_cfg;
  logic [3:0]  fg_window_cfg;

  logic        mag_valid [2];
  logic [15:0] mag       [2];
  logic        bg_raw_valid;
  logic [15:0] bg_raw_i;
  logic [15:0] bg_raw_q;
  logic        bg_filt_valid;
  logic [15:0] bg_filt_i;
  logic [15:0] bg_filt_q;

  // fg_sel = 0: tuner A is foreground, tuner B background
  assign mag_valid[FG]  = fg_sel ? mag_b_valid : mag_a_valid;
  assign mag[FG]        = fg_sel ? mag_b : mag_a;
  assign mag_valid[BG]  = fg_sel ? mag_a_valid : mag_b_valid;
  assign mag[BG]        = fg_sel ? mag_a : mag_b;
  assign bg_raw_valid   = fg_sel ? raw_a_valid : raw_b_valid;
  assign bg_raw_i       = fg_sel ? raw_a_i : raw_b_i;
  assign bg_raw_q       = fg_sel ? raw_a_q : raw_b_q;
  assign bg_filt_valid  = fg_sel ? filt_a_valid : filt_b_valid;
  assign bg_filt_i      = fg_sel ? filt_a_i : filt_b_i;
  assign bg_filt_q      = fg_sel ? filt_a_q : filt_b_q;

  assign path_change  = (fg_sel != fg_sel_seen);
  assign config_write = reg_req & reg_write & (reg_addr[7:0] == ADDR_CONFIG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fg_sel_seen    <= 1'b0;
      config_written <= 1'b0;
    end else begin
      fg_sel_seen    <= fg_sel;
      config_written <= config_write;
    end
  end

  // Every gate of this unit is also open in reset, so that its registers
  // reset when a reset is held from power-up and no reset edge is seen.
  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_window_cfg <= 4'd11;
      fg_window_cfg <= 4'd10;
    end else begin
      bg_window_cfg <= clamp_window(reg_wdata[3:0]);
      fg_window_cfg <= clamp_window(reg_wdata[11:8]);
    end
  end

  // ======================================================================
  // Envelope sums, one set per role
  // ======================================================================

  logic        bg_measuring;
  logic        bg_request;
  logic        engine_take_fg;
  logic        engine_take_bg;
  logic        engine_cancel;

  logic        accept      [2];
  logic        clear       [2];
  logic        restart     [2];
  logic        full        [2];
  logic [3:0]  window      [2];
  logic [29:0] sum_mag     [2];
  logic [29:0] sum_dev     [2];

  assign accept[FG]  = mag_valid[FG] & ~full[FG] & ~path_change;
  assign accept[BG]  = mag_valid[BG] & ~full[BG] & bg_measuring & ~bg_start & ~path_change;
  // a QUAL_CONFIG write ends the foreground window without a result, so
  // the new exponent applies from the next cycle
  assign clear[FG]   = engine_take_fg | path_change | config_written;
  assign clear[BG]   = bg_start;
  assign restart[FG] = path_change;
  assign restart[BG] = bg_start;

  for (genvar r = 0; r < 2; r++) begin : g_role
    logic        role_fresh;
    logic [3:0]  role_window;
    logic [15:0] role_count;
    logic [21:0] role_average;
    logic [29:0] role_sum_mag;
    logic [29:0] role_sum_dev;
    logic [15:0] mean;
    logic [15:0] deviation;
    logic        total_clk;
    logic        average_clk;
    logic        deviation_clk;

    assign window[r]  = role_window;
    assign sum_mag[r] = role_sum_mag;
    assign sum_dev[r] = role_sum_dev;
    assign full[r]    = role_count[role_window];
    assign mean       = role_average[21:6];

    always_comb begin
      if (mag[r] >= mean) begin
        deviation = mag[r] - mean;
      end else begin
        deviation = mean - mag[r];
      end
    end

    // window and restart flag, 5 bits: below the 8-bit gate minimum
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        role_fresh  <= 1'b1;
        role_window <= (r == FG) ? 4'd10 : 4'd11;
      end else if (clear[r]) begin
        role_window <= (r == FG) ? fg_window_cfg : bg_window_cfg;
        if (restart[r]) begin
          role_fresh <= 1'b1;
        end
      end else if (accept[r]) begin
        role_fresh <= 1'b0;
      end
    end

    // count and magnitude sum
    clock_gate u_total_gate (
      .clk       (clk),
      .enable    (clear[r] | accept[r] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (total_clk)
    );

    always_ff @(posedge total_clk or negedge rst_n) begin
      if (!rst_n) begin
        role_count   <= '0;
        role_sum_mag <= '0;
      end else begin
        role_count   <= clear[r] ? '0 : role_count + 16'd1;
        role_sum_mag <= clear[r] ? '0 : role_sum_mag + 30'(mag[r]);
      end
    end

    // The average is Q16.6 and starts at the first magnitude after a
    // restart. It carries on across back-to-back foreground windows.
    clock_gate u_average_gate (
      .clk       (clk),
      .enable    ((accept[r] & ~clear[r]) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (average_clk)
    );

    always_ff @(posedge average_clk or negedge rst_n) begin
      if (!rst_n) begin
        role_average <= '0;
      end else if (role_fresh) begin
        role_average <= {mag[r], 6'd0};
      end else begin
        role_average <= role_average + 22'(mag[r]) - 22'(mean);
      end
    end

    // deviation sum, which skips the first magnitude after a restart
    clock_gate u_deviation_gate (
      .clk       (clk),
      .enable    (clear[r] | (accept[r] & ~role_fresh) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (deviation_clk)
    );

    always_ff @(posedge deviation_clk or negedge rst_n) begin
      if (!rst_n) begin
        role_sum_dev <= '0;
      end else begin
        role_sum_dev <= clear[r] ? '0 : role_sum_dev + 30'(deviation);
      end
    end
  end

  // ======================================================================
  // Background window and adjacent-channel energy
  // ======================================================================

  logic               raw_accept;
  logic               filt_accept;
  logic               raw_full;
  logic               filt_full;
  logic [17:0]        raw_count;
  logic [15:0]        filt_count;
  logic               raw_pending;
  logic               filt_pending;
  logic               square_active;
  logic               square_filt;
  logic               square_second;
  logic               square_done;
  logic               square_idle;
  logic [15:0]        square_source;

  logic [15:0]        operand;
  logic               operand_valid;
  logic               operand_filt;
  logic [23:0]        partial_low;
  logic [23:0]        partial_high;
  logic               partial_valid;
  logic               partial_filt;
  logic [31:0]        square;
  logic signed [48:0] energy_term;
  logic signed [48:0] sum_energy;
  logic               window_done;
  logic               raw_count_clk;
  logic               filt_count_clk;
  logic               operand_clk;
  logic               partial_clk;
  logic               energy_clk;

  assign raw_full    = raw_count[5'(window[BG]) + 5'd2];
  assign filt_full   = filt_count[window[BG]];
  assign raw_accept  = bg_raw_valid & bg_measuring & ~raw_full & ~bg_start & ~path_change;
  assign filt_accept = bg_filt_valid & bg_measuring & ~filt_full & ~bg_start & ~path_change;

  // word counts
  clock_gate u_raw_count_gate (
    .clk       (clk),
    .enable    (bg_start | raw_accept | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (raw_count_clk)
  );

  always_ff @(posedge raw_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_count <= '0;
    end else begin
      raw_count <= bg_start ? '0 : raw_count + 18'd1;
    end
  end

  clock_gate u_filt_count_gate (
    .clk       (clk),
    .enable    (bg_start | filt_accept | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (filt_count_clk)
  );

  always_ff @(posedge filt_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      filt_count <= '0;
    end else begin
      filt_count <= bg_start ? '0 : filt_count + 16'd1;
    end
  end

  // Square sequence: I then Q, raw words first. The words are read from
  // the inputs up to four cycles after their valid, which the handoff and
  // the channel filter hold until their next valid. The five sequence
  // flags are below the 8-bit gate minimum and keep their enables.
  assign square_done = square_active & square_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_pending   <= 1'b0;
      filt_pending  <= 1'b0;
      square_active <= 1'b0;
      square_filt   <= 1'b0;
      square_second <= 1'b0;
    end else if (bg_start | path_change) begin
      raw_pending   <= 1'b0;
      filt_pending  <= 1'b0;
      square_active <= 1'b0;
      square_second <= 1'b0;
    end else begin
      if (raw_accept) begin
        raw_pending <= 1'b1;
      end else if (square_done & ~square_filt) begin
        raw_pending <= 1'b0;
      end
      if (filt_accept) begin
        filt_pending <= 1'b1;
      end else if (square_done & square_filt) begin
        filt_pending <= 1'b0;
      end
      if (square_active) begin
        square_second <= ~square_second;
        if (square_second) begin
          square_active <= 1'b0;
        end
      end else if (raw_pending | filt_pending) begin
        square_active <= 1'b1;
        square_filt   <= ~raw_pending;
      end
    end
  end

  always_comb begin
    case ({square_filt, square_second})
      2'b00   : square_source = bg_raw_i;
      2'b01   : square_source = bg_raw_q;
      2'b10   : square_source = bg_filt_i;
      default : square_source = bg_filt_q;
    endcase
  end

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (square_active | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand      <= '0;
      operand_filt <= 1'b0;
    end else begin
      operand      <= square_source[15] ? (16'd0 - square_source) : square_source;
      operand_filt <= square_filt;
    end
  end

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (operand_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low  <= '0;
      partial_high <= '0;
      partial_filt <= 1'b0;
    end else begin
      partial_low  <= operand * operand[7:0];
      partial_high <= operand * operand[15:8];
      partial_filt <= operand_filt;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else if (bg_start | path_change) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      operand_valid <= square_active;
      partial_valid <= operand_valid;
    end
  end

  // raw power adds, filtered power counts four times and subtracts
  assign square      = {partial_high, 8'd0} + {8'd0, partial_low};
  assign energy_term = partial_filt ? -49'(signed'({15'd0, square, 2'd0})) : 49'(signed'({17'd0, square}));

  clock_gate u_energy_gate (
    .clk       (clk),
    .enable    (bg_start | partial_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_energy <= '0;
    end else begin
      sum_energy <= bg_start ? '0 : sum_energy + energy_term;
    end
  end

  assign square_idle = ~raw_pending & ~filt_pending & ~square_active & ~operand_valid & ~partial_valid;
  assign window_done = bg_measuring & full[BG] & raw_full & filt_full & square_idle;

  // 1-bit flags, below the 8-bit gate minimum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_measuring <= 1'b0;
      bg_request   <= 1'b0;
    end else if (path_change) begin
      bg_measuring <= 1'b0;
      bg_request   <= 1'b0;
    end else if (bg_start) begin
      bg_measuring <= 1'b1;
      bg_request   <= 1'b0;
    end else if (window_done) begin
      bg_measuring <= 1'b0;
      bg_request   <= 1'b1;
    end else if (engine_take_bg) begin
      bg_request <= 1'b0;
    end
  end

  // ======================================================================
  // Result engine: divider and log normaliser shared by both roles
  // ======================================================================

  logic               engine_enable;
  logic [2:0]         engine_state;
  logic               engine_role;
  logic               engine_start;
  logic [3:0]         job_window;
  logic [47:0]        work;
  logic [29:0]        divisor;
  logic [3:0]         divide_step;
  logic [7:0]         quotient;
  logic [5:0]         shift_count;
  logic [30:0]        candidate;
  logic signed [31:0] difference;
  logic               normalised;
  logic signed [10:0] exponent;
  logic signed [10:0] strength_code;
  logic signed [10:0] adjacent_code;
  logic [7:0]         strength_value;
  logic [7:0]         strength_result;
  logic [7:0]         adjacent_result;
  logic               divide_end;
  logic               quotient_load;
  logic               work_load;
  logic               strength_load;
  logic               adjacent_load;
  logic               job_clk;
  logic               quotient_clk;
  logic               work_clk;
  logic               strength_clk;
  logic               adjacent_clk;

  assign engine_start   = (engine_state == ENGINE_IDLE) & (full[FG] | bg_request) & ~path_change & ~bg_start;
  assign engine_take_fg = engine_start & full[FG];
  assign engine_take_bg = engine_start & ~full[FG];
  assign engine_cancel  = (engine_state != ENGINE_IDLE) & (path_change | (bg_start & engine_role));

  // restoring division, step 0 only checks for a quotient of 1 or more
  assign candidate  = (divide_step == 4'd0) ? work[30:0] : {work[29:0], 1'b0};
  assign difference = signed'({1'b0, candidate}) - signed'({2'd0, divisor});

  // leading-one exponent relative to the window, then the mantissa bits
  assign normalised    = work[47] | (work == '0);
  assign exponent      = 11'sd47 - signed'({5'd0, shift_count}) - signed'({7'd0, job_window});
  assign strength_code = (exponent <<< 4) + signed'({7'd0, work[46:43]});
  assign adjacent_code = ((exponent - 11'sd2) <<< 3) + signed'({8'd0, work[46:44]});

  function automatic logic [7:0] clamp_code(input logic signed [10:0] code, input logic zero);
    if (zero || code < 0) begin
      return 8'd0;
    end else if (code > 11'sd255) begin
      return 8'd255;
    end
    return code[7:0];
  endfunction

  assign strength_value = clamp_code(strength_code, work == '0);

  assign engine_enable = engine_start | (engine_state != ENGINE_IDLE);
  assign divide_end    = ((divide_step == 4'd0) && (difference >= 0)) || (divide_step == 4'd8);

  // State, step and shift count have loads of their own, each below the
  // 8-bit gate minimum, so they stay on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      divide_step  <= '0;
      shift_count  <= '0;
    end else if (engine_cancel) begin
      engine_state <= ENGINE_IDLE;
    end else if (engine_enable) begin
      case (engine_state)
        ENGINE_IDLE : begin
          engine_state <= ENGINE_DIVIDE;
          divide_step  <= 4'd0;
        end
        ENGINE_DIVIDE : begin
          divide_step <= divide_step + 4'd1;
          if (divide_end) begin
            engine_state <= ENGINE_STRENGTH;
            shift_count  <= '0;
          end
        end
        ENGINE_STRENGTH, ENGINE_ADJACENT : begin
          if (normalised) begin
            if ((engine_state == ENGINE_STRENGTH) && engine_role) begin
              engine_state <= ENGINE_ADJACENT;
              shift_count  <= '0;
            end else begin
              engine_state <= ENGINE_PUBLISH;
            end
          end else if (work[47:44] == 4'd0) begin
            shift_count <= shift_count + 6'd4;
          end else begin
            shift_count <= shift_count + 6'd1;
          end
        end
        default : begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // job taken at the start
  clock_gate u_job_gate (
    .clk       (clk),
    .enable    (engine_start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_role <= 1'b0;
      job_window  <= '0;
      divisor     <= '0;
    end else begin
      engine_role <= engine_take_bg;
      job_window  <= window[engine_take_bg];
      divisor     <= sum_mag[engine_take_bg];
    end
  end

  // The quotient is 0 in the first divide step, so that step shifts in a
  // 0 unless it already finds a quotient of 1 or more.
  assign quotient_load = engine_start | ((engine_state == ENGINE_DIVIDE) & ~engine_cancel);

  clock_gate u_quotient_gate (
    .clk       (clk),
    .enable    (quotient_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (quotient_clk)
  );

  always_ff @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
    end else if (engine_start) begin
      quotient <= 8'd0;
    end else if ((divide_step == 4'd0) && (difference >= 0)) begin
      quotient <= 8'd255;
    end else begin
      quotient <= {quotient[6:0], (difference >= 0)};
    end
  end

  // Work register. Its bits above 30 are 0 throughout the division, and
  // the first step leaves the low bits as they are unless it ends.
  assign work_load = engine_start
                   | (~engine_cancel & ((engine_state == ENGINE_DIVIDE)
                   | (((engine_state == ENGINE_STRENGTH) | (engine_state == ENGINE_ADJACENT))
                      & (~normalised | ((engine_state == ENGINE_STRENGTH) & engine_role)))));

  clock_gate u_work_gate (
    .clk       (clk),
    .enable    (work_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work <= '0;
    end else if (engine_start) begin
      work <= {18'd0, sum_dev[engine_take_bg]};
    end else if (engine_state == ENGINE_DIVIDE) begin
      if (divide_end) begin
        work <= {18'd0, divisor};
      end else begin
        work <= {17'd0, (difference >= 0) ? difference[30:0] : candidate};
      end
    end else if (normalised) begin
      work <= sum_energy[48] ? 48'd0 : sum_energy[47:0];
    end else if (work[47:44] == 4'd0) begin
      work <= {work[43:0], 4'd0};
    end else begin
      work <= {work[46:0], 1'b0};
    end
  end

  // results of the two normalisations
  assign strength_load = (engine_state == ENGINE_STRENGTH) & normalised & ~engine_cancel;
  assign adjacent_load = (engine_state == ENGINE_ADJACENT) & normalised & ~engine_cancel;

  clock_gate u_strength_gate (
    .clk       (clk),
    .enable    (strength_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (strength_clk)
  );

  always_ff @(posedge strength_clk or negedge rst_n) begin
    if (!rst_n) begin
      strength_result <= '0;
    end else begin
      strength_result <= strength_value;
    end
  end

  clock_gate u_adjacent_gate (
    .clk       (clk),
    .enable    (adjacent_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (adjacent_clk)
  );

  always_ff @(posedge adjacent_clk or negedge rst_n) begin
    if (!rst_n) begin
      adjacent_result <= '0;
    end else begin
      adjacent_result <= clamp_code(adjacent_code, work == '0);
    end
  end

  // ======================================================================
  // Published results and register block
  // ======================================================================

  logic publish;
  logic bg_publish;
  logic fg_publish;
  logic bg_result_clk;
  logic fg_result_clk;
  logic bg_valid;
  logic fg_valid;

  assign publish    = (engine_state == ENGINE_PUBLISH) & ~engine_cancel;
  assign bg_publish = publish & engine_role;
  assign fg_publish = publish & ~engine_role;

  clock_gate u_bg_result_gate (
    .clk       (clk),
    .enable    (bg_publish | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (bg_result_clk)
  );

  always_ff @(posedge bg_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_strength  <= '0;
      bg_multipath <= '0;
      bg_adjacent  <= '0;
    end else begin
      bg_strength  <= strength_result;
      bg_multipath <= quotient;
      bg_adjacent  <= adjacent_result;
    end
  end

  clock_gate u_fg_result_gate (
    .clk       (clk),
    .enable    (fg_publish | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (fg_result_clk)
  );

  always_ff @(posedge fg_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fg_strength  <= '0;
      fg_multipath <= '0;
    end else begin
      fg_strength  <= strength_result;
      fg_multipath <= quotient;
    end
  end

  // done pulse and valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_done  <= 1'b0;
      bg_valid <= 1'b0;
      fg_valid <= 1'b0;
    end else begin
      bg_done <= bg_publish;
      if (bg_start | path_change) begin
        bg_valid <= 1'b0;
      end else if (bg_publish) begin
        bg_valid <= 1'b1;
      end
      if (path_change) begin
        fg_valid <= 1'b0;
      end else if (fg_publish) begin
        fg_valid <= 1'b1;
      end
    end
  end

  logic bg_busy;

  assign bg_busy = bg_measuring | bg_request | ((engine_state != ENGINE_IDLE) & engine_role);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_req;
      reg_rdata <= '0;
      if (reg_req & ~reg_write) begin
        case (reg_addr[7:0])
          ADDR_CONFIG    : reg_rdata <= {20'd0, fg_window_cfg, 4'd0, bg_window_cfg};
          ADDR_BG_RESULT : reg_rdata <= {bg_valid, bg_busy, 6'd0, bg_adjacent, bg_multipath, bg_strength};
          ADDR_FG_RESULT : reg_rdata <= {fg_valid, 15'd0, fg_multipath, fg_strength};
          default        : reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
