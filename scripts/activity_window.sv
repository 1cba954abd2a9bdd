`timescale 1ns/1ps

module activity_window;

  redondela_tv_tb bench ();

  real   from_ns = 0.0;
  real   to_ns = 0.0;
  string file = "activity.vcd";

  // the dump is stopped, not closed, at the end of the window, and the bench
  // runs on to its own verdict
  initial begin
    void'($value$plusargs("activity_from_ns=%f", from_ns));
    void'($value$plusargs("activity_to_ns=%f", to_ns));
    void'($value$plusargs("activity_file=%s", file));
    if (to_ns <= from_ns) begin
      $error("activity window %0.1f ns to %0.1f ns is empty", from_ns, to_ns);
      $finish;
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpoff;
    $dumpflush;
  end

endmodule
