// ----------------------------------------------------------------------
// station_table.sv  :  station table access and arbitration
// ----------------------------------------------------------------------

module station_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        ready,

  input  logic        tw_req,
  input  logic [7:0]  tw_channel,
  input  logic [63:0] tw_record,
  output logic        tw_ack,

  input  logic        sr_req,
  input  logic [7:0]  sr_channel,
  output logic        sr_ack,
  output logic [63:0] sr_record,

  output logic        table_changed,
  output logic        refused,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [14:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        ram_en,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  output logic [63:0] ram_wmask,
  input  logic [63:0] ram_rdata
);

  // ----------------------------------------------------------------------
  // Arbitration: clear, then host, then sequencer write, then sorter read
  // ----------------------------------------------------------------------

  logic       clearing;
  logic [7:0] clear_addr;
  logic       host_take;
  logic       host_refuse;
  logic       write_take;
  logic       read_take;
  logic       sorter_busy;

  logic       sorter_read_1;
  logic       sorter_read_2;
  logic       host_read_1;
  logic       host_read_2;
  logic       host_read_3;
  logic       half_1;
  logic       half_2;
  logic       half_3;
  logic       mask_low;
  logic       mask_high;
  logic       data_load;

  logic       clear_clk;
  logic       data_clk;
  logic       read_clk;

  assign clearing    = ~ready;
  assign host_take   = reg_req & ready;
  assign host_refuse = reg_req & clearing;
  assign write_take  = tw_req & ~tw_ack & ready & ~reg_req;
  assign sorter_busy = sorter_read_1 | sorter_read_2 | sr_ack;
  assign read_take   = sr_req & ~sorter_busy & ready & ~reg_req & ~write_take;

  // clear after reset
  clock_gate u_clear_gate (
    .clk       (clk),
    .enable    (clearing),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= 8'd0;
      ready      <= 1'b0;
    end else begin
      clear_addr <= clear_addr + 8'd1;
      ready      <= (clear_addr == 8'd255);
    end
  end

  // ----------------------------------------------------------------------
  // SRAM request registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en    <= 1'b0;
      ram_we    <= 1'b0;
      ram_addr  <= 8'd0;
      mask_low  <= 1'b0;
      mask_high <= 1'b0;
    end else begin
      ram_en <= clearing | host_take | write_take | read_take;
      ram_we <= clearing | (host_take & reg_write) | write_take;

      if (clearing) begin
        ram_addr <= clear_addr;
      end else if (host_take) begin
        ram_addr <= reg_addr[8:1];
      end else if (write_take) begin
        ram_addr <= tw_channel;
      end else begin
        ram_addr <= sr_channel;
      end

      mask_low  <= ~(host_take & reg_addr[0]);
      mask_high <= ~(host_take & ~reg_addr[0]);
    end
  end

  // write data, loaded only for writes and zero while clearing
  assign data_load = clearing | (host_take & reg_write) | write_take;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (clearing) begin
      ram_wdata <= 64'd0;
    end else if (host_take & reg_write) begin
      ram_wdata <= {reg_wdata, reg_wdata};
    end else begin
      ram_wdata <= tw_record;
    end
  end

  assign ram_wmask = {{32{mask_high}}, {32{mask_low}}};

  // ----------------------------------------------------------------------
  // Acknowledges and read return
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_ack        <= 1'b0;
      sorter_read_1 <= 1'b0;
      sorter_read_2 <= 1'b0;
      sr_ack        <= 1'b0;
      host_read_1   <= 1'b0;
      host_read_2   <= 1'b0;
      host_read_3   <= 1'b0;
      half_1        <= 1'b0;
      half_2        <= 1'b0;
      half_3        <= 1'b0;
      table_changed <= 1'b0;
      refused       <= 1'b0;
    end else begin
      tw_ack        <= write_take;
      sorter_read_1 <= read_take;
      sorter_read_2 <= sorter_read_1;
      sr_ack        <= sorter_read_2;
      host_read_1   <= host_take & ~reg_write;
      host_read_2   <= host_read_1;
      host_read_3   <= host_read_2;
      half_1        <= reg_addr[0];
      half_2        <= half_1;
      half_3        <= half_2;
      table_changed <= (host_take & reg_write) | write_take;
      refused       <= host_refuse;
    end
  end

  assign sr_record = ram_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= (host_take & reg_write) | host_refuse | host_read_3;
    end
  end

  // Read data is nonzero only in the cycle after host_read_3, which always
  // raises reg_ack, so the gate also opens on reg_ack to return it to zero.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (host_read_3 | reg_ack),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (host_read_3) begin
      reg_rdata <= half_3 ? ram_rdata[63:32] : ram_rdata[31:0];
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
