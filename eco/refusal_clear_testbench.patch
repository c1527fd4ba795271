--- a/tb/extrinsic_store_tb.sv
+++ b/tb/extrinsic_store_tb.sv
@@ -2445,12 +2445,12 @@
     wait_quiet(40000);
     expect_core_status(0, 0, 0, 1, 4, 1'b1);
 
-    // CLEAR drops PHASE_ERROR, a realignment while idle does not set it
+    // CLEAR drops PHASE_ERROR and LAST_REFUSAL, a realignment while idle sets neither
     write_register(CONTROL, 32'd2);
-    expect_core_status(0, 0, 0, 0, 4, 1'b1);
+    expect_core_status(0, 0, 0, 0, 0, 1'b1);
     sync_divider(1, 3);
     wait_cycles(30);
-    expect_core_status(0, 0, 0, 0, 4, 1'b1);
+    expect_core_status(0, 0, 0, 0, 0, 1'b1);
   endtask
 
   task automatic test_ahb();
@@ -2583,14 +2583,14 @@
       fail("collision counters not cleared by rst_n");
     expect_core_status(0, 0, 0, 0, 0, 1'b1);
 
-    // PHASE_ERROR set by a fault and cleared by CLEAR
+    // PHASE_ERROR and LAST_REFUSAL set by a fault and cleared by CLEAR
     start_and_enter(x);
     wait_cycles(50);
     sync_divider(1, -1);
     wait_answers(200);
     expect_core_status(0, 0, 0, 1, 4, 1'b1);
     write_register(CONTROL, 32'd2);
-    expect_core_status(0, 0, 0, 0, 4, 1'b1);
+    expect_core_status(0, 0, 0, 0, 0, 1'b1);
   endtask
 
   task automatic test_resets();
@@ -3169,8 +3169,10 @@
     wait_quiet(40000);
   endtask
 
-  // one refused start at a chosen rise, and a CLEAR placed `offset` rises before its answer
-  task automatic meet_error_answer(input int offset, input int done, input int error);
+  // one start refused at once at a chosen rise, with a CLEAR placed `offset` rises before its answer, or before the
+  // refusal itself (decided at the start's own edge) when `at_answer` is 0; the start held pending stays so until
+  // release_pending()
+  task automatic refusal_against_clear(input int offset, input bit at_answer);
     int falls;
     longint stimulus;
     longint clearing;
@@ -3191,7 +3193,7 @@
     wait_cycles(8);
     @(negedge HCLK);
     #1;
-    falls = plan_clear(error_latency, 1, 0, offset, stimulus, clearing);
+    falls = plan_clear(at_answer ? error_latency : 0, 1, 0, offset, stimulus, clearing);
     if (falls < 0)
       abort("no HCLK fall places the CLEAR");
     start_at_edge = int'(stimulus + edge_offset);
@@ -3205,6 +3207,10 @@
         !last_answer_error)
       fail($sformatf("error answer at rise %0d and CLEAR at %0d/%0d, planned %0d and %0d", last_answer_rise,
                      clear_rise[0], clear_rise[1], stimulus + error_latency, clearing));
+  endtask
+
+  task automatic meet_error_answer(input int offset, input int done, input int error);
+    refusal_against_clear(offset, 1'b1);
     expect_counts(done, error, $sformatf("error answer %0d rise(s) after the CLEAR", offset));
     release_pending();
   endtask
@@ -3309,11 +3315,12 @@
     expect_model_counts();
     if (count_done[1] == 0 || count_error[1] == 0)
       fail("no answers counted ahead of the CLEAR");
+    expect_refusal(1, 0, "a start refused while one is pending");
     write_register(CONTROL, 32'd2);
     expect_counts(0, 0, "CLEAR with no traffic");
     read_core_status(value);
-    if (value[10:8] !== 3'd1 || value[4] !== 1'b0)
-      fail($sformatf("CORE_STATUS %h: LAST_REFUSAL 1 and PHASE_ERROR 0 expected after CLEAR", value));
+    if (value[10:8] !== 3'd0 || value[4] !== 1'b0)
+      fail($sformatf("CORE_STATUS %h: LAST_REFUSAL 0 and PHASE_ERROR 0 expected after CLEAR", value));
     run_codewords(1);
     expect_counts(1, 0, "a codeword after the CLEAR");
   endtask
@@ -3426,9 +3433,157 @@
     expect_counts(2, 3, "answers after rst_n");
   endtask
 
+  // LAST_REFUSAL and CLEAR: CLEAR clears LAST_REFUSAL at the edge at which it clears PHASE_ERROR and the answer
+  // counts, and a refusal or phase fault decided at that edge is kept
+
+  // LAST_REFUSAL, and PHASE_ERROR unless `phase` is -1, read once the shadow has followed the core
+  task automatic expect_refusal(input int refusal, input int phase, input string label);
+    logic [31:0] value;
+    read_core_status(value);
+    if (value[10:8] !== 3'(refusal) || (phase >= 0 && value[4] !== phase[0]))
+      fail($sformatf("%s: CORE_STATUS %h, LAST_REFUSAL %0d%s expected", label, value, refusal,
+                     phase >= 0 ? $sformatf(" and PHASE_ERROR %0d", phase) : ""));
+    else
+      info($sformatf("%s: LAST_REFUSAL %0d", label, refusal));
+  endtask
+
+  task automatic refusal_clear_pending();
+    hold_pending();
+    start_request = 1;
+    wait_answers(100);
+    expect_refusal(1, 0, "a start refused while one is pending");
+    write_register(CONTROL, 32'd2);
+    expect_refusal(0, 0, "CLEAR after a refusal for a pending start");
+    start_request = 1;
+    wait_answers(100);
+    expect_refusal(1, 0, "the next refusal for a pending start after the CLEAR");
+    release_pending();
+  endtask
+
+  task automatic refusal_clear_missing();
+    // refused at once while HRESETn holds the bus, which also loses the committed set
+    error_burst(1);
+    expect_refusal(2, 0, "a start refused while HRESETn holds the bus");
+    write_register(CONTROL, 32'd2);
+    expect_refusal(0, 0, "CLEAR after a refusal for the bus in reset");
+    // refused once its snapshot finds no committed set
+    start_sector();
+    wait_answers(2000);
+    expect_refusal(2, 0, "a start refused with no committed set");
+    write_register(CONTROL, 32'd2);
+    expect_refusal(0, 0, "CLEAR after a refusal for a missing configuration");
+    commit_case("ahb");
+  endtask
+
+  task automatic refusal_clear_invalid();
+    commit_set(1024, 30, 32, 0, 1, 2);
+    start_sector();
+    wait_answers(2000);
+    expect_refusal(3, 0, "a start refused with an invalid configuration (f1 even)");
+    write_register(CONTROL, 32'd2);
+    expect_refusal(0, 0, "CLEAR after a refusal for an invalid configuration");
+    commit_case("ahb");
+  endtask
+
+  task automatic refusal_clear_phase();
+    int x;
+    if (!committed)
+      commit_case("ahb");
+    start_and_enter(x);
+    wait_cycles(50);
+    sync_divider(1, -1);
+    wait_answers(200);
+    expect_refusal(4, 1, "a phase fault");
+    write_register(CONTROL, 32'd2);
+    expect_refusal(0, 0, "CLEAR after a phase fault");
+  endtask
+
+  // a start refused at once, which is decided at its own edge, `offset` rises after the edge at which a CLEAR takes
+  // effect: the CLEAR clears a refusal decided before that edge and keeps one decided at it or later. The edges are
+  // planned as for an error answer, and checked afterwards.
+  task automatic meet_refusal(input int offset);
+    refusal_against_clear(offset, 1'b0);
+    expect_refusal(offset < 0 ? 0 : 1, 0, $sformatf("refusal decided %0d rise(s) after the CLEAR's edge", offset));
+    release_pending();
+  endtask
+
+  // the HCLK edge of the latest address phase of a CORE_STATUS read
+  real status_address_time = 0.0;
+
+  always @(posedge HCLK)
+    if (HSEL === 1'b1 && HREADY === 1'b1 && HTRANS[1] === 1'b1 && HWRITE === 1'b0 && HADDR == CORE_STATUS)
+      status_address_time = $realtime;
+
+  // CORE_STATUS read back to back across a CLEAR. The shadow's values are at most 32 HCLK cycles old, so every read
+  // whose address phase comes 32 HCLK cycles (and one clk_s cycle, for the refresh's own cycle) or more after the
+  // clearing edge shows LAST_REFUSAL 0, and none that ends before the earliest clearing edge does
+  task automatic refusal_status_age();
+    logic [31:0] value;
+    real write_end;
+    real clearing_first;
+    real clearing_last;
+    real first_seen;
+    int reads;
+    bit cleared;
+    hold_pending();
+    start_request = 1;
+    wait_answers(100);
+    expect_refusal(1, 0, "a start refused while one is pending");
+    read_register(CORE_STATUS, value);
+    if (value[10:8] !== 3'd1)
+      fail($sformatf("read just before the CLEAR: CORE_STATUS %h, LAST_REFUSAL 1 expected", value));
+    write_register(CONTROL, 32'd2);
+    write_end = clear_time;
+    cleared = 1'b0;
+    first_seen = 0.0;
+    reads = 0;
+    clearing_first = 0.0;
+    clearing_last = 0.0;
+    while (reads == 0 || status_address_time < write_end + 64 * hclk_period_ns) begin
+      real age;
+      read_register(CORE_STATUS, value);
+      reads++;
+      if (clear_armed) begin
+        if (!(clear_tied && clear_rises >= 2) && value[10:8] !== 3'd1)
+          fail($sformatf("read ended before the CLEAR took effect: CORE_STATUS %h, LAST_REFUSAL 1 expected",
+                         value));
+        continue;
+      end
+      if (clearing_last == 0.0) begin
+        clearing_first = rise_at(clear_rise[0]);
+        clearing_last = rise_at(clear_rise[1]);
+      end
+      age = (status_address_time - clearing_last) / hclk_period_ns;
+      if (value[10:8] === 3'd0) begin
+        if ($realtime <= clearing_first)
+          fail($sformatf("read ended before the clearing edge shows LAST_REFUSAL 0 (CORE_STATUS %h)", value));
+        if (!cleared) begin
+          cleared = 1'b1;
+          first_seen = age;
+        end
+      end else if (value[10:8] !== 3'd1)
+        fail($sformatf("read %0.1f HCLK cycles after the clearing edge: CORE_STATUS %h, LAST_REFUSAL not 0 or 1",
+                       age, value));
+      else if (cleared)
+        fail($sformatf("read %0.1f HCLK cycles after the clearing edge: CORE_STATUS %h, LAST_REFUSAL 1 after 0",
+                       age, value));
+      else if (status_address_time >= clearing_last + 32 * hclk_period_ns + clk_s_step)
+        fail($sformatf("read %0.1f HCLK cycles after the clearing edge: CORE_STATUS %h, LAST_REFUSAL 0 expected",
+                       age, value));
+    end
+    if (cleared)
+      info($sformatf("%0d reads across the CLEAR, LAST_REFUSAL 0 first read %0.1f HCLK cycles after clearing",
+                     reads, first_seen));
+    if (value[10:8] !== 3'd0)
+      fail($sformatf("read 64 HCLK cycles after the CLEAR write: CORE_STATUS %h, LAST_REFUSAL 0 expected", value));
+    release_pending();
+  endtask
+
   task automatic test_counters();
-    string names [8] = '{"saturation", "clear_saturated", "clear_idle", "clear_traffic", "meet_error",
-                          "meet_success", "reset_idle", "reset_traffic"};
+    string names [16] = '{"saturation", "clear_saturated", "clear_idle", "clear_traffic", "meet_error",
+                           "meet_success", "reset_idle", "reset_traffic", "refusal_pending", "refusal_missing",
+                           "refusal_invalid", "refusal_phase", "meet_refusal_before", "meet_refusal_at",
+                           "meet_refusal_after", "refusal_age"};
     bit found;
     void'($value$plusargs("case=%s", case_name));
     found = 1'b0;
@@ -3444,7 +3599,15 @@
           4: counters_meet_error();
           5: counters_meet_success();
           6: counters_reset_idle();
-          default: counters_reset_traffic();
+          7: counters_reset_traffic();
+          8: refusal_clear_pending();
+          9: refusal_clear_missing();
+          10: refusal_clear_invalid();
+          11: refusal_clear_phase();
+          12: meet_refusal(-1);
+          13: meet_refusal(0);
+          14: meet_refusal(1);
+          default: refusal_status_age();
         endcase
       end
     if (!found)
