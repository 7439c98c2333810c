// The bench's stream window, printed as the bench opens and closes it, for
// a run that does not print it itself (+test=balanced). Bound into the
// bench beside flow/handoff/virus_window.sv, so that one build of the final
// netlists gives the activity of both stream runs.
module window_edges (
  input bit window_open
);

  timeunit 1ns;
  timeprecision 1ps;

  always @(posedge window_open)
    $display("FIGURE stream_start_ns %0.1f", $realtime);

  always @(negedge window_open)
    $display("FIGURE stream_end_ns %0.1f", $realtime);

endmodule

bind mma_tb window_edges u_window_edges (
  .window_open(window_open)
);
