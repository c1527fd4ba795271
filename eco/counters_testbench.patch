--- a/tb/extrinsic_store_tb.sv
+++ b/tb/extrinsic_store_tb.sv
@@ -482,10 +482,30 @@
   bit error_holds_slot [$];
   longint success_deadline [$];
   int success_codeword [$];
-  int answered_done = 0;
-  int answered_error = 0;
   int ignored_starts = 0;
 
+  // answer counts as the core should hold them. A CLEAR whose HCLK edge meets a clk_s rise may take effect
+  // at either of two rises, so both outcomes are followed. Without such a tie the two agree.
+  int count_done [2] = '{0, 0};
+  int count_error [2] = '{0, 0};
+  longint last_answer_rise = 0;
+  bit last_answer_error = 1'b0;
+
+  // clk_s rises and HCLK falls, for placing a CLEAR against an answer
+  longint rise_count = 0;
+  real rise_time = 0.0;
+  real clk_s_step = 0.0;
+  real hclk_fall_time = 0.0;
+
+  // CLEAR in its handshake, due at the third clk_s rise after the HCLK edge that ends the write
+  bit clear_armed = 1'b0;
+  real clear_time = 0.0;
+  bit clear_tied = 1'b0;
+  int clear_rises = 0;
+  bit clear_due [2] = '{1'b0, 1'b0};
+  longint clear_rise [2] = '{0, 0};
+  int hclk_after_clear = 1000;
+
   // engine state
   bit det_running = 1'b0;
   int det_codeword;
@@ -729,7 +749,11 @@
   function automatic void take_answer();
     if (sector_done === 1'b1) begin
       if (sector_error === 1'b1) begin
-        answered_error++;
+        for (int k = 0; k < 2; k++)
+          if (count_error[k] < 255)
+            count_error[k]++;
+        last_answer_rise = rise_count;
+        last_answer_error = 1'b1;
         total_error++;
         if (error_deadline.size() == 0)
           fail("sector_done with sector_error that no start or drop explains");
@@ -746,7 +770,11 @@
           error_holds_slot.delete(best);
         end
       end else if (sector_error === 1'b0) begin
-        answered_done++;
+        for (int k = 0; k < 2; k++)
+          if (count_done[k] < 255)
+            count_done[k]++;
+        last_answer_rise = rise_count;
+        last_answer_error = 1'b0;
         total_done++;
         if (success_deadline.size() == 0)
           fail("sector_done without error that no finished codeword explains");
@@ -762,6 +790,73 @@
       fail("sector_error high without sector_done");
   endfunction
 
+  // an answer at the clearing rise is counted after the clear
+  function automatic void apply_clears();
+    for (int k = 0; k < 2; k++)
+      if (clear_due[k]) begin
+        count_done[k] = 0;
+        count_error[k] = 0;
+        clear_due[k] = 1'b0;
+      end
+  endfunction
+
+  function automatic void note_clear();
+    if (rst_n !== 1'b1)
+      return;
+    if (rst_edges < 16) begin
+      fail("CLEAR written within 16 clk_s rises after rst_n rose, where the bench cannot place it");
+      return;
+    end
+    if (clear_armed || hclk_after_clear < 4) begin
+      fail("CLEAR written while the previous CLEAR may still be in its handshake");
+      return;
+    end
+    clear_armed = 1'b1;
+    clear_time = $realtime;
+    clear_tied = rise_time == $realtime;
+    clear_rises = 0;
+  endfunction
+
+  always @(posedge clk_s) begin
+    if (rise_count > 0)
+      clk_s_step = $realtime - rise_time;
+    rise_time = $realtime;
+    rise_count++;
+    if (clear_armed) begin
+      if ($realtime == clear_time)
+        clear_tied = 1'b1;
+      else begin
+        clear_rises++;
+        if (clear_rises == 2 && clear_tied) begin
+          clear_due[0] = 1'b1;
+          clear_rise[0] = rise_count;
+        end
+        if (clear_rises == 3) begin
+          if (!clear_tied) begin
+            clear_due[0] = 1'b1;
+            clear_rise[0] = rise_count;
+          end
+          clear_due[1] = 1'b1;
+          clear_rise[1] = rise_count;
+          clear_armed = 1'b0;
+          hclk_after_clear = 0;
+        end
+      end
+    end
+  end
+
+  always @(posedge HCLK)
+    if (hclk_after_clear < 1000)
+      hclk_after_clear++;
+
+  always @(negedge HCLK)
+    hclk_fall_time = $realtime;
+
+  // a bus reset may or may not cut a CLEAR in its handshake
+  always @(negedge HRESETn)
+    if (clear_armed)
+      fail("HRESETn fell while a CLEAR was in its handshake, where the bench cannot follow the counts");
+
   function automatic void check_deadlines();
     for (int i = error_deadline.size() - 1; i >= 0; i--)
       if (cycle > error_deadline[i]) begin
@@ -990,8 +1085,10 @@
     error_holds_slot.delete();
     success_deadline.delete();
     success_codeword.delete();
-    answered_done = 0;
-    answered_error = 0;
+    count_done = '{0, 0};
+    count_error = '{0, 0};
+    clear_armed = 1'b0;
+    clear_due = '{1'b0, 1'b0};
     det_running = 1'b0;
     dec_running = 1'b0;
     fault_next = 1'b0;
@@ -1376,6 +1473,7 @@
       reset_outputs_check();
       engines_quiet();
     end else begin
+      apply_clears();
       take_answer();
       if (fault_next) begin
         fault_next = 1'b0;
@@ -1552,6 +1650,8 @@
       ITERATIONS: reg_iterations = int'(data[3:0]);
       default: ;
     endcase
+    if (address == CONTROL && data[1])
+      note_clear();
   endfunction
 
   // register helpers run in one service process, so that their bodies are elaborated once
@@ -1732,6 +1832,13 @@
     do_wait_check(config_bits(length, f1, f2, iterations), config_mask(length));
   endtask
 
+  function automatic bit counts_agree(input logic [31:0] value);
+    for (int k = 0; k < 2; k++)
+      if (value[23:16] === 8'(count_done[k]) && value[31:24] === 8'(count_error[k]))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   task automatic do_core_status();
     logic [31:0] value;
     int pending;
@@ -1758,11 +1865,13 @@
       fail($sformatf("CORE_STATUS %h: LAST_REFUSAL expected %0d", value, refusal));
     if (value[7:5] !== 3'd0 || value[15:11] !== 5'd0)
       fail($sformatf("CORE_STATUS %h: reserved bits set", value));
-    if (service_args[5] != 0) begin
-      if (value[23:16] !== answered_done[7:0])
-        fail($sformatf("CORE_STATUS %h: DONE_COUNT expected %0d", value, answered_done % 256));
-      if (value[31:24] !== answered_error[7:0])
-        fail($sformatf("CORE_STATUS %h: ERROR_COUNT expected %0d", value, answered_error % 256));
+    if (service_args[5] != 0 && !counts_agree(value)) begin
+      if (count_done[0] == count_done[1] && count_error[0] == count_error[1])
+        fail($sformatf("CORE_STATUS %h: DONE_COUNT %0d and ERROR_COUNT %0d expected", value, count_done[1],
+                       count_error[1]));
+      else
+        fail($sformatf("CORE_STATUS %h: DONE_COUNT %0d and ERROR_COUNT %0d, or %0d and %0d, expected", value,
+                       count_done[0], count_error[0], count_done[1], count_error[1]));
     end
   endtask
 
@@ -2715,6 +2824,415 @@
     expect_core_status(0, 0, 0, 0, 0, 1'b1);
   endtask
 
+  // answer counts
+  string case_name = "";
+  real clear_write_delay = 0.0;
+  longint edge_offset;
+  longint cycle_offset;
+  int error_latency = 0;
+  int success_latency = 0;
+
+  task automatic expect_counts(input int done, input int error, input string label);
+    logic [31:0] value;
+    read_core_status(value);
+    if (value[23:16] !== 8'(done) || value[31:24] !== 8'(error))
+      fail($sformatf("%s: CORE_STATUS %h, DONE_COUNT %0d and ERROR_COUNT %0d expected", label, value, done, error));
+    else
+      info($sformatf("%s: DONE_COUNT %0d, ERROR_COUNT %0d", label, done, error));
+    if (count_done[0] != done || count_done[1] != done || count_error[0] != error || count_error[1] != error)
+      fail($sformatf("%s: the bench's counts %0d/%0d and %0d/%0d differ from %0d/%0d", label, count_done[0],
+                     count_error[0], count_done[1], count_error[1], done, error));
+  endtask
+
+  task automatic expect_model_counts();
+    expect_core_status(-1, -1, -1, -1, -1, 1'b1);
+  endtask
+
+  function automatic bit counts_settled();
+    return count_done[0] == count_done[1] && count_error[0] == count_error[1];
+  endfunction
+
+  // offsets between the bench's rise count and its other cycle counts, taken away from any clk_s rise
+  task automatic take_offsets();
+    @(negedge clk_s);
+    #1;
+    edge_offset = longint'(rst_edges) - rise_count;
+    cycle_offset = cycle - rise_count;
+  endtask
+
+  function automatic real rise_at(input longint number);
+    return rise_time + real'(number - rise_count) * clk_s_step;
+  endfunction
+
+  // CLEAR written at the HCLK fall `falls` ahead, which must come out at clear_write_delay before its edge
+  task automatic clear_at_fall(input int falls);
+    real fall;
+    repeat (falls) @(negedge HCLK);
+    fall = $realtime;
+    write_register(CONTROL, 32'd2);
+    if (clear_write_delay == 0.0) begin
+      clear_write_delay = clear_time - fall;
+      info($sformatf("CLEAR write from an HCLK fall ends its data phase %0.3f ns later", clear_write_delay));
+    end else if (clear_time - fall != clear_write_delay)
+      abort($sformatf("CLEAR write ended %0.3f ns after its HCLK fall, not %0.3f", clear_time - fall,
+                      clear_write_delay));
+  endtask
+
+  // the HCLK fall from which a CLEAR write takes effect `offset` rises before the answer to a stimulus at rise
+  // `stimulus`, which answers `latency` rises later and may only come a multiple of `grid` away from `phase`
+  function automatic int plan_clear(input int latency, input int grid, input longint phase, input int offset,
+                                    output longint stimulus, output longint clearing);
+    for (int j = 1; j < 200; j++) begin
+      real edge_time;
+      longint k;
+      edge_time = hclk_fall_time + j * hclk_period_ns + clear_write_delay;
+      k = rise_count + 1;
+      while (rise_at(k) <= edge_time)
+        k++;
+      // keep a margin from a rise that would tie with the request's edge
+      if (rise_at(k) - edge_time < 0.5 || edge_time - rise_at(k - 1) < 0.5)
+        continue;
+      clearing = k + 2;
+      stimulus = clearing + offset - latency;
+      if (stimulus < rise_count + 4 || ((stimulus - phase) % grid + grid) % grid != 0)
+        continue;
+      return j;
+    end
+    return -1;
+  endfunction
+
+  // starts every clk_s cycle while HRESETn holds the bus, each refused at once
+  task automatic error_burst(input int answers);
+    @(posedge HCLK);
+    #(2.3);
+    HRESETn = 1'b0;
+    HSEL = 1'b0;
+    HTRANS = IDLE;
+    registers_to_defaults();
+    wait_cycles(4);
+    start_request = answers;
+    while (start_request != 0)
+      @(posedge clk_s);
+    wait_answers(answers + 100);
+    @(posedge HCLK);
+    #(2.3);
+    HRESETn = 1'b1;
+    wait_cycles(4);
+  endtask
+
+  // codewords back to back, a new start whenever the pending place is free
+  task automatic run_codewords(input int count);
+    if (!committed)
+      commit_case("ahb");
+    for (int n = 0; n < count; ) begin
+      if (pending_kind == FREE && candidate == NONE) begin
+        start_sector();
+        n++;
+      end else
+        @(posedge clk_s);
+    end
+    wait_quiet(40000);
+  endtask
+
+  // one codeword in flight with det_in held, so that a second start stays pending and later ones are refused
+  task automatic hold_pending();
+    int x;
+    if (!committed)
+      commit_case("ahb");
+    start_and_enter(x);
+    stall_from[0] = cycle;
+    stall_to[0] = cycle + 1000000;
+    start_sector();
+    wait_cycles(4);
+  endtask
+
+  task automatic release_pending();
+    stall_to[0] = cycle;
+    wait_quiet(40000);
+  endtask
+
+  // one refused start at a chosen rise, and a CLEAR placed `offset` rises before its answer
+  task automatic meet_error_answer(input int offset, input int done, input int error);
+    int falls;
+    longint stimulus;
+    longint clearing;
+    hold_pending();
+    take_offsets();
+    if (clear_write_delay == 0.0)
+      clear_at_fall(1);
+    if (error_latency == 0) begin
+      stimulus = rise_count + 6;
+      start_at_edge = int'(stimulus + edge_offset);
+      start_request = 1;
+      while (start_request != 0)
+        @(posedge clk_s);
+      wait_answers(100);
+      error_latency = int'(last_answer_rise - stimulus);
+      info($sformatf("a refused start is answered %0d clk_s rises after its own", error_latency));
+    end
+    wait_cycles(8);
+    @(negedge HCLK);
+    #1;
+    falls = plan_clear(error_latency, 1, 0, offset, stimulus, clearing);
+    if (falls < 0)
+      abort("no HCLK fall places the CLEAR");
+    start_at_edge = int'(stimulus + edge_offset);
+    start_request = 1;
+    clear_at_fall(falls);
+    while (start_request != 0)
+      @(posedge clk_s);
+    wait_answers(100);
+    wait_cycles(4);
+    if (clear_rise[0] != clearing || clear_rise[1] != clearing || last_answer_rise != stimulus + error_latency ||
+        !last_answer_error)
+      fail($sformatf("error answer at rise %0d and CLEAR at %0d/%0d, planned %0d and %0d", last_answer_rise,
+                     clear_rise[0], clear_rise[1], stimulus + error_latency, clearing));
+    expect_counts(done, error, $sformatf("error answer %0d rise(s) after the CLEAR", offset));
+    release_pending();
+  endtask
+
+  // a codeword whose last decoder in-beats are held and let go at a chosen clk_dec edge, and a CLEAR placed
+  // `offset` rises before its success answer
+  task automatic meet_success_answer(input int offset, input int done, input int error);
+    int x;
+    int falls;
+    int remaining;
+    longint phase;
+    longint stimulus;
+    longint clearing;
+    int index;
+    if (!committed)
+      commit_case("ahb");
+    if (clear_write_delay == 0.0)
+      clear_at_fall(1);
+    start_and_enter(x);
+    wait_engine(DEC, x, 0, 40);
+    stall_from[2] = cycle;
+    stall_to[2] = cycle + 1000000;
+    wait_cycles(40);
+    take_offsets();
+    index = dec_edges;
+    while (dec_edges == index) begin
+      @(negedge clk_s);
+      #1;
+    end
+    phase = cycle - cycle_offset;
+    remaining = dec_beats - dec_in_count;
+    if (success_latency == 0) begin
+      stimulus = phase + 8;
+      stall_to[2] = stimulus + cycle_offset;
+      wait_quiet(4000);
+      success_latency = int'(last_answer_rise - stimulus) - 4 * remaining;
+      info($sformatf("a codeword answers %0d clk_s rises after its last %0d decoder in-beats are let go",
+                     success_latency + 4 * remaining, remaining));
+      start_and_enter(x);
+      wait_engine(DEC, x, 0, 40);
+      stall_from[2] = cycle;
+      stall_to[2] = cycle + 1000000;
+      wait_cycles(40);
+      remaining = dec_beats - dec_in_count;
+    end
+    @(negedge HCLK);
+    #1;
+    falls = plan_clear(success_latency + 4 * remaining, 4, phase, offset, stimulus, clearing);
+    if (falls < 0)
+      abort("no HCLK fall places the CLEAR");
+    stall_to[2] = stimulus + cycle_offset;
+    clear_at_fall(falls);
+    wait_quiet(4000);
+    wait_cycles(4);
+    if (clear_rise[0] != clearing || clear_rise[1] != clearing ||
+        last_answer_rise != stimulus + success_latency + 4 * remaining || last_answer_error)
+      fail($sformatf("success answer at rise %0d and CLEAR at %0d/%0d, planned %0d and %0d", last_answer_rise,
+                     clear_rise[0], clear_rise[1], stimulus + success_latency + 4 * remaining, clearing));
+    expect_counts(done, error, $sformatf("success answer %0d rise(s) after the CLEAR", offset));
+  endtask
+
+  task automatic counters_saturation();
+    int done;
+    int error;
+
+    // success answers up to 250, then to 255, then beyond
+    done = count_done[1];
+    error = count_error[1];
+    if (done < 250) begin
+      run_codewords(250 - done);
+      expect_counts(250, error, "250 success answers");
+    end
+    run_codewords(255 - count_done[1]);
+    expect_counts(255, error, "255 success answers");
+    run_codewords(4);
+    expect_counts(255, error, "further success answers");
+
+    // error answers the same way
+    if (count_error[1] < 250) begin
+      error_burst(250 - count_error[1]);
+      expect_counts(255, 250, "250 error answers");
+    end
+    error_burst(255 - count_error[1]);
+    expect_counts(255, 255, "255 error answers");
+    error_burst(6);
+    expect_counts(255, 255, "further error answers");
+    hold_pending();
+    start_request = 3;
+    wait_answers(100);
+    release_pending();
+    expect_counts(255, 255, "refusals while a start is pending");
+  endtask
+
+  task automatic counters_clear_idle();
+    logic [31:0] value;
+    if (!committed)
+      commit_case("ahb");
+    run_codewords(2);
+    start_sector();
+    start_sector();
+    wait_quiet(20000);
+    expect_model_counts();
+    if (count_done[1] == 0 || count_error[1] == 0)
+      fail("no answers counted ahead of the CLEAR");
+    write_register(CONTROL, 32'd2);
+    expect_counts(0, 0, "CLEAR with no traffic");
+    read_core_status(value);
+    if (value[10:8] !== 3'd1 || value[4] !== 1'b0)
+      fail($sformatf("CORE_STATUS %h: LAST_REFUSAL 1 and PHASE_ERROR 0 expected after CLEAR", value));
+    run_codewords(1);
+    expect_counts(1, 0, "a codeword after the CLEAR");
+  endtask
+
+  task automatic counters_clear_traffic();
+    // a refused start every cycle, and a CLEAR landing among their answers at a different phase each round
+    for (int round = 0; round < 4; round++) begin
+      longint first;
+      int counted;
+      hold_pending();
+      first = rise_count;
+      start_request = 40;
+      wait_cycles(6 + 5 * round);
+      #(3.1 * round);
+      write_register(CONTROL, 32'd2);
+      wait_answers(200);
+      wait_cycles(4);
+      counted = count_error[1];
+      info($sformatf("CLEAR %0d rises into 40 refusals leaves %0d counted", clear_rise[1] - first, counted));
+      if (!counts_settled())
+        info("the CLEAR met a clk_s rise, either outcome is accepted");
+      if (counted == 0 || counted >= 40)
+        fail($sformatf("CLEAR did not land among the answers (%0d counted after it)", counted));
+      expect_model_counts();
+      release_pending();
+      expect_model_counts();
+    end
+
+    // codewords back to back with CLEARs among their answers
+    fork
+      run_codewords(8);
+      for (int k = 0; k < 3; k++) begin
+        wait_cycles(250 + random_below(7, 400));
+        write_register(CONTROL, 32'd2);
+      end
+    join
+    expect_model_counts();
+    if (count_done[1] == 0 || count_done[1] >= 8)
+      fail($sformatf("%0d success answers after the last CLEAR, expected some but not all", count_done[1]));
+  endtask
+
+  task automatic counters_meet_error();
+    meet_error_answer(-1, 0, 0);
+    meet_error_answer(0, 0, 1);
+    meet_error_answer(1, 0, 1);
+  endtask
+
+  task automatic counters_meet_success();
+    meet_success_answer(-1, 0, 0);
+    meet_success_answer(0, 1, 0);
+    meet_success_answer(1, 1, 0);
+  endtask
+
+  task automatic counters_clear_saturated();
+    // both counts saturated, and a success answer at the clearing edge
+    if (count_done[1] < 255)
+      run_codewords(257 - count_done[1]);
+    if (count_error[1] < 255)
+      error_burst(257 - count_error[1]);
+    expect_counts(255, 255, "both counts saturated");
+    meet_success_answer(0, 1, 0);
+
+    // the error count saturated, and an error answer at the clearing edge
+    error_burst(258);
+    expect_counts(1, 255, "error count saturated again");
+    meet_error_answer(0, 0, 1);
+
+    // both saturated, and no answer near the CLEAR
+    run_codewords(257);
+    error_burst(258);
+    expect_counts(255, 255, "both counts saturated again");
+    write_register(CONTROL, 32'd2);
+    expect_counts(0, 0, "CLEAR of saturated counts");
+  endtask
+
+  task automatic counters_reset_idle();
+    run_codewords(2);
+    start_sector();
+    start_sector();
+    wait_quiet(20000);
+    expect_model_counts();
+    core_reset(2.9, 8, 0);
+    wait_cycles(20);
+    expect_counts(0, 0, "rst_n with no traffic");
+    expect_core_status(0, 0, 0, 0, 0, 1'b1);
+    run_codewords(1);
+    start_sector();
+    start_sector();
+    wait_quiet(20000);
+    expect_counts(2, 1, "answers after rst_n");
+  endtask
+
+  task automatic counters_reset_traffic();
+    int x;
+    error_burst(count_error[1] < 255 ? 258 - count_error[1] : 3);
+    commit_case("ahb");
+    start_and_enter(x);
+    wait_cycles(20);
+    start_sector();
+    wait_engine(DET, x, 0, 30);
+    start_request = 20;
+    wait_cycles(9);
+    core_reset(1.7, 8, 0);
+    start_request = 0;
+    ignored_starts = 0;
+    wait_cycles(20);
+    expect_counts(0, 0, "rst_n among answers");
+    run_codewords(2);
+    error_burst(3);
+    expect_counts(2, 3, "answers after rst_n");
+  endtask
+
+  task automatic test_counters();
+    string names [8] = '{"saturation", "clear_saturated", "clear_idle", "clear_traffic", "meet_error",
+                          "meet_success", "reset_idle", "reset_traffic"};
+    bit found;
+    void'($value$plusargs("case=%s", case_name));
+    found = 1'b0;
+    foreach (names[n])
+      if (case_name == "" || case_name == names[n]) begin
+        found = 1'b1;
+        info({"counters case ", names[n]});
+        case (n)
+          0: counters_saturation();
+          1: counters_clear_saturated();
+          2: counters_clear_idle();
+          3: counters_clear_traffic();
+          4: counters_meet_error();
+          5: counters_meet_success();
+          6: counters_reset_idle();
+          default: counters_reset_traffic();
+        endcase
+      end
+    if (!found)
+      fail({"unknown counters case ", case_name});
+  endtask
+
   // watchdog
   initial begin
     #(2_000_000.0);
@@ -2748,6 +3266,7 @@
       "ahb": test_ahb();
       "resets": test_resets();
       "priority": test_priority();
+      "counters": test_counters();
       default: fail({"unknown test ", test_name});
     endcase
     wait_quiet(40000);
