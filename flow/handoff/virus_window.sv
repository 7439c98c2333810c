module virus_window;

  timeunit 1ns;
  timeprecision 1ps;

  mma_tb bench ();

  real   start_ns;
  real   end_ns;
  string activity_file;

  // Without a window the bench runs to its own end. With one, the run ends
  // with the window, because the simulator records from the first dump
  // call until the end and has no way to stop.
  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns)) begin
      if (!$value$plusargs("window_end_ns=%f", end_ns) || end_ns <= start_ns)
        $fatal(1, "virus_window: no window end after %0.1f ns", start_ns);
      if (!$value$plusargs("activity=%s", activity_file))
        $fatal(1, "virus_window: no activity file");
      #(start_ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("virus_window: activity from %0.1f to %0.1f ns", start_ns, $realtime);
      $finish;
    end
  end

endmodule
