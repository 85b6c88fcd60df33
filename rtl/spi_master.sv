// ----------------------------------------------------------------------
// spi_master.sv  :  control SPI to the tuners
// ----------------------------------------------------------------------

module spi_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        spi_phase0,

  input  logic        spi_clk,
  input  logic        spi_rst_n,

  input  logic        command_start,
  input  logic [23:0] command_word,
  output logic        command_done,
  output logic [15:0] command_status,

  output logic        spi_mosi,
  output logic        spi_cs_n,
  input  logic        spi_miso,
  output logic        spi_sck_enable
);

  // ----------------------------------------------------------------------
  // core side, one step per spi_clk period
  // ----------------------------------------------------------------------

  // Step k runs in the spi_phase0 cycle and loads the values that the
  // falling edge three core cycles later puts on the pins: k = 0..23 send
  // bits 23..0 with chip select active, k = 24 releases chip select, and
  // k = 25 ends the command. MISO sampled on the rising edge at the end
  // of step k's cycle is taken one core cycle later (spi_phase1).
  logic        pending;
  logic        active;
  logic [4:0]  step;
  logic [23:0] shift;
  logic        select_next;
  logic        mosi_next;
  logic        spi_phase1;
  logic        miso_sampled;
  logic        command_load;
  logic        shift_out;
  logic        status_shift;
  logic        shift_clk;
  logic        status_clk;

  assign command_load = command_start && !pending && !active;
  assign shift_out    = spi_phase0 && (pending || (active && (step != 5'd24) && (step != 5'd25)));
  assign status_shift = spi_phase1 && active && (step >= 5'd10) && (step <= 5'd25);

  // control, 5 bits and less: below the 8-bit gate minimum, keeps its enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      active       <= 1'b0;
      step         <= '0;
      select_next  <= 1'b0;
      mosi_next    <= 1'b0;
      command_done <= 1'b0;
      spi_phase1   <= 1'b0;
    end else begin
      command_done <= 1'b0;
      spi_phase1   <= spi_phase0;

      if (command_load) begin
        pending <= 1'b1;
      end

      if (spi_phase0 && pending) begin
        pending     <= 1'b0;
        active      <= 1'b1;
        step        <= 5'd1;
        select_next <= 1'b1;
        mosi_next   <= shift[23];
      end else if (spi_phase0 && active) begin
        step <= step + 5'd1;
        if (step == 5'd24) begin
          select_next <= 1'b0;
          mosi_next   <= 1'b0;
        end else if (step == 5'd25) begin
          active       <= 1'b0;
          step         <= '0;
          command_done <= 1'b1;
        end else begin
          mosi_next <= shift[23];
        end
      end
    end
  end

  // command shift register
  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (command_load | shift_out),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (command_load) begin
      shift <= command_word;
    end else begin
      shift <= {shift[22:0], 1'b0};
    end
  end

  // status bits arrive on the rising edges of steps 9 to 24
  clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_shift),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_status <= '0;
    end else begin
      command_status <= {command_status[14:0], miso_sampled};
    end
  end

  // ----------------------------------------------------------------------
  // boundary registers on spi_clk
  // ----------------------------------------------------------------------

  // single bits at the pins: below the 8-bit gate minimum, on the free spi_clk
  logic select_out;
  logic mosi_out;

  always_ff @(negedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      select_out <= 1'b0;
      mosi_out   <= 1'b0;
    end else begin
      select_out <= select_next;
      mosi_out   <= mosi_next;
    end
  end

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      miso_sampled <= 1'b0;
    end else begin
      miso_sampled <= spi_miso;
    end
  end

  // select_out changes on the falling edge, so a clock gate on spi_clk
  // enabled by it passes exactly the 24 rising edges of a command
  assign spi_cs_n       = ~select_out;
  assign spi_mosi       = mosi_out;
  assign spi_sck_enable = select_out;

endmodule
