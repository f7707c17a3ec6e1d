module sge_reset_ctrl (
  input  logic core_clk,
  input  logic mc_clk,
  input  logic core_rst_n,
  input  logic mc_rst_n,

  input  logic core_ar_peer_zero,
  input  logic core_return_peer_zero,
  output logic core_rst,
  output logic core_xing_rst,
  output logic core_pointer_clear,
  output logic lines_lost,
  output logic mem_drained,

  input  logic mc_ar_peer_zero,
  input  logic mc_return_peer_zero,
  input  logic mc_idle,
  output logic mc_rst,
  output logic mc_xing_rst,
  output logic mc_pointer_clear
);

  logic       core_own_n;
  logic       mc_into_core_n;
  logic [1:0] mc_into_core_stage;
  logic       mc_in_core;
  logic       mc_in_core_seen;
  logic       core_any_rst;
  logic       core_hold;
  logic       core_cleared;
  logic       mc_ready_seen;

  logic       mc_own_n;
  logic       core_into_mc_n;
  logic [1:0] core_into_mc_stage;
  logic       mc_any_rst;
  logic       mc_hold;
  logic       mc_cleared;
  logic       mc_ready;

  // core domain resets
  sge_reset_sync u_core_own (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_own_n)
  );

  sge_reset_sync u_mc_into_core (
    .clk        (core_clk),
    .rst_n      (mc_rst_n),
    .sync_rst_n (mc_into_core_n)
  );

  // the two further stages make the assertion land on a clock edge
  always_ff @(posedge core_clk) begin
    core_rst <= !core_own_n;
    mc_into_core_stage <= {mc_into_core_stage[0], mc_into_core_n};
    mc_in_core_seen <= mc_in_core;
  end

  assign mc_in_core = !mc_into_core_stage[1];
  assign core_any_rst = core_rst || mc_in_core;
  assign lines_lost = mc_in_core && !mc_in_core_seen;

  // core crossing logic
  always_ff @(posedge core_clk) begin
    if (core_any_rst) begin
      core_hold <= 1'b1;
      core_cleared <= 1'b0;
    end else begin
      core_cleared <= core_hold;
      if (core_cleared && core_ar_peer_zero && core_return_peer_zero && mc_ready_seen) begin
        core_hold <= 1'b0;
      end
    end
  end

  assign core_xing_rst = core_any_rst || core_hold;
  assign core_pointer_clear = core_hold && !core_any_rst;
  assign mem_drained = mc_ready_seen && !core_xing_rst;

  // mc domain resets
  sge_reset_sync u_mc_own (
    .clk        (mc_clk),
    .rst_n      (mc_rst_n),
    .sync_rst_n (mc_own_n)
  );

  sge_reset_sync u_core_into_mc (
    .clk        (mc_clk),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_into_mc_n)
  );

  always_ff @(posedge mc_clk) begin
    mc_rst <= !mc_own_n;
    core_into_mc_stage <= {core_into_mc_stage[0], core_into_mc_n};
  end

  assign mc_any_rst = mc_rst || !core_into_mc_stage[1];

  // mc crossing logic
  always_ff @(posedge mc_clk) begin
    if (mc_any_rst) begin
      mc_hold <= 1'b1;
      mc_cleared <= 1'b0;
    end else begin
      mc_cleared <= mc_hold;
      if (mc_cleared && mc_ar_peer_zero && mc_return_peer_zero) begin
        mc_hold <= 1'b0;
      end
    end
  end

  assign mc_xing_rst = mc_any_rst || mc_hold;
  assign mc_pointer_clear = mc_hold && !mc_any_rst;

  // memory side ready and drained, read by the core
  always_ff @(posedge mc_clk) begin
    mc_ready <= !mc_xing_rst && mc_idle;
  end

  sge_sync #(.WIDTH(1)) u_ready_sync (
    .clk      (core_clk),
    .async_in (mc_ready),
    .sync_out (mc_ready_seen)
  );

endmodule
