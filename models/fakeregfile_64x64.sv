module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // bit write mask, a one writes the bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // the Liberty launches rdata_out from the rising edge of rclk, and it holds
  // between enabled reads
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // return buffer rules: enables, read of a written word, clocks in reset and at idle
  bit     written [64];
  longint write_open_edges = 0;
  longint read_open_edges = 0;

  always @(posedge wclk) begin
    if (sge_macro_check::armed) begin
      if (sge_macro_check::mc_any_quiet)
        foreach (written[a])
          written[a] = 0;
      if (sge_macro_check::mc_any_open)
        write_open_edges++;
      else if (write_open_edges != sge_macro_check::mc_any_open_edges) begin
        $error("%m: write clock missed %0d edges of mc_clk in reset", sge_macro_check::mc_any_open_edges - write_open_edges);
        write_open_edges = sge_macro_check::mc_any_open_edges;
      end
      if (sge_macro_check::mc_idle)
        $error("%m: write clock running with no block in flight");
      if (wen_in && sge_macro_check::mc_any_quiet)
        $error("%m: write enabled in reset");
      if (wen_in)
        written[waddr_in] = 1;
    end
  end

  always @(posedge rclk) begin
    if (sge_macro_check::armed) begin
      if (sge_macro_check::core_any_quiet)
        foreach (written[a])
          written[a] = 0;
      if (sge_macro_check::core_any_open)
        read_open_edges++;
      else if (read_open_edges != sge_macro_check::core_any_open_edges) begin
        $error("%m: read clock missed %0d edges of core_clk in reset", sge_macro_check::core_any_open_edges - read_open_edges);
        read_open_edges = sge_macro_check::core_any_open_edges;
      end
      if (sge_macro_check::core_idle)
        $error("%m: read clock running with no block in flight");
      if (ren_in && sge_macro_check::core_any_quiet)
        $error("%m: read enabled in reset");
      if (ren_in && !written[raddr_in])
        $error("%m: read of word %0d, not written since reset", raddr_in);
    end
  end

endmodule
