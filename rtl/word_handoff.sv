// ----------------------------------------------------------------------
// word_handoff.sv  :  core side of the tuner word handoff
// ----------------------------------------------------------------------

module word_handoff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        src_in_reset,
  input  logic        toggle_in,
  input  logic [31:0] word_in,
  output logic        valid,
  output logic [31:0] word
);

  logic       toggle_sync;
  logic       toggle_seen;
  logic [1:0] settle;
  logic       armed;
  logic       take;
  logic       word_clk;

  sync_2ff u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle_in),
    .q     (toggle_sync)
  );

  // The synchroniser output is only trusted three cycles after either
  // reset ends. Until then the last-seen toggle just follows it, so a
  // toggle flipped by a reset on either side never becomes a word. The
  // counter is 2 bits, below the 8-bit gate minimum, so it keeps its enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (src_in_reset) begin
      settle <= 2'd0;
    end else if (!armed) begin
      settle <= settle + 2'd1;
    end
  end

  assign armed = (settle == 2'd3);
  assign take  = armed & (toggle_sync != toggle_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      valid       <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      valid       <= take;
    end
  end

  // word capture
  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= word_in;
    end
  end

endmodule
