`timescale 1ns/1ps

module ctl_axil_lockstep_tb;
  import mma_pkg::*;

  localparam int CYCLES = 30000;
  localparam int SEED = 1;
  localparam int RESET_ODDS = 500;
  localparam int LEAST_OPENED = 100;

  logic        clk_ctl = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        awvalid = 1'b0;
  logic [19:0] awaddr;
  logic        wvalid = 1'b0;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bready;
  logic        arvalid = 1'b0;
  logic [19:0] araddr;
  logic        rready;
  logic        core_busy;
  logic        core_done;
  logic [1:0]  core_resp;
  logic [31:0] core_rdata;

  logic        gated_awready;
  logic        gated_wready;
  logic        gated_bvalid;
  logic [1:0]  gated_bresp;
  logic        gated_arready;
  logic        gated_rvalid;
  logic [31:0] gated_rdata;
  logic [1:0]  gated_rresp;
  logic        gated_request;
  logic        gated_request_write;
  logic [19:2] gated_request_address;
  logic [31:0] gated_request_wdata;
  logic        gated_request_strobe_full;

  logic        reference_awready;
  logic        reference_wready;
  logic        reference_bvalid;
  logic [1:0]  reference_bresp;
  logic        reference_arready;
  logic        reference_rvalid;
  logic [31:0] reference_rdata;
  logic [1:0]  reference_rresp;
  logic        reference_request;
  logic        reference_request_write;
  logic [19:2] reference_request_address;
  logic [31:0] reference_request_wdata;
  logic        reference_request_strobe_full;

  int   cycle;
  int   uncompared;
  int   reset_left = 4;
  int   core_reset_left = 4;
  logic address_handshake;
  logic data_handshake;
  logic read_handshake;
  int   data_opened;
  int   read_opened;

  always #5 clk_ctl = ~clk_ctl;

  // The port stays open: the reset's mask at the port is judged by the
  // march diagnosis run's reads cut by the control reset, and here 1.1's
  // form, which has no mask, is the reference.
  ctl_axil gated (
    .clk_ctl            (clk_ctl),
    .rst_n              (rst_n),
    .port_open          (1'b1),
    .core_reset_n       (core_reset_n),
    .test_mode          (1'b0),
    .awvalid            (awvalid),
    .awready            (gated_awready),
    .awaddr             (awaddr),
    .wvalid             (wvalid),
    .wready             (gated_wready),
    .wdata              (wdata),
    .wstrb              (wstrb),
    .bvalid             (gated_bvalid),
    .bready             (bready),
    .bresp              (gated_bresp),
    .arvalid            (arvalid),
    .arready            (gated_arready),
    .araddr             (araddr),
    .rvalid             (gated_rvalid),
    .rready             (rready),
    .rdata              (gated_rdata),
    .rresp              (gated_rresp),
    .request            (gated_request),
    .request_write      (gated_request_write),
    .request_address    (gated_request_address),
    .request_wdata      (gated_request_wdata),
    .request_strobe_full(gated_request_strobe_full),
    .core_busy          (core_busy),
    .core_done          (core_done),
    .core_resp          (core_resp),
    .core_rdata         (core_rdata)
  );

  ctl_axil_1_1 reference (
    .clk_ctl            (clk_ctl),
    .rst_n              (rst_n),
    .core_reset_n       (core_reset_n),
    .awvalid            (awvalid),
    .awready            (reference_awready),
    .awaddr             (awaddr),
    .wvalid             (wvalid),
    .wready             (reference_wready),
    .wdata              (wdata),
    .wstrb              (wstrb),
    .bvalid             (reference_bvalid),
    .bready             (bready),
    .bresp              (reference_bresp),
    .arvalid            (arvalid),
    .arready            (reference_arready),
    .araddr             (araddr),
    .rvalid             (reference_rvalid),
    .rready             (rready),
    .rdata              (reference_rdata),
    .rresp              (reference_rresp),
    .request            (reference_request),
    .request_write      (reference_request_write),
    .request_address    (reference_request_address),
    .request_wdata      (reference_request_wdata),
    .request_strobe_full(reference_request_strobe_full),
    .core_busy          (core_busy),
    .core_done          (core_done),
    .core_resp          (core_resp),
    .core_rdata         (core_rdata)
  );

  // handshakes and gate enables
  always @(posedge clk_ctl) begin
    address_handshake = awvalid && gated_awready;
    data_handshake = wvalid && gated_wready;
    read_handshake = arvalid && gated_arready;
    if (gated.u_data_gate.enable === 1'b1)
      data_opened++;
    if (gated.u_read_gate.enable === 1'b1)
      read_opened++;
  end

  function automatic logic chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // A bit that is unknown in 1.1 is not compared: 2.0 may hold any value
  // there. A gated register loads on the unknown edge of a gate whose
  // enable is unknown before the first reset, where 1.1 holds its unknown.
  function automatic void compare(string name, logic [255:0] gated_value, logic [255:0] reference_value);
    bit [255:0] ones;
    bit [255:0] zeros;
    logic [255:0] known;

    ones = reference_value;
    zeros = ~reference_value;
    known = ones | zeros;
    if ((gated_value & known) !== (reference_value & known)) begin
      $error("FAIL  lockstep_ctl_axil  cycle %0d  %s  2.0 %0h  1.1 %0h", cycle, name, gated_value, reference_value);
      $finish;
    end
    if (gated_value !== reference_value) begin
      if (uncompared == 0)
        $display("note  lockstep_ctl_axil  cycle %0d  %s  2.0 %0h where 1.1 has unknown bits, %0h", cycle, name, gated_value, reference_value);
      uncompared++;
    end
  endfunction

  // A valid stays up with its payload until its handshake, as AXI4-Lite
  // asks; the core side answers at random.
  task automatic drive();
    if (reset_left == 0 && $urandom_range(RESET_ODDS - 1) == 0)
      reset_left = $urandom_range(4, 1);
    rst_n = reset_left == 0;
    if (reset_left > 0)
      reset_left--;

    if (core_reset_left == 0 && $urandom_range(RESET_ODDS - 1) == 0)
      core_reset_left = $urandom_range(8, 1);
    core_reset_n = core_reset_left == 0;
    if (core_reset_left > 0)
      core_reset_left--;

    if (!awvalid || address_handshake) begin
      awvalid = chance(30);
      awaddr = 20'($urandom);
    end
    if (!wvalid || data_handshake) begin
      wvalid = chance(30);
      wdata = $urandom;
      wstrb = chance(70) ? 4'b1111 : 4'($urandom);
    end
    if (!arvalid || read_handshake) begin
      arvalid = chance(30);
      araddr = 20'($urandom);
    end
    bready = chance(60);
    rready = chance(60);
    core_busy = chance(20);
    core_done = chance(30);
    core_resp = 2'($urandom);
    core_rdata = $urandom;
  endtask

  task automatic compare_outputs();
    compare("awready", gated_awready, reference_awready);
    compare("wready", gated_wready, reference_wready);
    compare("bvalid", gated_bvalid, reference_bvalid);
    compare("bresp", gated_bresp, reference_bresp);
    compare("arready", gated_arready, reference_arready);
    compare("rvalid", gated_rvalid, reference_rvalid);
    compare("rdata", gated_rdata, reference_rdata);
    compare("rresp", gated_rresp, reference_rresp);
    compare("request", gated_request, reference_request);
    compare("request_write", gated_request_write, reference_request_write);
    compare("request_address", gated_request_address, reference_request_address);
    compare("request_wdata", gated_request_wdata, reference_request_wdata);
    compare("request_strobe_full", gated_request_strobe_full, reference_request_strobe_full);
  endtask

  initial begin
    process::self().srandom(SEED);
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      drive();
      #1;
      compare_outputs();
      @(negedge clk_ctl);
    end

    $display("note  lockstep_ctl_axil  enables high in cycles: u_data_gate %0d, u_read_gate %0d", data_opened, read_opened);
    if (data_opened < LEAST_OPENED || read_opened < LEAST_OPENED)
      $error("FAIL  lockstep_ctl_axil  a gate opened in fewer than %0d cycles", LEAST_OPENED);
    else
      $display("pass  lockstep_ctl_axil  %0d cycles, seed %0d, enables high in %0d (write data), %0d (read data) cycles, %0d values equal only where 1.1 is known",
               CYCLES, SEED, data_opened, read_opened, uncompared);
    $finish;
  end

endmodule
