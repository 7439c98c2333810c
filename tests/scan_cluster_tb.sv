module scan_cluster_tb;

  import mma_pkg::*;

  localparam int MAX_BITS = 65536;

  logic              clk = 1'b0;
  logic              clk_ctl = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int tied [CHAINS];
  int margin = 64;
  int chains = 0;
  int seed = 1;
  int pattern_bits [CHAINS];
  int cycles = 0;
  bit pattern [CHAINS][MAX_BITS];
  int equal_bits [CHAINS];
  int inverted_bits [CHAINS];
  int unknown_bits [CHAINS];
  int first_miss [CHAINS];
  int failures = 0;

  // both shift clocks at 100 MHz with aligned edges
  always #5 clk = ~clk;
  always #5 clk_ctl = ~clk_ctl;

  mma_cluster dut (
    .clk(clk), .clk_ctl(clk_ctl), .rst_n(1'b1), .rst_ctl_n(1'b1),
    .src0_valid(1'b0), .src0_data('0), .src0_expert('0), .src0_tag('0), .src0_last(1'b0), .src0_credit(),
    .src1_valid(1'b0), .src1_data('0), .src1_expert('0), .src1_tag('0), .src1_last(1'b0), .src1_credit(),
    .src2_valid(1'b0), .src2_data('0), .src2_expert('0), .src2_tag('0), .src2_last(1'b0), .src2_credit(),
    .src3_valid(1'b0), .src3_data('0), .src3_expert('0), .src3_tag('0), .src3_last(1'b0), .src3_credit(),
    .out0_valid(), .out0_data(), .out0_tag(), .out0_last(), .out0_credit(1'b0),
    .out1_valid(), .out1_data(), .out1_tag(), .out1_last(), .out1_credit(1'b0),
    .out2_valid(), .out2_data(), .out2_tag(), .out2_last(), .out2_credit(1'b0),
    .out3_valid(), .out3_data(), .out3_tag(), .out3_last(), .out3_credit(1'b0),
    .ctl_awvalid(1'b0), .ctl_awready(), .ctl_awaddr('0),
    .ctl_wvalid(1'b0), .ctl_wready(), .ctl_wdata('0), .ctl_wstrb('0),
    .ctl_bvalid(), .ctl_bready(1'b0), .ctl_bresp(),
    .ctl_arvalid(1'b0), .ctl_arready(), .ctl_araddr('0),
    .ctl_rvalid(), .ctl_rready(1'b0), .ctl_rdata(), .ctl_rresp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("chains=%d", chains));
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    if (chains != CHAINS)
      $fatal(1, "%0d chains traced in the netlist, the cluster has %0d", chains, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]))
        $fatal(1, "no length of chain %0d", chain);
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain]))
        $fatal(1, "no polarity of chain %0d", chain);
      name = $sformatf("tied%0d=%%d", chain);
      if (!$value$plusargs(name, tied[chain]))
        $fatal(1, "no tie flag of chain %0d", chain);

      // Each chain takes a pattern longer than itself, and then shifts for
      // its length again, so that every bit of the pattern comes out.
      pattern_bits[chain] = length[chain] + margin;
      if (2 * length[chain] + margin > MAX_BITS)
        $fatal(1, "chain %0d is longer than the bench allows", chain);
      cycles = cycles > 2 * length[chain] + margin ? cycles : 2 * length[chain] + margin;
      first_miss[chain] = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (tied[chain])
        pattern_bits[chain] = cycles;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++)
        pattern[chain][bit_index] = 1'($urandom);

    // The bit driven before edge n must be seen before edge n + length,
    // after exactly length shifts. A tied output must stay low throughout.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = tied[chain] ? cycle : cycle - length[chain];
        if (sent >= 0 && sent < pattern_bits[chain]) begin
          if ($isunknown(scan_out[chain]))
            unknown_bits[chain]++;
          else if (scan_out[chain] == (tied[chain] ? 1'b0 : pattern[chain][sent]))
            equal_bits[chain]++;
          else
            inverted_bits[chain]++;
          if (tied[chain] && scan_out[chain] !== 1'b0 && first_miss[chain] < 0)
            first_miss[chain] = cycle;
          if (!tied[chain] && (scan_out[chain] !== (pattern[chain][sent] ^ 1'(inverted[chain]))) && first_miss[chain] < 0)
            first_miss[chain] = sent;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected;
      if (tied[chain]) begin
        if (equal_bits[chain] == pattern_bits[chain]) begin
          $display("note  cluster_scan_%0d  scan_out[%0d] is tied low and stayed low for %0d cycles, with no flop to shift",
                   chain, chain, pattern_bits[chain]);
        end
        else begin
          $display("FAIL  cluster_scan_%0d  scan_out[%0d] is tied low but was high in %0d and unknown in %0d of %0d cycles, first in cycle %0d",
                   chain, chain, inverted_bits[chain], unknown_bits[chain], pattern_bits[chain], first_miss[chain]);
          failures++;
        end
        continue;
      end
      expected = inverted[chain] ? inverted_bits[chain] : equal_bits[chain];
      if (expected == pattern_bits[chain]) begin
        $display("pass  cluster_scan_%0d  all %0d bits came out of scan_out[%0d] after %0d shifts, %s", chain,
                 pattern_bits[chain], chain, length[chain], inverted[chain] ? "inverted" : "not inverted");
      end
      else begin
        $display("FAIL  cluster_scan_%0d  %0d of %0d bits came out of scan_out[%0d] after %0d shifts (%0d equal, %0d inverted, %0d unknown), first bad bit %0d",
                 chain, expected, pattern_bits[chain], chain, length[chain], equal_bits[chain], inverted_bits[chain],
                 unknown_bits[chain], first_miss[chain]);
        failures++;
      end
    end
    if (failures > 0)
      $error("scan shift failed on %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
