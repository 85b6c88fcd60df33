// ----------------------------------------------------------------------
// output_fifo.sv  :  MPX sample FIFO, core clock to mpx_clk
// ----------------------------------------------------------------------

module output_fifo (
  input  logic        scan_en,

  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [32:0] wr_data,
  output logic [3:0]  wr_level,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic [32:0] rd_data,
  output logic [3:0]  rd_level
);

  // Packed, because each entry has a gate of its own and an array of
  // entries on several clocks is no memory that synthesis can map.
  logic [7:0][32:0] entries;
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_gray_sync;
  logic [3:0]  wr_gray_sync;
  logic [3:0]  rd_bin_sync;
  logic [3:0]  wr_bin_sync;
  logic        wr_accept;
  logic        rd_accept;
  logic [3:0]  wr_bin_next;
  logic [3:0]  rd_bin_next;

  // ----------------------------------------------------------------------
  // Write side, core clock
  // ----------------------------------------------------------------------

  assign rd_bin_sync = {rd_gray_sync[3],
                        ^rd_gray_sync[3:2],
                        ^rd_gray_sync[3:1],
                        ^rd_gray_sync[3:0]};
  assign wr_level    = wr_bin - rd_bin_sync;
  assign wr_accept   = wr_en & ~wr_level[3];
  assign wr_bin_next = wr_bin + 4'd1;

  // 4-bit pointers: below the 8-bit gate minimum, and the Gray copy is
  // a crossing source that stays on the free clock
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_accept) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // one gate per entry; storage needs no reset, an entry is read only after
  // it was written
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (wr_clk),
      .enable    (wr_accept & (wr_bin[2:0] == 3'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[entry] <= wr_data;
    end
  end

  // ----------------------------------------------------------------------
  // Read side, mpx_clk
  // ----------------------------------------------------------------------

  assign wr_bin_sync = {wr_gray_sync[3],
                        ^wr_gray_sync[3:2],
                        ^wr_gray_sync[3:1],
                        ^wr_gray_sync[3:0]};
  assign rd_level    = wr_bin_sync - rd_bin;
  assign rd_accept   = rd_en & (rd_level != 4'd0);
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_data     = entries[rd_bin[2:0]];

  // same split as the write pointers
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_accept) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // ----------------------------------------------------------------------
  // Pointer synchronisers
  // ----------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
    sync_2ff u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_sync[bit_index])
    );

    sync_2ff u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_sync[bit_index])
    );
  end

endmodule
