`timescale 1ns/1ps

module dispatch_lockstep_tb;
  import mma_pkg::*;

  localparam int CYCLES = 30000;
  localparam int SEED = 1;
  localparam int RESET_ODDS = 500;
  localparam int LEAST_OPENED = 100;

  logic                            clk = 1'b0;
  logic                            rst_n = 1'b0;
  logic [PORTS-1:0]                head_valid = '0;
  logic [PORTS-1:0][BEAT_BITS-1:0] head_data;
  logic [PORTS-1:0][2:0]           head_expert;
  logic [PORTS-1:0][TAG_BITS-1:0]  head_tag;
  logic [PORTS-1:0]                head_last;
  logic [PORTS-1:0][2:0]           next_head_expert;
  logic                            copy_write;
  logic [2:0]                      copy_tile;
  logic [1:0]                      copy_field;
  logic [6:0]                      copy_value;
  logic [PORTS-1:0]                slot_free;
  logic [TILES-1:0]                dsp_free_valid;
  logic [TILES-1:0][1:0]           dsp_free_source;
  logic [TILES-1:0][6:0]           dsp_free_beats;

  logic [PORTS-1:0]                gated_pop;
  logic [PORTS-1:0]                gated_length_error;
  logic [PORTS-1:0]                gated_expert_error;
  logic                            gated_slots_free;
  logic [TILES-1:0]                gated_dsp_valid;
  logic [TILES-1:0][1:0]           gated_dsp_source;
  logic [TILES-1:0][BEAT_BITS-1:0] gated_dsp_data;
  logic [TILES-1:0]                gated_dsp_first;
  logic [TILES-1:0]                gated_dsp_last;
  logic [TILES-1:0][SLOT_BITS-1:0] gated_dsp_slot;
  logic [TILES-1:0][TAG_BITS-1:0]  gated_dsp_tag;
  logic [TILES-1:0]                gated_dsp_busy;

  logic [PORTS-1:0]                reference_pop;
  logic [PORTS-1:0]                reference_length_error;
  logic [PORTS-1:0]                reference_expert_error;
  logic                            reference_slots_free;
  logic [TILES-1:0]                reference_dsp_valid;
  logic [TILES-1:0][1:0]           reference_dsp_source;
  logic [TILES-1:0][BEAT_BITS-1:0] reference_dsp_data;
  logic [TILES-1:0]                reference_dsp_first;
  logic [TILES-1:0]                reference_dsp_last;
  logic [TILES-1:0][SLOT_BITS-1:0] reference_dsp_slot;
  logic [TILES-1:0][TAG_BITS-1:0]  reference_dsp_tag;
  logic [TILES-1:0]                reference_dsp_busy;

  int                   cycle;
  int                   uncompared;
  int                   reset_left = 4;
  int                   arrival_percent = 70;
  int                   enabling;
  logic [PORTS-1:0]     popped = '0;
  logic [PORTS-1:0]     arriving = '0;
  logic [BEAT_BITS-1:0] upcoming_data [PORTS];
  logic [2:0]           upcoming_expert [PORTS];
  logic [TAG_BITS-1:0]  upcoming_tag [PORTS];
  logic                 upcoming_last [PORTS];
  int                   beats_left [PORTS];
  logic [2:0]           token_expert [PORTS];
  logic [TAG_BITS-1:0]  token_tag [PORTS];
  logic [6:0]           slices_copy [TILES];
  int                   owed [TILES][PORTS];
  logic [SLOT_BITS:0]   free_slots [PORTS];
  int                   slices_opened [TILES];
  int                   groups_opened [TILES];

  always #5 clk = ~clk;

  dispatch gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_expert     (head_expert),
    .head_tag        (head_tag),
    .head_last       (head_last),
    .next_head_expert(next_head_expert),
    .pop             (gated_pop),
    .length_error    (gated_length_error),
    .expert_error    (gated_expert_error),
    .copy_write      (copy_write),
    .copy_tile       (copy_tile),
    .copy_field      (copy_field),
    .copy_value      (copy_value),
    .slot_free       (slot_free),
    .slots_free      (gated_slots_free),
    .dsp_valid       (gated_dsp_valid),
    .dsp_source      (gated_dsp_source),
    .dsp_data        (gated_dsp_data),
    .dsp_first       (gated_dsp_first),
    .dsp_last        (gated_dsp_last),
    .dsp_slot        (gated_dsp_slot),
    .dsp_tag         (gated_dsp_tag),
    .dsp_busy        (gated_dsp_busy),
    .dsp_free_valid  (dsp_free_valid),
    .dsp_free_source (dsp_free_source),
    .dsp_free_beats  (dsp_free_beats)
  );

  dispatch_1_1 reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_expert     (head_expert),
    .head_tag        (head_tag),
    .head_last       (head_last),
    .next_head_expert(next_head_expert),
    .pop             (reference_pop),
    .length_error    (reference_length_error),
    .expert_error    (reference_expert_error),
    .copy_write      (copy_write),
    .copy_tile       (copy_tile),
    .copy_field      (copy_field),
    .copy_value      (copy_value),
    .slot_free       (slot_free),
    .slots_free      (reference_slots_free),
    .dsp_valid       (reference_dsp_valid),
    .dsp_source      (reference_dsp_source),
    .dsp_data        (reference_dsp_data),
    .dsp_first       (reference_dsp_first),
    .dsp_last        (reference_dsp_last),
    .dsp_slot        (reference_dsp_slot),
    .dsp_tag         (reference_dsp_tag),
    .dsp_busy        (reference_dsp_busy),
    .dsp_free_valid  (dsp_free_valid),
    .dsp_free_source (dsp_free_source),
    .dsp_free_beats  (dsp_free_beats)
  );

  // gate enables, counted out of reset, where the enable is the write alone
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    always @(posedge clk) begin
      if (rst_n === 1'b1 && gated.g_copy[tile].u_slices_gate.enable === 1'b1)
        slices_opened[tile]++;
      if (rst_n === 1'b1 && gated.g_copy[tile].u_groups_gate.enable === 1'b1)
        groups_opened[tile]++;
    end
  end

  // free reorder slots of each port in 1.1
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign free_slots[port] = reference.g_port[port].u_framer.free_slots;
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
      $error("FAIL  lockstep_dispatch  cycle %0d  %s  2.0 %0h  1.1 %0h", cycle, name, gated_value, reference_value);
      $finish;
    end
    if (gated_value !== reference_value) begin
      if (uncompared == 0)
        $display("note  lockstep_dispatch  cycle %0d  %s  2.0 %0h where 1.1 has unknown bits, %0h", cycle, name, gated_value, reference_value);
      uncompared++;
    end
  endfunction

  // Tokens take as many beats as the SLICES copy of their tile held when
  // their first beat was made, so that most are framed right; a few beats
  // carry another expert or a wrong last flag.
  task automatic make_beat(int port);
    if (beats_left[port] == 0) begin
      token_expert[port] = 3'($urandom);
      token_tag[port] = TAG_BITS'($urandom);
      beats_left[port] = slices_copy[token_expert[port]] == 7'd0 ? 1 : int'(slices_copy[token_expert[port]]);
    end
    upcoming_data[port] = {$urandom, $urandom};
    upcoming_expert[port] = chance(97) ? token_expert[port] : 3'($urandom);
    upcoming_tag[port] = token_tag[port];
    upcoming_last[port] = (beats_left[port] == 1) ^ chance(3);
    beats_left[port]--;
  endtask

  // The head of each ingress buffer stays until it is popped, and
  // next_head_expert gives the head after the edge, as the buffer does.
  // Copies are written often and over every field and tile, mostly with
  // small values, and ENABLE is mostly set so that tokens are granted.
  task automatic drive();
    int port;
    int beats;
    int most;

    if (!rst_n) begin
      enabling = TILES;
      head_valid = '0;
      for (int p = 0; p < PORTS; p++)
        beats_left[p] = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        slices_copy[tile] = 7'd1;
        for (int p = 0; p < PORTS; p++)
          owed[tile][p] = 0;
      end
    end
    else begin
      if (copy_write && copy_field == 2'd2)
        slices_copy[copy_tile] = copy_value;
      for (int p = 0; p < PORTS; p++) begin
        if (popped[p] || !head_valid[p]) begin
          head_valid[p] = arriving[p];
          if (arriving[p]) begin
            head_data[p] = upcoming_data[p];
            head_expert[p] = upcoming_expert[p];
            head_tag[p] = upcoming_tag[p];
            head_last[p] = upcoming_last[p];
            make_beat(p);
          end
        end
      end
      for (int tile = 0; tile < TILES; tile++) begin
        if (gated_dsp_valid[tile] === 1'b1)
          owed[tile][gated_dsp_source[tile]]++;
      end
    end

    if (reset_left == 0 && $urandom_range(RESET_ODDS - 1) == 0)
      reset_left = $urandom_range(4, 1);
    rst_n = reset_left == 0;
    if (reset_left > 0)
      reset_left--;

    if (cycle == 0) begin
      for (int p = 0; p < PORTS; p++) begin
        beats_left[p] = 0;
        make_beat(p);
      end
    end
    if (chance(1))
      arrival_percent = $urandom_range(100);
    for (int p = 0; p < PORTS; p++)
      arriving[p] = chance(arrival_percent);

    // ENABLE of every tile is set first after a reset
    if (rst_n && enabling > 0) begin
      copy_write = 1'b1;
      copy_tile = 3'(TILES - enabling);
      copy_field = 2'd0;
      copy_value = 7'd1;
      enabling--;
    end
    else begin
      copy_write = chance(40);
      copy_tile = 3'($urandom);
      copy_field = 2'($urandom);
      if (copy_field == 2'd0)
        copy_value = {6'($urandom), chance(95)};
      else
        copy_value = chance(95) ? 7'($urandom_range(4, 1)) : 7'($urandom);
    end

    // slots return only while the port holds some, counting those on the way
    for (int p = 0; p < PORTS; p++) begin
      slot_free[p] = 1'b0;
      if (free_slots[p] + reference.slot_free_middle[p] + reference.slot_free_west[p] < SLOTS)
        slot_free[p] = chance(50);
    end

    // a tile frees beats of a source only after they have reached it
    for (int tile = 0; tile < TILES; tile++) begin
      port = $urandom_range(PORTS - 1);
      dsp_free_valid[tile] = owed[tile][port] > 0 && chance(30);
      dsp_free_source[tile] = 2'(port);
      dsp_free_beats[tile] = 7'($urandom);
      if (dsp_free_valid[tile]) begin
        most = owed[tile][port] < QUEUE_DEPTH ? owed[tile][port] : QUEUE_DEPTH;
        beats = $urandom_range(most, 1);
        dsp_free_beats[tile] = 7'(beats);
        owed[tile][port] -= beats;
      end
    end

    #1;
    for (int p = 0; p < PORTS; p++) begin
      if ((gated_pop[p] || !head_valid[p]) && arriving[p])
        next_head_expert[p] = upcoming_expert[p];
      else
        next_head_expert[p] = head_expert[p];
    end
    popped = gated_pop;
  endtask

  task automatic compare_outputs();
    compare("pop", gated_pop, reference_pop);
    compare("length_error", gated_length_error, reference_length_error);
    compare("expert_error", gated_expert_error, reference_expert_error);
    compare("slots_free", gated_slots_free, reference_slots_free);
    compare("dsp_valid", gated_dsp_valid, reference_dsp_valid);
    compare("dsp_source", gated_dsp_source, reference_dsp_source);
    for (int tile = 0; tile < TILES; tile++)
      compare($sformatf("dsp_data[%0d]", tile), gated_dsp_data[tile], reference_dsp_data[tile]);
    compare("dsp_first", gated_dsp_first, reference_dsp_first);
    compare("dsp_last", gated_dsp_last, reference_dsp_last);
    compare("dsp_slot", gated_dsp_slot, reference_dsp_slot);
    compare("dsp_tag", gated_dsp_tag, reference_dsp_tag);
    compare("dsp_busy", gated_dsp_busy, reference_dsp_busy);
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
    for (int tile = 0; tile < TILES; tile++) begin
      $display("note  lockstep_dispatch  g_copy[%0d] enables high out of reset in %0d cycles (slices), %0d (groups)", tile, slices_opened[tile], groups_opened[tile]);
      least = slices_opened[tile] < least ? slices_opened[tile] : least;
      least = groups_opened[tile] < least ? groups_opened[tile] : least;
    end
    if (least < LEAST_OPENED)
      $error("FAIL  lockstep_dispatch  a copy gate opened in only %0d cycles", least);
    else
      $display("pass  lockstep_dispatch  %0d cycles, seed %0d, each of the %0d copy gates' enables high out of reset in %0d or more cycles, %0d values equal only where 1.1 is known",
               CYCLES, SEED, 2 * TILES, least, uncompared);
    $finish;
  end

endmodule
