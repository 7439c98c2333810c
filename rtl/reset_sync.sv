module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_early_n
);

  logic [1:0] sync_n;
  logic [1:0] hold_n;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      sync_n <= 2'b00;
    else
      sync_n <= {sync_n[0], 1'b1};
  end

  // Two plain stages make the assertion synchronous as well, so a reset that
  // falls close to an edge reaches every register on the same edge.
  always_ff @(posedge clk) begin
    hold_n <= {hold_n[0], sync_n[1]};
  end

  // In test mode the reset input passes straight through. That path is cut
  // by test_mode in a gate of its own, kept as one net, because synthesis
  // otherwise merges the selection into a form in which test_mode alone no
  // longer blocks rst_in_n in function.
  (* keep *) logic bypass_n;

  assign bypass_n = rst_in_n || !test_mode;
  assign rst_out_n = test_mode ? bypass_n : hold_n[1];

  // The first stages' output, low at once when rst_in_n falls and high two
  // edges before rst_out_n. It changes without a clock, so it may only mask
  // output ports, and no register or clock-gate enable may read it.
  assign rst_early_n = test_mode ? bypass_n : sync_n[1];

endmodule
