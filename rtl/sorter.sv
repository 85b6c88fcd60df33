// ----------------------------------------------------------------------
// sorter.sv  :  station ranking into two rank lists
// ----------------------------------------------------------------------

module sorter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        ready,

  input  logic        table_changed,
  input  logic        table_refused,
  output logic        sr_req,
  output logic [7:0]  sr_channel,
  input  logic        sr_ack,
  input  logic [63:0] sr_record,

  output logic        evt_swap,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [14:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        rank0_en,
  output logic        rank0_we,
  output logic [7:0]  rank0_addr,
  output logic [15:0] rank0_wdata,
  output logic [15:0] rank0_wmask,
  input  logic [15:0] rank0_rdata,

  output logic        rank1_en,
  output logic        rank1_we,
  output logic [7:0]  rank1_addr,
  output logic [15:0] rank1_wdata,
  output logic [15:0] rank1_wmask,
  input  logic [15:0] rank1_rdata
);

  localparam logic [9:0] PI_BONUS = 10'd64;

  typedef enum logic [1:0] {
    IDLE,
    SORT,
    SWAP
  } state_t;

  state_t      state;
  logic        front;
  logic        pending;
  logic        hold;
  logic        refused;
  logic [15:0] swap_count;

  // front list: u_rank1_ram after an odd number of swaps
  assign front = swap_count[0];

  logic [7:0]  clear_addr;
  logic        clearing;

  logic        fetch_clk;
  logic        sum_clk;
  logic        key_clk;
  logic        index_clk;
  logic        step_clk;
  logic        carry_clk;
  logic        swap_clk;
  logic        clear_clk;
  logic        write_clk;
  logic        read_clk;

  // ----------------------------------------------------------------------
  // Host access decode
  // ----------------------------------------------------------------------

  logic window;
  logic window_read;
  logic host_read_1;
  logic host_read_2;
  logic host_read_3;
  logic host_reading;
  logic status_clear;
  logic sort_command;
  logic sort_start;

  assign window       = reg_req & reg_addr[13];
  assign window_read  = window & ~reg_write & ready;
  assign host_reading = host_read_1 | host_read_2 | host_read_3;
  assign status_clear = reg_req & reg_write & ~reg_addr[13] & (reg_addr[7:0] == 8'h00) & reg_wdata[4];
  assign sort_command = reg_req & reg_write & ~reg_addr[13] & (reg_addr[7:0] == 8'h02) & reg_wdata[0];
  assign sort_start   = (state == IDLE) & pending & ~hold & ready;

  // ----------------------------------------------------------------------
  // Record fetch and score
  // ----------------------------------------------------------------------

  logic [8:0]  fetch_count;
  logic        sum_valid;
  logic [9:0]  sum;
  logic        sum_measured;
  logic [7:0]  sum_channel;
  logic        next_valid;
  logic [15:0] next_key;
  logic        pass_start;
  logic [9:0]  record_sum;
  logic [7:0]  clamped;

  always_comb begin
    record_sum = {2'b00, sr_record[7:0]};
    record_sum = record_sum - {3'b000, sr_record[15:9]};
    record_sum = record_sum - {3'b000, sr_record[23:17]};
    if (sr_record[40]) begin
      record_sum = record_sum + PI_BONUS;
    end
  end

  always_comb begin
    if (!sum_measured) begin
      clamped = 8'd0;
    end else if (sum[9]) begin
      clamped = 8'd1;
    end else if (sum[8]) begin
      clamped = 8'd255;
    end else if (sum[7:0] == 8'd0) begin
      clamped = 8'd1;
    end else begin
      clamped = sum[7:0];
    end
  end

  // fetch counter
  clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (sort_start | sr_ack),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count <= 9'd0;
    end else if (sort_start) begin
      fetch_count <= 9'd0;
    end else begin
      fetch_count <= fetch_count + 9'd1;
    end
  end

  // 1 bit each: below the 8-bit gate minimum, keep their enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sr_req     <= 1'b0;
      sum_valid  <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (sr_ack) begin
        sr_req <= 1'b0;
      end else if (state == SORT & ~fetch_count[8] & ~sr_req & ~sum_valid & ~next_valid) begin
        sr_req <= 1'b1;
      end

      sum_valid <= sr_ack;

      if (sum_valid) begin
        next_valid <= 1'b1;
      end else if (pass_start) begin
        next_valid <= 1'b0;
      end
    end
  end

  assign sr_channel = fetch_count[7:0];

  // score stage, loaded with each record
  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sr_ack),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum          <= record_sum;
    sum_measured <= sr_record[41];
    sum_channel  <= fetch_count[7:0];
  end

  // key stage
  clock_gate u_key_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    next_key <= {clamped, ~sum_channel};
  end

  // ----------------------------------------------------------------------
  // Insertion passes
  // ----------------------------------------------------------------------

  // Pass k inserts record k into the k entries already in the back list. Step s
  // of the pass reads entry s/2 on even s, and on odd s >= 3 compares entry
  // (s-3)/2 with the carried key. The compare, the carry update and the write
  // request form a single cycle and must stay that way.

  logic        pass_active;
  logic [7:0]  pass_index;
  logic [9:0]  step;
  logic [15:0] carry;
  logic [15:0] back_rdata;
  logic [15:0] entry_key;
  logic        compare;
  logic        last_step;
  logic        better;
  logic        engine_read;
  logic        engine_write;
  logic [7:0]  engine_addr;
  logic [7:0]  compare_addr;
  logic        pass_end;

  assign pass_start = (state == SORT) & ~pass_active & next_valid;
  assign last_step  = (step == {1'b0, pass_index, 1'b1} + 10'd2);
  assign compare    = pass_active & step[0] & (step[9:1] != 9'd0);
  assign back_rdata = front ? rank0_rdata : rank1_rdata;
  assign entry_key  = {back_rdata[7:0], ~back_rdata[15:8]};
  assign better     = last_step | (carry > entry_key);

  assign engine_read  = (pass_start | pass_active) & ~step[0] & (step[9:1] < {1'b0, pass_index});
  assign engine_write = compare & better;
  assign engine_addr  = step[0] ? compare_addr : step[8:1];
  assign compare_addr = step[8:1] - 8'd1;

  assign pass_end = pass_active & last_step;

  // 1 bit: below the 8-bit gate minimum, keeps its enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
    end else if (pass_end) begin
      pass_active <= 1'b0;
    end
  end

  // pass index
  clock_gate u_index_gate (
    .clk       (clk),
    .enable    (sort_start | pass_end),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_index <= 8'd0;
    end else if (sort_start) begin
      pass_index <= 8'd0;
    end else begin
      pass_index <= pass_index + 8'd1;
    end
  end

  // step counter
  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (pass_start | pass_active),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 10'd0;
    end else if (pass_end) begin
      step <= 10'd0;
    end else begin
      step <= step + 10'd1;
    end
  end

  // The compare now ends at the carry's gate enable, whose clock arrives
  // early. The loop stays one cycle and must not be pipelined.
  clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (pass_start | engine_write),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (pass_start) begin
      carry <= next_key;
    end else begin
      carry <= entry_key;
    end
  end

  // ----------------------------------------------------------------------
  // State, status and swap
  // ----------------------------------------------------------------------

  logic swap_now;

  assign swap_now = (state == SWAP) & ~window & ~host_reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      pending    <= 1'b0;
      hold       <= 1'b0;
      refused    <= 1'b0;
      evt_swap   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (sort_start) begin
            state <= SORT;
          end
        end
        SORT: begin
          if (pass_active & last_step & (pass_index == 8'd255)) begin
            state <= SWAP;
          end
        end
        default: begin
          if (swap_now) begin
            state <= IDLE;
          end
        end
      endcase

      evt_swap <= swap_now;

      if (table_changed | sort_command) begin
        pending <= 1'b1;
      end else if (sort_start) begin
        pending <= 1'b0;
      end

      if (reg_req & reg_write & ~reg_addr[13] & (reg_addr[7:0] == 8'h01)) begin
        hold <= reg_wdata[0];
      end

      if (table_refused | (window & ~ready)) begin
        refused <= 1'b1;
      end else if (status_clear) begin
        refused <= 1'b0;
      end
    end
  end

  // swap counter
  clock_gate u_swap_gate (
    .clk       (clk),
    .enable    (swap_now),
    .scan_en   (scan_en),
    .gated_clk (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_count <= 16'd0;
    end else begin
      swap_count <= swap_count + 16'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Rank list clear after reset
  // ----------------------------------------------------------------------

  assign clearing = ~ready;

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
  // Rank list request registers
  // ----------------------------------------------------------------------

  // The back list takes the insertion engine, the front list the host window.
  // Both take the clear.

  logic back_access;
  logic back_write;

  assign back_access = engine_read | engine_write;
  assign back_write  = engine_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank0_en   <= 1'b0;
      rank0_we   <= 1'b0;
      rank0_addr <= 8'd0;
      rank1_en   <= 1'b0;
      rank1_we   <= 1'b0;
      rank1_addr <= 8'd0;
    end else if (clearing) begin
      rank0_en   <= 1'b1;
      rank0_we   <= 1'b1;
      rank0_addr <= clear_addr;
      rank1_en   <= 1'b1;
      rank1_we   <= 1'b1;
      rank1_addr <= clear_addr;
    end else if (front) begin
      rank0_en   <= back_access;
      rank0_we   <= back_write;
      rank0_addr <= engine_addr;
      rank1_en   <= window_read;
      rank1_we   <= 1'b0;
      rank1_addr <= reg_addr[7:0];
    end else begin
      rank0_en   <= window_read;
      rank0_we   <= 1'b0;
      rank0_addr <= reg_addr[7:0];
      rank1_en   <= back_access;
      rank1_we   <= back_write;
      rank1_addr <= engine_addr;
    end
  end

  // write data is zero from reset until the first insertion write
  logic [15:0] write_data;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (engine_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 16'd0;
    end else begin
      write_data <= {~carry[7:0], carry[15:8]};
    end
  end

  assign rank0_wdata = write_data;
  assign rank1_wdata = write_data;
  assign rank0_wmask = 16'hFFFF;
  assign rank1_wmask = 16'hFFFF;

  // ----------------------------------------------------------------------
  // Register read return
  // ----------------------------------------------------------------------

  logic        block_read;
  logic [31:0] block_data;

  assign block_read = reg_req & ~reg_addr[13] & ~reg_write;

  always_comb begin
    case (reg_addr[7:0])
      8'h00:   block_data = {swap_count, 11'd0, refused, ready, pending, state != IDLE, front};
      8'h01:   block_data = {31'd0, hold};
      default: block_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_1 <= 1'b0;
      host_read_2 <= 1'b0;
      host_read_3 <= 1'b0;
      reg_ack     <= 1'b0;
    end else begin
      host_read_1 <= window_read;
      host_read_2 <= host_read_1;
      host_read_3 <= host_read_2;
      reg_ack     <= (reg_req & ~window_read) | host_read_3;
    end
  end

  // Read data is nonzero only in the cycle after a read, which always raises
  // reg_ack, so the gate also opens on reg_ack to return it to zero.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (host_read_3 | block_read | reg_ack),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (host_read_3) begin
      reg_rdata <= {16'd0, front ? rank1_rdata : rank0_rdata};
    end else if (block_read) begin
      reg_rdata <= block_data;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
