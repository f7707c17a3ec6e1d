diff -ruN a/rtl/sge_mc_read.sv b/rtl/sge_mc_read.sv
--- a/rtl/sge_mc_read.sv
+++ b/rtl/sge_mc_read.sv
@@ -73,6 +73,7 @@
   logic         take;
   logic         line_done;
   logic         beat_zero;
+  logic         first_error;
 
   // unit gate, from wake terms on the free-running clock
   assign unit_enable = xing_rst || (in_flight != 6'd0) || dropping || line_valid || capture_valid
@@ -219,9 +220,23 @@
     end
   end
 
+  // Release 1.6: a line whose first beat has an error response is delivered
+  // as zero in full. The bit loads at every take, with the beat's error on a
+  // first beat and 0 on a second beat, which is the next state that the spare
+  // cells build; the memory side's reset clears it. A first beat with RLAST is
+  // followed by a fill, which is zero anyway, and the next take loads the bit.
+  always_ff @(posedge unit_clk) begin
+    if (rst) begin
+      first_error <= 1'b0;
+    end else if (take) begin
+      first_error <= !second && (source_resp != 2'b00);
+    end
+  end
+
   assign beat_valid = (emit_fill || take) && !drop;
-  // zero data for a fill or an error response
-  assign beat_zero = fill_pending || (source_resp != 2'b00);
+  // zero data for a fill, an error response, or a second beat of a line whose
+  // first beat had an error response
+  assign beat_zero = fill_pending || (source_resp != 2'b00) || (second && first_error);
   assign beat_data = beat_zero ? 256'd0 : source_data;
   assign beat_error = fill_pending || (source_resp != 2'b00) || (second && !source_last);
 
