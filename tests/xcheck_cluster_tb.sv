module xcheck_cluster_tb;

  import mma_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 200;

  // Every register starts unknown, and so do the resets and every data input.
  logic               clk = 1'b0;
  logic               clk_ctl = 1'b0;
  logic               rst_n;
  logic               rst_ctl_n;
  logic [PORTS-1:0]   src_valid = '0;
  logic [63:0]        src_data [PORTS];
  logic [2:0]         src_expert [PORTS];
  logic [7:0]         src_tag [PORTS];
  logic [PORTS-1:0]   src_last;
  logic [PORTS-1:0]   out_credit = '0;
  logic               ctl_awvalid = 1'b0;
  logic [19:0]        ctl_awaddr;
  logic               ctl_wvalid = 1'b0;
  logic [31:0]        ctl_wdata;
  logic [3:0]         ctl_wstrb;
  logic               ctl_arvalid = 1'b0;
  logic [19:0]        ctl_araddr;
  logic [CHAINS-1:0]  scan_in;

  logic [PORTS-1:0]   src_credit;
  logic [PORTS-1:0]   out_valid;
  logic [127:0]       out_data [PORTS];
  logic [7:0]         out_tag [PORTS];
  logic [PORTS-1:0]   out_last;
  logic               ctl_awready;
  logic               ctl_wready;
  logic               ctl_bvalid;
  logic [1:0]         ctl_bresp;
  logic               ctl_arready;
  logic               ctl_rvalid;
  logic [31:0]        ctl_rdata;
  logic [1:0]         ctl_rresp;
  logic [CHAINS-1:0]  scan_out;

  string names [$];
  int    unknown_cycles [string];
  int    first_unknown [string];
  int    valid_cycles [string];
  string qualifier [string];
  int    failures = 0;
  bit    control_released = 1'b0;
  int    responses = 0;

  // clk_ctl rises with every other rising edge of clk
  initial begin : clocks
    bit phase;
    phase = 1'b0;
    forever begin
      clk_ctl = !phase;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
      phase = !phase;
    end
  end

  mma_cluster dut (
    .clk(clk), .clk_ctl(clk_ctl), .rst_n(rst_n), .rst_ctl_n(rst_ctl_n),
    .src0_valid(src_valid[0]), .src0_data(src_data[0]), .src0_expert(src_expert[0]), .src0_tag(src_tag[0]),
    .src0_last(src_last[0]), .src0_credit(src_credit[0]),
    .src1_valid(src_valid[1]), .src1_data(src_data[1]), .src1_expert(src_expert[1]), .src1_tag(src_tag[1]),
    .src1_last(src_last[1]), .src1_credit(src_credit[1]),
    .src2_valid(src_valid[2]), .src2_data(src_data[2]), .src2_expert(src_expert[2]), .src2_tag(src_tag[2]),
    .src2_last(src_last[2]), .src2_credit(src_credit[2]),
    .src3_valid(src_valid[3]), .src3_data(src_data[3]), .src3_expert(src_expert[3]), .src3_tag(src_tag[3]),
    .src3_last(src_last[3]), .src3_credit(src_credit[3]),
    .out0_valid(out_valid[0]), .out0_data(out_data[0]), .out0_tag(out_tag[0]), .out0_last(out_last[0]),
    .out0_credit(out_credit[0]),
    .out1_valid(out_valid[1]), .out1_data(out_data[1]), .out1_tag(out_tag[1]), .out1_last(out_last[1]),
    .out1_credit(out_credit[1]),
    .out2_valid(out_valid[2]), .out2_data(out_data[2]), .out2_tag(out_tag[2]), .out2_last(out_last[2]),
    .out2_credit(out_credit[2]),
    .out3_valid(out_valid[3]), .out3_data(out_data[3]), .out3_tag(out_tag[3]), .out3_last(out_last[3]),
    .out3_credit(out_credit[3]),
    .ctl_awvalid(ctl_awvalid), .ctl_awready(ctl_awready), .ctl_awaddr(ctl_awaddr),
    .ctl_wvalid(ctl_wvalid), .ctl_wready(ctl_wready), .ctl_wdata(ctl_wdata), .ctl_wstrb(ctl_wstrb),
    .ctl_bvalid(ctl_bvalid), .ctl_bready(1'b1), .ctl_bresp(ctl_bresp),
    .ctl_arvalid(ctl_arvalid), .ctl_arready(ctl_arready), .ctl_araddr(ctl_araddr),
    .ctl_rvalid(ctl_rvalid), .ctl_rready(1'b1), .ctl_rdata(ctl_rdata), .ctl_rresp(ctl_rresp),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out)
  );

  // A control output must be known in every cycle, a data output whenever
  // its valid is high.
  function automatic void record(string name, bit unknown, int cycle, string valid = "", bit valid_high = 1'b1);
    if (!unknown_cycles.exists(name)) begin
      names.push_back(name);
      unknown_cycles[name] = 0;
      first_unknown[name] = -1;
      valid_cycles[name] = 0;
      qualifier[name] = valid;
    end
    if (!valid_high)
      return;
    valid_cycles[name]++;
    if (unknown) begin
      unknown_cycles[name]++;
      if (first_unknown[name] < 0)
        first_unknown[name] = cycle;
    end
  endfunction

  // accesses from the first cycle in which the control port is ready, so
  // that the responses' data is checked too
  task automatic read(logic [19:0] address);
    @(negedge clk_ctl);
    ctl_arvalid = 1'b1;
    ctl_araddr = address;
    do
      @(posedge clk_ctl);
    while (ctl_arready !== 1'b1);
    @(negedge clk_ctl);
    ctl_arvalid = 1'b0;
    ctl_araddr = 'x;
    while (ctl_rvalid !== 1'b1)
      @(posedge clk_ctl);
    responses++;
  endtask

  task automatic write(logic [19:0] address, logic [31:0] value);
    bit address_taken;
    bit data_taken;
    @(negedge clk_ctl);
    ctl_awvalid = 1'b1;
    ctl_awaddr = address;
    ctl_wvalid = 1'b1;
    ctl_wdata = value;
    ctl_wstrb = 4'hF;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken)) begin
      @(posedge clk_ctl);
      address_taken |= ctl_awvalid && ctl_awready === 1'b1;
      data_taken |= ctl_wvalid && ctl_wready === 1'b1;
      @(negedge clk_ctl);
      if (address_taken) begin
        ctl_awvalid = 1'b0;
        ctl_awaddr = 'x;
      end
      if (data_taken) begin
        ctl_wvalid = 1'b0;
        ctl_wdata = 'x;
        ctl_wstrb = 'x;
      end
    end
    while (ctl_bvalid !== 1'b1)
      @(posedge clk_ctl);
    responses++;
  endtask

  initial begin
    wait (control_released);
    read(20'h02004);
    write(20'h02000, 32'd0);
    read(20'h80000);
    // RBIST on request, for the failure bits of release 1.1
    if ($test$plusargs("read_rbist"))
      read(20'h80004);
  end

  initial begin
    int unknown_at_start;
    int cycle;
    int accesses;

    // The check means something only if the outputs start unknown.
    #0.25;
    unknown_at_start = $countbits(src_credit, 'x, 'z) + $countbits(out_valid, 'x, 'z)
                     + $isunknown(ctl_arready) + $isunknown(ctl_rvalid);
    if (unknown_at_start == 0) begin
      $display("FAIL  cluster_xprop_start  every valid and ready output was known before reset");
      failures++;
    end
    else begin
      $display("pass  cluster_xprop_start  %0d of 10 valid and ready outputs unknown before reset", unknown_at_start);
    end

    // each reset for its shortest pulse, 4 cycles of its own clock
    rst_n = 1'b0;
    rst_ctl_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // the core outputs from the end of the core reset, the control port's
    // from the end of its own
    cycle = 0;
    while (cycle < CHECKED_CYCLES) begin
      if (!control_released && cycle == RESET_CYCLES) begin
        rst_ctl_n = 1'b1;
        control_released = 1'b1;
      end
      @(negedge clk);
      for (int port = 0; port < PORTS; port++) begin
        record($sformatf("src%0d_credit", port), $isunknown(src_credit[port]), cycle);
        record($sformatf("out%0d_valid", port), $isunknown(out_valid[port]), cycle);
        record($sformatf("out%0d_last", port), $isunknown(out_last[port]), cycle);
        record($sformatf("out%0d_data", port), $isunknown(out_data[port]), cycle, $sformatf("out%0d_valid", port),
               out_valid[port] === 1'b1);
        record($sformatf("out%0d_tag", port), $isunknown(out_tag[port]), cycle, $sformatf("out%0d_valid", port),
               out_valid[port] === 1'b1);
      end
      record("scan_out", $isunknown(scan_out), cycle);
      if (control_released) begin
        record("ctl_awready", $isunknown(ctl_awready), cycle);
        record("ctl_wready", $isunknown(ctl_wready), cycle);
        record("ctl_bvalid", $isunknown(ctl_bvalid), cycle);
        record("ctl_bresp", $isunknown(ctl_bresp), cycle);
        record("ctl_arready", $isunknown(ctl_arready), cycle);
        record("ctl_rvalid", $isunknown(ctl_rvalid), cycle);
        record("ctl_rresp", $isunknown(ctl_rresp), cycle);
        record("ctl_rdata", $isunknown(ctl_rdata), cycle, "ctl_rvalid", ctl_rvalid === 1'b1);
      end
      cycle++;
    end

    foreach (names[index]) begin
      string name;
      string scope;
      name = names[index];
      scope = qualifier[name] == "" ? $sformatf("in all %0d cycles", valid_cycles[name])
                                    : $sformatf("in the %0d cycles with %s high", valid_cycles[name], qualifier[name]);
      if (unknown_cycles[name] == 0) begin
        $display("pass  cluster_xprop_%s  known %s after reset", name, scope);
      end
      else begin
        $display("FAIL  cluster_xprop_%s  unknown in %0d cycles, first in cycle %0d, checked %s after reset",
                 name, unknown_cycles[name], first_unknown[name], scope);
        failures++;
      end
    end
    accesses = $test$plusargs("read_rbist") ? 4 : 3;
    if (responses == accesses) begin
      $display("pass  cluster_xprop_responses  all %0d control accesses answered", accesses);
    end
    else begin
      $display("FAIL  cluster_xprop_responses  %0d of %0d control accesses answered", responses, accesses);
      failures++;
    end
    if (failures > 0)
      $error("%0d items of the cluster's check failed", failures);
    $finish;
  end

endmodule
