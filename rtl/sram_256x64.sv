// ----------------------------------------------------------------------
// sram_256x64.sv  :  station table memory, 256 x 64
// ----------------------------------------------------------------------

module sram_256x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          en,
  input  logic          we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;
  logic        macro_clk;
  logic        read_done;
  logic        rdata_clk;

  // macro clock
  clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (en),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // BIST port unused, A_DLY tied high as the datasheet asks
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (en),
    .A_WEN       (en & we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // The read-data register is clocked through its own gate, opened in the
  // cycle after a read, and never by the macro clock, because an isolated
  // read gives the macro no second edge that could load the register.
  always_ff @(posedge clk) begin
    read_done <= en & ~we;
  end

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  // read data register, no logic ahead of it
  always_ff @(posedge rdata_clk) begin
    rdata <= macro_dout;
  end

endmodule
