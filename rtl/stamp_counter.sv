// ----------------------------------------------------------------------
// stamp_counter.sv  :  free-running core cycle counter
// ----------------------------------------------------------------------

module stamp_counter (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] stamp
);

  // counts every cycle, so it stays on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 32'd1;
    end
  end

endmodule
