diff -ruN a/tb/sge_tb.sv b/tb/sge_tb.sv
--- a/tb/sge_tb.sv
+++ b/tb/sge_tb.sv
@@ -28,6 +28,7 @@
 
   real    core_period = period_option("period_ns=%f", 0.909);
   real    mc_period = period_option("mc_period_ns=%f", 1.25);
+  real    given_mc_period = period_option("mc_period_ns=%f", 1.25);
   real    slow_period = slower_period();
   real    reset_ns = 16.0 * slower_period();
   realtime core_rise = 0.0;
@@ -55,9 +56,9 @@
     real high;
     real low;
     #0.37;
-    high = $floor(mc_period * 500.0 + 0.5) / 1000.0;
-    low = $floor(mc_period * 1000.0 + 0.5) / 1000.0 - high;
     forever begin
+      high = $floor(mc_period * 500.0 + 0.5) / 1000.0;
+      low = $floor(mc_period * 1000.0 + 0.5) / 1000.0 - high;
       mc_clk = 1'b1;
       #(high);
       mc_clk = 1'b0;
@@ -553,66 +554,129 @@
   always @(negedge mc_clk)
     sge_macro_check::mc_idle = engine_idle();
 
+  // lines and beats that crossed since the last reset, counted at the ports once any drain is over
+  longint  lines_crossed = 0;
+  longint  beats_crossed = 0;
+  realtime last_line_time = 0.0;
+  realtime last_beat_time = 0.0;
+
+  always @(negedge core_rst_n or negedge mc_rst_n) begin
+    lines_crossed = 0;
+    beats_crossed = 0;
+  end
+
+  always @(posedge mc_clk) begin
+    if (m_axi_arvalid && m_axi_arready) begin
+      last_line_time = $realtime;
+      if (core_rst_n && mc_rst_n && !drain_pending)
+        lines_crossed++;
+    end
+    if (m_axi_rvalid && m_axi_rready) begin
+      last_beat_time = $realtime;
+      if (core_rst_n && mc_rst_n && !drain_pending)
+        beats_crossed++;
+    end
+  end
+
+  // Beats are counted two to a read, as the engine counts them, so that an early RLAST can be told
+  // from the RLAST of a second beat.
+  bit return_second = 0;
+
+  always @(posedge mc_clk)
+    if (!mc_rst_n)
+      return_second = 0;
+    else if (m_axi_rvalid && m_axi_rready)
+      return_second = !return_second && !m_axi_rlast;
+
+  // finishing edge of the return path, where an early RLAST takes one more cycle for its zero beat
+  function automatic void return_beat(ref int finish, ref bit second_beat, ref int fills, input int taken_at);
+    bit early;
+    early = m_axi_rlast && !second_beat;
+    finish = (finish > taken_at ? finish : taken_at) + 1 + int'(early);
+    fills += int'(early);
+    second_beat = !second_beat && !m_axi_rlast;
+  endfunction
+
   // ready rise after a reset, counted in edges after the release
-  localparam int RREADY_AFTER_MC = 6;
-  localparam int RREADY_AFTER_CORE = 7;
-  localparam int CLEAR_AFTER_MC = 5;
-  localparam int CLEAR_AFTER_CORE = 4;
-  localparam int POINTER_LAG = 4;
+  localparam int STATUS_AFTER_CORE = 5;
+  localparam int STATUS_AFTER_OTHER = 6;
+  localparam int EARLIEST_TAKE_MC = 4;
+  localparam int EARLIEST_TAKE_OTHER = 5;
+  localparam int RREADY_AFTER_TAKE = 3;
   localparam int TREADY_AFTER_CORE = 5;
   localparam int TREADY_AFTER_MC = 4;
 
-  bit     beat_since_reset = 1;
   realtime last_config_time = 0.0;
+  int      ready_checks = 0;
+  realtime last_checked_release = 0.0;
+  int      rready_edges[int];
+
+  // edges of the last checked drain
+  int      drain_last_beat = 0;
+  int      drain_ready_edge = 0;
+  int      drain_fills = 0;
+  int      drain_tready_edge = 0;
 
-  bit pointers_zero = 0;
+  always @(posedge core_clk)
+    if (armed && s_axis_tvalid && s_axis_tready && s_axis_tuser)
+      last_config_time = $realtime;
 
-  // no line or beat crossed since the pointers were last cleared
-  always @(negedge core_rst_n or negedge mc_rst_n) begin
-    pointers_zero = !beat_since_reset && outputs.size() == 0 && reads.size() == 0;
-    beat_since_reset = 0;
-  end
+  // The first core_clk edge after a release that sees s_axis_tready high is kept, because with a
+  // slow mc_clk the port can be ready before the mc_clk edge that shows m_axi_rready high.
+  realtime tready_seen_time = 0.0;
+  bit      tready_waiting = 0;
 
   always @(posedge core_clk)
-    if (armed && s_axis_tvalid && s_axis_tready) begin
-      beat_since_reset = 1;
-      if (s_axis_tuser)
-        last_config_time = $realtime;
+    if (!core_rst_n || !mc_rst_n) begin
+      tready_waiting = 1;
+    end else if (tready_waiting && s_axis_tready) begin
+      tready_seen_time = $realtime;
+      tready_waiting = 0;
     end
 
-  // Edges are counted from the release, and an edge in the same time step does not count.
+  // Edges are counted from the release, and an edge in the same time step does not count. The memory
+  // side takes the core's pointers-cleared status at the first mc_clk edge after the status rises, but
+  // not before an edge set by its own release. An mc_clk edge in the same time step as the status
+  // edge may take it or not, so both outcomes are accepted there.
   task automatic check_ready_rise(bit core, bit memory_side);
     realtime release_at;
-    realtime clear_time;
+    realtime status_time;
     realtime drained_time;
     realtime mc_edges[$];
-    int      expected;
-    int      late;
+    int      status_edge;
+    int      earliest;
+    int      take;
+    int      tie;
     int      rise;
     int      count;
     int      tready_rise;
     int      tready_expected;
     int      last_beat;
+    int      finish;
+    int      fills;
+    bit      second_beat;
     int      serial;
-    bit      known_zero;
     bit      exact_tready;
     release_at = $realtime;
+    second_beat = return_second;
     serial = core_resets + mc_resets;
-    known_zero = pointers_zero;
-    exact_tready = core || (outputs.size() <= 1 && release_at - last_config_time > 160.0 * slow_period);
-    expected = core ? RREADY_AFTER_CORE : RREADY_AFTER_MC;
+    exact_tready = core || (!drain_pending && outputs.size() <= 1 && release_at - last_config_time > 160.0 * slow_period);
+    status_edge = core && !memory_side ? STATUS_AFTER_CORE : STATUS_AFTER_OTHER;
+    earliest = memory_side && !core ? EARLIEST_TAKE_MC : EARLIEST_TAKE_OTHER;
 
-    // m_axi_rready, against the pointer clear on the core side
+    // m_axi_rready, against the core's status edge
     last_beat = 0;
+    finish = 0;
+    fills = 0;
     fork
       begin
         count = 0;
-        while (count < (core && !memory_side ? CLEAR_AFTER_CORE : CLEAR_AFTER_MC)) begin
+        while (count < status_edge) begin
           @(posedge core_clk);
           if ($realtime > release_at)
             count++;
         end
-        clear_time = $realtime;
+        status_time = $realtime;
       end
       begin
         rise = -1;
@@ -620,8 +684,10 @@
           @(posedge mc_clk);
           if ($realtime > release_at) begin
             mc_edges.push_back($realtime);
-            if (m_axi_rvalid && m_axi_rready)
+            if (m_axi_rvalid && m_axi_rready) begin
               last_beat = mc_edges.size();
+              return_beat(finish, second_beat, fills, last_beat);
+            end
             if (m_axi_rready)
               rise = mc_edges.size() - 1;
           end
@@ -630,21 +696,28 @@
     join
     if (!core_rst_n || !mc_rst_n || serial != core_resets + mc_resets)
       return;
-    late = expected;
-    count = 0;
+    take = -1;
+    tie = -1;
     foreach (mc_edges[i])
-      if (mc_edges[i] > clear_time) begin
-        count++;
-        if (count == POINTER_LAG && i + 1 > late)
-          late = i + 1;
-      end
-    if (count < POINTER_LAG)
-      late = mc_edges.size() + POINTER_LAG - count;
-    if (rise != expected && (known_zero || rise != late))
-      fail($sformatf("m_axi_rready rose at mc_clk edge %0d after the release, not %0d%s", rise, expected,
-                     known_zero ? "" : $sformatf(" or %0d", late)));
+      if (take < 0 && i + 1 >= earliest) begin
+        if (mc_edges[i] > status_time)
+          take = i + 1;
+        else if (mc_edges[i] == status_time)
+          tie = i + 1;
+      end
+    if (take < 0) begin
+      fail($sformatf("m_axi_rready rose at mc_clk edge %0d after the release, before the memory side could take the core's status",
+                     rise));
+      return;
+    end
+    if (rise != take + RREADY_AFTER_TAKE && (tie < 0 || rise != tie + RREADY_AFTER_TAKE))
+      fail($sformatf("m_axi_rready rose at mc_clk edge %0d after the release, not %0d%s", rise, take + RREADY_AFTER_TAKE,
+                     tie < 0 ? "" : $sformatf(" or %0d", tie + RREADY_AFTER_TAKE)));
+    if (!rready_edges.exists(rise))
+      rready_edges[rise] = 0;
+    rready_edges[rise]++;
 
-    // the memory side is ready once the beats of every read issued before the reset are in
+    // the memory side is ready at the edge after its return path has finished the reads issued before the reset
     count = rise + 1;
     drained_time = mc_edges[rise - 1];
     while (slave.outstanding() != 0 || m_axi_arvalid) begin
@@ -652,27 +725,35 @@
       count++;
       if (!core_rst_n || !mc_rst_n)
         return;
-      if (m_axi_rvalid && m_axi_rready)
+      if (m_axi_rvalid && m_axi_rready) begin
         last_beat = count;
+        return_beat(finish, second_beat, fills, last_beat);
+      end
     end
-    while (count < last_beat + 2) begin
+    while (count < finish + 1) begin
       @(posedge mc_clk);
       count++;
     end
-    if (last_beat + 2 > rise)
+    if (finish + 1 > rise)
       drained_time = $realtime;
+    drain_last_beat = last_beat;
+    drain_ready_edge = finish + 1 > rise ? finish + 1 : rise;
+    drain_fills = fills;
 
     // s_axis_tready, counted from the memory side's ready
     tready_expected = core ? TREADY_AFTER_CORE : TREADY_AFTER_MC;
-    @(posedge core_clk iff (s_axis_tready || !core_rst_n || !mc_rst_n));
+    wait (!tready_waiting || !core_rst_n || !mc_rst_n);
     tready_rise = 0;
     foreach (core_edge_log[i])
-      if (core_edge_log[i] > drained_time && core_edge_log[i] < $realtime)
+      if (core_edge_log[i] > drained_time && core_edge_log[i] < tready_seen_time)
         tready_rise++;
     if (!core_rst_n || !mc_rst_n || serial != core_resets + mc_resets)
       return;
+    drain_tready_edge = tready_rise;
     if (exact_tready ? tready_rise != tready_expected : tready_rise < tready_expected)
       fail($sformatf("s_axis_tready rose at core_clk edge %0d after the memory side was ready, not %0d", tready_rise, tready_expected));
+    ready_checks++;
+    last_checked_release = release_at;
   endtask
 
   always @(posedge core_rst_n or posedge mc_rst_n) begin
@@ -1235,6 +1316,8 @@
     config_t good;
     config_t bad[$];
     input_beat_t beats[$];
+    logic [31:0] high;
+    logic [31:0] low;
 
     // reset configuration first
     send_random_block(reset_config(), 40);
@@ -1314,7 +1397,9 @@
     // line bit. The bank field takes every shift, the row and column fields every third.
     for (int field = 0; field < 3; field++) begin
       for (int shift = 1; shift < 34; shift += field == 0 ? 1 : 3) begin
-        c = make_config({random.next32(), random.next32()}, 0, 0, 0, 0, 0, 0, 32);
+        high = random.next32();
+        low = random.next32();
+        c = make_config({high, low}, 0, 0, 0, 0, 0, 0, 32);
         case (field)
           0: c.bank_width = shift;
           1: c.row_width = shift;
@@ -1641,7 +1726,7 @@
     send_random_block(c, 120);
     wait_quiet();
 
-    // each reset again with nothing crossed since the last one, so the ready rise is exact
+    // each reset again with nothing crossed since the last one
     wait_core(200);
     reset_pulse(1, 0);
     wait_core(100);
@@ -1817,15 +1902,12 @@
   endtask
 
   // reset at successive offsets after a handshake that starts a crossing
-  task automatic test_reset_sweep();
-    string       kind;
+  task automatic test_reset_sweep(string kind);
     bit          core;
     bit          memory_side;
     config_t     c;
     logic [31:0] indices[$];
     input_beat_t beats[$];
-    if (!$value$plusargs("reset=%s", kind))
-      kind = "core";
     core = kind == "core" || kind == "both";
     memory_side = kind == "mc" || kind == "both";
     for (int channel = 0; channel < 3; channel++) begin
@@ -1856,6 +1938,272 @@
     end
   endtask
 
+  // A reset edge must not share a time step with a rising clock edge, so an assertion on one is made
+  // 1 ps early and a release on one 1 ps late, which never shortens the reset.
+  task automatic wait_until_ps(longint target);
+    longint now;
+    now = in_ps($realtime);
+    if (target > now)
+      #((target - now) / 1000.0);
+  endtask
+
+  task automatic reset_between(bit core, bit memory_side, longint assert_ps, longint release_ps, input_beat_t beats[$]);
+    wait_until_ps(assert_ps - 1);
+    if (in_ps(core_rise) != assert_ps && in_ps(mc_rise) != assert_ps)
+      #0.001;
+    if (core)
+      core_rst_n = 1'b0;
+    if (memory_side)
+      mc_rst_n = 1'b0;
+
+    // new input from the third core_clk edge on, in place of what waits after a core reset
+    fork
+      begin
+        wait_core(3);
+        if (core)
+          flush_input();
+        foreach (beats[i])
+          input_queue.push_back(beats[i]);
+      end
+      begin
+        wait_until_ps(release_ps);
+        step_off_rising_edges();
+        core_rst_n = 1'b1;
+        mc_rst_n = 1'b1;
+      end
+    join
+  endtask
+
+  task automatic reset_now(bit core, bit memory_side, real length_ns, input_beat_t beats[$]);
+    longint start;
+    start = in_ps($realtime) + 1;
+    reset_between(core, memory_side, start, start + longint'(length_ns * 1000.0), beats);
+  endtask
+
+  // the specified minimum in most rounds, up to six times as long in the others
+  function automatic real reset_length();
+    if (random.percent(70))
+      return reset_ns;
+    return reset_ns * (1.0 + random.range(1, 40) / 8.0);
+  endfunction
+
+  function automatic int odd_lines(int low, int high);
+    return 2 * random.range(low / 2, (high - 1) / 2) + 1;
+  endfunction
+
+  function automatic void config_and_block(ref input_beat_t beats[$], input config_t c, input int lines);
+    logic [31:0] indices[$];
+    beats.delete();
+    add_config(beats, c);
+    if (lines > 0) begin
+      random_indices(indices, c.block_len, lines);
+      add_indices(beats, indices);
+    end
+  endfunction
+
+  // once both sides have left their holds the core side takes input again
+  task automatic wait_ready_again(string what, int limit_cycles = 3000);
+    realtime start;
+    start = $realtime;
+    while (!(core_rst_n && mc_rst_n && s_axis_tready)) begin
+      @(posedge core_clk);
+      if ($realtime - start > limit_cycles * slow_period) begin
+        fail($sformatf("%s: s_axis_tready still low %0d cycles of the slower clock after the release, m_axi_rready %b",
+                       what, limit_cycles, m_axi_rready));
+        return;
+      end
+    end
+  endtask
+
+  function automatic string edge_counts();
+    string list;
+    list = "";
+    foreach (rready_edges[rise])
+      list = {list, $sformatf(" %0d:%0d", rise, rready_edges[rise])};
+    return list;
+  endfunction
+
+  // Lines and beats cross before each reset, so the pointer synchronizers of both sides hold stale
+  // pointers at the release. Odd line counts keep the pointers of both FIFOs off zero.
+  task automatic test_release_phase(string kind, int step_ps);
+    bit          core;
+    bit          memory_side;
+    config_t     c;
+    input_beat_t beats[$];
+    longint      mc_ps;
+    longint      length_ps;
+    longint      release_ps;
+    int          rounds;
+    int          checked;
+    int          checks;
+    core = kind == "core" || kind == "both";
+    memory_side = kind == "mc" || kind == "both";
+    mc_ps = in_ps(mc_period);
+    rounds = int'((mc_ps + step_ps - 1) / step_ps);
+    c = make_config(40'h0d_0000_0000, 4, 4, 8, 18, 0, 4, 32);
+    send_config(c);
+    send_random_block(c, odd_lines(3, 31));
+    wait_quiet();
+    rready_edges.delete();
+
+    for (int round = 0; round < rounds; round++) begin
+
+      // every other round, the reads of a block in flight
+      if (round % 2 == 1) begin
+        send_random_block(c, odd_lines(9, 31));
+        wait_read_event(1);
+        wait_mc(random.range(0, 3));
+      end else if (lines_crossed % 16 == 0 || beats_crossed % 64 == 0) begin
+        fail($sformatf("bench: %0d lines and %0d beats crossed before the reset, so a pointer may be zero",
+                       lines_crossed, beats_crossed));
+      end
+
+      // release 12 + step * round ps after an mc_clk edge
+      length_ps = longint'(reset_length() * 1000.0);
+      repeat (random.range(1, 4))
+        @(posedge mc_clk);
+      release_ps = in_ps($realtime) + (length_ps / mc_ps + 2) * mc_ps + (12 + step_ps * round) % mc_ps;
+      config_and_block(beats, c, odd_lines(3, 31));
+      checked = blocks_checked;
+      checks = ready_checks;
+      reset_between(core, memory_side, release_ps - length_ps, release_ps, beats);
+      wait_quiet();
+      if (blocks_checked != checked + 1)
+        fail($sformatf("release_phase round %0d: %0d blocks checked in full after the release, expected 1",
+                       round, blocks_checked - checked));
+      if (ready_checks != checks + 1)
+        fail($sformatf("release_phase round %0d: the ready rise after the release was not checked", round));
+    end
+    $display("release_phase: %s resets released at %0d mc_clk phases, mc_clk period %0.3f ns, m_axi_rready rise edge:count%s",
+             kind, rounds, mc_period, edge_counts());
+  endtask
+
+  // each reset alone while lines and beats cross, at quarter mc_clk steps after a beat is taken
+  task automatic test_reset_traffic();
+    config_t     c;
+    input_beat_t beats[$];
+    bit          core;
+    int          checked;
+    int          steps;
+    real         delay;
+    c = make_config(40'h0d_0000_0000, 4, 4, 8, 18, 0, 4, 64);
+    slave.latency = 6;
+    steps = 32;
+    rready_edges.delete();
+    for (int round = 0; round < 2 * steps; round++) begin
+      core = round % 2 == 0;
+      output_ready_percent = round % 4 < 2 ? 100 : 40;
+      send_config(c);
+      send_random_block(c, odd_lines(45, 63));
+      send_random_block(c, odd_lines(45, 63));
+      wait_read_event(1);
+      delay = 0.011 + (round / 2) * mc_period / 4.0;
+      #(delay);
+      if ($realtime - last_line_time > 4.0 * mc_period || $realtime - last_beat_time > 4.0 * mc_period)
+        fail($sformatf("bench: reset_traffic round %0d not in mid-traffic, last line %0.3f ns, last beat %0.3f ns",
+                       round, last_line_time, last_beat_time));
+      config_and_block(beats, c, odd_lines(9, 63));
+      checked = blocks_checked;
+      reset_now(core, !core, reset_length(), beats);
+      wait_ready_again($sformatf("reset_traffic round %0d", round));
+      output_ready_percent = 100;
+      wait_quiet();
+      if (blocks_checked < checked + 1)
+        fail($sformatf("reset_traffic round %0d: no block checked in full after the release", round));
+    end
+    $display("reset_traffic: %0d resets of each domain, m_axi_rready rise edge:count%s", steps, edge_counts());
+  endtask
+
+  // a second reset of one domain at delays after the first release that cover both sides leaving their holds
+  task automatic test_reset_again();
+    config_t     c;
+    input_beat_t beats[$];
+    bit          first_core;
+    bit          first_mc;
+    bit          second_core;
+    int          checked;
+    int          delays;
+    realtime     released;
+    string       name;
+    c = make_config(40'h0d_0000_0000, 4, 4, 8, 18, 0, 4, 32);
+    slave.latency = 8;
+    delays = 14;
+    rready_edges.delete();
+    send_config(c);
+    for (int pair = 0; pair < 6; pair++) begin
+      first_core = pair / 2 != 1;
+      first_mc = pair / 2 != 0;
+      second_core = pair % 2 == 0;
+      for (int k = 0; k < delays; k++) begin
+        name = $sformatf("reset_again %s then %s, delay %0d", first_core ? (first_mc ? "both" : "core") : "mc",
+                         second_core ? "core" : "mc", k);
+
+        // the first reset with reads in flight
+        send_random_block(c, odd_lines(9, 31));
+        wait_read_event(1);
+        config_and_block(beats, c, 0);
+        reset_now(first_core, first_mc, reset_length(), beats);
+
+        // the second up to 15 mc_clk cycles after the first release
+        #(0.013 + k * 1.15 * mc_period);
+        config_and_block(beats, c, odd_lines(3, 31));
+        checked = blocks_checked;
+        reset_now(second_core, !second_core, reset_length(), beats);
+        released = $realtime;
+        wait_ready_again(name);
+        wait_quiet();
+        if (blocks_checked < checked + 1)
+          fail($sformatf("%s: no block checked in full after the second release", name));
+        if (last_checked_release != released)
+          fail($sformatf("%s: the ready rise after the second release was not checked", name));
+      end
+    end
+    $display("reset_again: %0d pairs of resets, m_axi_rready rise edge:count%s", 6 * delays, edge_counts());
+  endtask
+
+  // A core reset once every read of a block is accepted and its first beats return. The rest return
+  // after the release, and each early RLAST delays the memory side's ready by one edge unless a
+  // cycle without a beat follows it.
+  task automatic drain_case(string name, config_t c, int reads_at[$], read_fault_t faults[$], int rvalid_percent,
+                            int backlog);
+    logic [31:0] indices[$];
+    input_beat_t beats[$];
+    int          checked;
+    realtime     released;
+    slave.rvalid_percent = rvalid_percent;
+    random_indices(indices, c.block_len, 30);
+    plan_faults(c, indices, reads_at, faults);
+    send_indices(indices);
+    wait_all_reads(0);
+    config_and_block(beats, c, 20);
+    checked = blocks_checked;
+    reset_now(1, 0, reset_ns, beats);
+    released = $realtime;
+    wait_ready_again(name);
+    wait_quiet();
+    $display("reset_drain %s: last beat at mc_clk edge %0d, %0d early RLAST, memory side ready at edge %0d, s_axis_tready at core_clk edge %0d",
+             name, drain_last_beat, drain_fills, drain_ready_edge, drain_tready_edge);
+    if (blocks_checked < checked + 1)
+      fail($sformatf("reset_drain %s: no block checked in full after the release", name));
+    if (last_checked_release != released)
+      fail($sformatf("reset_drain %s: the ready rise after the release was not checked", name));
+    if (drain_fills != reads_at.size() || drain_ready_edge != drain_last_beat + 2 + backlog)
+      fail($sformatf("bench: reset_drain %s did not give %0d early RLAST in the drain and a backlog of %0d", name,
+                     reads_at.size(), backlog));
+    slave.rvalid_percent = 100;
+  endtask
+
+  task automatic test_reset_drain();
+    config_t c;
+    c = make_config(40'h0e_0000_0000, 4, 4, 8, 18, 0, 4, 64);
+    slave.latency = 16;
+    send_config(c);
+    drain_case("mid", c, '{20}, '{FAULT_SLVERR_EARLY_LAST}, 100, 1);
+    drain_case("two", c, '{16, 23}, '{FAULT_EARLY_LAST, FAULT_SLVERR_EARLY_LAST}, 100, 2);
+    drain_case("last", c, '{-1}, '{FAULT_EARLY_LAST}, 100, 1);
+    drain_case("gap", c, '{18}, '{FAULT_SLVERR_EARLY_LAST}, 60, 0);
+  endtask
+
   function automatic config_t random_config();
     config_t c;
     int      width[3];
@@ -1865,7 +2213,11 @@
     int      pos[3];
     int      swap;
     int      k;
-    c.table_base = {random.next32(), random.next32()};
+    logic [31:0] high;
+    logic [31:0] low;
+    high = random.next32();
+    low = random.next32();
+    c.table_base = {high, low};
     width[0] = random.range(0, 6);
     width[1] = random.range(0, 18);
     width[2] = random.range(0, 10);
@@ -1902,6 +2254,10 @@
     input_beat_t beats[$];
     int          choice;
     int          n;
+    int          count;
+    int          user_at;
+    int          lines;
+    int          span;
     c = reset_config();
     for (int step = 0; step < 40; step++) begin
       if (step % 6 == 0) begin
@@ -1964,14 +2320,20 @@
         random_indices(indices, c.block_len, random.range(1, c.block_len));
         case (random.below(3))
           0: add_block_beats(beats, indices, n > 1 ? random.range(1, n - 1) : 1, n > 1 ? -2 : 0, -1);
-          1: add_block_beats(beats, indices, n + random.range(1, 3), -1, random.range(1, n + 1));
+          1: begin
+            user_at = random.range(1, n + 1);
+            count = n + random.range(1, 3);
+            add_block_beats(beats, indices, count, -1, user_at);
+          end
           default: add_block_beats(beats, indices, n, n - 1, random.range(1, n));
         endcase
         if (beats[beats.size() - 1].last == 0)
           beats[beats.size() - 1].last = 1;
         send(beats);
       end else begin
-        send_random_block(c, random.range(1, c.block_len), random.range(6, 32));
+        span = random.range(6, 32);
+        lines = random.range(1, c.block_len);
+        send_random_block(c, lines, span);
       end
       while (input_queue.size() > 200)
         @(posedge core_clk);
@@ -1979,9 +2341,61 @@
     wait_quiet(60000);
   endtask
 
+  // +reset names one kind of reset, or all three in turn
+  function automatic void reset_kinds(ref string list[$], input string default_kind);
+    string kind;
+    if (!$value$plusargs("reset=%s", kind))
+      kind = default_kind;
+    list.delete();
+    if (kind == "all")
+      list = '{"core", "mc", "both"};
+    else if (kind == "core" || kind == "mc" || kind == "both")
+      list.push_back(kind);
+    else
+      fail($sformatf("unknown reset kind %s", kind));
+  endfunction
+
+  // A part after the first starts as a run does, with both resets on a quiet engine, and the
+  // watchdog starts again with it.
+  realtime part_start = 0.0;
+
+  // The mc_clk period changes only while both resets are held, and the reset then lasts the
+  // specified minimum at the new period, counted from the first edge that has it.
+  task automatic change_mc_period(real period_ns);
+    #0.17;
+    step_off_rising_edges();
+    core_rst_n = 1'b0;
+    mc_rst_n = 1'b0;
+    @(posedge mc_clk);
+    mc_period = period_ns;
+    slow_period = core_period > mc_period ? core_period : mc_period;
+    reset_ns = 16.0 * slow_period;
+    @(posedge mc_clk);
+    #(reset_ns);
+    step_off_rising_edges();
+    core_rst_n = 1'b1;
+    mc_rst_n = 1'b1;
+  endtask
+
+  task automatic start_part(string name, bit first, real part_mc_period = 0.0);
+    if (!first) begin
+      finish_part();
+      slave_defaults();
+      if (part_mc_period > 0.0 && part_mc_period != mc_period)
+        change_mc_period(part_mc_period);
+      else
+        reset_pulse(1, 1);
+      wait_ready_again(name);
+      wait_core(8);
+    end
+    part_start = $realtime;
+    $display("%s from %0.3f ns", name, $realtime);
+  endtask
+
   // run
   string test_name;
   int    seed;
+  string kinds[$];
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2018,7 +2432,38 @@
       "backpressure": test_backpressure();
       "idle":         test_idle();
       "reset_alone":  test_reset_alone();
-      "reset_sweep":  test_reset_sweep();
+      "reset_sweep": begin
+        reset_kinds(kinds, "core");
+        foreach (kinds[i]) begin
+          start_part({"reset_sweep ", kinds[i]}, i == 0);
+          test_reset_sweep(kinds[i]);
+        end
+      end
+      "release_phase": begin
+        reset_kinds(kinds, "both");
+        foreach (kinds[i]) begin
+          start_part({"release_phase ", kinds[i]}, i == 0);
+          test_release_phase(kinds[i], 25);
+        end
+
+        // With mc_clk below half the core_clk rate, the core's status rises before the memory
+        // side's own release allows it to be taken, so the ready edge is set by that release.
+        foreach (kinds[i]) begin
+          start_part({"release_phase slow ", kinds[i]}, 0, 3.0 * given_mc_period);
+          test_release_phase(kinds[i], 250);
+        end
+      end
+      "reset_traffic": test_reset_traffic();
+      "reset_again":  test_reset_again();
+      "reset_release": begin
+        start_part("reset_traffic", 1);
+        test_reset_traffic();
+        start_part("reset_again", 0);
+        test_reset_again();
+        start_part("reset_drain", 0);
+        test_reset_drain();
+      end
+      "reset_drain":  test_reset_drain();
       "random":       test_random();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
@@ -2029,13 +2474,14 @@
     real limit_ns;
     if (!$value$plusargs("watchdog_ns=%f", limit_ns))
       limit_ns = 120000.0 * slow_period;
-    #(limit_ns);
+    while ($realtime < part_start + limit_ns - 0.001)
+      #(part_start + limit_ns - $realtime);
     fail("watchdog expired");
     $display("BENCH FAIL");
     $finish;
   end
 
-  task automatic finish_run();
+  task automatic finish_part();
     wait_quiet();
     wait_core(400);
     if (input_queue.size() > 0 || outputs.size() > 0)
@@ -2045,6 +2491,10 @@
         fail($sformatf("%s: only %0d reads seen at the end", describe(reads[i]), reads[i].reads_seen));
     if (slave.outstanding() != 0)
       fail($sformatf("%0d reads still outstanding at the end", slave.outstanding()));
+  endtask
+
+  task automatic finish_run();
+    finish_part();
     $display("blocks checked exactly %0d, after a memory-side reset %0d, reads %0d, faulty reads %0d, core resets %0d, memory-side resets %0d, core cycles %0d, mc cycles %0d",
              blocks_checked, blocks_loose, reads_matched, slave.faults_total, core_resets, mc_resets, core_cycle, mc_cycle);
     if (total_errors() == 0 && blocks_checked > 0)
