--- a/rtl/half_iteration_control.sv
+++ b/rtl/half_iteration_control.sv
@@ -452,7 +452,7 @@
     end
   end
 
-  // refusal cause and phase error
+  // refusal cause and phase error; CLEAR clears both
   always_ff @(posedge core_clock or negedge core_reset_n) begin
     if (!core_reset_n) begin
       last_refusal <= 3'd0;
@@ -466,6 +466,9 @@
         last_refusal <= REFUSAL_MISSING;
       end else if (snapshot_invalid) begin
         last_refusal <= REFUSAL_INVALID;
+      end else if (clear_apply) begin
+        // a refusal or phase fault decided at the clearing edge is kept
+        last_refusal <= 3'd0;
       end
       if (phase_fault) begin
         phase_error <= 1'b1;
