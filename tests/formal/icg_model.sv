// ----------------------------------------------------------------------
// icg_model.sv  :  behaviour of the kit's scan clock gate, for proofs
// ----------------------------------------------------------------------
// The kit's simulation model of sg13g2_slgcp_1 is built from primitives
// that the proof front end does not read. This is the cell's function: a
// latch, open while the clock is low, holds GATE or SCE, and the gated
// clock is the clock while the latch holds 1.

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
