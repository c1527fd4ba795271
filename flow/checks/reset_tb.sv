`timescale 1ns/1ps

module reset_tb;

  // clk_s period of the grade, from +period_ns (the specification's 8.695 ns unless given)
  real CORE_PERIOD = 8.695;
  localparam real BUS_PERIOD = 15.15;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int BUS_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 100;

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
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  extrinsic_store dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", CORE_PERIOD));
    forever #(CORE_PERIOD / 2) clk_s = !clk_s;
  end
  always #(BUS_PERIOD / 2) HCLK = !HCLK;

  string names [10] = '{"det_in_ready", "det_out_valid", "dec_in_ready", "dec_out_valid", "sector_done",
                        "sector_error", "HREADYOUT", "HRESP", "det_phase", "dec_phase"};
  int unknown [10];
  realtime first_unknown [10];
  bit watching = 1'b0;
  int samples = 0;

  function automatic void sample();
    logic [9:0] outputs;
    outputs = {dec_phase, det_phase, HRESP, HREADYOUT, sector_error, sector_done, dec_out_valid, dec_in_ready,
               det_out_valid, det_in_ready};
    samples++;
    for (int k = 0; k < 10; k++) begin
      if ($isunknown(outputs[k])) begin
        if (unknown[k] == 0)
          first_unknown[k] = $realtime;
        unknown[k]++;
      end
    end
  endfunction

  always @(negedge clk_s) begin
    if (watching)
      sample();
  end

  always @(negedge HCLK) begin
    if (watching)
      sample();
  end

  // both resets fall after time zero, so that every asynchronous clear sees an edge from the unknown start
  initial begin
    string missing;
    int errors;
    realtime core_release;
    realtime bus_release;

    #3.1;
    rst_n = 1'b0;
    #1.6;
    HRESETn = 1'b0;
    fork
      begin
        #(BUS_RESET_CYCLES * BUS_PERIOD);
        HRESETn = 1'b1;
        bus_release = $realtime;
      end
      begin
        // one div_sync inside rst_n, a full clk_s cycle long
        repeat (3)
          @(negedge clk_s);
        div_sync = 1'b1;
        @(negedge clk_s);
        div_sync = 1'b0;
      end
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD - 1.6);
        rst_n = 1'b1;
        core_release = $realtime;
      end
    join

    // watch from the later release
    watching = 1'b1;
    repeat (WATCH_CYCLES)
      @(posedge clk_s);
    watching = 1'b0;

    errors = 0;
    missing = "";
    for (int k = 0; k < 10; k++) begin
      if (unknown[k] != 0) begin
        errors++;
        $display("reset: %s unknown in %0d of %0d samples, first at %0.1f ns", names[k], unknown[k], samples,
                 first_unknown[k]);
        missing = {missing, " ", names[k]};
      end
    end
    $display("reset: rst_n low %0.2f ns, HRESETn low %0.2f ns, watched for %0d clk_s cycles after both rose",
             core_release - 3.1, bus_release - 4.7, WATCH_CYCLES);
    if (errors != 0)
      $fatal(1, "reset-sim: FAIL, %0d control outputs unknown after reset:%s", errors, missing);
    $display("reset-sim: PASS, all 10 control outputs known in %0d samples after reset, clk_s period %0.3f ns", samples,
             CORE_PERIOD);
    $finish;
  end

endmodule
