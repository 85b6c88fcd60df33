// ----------------------------------------------------------------------
// history.sv  :  audio history buffer in a 512x32 SRAM
// ----------------------------------------------------------------------

module history #(
  parameter logic [14:0] WINDOW_BASE = 15'h4000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        ready,

  // audio capture
  input  logic        in_valid,
  input  logic [15:0] in_sample,
  input  logic [31:0] stamp,
  input  logic        clear_fill,
  input  logic        freeze,
  output logic [10:0] fill_count,
  output logic        fill_full,
  output logic [9:0]  oldest,
  output logic [31:0] newest_stamp,

  // correlator read port
  input  logic        cr_req,
  input  logic [8:0]  cr_addr,
  output logic [31:0] cr_rdata,

  // delay line for the output stage
  input  logic        dl_borrow,
  input  logic        dl_req,
  input  logic        dl_write,
  input  logic [9:0]  dl_addr,
  input  logic [15:0] dl_wdata,
  output logic        dl_ack,
  output logic [15:0] dl_rdata,

  // register bus, memory window
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [14:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        window_refused,

  // SRAM wrapper
  output logic        ram_en,
  output logic        ram_we,
  output logic [8:0]  ram_addr,
  output logic [31:0] ram_wdata,
  output logic [31:0] ram_wmask,
  input  logic [31:0] ram_rdata
);

  logic [8:0]  clear_address;
  logic        window_pending;
  logic        delay_busy;
  logic        borrow_seen;
  logic        borrow_end;
  logic [9:0]  write_index;

  logic        correlator_grant;
  logic        capture;
  logic        window_grant;
  logic        window_write_blocked;
  logic        window_write;
  logic        window_read;
  logic        delay_grant;
  logic        clear_grant;
  logic        request_load;
  logic        data_load;
  logic        fill_clear;

  logic        request_clk;
  logic        data_clk;
  logic        clear_clk;
  logic        capture_clk;
  logic        fill_clk;

  logic [2:0]  window_read_pipe;
  logic [2:0]  delay_read_pipe;
  logic [2:0]  delay_high_pipe;
  logic        window_write_ack;
  logic        window_refused_ack;
  logic        delay_write_ack;

  // ----------------------------------------------------------------------
  // Port arbitration
  // ----------------------------------------------------------------------

  // Order: correlator, capture, host window, delay line, clearing. A host
  // write is refused while frozen, borrowed or clearing, since it would
  // change data in use; it then takes no SRAM cycle.

  assign correlator_grant     = cr_req & freeze;
  assign capture              = in_valid & ready & ~freeze & ~dl_borrow;
  assign window_grant         = window_pending & ~correlator_grant & ~capture;
  assign window_write_blocked = freeze | dl_borrow | ~ready;
  assign window_write         = window_grant & reg_write & ~window_write_blocked;
  assign window_read          = window_grant & ~reg_write;
  assign delay_grant          = dl_borrow & dl_req & ~delay_busy & ~window_grant & ~correlator_grant;
  assign clear_grant          = ~ready & ~(correlator_grant | window_grant | delay_grant);

  assign request_load = correlator_grant | capture | window_grant | delay_grant | clear_grant;
  assign data_load    = capture | window_grant | delay_grant | clear_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en <= 1'b0;
    end else begin
      ram_en <= correlator_grant | capture | window_write | window_read | delay_grant | clear_grant;
    end
  end

  // request address
  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_we   <= 1'b0;
      ram_addr <= '0;
    end else if (correlator_grant) begin
      ram_we   <= 1'b0;
      ram_addr <= cr_addr;
    end else if (capture) begin
      ram_we   <= 1'b1;
      ram_addr <= write_index[9:1];
    end else if (window_grant) begin
      ram_we   <= reg_write;
      ram_addr <= reg_addr[8:0];
    end else if (delay_grant) begin
      ram_we   <= dl_write;
      ram_addr <= dl_addr[9:1];
    end else begin
      ram_we   <= 1'b1;
      ram_addr <= clear_address;
    end
  end

  // write data and mask, kept through correlator reads
  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wdata <= '0;
      ram_wmask <= '0;
    end else if (capture) begin
      ram_wdata <= {in_sample, in_sample};
      ram_wmask <= write_index[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
    end else if (window_grant) begin
      ram_wdata <= reg_wdata;
      ram_wmask <= 32'hFFFF_FFFF;
    end else if (delay_grant) begin
      ram_wdata <= {dl_wdata, dl_wdata};
      ram_wmask <= dl_addr[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
    end else begin
      ram_wdata <= '0;
      ram_wmask <= 32'hFFFF_FFFF;
    end
  end

  // ----------------------------------------------------------------------
  // Clearing after reset
  // ----------------------------------------------------------------------

  clock_gate u_clear_gate (
    .clk       (clk),
    .enable    (clear_grant),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
      ready         <= 1'b0;
    end else begin
      clear_address <= clear_address + 9'd1;
      ready         <= (clear_address == 9'd511);
    end
  end

  // ----------------------------------------------------------------------
  // Capture and fill counter
  // ----------------------------------------------------------------------

  assign borrow_end = borrow_seen & ~dl_borrow;
  assign oldest     = write_index;
  assign fill_full  = fill_count[10];

  assign fill_clear = clear_fill | window_write | borrow_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      borrow_seen <= 1'b0;
    end else begin
      borrow_seen <= dl_borrow;
    end
  end

  // write index and newest stamp
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index  <= '0;
      newest_stamp <= '0;
    end else begin
      write_index  <= write_index + 10'd1;
      newest_stamp <= stamp;
    end
  end

  // fill counter
  clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_clear | (capture & ~fill_full)),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (fill_clear) begin
      fill_count <= '0;
    end else begin
      fill_count <= fill_count + 11'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Window and delay-line responses
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending     <= 1'b0;
      delay_busy         <= 1'b0;
      window_read_pipe   <= '0;
      delay_read_pipe    <= '0;
      delay_high_pipe    <= '0;
      window_write_ack   <= 1'b0;
      window_refused_ack <= 1'b0;
      delay_write_ack    <= 1'b0;
    end else begin
      // 1 bit each: below the 8-bit gate minimum, keep their enables
      if (reg_req) begin
        window_pending <= 1'b1;
      end else if (window_grant) begin
        window_pending <= 1'b0;
      end

      if (delay_grant) begin
        delay_busy <= 1'b1;
      end else if (dl_ack) begin
        delay_busy <= 1'b0;
      end

      window_read_pipe   <= {window_read_pipe[1:0], window_read};
      delay_read_pipe    <= {delay_read_pipe[1:0], delay_grant & ~dl_write};
      delay_high_pipe    <= {delay_high_pipe[1:0], dl_addr[0]};
      window_write_ack   <= window_grant & reg_write;
      window_refused_ack <= window_grant & reg_write & window_write_blocked;
      delay_write_ack    <= delay_grant & dl_write;
    end
  end

  assign reg_ack        = window_read_pipe[2] | window_write_ack;
  assign reg_rdata      = window_read_pipe[2] ? ram_rdata : 32'd0;
  assign window_refused = window_refused_ack;
  assign dl_ack         = delay_read_pipe[2] | delay_write_ack;
  assign dl_rdata       = delay_high_pipe[2] ? ram_rdata[31:16] : ram_rdata[15:0];
  assign cr_rdata       = ram_rdata;

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // The register bus, the freeze and the borrow are defined only once the
  // first reset has acted, so the checks wait for it. A random or all-ones
  // start would otherwise trip them before reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (reg_req) begin
        assert (reg_addr[14:9] == WINDOW_BASE[14:9]);
      end
      assert (!(freeze & dl_borrow));
    end
  end

endmodule
