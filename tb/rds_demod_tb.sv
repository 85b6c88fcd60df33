// ----------------------------------------------------------------------
// rds_demod_tb.sv  :  RDS demodulator against the model
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module rds_demod_tb;

  // the PI code that the generator's stream carries
  localparam logic [15:0] PI_CODE = 16'hC4A7;

  localparam int MAX_SAMPLES = 131072;
  localparam int MAX_ROWS    = 32;

  localparam logic [14:0] RDS_STATUS = 15'h0200;
  localparam logic [14:0] RDS_GOOD   = 15'h0201;
  localparam logic [14:0] RDS_BAD    = 15'h0202;
  localparam logic [14:0] RDS_EVENTS = 15'h0203;
  localparam logic [14:0] RDS_CONFIG = 15'h0204;

  // row kinds of the expected file
  localparam int SETTINGS = 0;
  localparam int SYNC     = 1;
  localparam int PI_FOUND = 2;
  localparam int LOST     = 3;
  localparam int READ     = 4;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.2515 clk = ~clk;

  // ----------------------------------------------------------------------
  // Demodulator
  // ----------------------------------------------------------------------

  logic        in_valid  = 1'b0;
  logic [15:0] in_mpx    = '0;
  logic        restart   = 1'b0;
  logic        sync;
  logic [15:0] pi;
  logic        pi_valid;
  logic        evt_pi;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [14:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  rds_demod dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_mpx    (in_mpx),
    .restart   (restart),
    .sync      (sync),
    .pi        (pi),
    .pi_valid  (pi_valid),
    .evt_pi    (evt_pi),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("rds_demod_tb ERROR: %s", text);
  endtask

  // register access: a one-cycle request with address and data held until
  // the ack in the next cycle, which also carries the read data
  task automatic reg_access(input logic [14:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] result);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    if (!reg_ack)
      fail($sformatf("no ack in the cycle after a request to %h", address));
    result = reg_rdata;
    @(negedge clk);
    reg_write = 1'b0;
  endtask

  // Each event is placed at the last sample that completed a decimation
  // (every 24th), as the model logs it. Samples come at least 2 cycles
  // apart, so a decimation is 48 cycles or more, longer than the pass that
  // follows it.
  logic [15:0] samples [0:MAX_SAMPLES-1];
  logic [191:0] rows [0:MAX_ROWS-1];
  int  sample_count  = 0;
  int  fed           = 0;
  int  last_boundary = -1;
  int  next_event    = 1;
  int  events_seen   = 0;
  bit  sync_before   = 1'b0;

  function automatic int row_field(input int row, input int field);
    return int'(rows[row][191 - 32 * field -: 32]);
  endfunction

  function automatic int find_event(input int first);
    for (int row = first; row < MAX_ROWS; row++)
      if (row_field(row, 0) == SYNC || row_field(row, 0) == PI_FOUND || row_field(row, 0) == LOST)
        return row;
    return MAX_ROWS;
  endfunction

  task automatic event_seen(input int kind, input int value, input string what);
    int row;
    events_seen = events_seen + 1;
    row = next_event;
    next_event = find_event(next_event + 1);
    if (row >= MAX_ROWS || rows[row] === 'x || rows[row] == '0) begin
      fail($sformatf("%s at sample %0d, the model has no more events", what, last_boundary));
      return;
    end
    if (row_field(row, 0) != kind || row_field(row, 1) != last_boundary
        || (kind == PI_FOUND && row_field(row, 2) != value))
      fail($sformatf("%s at sample %0d (value %h), the model has kind %0d at sample %0d (value %h)", what,
                     last_boundary, value, row_field(row, 0), row_field(row, 1), row_field(row, 2)));
    else
      $display("rds_demod_tb: %s at sample %0d as the model", what, last_boundary);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (sync && !sync_before)
        event_seen(SYNC, 0, "block sync");
      if (!sync && sync_before)
        event_seen(LOST, 0, "sync lost");
      if (evt_pi)
        event_seen(PI_FOUND, int'(pi), $sformatf("PI %h", pi));
    end
    sync_before <= sync;
  end

  task automatic check_registers(input int row);
    logic [31:0] status;
    logic [31:0] good;
    logic [31:0] bad;
    logic [31:0] events;
    repeat (64)
      @(posedge clk);
    reg_access(RDS_STATUS, 1'b0, 32'h0, status);
    reg_access(RDS_GOOD, 1'b0, 32'h0, good);
    reg_access(RDS_BAD, 1'b0, 32'h0, bad);
    reg_access(RDS_EVENTS, 1'b0, 32'h0, events);
    if (status != 32'(row_field(row, 2)) || good != 32'(row_field(row, 3)) || bad != 32'(row_field(row, 4))
        || events != 32'(row_field(row, 5)))
      fail($sformatf("after sample %0d: STATUS %h GOOD %0d BAD %0d EVENTS %h, model %h %0d %0d %h", fed, status,
                     good, bad, events, row_field(row, 2), row_field(row, 3), row_field(row, 4),
                     row_field(row, 5)));
    else
      $display("rds_demod_tb: after sample %0d: sync %0d, PI %h valid %0d, %0d good, %0d bad, %0d acquired, %0d lost, as the model",
               fed, status[0], status[31:16], status[1], good, bad, events[7:0], events[15:8]);
    if (pi != status[31:16] || pi_valid != status[1] || sync != status[0])
      fail($sformatf("after sample %0d: ports pi %h pi_valid %0d sync %0d disagree with RDS_STATUS %h", fed, pi,
                     pi_valid, sync, status));
  endtask

  initial begin
    logic [31:0] data;
    int          read_row;

    for (int row = 0; row < MAX_ROWS; row++)
      rows[row] = '0;
    $readmemh("tests/cases/rds_blocks_mpx.hex", samples);
    $readmemh("tests/cases/rds_blocks_events.hex", rows);
    next_event = find_event(1);

    if (row_field(0, 0) != SETTINGS || row_field(0, 2) != int'(PI_CODE))
      fail($sformatf("the stimulus carries PI %h, the test expects %h", row_field(0, 2), PI_CODE));
    sample_count = row_field(0, 1);
    if (sample_count <= 0 || sample_count > MAX_SAMPLES)
      fail($sformatf("stimulus of %0d samples", sample_count));

    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);
    reg_access(RDS_CONFIG, 1'b1, 32'(row_field(0, 3)), data);
    reg_access(RDS_CONFIG, 1'b0, 32'h0, data);
    if (data[3:0] != 4'(row_field(0, 3)))
      fail($sformatf("RDS_CONFIG reads %h after writing LOSS_LIMIT %0d", data, row_field(0, 3)));

    // samples 2 to 6 cycles apart
    read_row = 1;
    while (read_row < MAX_ROWS && row_field(read_row, 0) != READ)
      read_row = read_row + 1;
    for (int index = 0; index < sample_count && errors < 20; index++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_mpx   = samples[index];
      @(negedge clk);
      in_valid = 1'b0;
      fed = index + 1;
      if (index % 24 == 23)
        last_boundary = index;
      repeat (index % 5)
        @(negedge clk);
      if (read_row < MAX_ROWS && fed == row_field(read_row, 1)) begin
        check_registers(read_row);
        read_row = read_row + 1;
        while (read_row < MAX_ROWS && row_field(read_row, 0) != READ)
          read_row = read_row + 1;
      end
    end
    repeat (64)
      @(negedge clk);

    if (read_row < MAX_ROWS && row_field(read_row, 0) == READ)
      fail($sformatf("register read at sample %0d not reached", row_field(read_row, 1)));
    if (next_event < MAX_ROWS && row_field(next_event, 0) != 0)
      fail($sformatf("the model's event of kind %0d at sample %0d did not happen", row_field(next_event, 0),
                     row_field(next_event, 1)));
    if (pi != PI_CODE || !pi_valid)
      fail($sformatf("PI %h valid %0d at the end, the station sends %h", pi, pi_valid, PI_CODE));

    if (errors == 0)
      $display("rds_demod_tb: PASS, %0d samples, %0d events, PI %h", fed, events_seen, pi);
    else
      $error("rds_demod_tb: FAIL, %0d errors", errors);
    $finish;
  end

  // watchdog, at most 7 cycles a sample and the register reads
  initial begin
    #(real'(MAX_SAMPLES) * 8.0 * 8.503);
    $error("rds_demod_tb: watchdog");
    $finish;
  end

endmodule
