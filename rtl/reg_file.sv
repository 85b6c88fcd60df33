// ----------------------------------------------------------------------
// reg_file.sv  :  host access decoder and global registers
// ----------------------------------------------------------------------

module reg_file
  import doris_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   dp_rst_n,

  // host ring handoff
  input  logic [47:0]            cmd_frame,
  input  logic                   cmd_toggle,
  output logic [47:0]            resp_frame,
  output logic                   resp_toggle,

  // register bus to the units
  output logic [UNITS-1:0]       unit_req,
  output logic                   unit_write,
  output logic [14:0]            unit_addr,
  output logic [31:0]            unit_wdata,
  input  logic [UNITS-1:0]       unit_ack,
  input  logic [UNITS-1:0][31:0] unit_rdata,

  // control
  output logic                   scan_run,
  output logic                   mpx_enable,
  output logic                   srst_tuna,
  output logic                   srst_tunb,
  output logic                   srst_mpx,
  output logic                   srst_core,

  // status
  input  logic                   units_ready,
  input  logic                   tuna_word,
  input  logic                   tunb_word,
  input  logic                   fg_sel,
  input  logic                   est_busy,
  input  logic                   switch_busy,
  input  logic                   hist_full,
  input  logic                   scan_active,
  input  logic                   rds_sync,

  // interrupt events, one-cycle pulses
  input  logic                   evt_est_done,
  input  logic                   evt_switch_done,
  input  logic                   evt_refused,
  input  logic                   evt_est_invalid,
  input  logic                   evt_scan_pass,
  input  logic                   evt_swap,
  input  logic                   evt_slip,
  input  logic                   evt_pi,

  // status pins
  output logic                   sts_irq,
  output logic                   sts_scan,
  output logic                   sts_switch,
  output logic                   sts_sync,
  output logic                   sts_ready
);

  // ----------------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------------

  localparam logic [31:0] CHIP_ID = 32'h444F_0100;

  localparam logic [14:0] ADDR_ID     = 15'h0000;
  localparam logic [14:0] ADDR_CTRL   = 15'h0001;
  localparam logic [14:0] ADDR_STATUS = 15'h0002;
  localparam logic [14:0] ADDR_IRQ    = 15'h0003;
  localparam logic [14:0] ADDR_IRQ_EN = 15'h0004;


  // tuner watchdog, about 32 frames at the nominal rate
  localparam int WATCHDOG_BITS = 12;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT_ACK
  } state_t;

  state_t                   state;
  logic                     toggle_sync;
  logic                     toggle_seen;
  logic                     armed;
  logic                     new_command;
  logic                     write;
  logic [14:0]              addr;
  logic [31:0]              wdata;
  logic [UNITS-1:0]         target;
  logic                     global_hit;
  logic [31:0]              global_rdata;
  logic [31:0]              ack_rdata;
  logic                     any_ack;
  logic [9:0]               irq;
  logic [9:0]               irq_enable;
  logic [9:0]               irq_events;
  logic [7:0]               ctrl;
  logic                     tuna_alive;
  logic                     tunb_alive;
  logic                     tuna_alive_q;
  logic                     tunb_alive_q;
  logic [WATCHDOG_BITS-1:0] tuna_idle;
  logic [WATCHDOG_BITS-1:0] tunb_idle;
  logic                     command_load;
  logic                     irq_write;
  logic                     command_clk;
  logic                     irq_enable_clk;
  logic                     irq_clk;
  logic                     tuna_idle_clk;
  logic                     tunb_idle_clk;

  // ----------------------------------------------------------------------
  // Command handoff from the ring domain
  // ----------------------------------------------------------------------

  sync_2ff u_cmd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_toggle),
    .q     (toggle_sync)
  );

  // the last-seen toggle reloads after reset, so a reset makes no false command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      toggle_seen <= 1'b0;
    end else begin
      armed       <= 1'b1;
      toggle_seen <= toggle_sync;
    end
  end

  assign new_command = armed & (toggle_sync != toggle_seen);

  // ----------------------------------------------------------------------
  // Block decode
  // ----------------------------------------------------------------------

  always_comb begin
    target     = '0;
    global_hit = 1'b0;
    case (addr[14:12])
      3'h0: begin
        case (addr[11:8])
          4'h0: global_hit = 1'b1;
          4'h1: target[QUALITY] = 1'b1;
          4'h2: target[RDS] = 1'b1;
          4'h3: target[HOP] = 1'b1;
          4'h4: target[SORTER] = 1'b1;
          4'h5: target[SWITCH] = 1'b1;
          4'h6: target[OUTPUT] = 1'b1;
          default: target = '0;
        endcase
      end
      3'h1: target[TABLE] = ~addr[11] & ~addr[10] & ~addr[9];
      3'h2: target[SORTER] = (addr[11:8] == 4'h0);
      3'h4: target[HIST_A] = (addr[11:9] == 3'h0);
      3'h5: target[HIST_B] = (addr[11:9] == 3'h0);
      3'h6: target[FILT_A] = (addr[11:7] == 5'h00);
      3'h7: target[FILT_B] = (addr[11:7] == 5'h00);
      default: target = '0;
    endcase
  end

  // ----------------------------------------------------------------------
  // Access sequencer
  // ----------------------------------------------------------------------

  always_comb begin
    any_ack   = |(unit_ack & target);
    ack_rdata = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (target[unit]) begin
        ack_rdata = ack_rdata | unit_rdata[unit];
      end
    end
  end

  assign command_load = (state == IDLE) & new_command;

  // command held for the access
  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_load),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      addr  <= '0;
      wdata <= '0;
    end else begin
      write <= cmd_frame[47];
      addr  <= cmd_frame[46:32];
      wdata <= cmd_frame[31:0];
    end
  end

  // the response frame is a crossing source and stays on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      unit_req    <= '0;
      resp_frame  <= '0;
      resp_toggle <= 1'b0;
    end else begin
      unit_req <= '0;
      case (state)
        IDLE: begin
          if (new_command) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (global_hit || target == '0) begin
            resp_frame  <= {1'b1, addr, write ? wdata : global_rdata};
            resp_toggle <= ~resp_toggle;
            state       <= IDLE;
          end else if (!dp_rst_n) begin
            // no unit accepts a transfer while it is in reset
            resp_frame  <= {1'b0, addr, 32'd0};
            resp_toggle <= ~resp_toggle;
            state       <= IDLE;
          end else begin
            unit_req <= target;
            state    <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (any_ack) begin
            resp_frame  <= {1'b1, addr, write ? wdata : ack_rdata};
            resp_toggle <= ~resp_toggle;
            state       <= IDLE;
          end else if (!dp_rst_n) begin
            resp_frame  <= {1'b0, addr, 32'd0};
            resp_toggle <= ~resp_toggle;
            state       <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign unit_write = write;
  assign unit_addr  = addr;
  assign unit_wdata = wdata;

  // ----------------------------------------------------------------------
  // Global registers
  // ----------------------------------------------------------------------

  logic global_write;

  assign global_write = (state == ISSUE) & global_hit & write;

  // CTRL drives the soft resets, a crossing, so it stays on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
    end else if (global_write && addr == ADDR_CTRL) begin
      ctrl <= wdata[7:0];
    end
  end

  // interrupt enables
  clock_gate u_irq_enable_gate (
    .clk       (clk),
    .enable    (global_write & (addr == ADDR_IRQ_EN)),
    .scan_en   (scan_en),
    .gated_clk (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= wdata[9:0];
    end
  end

  assign scan_run   = ctrl[0];
  assign mpx_enable = ctrl[1];
  assign srst_tuna  = ctrl[4];
  assign srst_tunb  = ctrl[5];
  assign srst_mpx   = ctrl[6];
  assign srst_core  = ctrl[7];

  // hardware set wins over a host clear in the same cycle
  assign irq_write = global_write & (addr == ADDR_IRQ);

  clock_gate u_irq_gate (
    .clk       (clk),
    .enable    (irq_write | (|irq_events)),
    .scan_en   (scan_en),
    .gated_clk (irq_clk)
  );

  always_ff @(posedge irq_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= '0;
    end else if (irq_write) begin
      irq <= (irq & ~wdata[9:0]) | irq_events;
    end else begin
      irq <= irq | irq_events;
    end
  end

  assign irq_events = {evt_pi,
                       evt_slip,
                       tunb_alive_q & ~tunb_alive,
                       tuna_alive_q & ~tuna_alive,
                       evt_swap,
                       evt_scan_pass,
                       evt_est_invalid,
                       evt_refused,
                       evt_switch_done,
                       evt_est_done};

  always_comb begin
    case (addr)
      ADDR_ID:     global_rdata = CHIP_ID;
      ADDR_CTRL:   global_rdata = {24'd0, ctrl};
      ADDR_STATUS: global_rdata = {23'd0,
                                   rds_sync,
                                   scan_active,
                                   hist_full,
                                   switch_busy,
                                   est_busy,
                                   fg_sel,
                                   tunb_alive,
                                   tuna_alive,
                                   sts_ready};
      ADDR_IRQ:    global_rdata = {22'd0, irq};
      ADDR_IRQ_EN: global_rdata = {22'd0, irq_enable};
      default:     global_rdata = '0;
    endcase
  end

  // ----------------------------------------------------------------------
  // Tuner watchdogs
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tuna_alive_q <= 1'b0;
      tunb_alive_q <= 1'b0;
    end else begin
      tuna_alive_q <= tuna_alive;
      tunb_alive_q <= tunb_alive;
    end
  end

  // each idle counter stops once it saturates
  clock_gate u_tuna_idle_gate (
    .clk       (clk),
    .enable    (tuna_word | tuna_alive),
    .scan_en   (scan_en),
    .gated_clk (tuna_idle_clk)
  );

  always_ff @(posedge tuna_idle_clk or negedge rst_n) begin
    if (!rst_n) begin
      tuna_idle <= '1;
    end else if (tuna_word) begin
      tuna_idle <= '0;
    end else begin
      tuna_idle <= tuna_idle + 1'b1;
    end
  end

  clock_gate u_tunb_idle_gate (
    .clk       (clk),
    .enable    (tunb_word | tunb_alive),
    .scan_en   (scan_en),
    .gated_clk (tunb_idle_clk)
  );

  always_ff @(posedge tunb_idle_clk or negedge rst_n) begin
    if (!rst_n) begin
      tunb_idle <= '1;
    end else if (tunb_word) begin
      tunb_idle <= '0;
    end else begin
      tunb_idle <= tunb_idle + 1'b1;
    end
  end

  assign tuna_alive = (tuna_idle != '1);
  assign tunb_alive = (tunb_idle != '1);

  // ----------------------------------------------------------------------
  // Status pins
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_irq    <= 1'b0;
      sts_scan   <= 1'b0;
      sts_switch <= 1'b0;
      sts_sync   <= 1'b0;
      sts_ready  <= 1'b0;
    end else begin
      sts_irq    <= |(irq & irq_enable);
      sts_scan   <= scan_active;
      sts_switch <= est_busy | switch_busy;
      sts_sync   <= rds_sync;
      sts_ready  <= units_ready & dp_rst_n;
    end
  end

endmodule
