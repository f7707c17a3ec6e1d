// The kit's clock gate by its function, as the sign-off bench check models it. The kit's
// own model, built from primitives, changes the cycle counts of two runs in this simulator.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
