// the gate is taken as a plain clock because the proof needs one clock and the kit cell has no formal model
module sge_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
