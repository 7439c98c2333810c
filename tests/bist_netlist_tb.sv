`timescale 1ns/10ps

module bist_netlist_tb;

  import bist_record::*;

  localparam int TILES = 8;
  localparam int TESTS = TILES + 1;
  localparam int MEMORIES_EXPECTED = 56;
  localparam int TILE_TEST_CYCLES = 4096;
  localparam int REORDER_TEST_CYCLES = 1024;
  localparam int HANDSHAKE_LIMIT = 200;

  localparam logic [19:0] STATUS = 20'h02004;
  localparam logic [19:0] BIST = 20'h02014;
  localparam logic [19:0] RBIST = 20'h80004;

  localparam logic [1:0] OKAY = 2'b00;

  // test outcome
  localparam int TEST_PASSED = 0;
  localparam int TEST_FAILED = 1;
  localparam int TEST_BROKEN = 2;

  logic        clk = 1'b0;
  logic        clk_ctl = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_ctl_n = 1'b0;
  logic        ctl_awvalid = 1'b0;
  logic        ctl_awready;
  logic [19:0] ctl_awaddr = '0;
  logic        ctl_wvalid = 1'b0;
  logic        ctl_wready;
  logic [31:0] ctl_wdata = '0;
  logic [3:0]  ctl_wstrb = '0;
  logic        ctl_bvalid;
  logic        ctl_bready = 1'b1;
  logic [1:0]  ctl_bresp;
  logic        ctl_arvalid = 1'b0;
  logic        ctl_arready;
  logic [19:0] ctl_araddr = '0;
  logic        ctl_rvalid;
  logic        ctl_rready = 1'b1;
  logic [31:0] ctl_rdata;
  logic [1:0]  ctl_rresp;
  logic [20:0] scan_out;

  longint cycle;
  int     outcome [TESTS] = '{default: TEST_PASSED};
  string  outcome_text [TESTS];
  longint started [TESTS];
  int     failures;
  int     passes;

  // clk at 1 GHz, clk_ctl at half of it with rising edges aligned
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      clk_ctl = ~clk_ctl;
      #0.5;
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle++;

  initial begin
    #20000;
    $display("FAIL  bist_netlist_timeout  the run passed 20 us of simulated time");
    $fatal(1, "march test run timed out");
  end

  mma_cluster dut (
    .clk(clk), .clk_ctl(clk_ctl), .rst_n(rst_n), .rst_ctl_n(rst_ctl_n),
    .src0_valid(1'b0), .src0_data('0), .src0_expert('0), .src0_tag('0), .src0_last(1'b0), .src0_credit(),
    .src1_valid(1'b0), .src1_data('0), .src1_expert('0), .src1_tag('0), .src1_last(1'b0), .src1_credit(),
    .src2_valid(1'b0), .src2_data('0), .src2_expert('0), .src2_tag('0), .src2_last(1'b0), .src2_credit(),
    .src3_valid(1'b0), .src3_data('0), .src3_expert('0), .src3_tag('0), .src3_last(1'b0), .src3_credit(),
    .out0_valid(), .out0_data(), .out0_tag(), .out0_last(), .out0_credit(1'b0),
    .out1_valid(), .out1_data(), .out1_tag(), .out1_last(), .out1_credit(1'b0),
    .out2_valid(), .out2_data(), .out2_tag(), .out2_last(), .out2_credit(1'b0),
    .out3_valid(), .out3_data(), .out3_tag(), .out3_last(), .out3_credit(1'b0),
    .ctl_awvalid(ctl_awvalid), .ctl_awready(ctl_awready), .ctl_awaddr(ctl_awaddr),
    .ctl_wvalid(ctl_wvalid), .ctl_wready(ctl_wready), .ctl_wdata(ctl_wdata), .ctl_wstrb(ctl_wstrb),
    .ctl_bvalid(ctl_bvalid), .ctl_bready(ctl_bready), .ctl_bresp(ctl_bresp),
    .ctl_arvalid(ctl_arvalid), .ctl_arready(ctl_arready), .ctl_araddr(ctl_araddr),
    .ctl_rvalid(ctl_rvalid), .ctl_rready(ctl_rready), .ctl_rdata(ctl_rdata), .ctl_rresp(ctl_rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Inputs change on the falling edge of clk, half a cycle from every edge
  // of both clocks, and outputs are sampled on the rising edge of clk_ctl,
  // before the flops that it clocks have changed.

  task automatic handshake_timeout(string what, logic [19:0] address);
    $display("FAIL  bist_netlist_control  no %s for address 0x%05h within %0d clk_ctl cycles", what, address, HANDSHAKE_LIMIT);
    $fatal(1, "control port stalled");
  endtask

  task automatic write_register(input logic [19:0] address, input logic [31:0] data, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    int waited;
    @(negedge clk);
    ctl_awvalid = 1'b1;
    ctl_awaddr = address;
    ctl_wvalid = 1'b1;
    ctl_wdata = data;
    ctl_wstrb = 4'b1111;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_ctl);
      if (ctl_awvalid && ctl_awready === 1'b1)
        address_done = 1'b1;
      if (ctl_wvalid && ctl_wready === 1'b1)
        data_done = 1'b1;
      @(negedge clk);
      if (address_done)
        ctl_awvalid = 1'b0;
      if (data_done)
        ctl_wvalid = 1'b0;
      if (++waited > HANDSHAKE_LIMIT)
        handshake_timeout("write address and data handshake", address);
    end
    waited = 0;
    do begin
      @(posedge clk_ctl);
      if (++waited > HANDSHAKE_LIMIT)
        handshake_timeout("write response", address);
    end while (ctl_bvalid !== 1'b1);
    resp = ctl_bresp;
  endtask

  task automatic read_register(input logic [19:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    @(negedge clk);
    ctl_arvalid = 1'b1;
    ctl_araddr = address;
    waited = 0;
    do begin
      @(posedge clk_ctl);
      if (++waited > HANDSHAKE_LIMIT)
        handshake_timeout("read address handshake", address);
    end while (ctl_arready !== 1'b1);
    @(negedge clk);
    ctl_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_ctl);
      if (++waited > HANDSHAKE_LIMIT)
        handshake_timeout("read response", address);
    end while (ctl_rvalid !== 1'b1);
    data = ctl_rdata;
    resp = ctl_rresp;
  endtask

  function automatic string test_name(int test);
    return test == REORDER_TEST ? "bist_reorder" : $sformatf("bist_tile_%0d", test);
  endfunction

  function automatic logic [19:0] test_address(int test, bit start);
    if (test == REORDER_TEST)
      return RBIST;
    return 20'(test * 'h10000) + (start ? BIST : STATUS);
  endfunction

  // The expected values of STATUS (IDLE, RUNNING, DONE, FAILED from bit 0)
  // and of RBIST (RUNNING, DONE, FAILED from bit 0).
  function automatic logic [31:0] expected(int test, string moment, bit failed);
    if (test == REORDER_TEST)
      case (moment)
        "before":  return 32'h0;
        "running": return 32'h1;
        default:   return failed ? 32'h6 : 32'h2;
      endcase
    case (moment)
      "before":  return 32'h1;
      "running": return 32'h2;
      default:   return failed ? 32'hd : 32'h5;
    endcase
  endfunction

  // Only the bits above are judged here. The failure bit of each SRAM
  // (STATUS bits 9:4, RBIST bits 10:3) is checked by the march diagnosis
  // test, which knows which SRAM holds the fault.
  task automatic check_status(int test, string moment);
    logic [31:0] value;
    logic [1:0]  resp;
    read_register(test_address(test, 1'b0), value, resp);
    value = value & (test == REORDER_TEST ? 32'h7 : 32'hf);
    if (moment == "after" && outcome[test] != TEST_BROKEN) begin
      if (resp === OKAY && value === expected(test, moment, 1'b0)) begin
        outcome_text[test] = $sformatf("%s reads 0x%08h %0d cycles after the start was answered: done, passed",
                                        test == REORDER_TEST ? "RBIST" : "STATUS", value, cycle - started[test]);
        return;
      end
      if (resp === OKAY && value === expected(test, moment, 1'b1)) begin
        outcome[test] = TEST_FAILED;
        outcome_text[test] = $sformatf("%s reads 0x%08h %0d cycles after the start was answered: done, FAILED",
                                        test == REORDER_TEST ? "RBIST" : "STATUS", value, cycle - started[test]);
        return;
      end
    end
    if ((resp !== OKAY || value !== expected(test, moment, 1'b0)) && outcome[test] != TEST_BROKEN) begin
      outcome[test] = TEST_BROKEN;
      outcome_text[test] = $sformatf("%s reads 0x%08h with response %b %s the test, 0x%08h expected",
                                      test == REORDER_TEST ? "RBIST" : "STATUS", value, resp,
                                      moment == "before" ? "before" : moment == "running" ? "just after the start of" :
                                      $sformatf("%0d cycles after the start of", cycle - started[test]),
                                      expected(test, moment, 1'b0));
    end
  endtask

  task automatic start_test(int test);
    logic [1:0] resp;
    write_register(test_address(test, 1'b1), 32'h1, resp);
    started[test] = cycle;
    if (resp !== OKAY && outcome[test] != TEST_BROKEN) begin
      outcome[test] = TEST_BROKEN;
      outcome_text[test] = $sformatf("the start was answered with response %b", resp);
    end
  endtask

  task automatic wait_until(longint limit);
    while (cycle < limit)
      @(posedge clk);
  endtask

  function automatic bit failed_elsewhere(int id, output string other);
    for (int index = 0; index < enrolled; index++)
      if (index != id && covering_test[index] == covering_test[id] && wrong_reads[index] > 0) begin
        other = name[index];
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // clk cycles from the first to the last access at the test's memories
  function automatic string access_span(int test);
    realtime first;
    realtime last;
    bit      seen;
    seen = 1'b0;
    for (int id = 0; id < enrolled; id++)
      if (covering_test[id] == test && reads[id] + writes[id] > 0) begin
        if (!seen || first_access[id] < first)
          first = first_access[id];
        if (!seen || last_access[id] > last)
          last = last_access[id];
        seen = 1'b1;
      end
    if (!seen)
      return "no access at its memories; ";
    return $sformatf("accesses at its memories over %0d cycles; ", $rtoi(last - first) + 1);
  endfunction

  // one line for each memory
  task automatic report(int id);
    string summary;
    string other;
    int    test;
    test = covering_test[id];
    summary = $sformatf("%0d of %0d words through all ten steps, %0d reads, %0d writes", complete_words[id], words[id],
                        reads[id], writes[id]);
    if (test < 0 || test >= TESTS) begin
      $display("FAIL  bist_%s  belongs to no march test of the control port", name[id]);
      failures++;
    end
    else if (outcome[test] == TEST_BROKEN) begin
      $display("FAIL  bist_%s  %s: %s", name[id], test_name(test), outcome_text[test]);
      failures++;
    end
    else if (first_error[id] != "" || complete_words[id] != words[id]) begin
      $display("FAIL  bist_%s  march C- not seen at the pins: %s, %0d accesses out of order, %0d unknown pins%s%s", name[id],
               summary, order_errors[id], unknown_pins[id], first_error[id] == "" ? "" : ", first: ", first_error[id]);
      failures++;
    end
    else if (wrong_reads[id] > 0 && outcome[test] == TEST_FAILED) begin
      $display("FAIL  bist_%s  %s %s, and this memory returned %0d wrong words (first: %s)", name[id], test_name(test),
               outcome_text[test], wrong_reads[id], first_wrong_read[id]);
      failures++;
    end
    else if (wrong_reads[id] > 0) begin
      $display("FAIL  bist_%s  %0d wrong words escaped the test, %s %s (first: %s)", name[id], wrong_reads[id],
               test_name(test), outcome_text[test], first_wrong_read[id]);
      failures++;
    end
    else if (outcome[test] == TEST_FAILED && failed_elsewhere(id, other)) begin
      $display("pass  bist_%s  %s, every read right; %s FAILED for bist_%s", name[id], summary, test_name(test), other);
      passes++;
    end
    else if (outcome[test] == TEST_FAILED) begin
      $display("FAIL  bist_%s  %s %s with no wrong word at any of its memories", name[id], test_name(test), outcome_text[test]);
      failures++;
    end
    else begin
      $display("pass  bist_%s  %s, every read right; %s %s", name[id], summary, test_name(test), outcome_text[test]);
      passes++;
    end
  endtask

  initial begin
    int planted_id;

    // both resets for 8 cycles of clk_ctl
    repeat (16)
      @(negedge clk);
    rst_n = 1'b1;
    rst_ctl_n = 1'b1;
    repeat (16)
      @(negedge clk);
    observing = 1'b1;

    // The reorder test first, because the tile tests make the tiles busy and
    // a busy tile refuses the reorder test. All nine then run together.
    for (int test = 0; test < TESTS; test++)
      check_status(test, "before");
    start_test(REORDER_TEST);
    check_status(REORDER_TEST, "running");
    for (int test = 0; test < TILES; test++) begin
      start_test(test);
      check_status(test, "running");
    end

    // each result is read once the test's bound has passed
    wait_until(started[REORDER_TEST] + REORDER_TEST_CYCLES);
    check_status(REORDER_TEST, "after");
    for (int test = 0; test < TILES; test++) begin
      wait_until(started[test] + TILE_TEST_CYCLES);
      check_status(test, "after");
    end
    repeat (16)
      @(negedge clk);
    observing = 1'b0;

    for (int test = 0; test < TESTS; test++)
      $display("note  %s  %s%s", test_name(test), access_span(test), outcome_text[test]);
    for (int id = 0; id < enrolled; id++)
      report(id);

    if (enrolled != MEMORIES_EXPECTED) begin
      $display("FAIL  bist_netlist_count  %0d memories in the netlists, %0d expected", enrolled, MEMORIES_EXPECTED);
      failures++;
    end
    planted_id = -1;
    for (int id = 0; id < enrolled; id++)
      if (name[id] == fault_name)
        planted_id = id;
    if (fault_name != "" && (faults_planted != 1 || planted_id < 0)) begin
      $display("FAIL  bist_netlist_fault  +bist_fault=%s names %0d memories", fault_name, faults_planted);
      failures++;
    end
    else if (fault_name != "" && (fault_word >= words[planted_id] || fault_bit >= bits[planted_id])) begin
      $display("FAIL  bist_netlist_fault  word %0d bit %0d lies outside %s", fault_word, fault_bit, fault_name);
      failures++;
    end
    else if (fault_name != "") begin
      $display("note  bist_netlist_fault  bit %0d of word %0d of %s stuck at %0d", fault_bit, fault_word, fault_name,
               fault_value);
    end
    $display("summary  bist_netlist  %0d memories checked in %0d march tests: %0d pass, %0d FAIL", enrolled, TESTS,
             passes, failures);
    if (failures > 0)
      $error("march test on the netlists failed for %0d items", failures);
    $finish;
  end

endmodule
