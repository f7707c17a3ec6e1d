module sge (clk, enable, scan_en, d, q);
 input clk;
 input enable;
 input scan_en;
 input [2:0] d;
 output [2:0] q;

 wire gated_clk;
 wire clk_buffered;
 wire clk_inverted;

 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 DFFHQNx1_ASAP7_75t_R u_gated (.CLK(gated_clk),
    .D(d[0]),
    .QN(q[0]));
 BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk),
    .Y(clk_buffered));
 SDFHx1_ASAP7_75t_R u_free_0 (.CLK(clk_buffered),
    .D(d[1]),
    .SE(scan_en),
    .SI(1'b0),
    .QN(q[1]));
 INVx2_ASAP7_75t_R u_clock_inverter (.A(clk),
    .Y(clk_inverted));
 DFFLQNx1_ASAP7_75t_R u_free_1 (.CLK(clk_inverted),
    .D(d[2]),
    .QN(q[2]));
endmodule
