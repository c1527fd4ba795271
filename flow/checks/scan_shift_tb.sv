`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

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
  logic det_out_ready = 1'b0;
  wire det_phase;
  logic [127:0] dec_in_data = '0;
  logic dec_in_valid = 1'b0;
  wire dec_in_ready;
  wire [127:0] dec_out_data;
  wire dec_out_valid;
  logic dec_out_ready = 1'b0;
  wire dec_phase;
  logic HSEL = 1'b0;
  logic [11:0] HADDR = '0;
  logic [1:0] HTRANS = '0;
  logic HWRITE = 1'b0;
  logic [2:0] HSIZE = 3'b010;
  logic [31:0] HWDATA = '0;
  logic HREADY = 1'b1;
  wire [31:0] HRDATA;
  wire HREADYOUT;
  wire HRESP;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  extrinsic_store dut (.*);

  int flops;
  int window;
  int errors = 0;
  int lengths [CHAINS];
  int shortest;
  int longest;
  int total;
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen;

  // scan_out is sampled a quarter period after scan_in changes and before the rising edge
  task automatic shift(input logic [CHAINS-1:0] value);
    scan_in = value;
    #(PERIOD / 4);
    seen = scan_out;
    #(PERIOD / 4);
    scan_clk = 1'b1;
    #(PERIOD / 2);
    scan_clk = 1'b0;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("scan: %s", message);
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS)
      $fatal(1, "scan-sim: no +flops=N with the netlist's count of scan flip-flops");
    window = 2 * ((flops + CHAINS - 1) / CHAINS) + 16;
    #(PERIOD);

    // flush
    for (int cycle = 0; cycle < window; cycle++)
      shift('0);
    if (seen !== '0)
      fail($sformatf("scan_out is %b after %0d zeros", seen, window));

    // one marker bit measures each chain's length
    for (int k = 0; k < CHAINS; k++)
      lengths[k] = -1;
    shift('1);
    for (int cycle = 1; cycle <= window; cycle++) begin
      shift('0);
      for (int k = 0; k < CHAINS; k++) begin
        if (seen[k] !== 1'b0 && seen[k] !== 1'b1)
          fail($sformatf("chain %0d gives %b after %0d cycles", k, seen[k], cycle));
        else if (seen[k] === 1'b1 && lengths[k] < 0)
          lengths[k] = cycle;
        else if (seen[k] === 1'b1)
          fail($sformatf("chain %0d gives a second one after %0d cycles", k, cycle));
      end
    end

    // random data, compared bit by bit after each chain's length
    for (int cycle = 0; cycle < window; cycle++) begin
      sent.push_back(CHAINS'($urandom));
      shift(sent[cycle]);
      for (int k = 0; k < CHAINS; k++) begin
        if (lengths[k] > 0 && cycle >= lengths[k] && seen[k] !== sent[cycle - lengths[k]][k])
          fail($sformatf("chain %0d gives %b in cycle %0d, %b went in %0d cycles before", k, seen[k], cycle,
                         sent[cycle - lengths[k]][k], lengths[k]));
      end
    end

    // lengths against the netlist's scan flip-flops in balanced chains
    shortest = flops / CHAINS;
    longest = (flops + CHAINS - 1) / CHAINS;
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] < 0) begin
        fail($sformatf("chain %0d passed no marker within %0d cycles", k, window));
        continue;
      end
      $display("scan: chain %0d is %0d flip-flops long", k, lengths[k]);
      if (lengths[k] < shortest || lengths[k] > longest)
        fail($sformatf("chain %0d has %0d flip-flops, expected %0d to %0d", k, lengths[k], shortest, longest));
      total += lengths[k];
    end
    if (total != flops)
      fail($sformatf("the chains hold %0d flip-flops, the netlist has %0d", total, flops));

    if (errors != 0)
      $fatal(1, "scan-sim: FAIL, %0d errors; chains of %0d flip-flops in all, of %0d", errors, total, flops);
    $display("scan-sim: PASS, %0d chains shift %0d bits each through %0d scan flip-flops in all", CHAINS, window, total);
    $finish;
  end

endmodule
