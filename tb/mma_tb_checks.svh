  // Fixed offsets, in cycles, from the response of a march's start write to
  // the march's first operation at the memory pins: the tile's march begins
  // 5.5 cycles and the reorder march 0.5 cycles before the response reaches
  // the bench. Measured once on the RTL (test march, seed 12) with monitors at
  // the memory pins, which the bench no longer has.
  localparam real TILE_START_OFFSET = -5.5;
  localparam real REORDER_START_OFFSET = -0.5;

  // last beat seen at output 0
  int unsigned output0_last_cycle = 0;
  int unsigned output0_seen = 0;
  always @(negedge clk)
    if (receiver_count[0] != output0_seen) begin
      output0_seen = receiver_count[0];
      output0_last_cycle = cycle;
    end

  // Poll a march test's DONE, timed from the response of its start write
  // moved by the fixed offset to the first operation. DONE may not be seen
  // before the march's length has passed, and must be seen within one read of
  // the later of that point and the first poll.
  task automatic poll_march(logic [19:0] address, logic [31:0] mask, logic [31:0] done, real anchor, int length, string name);
    localparam real READ_CYCLES = 48.0;
    logic [31:0] value;
    logic [1:0]  resp;
    real         first;
    real         elapsed;
    first = $realtime;
    forever begin
      axi_read(address, value, resp);
      elapsed = ($realtime - anchor) / period_ns;
      if (resp === OKAY && (value & mask) === done) begin
        first = (first - anchor) / period_ns;
        note($sformatf("%s: DONE read %0.1f cycles after the march's first operation", name, elapsed));
        check(elapsed >= real'(length), $sformatf("%s: DONE read %0.1f cycles after the march's first operation, before its %0d cycles",
                                                  name, elapsed, length));
        check(elapsed <= (first > real'(length) ? first : real'(length)) + READ_CYCLES,
              $sformatf("%s: DONE read %0.1f cycles after the march's first operation, more than one read after its %0d cycles",
                        name, elapsed, length));
        break;
      end
      if (elapsed > real'(length) + 2000.0) begin
        fail($sformatf("%s cycle %0d: %s still reads %h %0.1f cycles after the march's first operation", test_name, cycle, name,
                       value, elapsed));
        break;
      end
    end
  endtask

  // march lengths from the control port, then IDLE while a tile or the spine
  // holds its work, then the reset values and shape limits
  task automatic test_march();
    localparam int TILE_CYCLES = 2560;
    localparam int REORDER_CYCLES = 390;
    localparam int SPINE_ROUNDS = 3;
    localparam int DRAIN_CYCLES = 2;
    logic [31:0] value;
    logic [1:0]  resp;
    int unsigned mark;
    int          port;
    int          waited;
    bit          seen;
    real         anchor [TILES];
    int          idle_cycle;
    int          received;
    max_cycles = 60000;

    // every tile marches: march C-, 10 operations on each of 256 words
    note("march test of every tile");
    for (int t = 0; t < TILES; t++) begin
      reg_write(tile_address(t, BIST_OFFSET), 32'd1);
      anchor[t] = $realtime + TILE_START_OFFSET * period_ns;
    end
    for (int t = 0; t < TILES; t++) begin
      poll_march(tile_address(t, STATUS_OFFSET), 32'hF, (32'd1 << BIST_DONE_BIT) | (32'd1 << IDLE_BIT), anchor[t], TILE_CYCLES,
                 $sformatf("march test of tile %0d", t));
      model.bist_running[t] = 0;
      model.bist_done[t] = 1;
    end
    cycles(4);
    for (int t = 0; t < TILES; t++) begin
      reg_read(tile_address(t, STATUS_OFFSET));
      expect_march_passed(tile_address(t, STATUS_OFFSET), $sformatf("march test of tile %0d", t));
    end

    note("march test of the reorder buffers");
    reg_write(RBIST_ADDRESS, 32'd1);
    anchor[0] = $realtime + REORDER_START_OFFSET * period_ns;
    poll_march(RBIST_ADDRESS, 32'h7, 32'd1 << RBIST_DONE_BIT, anchor[0], REORDER_CYCLES, "march test of the reorder buffers");
    model.rbist_running = 0;
    model.rbist_done = 1;
    cycles(4);
    reg_read(RBIST_ADDRESS);
    expect_march_passed(RBIST_ADDRESS, "march test of the reorder buffers");

    // A token of 256 zero blocks keeps its tile busy for 256 cycles or more
    // after its grant, which covers the three accesses below.
    note("busy tiles read IDLE clear and refuse a new shape");
    for (int t = 0; t < TILES; t++) begin
      port = t % PORTS;
      configure(t, 4, 64, 1);
      set_enable(t, 1);
      send_token(port, t);
      wait_sent(port, 4000);
      reg_write(tile_address(t, CTRL_OFFSET), 32'd0);
      expect_read(tile_address(t, STATUS_OFFSET), 32'h1, 32'h0);
      reg_write(tile_address(t, SLICES_OFFSET), 32'd2);
      quiesce(t);
    end
    wait_drained(5000);

    // Every tile sends its 8 results to output 0, tile 0's token last, so
    // tile 0's results wait in the spine behind the others' and fill the
    // last reorder slots. Once tile 0 reads IDLE, all of them are in the
    // reorder buffer, so the beats still owed leave output 0 one a cycle:
    // the last one no later than DRAIN_CYCLES after that count of cycles
    // (1 measured on the RTL, seed 12, one more for the sample point).
    note("IDLE waits for results held in the spine");
    configure(0, 1, 8, 1);
    load_weights(0, 8);
    for (int t = 1; t < TILES; t++)
      configure(t, 1, 8, 1);
    for (int round = 0; round < SPINE_ROUNDS; round++) begin
      for (int t = 0; t < TILES; t++)
        set_enable(t, 1);
      cycles(round);
      mark = receiver_count[0];
      for (int t = 1; t < TILES; t++)
        send_token(0, t);
      send_token(0, 0);
      wait_sent(0, 2000);
      seen = 0;
      waited = int'(cycle);
      while (!seen && int'(cycle) - waited < 2000) begin
        axi_read(tile_address(0, STATUS_OFFSET), value, resp);
        seen = resp === OKAY && value[IDLE_BIT];
        if (seen) begin
          idle_cycle = int'(cycle);
          received = int'(receiver_count[0] - mark);
        end
      end
      check(seen, "tile 0 never read IDLE after its token");
      wait_drained(5000);
      check(receiver_count[0] - mark == 8 * TILES,
            $sformatf("round %0d: %0d beats at output 0, expected %0d", round, receiver_count[0] - mark, 8 * TILES));
      if (seen)
        check(int'(output0_last_cycle) <= idle_cycle + 8 * TILES - received + DRAIN_CYCLES,
              $sformatf("round %0d: tile 0 read IDLE at cycle %0d with %0d of %0d beats out, last beat at cycle %0d, after %0d",
                        round, idle_cycle, received, 8 * TILES, output0_last_cycle,
                        idle_cycle + 8 * TILES - received + DRAIN_CYCLES));
      quiesce_all();
    end

    test_reset_values();
  endtask

  // reset values after core resets released at both phases of clk_ctl, then the shape limits
  task automatic test_reset_values();
    int pairs [12][2];
    int count;
    pairs = '{'{16, 16}, '{13, 20}, '{16, 17}, '{4, 64}, '{15, 17}, '{6, 43}, '{7, 37}, '{12, 22}, '{16, 18}, '{5, 64},
              '{8, 64}, '{64, 64}};

    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("core reset released at clk_ctl phase %0d", phase));
      @(posedge clk_ctl);
      cycles(phase);
      @(negedge clk);
      rst_n = 1'b0;
      router_rst_n = 1'b0;
      receiver_rst_n = 1'b0;
      flush_links();
      model.reset_core();
      cycles(8);
      @(negedge clk);
      rst_n = 1'b1;
      router_rst_n = 1'b1;
      receiver_rst_n = 1'b1;
      for (int t = 0; t < TILES; t++)
        check_reset_values(t);
      reg_read(ERROR_ADDRESS);
      reg_read(RBIST_ADDRESS);
    end

    // S * G at 256 and just above it, written in both orders
    note("shape limits");
    for (int t = 0; t < TILES; t++) begin
      count = t == 0 ? 12 : 3;
      for (int i = 0; i < count; i++) begin
        for (int order = 0; order < 2; order++) begin
          reg_write(tile_address(t, SLICES_OFFSET), 32'd1);
          reg_write(tile_address(t, GROUPS_OFFSET), 32'd1);
          if (order == 0) begin
            reg_write(tile_address(t, GROUPS_OFFSET), 32'(pairs[i][1]));
            reg_write(tile_address(t, SLICES_OFFSET), 32'(pairs[i][0]));
          end
          else begin
            reg_write(tile_address(t, SLICES_OFFSET), 32'(pairs[i][0]));
            reg_write(tile_address(t, GROUPS_OFFSET), 32'(pairs[i][1]));
          end
          reg_read(tile_address(t, SLICES_OFFSET));
          reg_read(tile_address(t, GROUPS_OFFSET));
        end
      end
    end
  endtask
