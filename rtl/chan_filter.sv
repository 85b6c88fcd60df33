// ----------------------------------------------------------------------
// chan_filter.sv  :  128-tap decimating channel filter
// ----------------------------------------------------------------------

module chan_filter #(
  parameter logic [14:0] WINDOW_BASE = 15'h6000
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               ready,

  output logic               ram_en,
  output logic               ram_we,
  output logic [5:0]         ram_addr,
  output logic [63:0]        ram_wdata,
  output logic [63:0]        ram_wmask,
  input  logic [63:0]        ram_rdata,

  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [14:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata
);

  localparam int          ACC_BITS    = 34;
  localparam int          PROD_BITS   = 25;
  localparam int          OUT_SHIFT   = 17;
  localparam logic [1:0]  KIND_NONE   = 2'd0;
  localparam logic [1:0]  KIND_FIRST  = 2'd1;
  localparam logic [1:0]  KIND_SECOND = 2'd2;
  localparam logic [1:0]  KIND_HOST   = 2'd3;

  // ======================================================================
  // Input pairing and memory schedule
  // ======================================================================

  logic        accept;
  logic [1:0]  sample_phase;
  logic        pair_write;
  logic        low_clk;
  logic        low_load;
  logic [31:0] low_sample;
  logic [5:0]  write_addr;

  logic        host_hit;
  logic        host_pending;
  logic        host_issue;
  logic        clear_issue;

  logic        compute_request;
  logic        computing;
  logic        compute_start;
  logic        compute_issue;
  logic [5:0]  step;
  logic [5:0]  base;
  logic [5:0]  compute_addr;

  logic        write_issue;
  logic        write_pair;
  logic        write_host;
  logic        mask_high;
  logic        mask_low;

  logic [1:0]  kind_1;
  logic [1:0]  kind_2;
  logic [1:0]  kind_3;
  logic [4:0]  pair_1;
  logic [4:0]  pair_2;
  logic [4:0]  pair_3;

  assign accept     = in_valid & ready;
  assign pair_write = accept & sample_phase[0];
  assign low_load   = accept & ~sample_phase[0];

  // 2 bits: below the 8-bit gate minimum, keeps its enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_phase <= 2'd0;
    end else if (accept) begin
      sample_phase <= sample_phase + 2'd1;
    end
  end

  // older sample of a pair
  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sample <= '0;
    end else begin
      low_sample <= {in_i, in_q};
    end
  end

  // host window request
  assign host_hit = (reg_addr[14:7] == WINDOW_BASE[14:7]);

  // 1 bit: below the 8-bit gate minimum, keeps its enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else if (reg_req & host_hit) begin
      host_pending <= 1'b1;
    end else if (host_issue) begin
      host_pending <= 1'b0;
    end
  end

  // priority: sample pair write, host window, clear, filter read
  assign host_issue    = host_pending & ~pair_write;
  assign clear_issue   = ~ready & ~host_issue;
  assign compute_issue = computing & ~pair_write & ~host_issue;
  assign write_issue   = pair_write | (host_issue & reg_write) | clear_issue;

  // The clear walks the write pointer once round the memory, so the
  // pointer is back at word 0 when the filter becomes ready. The pointer
  // is 6 bits, below the 8-bit gate minimum, so it keeps its enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 6'd0;
      ready      <= 1'b0;
    end else begin
      if (pair_write | clear_issue) begin
        write_addr <= write_addr + 6'd1;
      end
      if (clear_issue & (write_addr == 6'd63)) begin
        ready <= 1'b1;
      end
    end
  end

  // filter pass over 32 word pairs
  assign compute_start = compute_request & ~computing;
  assign compute_addr  = base + {step[0], step[5:1] ^ {5{step[0]}}};

  // step and base are 6 bits each, below the 8-bit gate minimum

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_request <= 1'b0;
      computing       <= 1'b0;
      step            <= 6'd0;
      base            <= 6'd0;
    end else begin
      if (pair_write & sample_phase[1]) begin
        compute_request <= 1'b1;
      end else if (compute_start) begin
        compute_request <= 1'b0;
      end
      if (compute_start) begin
        computing <= 1'b1;
        base      <= write_addr;
        step      <= 6'd0;
      end else if (compute_issue) begin
        step <= step + 6'd1;
        if (step == 6'd63) begin
          computing <= 1'b0;
        end
      end
    end
  end

  // memory port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en     <= 1'b0;
      ram_we     <= 1'b0;
      ram_addr   <= 6'd0;
      mask_high  <= 1'b0;
      mask_low   <= 1'b0;
      write_pair <= 1'b0;
      write_host <= 1'b0;
    end else begin
      ram_en     <= pair_write | host_issue | clear_issue | compute_issue;
      ram_we     <= write_issue;
      write_pair <= pair_write;
      write_host <= host_issue & reg_write;
      mask_high <= pair_write | clear_issue | (host_issue & reg_addr[0]);
      mask_low  <= pair_write | clear_issue | (host_issue & ~reg_addr[0]);
      if (pair_write | clear_issue) begin
        ram_addr <= write_addr;
      end else if (host_issue) begin
        ram_addr <= reg_addr[6:1];
      end else begin
        ram_addr <= compute_addr;
      end
    end
  end

  assign ram_wmask = {{32{mask_high}}, {32{mask_low}}};

  // The write data is taken in the write cycle itself: the newer sample
  // is still held at the input and the host data until its acknowledge.
  // The clear writes zeros.
  always_comb begin
    if (write_pair) begin
      ram_wdata = {in_i, in_q, low_sample};
    end else if (write_host) begin
      ram_wdata = {reg_wdata, reg_wdata};
    end else begin
      ram_wdata = '0;
    end
  end

  // read tags, aligned with the registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_1 <= KIND_NONE;
      kind_2 <= KIND_NONE;
      kind_3 <= KIND_NONE;
      pair_1 <= 5'd0;
      pair_2 <= 5'd0;
      pair_3 <= 5'd0;
    end else begin
      if (host_issue & ~reg_write) begin
        kind_1 <= KIND_HOST;
      end else if (compute_issue) begin
        kind_1 <= step[0] ? KIND_SECOND : KIND_FIRST;
      end else begin
        kind_1 <= KIND_NONE;
      end
      pair_1 <= step[5:1];
      kind_2 <= kind_1;
      pair_2 <= pair_1;
      kind_3 <= kind_2;
      pair_3 <= pair_2;
    end
  end

  // host response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= (reg_req & ~host_hit) | (host_issue & reg_write) | (kind_3 == KIND_HOST);
      if (kind_3 == KIND_HOST) begin
        reg_rdata <= reg_addr[0] ? ram_rdata[63:32] : ram_rdata[31:0];
      end else begin
        reg_rdata <= '0;
      end
    end
  end

  // ======================================================================
  // Multiply-accumulate datapath
  // ======================================================================

  logic                        first_clk;
  logic                        pre_clk;
  logic                        mult_clk;
  logic                        acc_clk;
  logic                        out_clk;
  logic                        first_load;
  logic                        pre_load;
  logic [63:0]                 first_word;

  logic signed [16:0]          pre_even_i;
  logic signed [16:0]          pre_even_q;
  logic signed [16:0]          pre_odd_i;
  logic signed [16:0]          pre_odd_q;
  logic signed [15:0]          even_tap;
  logic signed [15:0]          odd_tap;
  logic signed [15:0]          tap_even;
  logic signed [15:0]          tap_odd;
  logic                        pre_valid_even;
  logic                        pre_valid_odd;
  logic                        pre_first;
  logic                        pre_last;

  logic                        mult_enable;
  logic signed [16:0]          operand_i;
  logic signed [16:0]          operand_q;
  logic signed [15:0]          operand_tap;
  logic signed [PROD_BITS-1:0] low_i;
  logic signed [PROD_BITS-1:0] high_i;
  logic signed [PROD_BITS-1:0] low_q;
  logic signed [PROD_BITS-1:0] high_q;
  logic                        mult_valid;
  logic                        mult_first;
  logic                        mult_last;

  logic signed [ACC_BITS-1:0]  acc_i;
  logic signed [ACC_BITS-1:0]  acc_q;
  logic signed [ACC_BITS-1:0]  acc_start_i;
  logic signed [ACC_BITS-1:0]  acc_start_q;
  logic                        acc_done;

  // Each stage has its own gate, opened by its valid. Every gate is also
  // open in reset, so that its registers reset when a reset is held from
  // power-up and no reset edge is seen.
  assign first_load  = (kind_3 == KIND_FIRST);
  assign pre_load    = (kind_3 == KIND_SECOND);
  assign mult_enable = pre_valid_even | pre_valid_odd;

  // word j of the pair
  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
    end else begin
      first_word <= ram_rdata;
    end
  end

  // Word j holds samples 2j (low half) and 2j+1, word 63-j holds samples
  // 126-2j and 127-2j, counted from the oldest.
  chan_filter_coeffs u_coeffs (
    .pair     (pair_3),
    .even_tap (even_tap),
    .odd_tap  (odd_tap)
  );

  // pre-added pair, taps and pass flags
  clock_gate u_pre_gate (
    .clk       (clk),
    .enable    (pre_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pre_clk)
  );

  always_ff @(posedge pre_clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_even_i <= '0;
      pre_even_q <= '0;
      pre_odd_i  <= '0;
      pre_odd_q  <= '0;
      tap_even   <= '0;
      tap_odd    <= '0;
      pre_first  <= 1'b0;
      pre_last   <= 1'b0;
    end else begin
      pre_even_i <= 17'($signed(first_word[31:16])) + 17'($signed(ram_rdata[63:48]));
      pre_even_q <= 17'($signed(first_word[15:0]))  + 17'($signed(ram_rdata[47:32]));
      pre_odd_i  <= 17'($signed(first_word[63:48])) + 17'($signed(ram_rdata[31:16]));
      pre_odd_q  <= 17'($signed(first_word[47:32])) + 17'($signed(ram_rdata[15:0]));
      tap_even   <= even_tap;
      tap_odd    <= odd_tap;
      pre_first  <= (pair_3 == 5'd0);
      pre_last   <= (pair_3 == 5'd31);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid_even <= 1'b0;
      pre_valid_odd  <= 1'b0;
    end else begin
      pre_valid_even <= pre_load;
      pre_valid_odd  <= pre_valid_even;
    end
  end

  // partial products, tap split into signed high and unsigned low byte
  assign operand_i   = pre_valid_odd ? pre_odd_i : pre_even_i;
  assign operand_q   = pre_valid_odd ? pre_odd_q : pre_even_q;
  assign operand_tap = pre_valid_odd ? tap_odd : tap_even;

  clock_gate u_mult_gate (
    .clk       (clk),
    .enable    (mult_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (mult_clk)
  );

  always_ff @(posedge mult_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_i  <= '0;
      high_i <= '0;
      low_q  <= '0;
      high_q <= '0;
    end else begin
      low_i  <= PROD_BITS'(operand_i * $signed({1'b0, operand_tap[7:0]}));
      high_i <= PROD_BITS'(operand_i * $signed(operand_tap[15:8]));
      low_q  <= PROD_BITS'(operand_q * $signed({1'b0, operand_tap[7:0]}));
      high_q <= PROD_BITS'(operand_q * $signed(operand_tap[15:8]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
      mult_first <= 1'b0;
      mult_last  <= 1'b0;
    end else begin
      mult_valid <= mult_enable;
      mult_first <= pre_valid_even & pre_first;
      mult_last  <= pre_valid_odd & pre_last;
    end
  end

  // accumulate, the first product of a pass starts from the rounding half
  assign acc_start_i = mult_first ? ACC_BITS'(1 << (OUT_SHIFT - 1)) : acc_i;
  assign acc_start_q = mult_first ? ACC_BITS'(1 << (OUT_SHIFT - 1)) : acc_q;

  clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (mult_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= acc_start_i + (ACC_BITS'(high_i) <<< 8) + ACC_BITS'(low_i);
      acc_q <= acc_start_q + (ACC_BITS'(high_q) <<< 8) + ACC_BITS'(low_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      acc_done  <= mult_last;
      out_valid <= acc_done;
    end
  end

  // round and saturate
  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (acc_done | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      if (acc_i[ACC_BITS-1] != acc_i[ACC_BITS-2]) begin
        out_i <= acc_i[ACC_BITS-1] ? 16'sh8000 : 16'sh7fff;
      end else begin
        out_i <= acc_i[OUT_SHIFT+15:OUT_SHIFT];
      end
      if (acc_q[ACC_BITS-1] != acc_q[ACC_BITS-2]) begin
        out_q <= acc_q[ACC_BITS-1] ? 16'sh8000 : 16'sh7fff;
      end else begin
        out_q <= acc_q[OUT_SHIFT+15:OUT_SHIFT];
      end
    end
  end

endmodule
