`timescale 1ns/1ps

module sge_protocol_checker (
  input logic         armed,
  input logic         core_clk,
  input logic         mc_clk,
  input logic         core_rst_n,
  input logic         mc_rst_n,
  input logic [127:0] s_axis_tdata,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic         s_axis_tlast,
  input logic         s_axis_tuser,
  input logic [255:0] m_axis_tdata,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready,
  input logic         m_axis_tlast,
  input logic [1:0]   m_axis_tuser,
  input logic [39:0]  m_axi_araddr,
  input logic         m_axi_arvalid,
  input logic         m_axi_arready,
  input logic [7:0]   m_axi_arlen,
  input logic [2:0]   m_axi_arsize,
  input logic [1:0]   m_axi_arburst,
  input logic [255:0] m_axi_rdata,
  input logic [1:0]   m_axi_rresp,
  input logic         m_axi_rlast,
  input logic         m_axi_rvalid,
  input logic         m_axi_rready
);

  // a reset is asserted asynchronously but reaches synchronous-reset flops only
  // at the next edges, so a port is judged after this many edges of its clock,
  // more for the other domain's reset because of its assertion stages
  localparam int OWN_GRACE = 2;
  localparam int OTHER_GRACE = 4;

  int errors = 0;

  int core_reset_edges = 0;
  int mc_reset_edges_core = 0;
  int mc_reset_edges = 0;
  int core_reset_edges_mc = 0;
  bit core_reset_event = 0;
  bit mc_reset_event = 0;
  bit core_reset_event_mc = 0;
  bit mc_reset_event_mc = 0;
  bit drain_window = 0;

  logic         s_valid_before = 1'b0;
  logic         s_ready_before = 1'b0;
  logic [129:0] s_payload_before = '0;
  logic         m_valid_before = 1'b0;
  logic         m_ready_before = 1'b0;
  logic [258:0] m_payload_before = '0;
  logic         ar_valid_before = 1'b0;
  logic         ar_ready_before = 1'b0;
  logic [52:0]  ar_payload_before = '0;
  logic         r_valid_before = 1'b0;
  logic         r_ready_before = 1'b0;
  logic [258:0] r_payload_before = '0;

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // an edge in the same time step as the assertion is not counted
  realtime core_reset_time = 0.0;
  realtime mc_reset_time = 0.0;

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    core_reset_event = 1;
    core_reset_event_mc = 1;
    drain_window = 1;
  end

  always @(negedge mc_rst_n) begin
    mc_reset_time = $realtime;
    mc_reset_event = 1;
    mc_reset_event_mc = 1;
  end

  function automatic int edges_after(logic reset_n, realtime since, int count);
    if (reset_n)
      return 0;
    if ($realtime > since)
      return count + 1;
    return count;
  endfunction

  // reset windows of the macro checks
  localparam int WINDOW_START = 4;
  localparam int QUIET_END = 4;
  localparam int OPEN_END = 3;

  int core_asserted_core = 0;
  int core_released_core = 1000;
  int mc_asserted_core = 0;
  int mc_released_core = 1000;
  int core_asserted_mc = 0;
  int core_released_mc = 1000;
  int mc_asserted_mc = 0;
  int mc_released_mc = 1000;

  realtime core_release_time = 0.0;
  realtime mc_release_time = 0.0;

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  always @(posedge mc_rst_n)
    mc_release_time = $realtime;

  always @(negedge core_rst_n) begin
    core_asserted_core = 0;
    core_asserted_mc = 0;
  end

  always @(negedge mc_rst_n) begin
    mc_asserted_core = 0;
    mc_asserted_mc = 0;
  end

  function automatic int edges_released(logic reset_n, realtime since, int count);
    if (!reset_n)
      return 0;
    if ($realtime > since && count < 1000)
      return count + 1;
    return count;
  endfunction

  // the next edge lies from edge WINDOW_START after an assertion to edge last after the release
  function automatic bit in_window(logic reset_n, int asserted, int released, int last);
    if (!reset_n)
      return asserted + 1 >= WINDOW_START;
    return asserted >= WINDOW_START - 1 && released + 1 <= last;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_released_core = edges_released(core_rst_n, core_release_time, core_released_core);
    end else begin
      core_asserted_core = edges_after(core_rst_n, core_reset_time, core_asserted_core);
      core_released_core = 0;
    end
    if (mc_rst_n) begin
      mc_released_core = edges_released(mc_rst_n, mc_release_time, mc_released_core);
    end else begin
      mc_asserted_core = edges_after(mc_rst_n, mc_reset_time, mc_asserted_core);
      mc_released_core = 0;
    end
    if (armed && sge_macro_check::core_own_open)
      sge_macro_check::core_own_open_edges++;
    if (armed && sge_macro_check::core_any_open)
      sge_macro_check::core_any_open_edges++;
  end

  always @(negedge core_clk) begin
    bit own_quiet;
    bit other_quiet;
    own_quiet = in_window(core_rst_n, core_asserted_core, core_released_core, QUIET_END);
    other_quiet = in_window(mc_rst_n, mc_asserted_core, mc_released_core, QUIET_END);
    sge_macro_check::core_own_quiet = own_quiet;
    sge_macro_check::core_any_quiet = own_quiet || other_quiet;
    sge_macro_check::core_own_open = in_window(core_rst_n, core_asserted_core, core_released_core, OPEN_END);
    sge_macro_check::core_any_open = sge_macro_check::core_own_open
                                  || in_window(mc_rst_n, mc_asserted_core, mc_released_core, OPEN_END);
  end

  always @(posedge mc_clk) begin
    if (core_rst_n) begin
      core_released_mc = edges_released(core_rst_n, core_release_time, core_released_mc);
    end else begin
      core_asserted_mc = edges_after(core_rst_n, core_reset_time, core_asserted_mc);
      core_released_mc = 0;
    end
    if (mc_rst_n) begin
      mc_released_mc = edges_released(mc_rst_n, mc_release_time, mc_released_mc);
    end else begin
      mc_asserted_mc = edges_after(mc_rst_n, mc_reset_time, mc_asserted_mc);
      mc_released_mc = 0;
    end
    if (armed && sge_macro_check::mc_any_open)
      sge_macro_check::mc_any_open_edges++;
  end

  always @(negedge mc_clk) begin
    sge_macro_check::mc_any_quiet = in_window(core_rst_n, core_asserted_mc, core_released_mc, QUIET_END)
                                 || in_window(mc_rst_n, mc_asserted_mc, mc_released_mc, QUIET_END);
    sge_macro_check::mc_any_open = in_window(core_rst_n, core_asserted_mc, core_released_mc, OPEN_END)
                                || in_window(mc_rst_n, mc_asserted_mc, mc_released_mc, OPEN_END);
  end

  // core ports
  always @(posedge core_clk) begin
    bit quiet;
    core_reset_edges = edges_after(core_rst_n, core_reset_time, core_reset_edges);
    mc_reset_edges_core = edges_after(mc_rst_n, mc_reset_time, mc_reset_edges_core);
    quiet = core_reset_edges > OWN_GRACE || mc_reset_edges_core > OTHER_GRACE;
    if (armed) begin
      if (quiet && s_axis_tready)
        report($sformatf("s_axis_tready high at edge %0d of core_rst_n and %0d of mc_rst_n", core_reset_edges, mc_reset_edges_core));
      if (quiet && m_axis_tvalid)
        report($sformatf("m_axis_tvalid high at edge %0d of core_rst_n and %0d of mc_rst_n", core_reset_edges, mc_reset_edges_core));

      if (!core_reset_event && !mc_reset_event && m_valid_before && !m_ready_before) begin
        if (!m_axis_tvalid)
          report("m_axis_tvalid withdrawn before the transfer");
        else if ({m_axis_tdata, m_axis_tlast, m_axis_tuser} != m_payload_before)
          report("m_axis payload changed while waiting for m_axis_tready");
      end
      if (!core_reset_event && s_valid_before && !s_ready_before) begin
        if (!s_axis_tvalid || {s_axis_tdata, s_axis_tlast, s_axis_tuser} != s_payload_before)
          report("bench: s_axis beat withdrawn or changed before the transfer");
      end
    end
    m_valid_before = m_axis_tvalid;
    m_ready_before = m_axis_tready;
    m_payload_before = {m_axis_tdata, m_axis_tlast, m_axis_tuser};
    s_valid_before = s_axis_tvalid;
    s_ready_before = s_axis_tready;
    s_payload_before = {s_axis_tdata, s_axis_tlast, s_axis_tuser};
    core_reset_event = !core_rst_n;
    mc_reset_event = !mc_rst_n;
    if (core_rst_n && s_axis_tready)
      drain_window = 0;
  end

  // memory-side ports
  always @(posedge mc_clk) begin
    bit new_address;
    mc_reset_edges = edges_after(mc_rst_n, mc_reset_time, mc_reset_edges);
    core_reset_edges_mc = edges_after(core_rst_n, core_reset_time, core_reset_edges_mc);
    if (armed) begin
      if (mc_reset_edges > OWN_GRACE && m_axi_arvalid)
        report($sformatf("m_axi_arvalid high at edge %0d of mc_rst_n", mc_reset_edges));
      if ((mc_reset_edges > OWN_GRACE || core_reset_edges_mc > OTHER_GRACE) && m_axi_rready)
        report($sformatf("m_axi_rready high at edge %0d of mc_rst_n and %0d of core_rst_n", mc_reset_edges, core_reset_edges_mc));

      // only an address already presented may be kept across a core reset
      new_address = m_axi_arvalid && (!ar_valid_before || ar_ready_before);
      if (new_address && (core_reset_edges_mc > OTHER_GRACE || (core_rst_n && drain_window && core_reset_edges_mc == 0 && !core_reset_event_mc)))
        report($sformatf("read %h presented after a core reset, before the engine was ready again", m_axi_araddr));

      if (m_axi_arvalid) begin
        if (m_axi_arlen != 8'd1 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1)
          report($sformatf("read %h has len %0d size %0d burst %0d", m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst));
        if (m_axi_araddr[5:0] != 6'd0)
          report($sformatf("read address %h is not line aligned", m_axi_araddr));
      end
      if (!mc_reset_event_mc && ar_valid_before && !ar_ready_before) begin
        if (!m_axi_arvalid)
          report("m_axi_arvalid withdrawn before the transfer");
        else if ({m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst} != ar_payload_before)
          report("read address payload changed while waiting for m_axi_arready");
      end
      if (!mc_reset_event_mc && r_valid_before && !r_ready_before) begin
        if (!m_axi_rvalid || {m_axi_rdata, m_axi_rresp, m_axi_rlast} != r_payload_before)
          report("bench: read data beat withdrawn or changed before the transfer");
      end
    end
    ar_valid_before = m_axi_arvalid;
    ar_ready_before = m_axi_arready;
    ar_payload_before = {m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
    r_valid_before = m_axi_rvalid;
    r_ready_before = m_axi_rready;
    r_payload_before = {m_axi_rdata, m_axi_rresp, m_axi_rlast};
    mc_reset_event_mc = !mc_rst_n;
    core_reset_event_mc = !core_rst_n;
  end

endmodule
