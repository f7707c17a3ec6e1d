diff -ruN a/rtl/sge.sv b/rtl/sge.sv
--- a/rtl/sge.sv
+++ b/rtl/sge.sv
@@ -48,10 +48,6 @@
   logic mc_rst;
   logic mc_xing_rst;
   logic mc_pointer_clear;
-  logic core_ar_peer_zero;
-  logic core_return_peer_zero;
-  logic mc_ar_peer_zero;
-  logic mc_return_peer_zero;
   logic mc_idle;
 
   sge_reset_ctrl u_reset_ctrl (
@@ -59,15 +55,11 @@
     .mc_clk                (mc_clk),
     .core_rst_n            (core_rst_n),
     .mc_rst_n              (mc_rst_n),
-    .core_ar_peer_zero     (core_ar_peer_zero),
-    .core_return_peer_zero (core_return_peer_zero),
     .core_rst              (core_rst),
     .core_xing_rst         (core_xing_rst),
     .core_pointer_clear    (core_pointer_clear),
     .lines_lost            (lines_lost),
     .mem_drained           (mem_drained),
-    .mc_ar_peer_zero       (mc_ar_peer_zero),
-    .mc_return_peer_zero   (mc_return_peer_zero),
     .mc_idle               (mc_idle),
     .mc_rst                (mc_rst),
     .mc_xing_rst           (mc_xing_rst),
@@ -497,13 +489,11 @@
     .push_valid         (ar_push_valid),
     .push_ready         (ar_push_ready),
     .push_line          (ar_push_line),
-    .core_peer_zero     (core_ar_peer_zero),
     .mc_xing_rst        (mc_xing_rst),
     .mc_pointer_clear   (mc_pointer_clear),
     .pop_valid          (line_valid),
     .pop_ready          (line_ready),
-    .pop_line           (line_address),
-    .mc_peer_zero       (mc_ar_peer_zero)
+    .pop_line           (line_address)
   );
 
   // memory side
@@ -558,10 +548,8 @@
     .write_error        (return_write_error),
     .write_full         (return_write_full),
     .write_busy         (return_write_busy),
-    .mc_peer_zero       (mc_return_peer_zero),
     .core_xing_rst      (core_xing_rst),
     .core_pointer_clear (core_pointer_clear),
-    .core_peer_zero     (core_return_peer_zero),
     .ret_valid          (ret_valid),
     .ret_ready          (ret_ready),
     .ret_data           (ret_data),
diff -ruN a/rtl/sge_ar_fifo.sv b/rtl/sge_ar_fifo.sv
--- a/rtl/sge_ar_fifo.sv
+++ b/rtl/sge_ar_fifo.sv
@@ -9,14 +9,12 @@
   input  logic        push_valid,
   output logic        push_ready,
   input  logic [33:0] push_line,
-  output logic        core_peer_zero,
 
   input  logic        mc_xing_rst,
   input  logic        mc_pointer_clear,
   output logic        pop_valid,
   input  logic        pop_ready,
-  output logic [33:0] pop_line,
-  output logic        mc_peer_zero
+  output logic [33:0] pop_line
 );
 
   function automatic logic [4:0] to_gray(input logic [4:0] value);
@@ -56,7 +54,6 @@
   assign full = (write_binary[4] != read_seen_binary[4]) && (write_binary[3:0] == read_seen_binary[3:0]);
   assign push_ready = !core_xing_rst && !full;
   assign push = push_valid && push_ready;
-  assign core_peer_zero = (read_gray_seen == 5'd0);
 
   sge_clock_gate u_core_pointer_gate (
     .clk         (core_clk),
@@ -107,7 +104,6 @@
   assign pop_valid = (write_gray_seen != read_gray) && !mc_xing_rst;
   assign pop = pop_valid && pop_ready;
   assign pop_line = storage[read_binary[3:0]];
-  assign mc_peer_zero = (write_gray_seen == 5'd0);
 
   sge_clock_gate u_mc_pointer_gate (
     .clk         (mc_unit_clk),
diff -ruN a/rtl/sge_reset_ctrl.sv b/rtl/sge_reset_ctrl.sv
--- a/rtl/sge_reset_ctrl.sv
+++ b/rtl/sge_reset_ctrl.sv
@@ -4,16 +4,12 @@
   input  logic core_rst_n,
   input  logic mc_rst_n,
 
-  input  logic core_ar_peer_zero,
-  input  logic core_return_peer_zero,
   output logic core_rst,
   output logic core_xing_rst,
   output logic core_pointer_clear,
   output logic lines_lost,
   output logic mem_drained,
 
-  input  logic mc_ar_peer_zero,
-  input  logic mc_return_peer_zero,
   input  logic mc_idle,
   output logic mc_rst,
   output logic mc_xing_rst,
@@ -28,6 +24,7 @@
   logic       core_any_rst;
   logic       core_hold;
   logic       core_cleared;
+  logic       core_status;
   logic       mc_ready_seen;
 
   logic       mc_own_n;
@@ -36,6 +33,7 @@
   logic       mc_any_rst;
   logic       mc_hold;
   logic       mc_cleared;
+  logic       core_status_seen;
   logic       mc_ready;
 
   // core domain resets
@@ -69,12 +67,19 @@
       core_cleared <= 1'b0;
     end else begin
       core_cleared <= core_hold;
-      if (core_cleared && core_ar_peer_zero && core_return_peer_zero && mc_ready_seen) begin
+      if (core_cleared && mc_ready_seen) begin
         core_hold <= 1'b0;
       end
     end
   end
 
+  // Pointers-cleared status, read by the memory side. It rises one edge after
+  // the pointers are cleared, so that the memory side's pointer synchronizers
+  // hold the cleared pointers by the time it arrives there.
+  always_ff @(posedge core_clk) begin
+    core_status <= !core_any_rst && (core_status || core_cleared);
+  end
+
   assign core_xing_rst = core_any_rst || core_hold;
   assign core_pointer_clear = core_hold && !core_any_rst;
   assign mem_drained = mc_ready_seen && !core_xing_rst;
@@ -99,6 +104,14 @@
 
   assign mc_any_rst = mc_rst || !core_into_mc_stage[1];
 
+  // core status into the mc domain, cleared while either reset is seen here
+  sge_sync_clear #(.WIDTH(1)) u_status_sync (
+    .clk      (mc_clk),
+    .clear    (mc_any_rst),
+    .async_in (core_status),
+    .sync_out (core_status_seen)
+  );
+
   // mc crossing logic
   always_ff @(posedge mc_clk) begin
     if (mc_any_rst) begin
@@ -106,7 +119,7 @@
       mc_cleared <= 1'b0;
     end else begin
       mc_cleared <= mc_hold;
-      if (mc_cleared && mc_ar_peer_zero && mc_return_peer_zero) begin
+      if (mc_cleared && core_status_seen) begin
         mc_hold <= 1'b0;
       end
     end
@@ -115,13 +128,16 @@
   assign mc_xing_rst = mc_any_rst || mc_hold;
   assign mc_pointer_clear = mc_hold && !mc_any_rst;
 
-  // memory side ready and drained, read by the core
+  // Memory side ready and drained, read by the core. It is also the memory
+  // side's pointers-cleared status, since it rises only after the memory side
+  // has cleared its pointers and left its hold.
   always_ff @(posedge mc_clk) begin
     mc_ready <= !mc_xing_rst && mc_idle;
   end
 
-  sge_sync #(.WIDTH(1)) u_ready_sync (
+  sge_sync_clear #(.WIDTH(1)) u_ready_sync (
     .clk      (core_clk),
+    .clear    (core_any_rst),
     .async_in (mc_ready),
     .sync_out (mc_ready_seen)
   );
diff -ruN a/rtl/sge_return_fifo.sv b/rtl/sge_return_fifo.sv
--- a/rtl/sge_return_fifo.sv
+++ b/rtl/sge_return_fifo.sv
@@ -11,11 +11,9 @@
   input  logic         write_error,
   output logic         write_full,
   output logic         write_busy,
-  output logic         mc_peer_zero,
 
   input  logic         core_xing_rst,
   input  logic         core_pointer_clear,
-  output logic         core_peer_zero,
   output logic         ret_valid,
   input  logic         ret_ready,
   output logic [255:0] ret_data,
@@ -80,7 +78,6 @@
 
   assign read_seen_binary = from_gray(read_gray_seen);
   assign write_full = (write_binary[6] != read_seen_binary[6]) && (write_binary[5:0] == read_seen_binary[5:0]);
-  assign mc_peer_zero = (read_gray_seen == 7'd0);
   assign write_busy = ram_write_busy || write_publish;
 
   sge_clock_gate u_write_pointer_gate (
@@ -148,7 +145,6 @@
 
   assign write_seen_binary = from_gray(write_gray_seen);
   assign not_empty = (write_seen_binary != read_binary);
-  assign core_peer_zero = (write_gray_seen == 7'd0);
   assign issue = not_empty && (outstanding != 3'(READS_AHEAD)) && !core_xing_rst;
 
   sge_clock_gate u_return_gate (
diff -ruN a/rtl/sge_sync_clear.sv b/rtl/sge_sync_clear.sv
--- a/rtl/sge_sync_clear.sv
+++ b/rtl/sge_sync_clear.sv
@@ -0,0 +1,26 @@
+module sge_sync_clear #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic             clear,
+  input  logic [WIDTH-1:0] async_in,
+  output logic [WIDTH-1:0] sync_out
+);
+
+  logic [WIDTH-1:0] stage1;
+  logic [WIDTH-1:0] stage2;
+
+  // the clear comes from the receiving domain, so it gates the first stage
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      stage1 <= '0;
+      stage2 <= '0;
+    end else begin
+      stage1 <= async_in;
+      stage2 <= stage1;
+    end
+  end
+
+  assign sync_out = stage2;
+
+endmodule
