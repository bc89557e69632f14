module tb_idle_power;

  timeunit 1ns;
  timeprecision 1ps;

  real window_end_ns = 0.0;

  tb_dugong_tae bench ();

  // the run stops 1 ps after the window, once the bench has printed the window's figures
  initial begin
    if (!$value$plusargs("window_end_ns=%f", window_end_ns)) begin
      $display("idle_power: cannot run, no window end given");
      $fatal(1);
    end
    #(window_end_ns + 0.001);
    $display("window ends at %0.3f ns", $realtime);
    $finish;
  end

endmodule
