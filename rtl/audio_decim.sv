// ----------------------------------------------------------------------
// audio_decim.sv  :  MPX to mono audio lowpass and decimator
// ----------------------------------------------------------------------

module audio_decim (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [15:0] in_mpx,
  output logic               out_valid,
  output logic signed [15:0] out_audio
);

  localparam int ACC_BITS      = 25;
  localparam int LENGTH        = 12;
  localparam int PRODUCT_SHIFT = 8;
  localparam int OUT_SHIFT     = 8;

  // ======================================================================
  // Issue: one tap per cycle for each open output
  // ======================================================================

  logic               sample_clk;
  logic signed [15:0] sample;
  logic [1:0]         phase;
  logic               issuing;
  logic [3:0]         slot;
  logic               emit_round;
  logic [5:0]         tap_index;
  logic signed [15:0] tap;
  logic               last_slot;

  // A new input overwrites the held one, so inputs must come at least
  // 14 cycles apart (the datapath is specified for one per 128 cycles).
  // Every gate of this unit is also open in reset, so that its registers
  // reset when a reset is held from power-up and no reset edge is seen.
  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (in_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= in_mpx;
    end
  end

  // Slot l adds g[4l+3-p] * x to the accumulator of output q+l, where p
  // is the input's phase. Slot 12 of phase 3 emits output q. The issue
  // state is 8 bits with two different loads, each below the 8-bit gate
  // minimum, so it keeps its enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= 2'd0;
      issuing    <= 1'b0;
      slot       <= 4'd0;
      emit_round <= 1'b0;
    end else if (in_valid) begin
      issuing    <= 1'b1;
      slot       <= 4'd0;
      emit_round <= (phase == 2'd3);
      phase      <= phase + 2'd1;
    end else if (issuing) begin
      slot <= slot + 4'd1;
      if ((slot == 4'd12) || ((slot == 4'd11) && !emit_round)) begin
        issuing <= 1'b0;
      end
    end
  end

  assign last_slot = (slot == 4'd12);
  assign tap_index = {slot, 2'b11} - {4'd0, phase - 2'd1};

  audio_decim_coeffs u_coeffs (
    .index (tap_index),
    .tap   (tap)
  );

  // ======================================================================
  // Multiply and accumulator ring
  // ======================================================================

  logic                        coeff_clk;
  logic                        product_clk;
  logic                        ring_clk;
  logic                        out_clk;
  logic signed [15:0]          coeff;
  logic                        coeff_valid;
  logic                        coeff_emit;
  logic signed [23:0]          low;
  logic signed [23:0]          high;
  logic                        mult_valid;
  logic                        mult_emit;
  logic                        ring_enable;
  logic signed [ACC_BITS-1:0]  ring [LENGTH];
  logic signed [ACC_BITS-1:0]  ring_in;
  logic signed [ACC_BITS-1:0]  rounded;

  assign ring_enable = mult_valid | mult_emit;

  clock_gate u_coeff_gate (
    .clk       (clk),
    .enable    (issuing | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (coeff_clk)
  );

  always_ff @(posedge coeff_clk or negedge rst_n) begin
    if (!rst_n) begin
      coeff <= '0;
    end else begin
      coeff <= tap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coeff_valid <= 1'b0;
      coeff_emit  <= 1'b0;
      mult_valid  <= 1'b0;
      mult_emit   <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      coeff_valid <= issuing & ~last_slot;
      coeff_emit  <= issuing & last_slot;
      mult_valid  <= coeff_valid;
      mult_emit   <= coeff_emit;
      out_valid   <= mult_emit;
    end
  end

  // tap split into signed high and unsigned low byte
  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (coeff_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      low  <= '0;
      high <= '0;
    end else begin
      low  <= 24'(sample * $signed({1'b0, coeff[7:0]}));
      high <= 24'(sample * $signed(coeff[15:8]));
    end
  end

  // floor((high * 256 + low) / 256) = high + floor(low / 256)
  assign ring_in = mult_emit ? '0
                 : ring[0] + ACC_BITS'(high) + ACC_BITS'(low >>> PRODUCT_SHIFT);

  clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LENGTH; k++) begin
        ring[k] <= '0;
      end
    end else begin
      for (int k = 0; k < LENGTH - 1; k++) begin
        ring[k] <= ring[k+1];
      end
      ring[LENGTH-1] <= ring_in;
    end
  end

  // round and saturate the finished output
  assign rounded = ring[0] + ACC_BITS'(1 << (OUT_SHIFT - 1));

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (mult_emit | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_audio <= '0;
    end else begin
      if (rounded[ACC_BITS-1:OUT_SHIFT+15] == '0 || rounded[ACC_BITS-1:OUT_SHIFT+15] == '1) begin
        out_audio <= rounded[OUT_SHIFT+15:OUT_SHIFT];
      end else begin
        out_audio <= rounded[ACC_BITS-1] ? 16'sh8000 : 16'sh7fff;
      end
    end
  end

endmodule
