`timescale 1ns / 100fs

module reset_x_tb;

  // +period_ns and +mc_period_ns, as the testbench takes them
  function automatic real period_option(string option, real default_ns);
    real value;
    return $value$plusargs(option, value) ? value : default_ns;
  endfunction

  real core_period = period_option("period_ns=%f", 0.909);
  real mc_period = period_option("mc_period_ns=%f", 1.25);

  // 24 ns at 909/1,250 ps, above the minimum of 16 cycles of each clock
  function automatic real slow_period();
    return core_period > mc_period ? core_period : mc_period;
  endfunction

  function automatic real reset_length();
    return 19.2 * slow_period();
  endfunction

  // engines by kind, both resets first, each kind with its own unknowns
  localparam int both_engines = `RESET_X_BOTH;
  localparam int core_engines = `RESET_X_CORE;
  localparam int mc_engines = `RESET_X_MC;
  localparam int engines = both_engines + core_engines + mc_engines;
  localparam int outputs = 7;
  localparam string output_name [outputs] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                                              "m_axis_tuser[0]", "m_axis_tuser[1]",
                                              "m_axi_arvalid", "m_axi_rready"};
  localparam bit output_on_core [outputs] = '{1, 1, 1, 1, 1, 0, 0};
  localparam int tready = 0;
  localparam int rready = 6;

  localparam int both = 0;
  localparam int core_alone = 1;
  localparam int mc_alone = 2;
  localparam string kind_name [3] = '{"both", "core_rst_n alone", "mc_rst_n alone"};

  logic core_clk = 1'b0;

  always #(core_period / 2.0) core_clk = !core_clk;

  bit [engines-1:0] done = '0;
  int runs = 0;
  int failed_runs = 0;

  for (genvar e = 0; e < engines; e++) begin : g_engine
    localparam int kind = e < both_engines ? both : e < both_engines + core_engines ? core_alone : mc_alone;

    logic mc_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic mc_rst_n = 1'b1;
    logic [outputs-1:0] control;
    logic [1:0] m_axis_tuser;

    sge dut (
      .core_clk      (core_clk),
      .mc_clk        (mc_clk),
      .core_rst_n    (core_rst_n),
      .mc_rst_n      (mc_rst_n),
      .scan_en       (1'b0),
      .scan_in       ('0),
      .scan_out      (),
      .s_axis_tdata  ('0),
      .s_axis_tvalid (1'b0),
      .s_axis_tready (control[0]),
      .s_axis_tlast  (1'b0),
      .s_axis_tuser  (1'b0),
      .m_axis_tdata  (),
      .m_axis_tvalid (control[1]),
      .m_axis_tready (1'b1),
      .m_axis_tlast  (control[2]),
      .m_axis_tuser  (m_axis_tuser),
      .m_axi_araddr  (),
      .m_axi_arvalid (control[5]),
      .m_axi_arready (1'b1),
      .m_axi_arlen   (),
      .m_axi_arsize  (),
      .m_axi_arburst (),
      .m_axi_rdata   ('0),
      .m_axi_rresp   ('0),
      .m_axi_rlast   (1'b0),
      .m_axi_rvalid  (1'b0),
      .m_axi_rready  (control[6])
    );

    assign control[4:3] = m_axis_tuser;

    // Each single reset sets its own domain's flops and every synchronizer
    // unknown. Only those engines name the flops, which costs the simulator
    // memory and time.
    if (kind == core_alone) begin : g_unknown
      `include "reset_x_core.svh"
    end else if (kind == mc_alone) begin : g_unknown
      `include "reset_x_mc.svh"
    end else begin : g_unknown
      task automatic set_unknown();
      endtask
    end

    int run = -1;
    int offset_ps;
    int release_ps;

    initial begin
      wait (run >= 0);
      #(offset_ps / 1000.0);
      forever #(mc_period / 2.0) mc_clk = !mc_clk;
    end

    int core_edges = 0;
    int mc_edges = 0;

    always @(posedge core_clk) core_edges++;
    always @(posedge mc_clk) mc_edges++;

    // Outputs are judged from the second edge of their own clock after the
    // marked edge counts, to the end of the run.
    bit judging = 1'b0;
    int core_mark;
    int mc_mark;
    realtime release_time = 0.0;
    realtime unknown_from [outputs] = '{default: -1.0};
    bit seen_tready = 1'b0;
    bit seen_rready = 1'b0;

    task automatic sample(bit on_core);
      if (!judging) return;
      for (int index = 0; index < outputs; index++) begin
        if (output_on_core[index] != on_core) continue;
        if ((on_core ? core_edges - core_mark : mc_edges - mc_mark) < 2) continue;
        if ($isunknown(control[index]) && unknown_from[index] < 0.0) unknown_from[index] = $realtime;
      end
      if (release_time > 0.0 && $realtime > release_time) begin
        seen_tready |= on_core && control[tready] === 1'b1;
        seen_rready |= !on_core && control[rready] === 1'b1;
      end
    endtask

    // outputs settle after the rising edge, so they are read at the falling one
    always @(negedge core_clk) sample(1'b1);
    always @(negedge mc_clk) sample(1'b0);

    task automatic mark();
      core_mark = core_edges;
      mc_mark = mc_edges;
      judging = 1'b1;
    endtask

    // Resets and unknowns are applied at least 50 ps away from every edge of
    // both clocks, so that no edge is counted on the wrong side of them.
    function automatic bit near_edge(realtime start, realtime half);
      real phase = ($realtime - start) / half;
      real rest = (phase - $floor(phase)) * half;
      return rest < 0.05 || rest > half - 0.05;
    endfunction

    task automatic off_edges();
      while (near_edge(0.0, core_period / 2.0) || near_edge(offset_ps / 1000.0, mc_period / 2.0)) #0.025;
    endtask

    task automatic after_core_edges(int cycles);
      repeat (cycles) @(posedge core_clk);
      #0.1;
      off_edges();
    endtask

    string not_idle = "";

    initial begin
      string text;
      realtime asserted;
      int core_start;
      int mc_start;
      bit failed;
      if ($value$plusargs($sformatf("run%0d=%%s", e), text)) begin
        void'($sscanf(text, "%d,%d,%d", run, offset_ps, release_ps));
      end
      if (run >= 0) begin
        after_core_edges(8);

        if (kind != both) begin
          core_rst_n = 1'b0;
          mc_rst_n = 1'b0;
          #(reset_length());
          core_rst_n = 1'b1;
          mc_rst_n = 1'b1;
          #(64 * slow_period());
          for (int index = 0; index < outputs; index++) begin
            if ($isunknown(control[index])) not_idle = {not_idle, " ", output_name[index], " unknown"};
          end
          if (control[tready] !== 1'b1) not_idle = {not_idle, " ", output_name[tready], " low"};
          if (control[rready] !== 1'b1) not_idle = {not_idle, " ", output_name[rready], " low"};
          after_core_edges(1);
        end

        asserted = $realtime;
        if (kind != mc_alone) core_rst_n = 1'b0;
        if (kind != core_alone) mc_rst_n = 1'b0;

        // The unknowns are set once both domains' crossing logic is held,
        // after the fifth edge of each clock. Before that the other domain
        // still runs on values that its synchronizers hold known in silicon.
        if (kind == both) begin
          mark();
        end else begin
          core_start = core_edges;
          mc_start = mc_edges;
          wait (core_edges >= core_start + 5 && mc_edges >= mc_start + 5);
          #0.001;
          off_edges();
          g_unknown.set_unknown();
          mark();
        end

        #(asserted + reset_length() + release_ps / 1000.0 - $realtime);
        core_rst_n = 1'b1;
        mc_rst_n = 1'b1;
        release_time = $realtime;
        #(64 * slow_period());

        failed = not_idle != "" || !seen_tready || !seen_rready;
        foreach (unknown_from[index]) failed |= unknown_from[index] >= 0.0;
        $display("run %0d: %s, mc_clk offset %0d ps, release at %.3f ns: %s", run, kind_name[kind],
                 offset_ps, release_time, failed ? "FAILED" : "passed");
        if (not_idle != "") $display("run %0d: not idle after the full reset:%s", run, not_idle);
        foreach (unknown_from[index]) begin
          if (unknown_from[index] >= 0.0) begin
            $display("run %0d: %s unknown from %.3f ns", run, output_name[index], unknown_from[index]);
          end
        end
        if (!seen_tready) $display("run %0d: %s never high after the release", run, output_name[tready]);
        if (!seen_rready) $display("run %0d: %s never high after the release", run, output_name[rready]);
        runs++;
        failed_runs += failed;
      end
      done[e] = 1'b1;
    end
  end

  initial begin
    $display("core period %.3f ns mc period %.3f ns reset length %.3f ns", core_period, mc_period, reset_length());
    wait (&done);
    $display("reset_x_runs %0d failed %0d", runs, failed_runs);
    if (failed_runs != 0) begin
      $fatal(1, "XPROP FAIL");
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule

