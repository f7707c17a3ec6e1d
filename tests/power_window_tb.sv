`timescale 1ns / 1ps

module power_window_tb;

  sge_tb bench ();

  // The power check counts switching activity from a time that the simulator
  // is given, and ends the run here at the end of the window.
  real stop_ns;

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("WINDOW END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
