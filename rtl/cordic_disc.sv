// ----------------------------------------------------------------------
// cordic_disc.sv  :  shared vectoring CORDIC and FM discriminator
// ----------------------------------------------------------------------

module cordic_disc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               a_valid,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic               b_valid,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,

  output logic               a_out_valid,
  output logic        [15:0] a_mag,
  output logic signed [15:0] a_mpx,
  output logic               b_out_valid,
  output logic        [15:0] b_mag,
  output logic signed [15:0] b_mpx
);

  localparam int WIDTH      = 22;
  localparam int GUARD_BITS = 4;
  localparam int ANGLE_BITS = 20;

  // ======================================================================
  // Path requests, path A served first
  // ======================================================================

  // The inputs are read when a path's turn comes, up to 35 cycles after
  // its valid, so they must hold until the path's next valid (the channel
  // filter holds its output registers that long).
  logic a_pending;
  logic b_pending;
  logic start;
  logic start_b;
  logic busy;

  assign start   = ~busy & (a_pending | b_pending);
  assign start_b = ~a_pending;

  // 1-bit flags, below the 8-bit gate minimum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_pending <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      if (a_valid) begin
        a_pending <= 1'b1;
      end else if (start & ~start_b) begin
        a_pending <= 1'b0;
      end
      if (b_valid) begin
        b_pending <= 1'b1;
      end else if (start & start_b) begin
        b_pending <= 1'b0;
      end
    end
  end

  // ======================================================================
  // Iterations, one per cycle
  // ======================================================================

  logic                         engine_clk;
  logic                         engine_enable;
  logic                         path_b;
  logic                         finish;
  logic [3:0]                   step;
  logic signed [WIDTH-1:0]      x;
  logic signed [WIDTH-1:0]      y;
  logic [ANGLE_BITS-1:0]        z;
  logic signed [15:0]           load_i;
  logic signed [15:0]           load_q;
  logic signed [WIDTH-1:0]      load_x;
  logic signed [WIDTH-1:0]      load_y;
  logic signed [WIDTH-1:0]      x_shift;
  logic signed [WIDTH-1:0]      y_shift;
  logic [ANGLE_BITS-1:0]        angle;
  logic                         upper;

  assign load_i = start_b ? b_i : a_i;
  assign load_q = start_b ? b_q : a_q;
  assign load_x = WIDTH'(load_i) <<< GUARD_BITS;
  assign load_y = WIDTH'(load_q) <<< GUARD_BITS;

  assign x_shift = x >>> step;
  assign y_shift = y >>> step;
  assign upper   = ~y[WIDTH-1];

  // atan(2^-i) in 2^-20 turn
  always_comb begin
    case (step)
      4'd0    : angle = 20'd131072;
      4'd1    : angle = 20'd77376;
      4'd2    : angle = 20'd40884;
      4'd3    : angle = 20'd20753;
      4'd4    : angle = 20'd10417;
      4'd5    : angle = 20'd5213;
      4'd6    : angle = 20'd2607;
      4'd7    : angle = 20'd1304;
      4'd8    : angle = 20'd652;
      4'd9    : angle = 20'd326;
      4'd10   : angle = 20'd163;
      4'd11   : angle = 20'd81;
      4'd12   : angle = 20'd41;
      4'd13   : angle = 20'd20;
      4'd14   : angle = 20'd10;
      default : angle = 20'd5;
    endcase
  end

  // 6 bits with their own loads, below the 8-bit gate minimum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      path_b <= 1'b0;
      step   <= 4'd0;
      finish <= 1'b0;
    end else begin
      finish <= busy & (step == 4'd15);
      if (start) begin
        busy   <= 1'b1;
        path_b <= start_b;
        step   <= 4'd0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'd15) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // The engine gate is open from a start to the last iteration. This gate
  // and both result gates are also open in reset, so that their registers
  // reset when a reset is held from power-up and no reset edge is seen.
  assign engine_enable = start | busy;

  clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // A vector in the left half-plane is turned by half a turn first. The
  // angle starts at 8, which rounds the 20-bit angle to 16 bits at the end.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (start) begin
      if (load_i[15]) begin
        x <= -load_x;
        y <= -load_y;
        z <= ANGLE_BITS'((1 << (ANGLE_BITS - 1)) + 8);
      end else begin
        x <= load_x;
        y <= load_y;
        z <= ANGLE_BITS'(8);
      end
    end else begin
      if (upper) begin
        x <= x + y_shift;
        y <= y - x_shift;
        z <= z + angle;
      end else begin
        x <= x - y_shift;
        y <= y + x_shift;
        z <= z - angle;
      end
    end
  end

  // ======================================================================
  // Magnitude and phase difference per path
  // ======================================================================

  logic [15:0] phase;
  logic [15:0] magnitude;
  logic [15:0] a_phase;
  logic [15:0] b_phase;
  logic        a_result_load;
  logic        b_result_load;
  logic        a_result_clk;
  logic        b_result_clk;

  assign phase = z[ANGLE_BITS-1:ANGLE_BITS-16];

  // x never goes negative, so only the top saturates
  always_comb begin
    if (x[WIDTH-1:GUARD_BITS+16] != '0) begin
      magnitude = 16'hffff;
    end else begin
      magnitude = x[GUARD_BITS+15:GUARD_BITS];
    end
  end

  // results per path
  assign a_result_load = finish & ~path_b;
  assign b_result_load = finish & path_b;

  clock_gate u_a_result_gate (
    .clk       (clk),
    .enable    (a_result_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (a_result_clk)
  );

  clock_gate u_b_result_gate (
    .clk       (clk),
    .enable    (b_result_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (b_result_clk)
  );

  always_ff @(posedge a_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_mag   <= '0;
      a_mpx   <= '0;
      a_phase <= '0;
    end else begin
      a_mag   <= magnitude;
      a_mpx   <= $signed(phase - a_phase);
      a_phase <= phase;
    end
  end

  always_ff @(posedge b_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_mag   <= '0;
      b_mpx   <= '0;
      b_phase <= '0;
    end else begin
      b_mag   <= magnitude;
      b_mpx   <= $signed(phase - b_phase);
      b_phase <= phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_out_valid <= 1'b0;
      b_out_valid <= 1'b0;
    end else begin
      a_out_valid <= a_result_load;
      b_out_valid <= b_result_load;
    end
  end

endmodule
