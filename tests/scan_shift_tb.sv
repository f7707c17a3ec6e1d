`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int pattern_bits = 160;

  logic         core_clk = 1'b0;
  logic         mc_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // both clocks at the shift period of 10 ns
  always #5 core_clk = !core_clk;
  always #5 mc_clk = !mc_clk;

  sge dut (
    .core_clk      (core_clk),
    .mc_clk        (mc_clk),
    .core_rst_n    (1'b1),
    .mc_rst_n      (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .m_axi_araddr  (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  ()
  );

  // A different pseudo-random stream on each chain, so that a chain that
  // comes out on another chain's port fails as well.
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] value;
    value = 32'(cycle) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca6b;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    return value[17];
  endfunction

  int longest;
  int first_error [chain_count];
  int errors [chain_count];
  int passed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      first_error[chain] = -1;
      errors[chain] = 0;
    end

    // Bit t goes in before rising edge t, so after edge t the port shows
    // bit t - length + 1 of its own chain, inverted where the chain inverts.
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      for (int chain = 0; chain < chain_count; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(negedge core_clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        int bit_index;
        logic expected;
        bit_index = cycle - chain_length[chain] + 1;
        if (bit_index < 0 || bit_index >= pattern_bits) continue;
        expected = pattern(chain, bit_index) ^ chain_inverts[chain];
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
        end
      end
    end

    passed = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      if (errors[chain] == 0) begin
        passed++;
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d",
                 chain, chain_length[chain], errors[chain], pattern_bits, first_error[chain]);
      end
    end
    $display("scan_chains_passed %0d of %0d", passed, chain_count);
    if (passed != chain_count) begin
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
