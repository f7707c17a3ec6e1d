diff -u a/rtl/sge_mc_read.sv b/rtl/sge_mc_read.sv
--- a/rtl/sge_mc_read.sv
+++ b/rtl/sge_mc_read.sv
@@ -72,6 +72,7 @@
   logic         emit_fill;
   logic         take;
   logic         line_done;
+  logic         beat_zero;
 
   // unit gate, from wake terms on the free-running clock
   assign unit_enable = xing_rst || (in_flight != 6'd0) || dropping || line_valid || capture_valid
@@ -219,7 +220,9 @@
   end
 
   assign beat_valid = (emit_fill || take) && !drop;
-  assign beat_data = fill_pending ? 256'd0 : source_data;
+  // zero data for a fill or an error response
+  assign beat_zero = fill_pending || (source_resp != 2'b00);
+  assign beat_data = beat_zero ? 256'd0 : source_data;
   assign beat_error = fill_pending || (source_resp != 2'b00) || (second && !source_last);
 
 endmodule
