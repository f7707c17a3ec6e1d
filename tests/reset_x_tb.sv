`timescale 1ns / 1ps

module reset_x_tb;

  // +period_ns and +mc_period_ns, as the testbench takes them
  function automatic real period_option(string option, real default_ns);
    real value;
    return $value$plusargs(option, value) ? value : default_ns;
  endfunction

  real core_period = period_option("period_ns=%f", 0.909);
  real mc_period = period_option("mc_period_ns=%f", 1.25);
  localparam real reset_ns = 24.0;

  // engines: both resets, then core_rst_n alone, then mc_rst_n alone
  localparam int engines = 3;
  localparam string engine_name [engines] = '{"both", "core alone", "mc alone"};
  localparam int outputs = 7;
  localparam string output_name [outputs] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                                              "m_axis_tuser[0]", "m_axis_tuser[1]",
                                              "m_axi_arvalid", "m_axi_rready"};
  localparam bit output_on_core [outputs] = '{1, 1, 1, 1, 1, 0, 0};

  // Outputs that the interface holds after a reset of the other domain alone.
  localparam bit after_other [outputs] = '{1, 1, 0, 0, 0, 0, 0};

  logic core_clk = 1'b0;
  logic mc_clk = 1'b0;

  always #(core_period / 2.0) core_clk = !core_clk;

  initial begin
    #0.37;
    forever #(mc_period / 2.0) mc_clk = !mc_clk;
  end

  logic [engines-1:0] core_rst_n = '1;
  logic [engines-1:0] mc_rst_n = '1;
  logic [outputs-1:0] control [engines];

  for (genvar e = 0; e < engines; e++) begin : g_engine
    logic [1:0] m_axis_tuser;

    sge dut (
      .core_clk      (core_clk),
      .mc_clk        (mc_clk),
      .core_rst_n    (core_rst_n[e]),
      .mc_rst_n      (mc_rst_n[e]),
      .scan_en       (1'b0),
      .scan_in       ('0),
      .scan_out      (),
      .s_axis_tdata  ('0),
      .s_axis_tvalid (1'b0),
      .s_axis_tready (control[e][0]),
      .s_axis_tlast  (1'b0),
      .s_axis_tuser  (1'b0),
      .m_axis_tdata  (),
      .m_axis_tvalid (control[e][1]),
      .m_axis_tready (1'b1),
      .m_axis_tlast  (control[e][2]),
      .m_axis_tuser  (m_axis_tuser),
      .m_axi_araddr  (),
      .m_axi_arvalid (control[e][5]),
      .m_axi_arready (1'b1),
      .m_axi_arlen   (),
      .m_axi_arsize  (),
      .m_axi_arburst (),
      .m_axi_rdata   ('0),
      .m_axi_rresp   ('0),
      .m_axi_rlast   (1'b0),
      .m_axi_rvalid  (1'b0),
      .m_axi_rready  (control[e][6])
    );

    assign control[e][4:3] = m_axis_tuser;
  end

  // edges of each clock since each reset of each engine was last asserted
  int core_since_core [engines] = '{default: -1};
  int core_since_mc [engines] = '{default: -1};
  int mc_since_core [engines] = '{default: -1};
  int mc_since_mc [engines] = '{default: -1};

  always @(posedge core_clk) begin
    for (int e = 0; e < engines; e++) begin
      if (core_since_core[e] >= 0) core_since_core[e]++;
      if (core_since_mc[e] >= 0) core_since_mc[e]++;
    end
  end

  always @(posedge mc_clk) begin
    for (int e = 0; e < engines; e++) begin
      if (mc_since_core[e] >= 0) mc_since_core[e]++;
      if (mc_since_mc[e] >= 0) mc_since_mc[e]++;
    end
  end

  task automatic assert_reset(int engine, bit core);
    if (core) begin
      core_rst_n[engine] = 1'b0;
      core_since_core[engine] = 0;
      mc_since_core[engine] = 0;
    end else begin
      mc_rst_n[engine] = 1'b0;
      core_since_mc[engine] = 0;
      mc_since_mc[engine] = 0;
    end
  endtask

  // A port is judged from the second edge of its own clock after its own
  // domain's reset is asserted, and from the fifth after the other's. The
  // engine with both resets is judged from then on to the end, the others
  // only while their reset is held, since the domain that was never reset
  // stays unknown.
  function automatic bit reset_acted(int engine, int index);
    int own;
    int other;
    own = output_on_core[index] ? core_since_core[engine] : mc_since_mc[engine];
    other = output_on_core[index] ? core_since_mc[engine] : mc_since_core[engine];
    return own >= 2 || (after_other[index] && other >= 5);
  endfunction

  bit [outputs-1:0] armed [engines] = '{default: '0};
  bit [outputs-1:0] reported [engines] = '{default: '0};
  int unknown = 0;

  task automatic sample(bit on_core);
    for (int e = 0; e < engines; e++) begin
      for (int index = 0; index < outputs; index++) begin
        if (output_on_core[index] != on_core) continue;
        if (e == 0) begin
          armed[e][index] |= reset_acted(e, index);
        end else begin
          armed[e][index] = reset_acted(e, index) && !(core_rst_n[e] && mc_rst_n[e]);
        end
        if (armed[e][index] && $isunknown(control[e][index]) && !reported[e][index]) begin
          reported[e][index] = 1'b1;
          unknown++;
          $display("%s: %s unknown at %.3f ns", engine_name[e], output_name[index], $realtime);
        end
      end
    end
  endtask

  // outputs settle after the rising edge, so they are read at the falling one
  always @(negedge core_clk) sample(1'b1);
  always @(negedge mc_clk) sample(1'b0);

  // Every reset starts 0.1 ns after a core edge, off the edges of both clocks.
  task automatic idle(int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.1;
  endtask

  initial begin
    $display("core period %.3f ns mc period %.3f ns", core_period, mc_period);
    idle(8);
    assert_reset(0, 1'b1);
    assert_reset(1, 1'b1);
    #0.53;
    assert_reset(0, 1'b0);
    assert_reset(2, 1'b0);
    #(reset_ns);
    core_rst_n = '1;
    mc_rst_n = '1;

    idle(64);
    assert_reset(0, 1'b1);
    #(reset_ns);
    core_rst_n[0] = 1'b1;

    idle(64);
    assert_reset(0, 1'b0);
    #(reset_ns);
    mc_rst_n[0] = 1'b1;

    idle(64);
    $display("unknown_control_outputs %0d", unknown);
    if (unknown != 0) begin
      $fatal(1, "XPROP FAIL");
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
