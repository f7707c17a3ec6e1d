`timescale 1ns/1ps

module sge_tb;

  import sge_ref_model::*;
  import sge_tb_pkg::*;

  localparam real DRIVE_DELAY = 0.1;
  localparam int  TARGET_INTERVAL = 448;
  localparam int  ERROR_LIMIT = 20;

  // clock periods
  // They are set where they are declared, so that every process starts with them.
  function automatic real period_option(string option, real default_ns);
    real value;
    if (!$value$plusargs(option, value))
      value = default_ns;
    return value;
  endfunction

  function automatic real slower_period();
    real core_ns;
    real mc_ns;
    core_ns = period_option("period_ns=%f", 0.909);
    mc_ns = period_option("mc_period_ns=%f", 1.25);
    return core_ns > mc_ns ? core_ns : mc_ns;
  endfunction

  real    core_period = period_option("period_ns=%f", 0.909);
  real    mc_period = period_option("mc_period_ns=%f", 1.25);
  real    slow_period = slower_period();
  real    reset_ns = 16.0 * slower_period();
  realtime core_rise = 0.0;
  realtime mc_rise = 0.37;
  logic   core_clk = 1'b0;
  logic   mc_clk = 1'b0;
  longint core_cycle = 0;
  longint mc_cycle = 0;

  initial begin
    real high;
    real low;
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    low = $floor(core_period * 1000.0 + 0.5) / 1000.0 - high;
    forever begin
      core_rise = $realtime + low;
      #(low);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  initial begin
    real high;
    real low;
    #0.37;
    high = $floor(mc_period * 500.0 + 0.5) / 1000.0;
    low = $floor(mc_period * 1000.0 + 0.5) / 1000.0 - high;
    forever begin
      mc_clk = 1'b1;
      #(high);
      mc_clk = 1'b0;
      mc_rise = $realtime + low;
      #(low);
    end
  end

  realtime core_edge_log[$];

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_log.push_back($realtime);
    if (core_edge_log.size() > 256)
      void'(core_edge_log.pop_front());
  end

  always @(posedge mc_clk)
    mc_cycle++;

  // ports
  logic         core_rst_n = 1'b0;
  logic         mc_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic [39:0]  m_axi_araddr;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         armed = 1'b0;

  sge dut (
    .core_clk      (core_clk),
    .mc_clk        (mc_clk),
    .core_rst_n    (core_rst_n),
    .mc_rst_n      (mc_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  sge_axi_slave slave (
    .mc_clk   (mc_clk),
    .mc_rst_n (mc_rst_n),
    .araddr   (m_axi_araddr),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .arlen    (m_axi_arlen),
    .arsize   (m_axi_arsize),
    .arburst  (m_axi_arburst),
    .rdata    (m_axi_rdata),
    .rresp    (m_axi_rresp),
    .rlast    (m_axi_rlast),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready)
  );

  sge_protocol_checker protocol (.*);

  // scoreboard state
  memory  mem;
  model   ref_model;
  rng     random;
  record  outputs[$];
  record  reads[$];
  bit     read_search = 0;
  bit     drain_pending = 0;
  bit     discard_reads = 0;
  int     errors = 0;
  longint block_end_cycle[$];
  real    block_end_ns[$];
  int     blocks_checked = 0;
  int     blocks_loose = 0;
  longint reads_matched = 0;
  int     core_reset_edges = 0;
  int     core_resets = 0;
  int     mc_resets = 0;

  // return buffer bound
  localparam int  BUFFER_BEATS = 64;
  localparam int  RELEASE_LAG = 32;

  bit      ready_wait = 1;
  bit      buffer_cleared = 1;
  longint  stored_before = 0;
  longint  fills_before = 0;
  longint  stored_base = 0;
  longint  fills_base = 0;
  longint  released = 0;
  longint  excused = 0;
  realtime release_time[$];
  longint  release_beats[$];

  function automatic int total_errors();
    return errors + protocol.errors;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge core_clk) begin
    if (total_errors() >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // index stream driver
  input_beat_t  input_queue[$];
  int           input_gap_percent = 0;
  logic         drive_tvalid = 1'b0;
  logic [127:0] drive_tdata = '0;
  logic         drive_tlast = 1'b0;
  logic         drive_tuser = 1'b0;

  assign #(DRIVE_DELAY) s_axis_tvalid = drive_tvalid;
  assign #(DRIVE_DELAY) s_axis_tdata = drive_tdata;
  assign #(DRIVE_DELAY) s_axis_tlast = drive_tlast;
  assign #(DRIVE_DELAY) s_axis_tuser = drive_tuser;

  function automatic void flush_input();
    input_queue.delete();
    drive_tvalid = 1'b0;
  endfunction

  always @(posedge core_clk) begin
    bit taken;
    taken = armed && s_axis_tvalid && s_axis_tready;
    if (taken) begin
      observe_input(s_axis_tdata, s_axis_tlast, s_axis_tuser);
      if (input_queue.size() > 0)
        void'(input_queue.pop_front());
      drive_tvalid = 1'b0;
    end
    if (!drive_tvalid && input_queue.size() > 0 && !random.percent(input_gap_percent)) begin
      drive_tvalid = 1'b1;
      drive_tdata = input_queue[0].data;
      drive_tlast = input_queue[0].last;
      drive_tuser = input_queue[0].user;
    end

    // the engine is ready again only once every read of a discarded block is done
    if (armed && drain_pending && core_rst_n && s_axis_tready) begin
      drain_pending = 0;
      if (slave.outstanding() != 0 || m_axi_arvalid)
        fail($sformatf("s_axis_tready rose after a core reset with %0d reads outstanding and arvalid %b", slave.outstanding(), m_axi_arvalid));
    end
  end

  // written out because the simulator may evaluate both sides of && and index an empty queue of handles
  function automatic bit first_read_discarded();
    if (reads.size() == 0)
      return 0;
    return reads[0].discarded;
  endfunction

  function automatic int beats_out();
    if (outputs.size() == 0)
      return -1;
    return outputs[0].beats_seen;
  endfunction

  function automatic void observe_input(logic [127:0] data, bit last, bit user);
    block  done;
    record rec;
    if (!core_rst_n)
      return;
    if (discard_reads) begin
      drain_read_log();
      while (first_read_discarded())
        void'(reads.pop_front());
      discard_reads = 0;
    end
    done = ref_model.accept(data, last, user);
    if (done != null) begin
      rec = new(done);
      outputs.push_back(rec);
      if (done.lines.size() > 0)
        reads.push_back(rec);
    end
  endfunction

  // gathered stream monitor
  int   output_ready_percent = 100;
  bit   output_hold = 0;
  logic drive_tready = 1'b0;

  assign #(DRIVE_DELAY) m_axis_tready = drive_tready;

  always @(posedge core_clk) begin
    core_reset_edges = protocol.edges_after(core_rst_n, protocol.core_reset_time, core_reset_edges);
    if (armed && m_axis_tvalid && m_axis_tready) begin
      if (core_rst_n || core_reset_edges > protocol.OWN_GRACE)
        check_output(m_axis_tdata, m_axis_tlast, m_axis_tuser);
    end
    drive_tready = !output_hold && random.percent(output_ready_percent);
  end

  function automatic string describe(record rec);
    return $sformatf("block %0d (N %0d, %0d lines)", rec.blk.id, rec.blk.length, rec.blk.lines.size());
  endfunction

  function automatic void check_output(logic [255:0] data, bit last, logic [1:0] user);
    record       rec;
    int          j;
    int          p;
    bit          final_beat;
    logic [63:0] expected;
    logic [63:0] seen;
    bit          allowed;
    bit          mismatch;
    int          state;
    int          r;
    if (outputs.size() == 0) begin
      fail({$sformatf("output beat %h with no block in flight", data[63:0]),
            drain_pending ? " (a block discarded by a core reset leaked)" : ""});
      return;
    end
    rec = outputs[0];
    j = rec.beats_seen;
    final_beat = j == rec.blk.beat_count() - 1;
    mismatch = 0;
    for (int l = 0; l < 4; l++) begin
      p = 4 * j + l;
      expected = rec.blk.element(p);
      seen = data[64*l +: 64];
      if (rec.exact()) begin
        allowed = seen == expected;
      end else begin
        allowed = seen == 64'd0 || (rec.blk.present[p] && rec.issued[rec.blk.read_of[p]] && seen == expected);
        if (seen == 64'd0 && expected != 64'd0)
          rec.lost = 1;

        // a line is received whole or not at all, so its elements are all data or all zero
        if (allowed && rec.blk.present[p] && expected != 64'd0) begin
          state = seen == 64'd0 ? 2 : 1;
          r = rec.blk.read_of[p];
          if (rec.line_state[r] != 0 && rec.line_state[r] != state)
            fail($sformatf("%s after a memory-side reset: line %h has both zero and data elements, position %0d is %s",
                           describe(rec), rec.blk.lines[r], p, state == 2 ? "zero" : "data"));
          rec.line_state[r] = state;
        end
      end
      if (!allowed && !mismatch) begin
        mismatch = 1;
        if (rec.blk.present[p])
          fail({$sformatf("%s beat %0d position %0d (index %h, line %h, offset %0d): expected %h",
                          describe(rec), j, p, rec.blk.index[p], rec.blk.line_of[p], rec.blk.offset_of[p], expected),
                rec.exact() ? "" : " or zero", $sformatf(", seen %h", seen)});
        else
          fail($sformatf("%s beat %0d position %0d (not sent): expected zero, seen %h", describe(rec), j, p, seen));
      end
    end
    if (last != final_beat)
      fail($sformatf("%s beat %0d: tlast %b, expected %b", describe(rec), j, last, final_beat));
    if (!final_beat && user != 2'b00)
      fail($sformatf("%s beat %0d: tuser %b on a beat that is not the last", describe(rec), j, user));
    rec.beats_seen++;
    if (!final_beat)
      return;

    if (rec.exact()) begin
      if (user != rec.blk.status())
        fail($sformatf("%s: tuser %b, expected %b", describe(rec), user, rec.blk.status()));
      if (rec.reads_seen != rec.blk.lines.size())
        fail($sformatf("%s: output complete after %0d of its reads", describe(rec), rec.reads_seen));
      blocks_checked++;
    end else begin
      if (user[1] != rec.blk.framing_error)
        fail($sformatf("%s after a memory-side reset: tuser[1] %b, expected %b", describe(rec), user[1], rec.blk.framing_error));
      if (rec.lost && !user[0])
        fail($sformatf("%s after a memory-side reset: lines lost but tuser[0] clear", describe(rec)));
      blocks_loose++;
    end
    block_end_cycle.push_back(core_cycle);
    block_end_ns.push_back($realtime);
    note_release(rec);
    void'(outputs.pop_front());
  endfunction

  // read requests, taken from the slave's log in handshake order
  function automatic void drain_read_log();
    while (slave.accepted.size() > 0)
      match_read(slave.accepted.pop_front());
  endfunction

  function automatic void match_read(read_log_t request);
    record       rec;
    logic [33:0] line;
    int          found;
    line = request.address[39:6];
    reads_matched++;
    if (read_search) begin
      found = -1;
      for (int i = 0; i < reads.size(); i++) begin
        if (reads[i].blk.lines[0] == line) begin
          found = i;
          break;
        end
        if (!reads[i].uncertain)
          break;
      end
      if (found < 0) begin
        fail($sformatf("read %h after a memory-side reset starts no block that may still read", request.address));
        return;
      end
      for (int i = 0; i < found; i++) begin
        reads[0].frozen = 1;
        void'(reads.pop_front());
      end
      read_search = 0;
    end
    if (reads.size() == 0) begin
      fail($sformatf("read %h with no read expected", request.address));
      return;
    end
    rec = reads[0];
    if (line != rec.blk.lines[rec.reads_seen]) begin
      fail({$sformatf("%s read %0d: expected address %h, seen %h", describe(rec), rec.reads_seen,
                      {rec.blk.lines[rec.reads_seen], 6'd0}, request.address), rec.discarded ? " (block discarded)" : ""});
      return;
    end
    rec.issued[rec.reads_seen] = 1;
    rec.blk.results[rec.reads_seen] = fault_result(request.fault);
    rec.reads_seen++;
    rec.serials.push_back(request.serial);
    if (rec.reads_seen == rec.blk.lines.size())
      void'(reads.pop_front());
  endfunction

  always @(posedge mc_clk)
    drain_read_log();

  // resets as the scoreboard sees them
  always @(negedge core_rst_n) begin
    if (armed) begin
      core_resets++;
      drain_read_log();
      ref_model.reset();
      foreach (outputs[i])
        outputs[i].discarded = 1;
      foreach (reads[i])
        reads[i].discarded = 1;
      outputs.delete();
      drain_pending = 1;
      discard_reads = 1;
    end
  end

  always @(negedge mc_rst_n) begin
    record kept[$];
    if (armed) begin
      mc_resets++;
      drain_read_log();
      kept.delete();
      foreach (outputs[i]) begin
        outputs[i].uncertain = 1;
        if (outputs[i].reads_seen > 0)
          outputs[i].frozen = 1;
      end
      foreach (reads[i])
        if (!reads[i].discarded && !reads[i].frozen)
          kept.push_back(reads[i]);
      reads = kept;
      discard_reads = 0;
      read_search = 1;
    end
  end

  // m_axi_rready against the return buffer bound

  // every beat that a sent block's reads brought in has left the buffer
  function automatic void note_release(record rec);
    longint beats;
    beats = 0;
    foreach (rec.serials[i]) begin
      if (slave.stored_of.exists(rec.serials[i])) begin
        beats += slave.stored_of[rec.serials[i]];
        slave.stored_of.delete(rec.serials[i]);
      end
    end
    release_time.push_back($realtime);
    release_beats.push_back(beats);
  endfunction

  // sampled between edges, because a beat may be taken on the edge that starts the count
  always @(negedge mc_clk) begin
    stored_before = slave.beats_stored;
    fills_before = slave.fills_stored;
  end

  // A core reset discards every block and the beats that it held, so the count starts again when
  // the port is ready. The beats held across a memory-side reset stay counted until their blocks
  // have been sent.
  always @(posedge mc_clk) begin
    longint held;
    if (!core_rst_n)
      buffer_cleared = 1;
    if (!core_rst_n || !mc_rst_n) begin
      ready_wait = 1;
    end else if (ready_wait) begin
      if (m_axi_rready) begin
        ready_wait = 0;
        if (buffer_cleared) begin
          buffer_cleared = 0;
          stored_base = stored_before;
          fills_base = fills_before;
          released = 0;
          excused = 0;
          release_time.delete();
          release_beats.delete();
        end
      end
    end else if (armed && !m_axi_rready) begin

      // a block end counts 32 cycles of the slower clock late, to cover the pointer crossing and the ready register
      while (release_time.size() > 0 && release_time[0] <= $realtime - RELEASE_LAG * slow_period) begin
        released += release_beats.pop_front();
        void'(release_time.pop_front());
      end
      held = slave.beats_stored - stored_base - released;
      if (held < BUFFER_BEATS) begin
        if (excused < slave.fills_stored - fills_base)
          excused++;
        else
          fail($sformatf("m_axi_rready low with at most %0d beats in the return buffer", held));
      end
    end
  end

  // idle windows of the macro checks: no block in flight and nothing on any port for 100 cycles of the slower clock
  realtime last_activity = 0.0;

  always @(posedge core_clk)
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready) || !core_rst_n || !mc_rst_n)
      last_activity = $realtime;

  always @(posedge mc_clk)
    if ((m_axi_arvalid && m_axi_arready) || (m_axi_rvalid && m_axi_rready) || m_axi_arvalid)
      last_activity = $realtime;

  function automatic bit engine_idle();
    return armed && core_rst_n && mc_rst_n && outputs.size() == 0 && input_queue.size() == 0 && !drive_tvalid
           && slave.outstanding() == 0 && $realtime - last_activity >= 100.0 * slow_period;
  endfunction

  always @(negedge core_clk)
    sge_macro_check::core_idle = engine_idle();

  always @(negedge mc_clk)
    sge_macro_check::mc_idle = engine_idle();

  // ready rise after a reset, counted in edges after the release
  localparam int RREADY_AFTER_MC = 6;
  localparam int RREADY_AFTER_CORE = 7;
  localparam int CLEAR_AFTER_MC = 5;
  localparam int CLEAR_AFTER_CORE = 4;
  localparam int POINTER_LAG = 4;
  localparam int TREADY_AFTER_CORE = 5;
  localparam int TREADY_AFTER_MC = 4;

  bit     beat_since_reset = 1;
  realtime last_config_time = 0.0;

  bit pointers_zero = 0;

  // no line or beat crossed since the pointers were last cleared
  always @(negedge core_rst_n or negedge mc_rst_n) begin
    pointers_zero = !beat_since_reset && outputs.size() == 0 && reads.size() == 0;
    beat_since_reset = 0;
  end

  always @(posedge core_clk)
    if (armed && s_axis_tvalid && s_axis_tready) begin
      beat_since_reset = 1;
      if (s_axis_tuser)
        last_config_time = $realtime;
    end

  // Edges are counted from the release, and an edge in the same time step does not count.
  task automatic check_ready_rise(bit core, bit memory_side);
    realtime release_at;
    realtime clear_time;
    realtime drained_time;
    realtime mc_edges[$];
    int      expected;
    int      late;
    int      rise;
    int      count;
    int      tready_rise;
    int      tready_expected;
    int      last_beat;
    int      serial;
    bit      known_zero;
    bit      exact_tready;
    release_at = $realtime;
    serial = core_resets + mc_resets;
    known_zero = pointers_zero;
    exact_tready = core || (outputs.size() <= 1 && release_at - last_config_time > 160.0 * slow_period);
    expected = core ? RREADY_AFTER_CORE : RREADY_AFTER_MC;

    // m_axi_rready, against the pointer clear on the core side
    last_beat = 0;
    fork
      begin
        count = 0;
        while (count < (core && !memory_side ? CLEAR_AFTER_CORE : CLEAR_AFTER_MC)) begin
          @(posedge core_clk);
          if ($realtime > release_at)
            count++;
        end
        clear_time = $realtime;
      end
      begin
        rise = -1;
        while (rise < 0 && core_rst_n && mc_rst_n) begin
          @(posedge mc_clk);
          if ($realtime > release_at) begin
            mc_edges.push_back($realtime);
            if (m_axi_rvalid && m_axi_rready)
              last_beat = mc_edges.size();
            if (m_axi_rready)
              rise = mc_edges.size() - 1;
          end
        end
      end
    join
    if (!core_rst_n || !mc_rst_n || serial != core_resets + mc_resets)
      return;
    late = expected;
    count = 0;
    foreach (mc_edges[i])
      if (mc_edges[i] > clear_time) begin
        count++;
        if (count == POINTER_LAG && i + 1 > late)
          late = i + 1;
      end
    if (count < POINTER_LAG)
      late = mc_edges.size() + POINTER_LAG - count;
    if (rise != expected && (known_zero || rise != late))
      fail($sformatf("m_axi_rready rose at mc_clk edge %0d after the release, not %0d%s", rise, expected,
                     known_zero ? "" : $sformatf(" or %0d", late)));

    // the memory side is ready once the beats of every read issued before the reset are in
    count = rise + 1;
    drained_time = mc_edges[rise - 1];
    while (slave.outstanding() != 0 || m_axi_arvalid) begin
      @(posedge mc_clk);
      count++;
      if (!core_rst_n || !mc_rst_n)
        return;
      if (m_axi_rvalid && m_axi_rready)
        last_beat = count;
    end
    while (count < last_beat + 2) begin
      @(posedge mc_clk);
      count++;
    end
    if (last_beat + 2 > rise)
      drained_time = $realtime;

    // s_axis_tready, counted from the memory side's ready
    tready_expected = core ? TREADY_AFTER_CORE : TREADY_AFTER_MC;
    @(posedge core_clk iff (s_axis_tready || !core_rst_n || !mc_rst_n));
    tready_rise = 0;
    foreach (core_edge_log[i])
      if (core_edge_log[i] > drained_time && core_edge_log[i] < $realtime)
        tready_rise++;
    if (!core_rst_n || !mc_rst_n || serial != core_resets + mc_resets)
      return;
    if (exact_tready ? tready_rise != tready_expected : tready_rise < tready_expected)
      fail($sformatf("s_axis_tready rose at core_clk edge %0d after the memory side was ready, not %0d", tready_rise, tready_expected));
  endtask

  always @(posedge core_rst_n or posedge mc_rst_n) begin
    bit core;
    bit memory_side;
    #0;
    core = protocol.core_release_time == $realtime;
    memory_side = protocol.mc_release_time == $realtime;
    if (armed && core_rst_n && mc_rst_n)
      fork
        check_ready_rise(core, memory_side);
      join_none
  end

  // stimulus helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_mc(int cycles);
    repeat (cycles) @(posedge mc_clk);
  endtask

  function automatic void push_beat(logic [127:0] data, bit last, bit user);
    input_queue.push_back('{data, last, user});
  endfunction

  function automatic void send_config(config_t c);
    push_beat(encode_config(c), 1'b1, 1'b1);
  endfunction

  function automatic void send_indices(logic [31:0] indices[$]);
    logic [127:0] data;
    for (int b = 0; b < (indices.size() + 3) / 4; b++) begin
      data = '0;
      for (int l = 0; l < 4; l++)
        if (4 * b + l < indices.size())
          data[32*l +: 32] = indices[4*b + l];
      push_beat(data, 4 * b + 4 >= indices.size(), 1'b0);
    end
  endfunction

  function automatic logic [31:0] index_of(config_t c, logic [33:0] line, int offset);
    logic [39:0] relative;
    relative = {line, 3'(offset), 3'b000} - {c.table_base[39:3], 3'b000};
    if (relative[39:35] != 0)
      fail($sformatf("bench: line %h out of reach of table base %h", line, c.table_base));
    return relative[34:3];
  endfunction

  function automatic void shuffle(ref logic [31:0] indices[$]);
    logic [31:0] swap;
    int k;
    for (int i = indices.size() - 1; i > 0; i--) begin
      k = random.below(i + 1);
      swap = indices[i];
      indices[i] = indices[k];
      indices[k] = swap;
    end
  endfunction

  // n indices over exactly this many groups of eight indices, within 2^span indices
  function automatic void random_indices(ref logic [31:0] indices[$], input int n, input int lines, input int span = 32);
    logic [28:0] groups[$];
    bit          used[logic [28:0]];
    logic [28:0] g;
    logic [28:0] limit;
    indices.delete();
    limit = span >= 32 ? '1 : 29'((64'd1 << (span - 3)) - 1);
    if (span < 32 && lines > int'(limit) + 1)
      lines = int'(limit) + 1;
    while (groups.size() < lines) begin
      g = random.next32() & limit;
      if (!used.exists(g)) begin
        used[g] = 1;
        groups.push_back(g);
      end
    end
    for (int p = 0; p < n; p++) begin
      g = p < lines ? groups[p] : groups[random.below(lines)];
      indices.push_back({g, 3'(random.below(8))});
    end
    shuffle(indices);
  endfunction

  // time-outs count cycles of the slower clock
  task automatic wait_quiet(int limit_cycles = 30000);
    realtime start;
    start = $realtime;
    while (input_queue.size() > 0 || outputs.size() > 0 || ref_model.state != PACKET_START || drive_tvalid) begin
      @(posedge core_clk);
      if ($realtime - start > limit_cycles * slow_period) begin
        fail($sformatf("timeout: %0d input beats left, %0d blocks not out (%0d beats of the first seen), %0d reads outstanding",
                       input_queue.size(), outputs.size(), beats_out(), slave.outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_input_taken();
    while (input_queue.size() > 0 || drive_tvalid)
      @(posedge core_clk);
  endtask

  // A reset edge in the same time step as a rising clock edge races with it in simulation, and with
  // periods on a common grid (0.8 and 1.0 ns) it can fall there, so it is moved on by 1 ps.
  function automatic longint in_ps(realtime t);
    return longint'(t * 1000.0);
  endfunction

  task automatic step_off_rising_edges();
    while (in_ps($realtime) == in_ps(core_rise) || in_ps($realtime) == in_ps(mc_rise))
      #0.001;
  endtask

  task automatic reset_pulse(bit core, bit memory_side, real length_ns = 0.0);
    if (length_ns == 0.0)
      length_ns = reset_ns;

    // keep the assertion off the clock edges that the caller waited for
    #0.17;
    step_off_rising_edges();
    if (core)
      core_rst_n = 1'b0;
    if (memory_side)
      mc_rst_n = 1'b0;
    #(length_ns);
    step_off_rising_edges();
    core_rst_n = 1'b1;
    mc_rst_n = 1'b1;
  endtask

  // a core reset with new input presented from its third edge on
  task automatic core_reset_with(input_beat_t beats[$], bit memory_side = 0);
    fork
      reset_pulse(1, memory_side);
      begin
        wait_core(3);
        flush_input();
        foreach (beats[i])
          input_queue.push_back(beats[i]);
      end
    join
  endtask

  task automatic slave_defaults();
    slave.latency = 40;
    slave.latency_spread = 0;
    slave.arready_percent = 100;
    slave.arready_hold = 0;
    slave.rvalid_percent = 100;
    slave.gap_plan.delete();
    slave.fault_percent = 0;
    output_ready_percent = 100;
    output_hold = 0;
    input_gap_percent = 0;
  endtask

  function automatic config_t make_config(logic [39:0] base, int bank_pos, int bank_width, int row_pos, int row_width,
                                          int col_pos, int col_width, int block_len);
    config_t c;
    c.table_base = base;
    c.bank_pos = bank_pos;
    c.bank_width = bank_width;
    c.row_pos = row_pos;
    c.row_width = row_width;
    c.col_pos = col_pos;
    c.col_width = col_width;
    c.block_len = block_len;
    return c;
  endfunction

  // beat lists
  function automatic void add_config(ref input_beat_t beats[$], input config_t c, input logic [42:0] filler = '0);
    beats.push_back('{encode_config(c, filler), 1'b1, 1'b1});
  endfunction

  function automatic void add_indices(ref input_beat_t beats[$], input logic [31:0] indices[$]);
    logic [127:0] data;
    for (int b = 0; b < (indices.size() + 3) / 4; b++) begin
      data = '0;
      for (int l = 0; l < 4; l++)
        if (4 * b + l < indices.size())
          data[32*l +: 32] = indices[4*b + l];
      beats.push_back('{data, 4 * b + 4 >= indices.size(), 1'b0});
    end
  endfunction

  function automatic void send(input_beat_t beats[$]);
    foreach (beats[i])
      input_queue.push_back(beats[i]);
  endfunction

  function automatic void send_random_block(config_t c, int lines, int span = 32);
    logic [31:0] indices[$];
    random_indices(indices, c.block_len, lines < c.block_len ? lines : c.block_len, span);
    send_indices(indices);
  endfunction

  // the lines that a block of these indices reads, in order
  function automatic void lines_of(config_t c, logic [31:0] indices[$], ref logic [33:0] lines[$]);
    block b;
    logic [127:0] data;
    b = new(0, c, mem);
    for (int k = 0; k < c.block_len / 4; k++) begin
      for (int l = 0; l < 4; l++)
        data[32*l +: 32] = indices[4*k + l];
      b.add_beat(data);
    end
    b.close();
    lines = b.lines;
  endfunction

  task automatic wait_until_output_started(int beats, int limit_cycles = 15000);
    realtime start;
    start = $realtime;
    while (beats_out() < beats) begin
      @(posedge core_clk);
      if ($realtime - start > limit_cycles * slow_period) begin
        fail("timeout waiting for output");
        return;
      end
    end
  endtask

  // wait for a handshake on the read address (0) or read data (1) channel, or for the first read of the second block (2)
  task automatic wait_read_event(int channel, int limit_cycles = 20000);
    realtime start;
    start = $realtime;
    forever begin
      @(posedge mc_clk);
      if (channel == 0 && m_axi_arvalid && m_axi_arready)
        return;
      if (channel == 1 && m_axi_rvalid && m_axi_rready)
        return;
      if (channel == 2 && outputs.size() >= 2) begin
        if (outputs[1].reads_seen > 0)
          return;
      end
      if ($realtime - start > limit_cycles * slow_period) begin
        fail($sformatf("timeout waiting for read event %0d", channel));
        return;
      end
    end
  endtask

  // wait until the block at this place in the output queue has issued every read
  task automatic wait_all_reads(int place, int limit_cycles = 20000);
    realtime start;
    start = $realtime;
    forever begin
      @(posedge mc_clk);
      if (outputs.size() > place) begin
        if (outputs[place].reads_seen == outputs[place].blk.lines.size())
          return;
      end
      if ($realtime - start > limit_cycles * slow_period) begin
        fail($sformatf("timeout waiting for the reads of block %0d in flight", place));
        return;
      end
    end
  endtask

  // wait until the slave has handed over this many beats in all
  task automatic wait_beats(longint total, int limit_cycles = 20000);
    realtime start;
    start = $realtime;
    while (slave.beats_stored < total) begin
      @(posedge mc_clk);
      if ($realtime - start > limit_cycles * slow_period) begin
        fail($sformatf("timeout waiting for read data beat %0d", total));
        return;
      end
    end
  endtask

  function automatic bit model_check(bit condition, string what);
    if (!condition)
      fail($sformatf("reference model: %s", what));
    return condition;
  endfunction

  // known answers worked out by hand
  function automatic void check_model();
    config_t c;
    logic [127:0] beat;
    c = reset_config();
    void'(model_check(sort_key(c, 34'h2_1234_5678) == 34'h2_1234_5678, "reset key is the line address"));
    c = make_config('0, 0, 2, 0, 0, 0, 0, 256);
    void'(model_check(sort_key(c, 34'h1) == 34'h1_0000_0000, "two-bit bank at bit 0, line 1"));
    void'(model_check(sort_key(c, 34'h4) == 34'h1, "two-bit bank at bit 0, line 4"));
    c = make_config('0, 4, 4, 10, 2, 0, 3, 256);
    void'(model_check(sort_key(c, 34'hc95) == 34'h2_7a00_0000, "bank 7:4, row 11:10, column 2:0"));
    void'(model_check(config_valid(make_config('0, 30, 4, 0, 0, 0, 0, 4)), "field ending at bit 33"));
    void'(model_check(!config_valid(make_config('0, 31, 4, 0, 0, 0, 0, 4)), "field past bit 33"));
    void'(model_check(config_valid(make_config('0, 63, 0, 0, 34, 0, 0, 256)), "empty field anywhere"));
    void'(model_check(!config_valid(make_config('0, 0, 4, 3, 2, 10, 2, 256)), "overlapping fields"));
    void'(model_check(!config_valid(make_config('0, 0, 0, 0, 0, 0, 0, 258)), "block length 258"));
    void'(model_check(!config_valid(make_config('0, 0, 0, 0, 0, 0, 0, 0)), "block length 0"));
    void'(model_check(element_address(make_config(40'hff_ffff_fffd, 0, 0, 0, 0, 0, 0, 4), 1) == 40'h0, "address wrap"));
    beat = encode_config(make_config(40'h12_3456_789a, 1, 2, 3, 4, 5, 6, 252));
    void'(model_check(beat[84:0] == {9'd252, 6'd6, 6'd5, 6'd4, 6'd3, 6'd2, 6'd1, 40'h12_3456_789a}, "configuration layout"));
  endfunction

  // workload lines: {rest, row, bank, column} below a table base aligned to 2^35 bytes
  function automatic logic [28:0] workload_line(int bank);
    logic [31:0] r;
    r = random.next32();
    return {r[27:24], r[15:0], 5'(bank), r[19:16]};
  endfunction

  function automatic void distinct_lines(ref logic [28:0] lines[$], ref bit used[logic [28:0]], input int count,
                                         input int bank_low, input int bank_high);
    logic [28:0] r;
    while (count > 0) begin
      r = workload_line(random.range(bank_low, bank_high));
      if (!used.exists(r)) begin
        used[r] = 1;
        lines.push_back(r);
        count--;
      end
    end
  endfunction

  // free positions take every line once, then random repeats
  function automatic void fill_free(ref logic [31:0] slots[256], ref bit taken[256], input logic [28:0] lines[$]);
    int free[$];
    int k;
    int swap;
    foreach (taken[p])
      if (!taken[p])
        free.push_back(p);
    for (int i = free.size() - 1; i > 0; i--) begin
      k = random.below(i + 1);
      swap = free[i];
      free[i] = free[k];
      free[k] = swap;
    end
    foreach (free[i])
      slots[free[i]] = {i < lines.size() ? lines[i] : lines[random.below(lines.size())], 3'(random.below(8))};
  endfunction

  function automatic void to_queue(logic [31:0] slots[256], ref logic [31:0] indices[$]);
    indices.delete();
    foreach (slots[p])
      indices.push_back(slots[p]);
  endfunction

  // line X at every position 4k, line Y at 34 positions 4k+1, 158 lines once
  function automatic void pair_block(ref logic [31:0] indices[$], input bit x_first);
    logic [31:0] slots[256];
    bit          taken[256];
    bit          used[logic [28:0]];
    logic [28:0] x;
    logic [28:0] y;
    logic [28:0] others[$];
    int          y_count;
    x = workload_line(x_first ? 0 : 31);
    y = workload_line(x_first ? 31 : 0);
    used[x] = 1;
    used[y] = 1;
    distinct_lines(others, used, 158, 1, 30);
    y_count = 0;
    foreach (slots[p]) begin
      taken[p] = 0;
      if (p % 4 == 0) begin
        slots[p] = {x, 3'((p / 4) % 8)};
        taken[p] = 1;
      end else if (p % 4 == 1 && y_count < 34) begin
        slots[p] = {y, 3'(random.below(8))};
        taken[p] = 1;
        y_count++;
      end
    end
    fill_free(slots, taken, others);
    to_queue(slots, indices);
  endfunction

  // eight lines, each with its eight elements at positions equal modulo 4
  function automatic void bank_line_block(ref logic [31:0] indices[$]);
    logic [31:0] slots[256];
    bit          taken[256];
    bit          used[logic [28:0]];
    logic [28:0] eight[$];
    logic [28:0] others[$];
    distinct_lines(eight, used, 8, 0, 31);
    distinct_lines(others, used, 152, 0, 31);
    foreach (slots[p]) begin
      taken[p] = p % 4 == 0;
      if (taken[p])
        slots[p] = {eight[p / 32], 3'((p % 32) / 4)};
    end
    fill_free(slots, taken, others);
    to_queue(slots, indices);
  endfunction

  // one element at every fourth position
  function automatic void repeated_element_block(ref logic [31:0] indices[$]);
    logic [31:0] slots[256];
    bit          taken[256];
    bit          used[logic [28:0]];
    logic [28:0] one[$];
    logic [28:0] others[$];
    logic [31:0] element;
    distinct_lines(one, used, 1, 0, 31);
    distinct_lines(others, used, 159, 0, 31);
    element = {one[0], 3'(random.below(8))};
    foreach (slots[p]) begin
      taken[p] = p % 4 == 0;
      if (taken[p])
        slots[p] = element;
    end
    fill_free(slots, taken, others);
    to_queue(slots, indices);
  endfunction

  // 32 lines read in a row, the first eight with every element in bank 0, the next eight in bank 1, and so on
  function automatic void bank_burst_block(ref logic [31:0] indices[$], input int scramble);
    logic [31:0] slots[256];
    logic [31:0] r;
    r = random.next32();
    for (int g = 0; g < 4; g++)
      for (int j = 0; j < 8; j++)
        for (int k = 0; k < 8; k++)
          slots[4 * (8 * j + k) + g] = {r[27:24], r[15:0], 5'(g), 4'(j), 3'(k ^ scramble)};
    to_queue(slots, indices);
  endfunction

  task automatic test_workload();
    config_t     c;
    logic [31:0] indices[$];
    int          kinds[16];
    int          n;
    longint      interval;
    longint      sum;
    longint      worst;
    string       list;
    real         idle_start;
    c = make_config(40'hc8_0000_0000, 4, 5, 9, 16, 0, 4, 256);
    send_config(c);
    kinds = '{0, 1, 0, 1, 2, 3, 0, 1, 0, 1, 2, 3, 0, 1, 0, 1};
    foreach (kinds[k]) begin
      case (kinds[k])
        0: pair_block(indices, 0);
        1: pair_block(indices, 1);
        2: bank_line_block(indices);
        default: repeated_element_block(indices);
      endcase
      send_indices(indices);
    end
    wait_quiet();

    n = block_end_cycle.size();
    if (n != 16) begin
      fail($sformatf("workload: %0d blocks ended, expected 16", n));
      return;
    end
    sum = 0;
    worst = 0;
    list = "";
    for (int k = 3; k < n; k++) begin
      interval = block_end_cycle[k] - block_end_cycle[k-1];
      sum += interval;
      if (interval > worst)
        worst = interval;
      list = {list, $sformatf(" %0d", interval)};
      if (interval > TARGET_INTERVAL * 5 / 4)
        fail($sformatf("workload: block %0d ended %0d cycles after block %0d", k, interval, k - 1));
    end
    $display("block intervals:%s", list);
    $display("FIGURE block_interval_cycles %0.1f", real'(sum) / real'(n - 3));
    $display("FIGURE load_start_ns %0.3f", block_end_ns[2]);
    $display("FIGURE load_end_ns %0.3f", block_end_ns[n-3]);

    // clocks running, nothing in flight
    wait_core(500);
    idle_start = $realtime;
    wait_core(3000);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  task automatic test_lines();
    config_t     c;
    logic [31:0] indices[$];
    logic [31:0] index;
    logic [28:0] group;

    // reset configuration, so the key is the line address and N is 256
    c = reset_config();
    random_indices(indices, 256, 256);
    send_indices(indices);
    index = random.next32();
    indices.delete();
    repeat (256)
      indices.push_back(index);
    send_indices(indices);
    group = random.next32();
    indices.delete();
    for (int p = 0; p < 256; p++)
      indices.push_back({group, 3'((p * 3) % 8)});
    send_indices(indices);
    random_indices(indices, 256, 12, 20);
    send_indices(indices);

    // four indices a block, table base off the line grid
    c = make_config(40'h12_3456_789d, 2, 3, 10, 12, 5, 5, 4);
    send_config(c);
    index = random.next32();
    send_indices('{index, index, index, index});
    send_indices('{index, index + 1, index + 2, index + 3});
    send_indices('{32'h0, 32'hffff_ffff, 32'h1, 32'hffff_fffe});
    send_indices('{index + 5, index, index + 5, index});
    for (int k = 0; k < 6; k++)
      send_random_block(c, random.range(1, 4));

    // byte addresses wrap at 2^40, with the bank field in the top four bits
    c = make_config(40'hff_ffff_fc05, 30, 4, 0, 0, 0, 0, 256);
    send_config(c);
    indices.delete();
    for (int p = 0; p < 256; p++)
      indices.push_back(32'(p));
    send_indices(indices);
    random_indices(indices, 256, 256);
    send_indices(indices);
    c = make_config(40'hff_ffff_fff8, 0, 0, 0, 0, 0, 0, 8);
    send_config(c);
    send_indices('{32'h0, 32'h1, 32'h2, 32'hffff_ffff, 32'h8, 32'h7, 32'h1, 32'h0});

    // bank bursts under the workload's address map
    c = make_config(40'hc8_0000_0000, 4, 5, 9, 16, 0, 4, 256);
    send_config(c);
    bank_burst_block(indices, 0);
    send_indices(indices);
    bank_burst_block(indices, 5);
    send_indices(indices);
    wait_quiet();
    output_ready_percent = 40;
    bank_burst_block(indices, 3);
    send_indices(indices);
    bank_burst_block(indices, 6);
    send_indices(indices);
    wait_quiet();
    output_ready_percent = 100;

    // 256 distinct lines under a full address map
    c = make_config(40'h00_8000_0000, 7, 5, 14, 20, 0, 7, 256);
    send_config(c);
    random_indices(indices, 256, 256);
    send_indices(indices);
    random_indices(indices, 256, 256, 16);
    send_indices(indices);
    random_indices(indices, 256, 1, 32);
    send_indices(indices);
    wait_quiet();
  endtask

  task automatic test_config();
    config_t c;
    config_t good;
    config_t bad[$];
    input_beat_t beats[$];

    // reset configuration first
    send_random_block(reset_config(), 40);
    good = make_config(40'h03_0000_0040, 6, 4, 12, 14, 0, 6, 32);
    send_config(good);
    send_random_block(good, 12);

    // valid corners
    c = make_config(40'h01_2345_6787, 30, 4, 0, 10, 10, 20, 4);
    send_config(c);
    send_random_block(c, 4);
    c = make_config(40'h40_0000_0000, 0, 34, 63, 0, 17, 0, 252);
    send_config(c);
    send_random_block(c, 100);
    c = make_config(40'h00_0000_0000, 33, 1, 0, 33, 5, 0, 256);
    add_config(beats, c, 43'h7ff_ffff_ffff);
    send(beats);
    send_random_block(c, 256);
    send_config(good);
    send_random_block(good, 20);

    // every invalid kind: the configuration in force stays, the next block is flagged
    bad.push_back(make_config(good.table_base, 31, 4, 12, 14, 0, 6, 8));
    bad.push_back(make_config(good.table_base, 6, 4, 25, 10, 0, 6, 8));
    bad.push_back(make_config(good.table_base, 6, 4, 12, 14, 33, 2, 8));
    bad.push_back(make_config(good.table_base, 0, 35, 0, 0, 0, 0, 8));
    bad.push_back(make_config(good.table_base, 0, 0, 0, 63, 0, 0, 8));
    bad.push_back(make_config(good.table_base, 6, 4, 8, 14, 0, 6, 8));
    bad.push_back(make_config(good.table_base, 6, 4, 12, 14, 20, 6, 8));
    bad.push_back(make_config(good.table_base, 6, 4, 12, 14, 9, 1, 8));
    bad.push_back(make_config(good.table_base, 6, 4, 12, 14, 0, 6, 6));
    bad.push_back(make_config(good.table_base, 6, 4, 12, 14, 0, 6, 0));
    bad.push_back(make_config(good.table_base, 6, 4, 12, 14, 0, 6, 2));
    bad.push_back(make_config(good.table_base, 6, 4, 12, 14, 0, 6, 260));
    bad.push_back(make_config(good.table_base, 6, 4, 12, 14, 0, 6, 511));
    bad.push_back(make_config(good.table_base, 6, 4, 12, 14, 0, 6, 257));
    foreach (bad[i]) begin
      if (config_valid(bad[i]))
        fail($sformatf("bench: invalid configuration %0d is valid", i));
      send_config(bad[i]);
      send_random_block(good, 10);
    end

    // a multi-beat configuration packet
    beats.delete();
    beats.push_back('{encode_config(make_config('0, 0, 0, 0, 0, 0, 0, 8)), 1'b0, 1'b1});
    beats.push_back('{encode_config(make_config('0, 0, 0, 0, 0, 0, 0, 8)), 1'b1, 1'b1});
    send(beats);
    send_random_block(good, 10);

    // two invalid in a row flag one block, and an invalid one before a valid one still flags
    send_config(bad[0]);
    send_config(bad[8]);
    send_random_block(good, 8);
    send_random_block(good, 8);
    send_config(bad[3]);
    c = make_config(40'h0a_0000_0008, 3, 2, 20, 10, 5, 3, 16);
    send_config(c);
    send_random_block(c, 16);
    send_random_block(c, 5);

    // a configuration right behind a block, and one while a block is in flight
    send_random_block(c, 9);
    good = make_config(40'h0b_1000_0000, 10, 3, 0, 8, 20, 6, 64);
    send_config(good);
    wait_quiet();
    send_random_block(good, 30);
    wait_input_taken();
    wait_core(100);
    c = make_config(40'h0b_1000_0000, 0, 3, 3, 8, 20, 6, 12);
    send_config(c);
    send_random_block(c, 3);
    send_random_block(c, 12);
    wait_quiet();

    // One field of s bits at bit 0 rotates the key by s, so over every s each key bit takes every
    // line bit. The bank field takes every shift, the row and column fields every third.
    for (int field = 0; field < 3; field++) begin
      for (int shift = 1; shift < 34; shift += field == 0 ? 1 : 3) begin
        c = make_config({random.next32(), random.next32()}, 0, 0, 0, 0, 0, 0, 32);
        case (field)
          0: c.bank_width = shift;
          1: c.row_width = shift;
          default: c.col_width = shift;
        endcase
        c.bank_pos = field == 0 ? 0 : random.range(0, 63);
        c.row_pos = field == 1 ? 0 : random.range(0, 63);
        c.col_pos = field == 2 ? 0 : random.range(0, 63);
        send_config(c);
        send_random_block(c, 32);
      end
    end
    wait_quiet();
  endtask

  // beats of a block packet, with tlast and tuser on the named beats (-1 for none)
  function automatic void add_block_beats(ref input_beat_t beats[$], input logic [31:0] indices[$], input int count,
                                          input int last_at, input int user_at);
    logic [127:0] data;
    for (int b = 0; b < count; b++) begin
      data = '0;
      for (int l = 0; l < 4; l++)
        if (4 * b + l < indices.size())
          data[32*l +: 32] = indices[4*b + l];
        else
          data[32*l +: 32] = random.next32();
      beats.push_back('{data, b == last_at, b == user_at});
    end
  endfunction

  task automatic test_malformed();
    config_t     c;
    config_t     other;
    logic [31:0] indices[$];
    input_beat_t beats[$];

    c = make_config(40'h07_0000_1000, 3, 3, 8, 12, 0, 3, 64);
    send_config(c);
    send_random_block(c, 30);

    // short blocks
    random_indices(indices, 64, 30);
    add_block_beats(beats, indices, 6, 5, -1);
    add_block_beats(beats, indices, 1, 0, -1);
    send(beats);
    send_random_block(c, 30);

    // long block, with a tuser beat among the dropped ones
    beats.delete();
    random_indices(indices, 64, 20);
    add_block_beats(beats, indices, 19, 18, 17);
    send(beats);
    send_random_block(c, 25);

    // long block followed by what looks like a configuration, which is dropped
    beats.delete();
    random_indices(indices, 64, 20);
    add_block_beats(beats, indices, 16, -1, -1);
    other = make_config('0, 0, 0, 0, 0, 0, 0, 8);
    add_config(beats, other);
    send(beats);
    send_random_block(c, 40);

    // tuser inside a block, on its last beat, and with a short block
    beats.delete();
    random_indices(indices, 64, 33);
    add_block_beats(beats, indices, 16, 15, 3);
    random_indices(indices, 64, 33);
    add_block_beats(beats, indices, 16, 15, 15);
    random_indices(indices, 64, 33);
    add_block_beats(beats, indices, 9, 8, 2);
    send(beats);
    send_random_block(c, 17);

    // multi-beat configuration packets, whose content is not applied
    beats.delete();
    beats.push_back('{encode_config(other), 1'b0, 1'b1});
    beats.push_back('{encode_config(other), 1'b1, 1'b0});
    send(beats);
    send_random_block(c, 22);
    beats.delete();
    beats.push_back('{encode_config(other), 1'b0, 1'b1});
    beats.push_back('{encode_config(other), 1'b0, 1'b1});
    beats.push_back('{128'd0, 1'b0, 1'b0});
    beats.push_back('{encode_config(other), 1'b1, 1'b1});
    send(beats);
    send_random_block(c, 64);
    send_random_block(c, 64);

    // eight indices a block, short at its first beat
    other = make_config(40'h07_0000_1000, 3, 3, 8, 12, 0, 3, 8);
    send_config(other);
    beats.delete();
    random_indices(indices, 8, 8);
    add_block_beats(beats, indices, 1, 0, -1);
    add_block_beats(beats, indices, 3, 2, -1);
    send(beats);
    send_random_block(other, 8);
    wait_quiet();
  endtask

  task automatic plan_faults(config_t c, logic [31:0] indices[$], int reads_at[$], read_fault_t faults[$]);
    logic [33:0] lines[$];
    lines_of(c, indices, lines);
    foreach (reads_at[i]) begin
      if (reads_at[i] < 0)
        reads_at[i] += lines.size();
      slave.fault_plan[{lines[reads_at[i]], 6'd0}] = faults[i];
    end
  endtask

  task automatic test_read_errors();
    config_t     c;
    logic [31:0] indices[$];
    c = make_config(40'h20_0000_0000, 5, 4, 11, 13, 0, 5, 128);
    send_config(c);

    random_indices(indices, 128, 60);
    plan_faults(c, indices, '{3}, '{FAULT_SLVERR_FIRST});
    send_indices(indices);
    send_random_block(c, 60);
    random_indices(indices, 128, 60);
    plan_faults(c, indices, '{-1}, '{FAULT_DECERR_SECOND});
    send_indices(indices);
    random_indices(indices, 128, 60);
    plan_faults(c, indices, '{0, 5}, '{FAULT_EARLY_LAST, FAULT_EARLY_LAST});
    send_indices(indices);
    send_random_block(c, 60);
    random_indices(indices, 128, 60);
    plan_faults(c, indices, '{1, 2, 7}, '{FAULT_MISSING_LAST, FAULT_MISSING_LAST, FAULT_MISSING_LAST});
    send_indices(indices);
    send_random_block(c, 60);
    random_indices(indices, 128, 60);
    plan_faults(c, indices, '{4, 5, 6, 9, -1}, '{FAULT_EARLY_LAST, FAULT_MISSING_LAST, FAULT_EARLY_LAST,
                                                 FAULT_EXOKAY_FIRST, FAULT_EARLY_LAST});
    send_indices(indices);
    send_random_block(c, 60);
    send_random_block(c, 128);
    wait_quiet();
  endtask

  task automatic test_backpressure();
    config_t     c;
    logic [31:0] indices[$];
    input_beat_t beats[$];
    c = make_config(40'h05_5555_5540, 8, 5, 13, 15, 2, 6, 256);
    send_config(c);

    // gathered stream held for thousands of cycles
    output_hold = 1;
    for (int k = 0; k < 8; k++)
      send_random_block(c, 160);
    wait_core(5000);
    if (input_queue.size() == 0)
      fail("backpressure: eight blocks taken while the gathered stream was held");
    output_hold = 0;
    output_ready_percent = 25;
    slave.rvalid_percent = 70;
    wait_quiet();
    slave_defaults();

    // short blocks back to back behind a held stream
    output_hold = 1;
    c.block_len = 4;
    send_config(c);
    for (int k = 0; k < 12; k++)
      send_random_block(c, random.range(1, 4));
    c.block_len = 8;
    send_config(c);
    for (int k = 0; k < 6; k++)
      send_random_block(c, random.range(1, 8));
    wait_core(1500);
    output_hold = 0;
    wait_quiet();
    c.block_len = 256;
    send_config(c);

    // everything irregular
    output_ready_percent = 30;
    input_gap_percent = 50;
    slave.arready_percent = 40;
    slave.rvalid_percent = 60;
    slave.latency = 3;
    slave.latency_spread = 30;
    send_random_block(c, 100);
    c.block_len = 64;
    send_config(c);
    send_random_block(c, 64);
    c.block_len = 4;
    send_config(c);
    send_random_block(c, 3);
    send_random_block(c, 4);
    c.block_len = 256;
    send_config(c);
    send_random_block(c, 200);
    wait_quiet();
    slave_defaults();

    // read address channel held with blocks waiting behind
    slave.arready_hold = 1;
    for (int k = 0; k < 6; k++)
      send_random_block(c, 90);
    wait_mc(3000);
    slave.arready_hold = 0;
    wait_quiet();

    // Two one-line blocks wait at the held gathered stream, so the lines of the third stay in the
    // return buffer and almost nothing else counts against it when m_axi_rready falls.
    output_hold = 1;
    c.block_len = 4;
    send_config(c);
    for (int k = 0; k < 2; k++) begin
      random_indices(indices, 4, 1);
      send_indices(indices);
    end
    c.block_len = 256;
    send_config(c);
    send_random_block(c, 120);
    wait_mc(1500);
    output_hold = 0;
    wait_quiet();

    // a long gap inside a block packet
    random_indices(indices, 256, 150);
    add_indices(beats, indices);
    for (int b = 0; b < 20; b++)
      input_queue.push_back(beats[b]);
    wait_core(2500);
    for (int b = 20; b < beats.size(); b++)
      input_queue.push_back(beats[b]);
    wait_quiet();
  endtask

  task automatic test_idle();
    config_t     c;
    logic [31:0] indices[$];
    input_beat_t beats[$];

    // clocks running, nothing sent
    wait_core(4000);
    c = reset_config();
    send_random_block(c, 160);
    wait_quiet();

    // a block, idle, a core reset alone, then a block
    send_random_block(c, 160);
    wait_quiet();
    wait_core(3000);
    random_indices(indices, 256, 160);
    add_indices(beats, indices);
    core_reset_with(beats);
    wait_quiet();

    // idle, a memory-side reset alone, then a block
    wait_core(2000);
    reset_pulse(0, 1);
    send_random_block(c, 120);
    wait_quiet();

    // each reset again with nothing crossed since the last one, so the ready rise is exact
    wait_core(200);
    reset_pulse(1, 0);
    wait_core(100);
    reset_pulse(1, 0);
    wait_core(100);
    reset_pulse(0, 1);
    wait_core(100);
    reset_pulse(0, 1);
    wait_core(100);
    reset_pulse(1, 1);
    wait_core(100);
    reset_pulse(1, 1);
    wait_core(100);
    send_random_block(c, 40);
    wait_quiet();
  endtask

  task automatic test_reset_alone();
    config_t     c;
    logic [31:0] indices[$];
    logic [28:0] group;
    longint      stored;
    input_beat_t beats[$];
    c = make_config(40'h0c_0000_0000, 5, 3, 8, 16, 0, 5, 128);

    // core reset with blocks at every stage, the next packet presented throughout
    send_config(c);
    for (int k = 0; k < 5; k++)
      send_random_block(c, 50);
    wait_until_output_started(8);
    #0.21;
    add_config(beats, c);
    random_indices(indices, 128, 50);
    add_indices(beats, indices);
    core_reset_with(beats);
    send_random_block(c, 60);
    wait_quiet();

    // memory-side reset with reads in flight and input waiting
    for (int k = 0; k < 6; k++)
      send_random_block(c, 60);
    wait_until_output_started(1);
    wait_read_event(0);
    wait_mc(7);
    #0.13;
    reset_pulse(0, 1);
    wait_quiet();
    send_random_block(c, 60);
    send_random_block(c, 128);
    wait_quiet();

    // memory-side reset while a beat waits on the gathered stream
    output_hold = 1;
    for (int k = 0; k < 3; k++)
      send_random_block(c, 40);
    wait (m_axis_tvalid);
    wait_core(100);
    reset_pulse(0, 1);
    wait_core(100);
    output_hold = 0;
    wait_quiet();

    // The third block has all its reads issued but cannot enter the scatter, whose slot the held
    // first block still occupies. Its lines are lost to the reset, so it must come out flagged.
    // Three blocks a round, so the two rounds use both slots for it.
    for (int round = 0; round < 2; round++) begin
      output_hold = 1;
      for (int k = 0; k < 3; k++)
        send_random_block(c, 40);
      wait_all_reads(2);
      wait_mc(50);
      reset_pulse(0, 1);
      wait_core(100);
      output_hold = 0;
      wait_quiet();
    end

    // A block whose only beat is taken after mc_rst_n falls had not reached its last merge pass,
    // so it must come out exact even though it is sorted while the reset is still held.
    c.block_len = 4;
    send_config(c);
    wait_quiet();
    wait_core(100);
    send_random_block(c, 4);
    reset_pulse(0, 1, 1200.0 * slow_period);
    wait_quiet();

    // The second beat of read k comes 200 cycles late, so the reset falls while the scatter holds
    // the first half of that line. The k lines read before it have all their elements at positions
    // 4m, in one permutation bank, so they still hold their line registers and the half line takes
    // the next one. The half line has all eight offsets, so both of its halves are seen.
    send_config(make_config('0, 0, 0, 0, 0, 0, 0, 256));
    for (int k = 0; k < 6; k++) begin
      logic [31:0] slots[256];
      bit          taken[256];
      logic [28:0] others[$];
      group = random.next32() & 29'h0fff_ffff;
      others.delete();
      foreach (slots[p]) begin
        taken[p] = p % 4 == 0 && p < 32 * k;
        if (taken[p])
          slots[p] = {group + 29'(p / 32), 3'((p % 32) / 4)};
        else if (p % 4 == 1 && p < 32) begin
          slots[p] = {group + 29'(k), 3'(p / 4)};
          taken[p] = 1;
        end
      end
      for (int g = 0; g < 24; g++)
        others.push_back(group + 29'(k + 1 + g));
      fill_free(slots, taken, others);
      to_queue(slots, indices);
      slave.gap_plan[{5'd0, group + 29'(k), 6'd0}] = 200;
      stored = slave.beats_stored;
      send_indices(indices);
      wait_beats(stored + 2 * k + 1);
      wait_mc(40);
      reset_pulse(0, 1);
      slave_defaults();
      wait_quiet();
    end
    c.block_len = 128;
    send_config(c);

    // core reset while the gathered stream is held, after which nothing of the old blocks may follow
    output_hold = 1;
    for (int k = 0; k < 3; k++)
      send_random_block(c, 40);
    wait (m_axis_tvalid);
    wait_core(200);
    beats.delete();
    random_indices(indices, 256, 80);
    add_indices(beats, indices);
    core_reset_with(beats);
    wait_core(300);
    output_hold = 0;
    wait_quiet();

    // an address held by ARREADY across a core reset, then a block checked in full
    slave.arready_hold = 1;
    send_random_block(reset_config(), 40);
    wait (m_axi_arvalid);
    wait_mc(30);
    beats.delete();
    random_indices(indices, 256, 100);
    add_indices(beats, indices);
    core_reset_with(beats);
    wait_core(400);
    slave.arready_hold = 0;
    wait_quiet();

    // core reset a few cycles after a configuration is taken, then a block under the reset configuration
    for (int k = 0; k < 6; k++) begin
      send_config(make_config(40'h0e_0000_0000, 0, 6, 6, 20, 26, 8, 16));
      wait_input_taken();
      wait_core(k);
      beats.delete();
      random_indices(indices, 256, 70);
      add_indices(beats, indices);
      core_reset_with(beats);
      wait_quiet();
    end

    // both resets together in mid-traffic
    send_config(c);
    for (int k = 0; k < 4; k++)
      send_random_block(c, 64);
    wait_until_output_started(4);
    beats.delete();
    random_indices(indices, 256, 64);
    add_indices(beats, indices);
    core_reset_with(beats, 1);
    wait_quiet();
  endtask

  // reset at successive offsets after a handshake that starts a crossing
  task automatic test_reset_sweep();
    string       kind;
    bit          core;
    bit          memory_side;
    config_t     c;
    logic [31:0] indices[$];
    input_beat_t beats[$];
    if (!$value$plusargs("reset=%s", kind))
      kind = "core";
    core = kind == "core" || kind == "both";
    memory_side = kind == "mc" || kind == "both";
    for (int channel = 0; channel < 3; channel++) begin

      // the third event needs blocks long enough for reads of two blocks to overlap
      c = make_config(40'h0d_0000_0000, 4, 4, 8, 18, 0, 4, channel == 2 ? 256 : 64);
      for (int k = 0; k < 10; k++) begin
        output_ready_percent = k % 2 == 0 ? 100 : 30;
        send_config(c);
        for (int b = 0; b < 3; b++)
          send_random_block(c, channel == 2 ? 160 : 24);
        wait_read_event(channel);
        #(0.05 + 0.48 * k * slow_period);
        if (core) begin
          beats.delete();
          add_config(beats, c);
          random_indices(indices, c.block_len, 24);
          add_indices(beats, indices);
          core_reset_with(beats, memory_side);
        end else begin
          reset_pulse(0, 1);
        end
        wait_quiet();
        output_ready_percent = 100;
        send_random_block(c, 30);
        wait_quiet();
      end
    end
  endtask

  function automatic config_t random_config();
    config_t c;
    int      width[3];
    int      order[3];
    int      gap;
    int      next;
    int      pos[3];
    int      swap;
    int      k;
    c.table_base = {random.next32(), random.next32()};
    width[0] = random.range(0, 6);
    width[1] = random.range(0, 18);
    width[2] = random.range(0, 10);
    order = '{0, 1, 2};
    for (int i = 2; i > 0; i--) begin
      k = random.below(i + 1);
      swap = order[i];
      order[i] = order[k];
      order[k] = swap;
    end
    gap = 34 - width[0] - width[1] - width[2];
    next = 0;
    foreach (order[i]) begin
      k = random.below(gap + 1);
      gap -= k;
      next += k;
      pos[order[i]] = width[order[i]] == 0 ? random.range(0, 63) : next;
      next += width[order[i]];
    end
    c.bank_pos = pos[0];
    c.bank_width = width[0];
    c.row_pos = pos[1];
    c.row_width = width[1];
    c.col_pos = pos[2];
    c.col_width = width[2];
    c.block_len = random.percent(40) ? 256 : 4 * random.range(1, 64);
    return c;
  endfunction

  task automatic test_random();
    config_t     c;
    config_t     broken;
    logic [31:0] indices[$];
    input_beat_t beats[$];
    int          choice;
    int          n;
    c = reset_config();
    for (int step = 0; step < 40; step++) begin
      if (step % 6 == 0) begin
        output_ready_percent = random.percent(50) ? 100 : random.range(20, 100);
        input_gap_percent = random.percent(50) ? 0 : random.range(0, 70);
        slave.arready_percent = random.percent(50) ? 100 : random.range(10, 100);
        slave.rvalid_percent = random.percent(50) ? 100 : random.range(30, 100);
        slave.latency = random.range(1, 60);
        slave.latency_spread = random.percent(50) ? 0 : random.range(0, 40);
        slave.fault_percent = random.percent(30) ? 2 : 0;
      end

      // a reset between packets now and then, with blocks still in flight
      if (step % 10 == 9) begin
        wait_input_taken();
        if (!ref_model.invalid_pending && ref_model.state == PACKET_START) begin
          wait_core(random.range(0, 700));
          case (random.below(3))
            0: begin
              c = reset_config();
              beats.delete();
              random_indices(indices, 256, random.range(1, 256));
              add_indices(beats, indices);
              core_reset_with(beats);
            end
            1: reset_pulse(0, 1, reset_ns * (20 + random.range(0, 20)) / 20.0);
            default: begin
              c = reset_config();
              beats.delete();
              core_reset_with(beats, 1);
            end
          endcase
        end
      end

      choice = random.below(100);
      if (choice < 12) begin
        c = random_config();
        send_config(c);
      end else if (choice < 16) begin
        broken = random_config();
        case (random.below(3))
          0: broken.block_len = random.percent(50) ? 4 * random.range(65, 127) : random.range(0, 63) * 4 + random.range(1, 3);
          1: begin
            broken.row_width = random.range(1, 34);
            broken.row_pos = 35 - broken.row_width + random.range(0, 28);
          end
          default: begin
            broken.bank_width = random.range(1, 8);
            broken.row_width = random.range(1, 8);
            broken.bank_pos = random.range(0, 20);
            broken.row_pos = broken.bank_pos + random.range(0, broken.bank_width - 1);
          end
        endcase
        send_config(broken);
        send_random_block(c, random.range(1, c.block_len));
      end else if (choice < 22) begin
        beats.delete();
        n = c.block_len / 4;
        random_indices(indices, c.block_len, random.range(1, c.block_len));
        case (random.below(3))
          0: add_block_beats(beats, indices, n > 1 ? random.range(1, n - 1) : 1, n > 1 ? -2 : 0, -1);
          1: add_block_beats(beats, indices, n + random.range(1, 3), -1, random.range(1, n + 1));
          default: add_block_beats(beats, indices, n, n - 1, random.range(1, n));
        endcase
        if (beats[beats.size() - 1].last == 0)
          beats[beats.size() - 1].last = 1;
        send(beats);
      end else begin
        send_random_block(c, random.range(1, c.block_len), random.range(6, 32));
      end
      while (input_queue.size() > 200)
        @(posedge core_clk);
    end
    wait_quiet(60000);
  endtask

  // run
  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(64'(seed));
    mem = new(mix64(64'(seed) ^ 64'h0bad_cafe));
    ref_model = new(mem);
    slave.mem = mem;
    slave.random = new(64'(seed) * 3 + 1);
    check_model();
    slave_defaults();

    // power-up: both resets from the first instant, judged once 16 cycles have passed
    core_rst_n = 1'b0;
    mc_rst_n = 1'b0;
    #(reset_ns + 4.0 * slow_period);
    armed = 1'b1;
    sge_macro_check::armed = 1;
    #(8.0 * slow_period);
    step_off_rising_edges();
    core_rst_n = 1'b1;
    mc_rst_n = 1'b1;
    wait_core(8);

    $display("test %s seed %0d core period %0.3f ns mc period %0.3f ns", test_name, seed, core_period, mc_period);
    case (test_name)
      "workload":     test_workload();
      "lines":        test_lines();
      "config":       test_config();
      "malformed":    test_malformed();
      "read_errors":  test_read_errors();
      "backpressure": test_backpressure();
      "idle":         test_idle();
      "reset_alone":  test_reset_alone();
      "reset_sweep":  test_reset_sweep();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns))
      limit_ns = 120000.0 * slow_period;
    #(limit_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    wait_quiet();
    wait_core(400);
    if (input_queue.size() > 0 || outputs.size() > 0)
      fail($sformatf("%0d input beats and %0d blocks left at the end", input_queue.size(), outputs.size()));
    foreach (reads[i])
      if (!reads[i].discarded)
        fail($sformatf("%s: only %0d reads seen at the end", describe(reads[i]), reads[i].reads_seen));
    if (slave.outstanding() != 0)
      fail($sformatf("%0d reads still outstanding at the end", slave.outstanding()));
    $display("blocks checked exactly %0d, after a memory-side reset %0d, reads %0d, faulty reads %0d, core resets %0d, memory-side resets %0d, core cycles %0d, mc cycles %0d",
             blocks_checked, blocks_loose, reads_matched, slave.faults_total, core_resets, mc_resets, core_cycle, mc_cycle);
    if (total_errors() == 0 && blocks_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
