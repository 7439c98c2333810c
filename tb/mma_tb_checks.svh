  // the memory watchers judge functional accesses only while the core domain runs
  always @(posedge clk)
    mma_sram_watch_pkg::judging <= traffic_judge;

  // Poll a march test's DONE, timed from its first operation at the memory pins.
  // DONE may not be seen before the march's length has passed, and must be seen
  // within one read of the later of that point and the first poll.
  task automatic poll_march(logic [19:0] address, logic [31:0] mask, logic [31:0] done, int tile, int length, string name);
    localparam real READ_CYCLES = 48.0;
    logic [31:0] value;
    logic [1:0]  resp;
    real         anchor;
    real         first;
    real         elapsed;
    forever begin
      first = $realtime;
      axi_read(address, value, resp);
      anchor = tile < 0 ? mma_sram_watch_pkg::reorder_anchor : mma_sram_watch_pkg::tile_anchor[tile];
      if (anchor < 0.0) begin
        fail($sformatf("%s cycle %0d: %s reads %h, with no march operation at its memory pins", test_name, cycle, name, value));
        if ((value & mask) === done)
          break;
        continue;
      end
      elapsed = ($realtime - anchor) / period_ns;
      if (resp === OKAY && (value & mask) === done) begin
        first = (first - anchor) / period_ns;
        note($sformatf("%s: DONE read %0.1f cycles after the first march operation", name, elapsed));
        check(elapsed >= real'(length), $sformatf("%s: DONE read %0.1f cycles after the first march operation, before its %0d cycles",
                                                  name, elapsed, length));
        check(elapsed <= (first > real'(length) ? first : real'(length)) + READ_CYCLES,
              $sformatf("%s: DONE read %0.1f cycles after the first march operation, more than one read after its %0d cycles",
                        name, elapsed, length));
        break;
      end
      if (elapsed > real'(length) + 2000.0) begin
        fail($sformatf("%s cycle %0d: %s still reads %h %0.1f cycles after its first march operation", test_name, cycle, name,
                       value, elapsed));
        break;
      end
    end
  endtask

  // march tests at the memory pins, then IDLE while a tile or the spine holds its work
  task automatic test_march();
    localparam int TILE_CYCLES = 2560;
    localparam int REORDER_CYCLES = 390;
    localparam int SPINE_ROUNDS = 3;
    logic [31:0] value;
    logic [1:0]  resp;
    int unsigned mark;
    int          port;
    int          waited;
    bit          seen;
    max_cycles = 40000;

    // every tile marches, each memory in the order of march C-
    note("march test of every tile at the memory pins");
    for (int t = 0; t < TILES; t++) begin
      mma_sram_watch_pkg::tile_anchor[t] = -1.0;
      mma_sram_watch_pkg::tile_marched[t] = 0;
      mma_sram_watch_pkg::tile_march[t] = 1'b1;
    end
    for (int t = 0; t < TILES; t++)
      reg_write(tile_address(t, BIST_OFFSET), 32'd1);
    for (int t = 0; t < TILES; t++) begin
      poll_march(tile_address(t, STATUS_OFFSET), 32'hF, (32'd1 << BIST_DONE_BIT) | (32'd1 << IDLE_BIT), t, TILE_CYCLES,
                 $sformatf("march test of tile %0d", t));
      model.bist_running[t] = 0;
      model.bist_done[t] = 1;
    end
    for (int t = 0; t < TILES; t++)
      mma_sram_watch_pkg::tile_march[t] = 1'b0;
    cycles(4);
    for (int t = 0; t < TILES; t++) begin
      check(mma_sram_watch_pkg::tile_marched[t] == mma_sram_watch_pkg::TILE_MEMORIES,
            $sformatf("march test of tile %0d: %0d of %0d memories marched in order", t, mma_sram_watch_pkg::tile_marched[t],
                      mma_sram_watch_pkg::TILE_MEMORIES));
      reg_read(tile_address(t, STATUS_OFFSET));
    end

    note("march test of the reorder buffers at the memory pins");
    mma_sram_watch_pkg::reorder_anchor = -1.0;
    mma_sram_watch_pkg::reorder_marched = 0;
    mma_sram_watch_pkg::reorder_march = 1'b1;
    reg_write(RBIST_ADDRESS, 32'd1);
    poll_march(RBIST_ADDRESS, 32'h7, 32'd1 << RBIST_DONE_BIT, -1, REORDER_CYCLES, "march test of the reorder buffers");
    model.rbist_running = 0;
    model.rbist_done = 1;
    mma_sram_watch_pkg::reorder_march = 1'b0;
    cycles(4);
    check(mma_sram_watch_pkg::reorder_marched == mma_sram_watch_pkg::REORDER_MEMORIES,
          $sformatf("march test of the reorder buffers: %0d of %0d memories marched in order",
                    mma_sram_watch_pkg::reorder_marched, mma_sram_watch_pkg::REORDER_MEMORIES));
    reg_read(RBIST_ADDRESS);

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

    // Every tile sends its results to output 0, so tile 0's results wait in
    // its spine buffer behind the others'. Only tile 0 has non-zero weights,
    // so each of its results is a non-zero write into the reorder memory, and
    // IDLE may be read set only once all of them have been written.
    note("IDLE waits for results held in the spine");
    configure(0, 1, 8, 1);
    load_weights(0, 8);
    for (int t = 1; t < TILES; t++)
      configure(t, 1, 8, 1);
    for (int round = 0; round < SPINE_ROUNDS; round++) begin
      for (int t = 0; t < TILES; t++)
        set_enable(t, 1);
      cycles(round);
      mark = mma_sram_watch_pkg::reorder_nonzero[0];
      for (int t = 1; t < TILES; t++)
        send_token(0, t);
      send_token(0, 0);
      wait_sent(0, 2000);
      seen = 0;
      waited = int'(cycle);
      while (!seen && int'(cycle) - waited < 2000) begin
        axi_read(tile_address(0, STATUS_OFFSET), value, resp);
        seen = resp === OKAY && value[IDLE_BIT];
        if (seen)
          check(mma_sram_watch_pkg::reorder_nonzero[0] - mark == 8,
                $sformatf("tile 0 reads IDLE with %0d of its 8 results written into the reorder buffer",
                          mma_sram_watch_pkg::reorder_nonzero[0] - mark));
      end
      check(seen, "tile 0 never read IDLE after its token");
      wait_drained(5000);
      check(mma_sram_watch_pkg::reorder_nonzero[0] - mark == 8,
            $sformatf("round %0d: %0d non-zero results written into reorder buffer 0, expected the 8 of tile 0", round,
                      mma_sram_watch_pkg::reorder_nonzero[0] - mark));
      quiesce_all();
    end
  endtask

  // reset values after core resets released at both phases of clk_ctl, then the shape limits
  task automatic test_reset_values();
    int pairs [12][2];
    int count;
    max_cycles = 40000;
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
