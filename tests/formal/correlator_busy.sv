// ----------------------------------------------------------------------
// correlator_busy.sv  :  busy is set in every sequencer state but idle
// ----------------------------------------------------------------------
// Bound into the correlator for a proof by induction. From the first
// reset on, a sequencer state other than CALC_IDLE (encoding 0) comes
// with busy set. The surviving mutant of the start match makes busy's
// next value busy | start in every state but CALC_CHECK; with this
// property both next values agree in every reachable state.

module correlator_busy (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] calc_state,
  input logic       busy
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | ~rst_n;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
    if (rst_n) begin
      assert ((calc_state == 5'd0) || busy);
    end
  end

endmodule

bind correlator correlator_busy u_busy_proof (
  .clk        (clk),
  .rst_n      (rst_n),
  .calc_state (calc_state),
  .busy       (busy)
);
