`timescale 1ns/1ps

module tile_queue_lockstep_tb;
  import mma_pkg::*;

  localparam int CYCLES = 30000;
  localparam int SEED = 1;
  localparam int RESET_ODDS = 3000;
  localparam int LEAST_OPENED = 5;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   dsp_valid;
  logic [1:0]             dsp_source;
  logic [BEAT_BITS-1:0]   dsp_data;
  logic                   dsp_first;
  logic                   dsp_last;
  logic [SLOT_BITS-1:0]   dsp_slot;
  logic [TAG_BITS-1:0]    dsp_tag;
  logic                   dsp_busy;
  logic                   take;
  logic [1:0]             take_queue;
  logic [6:0]             take_count;
  logic                   request;
  logic                   read;
  logic [1:0]             read_queue;
  logic [5:0]             read_beat;
  logic [1:0]             meta_queue;
  logic [5:0]             meta_token;
  logic                   bist_active;
  logic                   bist_read;
  logic                   bist_write;
  logic [6:0]             bist_address;
  logic                   bist_ones;

  logic                   gated_busy;
  logic [PORTS-1:0][6:0]  gated_complete;
  logic [PORTS-1:0][5:0]  gated_write_pointer;
  logic                   gated_conflict;
  logic [BEAT_BITS-1:0]   gated_beat;
  logic [SLOT_BITS-1:0]   gated_meta_slot;
  logic [TAG_BITS-1:0]    gated_meta_tag;
  logic [2*BEAT_BITS-1:0] gated_bist_rdata;

  logic                   reference_busy;
  logic [PORTS-1:0][6:0]  reference_complete;
  logic [PORTS-1:0][5:0]  reference_write_pointer;
  logic                   reference_conflict;
  logic [BEAT_BITS-1:0]   reference_beat;
  logic [SLOT_BITS-1:0]   reference_meta_slot;
  logic [TAG_BITS-1:0]    reference_meta_tag;
  logic [2*BEAT_BITS-1:0] reference_bist_rdata;

  int cycle;
  int uncompared;
  int reset_left = 4;
  int opened [PORTS][QUEUE_DEPTH];

  always #5 clk = ~clk;

  tile_queue gated (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .dsp_valid    (dsp_valid),
    .dsp_source   (dsp_source),
    .dsp_data     (dsp_data),
    .dsp_first    (dsp_first),
    .dsp_last     (dsp_last),
    .dsp_slot     (dsp_slot),
    .dsp_tag      (dsp_tag),
    .dsp_busy     (dsp_busy),
    .busy         (gated_busy),
    .complete     (gated_complete),
    .write_pointer(gated_write_pointer),
    .take         (take),
    .take_queue   (take_queue),
    .take_count   (take_count),
    .request      (request),
    .read         (read),
    .read_queue   (read_queue),
    .read_beat    (read_beat),
    .conflict     (gated_conflict),
    .beat         (gated_beat),
    .meta_queue   (meta_queue),
    .meta_token   (meta_token),
    .meta_slot    (gated_meta_slot),
    .meta_tag     (gated_meta_tag),
    .bist_active  (bist_active),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_ones    (bist_ones),
    .bist_rdata   (gated_bist_rdata)
  );

  tile_queue_1_1 reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .dsp_valid    (dsp_valid),
    .dsp_source   (dsp_source),
    .dsp_data     (dsp_data),
    .dsp_first    (dsp_first),
    .dsp_last     (dsp_last),
    .dsp_slot     (dsp_slot),
    .dsp_tag      (dsp_tag),
    .dsp_busy     (dsp_busy),
    .busy         (reference_busy),
    .complete     (reference_complete),
    .write_pointer(reference_write_pointer),
    .take         (take),
    .take_queue   (take_queue),
    .take_count   (take_count),
    .request      (request),
    .read         (read),
    .read_queue   (read_queue),
    .read_beat    (read_beat),
    .conflict     (reference_conflict),
    .beat         (reference_beat),
    .meta_queue   (meta_queue),
    .meta_token   (meta_token),
    .meta_slot    (reference_meta_slot),
    .meta_tag     (reference_meta_tag),
    .bist_active  (bist_active),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_ones    (bist_ones),
    .bist_rdata   (reference_bist_rdata)
  );

  // gate enables
  for (genvar q = 0; q < PORTS; q++) begin : g_queue
    for (genvar t = 0; t < QUEUE_DEPTH; t++) begin : g_entry
      always @(posedge clk) begin
        if (gated.g_meta_queue[q].g_meta_entry[t].u_gate.enable === 1'b1)
          opened[q][t]++;
      end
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
      $error("FAIL  lockstep_tile_queue  cycle %0d  %s  2.0 %0h  1.1 %0h", cycle, name, gated_value, reference_value);
      $finish;
    end
    if (gated_value !== reference_value) begin
      if (uncompared == 0)
        $display("note  lockstep_tile_queue  cycle %0d  %s  2.0 %0h where 1.1 has unknown bits, %0h", cycle, name, gated_value, reference_value);
      uncompared++;
    end
  endfunction

  task automatic drive();
    if (reset_left == 0 && $urandom_range(RESET_ODDS - 1) == 0)
      reset_left = $urandom_range(4, 1);
    rst_n = reset_left == 0;
    if (reset_left > 0)
      reset_left--;

    dsp_valid = chance(70);
    dsp_source = 2'($urandom);
    dsp_data = {$urandom, $urandom};
    dsp_first = chance(50);
    dsp_last = chance(50);
    dsp_slot = SLOT_BITS'($urandom);
    dsp_tag = TAG_BITS'($urandom);
    dsp_busy = chance(30);
    take = chance(20);
    take_queue = 2'($urandom);
    take_count = 7'($urandom_range(3));
    request = chance(50);
    read_queue = 2'($urandom);
    read_beat = 6'($urandom);
    meta_queue = 2'($urandom);
    meta_token = 6'($urandom);

    // one port of the march per cycle, as the SRAM has one address
    bist_active = chance(5);
    bist_read = chance(50);
    bist_write = !bist_read && chance(50);
    bist_address = 7'($urandom);
    bist_ones = chance(50);

    // a read waits out a conflict with the write, as the sequencer does
    #1;
    read = request && !gated_conflict && chance(80);
  endtask

  task automatic compare_outputs();
    compare("busy", gated_busy, reference_busy);
    compare("complete", gated_complete, reference_complete);
    compare("write_pointer", gated_write_pointer, reference_write_pointer);
    compare("conflict", gated_conflict, reference_conflict);
    compare("beat", gated_beat, reference_beat);
    compare("meta_slot", gated_meta_slot, reference_meta_slot);
    compare("meta_tag", gated_meta_tag, reference_meta_tag);
    compare("bist_rdata", gated_bist_rdata, reference_bist_rdata);
  endtask

  initial begin
    int least;
    int most;

    process::self().srandom(SEED);
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      drive();
      #1;
      compare_outputs();
      @(negedge clk);
    end

    least = CYCLES;
    most = 0;
    for (int q = 0; q < PORTS; q++) begin
      for (int t = 0; t < QUEUE_DEPTH; t++) begin
        $display("note  lockstep_tile_queue  g_meta_queue[%0d].g_meta_entry[%0d] enable high in %0d cycles", q, t, opened[q][t]);
        least = opened[q][t] < least ? opened[q][t] : least;
        most = opened[q][t] > most ? opened[q][t] : most;
      end
    end
    if (least < LEAST_OPENED)
      $error("FAIL  lockstep_tile_queue  a metadata gate opened in only %0d cycles", least);
    else
      $display("pass  lockstep_tile_queue  %0d cycles, seed %0d, each of the %0d metadata gates' enables high in %0d to %0d cycles, %0d values equal only where 1.1 is known",
               CYCLES, SEED, PORTS * QUEUE_DEPTH, least, most, uncompared);
    $finish;
  end

endmodule
