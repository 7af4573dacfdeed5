`timescale 1ns / 1ps

module activity_window_tb;

  merlin_prach_tb bench ();

  // ends the run at +stop_ns, so that the activity file closes the window there
  real stop_ns;

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("ACTIVITY WINDOW END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
