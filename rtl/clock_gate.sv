// ----------------------------------------------------------------------
// clock_gate.sv  :  integrated clock gate with scan enable
// ----------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

`ifdef CLOCK_GATE_MODEL

  // The kit cell's function as a latch and an AND. Only the bench sets
  // CLOCK_GATE_MODEL, because this simulates faster than the cell's model.
  // Every other reader takes the cell, and make check-clock-gate proves
  // the two equal.
  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | scan_en;
    end
  end

  assign gated_clk = clk & enable_latch;

`else

  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

`endif

endmodule
