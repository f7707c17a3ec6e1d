diff -ruN a/tb/sge_ref_model.sv b/tb/sge_ref_model.sv
--- a/tb/sge_ref_model.sv
+++ b/tb/sge_ref_model.sv
@@ -240,7 +240,10 @@
       if (!present[p])
         return '0;
       r = results[read_of[p]];
-      if (offset_of[p] < 4 && r.first_error)
+
+      // From release 1.6 a line whose first beat has an error response is zero in full, whatever
+      // its second beat returns. The older parts judge each beat by its own response.
+      if (r.first_error)
         return '0;
       if (offset_of[p] >= 4 && (r.early_last || r.second_error))
         return '0;
diff -ruN a/tb/sge_tb.sv b/tb/sge_tb.sv
--- a/tb/sge_tb.sv
+++ b/tb/sge_tb.sv
@@ -588,6 +588,45 @@
     else if (m_axi_rvalid && m_axi_rready)
       return_second = !return_second && !m_axi_rlast;
 
+  // Beats taken on the last edges before m_axi_rready falls wait in the read unit's skid buffer.
+  bit         skid_watch = 0;
+  int         skid_falls = 0;
+  int         skid_poisoned = 0;
+  bit         recent_first[$];
+  logic [1:0] recent_resp[$];
+  bit         watch_second = 0;
+  bit         rready_before = 0;
+
+  always @(posedge mc_clk) begin
+    bit pair;
+    if (!mc_rst_n)
+      watch_second = 0;
+    if (!mc_rst_n || !core_rst_n) begin
+      recent_first.delete();
+      recent_resp.delete();
+      rready_before = 0;
+    end else begin
+      if (skid_watch && rready_before && !m_axi_rready) begin
+        skid_falls++;
+        pair = 0;
+        for (int i = 0; i + 1 < recent_first.size(); i++)
+          if (recent_first[i] && recent_resp[i] != 2'b00 && !recent_first[i+1] && recent_resp[i+1] == 2'b00)
+            pair = 1;
+        skid_poisoned += int'(pair);
+      end
+      if (m_axi_rvalid && m_axi_rready) begin
+        recent_first.push_back(!watch_second);
+        recent_resp.push_back(m_axi_rresp);
+        if (recent_first.size() > 3) begin
+          void'(recent_first.pop_front());
+          void'(recent_resp.pop_front());
+        end
+        watch_second = !watch_second && !m_axi_rlast;
+      end
+      rready_before = m_axi_rready;
+    end
+  end
+
   // finishing edge of the return path, where an early RLAST takes one more cycle for its zero beat
   function automatic void return_beat(ref int finish, ref bit second_beat, ref int fills, input int taken_at);
     bit early;
@@ -1608,6 +1647,184 @@
       fail($sformatf("read_errors: %0d planned faults never met their read", slave.fault_plan.size()));
   endtask
 
+  // the reads of a crowded block, planned by key order before crowding
+  function automatic void poisoned_indices(ref logic [31:0] indices[$], ref logic [33:0] chosen[$], input config_t c,
+                                           input int lines_used, input int reads_at[$], input read_fault_t faults[$],
+                                           input int per_line);
+    logic [33:0] lines[$];
+    random_indices(indices, c.block_len, lines_used);
+    lines_of(c, indices, lines);
+    chosen.delete();
+    foreach (reads_at[i])
+      chosen.push_back(lines[reads_at[i] < 0 ? reads_at[i] + lines.size() : reads_at[i]]);
+    crowd_lines(indices, c, chosen, per_line);
+    foreach (chosen[i])
+      slave.fault_plan[{chosen[i], 6'd0}] = faults[i];
+  endfunction
+
+  function automatic int read_number(config_t c, logic [31:0] indices[$], logic [33:0] line);
+    logic [33:0] lines[$];
+    lines_of(c, indices, lines);
+    foreach (lines[i])
+      if (lines[i] == line)
+        return i;
+    fail($sformatf("bench: line %h not read by its block", line));
+    return 0;
+  endfunction
+
+  // A line whose first beat has an error response is delivered as zero in full from release 1.6.
+  task automatic test_poisoned_lines();
+    config_t     c;
+    config_t     single;
+    config_t     wide;
+    logic [31:0] indices[$];
+    logic [33:0] chosen[$];
+    logic [33:0] lines[$];
+    input_beat_t beats[$];
+    read_fault_t poison[3];
+    int          offsets[4];
+    longint      stored;
+    int          k;
+    c = make_config(40'h21_0000_0000, 5, 4, 11, 13, 0, 5, 128);
+    poison = '{FAULT_SLVERR_FIRST, FAULT_DECERR_FIRST, FAULT_EXOKAY_FIRST};
+    offsets = '{1, 4, 6, 7};
+    send_config(c);
+
+    // each pair of responses, on lines read at all eight offsets
+    crowded_block(c, 60, '{4, 15, 26, 37, 48}, '{FAULT_SLVERR_FIRST, FAULT_DECERR_FIRST, FAULT_EXOKAY_FIRST,
+                                                  FAULT_SLVERR_SECOND, FAULT_ERROR_BOTH}, 16);
+    crowded_block(c, 60, '{3, 20, 40, 55}, '{FAULT_SLVERR_EARLY_LAST, FAULT_DECERR_FIRST_MISSING_LAST,
+                                              FAULT_EXOKAY_SECOND, FAULT_DECERR_MISSING_LAST}, 16);
+
+    // a poisoned line, then a good one in the next read
+    crowded_block(c, 60, '{10, 11, 30, 31, 50, 51}, '{FAULT_SLVERR_FIRST, FAULT_NONE, FAULT_SLVERR_EARLY_LAST,
+                                                       FAULT_NONE, FAULT_DECERR_FIRST_MISSING_LAST, FAULT_NONE}, 16);
+    crowded_block(c, 40, '{-1}, '{FAULT_EXOKAY_FIRST}, 16);
+    crowded_block(c, 40, '{0, -1}, '{FAULT_NONE, FAULT_SLVERR_EARLY_LAST}, 16);
+    crowded_block(c, 40, '{0}, '{FAULT_NONE}, 16);
+    wait_quiet();
+
+    // second beats one or more cycles late, and beats with random gaps
+    for (int round = 0; round < 4; round++) begin
+      slave.rvalid_percent = round < 2 ? 100 : 55;
+      poisoned_indices(indices, chosen, c, 50, '{5, 6, 20, 21, 40}, '{poison[round % 3], FAULT_NONE, FAULT_SLVERR_FIRST,
+                                                                       FAULT_NONE, poison[(round + 1) % 3]}, 16);
+      slave.gap_plan[{chosen[0], 6'd0}] = 1 + round;
+      slave.gap_plan[{chosen[2], 6'd0}] = 2 + 9 * round;
+      slave.gap_plan[{chosen[4], 6'd0}] = 1;
+      send_indices(indices);
+      wait_quiet();
+    end
+    slave_defaults();
+
+    // one line, read once, under four indices with a repeat and both halves used
+    single = c;
+    single.block_len = 4;
+    send_config(single);
+    foreach (poison[i]) begin
+      random_indices(indices, 4, 1);
+      lines_of(single, indices, lines);
+      indices = '{index_of(single, lines[0], 1), index_of(single, lines[0], 6), index_of(single, lines[0], 6),
+                  index_of(single, lines[0], 3)};
+      slave.fault_plan[{lines[0], 6'd0}] = poison[i];
+      send_indices(indices);
+      random_indices(indices, 4, 1);
+      send_indices(indices);
+    end
+    wait_quiet();
+
+    // The gathered stream is held, so the return buffer fills and m_axi_rready falls in a run of
+    // back-to-back beats. Every other line has a poisoned first beat, one line later in odd rounds,
+    // so in some round the beats that wait behind the full buffer hold a poisoned line and the
+    // good one after it. Every line is read at offsets 1, 4, 6 and 7.
+    wide = c;
+    wide.block_len = 256;
+    skid_watch = 1;
+    for (int round = 0; round < 4; round++) begin
+      output_hold = 1;
+      send_config(single);
+      for (int b = 0; b < 2; b++) begin
+        random_indices(indices, 4, 1);
+        send_indices(indices);
+      end
+      send_config(wide);
+      random_indices(indices, 256, 64);
+      lines_of(wide, indices, lines);
+      foreach (indices[p])
+        indices[p] = index_of(wide, lines[p / 4], offsets[p % 4]);
+      shuffle(indices);
+      foreach (lines[i])
+        if ((i + round) % 2 == 0)
+          slave.fault_plan[{lines[i], 6'd0}] = poison[(i / 2 + round) % 3];
+      send_indices(indices);
+      wait_mc(1500);
+      output_hold = 0;
+      wait_quiet();
+    end
+    skid_watch = 0;
+    $display("poisoned_lines: m_axi_rready fell %0d times behind a held stream, %0d times with a poisoned line in the last three beats taken",
+             skid_falls, skid_poisoned);
+    if (skid_poisoned == 0)
+      fail("bench: no poisoned line waited behind the full return buffer");
+
+    // memory-side reset between the two beats of a poisoned line, then a block checked in full
+    send_config(c);
+    for (int round = 0; round < 3; round++) begin
+      poisoned_indices(indices, chosen, c, 40, '{3 + 6 * round, 4 + 6 * round}, '{poison[round], FAULT_NONE}, 16);
+      slave.gap_plan[{chosen[0], 6'd0}] = 200;
+      k = read_number(c, indices, chosen[0]);
+      stored = slave.beats_stored;
+      send_indices(indices);
+      wait_beats(stored + 2 * k + 1);
+      wait_mc(10 + 15 * round);
+      reset_pulse(0, 1);
+      slave_defaults();
+      wait_quiet();
+      slave.fault_plan.delete();
+      crowded_block(c, 40, '{0, 1, -1}, '{FAULT_NONE, poison[(round + 1) % 3], FAULT_NONE}, 16);
+      wait_quiet();
+    end
+
+    // Core reset alone with a poisoned line in flight: half returned with its second beat dropped
+    // after the release, half returned with both beats before it, or not yet returned.
+    for (int round = 0; round < 3; round++) begin
+      send_config(c);
+      poisoned_indices(indices, chosen, c, 40, '{6}, '{poison[round]}, 16);
+      k = read_number(c, indices, chosen[0]);
+      stored = slave.beats_stored;
+      if (round == 0)
+        slave.gap_plan[{chosen[0], 6'd0}] = 80;
+      send_indices(indices);
+      if (round < 2) begin
+        wait_beats(stored + 2 * k + 1);
+        wait_mc(1);
+      end else begin
+        wait_all_reads(0);
+      end
+      poisoned_indices(indices, chosen, c, 40, '{0, 1, 2}, '{FAULT_NONE, poison[(round + 1) % 3], FAULT_NONE}, 16);
+      beats.delete();
+      add_config(beats, c);
+      add_indices(beats, indices);
+      core_reset_with(beats);
+      slave_defaults();
+      wait_quiet();
+    end
+
+    // random faults with the rule's cases mixed in
+    slave.fault_percent = 30;
+    slave.rvalid_percent = 70;
+    output_ready_percent = 60;
+    for (int b = 0; b < 6; b++)
+      send_random_block(c, random.range(20, 128));
+    wait_quiet();
+    slave_defaults();
+    if (slave.fault_plan.size() != 0) begin
+      logic [39:0] address;
+      void'(slave.fault_plan.first(address));
+      fail($sformatf("poisoned_lines: %0d planned faults never met their read, the first at %h", slave.fault_plan.size(), address));
+    end
+  endtask
+
   task automatic test_backpressure();
     config_t     c;
     logic [31:0] indices[$];
@@ -2428,7 +2645,13 @@
       "lines":        test_lines();
       "config":       test_config();
       "malformed":    test_malformed();
-      "read_errors":  test_read_errors();
+      "read_errors": begin
+        start_part("read_errors", 1);
+        test_read_errors();
+        start_part("poisoned_lines", 0);
+        test_poisoned_lines();
+      end
+      "poisoned_lines": test_poisoned_lines();
       "backpressure": test_backpressure();
       "idle":         test_idle();
       "reset_alone":  test_reset_alone();
diff -ruN a/tb/sge_tb_pkg.sv b/tb/sge_tb_pkg.sv
--- a/tb/sge_tb_pkg.sv
+++ b/tb/sge_tb_pkg.sv
@@ -16,10 +16,11 @@
     FAULT_EXOKAY_SECOND,
     FAULT_ERROR_BOTH,
     FAULT_SLVERR_EARLY_LAST,
-    FAULT_DECERR_MISSING_LAST
+    FAULT_DECERR_MISSING_LAST,
+    FAULT_DECERR_FIRST_MISSING_LAST
   } read_fault_t;
 
-  localparam int FAULT_KINDS = FAULT_DECERR_MISSING_LAST + 1;
+  localparam int FAULT_KINDS = FAULT_DECERR_FIRST_MISSING_LAST + 1;
 
   typedef struct {
     logic [39:0] address;
@@ -38,7 +39,7 @@
     if (beat == 0) begin
       case (fault)
         FAULT_SLVERR_FIRST, FAULT_ERROR_BOTH, FAULT_SLVERR_EARLY_LAST: return 2'b10;
-        FAULT_DECERR_FIRST: return 2'b11;
+        FAULT_DECERR_FIRST, FAULT_DECERR_FIRST_MISSING_LAST: return 2'b11;
         FAULT_EXOKAY_FIRST: return 2'b01;
         default: return 2'b00;
       endcase
@@ -54,7 +55,7 @@
   function automatic read_result_t fault_result(read_fault_t fault);
     read_result_t r;
     r.early_last = fault inside {FAULT_EARLY_LAST, FAULT_SLVERR_EARLY_LAST};
-    r.missing_last = fault inside {FAULT_MISSING_LAST, FAULT_DECERR_MISSING_LAST};
+    r.missing_last = fault inside {FAULT_MISSING_LAST, FAULT_DECERR_MISSING_LAST, FAULT_DECERR_FIRST_MISSING_LAST};
     r.first_error = fault_response(fault, 0) != 2'b00;
     r.second_error = !r.early_last && fault_response(fault, 1) != 2'b00;
     return r;
