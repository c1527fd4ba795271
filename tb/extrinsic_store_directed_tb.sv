`timescale 1ns/1ps

module extrinsic_store_directed_tb;

  localparam int NONE = -1;
  localparam int CODEWORDS = 64;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] LENGTH = 12'h004;
  localparam logic [11:0] PERM_F1 = 12'h008;
  localparam logic [11:0] PERM_F2 = 12'h00C;
  localparam logic [11:0] ROTATION = 12'h010;
  localparam logic [11:0] ITERATIONS = 12'h014;
  localparam logic [11:0] CONFIG_STATUS = 12'h018;
  localparam logic [11:0] CORE_STATUS = 12'h01C;
  localparam logic [11:0] COLLISIONS = 12'h020;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // parameter set of the traffic
  // f1 is 1 modulo 4, so the low half of decoder beat j reads bank 2j mod 8, the detector's own order taken two
  // banks per decoder edge; a fixed offset between the streams then lines all four up in one bank
  localparam int LENGTH_LLRS = 8192;
  localparam int GROUPS = LENGTH_LLRS / 8;
  localparam int F1 = 45;
  localparam int F2 = 102;
  localparam int R0 = 3;
  localparam int R1 = 5;
  localparam int ITERATION_PAIRS = 15;

  localparam longint SATURATION_LIMIT_CYCLES = 700000;
  localparam real WATCHDOG_NS = 7.5e6;

  // pins
  logic clk_s = 1'b0;
  logic HCLK = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic HRESETn = 1'b1;
  logic div_sync = 1'b0;
  logic sector_start = 1'b0;
  wire sector_done;
  wire sector_error;
  logic [63:0] det_in_data = '0;
  logic det_in_valid = 1'b0;
  wire det_in_ready;
  wire [63:0] det_out_data;
  wire det_out_valid;
  logic det_out_ready = 1'b1;
  wire det_phase;
  logic [127:0] dec_in_data = '0;
  logic dec_in_valid = 1'b0;
  wire dec_in_ready;
  wire [127:0] dec_out_data;
  wire dec_out_valid;
  logic dec_out_ready = 1'b1;
  wire dec_phase;
  logic HSEL = 1'b0;
  logic [11:0] HADDR = '0;
  logic [1:0] HTRANS = IDLE;
  logic HWRITE = 1'b0;
  logic [2:0] HSIZE = 3'b010;
  logic [31:0] HWDATA = '0;
  wire HREADY;
  wire [31:0] HRDATA;
  wire HREADYOUT;
  wire HRESP;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  assign HREADY = HREADYOUT;

  extrinsic_store dut (
    .clk_s(clk_s),
    .HCLK(HCLK),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .HRESETn(HRESETn),
    .div_sync(div_sync),
    .sector_start(sector_start),
    .sector_done(sector_done),
    .sector_error(sector_error),
    .det_in_data(det_in_data),
    .det_in_valid(det_in_valid),
    .det_in_ready(det_in_ready),
    .det_out_data(det_out_data),
    .det_out_valid(det_out_valid),
    .det_out_ready(det_out_ready),
    .det_phase(det_phase),
    .dec_in_data(dec_in_data),
    .dec_in_valid(dec_in_valid),
    .dec_in_ready(dec_in_ready),
    .dec_out_data(dec_out_data),
    .dec_out_valid(dec_out_valid),
    .dec_out_ready(dec_out_ready),
    .dec_phase(dec_phase),
    .HSEL(HSEL),
    .HADDR(HADDR),
    .HTRANS(HTRANS),
    .HWRITE(HWRITE),
    .HSIZE(HSIZE),
    .HWDATA(HWDATA),
    .HREADY(HREADY),
    .HRDATA(HRDATA),
    .HREADYOUT(HREADYOUT),
    .HRESP(HRESP),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "collisions";
  real period_ns = 8.695;
  real hclk_period_ns = 15.15;
  int errors = 0;
  longint cycle = 0;

  function automatic void info(input string text);
    $display("INFO %0t ps, clk_s cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // the first error ends the run, which keeps failing runs short
  function automatic void fail(input string text);
    if (errors > 0)
      return;
    errors++;
    $display("BENCH ERROR %0t ps, clk_s cycle %0d: %s", $realtime, cycle, text);
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_s = ~clk_s;
  end

  initial begin
    #3.71;
    forever #(hclk_period_ns / 2.0) HCLK = ~HCLK;
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
  end

  // interleave and messages
  function automatic int permutation(input int i);
    return int'((longint'(F1) * i + longint'(F2) * i * i) % GROUPS);
  endfunction

  function automatic int rotation(input int i);
    return (R0 + R1 * i) % 8;
  endfunction

  function automatic logic [7:0] message(input int codeword, input int pass, input int direction, input int group,
                                         input int lane);
    logic [31:0] x;
    x = 32'(codeword) * 32'h9E3779B1 ^ 32'(pass) * 32'h85EBCA77 ^ 32'(direction) * 32'hC2B2AE3D
        ^ 32'(group) * 32'h27D4EB2F ^ 32'(lane) * 32'h165667B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic logic [63:0] natural_word(input int codeword, input int pass, input int direction,
                                               input int group);
    logic [63:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[8*lane +: 8] = message(codeword, pass, direction, group, lane);
    return word;
  endfunction

  function automatic logic [127:0] decoder_word(input int codeword, input int pass, input int direction,
                                                input int beat);
    logic [127:0] word;
    for (int half = 0; half < 2; half++) begin
      int i;
      i = 2 * beat + half;
      for (int lane = 0; lane < 8; lane++)
        word[64*half + 8*lane +: 8] = message(codeword, pass, direction, permutation(i), (lane + rotation(i)) % 8);
    end
    return word;
  endfunction

  function automatic int low_bank(input int beat);
    return permutation(2 * beat) % 8;
  endfunction

  // codewords and slots
  // every half-iteration of this traffic has a detector codeword, because a start is always pending
  int det_codeword = NONE;
  int dec_codeword = NONE;
  int next_codeword = 0;
  bit start_pending = 1'b0;
  bit traffic = 1'b0;
  int det_passes [CODEWORDS];
  int dec_passes [CODEWORDS];
  int codewords_left = 0;
  int answers = 0;

  function automatic void model_clear();
    det_codeword = NONE;
    dec_codeword = NONE;
    start_pending = 1'b0;
    for (int c = 0; c < CODEWORDS; c++) begin
      det_passes[c] = 0;
      dec_passes[c] = 0;
    end
  endfunction

  function automatic void model_swap();
    int previous_det;
    int previous_dec;
    previous_det = det_codeword;
    previous_dec = dec_codeword;
    dec_codeword = previous_det;
    det_codeword = NONE;
    if (previous_dec != NONE) begin
      if (dec_passes[previous_dec] == ITERATION_PAIRS)
        codewords_left++;
      else
        det_codeword = previous_dec;
    end
    if (det_codeword == NONE) begin
      if (!start_pending)
        fail("det_in_ready rose with no codeword for the detector");
      det_codeword = next_codeword;
      next_codeword++;
      start_pending = 1'b0;
      if (next_codeword == CODEWORDS)
        fail("codeword table full");
    end
  endfunction

  // engines, sampled and driven at the falling edge of clk_s
  logic seen_det_phase = 1'b0;
  logic seen_dec_phase = 1'b0;
  logic seen_det_in_ready = 1'b0;
  logic seen_det_out_valid = 1'b0;
  logic [63:0] seen_det_out_data = '0;
  logic seen_dec_in_ready = 1'b0;
  logic seen_dec_out_valid = 1'b0;
  logic [127:0] seen_dec_out_data = '0;

  longint det_edges = 0;
  bit det_running = 1'b0;
  int det_pass;
  int det_in_count;
  int det_out_count;
  int det_issued;
  int det_outstanding;
  longint det_edge0;
  int det_hold_until;
  bit det_aligned;
  bit det_answer_check;
  bit det_issued_now = 1'b0;

  bit dec_running = 1'b0;
  int dec_pass;
  int dec_in_count;
  int dec_out_count;
  int dec_issued;
  int dec_loaded;
  int dec_offset;
  longint shared_banks = 0;
  longint shared_edges = 0;

  function automatic void engines_quiet();
    det_running = 1'b0;
    dec_running = 1'b0;
    det_in_valid = 1'b0;
    dec_in_valid = 1'b0;
    det_out_ready = 1'b1;
    dec_out_ready = 1'b1;
  endfunction

  function automatic bit det_next_issue();
    return det_issued < GROUPS && det_outstanding != 8;
  endfunction

  function automatic bit dec_next_issue();
    return dec_issued < GROUPS / 2 && dec_issued / 4 <= dec_loaded / 4 + 1;
  endfunction

  function automatic void det_step();
    bit in_moved;
    bit out_moved;
    det_edges++;
    in_moved = det_running && det_in_valid && seen_det_in_ready === 1'b1;
    out_moved = det_running && det_out_ready && seen_det_out_valid === 1'b1;

    if (!det_running && det_out_valid !== 1'b0)
      fail("det_out_valid high while the detector has no half-iteration");

    if (in_moved)
      det_in_count++;
    if (out_moved) begin
      logic [63:0] expected;
      if (det_out_count >= GROUPS)
        fail("det_out moved a beat beyond the half-iteration");
      expected = det_pass == 0 ? 64'd0 : natural_word(det_codeword, det_pass - 1, 1, det_out_count);
      if (seen_det_out_data !== expected)
        fail($sformatf("det_out beat %0d of codeword %0d pass %0d: expected %h, seen %h", det_out_count,
                       det_codeword, det_pass, expected, seen_det_out_data));
      det_out_count++;
    end

    if (det_running && det_in_count == GROUPS && det_out_count == GROUPS)
      det_running = 1'b0;

    // edge 0: in-ready rises and the first read is issued
    if (!det_running && det_in_ready === 1'b1) begin
      if (seen_det_in_ready === 1'b1)
        fail("det_in_ready stayed high after the last in-beat");
      if (dec_running)
        fail("detector edge 0 while the decoder still moves beats of the half-iteration before");
      model_swap();
      det_pass = det_passes[det_codeword];
      det_passes[det_codeword]++;
      det_running = 1'b1;
      det_in_count = 0;
      det_out_count = 0;
      det_issued = 0;
      det_outstanding = 0;
      det_edge0 = det_edges;
      det_aligned = 1'b0;
      det_hold_until = dec_codeword == NONE ? 0 : 16;
      det_answer_check = 1'b1;
      dec_offset = NONE;
    end

    if (det_running && det_answer_check && det_edges - det_edge0 >= 20) begin
      det_answer_check = 1'b0;
      if (answers != codewords_left)
        fail($sformatf("%0d success answers for %0d codewords that left", answers, codewords_left));
    end

    // book this edge's read and load by the port's issue rule
    det_issued_now = 1'b0;
    if (det_running) begin
      if (det_next_issue()) begin
        det_issued_now = 1'b1;
        det_issued++;
        det_outstanding++;
      end
      if (det_out_valid === 1'b1 && (seen_det_out_valid !== 1'b1 || det_out_ready))
        det_outstanding--;
    end

    // drive for the next clk_det edge
    // det_out is held at the start until the read stream trails the decoder's by a multiple of eight edges, and
    // each in-beat waits for the read of its own bank, so that a read and a write meet in a bank at every edge
    det_in_valid = 1'b0;
    det_out_ready = 1'b1;
    if (det_running) begin
      int next_index;
      next_index = int'(det_edges - det_edge0) + 1;
      if (!det_aligned && dec_offset != NONE) begin
        det_hold_until = 8 + dec_offset % 8;
        det_aligned = 1'b1;
      end
      if (det_out_count < GROUPS && next_index < det_hold_until)
        det_out_ready = 1'b0;
      if (det_in_count < GROUPS) begin
        if (det_issued >= GROUPS)
          det_in_valid = 1'b1;
        else
          det_in_valid = det_next_issue() && det_in_count % 8 == det_issued % 8;
        det_in_data = natural_word(det_codeword, det_pass, 0, det_in_count);
      end
    end
  endfunction

  function automatic void dec_step();
    bit in_moved;
    bit out_moved;
    bit issued;
    in_moved = dec_running && dec_in_valid && seen_dec_in_ready === 1'b1;
    out_moved = dec_running && dec_out_ready && seen_dec_out_valid === 1'b1;

    if (!dec_running && dec_out_valid !== 1'b0)
      fail("dec_out_valid high while the decoder has no half-iteration");

    if (in_moved)
      dec_in_count++;
    if (out_moved) begin
      logic [127:0] expected;
      if (dec_out_count >= GROUPS / 2)
        fail("dec_out moved a beat beyond the half-iteration");
      expected = decoder_word(dec_codeword, dec_pass, 0, dec_out_count);
      if (seen_dec_out_data !== expected)
        fail($sformatf("dec_out beat %0d of codeword %0d pass %0d: expected %h, seen %h", dec_out_count,
                       dec_codeword, dec_pass, expected, seen_dec_out_data));
      dec_out_count++;
    end

    if (dec_running && dec_in_count == GROUPS / 2 && dec_out_count == GROUPS / 2)
      dec_running = 1'b0;

    if (!dec_running && dec_in_ready === 1'b1) begin
      if (seen_dec_in_ready === 1'b1)
        fail("dec_in_ready stayed high after the last in-beat");
      if (!det_running || dec_codeword == NONE)
        fail("decoder edge 0 outside a half-iteration that gives the decoder a codeword");
      dec_pass = dec_passes[dec_codeword];
      dec_passes[dec_codeword]++;
      dec_running = 1'b1;
      dec_in_count = 0;
      dec_out_count = 0;
      dec_issued = 0;
      dec_loaded = 0;
      dec_offset = int'(det_edges - det_edge0);
    end

    issued = 1'b0;
    if (dec_running) begin
      if (dec_next_issue()) begin
        issued = 1'b1;
        dec_issued++;
      end
      if (dec_out_valid === 1'b1 && (seen_dec_out_valid !== 1'b1 || dec_out_ready))
        dec_loaded++;
    end

    // how often the booked reads of both ports meet in one bank
    if (issued && det_issued_now && det_issued > 9) begin
      shared_edges++;
      if ((det_issued - 1) % 8 == low_bank(dec_issued - 1))
        shared_banks++;
    end

    // each in-beat waits for the read of its own banks, one window behind
    dec_in_valid = 1'b0;
    dec_out_ready = 1'b1;
    if (dec_running && dec_in_count < GROUPS / 2) begin
      if (dec_issued >= GROUPS / 2)
        dec_in_valid = 1'b1;
      else
        dec_in_valid = dec_next_issue() && low_bank(dec_in_count) == low_bank(dec_issued);
      dec_in_data = decoder_word(dec_codeword, dec_pass, 1, dec_in_count);
    end
  endfunction

  function automatic void reset_outputs_check();
    if (sector_done !== 1'b0 || sector_error !== 1'b0)
      fail("sector_done or sector_error not low during rst_n");
    if (det_in_ready !== 1'b0 || det_out_valid !== 1'b0 || det_out_data !== 64'd0)
      fail("detector port outputs not low during rst_n");
    if (dec_in_ready !== 1'b0 || dec_out_valid !== 1'b0 || dec_out_data !== 128'd0)
      fail("decoder port outputs not low during rst_n");
  endfunction

  always @(negedge clk_s) begin
    bit det_edge;
    bit dec_edge;
    cycle = cycle + 1;
    det_edge = seen_det_phase === 1'b1;
    dec_edge = seen_dec_phase === 1'b1;
    sector_start = 1'b0;
    if (rst_n !== 1'b1) begin
      reset_outputs_check();
      engines_quiet();
      model_clear();
    end else begin
      if (sector_done === 1'b1) begin
        if (sector_error !== 1'b0)
          fail("error answer in traffic that has no refusal or fault");
        answers++;
      end
      if (det_edge)
        det_step();
      if (dec_edge)
        dec_step();
      if (traffic && !start_pending) begin
        sector_start = 1'b1;
        start_pending = 1'b1;
      end
    end
    seen_det_phase = det_phase;
    seen_dec_phase = dec_phase;
    seen_det_in_ready = det_in_ready;
    seen_det_out_valid = det_out_valid;
    seen_det_out_data = det_out_data;
    seen_dec_in_ready = dec_in_ready;
    seen_dec_out_valid = dec_out_valid;
    seen_dec_out_data = dec_out_data;
  end

  // AHB master, one transfer at a time, sampled at the falling edge of HCLK
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge HCLK);
    while (HREADYOUT !== 1'b1)
      @(negedge HCLK);
    HSEL = 1'b1;
    HTRANS = NONSEQ;
    HWRITE = write;
    HADDR = address;
    HSIZE = 3'b010;
    @(negedge HCLK);
    HSEL = 1'b0;
    HTRANS = IDLE;
    HWDATA = write ? data : 32'd0;
    while (HREADYOUT !== 1'b1)
      @(negedge HCLK);
    if (HRESP !== 1'b0)
      fail($sformatf("ERROR response to a legal %s at %h", write ? "write" : "read", address));
    read_data = HRDATA;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: read %h, expected %h", what, value, expected));
  endtask

  // resets, each with a div_sync strobe inside rst_n
  task automatic pulse_div_sync();
    @(negedge clk_s);
    div_sync = 1'b1;
    @(negedge clk_s);
    div_sync = 1'b0;
  endtask

  task automatic power_up();
    #1.0;
    rst_n = 1'b0;
    HRESETn = 1'b0;
    repeat (3) @(negedge clk_s);
    pulse_div_sync();
    repeat (8) @(negedge clk_s);
    HRESETn = 1'b1;
    repeat (4) @(negedge clk_s);
    rst_n = 1'b1;
    repeat (12) @(negedge clk_s);
  endtask

  task automatic core_reset();
    @(negedge clk_s);
    #1.0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk_s);
    pulse_div_sync();
    repeat (12) @(negedge clk_s);
    rst_n = 1'b1;
    repeat (16) @(negedge clk_s);
  endtask

  task automatic commit_traffic_set();
    write_register(LENGTH, LENGTH_LLRS);
    write_register(PERM_F1, F1);
    write_register(PERM_F2, F2);
    write_register(ROTATION, (R1 << 8) | R0);
    write_register(ITERATIONS, ITERATION_PAIRS);
    write_register(CONTROL, 32'd1);
    for (int wait_round = 0; wait_round < 20; wait_round++) begin
      logic [31:0] status;
      read_register(CONFIG_STATUS, status);
      if (status[1] == 1'b0) begin
        if (status !== 32'h5)
          fail($sformatf("CONFIG_STATUS %h after the check of a valid set", status));
        return;
      end
      repeat (20) @(negedge HCLK);
    end
    fail("CHECK_BUSY did not fall");
  endtask

  // collision counters
  logic [15:0] last_count [8];
  bit saturated [8];

  task automatic poll_collisions(output int banks_saturated);
    banks_saturated = 0;
    for (int bank = 0; bank < 8; bank++) begin
      logic [31:0] value;
      read_register(COLLISIONS + 12'(4 * bank), value);
      if (value[31:16] !== 16'd0)
        fail($sformatf("COLLISIONS_%0d reserved bits read %h", bank, value));
      if (saturated[bank] && value[15:0] !== 16'hFFFF)
        fail($sformatf("COLLISIONS_%0d left 0xFFFF for %h without CLEAR or rst_n", bank, value[15:0]));
      if (value[15:0] < last_count[bank])
        fail($sformatf("COLLISIONS_%0d fell from %0d to %0d without CLEAR or rst_n", bank, last_count[bank],
                       value[15:0]));
      if (value[15:0] == 16'hFFFF && !saturated[bank]) begin
        saturated[bank] = 1'b1;
        info($sformatf("COLLISIONS_%0d saturated", bank));
      end
      last_count[bank] = value[15:0];
      if (saturated[bank] && bank % 2 == 0)
        banks_saturated++;
    end
  endtask

  // sustained traffic that meets in every even bank at every decoder edge: a detector read, a decoder read, a
  // detector write and a decoder write, so that the even banks count three collisions in every 16 clk_s cycles
  task automatic test_collisions();
    int even_saturated;
    int polls_after;
    longint clear_cycle;

    commit_traffic_set();
    for (int bank = 0; bank < 8; bank++) begin
      last_count[bank] = 16'd0;
      saturated[bank] = 1'b0;
    end
    traffic = 1'b1;

    polls_after = 0;
    forever begin
      repeat (1300) @(negedge HCLK);
      poll_collisions(even_saturated);
      if (even_saturated == 4) begin
        polls_after++;
        if (polls_after == 3)
          break;
      end
      if (cycle > SATURATION_LIMIT_CYCLES)
        fail($sformatf("the even banks' collision counters did not all reach 0xFFFF (%0d %0d %0d %0d)",
                       last_count[0], last_count[2], last_count[4], last_count[6]));
    end
    info($sformatf("counters held at 0xFFFF through three more reads; odd banks at %0d %0d %0d %0d",
                   last_count[1], last_count[3], last_count[5], last_count[7]));
    info($sformatf("%0d codewords entered, %0d left; booked reads met in one bank at %0d of %0d decoder edges",
                   next_codeword, codewords_left, shared_banks, shared_edges));
    if (shared_banks * 10 < shared_edges * 9)
      fail("the detector and decoder reads were not lined up");

    // CLEAR under traffic restarts every count from 0
    write_register(CONTROL, 32'd2);
    clear_cycle = cycle;
    repeat (70) @(negedge HCLK);
    for (int bank = 0; bank < 8; bank++) begin
      logic [31:0] value;
      read_register(COLLISIONS + 12'(4 * bank), value);
      if (longint'(value) > cycle - clear_cycle)
        fail($sformatf("COLLISIONS_%0d reads %0d, %0d clk_s cycles after CLEAR", bank, value,
                       cycle - clear_cycle));
    end

    // rst_n in mid-traffic ends every codeword without an answer and clears the core's counts
    traffic = 1'b0;
    core_reset();
    repeat (70) @(negedge HCLK);
    for (int bank = 0; bank < 8; bank++)
      expect_register(COLLISIONS + 12'(4 * bank), 32'd0, $sformatf("COLLISIONS_%0d after rst_n", bank));
    expect_register(CORE_STATUS, 32'd0, "CORE_STATUS after rst_n");
    expect_register(CONFIG_STATUS, 32'h5, "CONFIG_STATUS after rst_n, which keeps the committed set");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    info($sformatf("test %s, clk_s period %0.3f ns", test_name, period_ns));
    power_up();
    case (test_name)
      "collisions": test_collisions();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
