`timescale 1ns/1ps

module ctl_bridge_lockstep_tb;
  import mma_pkg::*;

  localparam int CYCLES = 30000;
  localparam int SEED = 1;
  localparam int RESET_ODDS = 500;
  localparam int LEAST_OPENED = 100;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   request = 1'b0;
  logic                   request_write;
  logic [19:2]            request_address;
  logic [31:0]            request_wdata;
  logic                   request_strobe_full;
  logic [TILES-1:0]       cfg_rsp_valid;
  logic [TILES-1:0][1:0]  cfg_rsp_resp;
  logic [TILES-1:0][31:0] cfg_rsp_rdata;
  logic [TILES-1:0]       cfg_quiet;
  logic [1:0]             register_resp;
  logic [31:0]            register_rdata;
  logic                   rbist_running;

  logic                   gated_busy;
  logic                   gated_done;
  logic [1:0]             gated_resp;
  logic [31:0]            gated_rdata;
  logic [TILES-1:0]       gated_cfg_req_valid;
  logic [TILES-1:0]       gated_cfg_req_write;
  logic [TILES-1:0][15:0] gated_cfg_req_addr;
  logic [TILES-1:0][31:0] gated_cfg_req_wdata;
  logic                   gated_tiles_quiet;
  logic                   gated_register_valid;
  logic                   gated_register_write;
  logic [15:2]            gated_register_offset;
  logic [31:0]            gated_register_wdata;
  logic                   gated_copy_write;
  logic [2:0]             gated_copy_tile;
  logic [1:0]             gated_copy_field;
  logic [6:0]             gated_copy_value;

  logic                   reference_busy;
  logic                   reference_done;
  logic [1:0]             reference_resp;
  logic [31:0]            reference_rdata;
  logic [TILES-1:0]       reference_cfg_req_valid;
  logic [TILES-1:0]       reference_cfg_req_write;
  logic [TILES-1:0][15:0] reference_cfg_req_addr;
  logic [TILES-1:0][31:0] reference_cfg_req_wdata;
  logic                   reference_tiles_quiet;
  logic                   reference_register_valid;
  logic                   reference_register_write;
  logic [15:2]            reference_register_offset;
  logic [31:0]            reference_register_wdata;
  logic                   reference_copy_write;
  logic [2:0]             reference_copy_tile;
  logic [1:0]             reference_copy_field;
  logic [6:0]             reference_copy_value;

  int cycle;
  int uncompared;
  int reset_left = 4;
  int access_opened;
  int result_opened;

  always #5 clk = ~clk;

  ctl_bridge gated (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_strobe_full(request_strobe_full),
    .busy               (gated_busy),
    .done               (gated_done),
    .resp               (gated_resp),
    .rdata              (gated_rdata),
    .cfg_req_valid      (gated_cfg_req_valid),
    .cfg_req_write      (gated_cfg_req_write),
    .cfg_req_addr       (gated_cfg_req_addr),
    .cfg_req_wdata      (gated_cfg_req_wdata),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_resp       (cfg_rsp_resp),
    .cfg_rsp_rdata      (cfg_rsp_rdata),
    .cfg_quiet          (cfg_quiet),
    .tiles_quiet        (gated_tiles_quiet),
    .register_valid     (gated_register_valid),
    .register_write     (gated_register_write),
    .register_offset    (gated_register_offset),
    .register_wdata     (gated_register_wdata),
    .register_resp      (register_resp),
    .register_rdata     (register_rdata),
    .rbist_running      (rbist_running),
    .copy_write         (gated_copy_write),
    .copy_tile          (gated_copy_tile),
    .copy_field         (gated_copy_field),
    .copy_value         (gated_copy_value)
  );

  ctl_bridge_1_1 reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_strobe_full(request_strobe_full),
    .busy               (reference_busy),
    .done               (reference_done),
    .resp               (reference_resp),
    .rdata              (reference_rdata),
    .cfg_req_valid      (reference_cfg_req_valid),
    .cfg_req_write      (reference_cfg_req_write),
    .cfg_req_addr       (reference_cfg_req_addr),
    .cfg_req_wdata      (reference_cfg_req_wdata),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_resp       (cfg_rsp_resp),
    .cfg_rsp_rdata      (cfg_rsp_rdata),
    .cfg_quiet          (cfg_quiet),
    .tiles_quiet        (reference_tiles_quiet),
    .register_valid     (reference_register_valid),
    .register_write     (reference_register_write),
    .register_offset    (reference_register_offset),
    .register_wdata     (reference_register_wdata),
    .register_resp      (register_resp),
    .register_rdata     (register_rdata),
    .rbist_running      (rbist_running),
    .copy_write         (reference_copy_write),
    .copy_tile          (reference_copy_tile),
    .copy_field         (reference_copy_field),
    .copy_value         (reference_copy_value)
  );

  // gate enables
  always @(posedge clk) begin
    if (gated.u_access_gate.enable === 1'b1)
      access_opened++;
    if (gated.u_result_gate.enable === 1'b1)
      result_opened++;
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
      $error("FAIL  lockstep_ctl_bridge  cycle %0d  %s  2.0 %0h  1.1 %0h", cycle, name, gated_value, reference_value);
      $finish;
    end
    if (gated_value !== reference_value) begin
      if (uncompared == 0)
        $display("note  lockstep_ctl_bridge  cycle %0d  %s  2.0 %0h where 1.1 has unknown bits, %0h", cycle, name, gated_value, reference_value);
      uncompared++;
    end
  endfunction

  // The request follows the four-phase handshake and its payload changes
  // every cycle, so that a payload taken at the wrong edge shows. Addresses
  // fall in the tile window, on the copied registers, in the cluster window
  // and outside both.
  task automatic drive();
    int pick;

    if (reset_left == 0 && $urandom_range(RESET_ODDS - 1) == 0)
      reset_left = $urandom_range(4, 1);
    rst_n = reset_left == 0;
    if (reset_left > 0)
      reset_left--;

    if (!request && !gated_busy)
      request = chance(50);
    else if (request && gated_done)
      request = !chance(60);
    request_write = chance(50);
    pick = $urandom_range(99);
    if (pick < 30)
      request_address = {1'b0, 3'($urandom), 14'h0800 + 14'($urandom_range(3))};
    else if (pick < 55)
      request_address = {1'b0, 17'($urandom)};
    else if (pick < 85)
      request_address = {4'h8, 14'($urandom)};
    else
      request_address = 18'($urandom);
    request_wdata = $urandom;
    request_strobe_full = chance(80);
    for (int tile = 0; tile < TILES; tile++) begin
      cfg_rsp_valid[tile] = chance(10);
      cfg_rsp_resp[tile] = 2'($urandom);
      cfg_rsp_rdata[tile] = $urandom;
      cfg_quiet[tile] = chance(80);
    end
    register_resp = 2'($urandom);
    register_rdata = $urandom;
    rbist_running = chance(30);
  endtask

  task automatic compare_outputs();
    compare("busy", gated_busy, reference_busy);
    compare("done", gated_done, reference_done);
    compare("resp", gated_resp, reference_resp);
    compare("rdata", gated_rdata, reference_rdata);
    compare("cfg_req_valid", gated_cfg_req_valid, reference_cfg_req_valid);
    compare("cfg_req_write", gated_cfg_req_write, reference_cfg_req_write);
    compare("cfg_req_addr", gated_cfg_req_addr, reference_cfg_req_addr);
    compare("cfg_req_wdata", gated_cfg_req_wdata, reference_cfg_req_wdata);
    compare("tiles_quiet", gated_tiles_quiet, reference_tiles_quiet);
    compare("register_valid", gated_register_valid, reference_register_valid);
    compare("register_write", gated_register_write, reference_register_write);
    compare("register_offset", gated_register_offset, reference_register_offset);
    compare("register_wdata", gated_register_wdata, reference_register_wdata);
    compare("copy_write", gated_copy_write, reference_copy_write);
    compare("copy_tile", gated_copy_tile, reference_copy_tile);
    compare("copy_field", gated_copy_field, reference_copy_field);
    compare("copy_value", gated_copy_value, reference_copy_value);
  endtask

  initial begin
    process::self().srandom(SEED);
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      drive();
      #1;
      compare_outputs();
      @(negedge clk);
    end

    $display("note  lockstep_ctl_bridge  enables high in cycles: u_access_gate %0d, u_result_gate %0d", access_opened, result_opened);
    if (access_opened < LEAST_OPENED || result_opened < LEAST_OPENED)
      $error("FAIL  lockstep_ctl_bridge  a gate opened in fewer than %0d cycles", LEAST_OPENED);
    else
      $display("pass  lockstep_ctl_bridge  %0d cycles, seed %0d, enables high in %0d (access payload), %0d (response) cycles, %0d values equal only where 1.1 is known",
               CYCLES, SEED, access_opened, result_opened, uncompared);
    $finish;
  end

endmodule
