`timescale 1ns/1ps

module tile_regs_lockstep_tb;
  import mma_pkg::*;

  localparam int CYCLES = 30000;
  localparam int SEED = 1;
  localparam int RESET_ODDS = 500;
  localparam int LEAST_OPENED = 100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic [15:0]  cfg_req_addr;
  logic [31:0]  cfg_req_wdata;
  logic         idle_now;
  logic         bist_running;
  logic         bist_done;
  logic         bist_failed;
  logic [5:0]   bist_sram_failed;
  logic [255:0] weight_rdata;

  logic         gated_cfg_rsp_valid;
  logic [1:0]   gated_cfg_rsp_resp;
  logic [31:0]  gated_cfg_rsp_rdata;
  logic         gated_cfg_quiet;
  logic [6:0]   gated_slices;
  logic [6:0]   gated_groups;
  logic [7:0]   gated_batch;
  logic         gated_bist_start;
  logic         gated_weight_read;
  logic         gated_weight_write;
  logic [7:0]   gated_weight_line;
  logic         gated_weight_half;
  logic [127:0] gated_weight_data;

  logic         reference_cfg_rsp_valid;
  logic [1:0]   reference_cfg_rsp_resp;
  logic [31:0]  reference_cfg_rsp_rdata;
  logic         reference_cfg_quiet;
  logic [6:0]   reference_slices;
  logic [6:0]   reference_groups;
  logic [7:0]   reference_batch;
  logic         reference_bist_start;
  logic         reference_weight_read;
  logic         reference_weight_write;
  logic [7:0]   reference_weight_line;
  logic         reference_weight_half;
  logic [127:0] reference_weight_data;

  int cycle;
  int uncompared;
  int reset_left = 4;
  int request_opened;
  int checked_opened;
  int staging_opened [3];
  int response_opened;

  always #5 clk = ~clk;

  tile_regs gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (gated_cfg_rsp_valid),
    .cfg_rsp_resp    (gated_cfg_rsp_resp),
    .cfg_rsp_rdata   (gated_cfg_rsp_rdata),
    .cfg_quiet       (gated_cfg_quiet),
    .idle_now        (idle_now),
    .slices          (gated_slices),
    .groups          (gated_groups),
    .batch           (gated_batch),
    .bist_start      (gated_bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_failed     (bist_failed),
    .bist_sram_failed(bist_sram_failed),
    .weight_read     (gated_weight_read),
    .weight_write    (gated_weight_write),
    .weight_line     (gated_weight_line),
    .weight_half     (gated_weight_half),
    .weight_data     (gated_weight_data),
    .weight_rdata    (weight_rdata)
  );

  tile_regs_1_1 reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (reference_cfg_rsp_valid),
    .cfg_rsp_resp    (reference_cfg_rsp_resp),
    .cfg_rsp_rdata   (reference_cfg_rsp_rdata),
    .cfg_quiet       (reference_cfg_quiet),
    .idle_now        (idle_now),
    .slices          (reference_slices),
    .groups          (reference_groups),
    .batch           (reference_batch),
    .bist_start      (reference_bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_failed     (bist_failed),
    .bist_sram_failed(bist_sram_failed),
    .weight_read     (reference_weight_read),
    .weight_write    (reference_weight_write),
    .weight_line     (reference_weight_line),
    .weight_half     (reference_weight_half),
    .weight_data     (reference_weight_data),
    .weight_rdata    (weight_rdata)
  );

  // gate enables
  always @(posedge clk) begin
    if (gated.u_request_gate.enable === 1'b1)
      request_opened++;
    if (gated.u_checked_gate.enable === 1'b1)
      checked_opened++;
  end

  // counted out of reset, where the enable is the load alone
  always @(posedge clk) begin
    if (rst_n === 1'b1 && gated.u_response_gate.enable === 1'b1)
      response_opened++;
  end

  for (genvar w = 0; w < 3; w++) begin : g_staging
    always @(posedge clk) begin
      if (gated.g_staging[w].u_gate.enable === 1'b1)
        staging_opened[w]++;
    end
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
      $error("FAIL  lockstep_tile_regs  cycle %0d  %s  2.0 %0h  1.1 %0h", cycle, name, gated_value, reference_value);
      $finish;
    end
    if (gated_value !== reference_value) begin
      if (uncompared == 0)
        $display("note  lockstep_tile_regs  cycle %0d  %s  2.0 %0h where 1.1 has unknown bits, %0h", cycle, name, gated_value, reference_value);
      uncompared++;
    end
  endfunction

  // Addresses fall mostly in the weight window and on the registers, and
  // the tile is mostly idle with ENABLE clear, so that weight writes are
  // accepted often.
  task automatic drive();
    int pick;

    if (reset_left == 0 && $urandom_range(RESET_ODDS - 1) == 0)
      reset_left = $urandom_range(4, 1);
    rst_n = reset_left == 0;
    if (reset_left > 0)
      reset_left--;

    cfg_req_valid = chance(50);
    cfg_req_write = chance(70);
    pick = $urandom_range(99);
    if (pick < 50)
      cfg_req_addr = {3'd0, 11'($urandom), 2'b00};
    else if (pick < 90)
      cfg_req_addr = 16'h2000 + 16'(4 * $urandom_range(5));
    else
      cfg_req_addr = 16'($urandom);
    cfg_req_wdata = chance(50) ? 32'($urandom_range(130)) : $urandom;
    if (cfg_req_addr == 16'h2000 && chance(80))
      cfg_req_wdata[0] = 1'b0;
    idle_now = chance(85);
    bist_running = chance(20);
    bist_done = chance(50);
    bist_failed = chance(20);
    bist_sram_failed = 6'($urandom);
    weight_rdata = {8{$urandom}};
  endtask

  task automatic compare_outputs();
    compare("cfg_rsp_valid", gated_cfg_rsp_valid, reference_cfg_rsp_valid);
    compare("cfg_rsp_resp", gated_cfg_rsp_resp, reference_cfg_rsp_resp);
    compare("cfg_rsp_rdata", gated_cfg_rsp_rdata, reference_cfg_rsp_rdata);
    compare("cfg_quiet", gated_cfg_quiet, reference_cfg_quiet);
    compare("slices", gated_slices, reference_slices);
    compare("groups", gated_groups, reference_groups);
    compare("batch", gated_batch, reference_batch);
    compare("bist_start", gated_bist_start, reference_bist_start);
    compare("weight_read", gated_weight_read, reference_weight_read);
    compare("weight_write", gated_weight_write, reference_weight_write);
    compare("weight_line", gated_weight_line, reference_weight_line);
    compare("weight_half", gated_weight_half, reference_weight_half);
    compare("weight_data", gated_weight_data, reference_weight_data);
  endtask

  initial begin
    int least;

    process::self().srandom(SEED);
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      drive();
      #1;
      compare_outputs();
      @(negedge clk);
    end

    least = request_opened < checked_opened ? request_opened : checked_opened;
    for (int w = 0; w < 3; w++)
      least = staging_opened[w] < least ? staging_opened[w] : least;
    least = response_opened < least ? response_opened : least;
    $display("note  lockstep_tile_regs  enables high in cycles: u_request_gate %0d, u_checked_gate %0d, g_staging[0..2] %0d %0d %0d, u_response_gate %0d out of reset",
             request_opened, checked_opened, staging_opened[0], staging_opened[1], staging_opened[2], response_opened);
    if (least < LEAST_OPENED)
      $error("FAIL  lockstep_tile_regs  a gate opened in only %0d cycles", least);
    else
      $display("pass  lockstep_tile_regs  %0d cycles, seed %0d, enables high in %0d (request), %0d (checked), %0d %0d %0d (staging) cycles and out of reset in %0d (response), %0d values equal only where 1.1 is known",
               CYCLES, SEED, request_opened, checked_opened, staging_opened[0], staging_opened[1], staging_opened[2], response_opened, uncompared);
    $finish;
  end

endmodule
