// ----------------------------------------------------------------------
// host_ring.sv  :  host ring shift register and frame handoff
// ----------------------------------------------------------------------

module host_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ring_cs_n,
  input  logic        ring_sdi,
  output logic        ring_sdo,

  output logic [47:0] cmd_frame,
  output logic        cmd_toggle,
  output logic        error_toggle,

  input  logic [47:0] resp_frame,
  input  logic        resp_toggle
);

  logic [47:0] shift;
  logic        in_frame;
  logic        cs_was_high;
  logic [5:0]  bit_count;
  logic        whole;
  logic        outstanding;
  logic        resp_sync;
  logic        resp_seen;
  logic [1:0]  startup;
  logic        started;
  logic        frame_ok;
  logic        resp_new;
  logic        shift_in;
  logic        frame_end;
  logic        shift_clk;

  // ----------------------------------------------------------------------
  // Response toggle synchroniser
  // ----------------------------------------------------------------------

  sync_2ff u_resp_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (resp_toggle),
    .q     (resp_sync)
  );

  // The last-seen response toggle follows the synchroniser for three cycles
  // after reset, so that a reset on either side never looks like a response.
  assign started  = (startup == 2'd3);
  assign resp_new = started & (resp_sync != resp_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= 2'd0;
    end else if (!started) begin
      startup <= startup + 2'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Frame shift and decode
  // ----------------------------------------------------------------------

  // a frame is accepted when its length is a whole number of 48-bit words;
  // in a chain of devices this device keeps the last 48 bits
  assign frame_ok = whole & (bit_count == 6'd0);

  assign shift_in  = ~ring_cs_n & (in_frame | cs_was_high);
  assign frame_end = ring_cs_n & in_frame;

  // Frame state and toggles keep their enables on the free clock, because the
  // banks are under 8 bits and the toggles are crossing sources.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      cs_was_high  <= 1'b0;
      bit_count    <= 6'd0;
      whole        <= 1'b0;
      outstanding  <= 1'b0;
      resp_seen    <= 1'b0;
      cmd_toggle   <= 1'b0;
      error_toggle <= 1'b0;
    end else begin
      cs_was_high <= ring_cs_n;

      if (!started) begin
        resp_seen <= resp_sync;
      end

      if (shift_in) begin
        in_frame <= 1'b1;
        if (!in_frame) begin
          bit_count <= 6'd1;
          whole     <= 1'b0;
        end else if (bit_count == 6'd47) begin
          bit_count <= 6'd0;
          whole     <= 1'b1;
        end else begin
          bit_count <= bit_count + 6'd1;
        end
      end else if (frame_end) begin
        in_frame <= 1'b0;
        if (frame_ok & ~outstanding) begin
          cmd_toggle  <= ~cmd_toggle;
          outstanding <= 1'b1;
        end else begin
          error_toggle <= ~error_toggle;
        end
      end else if (ring_cs_n & resp_new) begin
        resp_seen   <= resp_sync;
        outstanding <= 1'b0;
      end
    end
  end

  // shift register: ring data in, cleared at the frame end, response loaded
  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift_in | frame_end | (ring_cs_n & resp_new)),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 48'd0;
    end else if (shift_in) begin
      shift <= {shift[46:0], ring_sdi};
    end else if (frame_end) begin
      shift <= 48'd0;
    end else begin
      shift <= resp_frame;
    end
  end

  // held command frame, a crossing source: stays on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_frame <= 48'd0;
    end else if (ring_cs_n & in_frame & frame_ok & ~outstanding) begin
      cmd_frame <= shift;
    end
  end

  assign ring_sdo = shift[47];

endmodule
