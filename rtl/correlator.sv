// ----------------------------------------------------------------------
// correlator.sv  :  lag-parallel cross-correlator
// ----------------------------------------------------------------------

module correlator #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // control
  input  logic               start,
  input  logic               fg_sel,
  input  logic [15:0]        threshold,
  output logic               busy,
  output logic               done,

  // history A
  input  logic [9:0]         a_oldest,
  input  logic [31:0]        a_stamp,
  output logic               a_req,
  output logic [8:0]         a_addr,
  input  logic [31:0]        a_rdata,

  // history B
  input  logic [9:0]         b_oldest,
  input  logic [31:0]        b_stamp,
  output logic               b_req,
  output logic [8:0]         b_addr,
  input  logic [31:0]        b_rdata,

  // results, held until the next start
  output logic               valid,
  output logic               lag_fault,
  output logic               level_fault,
  output logic               stamp_fault,
  output logic               delay_fault,
  output logic signed [9:0]  lag,
  output logic signed [10:0] fraction,
  output logic signed [11:0] correction,
  output logic signed [19:0] delay,
  output logic [15:0]        ratio,
  output logic signed [39:0] peak,
  output logic [19:0]        root_a,
  output logic [19:0]        root_b
);

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int GROUPS     = (512 + LANES - 1) / LANES;
  localparam int ZERO_GROUP = 256 / LANES;
  localparam int ZERO_LANE  = 256 % LANES;

  localparam logic [7:0]  LAST_GROUP    = 8'(GROUPS - 1);
  localparam logic [7:0]  ENERGY_GROUP  = 8'(ZERO_GROUP);
  localparam logic [8:0]  FILL_END      = 9'(LANES - 1);
  localparam logic [9:0]  LANE_STEP     = 10'(LANES);
  localparam logic [9:0]  WINDOW_OFFSET = 10'd256;

  // one MPX sample is 117.6e6 / 228e3 core cycles; 256/515.79 in Q0.16
  localparam logic [19:0] STAMP_SCALE   = 20'd32527;

  // largest delay the output stage can apply, 1016 MPX samples in 1/256
  localparam logic signed [19:0] DELAY_LIMIT = 20'sd260096;

  // ----------------------------------------------------------------------
  // Sample fetch
  // ----------------------------------------------------------------------

  // The fetch counters run four cycles ahead of the lanes: one cycle in
  // the history's port register, two in the SRAM wrapper, one into the
  // operand registers.

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_FILL,
    FETCH_RUN
  } fetch_t;

  typedef struct packed {
    logic first;
    logic last;
    logic head;
    logic energy_a;
    logic energy_b;
    logic final_group;
    logic x_fresh;
    logic x_high;
    logic y_fresh;
    logic y_high;
  } flags_t;

  fetch_t     fetch_state;
  logic       fetch_launch;
  logic       fetch_fill;
  logic       fetch_run;
  logic       fill_end;
  logic       group_end;
  logic [8:0] fetch_step;
  logic [7:0] fetch_group;
  logic [9:0] x_start;
  logic [9:0] x_pointer;
  logic [9:0] y_pointer;
  logic [9:0] y_next;
  logic       x_fetch;
  logic       y_fetch;
  flags_t     fetch_flags;
  logic       step_clk;
  logic       group_clk;
  logic       x_start_clk;
  logic       x_pointer_clk;
  logic       y_next_clk;

  assign fetch_launch = (fetch_state == FETCH_IDLE) & start & ~busy;
  assign fetch_fill   = (fetch_state == FETCH_FILL);
  assign fetch_run    = (fetch_state == FETCH_RUN);
  assign fill_end     = fetch_fill & (fetch_step == FILL_END);
  assign group_end    = fetch_run & (fetch_step == 9'd511);

  assign x_fetch = fetch_run & ((fetch_step == 9'd0) | ~x_pointer[0]);
  assign y_fetch = (fetch_fill | (fetch_run & (fetch_step != 9'd511)))
                 & ((fetch_step == 9'd0) | ~y_pointer[0]);

  assign a_req  = x_fetch;
  assign a_addr = x_pointer[9:1];
  assign b_req  = y_fetch;
  assign b_addr = y_pointer[9:1];

  always_comb begin
    fetch_flags.first       = (fetch_step == 9'd0);
    fetch_flags.last        = (fetch_step == 9'd511);
    fetch_flags.head        = (fetch_step < 9'(LANES));
    fetch_flags.energy_a    = (fetch_group == 8'd0);
    fetch_flags.energy_b    = (fetch_group == ENERGY_GROUP);
    fetch_flags.final_group = (fetch_group == LAST_GROUP);
    fetch_flags.x_fresh     = x_fetch;
    fetch_flags.x_high      = x_pointer[0];
    fetch_flags.y_fresh     = y_fetch;
    fetch_flags.y_high      = y_pointer[0];
  end

  // 2 bits: below the 8-bit gate minimum, keeps its enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (start & ~busy) begin
            fetch_state <= FETCH_FILL;
          end
        end

        FETCH_FILL: begin
          if (fetch_step == FILL_END) begin
            fetch_state <= FETCH_RUN;
          end
        end

        FETCH_RUN: begin
          if ((fetch_step == 9'd511) & (fetch_group == LAST_GROUP)) begin
            fetch_state <= FETCH_IDLE;
          end
        end

        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  // step and y pointer
  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (fetch_launch | fetch_fill | fetch_run),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_step <= '0;
      y_pointer  <= '0;
    end else begin
      fetch_step <= (fetch_launch | fill_end) ? 9'd0 : fetch_step + 9'd1;

      if (fetch_launch) begin
        y_pointer <= b_oldest;
      end else if (fill_end | group_end) begin
        y_pointer <= y_next;
      end else begin
        y_pointer <= y_pointer + 10'd1;
      end
    end
  end

  // x pointer
  clock_gate u_x_pointer_gate (
    .clk       (clk),
    .enable    (fetch_launch | fetch_run),
    .scan_en   (scan_en),
    .gated_clk (x_pointer_clk)
  );

  always_ff @(posedge x_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_pointer <= '0;
    end else if (fetch_launch) begin
      x_pointer <= a_oldest + WINDOW_OFFSET;
    end else if (group_end) begin
      x_pointer <= x_start;
    end else begin
      x_pointer <= x_pointer + 10'd1;
    end
  end

  // window start
  clock_gate u_x_start_gate (
    .clk       (clk),
    .enable    (fetch_launch),
    .scan_en   (scan_en),
    .gated_clk (x_start_clk)
  );

  always_ff @(posedge x_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_start <= '0;
    end else begin
      x_start <= a_oldest + WINDOW_OFFSET;
    end
  end

  // next group's first y
  clock_gate u_y_next_gate (
    .clk       (clk),
    .enable    (fetch_launch | fill_end | group_end),
    .scan_en   (scan_en),
    .gated_clk (y_next_clk)
  );

  always_ff @(posedge y_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_next <= '0;
    end else if (fetch_launch) begin
      y_next <= b_oldest + LANE_STEP;
    end else begin
      y_next <= y_next + LANE_STEP;
    end
  end

  // group counter
  clock_gate u_group_gate (
    .clk       (clk),
    .enable    (fetch_launch | group_end),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_group <= '0;
    end else if (fetch_launch) begin
      fetch_group <= '0;
    end else begin
      fetch_group <= fetch_group + 8'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Control pipeline
  // ----------------------------------------------------------------------

  logic [3:0] fill_pipe;
  logic [3:0] run_pipe;
  flags_t     flags_pipe [3];
  flags_t     data_flags;
  flags_t     lane_flags;
  logic       data_fill;
  logic       data_run;
  logic       lane_fill;
  logic       lane_run;
  logic       product_valid;
  logic       product_first;
  logic       sum_valid;
  logic       sum_first;
  logic [2:0] last_pipe;
  logic [2:0] final_pipe;
  logic       square_part_valid;
  logic       square_part_first;
  logic       square_valid;
  logic       square_first;
  logic [2:0] energy_last_pipe;
  logic       pipe_busy;
  logic       pipe_clk;

  // flags of the cycle in which read data arrives, and of the lane cycle
  assign data_flags = flags_pipe[2];
  assign data_fill  = fill_pipe[2];
  assign data_run   = run_pipe[2];
  assign lane_fill  = fill_pipe[3];
  assign lane_run   = run_pipe[3];

  // The valid bits keep their gate open until they have all cleared, so
  // every one of them is 0 while the gate is closed.
  assign pipe_busy = fetch_fill | fetch_run
                   | (|fill_pipe) | (|run_pipe)
                   | product_valid | sum_valid | (|last_pipe)
                   | square_part_valid | square_valid | (|energy_last_pipe);

  clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_busy),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pipe         <= '0;
      run_pipe          <= '0;
      product_valid     <= 1'b0;
      product_first     <= 1'b0;
      sum_valid         <= 1'b0;
      sum_first         <= 1'b0;
      last_pipe         <= '0;
      final_pipe        <= '0;
      square_part_valid <= 1'b0;
      square_part_first <= 1'b0;
      square_valid      <= 1'b0;
      square_first      <= 1'b0;
      energy_last_pipe  <= '0;
    end else begin
      fill_pipe         <= {fill_pipe[2:0], fetch_fill};
      run_pipe          <= {run_pipe[2:0], fetch_run};
      product_valid     <= lane_run;
      product_first     <= lane_flags.first;
      sum_valid         <= product_valid;
      sum_first         <= product_first;
      last_pipe         <= {last_pipe[1:0], lane_run & lane_flags.last};
      final_pipe        <= {final_pipe[1:0], lane_flags.final_group};
      square_part_valid <= lane_run & (lane_flags.energy_a | lane_flags.energy_b);
      square_part_first <= lane_flags.first;
      square_valid      <= square_part_valid;
      square_first      <= square_part_first;
      energy_last_pipe  <= {energy_last_pipe[1:0],
                            lane_run & lane_flags.last & (lane_flags.energy_a | lane_flags.energy_b)};
    end
  end

  // fetch flags, one gate per stage; the lane stage is loaded with y_entry
  for (genvar stage = 0; stage < 3; stage++) begin : g_flags
    logic   flags_clk;
    logic   flags_load;
    flags_t flags_in;
    flags_t flags_stage;

    if (stage == 0) begin : g_first
      assign flags_load = fetch_fill | fetch_run;
      assign flags_in   = fetch_flags;
    end else begin : g_next
      assign flags_load = fill_pipe[stage - 1] | run_pipe[stage - 1];
      assign flags_in   = flags_pipe[stage - 1];
    end

    clock_gate u_flags_gate (
      .clk       (clk),
      .enable    (flags_load),
      .scan_en   (scan_en),
      .gated_clk (flags_clk)
    );

    always_ff @(posedge flags_clk or negedge rst_n) begin
      if (!rst_n) begin
        flags_stage <= '0;
      end else begin
        flags_stage <= flags_in;
      end
    end

    assign flags_pipe[stage] = flags_stage;
  end

  // ----------------------------------------------------------------------
  // Sample streams
  // ----------------------------------------------------------------------

  // The upper half of each word is kept one cycle, so that the wrapper's
  // read register is needed only in the cycle its data arrives and free
  // cycles can serve host window reads.

  logic signed [15:0] x_high_hold;
  logic signed [15:0] y_high_hold;
  logic signed [15:0] x_sample;
  logic signed [15:0] y_sample;
  logic signed [15:0] y_entry;
  logic signed [15:0] x_operand [LANES];
  logic signed [15:0] y_shift   [LANES];
  logic signed [15:0] y_shadow  [LANES];
  logic               x_hold_clk;
  logic               y_hold_clk;
  logic               entry_clk;

  always_comb begin
    if (!data_flags.x_fresh) begin
      x_sample = x_high_hold;
    end else if (data_flags.x_high) begin
      x_sample = a_rdata[31:16];
    end else begin
      x_sample = a_rdata[15:0];
    end

    if (!data_flags.y_fresh) begin
      y_sample = y_high_hold;
    end else if (data_flags.y_high) begin
      y_sample = b_rdata[31:16];
    end else begin
      y_sample = b_rdata[15:0];
    end
  end

  clock_gate u_x_hold_gate (
    .clk       (clk),
    .enable    (data_run & data_flags.x_fresh),
    .scan_en   (scan_en),
    .gated_clk (x_hold_clk)
  );

  always_ff @(posedge x_hold_clk) begin
    x_high_hold <= a_rdata[31:16];
  end

  clock_gate u_y_hold_gate (
    .clk       (clk),
    .enable    ((data_fill | data_run) & data_flags.y_fresh),
    .scan_en   (scan_en),
    .gated_clk (y_hold_clk)
  );

  always_ff @(posedge y_hold_clk) begin
    y_high_hold <= b_rdata[31:16];
  end

  // y entry and the lane stage of the flags
  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (data_fill | data_run),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    y_entry <= y_sample;
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_flags <= '0;
    end else begin
      lane_flags <= data_flags;
    end
  end

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------

  // x is copied into every lane to split the broadcast wire. The y shift
  // register loads the next group's head from the shadow at a group end.

  logic signed [39:0] result    [LANES];
  logic               walk_step;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic               operand_clk;
    logic               shift_clk;
    logic               shadow_clk;
    logic               part_clk;
    logic               product_clk;
    logic               sum_clk;
    logic               result_clk;
    logic               result_load;
    logic signed [15:0] y_upstream;
    logic signed [15:0] shadow_upstream;
    logic signed [39:0] result_in;
    logic signed [15:0] lane_x;
    logic signed [15:0] lane_y;
    logic signed [15:0] lane_shadow;
    logic signed [23:0] lane_low;
    logic signed [23:0] lane_high;
    logic signed [31:0] lane_product;
    logic signed [39:0] lane_sum;
    logic signed [39:0] lane_result;

    assign x_operand[lane] = lane_x;
    assign y_shift[lane]   = lane_y;
    assign y_shadow[lane]  = lane_shadow;
    assign result[lane]    = lane_result;

    // the last lane's result does not shift
    if (lane == LANES - 1) begin : g_tail
      assign y_upstream      = y_entry;
      assign shadow_upstream = y_entry;
      assign result_in       = lane_sum;
      assign result_load     = last_pipe[2];
    end else begin : g_inner
      assign y_upstream      = y_shift[lane + 1];
      assign shadow_upstream = y_shadow[lane + 1];
      assign result_in       = last_pipe[2] ? lane_sum : result[lane + 1];
      assign result_load     = last_pipe[2] | walk_step;
    end

    // operand
    clock_gate u_operand_gate (
      .clk       (clk),
      .enable    (data_run),
      .scan_en   (scan_en),
      .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      lane_x <= x_sample;
    end

    // y shift register
    clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (lane_fill | lane_run),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      if (lane_run & lane_flags.last) begin
        lane_y <= lane_shadow;
      end else begin
        lane_y <= y_upstream;
      end
    end

    // group head shadow
    clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (lane_run & lane_flags.head),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      lane_shadow <= shadow_upstream;
    end

    // multiplier in two stages: y split into bytes, then one add
    clock_gate u_part_gate (
      .clk       (clk),
      .enable    (lane_run),
      .scan_en   (scan_en),
      .gated_clk (part_clk)
    );

    always_ff @(posedge part_clk) begin
      lane_low  <= lane_x * $signed({1'b0, lane_y[7:0]});
      lane_high <= lane_x * $signed(lane_y[15:8]);
    end

    clock_gate u_product_gate (
      .clk       (clk),
      .enable    (product_valid),
      .scan_en   (scan_en),
      .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk) begin
      lane_product <= (32'(lane_high) <<< 8) + 32'(lane_low);
    end

    // the accumulate is a single-cycle loop
    clock_gate u_sum_gate (
      .clk       (clk),
      .enable    (sum_valid),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (sum_first) begin
        lane_sum <= 40'(lane_product);
      end else begin
        lane_sum <= lane_sum + 40'(lane_product);
      end
    end

    // group results wait here for the peak search
    clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_load),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      lane_result <= result_in;
    end
  end

  // ----------------------------------------------------------------------
  // Energies
  // ----------------------------------------------------------------------

  // one squarer: window A in group 0, window B (lag 0) in its group

  logic signed [15:0] square_input;
  logic signed [23:0] square_low;
  logic signed [23:0] square_high;
  logic signed [31:0] square;
  logic [39:0]        energy;
  logic               energy_ready;
  logic               energy_shift;
  logic               square_part_clk;
  logic               square_clk;
  logic               energy_clk;

  assign square_input = lane_flags.energy_a ? x_operand[0] : y_shift[ZERO_LANE];
  assign energy_ready = energy_last_pipe[2];

  clock_gate u_square_part_gate (
    .clk       (clk),
    .enable    (lane_run & (lane_flags.energy_a | lane_flags.energy_b)),
    .scan_en   (scan_en),
    .gated_clk (square_part_clk)
  );

  always_ff @(posedge square_part_clk) begin
    square_low  <= square_input * $signed({1'b0, square_input[7:0]});
    square_high <= square_input * $signed(square_input[15:8]);
  end

  clock_gate u_square_gate (
    .clk       (clk),
    .enable    (square_part_valid),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square <= (32'(square_high) <<< 8) + 32'(square_low);
  end

  // the root unit shifts the energy out two bits a step
  clock_gate u_energy_gate (
    .clk       (clk),
    .enable    (square_valid | energy_shift),
    .scan_en   (scan_en),
    .gated_clk (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (!square_valid) begin
      energy <= {energy[37:0], 2'b00};
    end else if (square_first) begin
      energy <= {8'd0, square};
    end else begin
      energy <= energy + {8'd0, square};
    end
  end

  // ----------------------------------------------------------------------
  // Peak search
  // ----------------------------------------------------------------------

  logic [2:0]         walk_left;
  logic               walk_final;
  logic signed [9:0]  walk_lag;
  logic               walk_masked;
  logic               walk_launch;
  logic               walk_advance;
  logic               walk_search;
  logic               peak_found;
  logic               right_wanted;
  logic signed [39:0] previous;
  logic signed [39:0] left_value;
  logic signed [39:0] right_value;
  logic               peak_ready;
  logic               candidate_better;
  logic               walk_lag_clk;
  logic               previous_clk;
  logic               peak_clk;
  logic               right_clk;

  assign walk_launch      = start & ~busy;
  assign walk_step        = (walk_left != 3'd0);
  assign walk_masked      = (walk_lag > 10'sd255);
  assign walk_advance     = walk_step & ~last_pipe[2];
  assign walk_search      = walk_advance & ~walk_masked;
  assign candidate_better = ~peak_found | (result[0] > peak);

  // walk counter and flags: under the 8-bit gate minimum, keep their enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_left    <= '0;
      walk_final   <= 1'b0;
      peak_found   <= 1'b0;
      right_wanted <= 1'b0;
      peak_ready   <= 1'b0;
    end else begin
      peak_ready <= 1'b0;

      if (walk_launch) begin
        peak_found   <= 1'b0;
        right_wanted <= 1'b0;
      end

      if (last_pipe[2]) begin
        walk_left  <= 3'(LANES);
        walk_final <= final_pipe[2];
      end else if (walk_step) begin
        walk_left <= walk_left - 3'd1;
        if (walk_left == 3'd1) begin
          peak_ready <= walk_final;
        end

        if (!walk_masked) begin
          if (candidate_better) begin
            peak_found   <= 1'b1;
            right_wanted <= 1'b1;
          end else if (right_wanted) begin
            right_wanted <= 1'b0;
          end
        end
      end
    end
  end

  // lag of the lane at the head of the results
  clock_gate u_walk_lag_gate (
    .clk       (clk),
    .enable    (walk_launch | walk_advance),
    .scan_en   (scan_en),
    .gated_clk (walk_lag_clk)
  );

  always_ff @(posedge walk_lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_lag <= '0;
    end else if (walk_advance) begin
      walk_lag <= walk_lag + 10'sd1;
    end else begin
      walk_lag <= -10'sd256;
    end
  end

  clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (walk_search),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else begin
      previous <= result[0];
    end
  end

  // The peak gate's enable holds the 40-bit compare, which leaves the
  // gate's latch most of the cycle because both inputs are registers.
  clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (walk_search & candidate_better),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak       <= '0;
      lag        <= '0;
      left_value <= '0;
    end else begin
      peak       <= result[0];
      lag        <= walk_lag;
      left_value <= previous;
    end
  end

  clock_gate u_right_gate (
    .clk       (clk),
    .enable    (walk_search & ~candidate_better & right_wanted),
    .scan_en   (scan_en),
    .gated_clk (right_clk)
  );

  always_ff @(posedge right_clk or negedge rst_n) begin
    if (!rst_n) begin
      right_value <= '0;
    end else begin
      right_value <= result[0];
    end
  end

  // ----------------------------------------------------------------------
  // Arithmetic sequencer
  // ----------------------------------------------------------------------

  // Roots, bound and ratio are worked out while later groups still run;
  // only the fraction and the delay are left after the last group.

  typedef enum logic [4:0] {
    CALC_IDLE,
    CALC_STAMP,
    CALC_STAMP_SCALE,
    CALC_WAIT_A,
    CALC_ROOT_A,
    CALC_WAIT_B,
    CALC_ROOT_B,
    CALC_MEAN,
    CALC_BOUND,
    CALC_RATIO_SETUP,
    CALC_RATIO,
    CALC_WAIT_PEAK,
    CALC_CURVE,
    CALC_FRACTION_SETUP,
    CALC_FRACTION,
    CALC_SIGN,
    CALC_DELAY,
    CALC_CHECK
  } calc_t;

  calc_t              calc_state;
  logic [5:0]         calc_step;
  logic               calc_step_end;
  logic               calc_launch;
  logic               fore_b;
  logic [31:0]        stamp_difference;
  logic [12:0]        stamp_low;
  logic               stamp_negative;

  // shift-add multiplier, 40 steps
  logic [19:0]        multiplicand;
  logic [59:0]        multiply;
  logic [20:0]        multiply_sum;

  // square root
  logic [20:0]        root_remainder;
  logic [19:0]        root;
  logic               root_second;
  logic [22:0]        root_shifted;
  logic [23:0]        root_difference;
  logic               root_bit;

  // divider
  logic [41:0]        divisor;
  logic [41:0]        remainder;
  logic [15:0]        dividend_tail;
  logic [42:0]        remainder_shifted;
  logic [43:0]        remainder_difference;
  logic               quotient_bit;
  logic               ratio_saturated;

  // fraction
  logic [41:0]        slope_magnitude;
  logic               slope_negative;
  logic               neighbours;

  logic [19:0]        root_fore;
  logic [19:0]        root_back;

  assign calc_step_end    = (calc_step == 6'd0);
  assign calc_launch      = (calc_state == CALC_IDLE) & start;
  assign energy_shift     = (calc_state == CALC_ROOT_A) | (calc_state == CALC_ROOT_B);
  assign stamp_difference = b_stamp - a_stamp;

  assign multiply_sum = {1'b0, multiply[59:40]} + (multiply[0] ? {1'b0, multiplicand} : 21'd0);

  assign root_shifted    = {root_remainder, energy[39:38]};
  assign root_second     = (calc_state == CALC_ROOT_B);
  assign root            = root_second ? root_b : root_a;
  assign root_difference = {1'b0, root_shifted} - {2'b00, root, 2'b01};
  assign root_bit        = ~root_difference[23];

  assign remainder_shifted    = {remainder, dividend_tail[15]};
  assign remainder_difference = {1'b0, remainder_shifted} - {2'b00, divisor};
  assign quotient_bit         = ~remainder_difference[43];

  assign slope_magnitude = remainder[41] ? -remainder : remainder;

  assign root_fore = fore_b ? root_b : root_a;
  assign root_back = fore_b ? root_a : root_b;

  // Sequencer gates
  logic launch_clk;
  logic multiplicand_clk;
  logic multiply_clk;
  logic root_remainder_clk;
  logic root_a_clk;
  logic root_b_clk;
  logic correction_clk;
  logic divisor_clk;
  logic remainder_clk;
  logic ratio_clk;
  logic fraction_clk;
  logic delay_clk;

  clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (calc_launch),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  clock_gate u_multiplicand_gate (
    .clk       (clk),
    .enable    ((calc_state == CALC_STAMP)
              | (((calc_state == CALC_ROOT_B) | (calc_state == CALC_MEAN)) & calc_step_end)),
    .scan_en   (scan_en),
    .gated_clk (multiplicand_clk)
  );

  clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    ((calc_state == CALC_STAMP) | (calc_state == CALC_STAMP_SCALE)
              | (calc_state == CALC_MEAN) | (calc_state == CALC_BOUND)
              | ((calc_state == CALC_ROOT_B) & calc_step_end)),
    .scan_en   (scan_en),
    .gated_clk (multiply_clk)
  );

  clock_gate u_root_remainder_gate (
    .clk       (clk),
    .enable    ((calc_state == CALC_WAIT_A) | (calc_state == CALC_ROOT_A)
              | (calc_state == CALC_WAIT_B) | (calc_state == CALC_ROOT_B)),
    .scan_en   (scan_en),
    .gated_clk (root_remainder_clk)
  );

  clock_gate u_root_a_gate (
    .clk       (clk),
    .enable    ((calc_state == CALC_WAIT_A) | (calc_state == CALC_ROOT_A)),
    .scan_en   (scan_en),
    .gated_clk (root_a_clk)
  );

  clock_gate u_root_b_gate (
    .clk       (clk),
    .enable    ((calc_state == CALC_WAIT_B) | (calc_state == CALC_ROOT_B)),
    .scan_en   (scan_en),
    .gated_clk (root_b_clk)
  );

  clock_gate u_correction_gate (
    .clk       (clk),
    .enable    (calc_state == CALC_WAIT_A),
    .scan_en   (scan_en),
    .gated_clk (correction_clk)
  );

  clock_gate u_divisor_gate (
    .clk       (clk),
    .enable    ((calc_state == CALC_RATIO_SETUP) | (calc_state == CALC_CURVE)),
    .scan_en   (scan_en),
    .gated_clk (divisor_clk)
  );

  // The dividend tail shares the remainder's gate. Its extra shift in the
  // curve state is overwritten by the fraction setup.
  clock_gate u_remainder_gate (
    .clk       (clk),
    .enable    ((calc_state == CALC_RATIO_SETUP) | (calc_state == CALC_RATIO)
              | (calc_state == CALC_CURVE)
              | (calc_state == CALC_FRACTION_SETUP) | (calc_state == CALC_FRACTION)),
    .scan_en   (scan_en),
    .gated_clk (remainder_clk)
  );

  clock_gate u_ratio_gate (
    .clk       (clk),
    .enable    ((calc_state == CALC_RATIO_SETUP) | (calc_state == CALC_RATIO)
              | ((calc_state == CALC_WAIT_PEAK) & ratio_saturated)),
    .scan_en   (scan_en),
    .gated_clk (ratio_clk)
  );

  clock_gate u_fraction_gate (
    .clk       (clk),
    .enable    ((calc_state == CALC_FRACTION_SETUP) | (calc_state == CALC_FRACTION)
              | ((calc_state == CALC_SIGN) & (~neighbours | slope_negative))),
    .scan_en   (scan_en),
    .gated_clk (fraction_clk)
  );

  clock_gate u_delay_gate (
    .clk       (clk),
    .enable    ((calc_state == CALC_DELAY) | ((calc_state == CALC_CHECK) & fore_b)),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  // State, step count and busy stay on the free clock. Behind a bank gate,
  // synthesis would give the waiting state a second gate of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_state <= CALC_IDLE;
      calc_step  <= '0;
      busy       <= 1'b0;
    end else begin
      calc_step <= calc_step - 6'd1;

      case (calc_state)
        CALC_IDLE: begin
          if (start) begin
            calc_state <= CALC_STAMP;
            busy       <= 1'b1;
          end
        end

        CALC_STAMP: begin
          calc_state <= CALC_STAMP_SCALE;
          calc_step  <= 6'd39;
        end

        CALC_STAMP_SCALE: begin
          if (calc_step_end) begin
            calc_state <= CALC_WAIT_A;
          end
        end

        CALC_WAIT_A: begin
          calc_step <= 6'd19;
          if (energy_ready) begin
            calc_state <= CALC_ROOT_A;
          end
        end

        CALC_ROOT_A: begin
          if (calc_step_end) begin
            calc_state <= CALC_WAIT_B;
          end
        end

        CALC_WAIT_B: begin
          calc_step <= 6'd19;
          if (energy_ready) begin
            calc_state <= CALC_ROOT_B;
          end
        end

        CALC_ROOT_B: begin
          if (calc_step_end) begin
            calc_state <= CALC_MEAN;
            calc_step  <= 6'd39;
          end
        end

        CALC_MEAN: begin
          if (calc_step_end) begin
            calc_state <= CALC_BOUND;
            calc_step  <= 6'd39;
          end
        end

        CALC_BOUND: begin
          if (calc_step_end) begin
            calc_state <= CALC_RATIO_SETUP;
          end
        end

        CALC_RATIO_SETUP: begin
          calc_state <= CALC_RATIO;
          calc_step  <= 6'd15;
        end

        CALC_RATIO: begin
          if (calc_step_end) begin
            calc_state <= CALC_WAIT_PEAK;
          end
        end

        CALC_WAIT_PEAK: begin
          if (peak_ready) begin
            calc_state <= CALC_CURVE;
          end
        end

        CALC_CURVE: begin
          calc_state <= CALC_FRACTION_SETUP;
        end

        CALC_FRACTION_SETUP: begin
          calc_state <= CALC_FRACTION;
          calc_step  <= 6'd9;
        end

        CALC_FRACTION: begin
          if (calc_step_end) begin
            calc_state <= CALC_SIGN;
          end
        end

        CALC_SIGN: begin
          calc_state <= CALC_DELAY;
        end

        CALC_DELAY: begin
          calc_state <= CALC_CHECK;
        end

        CALC_CHECK: begin
          calc_state <= CALC_IDLE;
          busy       <= 1'b0;
        end

        default: begin
          calc_state <= CALC_IDLE;
        end
      endcase
    end
  end

  // foreground and stamp difference, taken at the start
  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fore_b         <= 1'b0;
      stamp_low      <= '0;
      stamp_negative <= 1'b0;
      stamp_fault    <= 1'b0;
    end else begin
      fore_b         <= fg_sel;
      stamp_low      <= stamp_difference[12:0];
      stamp_negative <= stamp_difference[31];
      stamp_fault    <= (stamp_difference[31:12] != {20{stamp_difference[31]}});
    end
  end

  // stamp correction: |difference| x 32527, rounded at bit 16; then the
  // geometric mean of the energies times the threshold, whose mean stays
  // in the low half as the next multiplier
  always_ff @(posedge multiplicand_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
    end else if (calc_state == CALC_STAMP) begin
      multiplicand <= STAMP_SCALE;
    end else if (calc_state == CALC_ROOT_B) begin
      multiplicand <= root_a;
    end else begin
      multiplicand <= {4'd0, threshold};
    end
  end

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply <= '0;
    end else if (calc_state == CALC_STAMP) begin
      multiply <= {47'd0, stamp_negative ? -stamp_low : stamp_low};
    end else if (calc_state == CALC_ROOT_B) begin
      multiply <= {40'd0, root_b[18:0], root_bit};
    end else begin
      multiply <= {multiply_sum, multiply[39:1]};
    end
  end

  always_ff @(posedge correction_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
    end else begin
      correction <= stamp_negative ? -$signed({1'b0, 11'((multiply[27:0] + 28'd32768) >> 16)})
                                   : $signed({1'b0, 11'((multiply[27:0] + 28'd32768) >> 16)});
    end
  end

  // square roots, two bits a step
  always_ff @(posedge root_remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_remainder <= '0;
    end else if ((calc_state == CALC_WAIT_A) | (calc_state == CALC_WAIT_B)) begin
      root_remainder <= '0;
    end else if (root_bit) begin
      root_remainder <= root_difference[20:0];
    end else begin
      root_remainder <= root_shifted[20:0];
    end
  end

  always_ff @(posedge root_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_a <= '0;
    end else if (calc_state == CALC_WAIT_A) begin
      root_a <= '0;
    end else begin
      root_a <= {root_a[18:0], root_bit};
    end
  end

  always_ff @(posedge root_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_b <= '0;
    end else if (calc_state == CALC_WAIT_B) begin
      root_b <= '0;
    end else begin
      root_b <= {root_b[18:0], root_bit};
    end
  end

  // Divider: the level ratio is the root of the foreground over the root
  // of the background; the fraction comes from the parabola through the
  // peak and its neighbours.
  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
    end else if (calc_state == CALC_RATIO_SETUP) begin
      divisor <= {22'd0, root_back};
    end else begin
      divisor <= (42'(peak) <<< 1) - 42'(left_value) - 42'(right_value);
    end
  end

  always_ff @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (calc_state == CALC_RATIO_SETUP) begin
      remainder <= {26'd0, root_fore[19:4]};
    end else if (calc_state == CALC_CURVE) begin
      remainder <= 42'(right_value) - 42'(left_value);
    end else if (calc_state == CALC_FRACTION_SETUP) begin
      remainder <= {1'b0, slope_magnitude[41:1]};
    end else if (quotient_bit) begin
      remainder <= remainder_difference[41:0];
    end else begin
      remainder <= remainder_shifted[41:0];
    end
  end

  always_ff @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend_tail <= '0;
    end else if (calc_state == CALC_RATIO_SETUP) begin
      dividend_tail <= {root_fore[3:0], 12'd0};
    end else if (calc_state == CALC_FRACTION_SETUP) begin
      dividend_tail <= {slope_magnitude[0], 15'd0};
    end else begin
      dividend_tail <= {dividend_tail[14:0], 1'b0};
    end
  end

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio <= '0;
    end else if (calc_state == CALC_RATIO_SETUP) begin
      ratio <= '0;
    end else if (calc_state == CALC_RATIO) begin
      ratio <= {ratio[14:0], quotient_bit};
    end else begin
      ratio <= 16'hFFFF;
    end
  end

  // the quotient, at most 512, shifts into the fraction as a magnitude
  always_ff @(posedge fraction_clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
    end else if (calc_state == CALC_FRACTION_SETUP) begin
      fraction <= '0;
    end else if (calc_state == CALC_FRACTION) begin
      fraction <= {fraction[9:0], quotient_bit};
    end else if (neighbours) begin
      fraction <= -fraction;
    end else begin
      fraction <= '0;
    end
  end

  // delay of B against A first, turned to G against F at the check
  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (calc_state == CALC_DELAY) begin
      delay <= (20'(lag) <<< 10) + 20'(fraction) + 20'(correction);
    end else begin
      delay <= -delay;
    end
  end

  // single-bit flags and the done pulse: under the 8-bit gate minimum,
  // keep their enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done            <= 1'b0;
      ratio_saturated <= 1'b0;
      slope_negative  <= 1'b0;
      neighbours      <= 1'b0;
      valid           <= 1'b0;
      lag_fault       <= 1'b0;
      level_fault     <= 1'b0;
      delay_fault     <= 1'b0;
    end else begin
      done <= (calc_state == CALC_CHECK);

      if (calc_launch) begin
        valid <= 1'b0;
      end

      if (calc_state == CALC_RATIO_SETUP) begin
        ratio_saturated <= ({4'd0, root_fore[19:4]} >= root_back);
      end

      if (calc_state == CALC_CURVE) begin
        neighbours <= (lag != -10'sd256) & ~right_wanted;
      end

      if (calc_state == CALC_FRACTION_SETUP) begin
        slope_negative <= remainder[41];
      end

      if (calc_state == CALC_CHECK) begin
        lag_fault   <= (lag < -10'sd254) | (lag > 10'sd253);
        level_fault <= (peak <= 40'sd0) | ({1'b0, peak[38:0], 16'd0} < multiply[55:0]);
        delay_fault <= (delay > DELAY_LIMIT) | (delay < -DELAY_LIMIT);
        valid       <= ~stamp_fault
                     & (lag >= -10'sd254) & (lag <= 10'sd253)
                     & (peak > 40'sd0) & ({1'b0, peak[38:0], 16'd0} >= multiply[55:0])
                     & (delay <= DELAY_LIMIT) & (delay >= -DELAY_LIMIT);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // the sequencer relies on being ready for each energy and for the peak
  always_ff @(posedge clk) begin
    if (energy_ready) begin
      assert ((calc_state == CALC_WAIT_A) | (calc_state == CALC_WAIT_B));
    end
    if (peak_ready) begin
      assert (calc_state == CALC_WAIT_PEAK);
    end
  end

endmodule
