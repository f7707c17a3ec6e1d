module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // the Liberty arc from clk to rd_out carries no condition, so rd_out is
  // launched on every enabled edge, a write edge included, with the word as
  // it stood before that edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // run buffer rules: enable, read of a written word
  bit written [64];

  always @(posedge clk) begin
    if (sge_macro_check::armed) begin
      if (sge_macro_check::core_own_quiet)
        foreach (written[a])
          written[a] = 0;
      if (ce_in && sge_macro_check::core_own_quiet)
        $error("%m: enabled in reset");
      if (ce_in && !we_in && !written[addr_in])
        $error("%m: read of word %0d, not written since reset", addr_in);
      if (ce_in && we_in)
        written[addr_in] = 1;
    end
  end

endmodule
