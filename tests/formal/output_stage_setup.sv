// ----------------------------------------------------------------------
// output_stage_setup.sv  :  the switch setup's accept and its neighbours
// ----------------------------------------------------------------------
// Bound into the output stage for a proof by induction, in the
// functional mode (scan_en low). A setup is accepted in the step
// ST_WRITE (15) with the switch in SW_SETUP (1) and setup_ok set. The
// surviving mutant of the step match accepts in ST_OPS (14) instead.
// The properties below hold from the first reset on:
//   1. a cycle in ST_OPS with the setup pending is followed by ST_OPS or
//      ST_WRITE with the setup still pending;
//   2. a cycle in ST_WRITE with the setup pending follows such an ST_OPS
//      cycle;
//   3. in such an ST_OPS cycle no delay-line word is written, no record
//      starts and no count loads, so that nothing reads or advances the
//      write pointer and the recorded count.
// With them the mutant clears the write pointer and the recorded count one
// or more cycles early, in cycles that neither reads, and both designs
// hold zero in both after the ST_WRITE cycle.

module output_stage_setup (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic [3:0] step,
  input logic [2:0] sstate,
  input logic       setup_ok,
  input logic       line_written,
  input logic       record_start,
  input logic       count_load
);

  logic reset_seen = 1'b0;
  logic ops_setup;
  logic ops_setup_q;
  logic write_setup;

  assign ops_setup   = (step == 4'd14) && (sstate == 3'd1) && setup_ok;
  assign write_setup = (step == 4'd15) && (sstate == 3'd1) && setup_ok;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | ~rst_n;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ops_setup_q <= 1'b0;
    end else begin
      ops_setup_q <= ops_setup;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
    assume (!scan_en);
    if (rst_n) begin
      if (ops_setup_q) begin
        assert (ops_setup || write_setup);
      end
      if (write_setup) begin
        assert (ops_setup_q);
      end
      if (ops_setup) begin
        assert (!line_written && !record_start && !count_load);
      end
    end
  end

endmodule

bind output_stage output_stage_setup u_setup_proof (.*);
