diff --git a/tb/sge_axi_slave.sv b/tb/sge_axi_slave.sv
index 3d2f9b3..7f6ea87 100644
--- a/tb/sge_axi_slave.sv
+++ b/tb/sge_axi_slave.sv
@@ -79,7 +79,7 @@ module sge_axi_slave (
       fault = fault_plan[address];
       fault_plan.delete(address);
     end else if (fault_percent > 0 && random.percent(fault_percent)) begin
-      fault = read_fault_t'(random.range(1, 5));
+      fault = read_fault_t'(random.range(1, FAULT_KINDS - 1));
     end
     return fault;
   endfunction
@@ -88,17 +88,11 @@ module sge_axi_slave (
     read_t r;
     r = reads[0];
     rdata_next = mem.beat(r.address[39:6], beat);
-    rresp_next = 2'b00;
+    rresp_next = fault_response(r.fault, beat);
     rlast_next = beat == 1;
-    if (r.fault == FAULT_SLVERR_FIRST && beat == 0)
-      rresp_next = 2'b10;
-    if (r.fault == FAULT_EXOKAY_FIRST && beat == 0)
-      rresp_next = 2'b01;
-    if (r.fault == FAULT_DECERR_SECOND && beat == 1)
-      rresp_next = 2'b11;
-    if (r.fault == FAULT_EARLY_LAST)
+    if (fault_result(r.fault).early_last)
       rlast_next = 1'b1;
-    if (r.fault == FAULT_MISSING_LAST)
+    if (fault_result(r.fault).missing_last)
       rlast_next = 1'b0;
     rvalid_next = 1'b1;
   endfunction
@@ -106,6 +100,7 @@ module sge_axi_slave (
   always @(posedge mc_clk) begin
     read_t r;
     bit last_beat;
+    bit early;
     cycle++;
     if (!mc_rst_n) begin
       reads.delete();
@@ -137,14 +132,15 @@ module sge_axi_slave (
 
       // data handshake
       if (rvalid && rready) begin
-        last_beat = beat == 1 || reads[0].fault == FAULT_EARLY_LAST;
+        early = fault_result(reads[0].fault).early_last;
+        last_beat = beat == 1 || early;
 
         // the engine stores a zero beat in place of the missing second beat
         if (!stored_of.exists(reads[0].serial))
           stored_of[reads[0].serial] = 0;
         stored_of[reads[0].serial]++;
         beats_stored++;
-        if (reads[0].fault == FAULT_EARLY_LAST) begin
+        if (early) begin
           stored_of[reads[0].serial]++;
           beats_stored++;
           fills_stored++;
diff --git a/tb/sge_ref_model.sv b/tb/sge_ref_model.sv
index 457be22..cd50681 100644
--- a/tb/sge_ref_model.sv
+++ b/tb/sge_ref_model.sv
@@ -13,8 +13,10 @@ package sge_ref_model;
     int          block_len;
   } config_t;
 
+  // a response other than OKAY on each beat, and the two RLAST faults
   typedef struct {
-    bit resp_error;
+    bit first_error;
+    bit second_error;
     bit early_last;
     bit missing_last;
   } read_result_t;
@@ -226,7 +228,7 @@ package sge_ref_model;
           read_of[p] = number_of[line_of[p]];
       results = new[lines.size()];
       foreach (results[r])
-        results[r] = '{0, 0, 0};
+        results[r] = '{0, 0, 0, 0};
     endfunction
 
     function int beat_count();
@@ -238,7 +240,9 @@ package sge_ref_model;
       if (!present[p])
         return '0;
       r = results[read_of[p]];
-      if (r.early_last && offset_of[p] >= 4)
+      if (offset_of[p] < 4 && r.first_error)
+        return '0;
+      if (offset_of[p] >= 4 && (r.early_last || r.second_error))
         return '0;
       return mem.element({line_of[p], 3'(offset_of[p]), 3'b000});
     endfunction
@@ -252,7 +256,7 @@ package sge_ref_model;
 
     function bit read_error();
       foreach (results[r])
-        if (results[r].resp_error || results[r].early_last || results[r].missing_last)
+        if (results[r].first_error || results[r].second_error || results[r].early_last || results[r].missing_last)
           return 1;
       return 0;
     endfunction
diff --git a/tb/sge_tb.sv b/tb/sge_tb.sv
index b59cd2a..15006c3 100644
--- a/tb/sge_tb.sv
+++ b/tb/sge_tb.sv
@@ -1426,9 +1426,41 @@ module sge_tb;
     end
   endtask
 
+  // every offset of each line, then repeats, at distinct random positions
+  function automatic void crowd_lines(ref logic [31:0] indices[$], input config_t c, input logic [33:0] lines[$],
+                                      input int per_line);
+    logic [31:0] positions[$];
+    int          k;
+    foreach (indices[p])
+      positions.push_back(p);
+    shuffle(positions);
+    k = 0;
+    foreach (lines[i])
+      for (int e = 0; e < per_line; e++)
+        indices[positions[k++]] = index_of(c, lines[i], e % 8);
+  endfunction
+
+  // a random block with these reads crowded and given these faults, counted in key order before crowding
+  task automatic crowded_block(config_t c, int lines_used, int reads_at[$], read_fault_t faults[$], int per_line);
+    logic [31:0] indices[$];
+    logic [33:0] lines[$];
+    logic [33:0] chosen[$];
+    random_indices(indices, c.block_len, lines_used);
+    lines_of(c, indices, lines);
+    foreach (reads_at[i])
+      chosen.push_back(lines[reads_at[i] < 0 ? reads_at[i] + lines.size() : reads_at[i]]);
+    crowd_lines(indices, c, chosen, per_line);
+    foreach (chosen[i])
+      slave.fault_plan[{chosen[i], 6'd0}] = faults[i];
+    send_indices(indices);
+  endtask
+
   task automatic test_read_errors();
     config_t     c;
+    config_t     single;
     logic [31:0] indices[$];
+    logic [33:0] lines[$];
+    read_fault_t faults[$];
     c = make_config(40'h20_0000_0000, 5, 4, 11, 13, 0, 5, 128);
     send_config(c);
 
@@ -1453,7 +1485,42 @@ module sge_tb;
     send_indices(indices);
     send_random_block(c, 60);
     send_random_block(c, 128);
+
+    // beats of one line with different responses, each line at 16 positions
+    crowded_block(c, 60, '{5, 20, 35, 50}, '{FAULT_SLVERR_FIRST, FAULT_SLVERR_SECOND, FAULT_DECERR_FIRST,
+                                             FAULT_DECERR_SECOND}, 16);
+    crowded_block(c, 60, '{0, 12, 30}, '{FAULT_EXOKAY_FIRST, FAULT_EXOKAY_SECOND, FAULT_ERROR_BOTH}, 12);
+    send_random_block(c, 60);
+
+    // error beats on the neighbours of an early RLAST, and on the beat that carries one
+    crowded_block(c, 60, '{9, 10, 11, 20, 21, 22, 23},
+                  '{FAULT_DECERR_FIRST, FAULT_EARLY_LAST, FAULT_SLVERR_SECOND, FAULT_SLVERR_EARLY_LAST,
+                    FAULT_DECERR_MISSING_LAST, FAULT_MISSING_LAST, FAULT_SLVERR_FIRST}, 10);
+
+    // an error on the last read of a block, then on the first and the last
+    crowded_block(c, 60, '{-1}, '{FAULT_SLVERR_SECOND}, 20);
+    crowded_block(c, 40, '{0, -1}, '{FAULT_DECERR_FIRST, FAULT_ERROR_BOTH}, 12);
+    send_random_block(c, 60);
+
+    // one line, read once, under four indices with a repeat and both halves used
+    single = c;
+    single.block_len = 4;
+    send_config(single);
+    faults = '{FAULT_SLVERR_FIRST, FAULT_DECERR_SECOND, FAULT_SLVERR_EARLY_LAST};
+    foreach (faults[i]) begin
+      random_indices(indices, 4, 1);
+      lines_of(single, indices, lines);
+      indices = '{index_of(single, lines[0], 1), index_of(single, lines[0], 6), index_of(single, lines[0], 6),
+                  index_of(single, lines[0], 3)};
+      slave.fault_plan[{lines[0], 6'd0}] = faults[i];
+      send_indices(indices);
+    end
+    send_random_block(single, 2);
+    send_config(c);
+    send_random_block(c, 128);
     wait_quiet();
+    if (slave.fault_plan.size() != 0)
+      fail($sformatf("read_errors: %0d planned faults never met their read", slave.fault_plan.size()));
   endtask
 
   task automatic test_backpressure();
diff --git a/tb/sge_tb_pkg.sv b/tb/sge_tb_pkg.sv
index 65834e5..2e9c737 100644
--- a/tb/sge_tb_pkg.sv
+++ b/tb/sge_tb_pkg.sv
@@ -10,9 +10,17 @@ package sge_tb_pkg;
     FAULT_DECERR_SECOND,
     FAULT_EXOKAY_FIRST,
     FAULT_EARLY_LAST,
-    FAULT_MISSING_LAST
+    FAULT_MISSING_LAST,
+    FAULT_SLVERR_SECOND,
+    FAULT_DECERR_FIRST,
+    FAULT_EXOKAY_SECOND,
+    FAULT_ERROR_BOTH,
+    FAULT_SLVERR_EARLY_LAST,
+    FAULT_DECERR_MISSING_LAST
   } read_fault_t;
 
+  localparam int FAULT_KINDS = FAULT_DECERR_MISSING_LAST + 1;
+
   typedef struct {
     logic [39:0] address;
     read_fault_t fault;
@@ -25,11 +33,30 @@ package sge_tb_pkg;
     bit           user;
   } input_beat_t;
 
+  // rresp of each beat of a read, SLVERR, DECERR or EXOKAY where the fault puts one
+  function automatic logic [1:0] fault_response(read_fault_t fault, int beat);
+    if (beat == 0) begin
+      case (fault)
+        FAULT_SLVERR_FIRST, FAULT_ERROR_BOTH, FAULT_SLVERR_EARLY_LAST: return 2'b10;
+        FAULT_DECERR_FIRST: return 2'b11;
+        FAULT_EXOKAY_FIRST: return 2'b01;
+        default: return 2'b00;
+      endcase
+    end
+    case (fault)
+      FAULT_SLVERR_SECOND: return 2'b10;
+      FAULT_DECERR_SECOND, FAULT_ERROR_BOTH, FAULT_DECERR_MISSING_LAST: return 2'b11;
+      FAULT_EXOKAY_SECOND: return 2'b01;
+      default: return 2'b00;
+    endcase
+  endfunction
+
   function automatic read_result_t fault_result(read_fault_t fault);
     read_result_t r;
-    r.resp_error = fault inside {FAULT_SLVERR_FIRST, FAULT_DECERR_SECOND, FAULT_EXOKAY_FIRST};
-    r.early_last = fault == FAULT_EARLY_LAST;
-    r.missing_last = fault == FAULT_MISSING_LAST;
+    r.early_last = fault inside {FAULT_EARLY_LAST, FAULT_SLVERR_EARLY_LAST};
+    r.missing_last = fault inside {FAULT_MISSING_LAST, FAULT_DECERR_MISSING_LAST};
+    r.first_error = fault_response(fault, 0) != 2'b00;
+    r.second_error = !r.early_last && fault_response(fault, 1) != 2'b00;
     return r;
   endfunction
 
