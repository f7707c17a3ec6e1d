// The testbench writes each flag between edges, for the next rising edge of
// its clock. Unarmed, as in a simulation without the testbench, no model checks.
package sge_macro_check;
  bit armed = 0;
  bit core_own_quiet = 0;
  bit core_own_open = 0;
  bit core_any_quiet = 0;
  bit core_any_open = 0;
  bit mc_any_quiet = 0;
  bit mc_any_open = 0;
  bit core_idle = 0;
  bit mc_idle = 0;
  longint core_own_open_edges = 0;
  longint core_any_open_edges = 0;
  longint mc_any_open_edges = 0;
endpackage

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:127];

  // a write leaves rd_out at its last read value
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // map rules: enable, read of a written word, clock in reset and at idle
  bit     written [0:127];
  longint open_edges = 0;

  always @(posedge clk) begin
    if (sge_macro_check::armed) begin
      if (sge_macro_check::core_own_quiet)
        foreach (written[a])
          written[a] = 0;
      if (sge_macro_check::core_own_open)
        open_edges++;
      else if (open_edges != sge_macro_check::core_own_open_edges) begin
        $error("%m: clock missed %0d edges of core_clk in reset", sge_macro_check::core_own_open_edges - open_edges);
        open_edges = sge_macro_check::core_own_open_edges;
      end
      if (sge_macro_check::core_idle)
        $error("%m: clock running with no block in flight");
      if (ce_in && sge_macro_check::core_own_quiet)
        $error("%m: enabled in reset");
      if (ce_in && we_in)
        written[addr_in] = 1;
      if (ce_in && !we_in && !written[addr_in])
        $error("%m: read of word %0d, not written since reset", addr_in);
    end
  end

endmodule
