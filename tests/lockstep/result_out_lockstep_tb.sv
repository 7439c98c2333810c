`timescale 1ns/1ps

module result_out_lockstep_tb;
  import mma_pkg::*;

  localparam int CYCLES = 30000;
  localparam int SEED = 1;
  localparam int RESET_ODDS = 500;
  localparam int LEAST_OPENED = 20;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   reserve;
  logic [1:0]             reserve_port;
  logic [5:0]             reserve_token;
  logic [5:0]             reserve_group;
  logic                   reserve_last;
  logic [SLOT_BITS-1:0]   meta_slot;
  logic [TAG_BITS-1:0]    meta_tag;
  logic                   result_valid;
  logic [RESULT_BITS-1:0] result;
  logic                   res_credit;

  logic                   gated_full;
  logic                   gated_empty;
  logic [1:0]             gated_meta_queue;
  logic [5:0]             gated_meta_token;
  logic                   gated_res_valid;
  logic [RESULT_BITS-1:0] gated_res_data;
  logic [1:0]             gated_res_port;
  logic [SLOT_BITS-1:0]   gated_res_slot;
  logic [TAG_BITS-1:0]    gated_res_tag;
  logic                   gated_res_last;
  logic                   gated_credits_full;

  logic                   reference_full;
  logic                   reference_empty;
  logic [1:0]             reference_meta_queue;
  logic [5:0]             reference_meta_token;
  logic                   reference_res_valid;
  logic [RESULT_BITS-1:0] reference_res_data;
  logic [1:0]             reference_res_port;
  logic [SLOT_BITS-1:0]   reference_res_slot;
  logic [TAG_BITS-1:0]    reference_res_tag;
  logic                   reference_res_last;
  logic                   reference_credits_full;

  int cycle;
  int uncompared;
  int reset_left = 4;
  int sums_owed;
  int credits_owed;
  int describe_opened [RESULT_DEPTH];
  int data_opened [RESULT_DEPTH];
  int send_opened;

  always #5 clk = ~clk;

  result_out gated (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .reserve      (reserve),
    .reserve_port (reserve_port),
    .reserve_token(reserve_token),
    .reserve_group(reserve_group),
    .reserve_last (reserve_last),
    .full         (gated_full),
    .empty        (gated_empty),
    .meta_queue   (gated_meta_queue),
    .meta_token   (gated_meta_token),
    .meta_slot    (meta_slot),
    .meta_tag     (meta_tag),
    .result_valid (result_valid),
    .result       (result),
    .res_valid    (gated_res_valid),
    .res_data     (gated_res_data),
    .res_port     (gated_res_port),
    .res_slot     (gated_res_slot),
    .res_tag      (gated_res_tag),
    .res_last     (gated_res_last),
    .res_credit   (res_credit),
    .credits_full (gated_credits_full)
  );

  result_out_1_1 reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .reserve      (reserve),
    .reserve_port (reserve_port),
    .reserve_token(reserve_token),
    .reserve_group(reserve_group),
    .reserve_last (reserve_last),
    .full         (reference_full),
    .empty        (reference_empty),
    .meta_queue   (reference_meta_queue),
    .meta_token   (reference_meta_token),
    .meta_slot    (meta_slot),
    .meta_tag     (meta_tag),
    .result_valid (result_valid),
    .result       (result),
    .res_valid    (reference_res_valid),
    .res_data     (reference_res_data),
    .res_port     (reference_res_port),
    .res_slot     (reference_res_slot),
    .res_tag      (reference_res_tag),
    .res_last     (reference_res_last),
    .res_credit   (res_credit),
    .credits_full (reference_credits_full)
  );

  // gate enables
  for (genvar k = 0; k < RESULT_DEPTH; k++) begin : g_entry
    always @(posedge clk) begin
      if (gated.g_entry[k].u_describe_gate.enable === 1'b1)
        describe_opened[k]++;
      if (gated.g_entry[k].u_data_gate.enable === 1'b1)
        data_opened[k]++;
    end
  end

  always @(posedge clk) begin
    if (gated.u_send_gate.enable === 1'b1)
      send_opened++;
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
      $error("FAIL  lockstep_result_out  cycle %0d  %s  2.0 %0h  1.1 %0h", cycle, name, gated_value, reference_value);
      $finish;
    end
    if (gated_value !== reference_value) begin
      if (uncompared == 0)
        $display("note  lockstep_result_out  cycle %0d  %s  2.0 %0h where 1.1 has unknown bits, %0h", cycle, name, gated_value, reference_value);
      uncompared++;
    end
  endfunction

  // Reservations, sums and credits mostly follow the tile's order, so that
  // entries fill, drain and wrap; now and then one comes out of turn.
  task automatic drive();
    if (!rst_n) begin
      sums_owed = 0;
      credits_owed = 0;
    end
    else begin
      sums_owed += int'(reserve) - int'(result_valid);
      credits_owed += int'(gated_res_valid) - int'(res_credit);
    end

    if (reset_left == 0 && $urandom_range(RESET_ODDS - 1) == 0)
      reset_left = $urandom_range(4, 1);
    rst_n = reset_left == 0;
    if (reset_left > 0)
      reset_left--;

    reserve = (!gated_full && chance(50)) || chance(1);
    reserve_port = 2'($urandom);
    reserve_token = 6'($urandom);
    reserve_group = 6'($urandom);
    reserve_last = chance(50);
    meta_slot = SLOT_BITS'($urandom);
    meta_tag = TAG_BITS'($urandom);
    result_valid = (sums_owed > 0 && chance(50)) || chance(1);
    result = {$urandom, $urandom, $urandom, $urandom};
    res_credit = (credits_owed > 0 && chance(40)) || chance(1);
  endtask

  task automatic compare_outputs();
    compare("full", gated_full, reference_full);
    compare("empty", gated_empty, reference_empty);
    compare("meta_queue", gated_meta_queue, reference_meta_queue);
    compare("meta_token", gated_meta_token, reference_meta_token);
    compare("res_valid", gated_res_valid, reference_res_valid);
    compare("res_data", gated_res_data, reference_res_data);
    compare("res_port", gated_res_port, reference_res_port);
    compare("res_slot", gated_res_slot, reference_res_slot);
    compare("res_tag", gated_res_tag, reference_res_tag);
    compare("res_last", gated_res_last, reference_res_last);
    compare("credits_full", gated_credits_full, reference_credits_full);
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

    least = send_opened;
    for (int k = 0; k < RESULT_DEPTH; k++) begin
      $display("note  lockstep_result_out  g_entry[%0d] description enable high in %0d cycles, sums %0d", k, describe_opened[k], data_opened[k]);
      least = describe_opened[k] < least ? describe_opened[k] : least;
      least = data_opened[k] < least ? data_opened[k] : least;
    end
    $display("note  lockstep_result_out  res_data enable high in %0d cycles", send_opened);
    if (least < LEAST_OPENED)
      $error("FAIL  lockstep_result_out  a gate opened in only %0d cycles", least);
    else
      $display("pass  lockstep_result_out  %0d cycles, seed %0d, each entry gate's enable high in %0d or more cycles, res_data's in %0d, %0d values equal only where 1.1 is known",
               CYCLES, SEED, least, send_opened, uncompared);
    $finish;
  end

endmodule
