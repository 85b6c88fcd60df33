// ----------------------------------------------------------------------
// switch_ctrl.sv  :  estimate and switch sequencer, register block
// ----------------------------------------------------------------------

module switch_ctrl (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // register bus
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [14:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  // histories
  input  logic [10:0]        fill_a,
  input  logic [10:0]        fill_b,
  input  logic               window_refused_a,
  input  logic               window_refused_b,
  input  logic               retune_a,
  input  logic               retune_b,
  output logic               freeze,
  output logic               clear_fill_a,
  output logic               clear_fill_b,

  // correlator
  output logic               corr_start,
  output logic [15:0]        threshold,
  input  logic               corr_done,
  input  logic               corr_valid,
  input  logic               corr_lag_fault,
  input  logic               corr_level_fault,
  input  logic               corr_stamp_fault,
  input  logic               corr_delay_fault,
  input  logic signed [9:0]  corr_lag,
  input  logic signed [10:0] corr_fraction,
  input  logic signed [11:0] corr_correction,
  input  logic signed [19:0] corr_delay,
  input  logic [15:0]        corr_ratio,
  input  logic signed [39:0] corr_peak,
  input  logic [19:0]        corr_root_a,
  input  logic [19:0]        corr_root_b,

  // output stage
  output logic               sw_start,
  output logic signed [19:0] sw_delay,
  output logic [15:0]        sw_gain,
  output logic               sw_target,
  input  logic               sw_done,
  input  logic               sw_fail,

  // status and events
  output logic               fg_sel,
  output logic               switch_hold,
  output logic               est_busy,
  output logic               switch_busy,
  output logic               hist_full,
  output logic               evt_est_done,
  output logic               evt_switch_done,
  output logic               evt_refused,
  output logic               evt_est_invalid
);

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [7:0] ADDR_COMMAND     = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD   = 8'h02;
  localparam logic [7:0] ADDR_FG_SEL      = 8'h03;
  localparam logic [7:0] ADDR_FLAGS       = 8'h04;
  localparam logic [7:0] ADDR_LAG         = 8'h05;
  localparam logic [7:0] ADDR_FRACTION    = 8'h06;
  localparam logic [7:0] ADDR_CORRECTION  = 8'h07;
  localparam logic [7:0] ADDR_DELAY       = 8'h08;
  localparam logic [7:0] ADDR_RATIO       = 8'h09;
  localparam logic [7:0] ADDR_PEAK        = 8'h0A;
  localparam logic [7:0] ADDR_ROOT_A      = 8'h0B;
  localparam logic [7:0] ADDR_ROOT_B      = 8'h0C;
  localparam logic [7:0] ADDR_HIST_STATUS = 8'h0D;

  // a correlation of one half of the energies' geometric mean
  localparam logic [15:0] THRESHOLD_RESET = 16'h8000;

  typedef enum logic [1:0] {
    IDLE,
    FREEZE,
    ESTIMATE,
    SWITCH
  } state_t;

  state_t      state;
  logic        switch_mode;
  logic        switch_failed;
  logic        refused_a;
  logic        refused_b;
  logic        command;
  logic        request_switch;
  logic        request_estimate;
  logic        accept;
  logic        estimate_end;
  logic [31:0] read_value;
  logic        threshold_clk;
  logic        read_clk;

  assign hist_full = fill_a[10] & fill_b[10];

  // ----------------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------------

  // SWITCH wins when both bits are written
  assign command          = reg_req & reg_write & (reg_addr[7:0] == ADDR_COMMAND);
  assign request_switch   = command & reg_wdata[0];
  assign request_estimate = command & reg_wdata[1] & ~reg_wdata[0];
  assign accept           = (state == IDLE) & (request_estimate | (request_switch & hist_full));
  assign estimate_end     = (state == ESTIMATE) & corr_done;

  // state and flags, 2 bits and less: below the 8-bit gate minimum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      switch_mode     <= 1'b0;
      switch_failed   <= 1'b0;
      freeze          <= 1'b0;
      corr_start      <= 1'b0;
      sw_start        <= 1'b0;
      fg_sel          <= 1'b0;
      switch_hold     <= 1'b0;
      est_busy        <= 1'b0;
      switch_busy     <= 1'b0;
      evt_est_done    <= 1'b0;
      evt_switch_done <= 1'b0;
      evt_refused     <= 1'b0;
      evt_est_invalid <= 1'b0;
      clear_fill_a    <= 1'b0;
      clear_fill_b    <= 1'b0;
    end else begin
      corr_start      <= 1'b0;
      sw_start        <= 1'b0;
      evt_est_done    <= 1'b0;
      evt_switch_done <= 1'b0;
      evt_est_invalid <= 1'b0;
      evt_refused     <= (request_switch | request_estimate) & ~accept;
      clear_fill_a    <= retune_a | estimate_end;
      clear_fill_b    <= retune_b | estimate_end;

      case (state)
        IDLE: begin
          if (accept) begin
            state       <= FREEZE;
            switch_mode <= request_switch;
            freeze      <= 1'b1;
            est_busy    <= 1'b1;
            switch_busy <= request_switch;
            switch_hold <= request_switch;
            if (request_switch) begin
              switch_failed <= 1'b0;
            end
          end else if (reg_req & reg_write & (reg_addr[7:0] == ADDR_FG_SEL)) begin
            fg_sel <= reg_wdata[0];
          end
        end

        // the freeze reaches both histories before the first read
        FREEZE: begin
          state      <= ESTIMATE;
          corr_start <= 1'b1;
        end

        ESTIMATE: begin
          if (corr_done) begin
            freeze          <= 1'b0;
            est_busy        <= 1'b0;
            evt_est_done    <= 1'b1;
            evt_est_invalid <= ~corr_valid;
            if (switch_mode & corr_valid) begin
              state    <= SWITCH;
              sw_start <= 1'b1;
            end else begin
              state       <= IDLE;
              switch_busy <= 1'b0;
              switch_hold <= 1'b0;
            end
          end
        end

        SWITCH: begin
          if (sw_done | sw_fail) begin
            state           <= IDLE;
            switch_busy     <= 1'b0;
            switch_hold     <= 1'b0;
            evt_switch_done <= 1'b1;
            switch_failed   <= ~sw_done;
            if (sw_done) begin
              fg_sel <= ~fg_sel;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign sw_delay  = corr_delay;
  assign sw_gain   = corr_ratio;
  assign sw_target = ~fg_sel;

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (reg_req & reg_write & (reg_addr[7:0] == ADDR_THRESHOLD)),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= reg_wdata[15:0];
    end
  end

  // 1 bit each: below the 8-bit gate minimum, keep their enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_a <= 1'b0;
      refused_b <= 1'b0;
    end else begin
      // hardware set wins over a host clear in the same cycle
      if (window_refused_a) begin
        refused_a <= 1'b1;
      end else if (reg_req & reg_write & (reg_addr[7:0] == ADDR_HIST_STATUS) & reg_wdata[30]) begin
        refused_a <= 1'b0;
      end

      if (window_refused_b) begin
        refused_b <= 1'b1;
      end else if (reg_req & reg_write & (reg_addr[7:0] == ADDR_HIST_STATUS) & reg_wdata[31]) begin
        refused_b <= 1'b0;
      end
    end
  end

  always_comb begin
    case (reg_addr[7:0])
      ADDR_STATUS:      read_value = {27'd0, switch_failed, hist_full, fg_sel, switch_busy, est_busy};
      ADDR_THRESHOLD:   read_value = {16'd0, threshold};
      ADDR_FG_SEL:      read_value = {31'd0, fg_sel};
      ADDR_FLAGS:       read_value = {27'd0, corr_delay_fault, corr_stamp_fault, corr_level_fault, corr_lag_fault, corr_valid};
      ADDR_LAG:         read_value = 32'(corr_lag);
      ADDR_FRACTION:    read_value = 32'(corr_fraction);
      ADDR_CORRECTION:  read_value = 32'(corr_correction);
      ADDR_DELAY:       read_value = 32'(corr_delay);
      ADDR_RATIO:       read_value = {16'd0, corr_ratio};
      ADDR_PEAK:        read_value = corr_peak[39:8];
      ADDR_ROOT_A:      read_value = {12'd0, corr_root_a};
      ADDR_ROOT_B:      read_value = {12'd0, corr_root_b};
      ADDR_HIST_STATUS: read_value = {refused_b, refused_a, 3'd0, fill_b, 4'd0, freeze, fill_a};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  // Read data is nonzero only in the cycle after a request, when reg_ack is
  // set, so the gate also opens on reg_ack to return it to zero.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (reg_req | reg_ack),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= (reg_req & ~reg_write) ? read_value : 32'd0;
    end
  end

endmodule
