--- a/rtl/half_iteration_control.sv
+++ b/rtl/half_iteration_control.sv
@@ -384,11 +384,17 @@
       error_backlog <= error_backlog + {5'd0, error_arrivals} - {7'd0, answer_error};
       sector_done <= codeword_leaves | answer_error;
       sector_error <= answer_error;
-      if (codeword_leaves) begin
-        done_count <= done_count + 8'd1;
-      end
-      if (answer_error) begin
-        error_count <= error_count + 8'd1;
+      // an answer at the clearing edge is counted after the clear
+      if (clear_apply) begin
+        done_count <= {7'd0, codeword_leaves};
+        error_count <= {7'd0, answer_error};
+      end else begin
+        if (codeword_leaves && (done_count != 8'hff)) begin
+          done_count <= done_count + 8'd1;
+        end
+        if (answer_error && (error_count != 8'hff)) begin
+          error_count <= error_count + 8'd1;
+        end
       end
     end
   end
