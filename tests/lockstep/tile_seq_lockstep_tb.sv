`timescale 1ns/1ps

module tile_seq_lockstep_tb;
  import mma_pkg::*;

  localparam int CYCLES = 30000;
  localparam int SEED = 1;
  localparam int RESET_ODDS = 500;
  localparam int LEAST_OPENED = 100;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [6:0]            slices;
  logic [6:0]            groups;
  logic [7:0]            batch;
  logic [PORTS-1:0][6:0] complete;
  logic [PORTS-1:0][5:0] write_pointer;
  logic                  conflict;
  logic                  result_full;

  logic                  gated_take;
  logic [1:0]            gated_take_queue;
  logic [6:0]            gated_take_count;
  logic                  gated_request;
  logic                  gated_issue;
  logic [1:0]            gated_issue_queue;
  logic [5:0]            gated_issue_beat;
  logic [7:0]            gated_issue_block;
  logic                  gated_issue_load;
  logic                  gated_issue_first;
  logic                  gated_issue_last;
  logic [5:0]            gated_issue_entry;
  logic [5:0]            gated_issue_token;
  logic [5:0]            gated_issue_group;
  logic                  gated_issue_group_last;
  logic                  gated_array_load;
  logic                  gated_free_valid;
  logic [1:0]            gated_free_source;
  logic [6:0]            gated_free_beats;
  logic                  gated_idle;

  logic                  reference_take;
  logic [1:0]            reference_take_queue;
  logic [6:0]            reference_take_count;
  logic                  reference_request;
  logic                  reference_issue;
  logic [1:0]            reference_issue_queue;
  logic [5:0]            reference_issue_beat;
  logic [7:0]            reference_issue_block;
  logic                  reference_issue_load;
  logic                  reference_issue_first;
  logic                  reference_issue_last;
  logic [5:0]            reference_issue_entry;
  logic [5:0]            reference_issue_token;
  logic [5:0]            reference_issue_group;
  logic                  reference_issue_group_last;
  logic                  reference_array_load;
  logic                  reference_free_valid;
  logic [1:0]            reference_free_source;
  logic [6:0]            reference_free_beats;
  logic                  reference_idle;

  int         cycle;
  int         uncompared;
  int         reset_left = 4;
  int         arrival_percent = 10;
  int         tokens [PORTS];
  logic [5:0] heads [PORTS];
  logic       taken;
  logic [1:0] taken_queue;
  logic [6:0] taken_count;
  int         opened [PORTS];

  always #5 clk = ~clk;

  tile_seq gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .slices          (slices),
    .groups          (groups),
    .batch           (batch),
    .complete        (complete),
    .write_pointer   (write_pointer),
    .take            (gated_take),
    .take_queue      (gated_take_queue),
    .take_count      (gated_take_count),
    .request         (gated_request),
    .conflict        (conflict),
    .result_full     (result_full),
    .issue           (gated_issue),
    .issue_queue     (gated_issue_queue),
    .issue_beat      (gated_issue_beat),
    .issue_block     (gated_issue_block),
    .issue_load      (gated_issue_load),
    .issue_first     (gated_issue_first),
    .issue_last      (gated_issue_last),
    .issue_entry     (gated_issue_entry),
    .issue_token     (gated_issue_token),
    .issue_group     (gated_issue_group),
    .issue_group_last(gated_issue_group_last),
    .array_load      (gated_array_load),
    .free_valid      (gated_free_valid),
    .free_source     (gated_free_source),
    .free_beats      (gated_free_beats),
    .idle            (gated_idle)
  );

  tile_seq_1_1 reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .slices          (slices),
    .groups          (groups),
    .batch           (batch),
    .complete        (complete),
    .write_pointer   (write_pointer),
    .take            (reference_take),
    .take_queue      (reference_take_queue),
    .take_count      (reference_take_count),
    .request         (reference_request),
    .conflict        (conflict),
    .result_full     (result_full),
    .issue           (reference_issue),
    .issue_queue     (reference_issue_queue),
    .issue_beat      (reference_issue_beat),
    .issue_block     (reference_issue_block),
    .issue_load      (reference_issue_load),
    .issue_first     (reference_issue_first),
    .issue_last      (reference_issue_last),
    .issue_entry     (reference_issue_entry),
    .issue_token     (reference_issue_token),
    .issue_group     (reference_issue_group),
    .issue_group_last(reference_issue_group_last),
    .array_load      (reference_array_load),
    .free_valid      (reference_free_valid),
    .free_source     (reference_free_source),
    .free_beats      (reference_free_beats),
    .idle            (reference_idle)
  );

  // gate enables, counted out of reset, where the enable is the write alone
  for (genvar q = 0; q < PORTS; q++) begin : g_queue
    always @(posedge clk) begin
      if (rst_n === 1'b1 && gated.g_heads[q].u_gate.enable === 1'b1)
        opened[q]++;
    end
  end

  function automatic logic chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // mostly small, now and then up to a whole queue
  function automatic logic [6:0] size();
    return chance(90) ? 7'($urandom_range(4, 1)) : 7'($urandom_range(64, 1));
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
      $error("FAIL  lockstep_tile_seq  cycle %0d  %s  2.0 %0h  1.1 %0h", cycle, name, gated_value, reference_value);
      $finish;
    end
    if (gated_value !== reference_value) begin
      if (uncompared == 0)
        $display("note  lockstep_tile_seq  cycle %0d  %s  2.0 %0h where 1.1 has unknown bits, %0h", cycle, name, gated_value, reference_value);
      uncompared++;
    end
  endfunction

  // Complete tokens arrive at a rate that changes with the configuration,
  // so that the queues run both full and empty. The write pointer equals
  // the queue's head, followed from the frees, while the queue is empty,
  // so that the sequencer goes idle between bursts.
  task automatic drive();
    if (!rst_n) begin
      for (int q = 0; q < PORTS; q++) begin
        tokens[q] = 0;
        heads[q] = '0;
      end
    end
    else begin
      if (taken)
        tokens[taken_queue] -= int'(taken_count);
      if (gated_free_valid)
        heads[gated_free_source] += gated_free_beats[5:0];
    end

    if (reset_left == 0 && $urandom_range(RESET_ODDS - 1) == 0)
      reset_left = $urandom_range(4, 1);
    rst_n = reset_left == 0;
    if (reset_left > 0)
      reset_left--;

    if (cycle == 0 || chance(1)) begin
      slices = size();
      groups = size();
      batch = chance(95) ? 8'($urandom_range(4, 1)) : 8'($urandom);
      arrival_percent = $urandom_range(20);
    end

    for (int q = 0; q < PORTS; q++) begin
      if (tokens[q] < QUEUE_DEPTH && chance(arrival_percent))
        tokens[q]++;
      complete[q] = 7'(tokens[q]);
      if (tokens[q] == 0 && chance(80))
        write_pointer[q] = heads[q];
      else
        write_pointer[q] = heads[q] + 6'($urandom_range(63, 1));
    end
    conflict = chance(20);
    result_full = chance(15);

    // tokens leave with a take, in the cycle it is seen
    #1;
    taken = gated_take;
    taken_queue = gated_take_queue;
    taken_count = gated_take_count;
  endtask

  task automatic compare_outputs();
    compare("take", gated_take, reference_take);
    compare("take_queue", gated_take_queue, reference_take_queue);
    compare("take_count", gated_take_count, reference_take_count);
    compare("request", gated_request, reference_request);
    compare("issue", gated_issue, reference_issue);
    compare("issue_queue", gated_issue_queue, reference_issue_queue);
    compare("issue_beat", gated_issue_beat, reference_issue_beat);
    compare("issue_block", gated_issue_block, reference_issue_block);
    compare("issue_load", gated_issue_load, reference_issue_load);
    compare("issue_first", gated_issue_first, reference_issue_first);
    compare("issue_last", gated_issue_last, reference_issue_last);
    compare("issue_entry", gated_issue_entry, reference_issue_entry);
    compare("issue_token", gated_issue_token, reference_issue_token);
    compare("issue_group", gated_issue_group, reference_issue_group);
    compare("issue_group_last", gated_issue_group_last, reference_issue_group_last);
    compare("array_load", gated_array_load, reference_array_load);
    compare("free_valid", gated_free_valid, reference_free_valid);
    compare("free_source", gated_free_source, reference_free_source);
    compare("free_beats", gated_free_beats, reference_free_beats);
    compare("idle", gated_idle, reference_idle);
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

    least = CYCLES;
    for (int q = 0; q < PORTS; q++) begin
      $display("note  lockstep_tile_seq  g_heads[%0d] enable high out of reset in %0d cycles", q, opened[q]);
      least = opened[q] < least ? opened[q] : least;
    end
    if (least < LEAST_OPENED)
      $error("FAIL  lockstep_tile_seq  a head gate opened in only %0d cycles", least);
    else
      $display("pass  lockstep_tile_seq  %0d cycles, seed %0d, each of the %0d head gates' enables high out of reset in %0d or more cycles, %0d values equal only where 1.1 is known",
               CYCLES, SEED, PORTS, least, uncompared);
    $finish;
  end

endmodule
