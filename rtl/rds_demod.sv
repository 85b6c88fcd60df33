// ----------------------------------------------------------------------
// rds_demod.sv  :  RDS demodulator, block sync and PI code
// ----------------------------------------------------------------------

module rds_demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [15:0] in_mpx,
  input  logic        restart,

  output logic        sync,
  output logic [15:0] pi,
  output logic        pi_valid,
  output logic        evt_pi,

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

  localparam logic [9:0] GENERATOR      = 10'h1B9;
  localparam logic [9:0] X26_REMAINDER  = 10'h0EE;
  localparam logic [9:0] OFFSET_A       = 10'h0FC;
  localparam logic [9:0] OFFSET_B       = 10'h198;
  localparam logic [9:0] OFFSET_C       = 10'h168;
  localparam logic [9:0] OFFSET_C_PRIME = 10'h350;
  localparam logic [9:0] OFFSET_D       = 10'h1B4;

  localparam int STEP_COMB2        = 0;
  localparam int STEP_ROTATE_FIRST = 1;
  localparam int STEP_ROTATE_LAST  = 8;
  localparam int STEP_ABS_FILTER   = 9;
  localparam int STEP_ORDER_FILTER = 10;
  localparam int STEP_LEVEL_FILTER = 11;
  localparam int STEP_ENERGY       = 12;
  localparam int STEP_BEST         = 13;
  localparam int STEP_TIMING       = 14;
  localparam int STEP_ABS_SAME     = 15;
  localparam int STEP_ORDER_SAME   = 16;
  localparam int STEP_LEVEL_SAME   = 17;
  localparam int STEP_ABS_DIFFER   = 18;
  localparam int STEP_ORDER_DIFFER = 19;
  localparam int STEP_LEVEL_DIFFER = 20;
  localparam int STEP_BIT          = 21;
  localparam int STEP_BLOCK        = 22;

  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_GOOD   = 8'h01;
  localparam logic [7:0] ADDR_BAD    = 8'h02;
  localparam logic [7:0] ADDR_EVENTS = 8'h03;
  localparam logic [7:0] ADDR_CONFIG = 8'h04;

  // ----------------------------------------------------------------------
  // clock gates
  // ----------------------------------------------------------------------

  // Each bank below has its own gate at its load enable. Restart is a
  // synchronous clear, so every enable contains it. Every gate is also open
  // in reset, so that the unit resets when a reset is held from power-up
  // and no reset edge is seen.
  logic clear_or_reset;

  assign clear_or_reset = restart | ~rst_n;

  // ----------------------------------------------------------------------
  // mixer and integrators
  // ----------------------------------------------------------------------

  // The 57 kHz carrier is fs/4: I takes +x, -x on even samples and Q takes
  // -x, +x on odd ones. Each 26-bit add is split into a low half in the
  // input cycle and a high half in the next, so in_valid needs a gap of at
  // least one cycle.
  logic        [1:0]  mixer_phase;
  logic        [4:0]  decimation_count;
  logic        [25:0] integrator1_i;
  logic        [25:0] integrator1_q;
  logic        [25:0] integrator2_i;
  logic        [25:0] integrator2_q;
  logic        [12:0] integrator1_i_low;
  logic        [12:0] integrator1_q_low;
  logic        [12:0] integrator2_i_low;
  logic        [12:0] integrator2_q_low;
  logic        [12:0] integrator1_i_high;
  logic        [12:0] integrator1_q_high;
  logic        [12:0] integrator2_i_high;
  logic        [12:0] integrator2_q_high;
  logic               high_pending;
  logic               high_target_q;
  logic               high_subtract;
  logic        [2:0]  high_sample;
  logic               carry1;
  logic               carry2_i;
  logic               carry2_q;
  logic               decimation_last;
  logic               comb_go;

  logic               target_q;
  logic               subtract;
  logic        [12:0] operand1_low;
  logic        [12:0] sample_low;
  logic        [13:0] sum1_low;
  logic        [13:0] sum2_low_i;
  logic        [13:0] sum2_low_q;
  logic        [12:0] operand1_high;
  logic        [12:0] sample_high;
  logic        [12:0] sum1_high;

  assign integrator1_i = {integrator1_i_high, integrator1_i_low};
  assign integrator1_q = {integrator1_q_high, integrator1_q_low};
  assign integrator2_i = {integrator2_i_high, integrator2_i_low};
  assign integrator2_q = {integrator2_q_high, integrator2_q_low};

  assign target_q      = mixer_phase[0];
  assign subtract      = mixer_phase[0] ^ mixer_phase[1];
  assign operand1_low  = target_q ? integrator1_q[12:0] : integrator1_i[12:0];
  assign sample_low    = subtract ? ~in_mpx[12:0] : in_mpx[12:0];
  assign sum1_low      = {1'b0, operand1_low} + {1'b0, sample_low} + {13'd0, subtract};
  assign sum2_low_i    = {1'b0, integrator2_i[12:0]} + {1'b0, integrator1_i[12:0]};
  assign sum2_low_q    = {1'b0, integrator2_q[12:0]} + {1'b0, integrator1_q[12:0]};
  assign operand1_high = high_target_q ? integrator1_q[25:13] : integrator1_i[25:13];
  assign sample_high   = high_subtract ? ~{{10{high_sample[2]}}, high_sample}
                                       : {{10{high_sample[2]}}, high_sample};
  assign sum1_high     = operand1_high + sample_high + {12'd0, carry1};

  // half-add strobes, free clock because they load every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
      comb_go      <= 1'b0;
    end else if (restart) begin
      high_pending <= 1'b0;
      comb_go      <= 1'b0;
    end else begin
      high_pending <= in_valid;
      comb_go      <= high_pending && decimation_last;
    end
  end

  // low halves and input state
  logic input_clk;
  logic low_i_clk;
  logic low_q_clk;

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  clock_gate u_low_i_gate (
    .clk       (clk),
    .enable    ((in_valid & ~target_q) | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (low_i_clk)
  );

  clock_gate u_low_q_gate (
    .clk       (clk),
    .enable    ((in_valid & target_q) | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (low_q_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      mixer_phase       <= '0;
      decimation_count  <= '0;
      integrator2_i_low <= '0;
      integrator2_q_low <= '0;
      high_target_q     <= 1'b0;
      high_subtract     <= 1'b0;
      high_sample       <= '0;
      carry1            <= 1'b0;
      carry2_i          <= 1'b0;
      carry2_q          <= 1'b0;
      decimation_last   <= 1'b0;
    end else if (restart) begin
      mixer_phase       <= '0;
      decimation_count  <= '0;
      integrator2_i_low <= '0;
      integrator2_q_low <= '0;
      high_target_q     <= 1'b0;
      high_subtract     <= 1'b0;
      high_sample       <= '0;
      carry1            <= 1'b0;
      carry2_i          <= 1'b0;
      carry2_q          <= 1'b0;
      decimation_last   <= 1'b0;
    end else begin
      integrator2_i_low <= sum2_low_i[12:0];
      integrator2_q_low <= sum2_low_q[12:0];
      carry2_i          <= sum2_low_i[13];
      carry2_q          <= sum2_low_q[13];
      carry1            <= sum1_low[13];
      high_target_q     <= target_q;
      high_subtract     <= subtract;
      high_sample       <= in_mpx[15:13];
      decimation_last   <= (decimation_count == 5'd23);
      mixer_phase       <= mixer_phase + 2'd1;
      if (decimation_count == 5'd23) begin
        decimation_count <= '0;
      end else begin
        decimation_count <= decimation_count + 5'd1;
      end
    end
  end

  always_ff @(posedge low_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1_i_low <= '0;
    end else if (restart) begin
      integrator1_i_low <= '0;
    end else begin
      integrator1_i_low <= sum1_low[12:0];
    end
  end

  always_ff @(posedge low_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1_q_low <= '0;
    end else if (restart) begin
      integrator1_q_low <= '0;
    end else begin
      integrator1_q_low <= sum1_low[12:0];
    end
  end

  // high halves, integrator2 still sees the old integrator1
  logic high_clk;
  logic high_i_clk;
  logic high_q_clk;

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    (high_pending | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  clock_gate u_high_i_gate (
    .clk       (clk),
    .enable    ((high_pending & ~high_target_q) | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (high_i_clk)
  );

  clock_gate u_high_q_gate (
    .clk       (clk),
    .enable    ((high_pending & high_target_q) | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (high_q_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator2_i_high <= '0;
      integrator2_q_high <= '0;
    end else if (restart) begin
      integrator2_i_high <= '0;
      integrator2_q_high <= '0;
    end else begin
      integrator2_i_high <= integrator2_i_high + integrator1_i_high + {12'd0, carry2_i};
      integrator2_q_high <= integrator2_q_high + integrator1_q_high + {12'd0, carry2_q};
    end
  end

  always_ff @(posedge high_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1_i_high <= '0;
    end else if (restart) begin
      integrator1_i_high <= '0;
    end else begin
      integrator1_i_high <= sum1_high;
    end
  end

  always_ff @(posedge high_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1_q_high <= '0;
    end else if (restart) begin
      integrator1_q_high <= '0;
    end else begin
      integrator1_q_high <= sum1_high;
    end
  end

  // ----------------------------------------------------------------------
  // step sequencer, one pass per decimated sample
  // ----------------------------------------------------------------------

  // one-hot, so that every step enable comes straight from a register;
  // free clock because it shifts every cycle
  logic [STEP_BLOCK:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (restart) begin
      stage <= '0;
    end else begin
      stage <= {stage[STEP_BLOCK-1:0], comb_go};
    end
  end

  logic in_comb1;
  logic in_comb2;
  logic in_rotate;
  logic first_half;
  logic in_abs_filter;
  logic in_order;
  logic in_level_filter;
  logic in_energy;
  logic in_best;
  logic in_timing;
  logic in_abs_same;
  logic in_level_same;
  logic in_abs_differ;
  logic in_level_differ;
  logic in_bit;
  logic in_block;

  // the first comb step runs in the comb_go cycle, before a following
  // sample can touch the integrators
  assign in_comb1        = comb_go;
  assign in_comb2        = stage[STEP_COMB2];
  assign in_rotate       = |stage[STEP_ROTATE_LAST:STEP_ROTATE_FIRST];
  assign first_half      = |stage[STEP_ROTATE_FIRST+3:STEP_ROTATE_FIRST];
  assign in_abs_filter   = stage[STEP_ABS_FILTER];
  assign in_order        = stage[STEP_ORDER_FILTER] || stage[STEP_ORDER_SAME] || stage[STEP_ORDER_DIFFER];
  assign in_level_filter = stage[STEP_LEVEL_FILTER];
  assign in_energy       = stage[STEP_ENERGY];
  assign in_best         = stage[STEP_BEST];
  assign in_timing       = stage[STEP_TIMING];
  assign in_abs_same     = stage[STEP_ABS_SAME];
  assign in_level_same   = stage[STEP_LEVEL_SAME];
  assign in_abs_differ   = stage[STEP_ABS_DIFFER];
  assign in_level_differ = stage[STEP_LEVEL_DIFFER];
  assign in_bit          = stage[STEP_BIT];
  assign in_block        = stage[STEP_BLOCK];

  // ----------------------------------------------------------------------
  // combs, pruned to integrator bits 25:8
  // ----------------------------------------------------------------------

  logic [17:0] comb1_delay_i;
  logic [17:0] comb1_delay_q;
  logic [17:0] comb2_delay_i;
  logic [17:0] comb2_delay_q;
  logic [17:0] comb1_value_i;
  logic [17:0] comb1_value_q;
  logic [17:0] comb2_value_i;
  logic [17:0] comb2_value_q;
  logic [9:0]  decimated_i;
  logic [9:0]  decimated_q;

  logic comb1_clk;
  logic comb2_clk;

  assign comb2_value_i = comb1_value_i - comb2_delay_i;
  assign comb2_value_q = comb1_value_q - comb2_delay_q;

  clock_gate u_comb1_gate (
    .clk       (clk),
    .enable    (in_comb1 | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (comb1_clk)
  );

  clock_gate u_comb2_gate (
    .clk       (clk),
    .enable    ((in_comb2 & ~in_comb1) | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (comb2_clk)
  );

  always_ff @(posedge comb1_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb1_delay_i <= '0;
      comb1_delay_q <= '0;
      comb1_value_i <= '0;
      comb1_value_q <= '0;
    end else if (restart) begin
      comb1_delay_i <= '0;
      comb1_delay_q <= '0;
      comb1_value_i <= '0;
      comb1_value_q <= '0;
    end else begin
      comb1_value_i <= integrator2_i[25:8] - comb1_delay_i;
      comb1_value_q <= integrator2_q[25:8] - comb1_delay_q;
      comb1_delay_i <= integrator2_i[25:8];
      comb1_delay_q <= integrator2_q[25:8];
    end
  end

  always_ff @(posedge comb2_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb2_delay_i <= '0;
      comb2_delay_q <= '0;
    end else if (restart) begin
      comb2_delay_i <= '0;
      comb2_delay_q <= '0;
    end else begin
      comb2_delay_i <= comb1_value_i;
      comb2_delay_q <= comb1_value_q;
    end
  end

  // shift right by 3 and saturate to 10 bits
  always_comb begin
    if (comb2_value_i[17] && (comb2_value_i[16:12] != 5'h1F)) begin
      decimated_i = 10'h200;
    end else if (!comb2_value_i[17] && (comb2_value_i[16:12] != 5'h00)) begin
      decimated_i = 10'h1FF;
    end else begin
      decimated_i = comb2_value_i[12:3];
    end
    if (comb2_value_q[17] && (comb2_value_q[16:12] != 5'h1F)) begin
      decimated_q = 10'h200;
    end else if (!comb2_value_q[17] && (comb2_value_q[16:12] != 5'h00)) begin
      decimated_q = 10'h1FF;
    end else begin
      decimated_q = comb2_value_q[12:3];
    end
  end

  // ----------------------------------------------------------------------
  // bit history and biphase matched filter
  // ----------------------------------------------------------------------

  // history[0] is the newest sample; eight rotations bring every entry past
  // history[7] once and leave the order unchanged
  logic [9:0]  history_i [0:7];
  logic [9:0]  history_q [0:7];
  logic [12:0] filter_i;
  logic [12:0] filter_q;
  logic [12:0] head_i;
  logic [12:0] head_q;

  logic rotate_clk;

  assign head_i = {{3{history_i[7][9]}}, history_i[7]};
  assign head_q = {{3{history_q[7][9]}}, history_q[7]};

  clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (in_comb2 | in_rotate | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (rotate_clk)
  );

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
    end else if (restart) begin
      for (int k = 0; k < 8; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
    end else begin
      for (int k = 1; k < 8; k++) begin
        history_i[k] <= history_i[k-1];
        history_q[k] <= history_q[k-1];
      end
      history_i[0] <= in_comb2 ? decimated_i : history_i[7];
      history_q[0] <= in_comb2 ? decimated_q : history_q[7];
    end
  end

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_i <= '0;
      filter_q <= '0;
    end else if (restart || in_comb2) begin
      filter_i <= '0;
      filter_q <= '0;
    end else begin
      if (first_half) begin
        filter_i <= filter_i + head_i;
        filter_q <= filter_q + head_q;
      end else begin
        filter_i <= filter_i - head_i;
        filter_q <= filter_q - head_q;
      end
    end
  end

  // ----------------------------------------------------------------------
  // magnitude, max + min / 2, shared by the three vectors of a sample
  // ----------------------------------------------------------------------

  logic [12:0] previous_i;
  logic [12:0] previous_q;
  logic [13:0] vector_i;
  logic [13:0] vector_q;
  logic [12:0] abs_i;
  logic [12:0] abs_q;
  logic [13:0] magnitude;
  logic [13:0] level;
  logic [13:0] level_differ;

  // after the order step abs_i holds the larger part and abs_q the smaller
  assign magnitude = {1'b0, abs_i} + {2'b0, abs_q[12:1]};

  always_comb begin
    vector_i = {filter_i[12], filter_i};
    vector_q = {filter_q[12], filter_q};
    if (in_abs_same) begin
      vector_i = {filter_i[12], filter_i} + {previous_i[12], previous_i};
      vector_q = {filter_q[12], filter_q} + {previous_q[12], previous_q};
    end else if (in_abs_differ) begin
      vector_i = {filter_i[12], filter_i} - {previous_i[12], previous_i};
      vector_q = {filter_q[12], filter_q} - {previous_q[12], previous_q};
    end
  end

  logic abs_clk;
  logic level_clk;
  logic level_differ_clk;
  logic in_abs;
  logic swap;

  assign in_abs = in_abs_filter || in_abs_same || in_abs_differ;
  assign swap   = in_order && (abs_q > abs_i);

  clock_gate u_abs_gate (
    .clk       (clk),
    .enable    (in_abs | swap | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (abs_clk)
  );

  clock_gate u_level_gate (
    .clk       (clk),
    .enable    (in_level_filter | in_level_same | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  clock_gate u_level_differ_gate (
    .clk       (clk),
    .enable    (in_level_differ | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (level_differ_clk)
  );

  // The absolute value is taken as a ones' complement (-v - 1 for a
  // negative v), which saves a carry chain and biases the estimate by one.
  // The order step swaps the pair when abs_q is the larger part.
  always_ff @(posedge abs_clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_i <= '0;
      abs_q <= '0;
    end else if (restart) begin
      abs_i <= '0;
      abs_q <= '0;
    end else if (in_order) begin
      abs_i <= abs_q;
      abs_q <= abs_i;
    end else begin
      abs_i <= vector_i[12:0] ^ {13{vector_i[13]}};
      abs_q <= vector_q[12:0] ^ {13{vector_q[13]}};
    end
  end

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (restart) begin
      level <= '0;
    end else begin
      level <= magnitude;
    end
  end

  always_ff @(posedge level_differ_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_differ <= '0;
    end else if (restart) begin
      level_differ <= '0;
    end else begin
      level_differ <= magnitude;
    end
  end

  // ----------------------------------------------------------------------
  // timing energy per phase
  // ----------------------------------------------------------------------

  logic [14:0] energy [0:7];
  logic [14:0] energy_new;
  logic [2:0]  phase;
  logic [2:0]  bit_phase;
  logic [2:0]  best_phase;
  logic [14:0] best_value;
  logic [15:0] hysteresis_limit;
  logic [3:0]  gap;
  logic        decide;
  logic        energy_clk;
  logic        best_clk;
  logic        hysteresis_clk;
  logic        best_load;
  logic        hysteresis_load;

  assign energy_new      = energy[0] - {4'd0, energy[0][14:4]} + {3'd0, level[13:2]};
  assign best_load       = in_best && ((phase == 3'd0) || (energy[7] > best_value));
  assign hysteresis_load = in_best && (phase == bit_phase);

  clock_gate u_energy_gate (
    .clk       (clk),
    .enable    (in_energy | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (energy_clk)
  );

  clock_gate u_best_gate (
    .clk       (clk),
    .enable    (best_load | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  clock_gate u_hysteresis_gate (
    .clk       (clk),
    .enable    (hysteresis_load | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (hysteresis_clk)
  );

  // energy[0] always belongs to the current phase, so the bank rotates once per sample
  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        energy[k] <= '0;
      end
    end else if (restart) begin
      for (int k = 0; k < 8; k++) begin
        energy[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 7; k++) begin
        energy[k] <= energy[k+1];
      end
      energy[7] <= energy_new;
    end
  end

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_value <= '0;
      best_phase <= '0;
    end else if (restart) begin
      best_value <= '0;
      best_phase <= '0;
    end else begin
      best_value <= energy[7];
      best_phase <= phase;
    end
  end

  always_ff @(posedge hysteresis_clk or negedge rst_n) begin
    if (!rst_n) begin
      hysteresis_limit <= '0;
    end else if (restart) begin
      hysteresis_limit <= '0;
    end else begin
      hysteresis_limit <= {1'b0, energy[7]} + {4'd0, energy[7][14:3]};
    end
  end

  // phases, gap and decision: each below the 8-bit gate minimum, so they
  // keep their enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_phase <= '0;
      phase     <= '0;
      gap       <= '0;
      decide    <= 1'b0;
    end else if (restart) begin
      bit_phase <= '0;
      phase     <= '0;
      gap       <= '0;
      decide    <= 1'b0;
    end else begin
      if (in_comb2 && (gap != 4'hF)) begin
        gap <= gap + 4'd1;
      end
      if (in_bit && decide) begin
        gap <= '0;
      end
      if (in_timing && (phase == 3'd7) && ({1'b0, best_value} > hysteresis_limit)) begin
        bit_phase <= best_phase;
      end
      if (in_abs_same) begin
        decide <= (phase == bit_phase) && (gap >= 4'd4);
      end
      if (in_block) begin
        phase <= phase + 3'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // differential bit decision, bit window and sliding syndrome
  // ----------------------------------------------------------------------

  logic        bit_value;
  logic        bit_strobe;
  logic [25:0] window;
  logic [9:0]  syndrome;
  logic [10:0] syndrome_shift;
  logic [9:0]  syndrome_next;

  assign bit_value      = level_differ > level;
  assign syndrome_shift = {syndrome, bit_value};

  always_comb begin
    syndrome_next = syndrome_shift[9:0];
    if (syndrome_shift[10]) begin
      syndrome_next = syndrome_next ^ GENERATOR;
    end
    if (window[25]) begin
      syndrome_next = syndrome_next ^ X26_REMAINDER;
    end
  end

  logic bit_clk;
  logic bit_take;

  assign bit_take = in_bit && decide;

  clock_gate u_bit_gate (
    .clk       (clk),
    .enable    (bit_take | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (bit_clk)
  );

  always_ff @(posedge bit_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
      window     <= '0;
      syndrome   <= '0;
    end else if (restart) begin
      previous_i <= '0;
      previous_q <= '0;
      window     <= '0;
      syndrome   <= '0;
    end else begin
      previous_i <= filter_i;
      previous_q <= filter_q;
      window     <= {window[24:0], bit_value};
      syndrome   <= syndrome_next;
    end
  end

  // free clock because it loads every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_strobe <= 1'b0;
    end else if (restart) begin
      bit_strobe <= 1'b0;
    end else begin
      bit_strobe <= bit_take;
    end
  end

  // ----------------------------------------------------------------------
  // block sync
  // ----------------------------------------------------------------------

  logic        match_valid;
  logic [1:0]  match_position;
  logic [15:0] info;
  logic        candidate;
  logic [1:0]  candidate_position;
  logic [15:0] candidate_pi;
  logic [1:0]  position;
  logic [4:0]  block_count;
  logic [3:0]  bad_run;
  logic [3:0]  loss_limit;
  logic [3:0]  loss_threshold;
  logic        block_end;
  logic        block_good;
  logic        acquire;
  logic        lose;
  logic        good_a;
  logic [15:0] good_a_info;
  logic [15:0] pi_last;
  logic        have_last;

  assign info           = window[25:10];
  assign loss_threshold = (loss_limit == 4'd0) ? 4'd1 : loss_limit;

  always_comb begin
    match_valid    = 1'b1;
    match_position = 2'd0;
    case (syndrome)
      OFFSET_A:       match_position = 2'd0;
      OFFSET_B:       match_position = 2'd1;
      OFFSET_C:       match_position = 2'd2;
      OFFSET_C_PRIME: match_position = 2'd2;
      OFFSET_D:       match_position = 2'd3;
      default:        match_valid    = 1'b0;
    endcase
  end

  assign block_end  = bit_strobe && (block_count == 5'd25);
  assign block_good = match_valid && (match_position == position + 2'd1);
  assign acquire    = !sync && candidate && block_end
                      && match_valid && (match_position == candidate_position + 2'd1);
  assign lose       = sync && block_end && !block_good && (bad_run + 4'd1 >= loss_threshold);

  // at acquisition the candidate block counts as an A block when it was one
  always_comb begin
    good_a      = 1'b0;
    good_a_info = info;
    if (sync && block_end && block_good && (position == 2'd3)) begin
      good_a = 1'b1;
    end
    if (acquire && (candidate_position == 2'd0)) begin
      good_a      = 1'b1;
      good_a_info = candidate_pi;
    end
    if (acquire && (candidate_position == 2'd3)) begin
      good_a = 1'b1;
    end
  end

  logic candidate_clk;
  logic candidate_load;

  assign candidate_load = bit_strobe && !sync && !acquire && (!candidate || block_end) && match_valid;

  clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (candidate_load | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  // Sync state: each register has its own load condition and is below the
  // 8-bit gate minimum, so it keeps its enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync        <= 1'b0;
      candidate   <= 1'b0;
      position    <= '0;
      block_count <= '0;
      bad_run     <= '0;
    end else if (restart) begin
      sync        <= 1'b0;
      candidate   <= 1'b0;
      position    <= '0;
      block_count <= '0;
      bad_run     <= '0;
    end else if (bit_strobe) begin
      if (sync) begin
        if (block_end) begin
          block_count <= '0;
          position    <= position + 2'd1;
          if (block_good) begin
            bad_run <= '0;
          end else if (lose) begin
            sync      <= 1'b0;
            candidate <= 1'b0;
          end else begin
            bad_run <= bad_run + 4'd1;
          end
        end else begin
          block_count <= block_count + 5'd1;
        end
      end else if (acquire) begin
        sync        <= 1'b1;
        candidate   <= 1'b0;
        position    <= match_position;
        block_count <= '0;
        bad_run     <= '0;
      end else if ((!candidate || block_end) && match_valid) begin
        candidate   <= 1'b1;
        block_count <= '0;
      end else if (block_end) begin
        candidate <= 1'b0;
      end else if (candidate) begin
        block_count <= block_count + 5'd1;
      end
    end
  end

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_position <= '0;
      candidate_pi       <= '0;
    end else if (restart) begin
      candidate_position <= '0;
      candidate_pi       <= '0;
    end else begin
      candidate_position <= match_position;
      candidate_pi       <= info;
    end
  end

  // ----------------------------------------------------------------------
  // PI decision
  // ----------------------------------------------------------------------

  logic pi_last_clk;
  logic pi_clk;
  logic pi_load;

  assign pi_load = good_a && have_last && (good_a_info == pi_last);

  clock_gate u_pi_last_gate (
    .clk       (clk),
    .enable    (good_a | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (pi_last_clk)
  );

  clock_gate u_pi_gate (
    .clk       (clk),
    .enable    (pi_load | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (pi_clk)
  );

  always_ff @(posedge pi_last_clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_last   <= '0;
      have_last <= 1'b0;
    end else if (restart) begin
      pi_last   <= '0;
      have_last <= 1'b0;
    end else begin
      pi_last   <= good_a_info;
      have_last <= 1'b1;
    end
  end

  always_ff @(posedge pi_clk or negedge rst_n) begin
    if (!rst_n) begin
      pi       <= '0;
      pi_valid <= 1'b0;
    end else if (restart) begin
      pi       <= '0;
      pi_valid <= 1'b0;
    end else begin
      pi       <= good_a_info;
      pi_valid <= 1'b1;
    end
  end

  // event pulse, free clock because it loads every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_pi <= 1'b0;
    end else if (restart) begin
      evt_pi <= 1'b0;
    end else begin
      evt_pi <= pi_load && (!pi_valid || (pi != good_a_info));
    end
  end

  // ----------------------------------------------------------------------
  // counters
  // ----------------------------------------------------------------------

  logic [15:0] good_blocks;
  logic [15:0] bad_blocks;
  logic [7:0]  acquisitions;
  logic [7:0]  losses;
  logic        count_good;
  logic        count_bad;
  logic        counter_clear;
  logic        register_write;
  logic [7:0]  register_index;

  assign register_index = reg_addr[7:0];
  assign register_write = reg_req && reg_write;
  assign counter_clear  = register_write && (register_index == ADDR_CONFIG) && reg_wdata[8];
  assign count_good     = (sync && block_end && block_good) || acquire;
  assign count_bad      = sync && block_end && !block_good;

  logic good_clk;
  logic bad_clk;
  logic acquisitions_clk;
  logic losses_clk;

  clock_gate u_good_gate (
    .clk       (clk),
    .enable    ((count_good && (good_blocks != 16'hFFFF)) | counter_clear | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (good_clk)
  );

  clock_gate u_bad_gate (
    .clk       (clk),
    .enable    ((count_bad && (bad_blocks != 16'hFFFF)) | counter_clear | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (bad_clk)
  );

  clock_gate u_acquisitions_gate (
    .clk       (clk),
    .enable    ((acquire && (acquisitions != 8'hFF)) | counter_clear | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (acquisitions_clk)
  );

  clock_gate u_losses_gate (
    .clk       (clk),
    .enable    ((lose && (losses != 8'hFF)) | counter_clear | clear_or_reset),
    .scan_en   (scan_en),
    .gated_clk (losses_clk)
  );

  // a clear in the cycle of a count keeps that count
  always_ff @(posedge good_clk or negedge rst_n) begin
    if (!rst_n) begin
      good_blocks <= '0;
    end else if (restart) begin
      good_blocks <= '0;
    end else if (counter_clear) begin
      good_blocks <= {15'd0, count_good};
    end else begin
      good_blocks <= good_blocks + 16'd1;
    end
  end

  always_ff @(posedge bad_clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_blocks <= '0;
    end else if (restart) begin
      bad_blocks <= '0;
    end else if (counter_clear) begin
      bad_blocks <= {15'd0, count_bad};
    end else begin
      bad_blocks <= bad_blocks + 16'd1;
    end
  end

  always_ff @(posedge acquisitions_clk or negedge rst_n) begin
    if (!rst_n) begin
      acquisitions <= '0;
    end else if (restart) begin
      acquisitions <= '0;
    end else if (counter_clear) begin
      acquisitions <= {7'd0, acquire};
    end else begin
      acquisitions <= acquisitions + 8'd1;
    end
  end

  always_ff @(posedge losses_clk or negedge rst_n) begin
    if (!rst_n) begin
      losses <= '0;
    end else if (restart) begin
      losses <= '0;
    end else if (counter_clear) begin
      losses <= {7'd0, lose};
    end else begin
      losses <= losses + 8'd1;
    end
  end

  // ----------------------------------------------------------------------
  // register block
  // ----------------------------------------------------------------------

  // Address, write flag and data are held until the ack, so read data is
  // taken from them in the ack cycle. loss_limit is 4 bits, below the gate
  // minimum, and keeps its enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_limit <= 4'd8;
      reg_ack    <= 1'b0;
    end else begin
      reg_ack <= reg_req;
      if (register_write && (register_index == ADDR_CONFIG)) begin
        loss_limit <= reg_wdata[3:0];
      end
    end
  end

  always_comb begin
    reg_rdata = '0;
    if (reg_ack && !reg_write) begin
      case (register_index)
        ADDR_STATUS: reg_rdata = {pi, 11'd0, bit_phase, pi_valid, sync};
        ADDR_GOOD:   reg_rdata = {16'd0, good_blocks};
        ADDR_BAD:    reg_rdata = {16'd0, bad_blocks};
        ADDR_EVENTS: reg_rdata = {16'd0, losses, acquisitions};
        ADDR_CONFIG: reg_rdata = {28'd0, loss_limit};
        default:     reg_rdata = '0;
      endcase
    end
  end

endmodule
