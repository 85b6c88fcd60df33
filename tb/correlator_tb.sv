// ----------------------------------------------------------------------
// correlator_tb.sv  :  correlator against the model, any lane count
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module correlator_tb #(
  parameter int LANES = 4
);

  localparam int CASES = 4;

  // N edges from the one that takes start to the one that sets done, both
  // counted, so done rises N - 1 cycles after start is taken
  localparam int GROUPS          = (512 + LANES - 1) / LANES;
  localparam int EXPECTED_CYCLES = 512 * GROUPS + 2 * LANES + 24 - 1;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.2515 clk = ~clk;

  // ----------------------------------------------------------------------
  // Correlator
  // ----------------------------------------------------------------------

  logic               start = 1'b0;
  logic               fg_sel = 1'b0;
  logic [15:0]        threshold = '0;
  logic               busy;
  logic               done;
  logic [9:0]         a_oldest = '0;
  logic [31:0]        a_stamp = '0;
  logic               a_req;
  logic [8:0]         a_addr;
  logic [31:0]        a_rdata;
  logic [9:0]         b_oldest = '0;
  logic [31:0]        b_stamp = '0;
  logic               b_req;
  logic [8:0]         b_addr;
  logic [31:0]        b_rdata;
  logic               valid;
  logic               lag_fault;
  logic               level_fault;
  logic               stamp_fault;
  logic               delay_fault;
  logic signed [9:0]  lag;
  logic signed [10:0] fraction;
  logic signed [11:0] correction;
  logic signed [19:0] delay;
  logic [15:0]        ratio;
  logic signed [39:0] peak;
  logic [19:0]        root_a;
  logic [19:0]        root_b;

  // by name, so that a scan_en port, where the correlator has one, is tied low
  logic scan_en = 1'b0;

  correlator #(
    .LANES (LANES)
  ) dut (.*);

  // ----------------------------------------------------------------------
  // Histories
  // ----------------------------------------------------------------------

  // A request in cycle t is answered in cycle t + 3, one cycle in the
  // history's port register and two in the SRAM wrapper. In every other
  // cycle the read data is a changing junk word, so that the correlator
  // must take each word in the cycle it arrives.
  logic [31:0] memory  [0:CASES*1024-1];
  logic [31:0] history_a [0:511];
  logic [31:0] history_b [0:511];
  logic [8:0]  a_addr_pipe [3];
  logic [8:0]  b_addr_pipe [3];
  logic [2:0]  a_req_pipe = '0;
  logic [2:0]  b_req_pipe = '0;
  logic [31:0] junk = 32'h9E37_79B9;

  always_ff @(posedge clk) begin
    a_req_pipe     <= {a_req_pipe[1:0], a_req};
    b_req_pipe     <= {b_req_pipe[1:0], b_req};
    a_addr_pipe[0] <= a_addr;
    b_addr_pipe[0] <= b_addr;
    for (int stage = 1; stage < 3; stage++) begin
      a_addr_pipe[stage] <= a_addr_pipe[stage - 1];
      b_addr_pipe[stage] <= b_addr_pipe[stage - 1];
    end
    junk <= {junk[30:0], junk[31] ^ junk[21] ^ junk[1] ^ junk[0]};
  end

  assign a_rdata = a_req_pipe[2] ? history_a[a_addr_pipe[2]] : junk;
  assign b_rdata = b_req_pipe[2] ? history_b[b_addr_pipe[2]] : ~junk;

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("correlator_tb ERROR: %s", text);
  endtask

  // the histories are read only while an estimate runs
  always @(posedge clk)
    if (rst_n && !busy && !start && (a_req || b_req))
      fail("history read outside an estimate");

  logic [511:0] packed_rows [0:CASES-1];

  function automatic string field_text(input logic [31:0] values [0:15]);
    return $sformatf("flags %h lag %0d fraction %0d correction %0d delay %0d ratio %h peak %h%h roots %0d %0d",
                     values[6], $signed(values[7]), $signed(values[8]), $signed(values[9]), $signed(values[10]),
                     values[11][15:0], values[12], values[15][7:0], values[13], values[14]);
  endfunction

  task automatic run_case(input int number);
    logic [31:0] expected [0:15];
    logic [31:0] got [0:15];
    longint      cycles;

    for (int k = 0; k < 16; k++)
      expected[k] = packed_rows[number][511 - 32 * k -: 32];
    for (int word = 0; word < 512; word++) begin
      history_a[word] = memory[1024 * number + word];
      history_b[word] = memory[1024 * number + 512 + word];
    end

    @(negedge clk);
    a_oldest  = expected[0][9:0];
    b_oldest  = expected[1][9:0];
    a_stamp   = expected[2];
    b_stamp   = expected[3];
    threshold = expected[4][15:0];
    fg_sel    = expected[5][0];
    start     = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (!done && cycles < 2 * EXPECTED_CYCLES) begin
      @(negedge clk);
      cycles = cycles + 1;
    end

    if (!done) begin
      fail($sformatf("case %0d: no done within %0d cycles", number, 2 * EXPECTED_CYCLES));
      return;
    end
    if (cycles != EXPECTED_CYCLES)
      fail($sformatf("case %0d: done %0d cycles after start, the specification gives %0d", number, cycles,
                     EXPECTED_CYCLES));

    got[6]  = {27'd0, delay_fault, stamp_fault, level_fault, lag_fault, valid};
    got[7]  = 32'(lag);
    got[8]  = 32'(fraction);
    got[9]  = 32'(correction);
    got[10] = 32'(delay);
    got[11] = {16'd0, ratio};
    got[12] = 32'(peak >>> 8);
    got[13] = {12'd0, root_a};
    got[14] = {12'd0, root_b};
    got[15] = {24'd0, peak[7:0]};
    for (int k = 0; k < 6; k++)
      got[k] = expected[k];

    if (got != expected)
      fail($sformatf("case %0d: %s, model %s", number, field_text(got), field_text(expected)));
    else
      $display("correlator_tb: LANES=%0d case %0d lag %0d valid %0d, done %0d cycles after start, as the model",
               LANES, number, lag, valid, cycles);

    repeat (3)
      @(negedge clk);
    if (busy)
      fail($sformatf("case %0d: busy after done", number));
  endtask

  initial begin
    $readmemh("tests/cases/masked_lanes_memory.hex", memory);
    $readmemh("tests/cases/masked_lanes_results.hex", packed_rows);
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);

    for (int number = 0; number < CASES; number++)
      run_case(number);

    if (errors == 0)
      $display("correlator_tb: LANES=%0d PASS, %0d cases", LANES, CASES);
    else
      $error("correlator_tb: LANES=%0d FAIL, %0d errors", LANES, errors);
    $finish;
  end

  // watchdog
  initial begin
    #(real'(CASES + 1) * 2.0 * real'(EXPECTED_CYCLES) * 8.503);
    $error("correlator_tb: LANES=%0d watchdog", LANES);
    $finish;
  end

endmodule
