// ----------------------------------------------------------------------
// tuner_rx.sv  :  tuner serial port receiver
// ----------------------------------------------------------------------

module tuner_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fs,
  input  logic        sd,
  output logic [31:0] word,
  output logic        word_toggle
);

  logic        fs_in;
  logic        sd_in;
  logic        active;
  logic [4:0]  bit_count;
  logic [30:0] shift;
  logic        frame_load;
  logic        frame_clk;
  logic        frame_end;
  logic        word_clk;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_in <= 1'b0;
      sd_in <= 1'b0;
    end else begin
      fs_in <= fs;
      sd_in <= sd;
    end
  end

  // A frame sync restarts the frame at any bit, so a late sync loses the
  // frame in progress rather than shifting a misaligned word out.
  assign frame_load = fs_in | active;

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      bit_count <= 5'd0;
      shift     <= '0;
    end else begin
      active    <= fs_in | (bit_count != 5'd31);
      bit_count <= fs_in ? 5'd1 : bit_count + 5'd1;
      shift     <= {shift[29:0], sd_in};
    end
  end

  assign frame_end = active & ~fs_in & (bit_count == 5'd31);

  // held word and toggle
  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (frame_end),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= {shift, sd_in};
    end
  end

  // crossing toggle, on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_toggle <= 1'b0;
    end else if (frame_end) begin
      word_toggle <= ~word_toggle;
    end
  end

endmodule
