// Write rates of the register groups that a clock gate could stop, counted
// in tile 0 and in the spine over the bench's stream window (+test=virus or
// +test=balanced), as a share of the window's cycles. A group is 32 flops or
// more written under one condition, or a bank of such entries; for a bank the
// mean and the highest rate of one entry's own enable are given too.
//
// Every condition is written from signals that both the release 1.1 RTL and
// the 2.0 RTL have (the 2.0 RTL moved these registers under clock gates but
// kept the enables' terms), so the same test runs on either source tree.
// Enables are sampled at the falling edge before the rising edge that they
// act on, as tests/virus_rates_tb.sv samples the SRAM enables.
//
// The test's own checks: the window must be the bench's 800 cycles of the
// clock (400 of clk_ctl), each bank's entries must add up to its group's
// count, and no entry may be written twice in one cycle. A run without a
// stream window fails.

// the weight register of one PE of tile 0: written when its load strobe is
// high on an edge that its column clock passes
module gate_pe_probe (
  input logic load
);

  bit in_tile_0 = 1'b0;
  int index = -1;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    in_tile_0 = contains($sformatf("%m"), "u_tile_0.");
    if (in_tile_0)
      index = gate_rates_tb.pe_probes++;
  end

  always @(negedge gate_rates_tb.bench.clk) begin
    if (in_tile_0 && gate_rates_tb.counting && index >= 0 && index < 32) begin
      if (load === 1'b1 && gate_rates_tb.bench.dut.u_tile_0.u_array.enable === 1'b1) begin
        gate_rates_tb.pe_loads[index]++;
        // the first PE of this cycle counts the cycle for the group
        if (gate_rates_tb.pe_stamp != gate_rates_tb.bench.cycle) begin
          gate_rates_tb.pe_stamp = gate_rates_tb.bench.cycle;
          gate_rates_tb.pe_any++;
        end
      end
    end
  end

endmodule

bind pe gate_pe_probe u_gate_probe (
  .load(load_in)
);

module gate_rates_tb;

  import mma_pkg::*;

  localparam int WINDOW = 800;
  localparam int LAST = SUM_LATENCY;

  mma_tb bench ();

  bit          counting = 1'b0;
  bit          judged = 1'b0;
  int unsigned cycles = 0;
  int unsigned ctl_cycles = 0;
  real         start_ns = -1.0;
  real         end_ns = -1.0;
  int unsigned errors = 0;
  int unsigned groups = 0;

  // tile 0
  int unsigned meta_any = 0;
  int unsigned meta [PORTS][QUEUE_DEPTH];
  int unsigned describe_any = 0;
  int unsigned describe [RESULT_DEPTH];
  int unsigned data_any = 0;
  int unsigned data [RESULT_DEPTH];
  int unsigned send_count = 0;
  int unsigned request_count = 0;
  int unsigned checked_count = 0;
  int unsigned staging_any = 0;
  int unsigned staging [3];
  int unsigned response_count = 0;
  int unsigned total_count = 0;
  int          pe_probes = 0;
  int unsigned pe_loads [32];
  int unsigned pe_any = 0;
  logic [31:0] pe_stamp = '1;
  int unsigned loop_count = 0;
  int unsigned heads_any = 0;
  int unsigned heads [PORTS];

  // spine
  int unsigned access_count = 0;
  int unsigned result_count = 0;
  int unsigned wdata_count = 0;
  int unsigned rdata_count = 0;
  int unsigned copies_any = 0;
  int unsigned copies [2][TILES];

  initial begin
    foreach (meta[q, t]) meta[q][t] = 0;
    foreach (describe[k]) describe[k] = 0;
    foreach (data[k]) data[k] = 0;
    foreach (staging[w]) staging[w] = 0;
    foreach (pe_loads[p]) pe_loads[p] = 0;
    foreach (heads[q]) heads[q] = 0;
    foreach (copies[f, t]) copies[f][t] = 0;
  end

  always @(bench.window_open) begin
    counting = bench.window_open;
    if (bench.window_open)
      start_ns = $realtime;
    else
      end_ns = $realtime;
  end

  function automatic void error(string message);
    errors++;
    mma_bench_pkg::fail(message);
  endfunction

  // ---- tile 0 ----
  always @(negedge bench.clk) begin
    if (counting) begin
      int written;
      cycles++;

      // token metadata: queue q, entry t
      if (bench.dut.u_tile_0.u_queue.in_valid === 1'b1 && bench.dut.u_tile_0.u_queue.in_first === 1'b1)
        meta_any++;
      written = 0;
      for (int q = 0; q < PORTS; q++)
        for (int t = 0; t < QUEUE_DEPTH; t++)
          if (bench.dut.u_tile_0.u_queue.in_valid === 1'b1 && bench.dut.u_tile_0.u_queue.in_first === 1'b1 &&
              bench.dut.u_tile_0.u_queue.in_source === 2'(q) && bench.dut.u_tile_0.u_queue.token_pointer[q] === 6'(t)) begin
            meta[q][t]++;
            written++;
          end
      if (written > 1)
        error($sformatf("%0d token metadata entries written in one cycle", written));

      // result entries: description and sums of entry k
      if (bench.dut.u_tile_0.u_results.described === 1'b1)
        describe_any++;
      if (bench.dut.u_tile_0.u_results.result_valid === 1'b1)
        data_any++;
      for (int k = 0; k < RESULT_DEPTH; k++) begin
        if (bench.dut.u_tile_0.u_results.described === 1'b1 && bench.dut.u_tile_0.u_results.describe_pointer === RESULT_POINTER_BITS'(k))
          describe[k]++;
        if (bench.dut.u_tile_0.u_results.result_valid === 1'b1 && bench.dut.u_tile_0.u_results.data_pointer === RESULT_POINTER_BITS'(k))
          data[k]++;
      end
      if (bench.dut.u_tile_0.u_results.send === 1'b1)
        send_count++;

      // configuration registers
      if (bench.dut.u_tile_0.u_regs.cfg_req_valid === 1'b1)
        request_count++;
      if (bench.dut.u_tile_0.u_regs.request === 1'b1)
        checked_count++;
      for (int w = 0; w < 3; w++)
        if (bench.dut.u_tile_0.u_regs.accepted === 1'b1 && bench.dut.u_tile_0.u_regs.checked_write === 1'b1 &&
            bench.dut.u_tile_0.u_regs.checked_target === 3'd0 && bench.dut.u_tile_0.u_regs.checked_address[3:2] === 2'(w)) begin
          staging[w]++;
          staging_any++;
        end
      if (bench.dut.u_tile_0.u_regs.read_pending === 1'b1 || bench.dut.u_tile_0.u_regs.checked === 1'b1)
        response_count++;

      // accumulator total
      if (bench.dut.u_tile_0.u_accumulate.valid[LAST] === 1'b1)
        total_count++;

      // sequencer loop registers, and the heads written as a batch finishes
      if (bench.dut.u_tile_0.u_seq.start === 1'b1 || (bench.dut.u_tile_0.u_seq.go === 1'b1 && bench.dut.u_tile_0.u_seq.finish !== 1'b1))
        loop_count++;
      if (bench.dut.u_tile_0.u_seq.finish === 1'b1) begin
        heads_any++;
        for (int q = 0; q < PORTS; q++)
          if (bench.dut.u_tile_0.u_seq.queue === 2'(q))
            heads[q]++;
      end

      // ---- spine, core clock ----
      // ctl_bridge states: IDLE 0, DECODE 1, TILE 2, COPY 3, REGISTER 4, DONE 5
      if (bench.dut.u_bridge.state === 3'd0 && bench.dut.u_bridge.request === 1'b1)
        access_count++;
      if ((bench.dut.u_bridge.state === 3'd1 &&
           ((bench.dut.u_bridge.access_write === 1'b1 && bench.dut.u_bridge.access_strobe_full === 1'b0) ||
            (bench.dut.u_bridge.tile_window === 1'b1 && bench.dut.u_bridge.enable_set === 1'b1 && bench.dut.u_bridge.rbist_running === 1'b1) ||
            (bench.dut.u_bridge.tile_window === 1'b0 && bench.dut.u_bridge.cluster_window === 1'b0))) ||
          (bench.dut.u_bridge.state === 3'd2 && bench.dut.u_bridge.tile_rsp_valid === 1'b1) ||
          bench.dut.u_bridge.state === 3'd4)
        result_count++;

      // dispatch's copies of SLICES (field 2) and GROUPS (field 3), one entry a tile
      if (bench.dut.u_dispatch.copy_write === 1'b1 &&
          (bench.dut.u_dispatch.copy_field === 2'd2 || bench.dut.u_dispatch.copy_field === 2'd3))
        copies_any++;
      for (int f = 0; f < 2; f++)
        for (int t = 0; t < TILES; t++)
          if (bench.dut.u_dispatch.copy_write === 1'b1 && bench.dut.u_dispatch.copy_field === 2'(f + 2) &&
              bench.dut.u_dispatch.copy_tile === 3'(t))
            copies[f][t]++;
    end
  end

  // ---- spine, control clock ----
  // ctl_axil states: IDLE 0, WRITE_ACCEPT 1, READ_ACCEPT 2, WAIT_CORE 3, RESPOND 4
  always @(negedge bench.clk_ctl) begin
    if (counting) begin
      ctl_cycles++;
      if (bench.dut.u_axil.state === 3'd1 && bench.dut.u_axil.data_arrives === 1'b1)
        wdata_count++;
      if (bench.dut.u_axil.state === 3'd3 && (bench.dut.u_axil.core_reset_n === 1'b0 || bench.dut.u_axil.core_done === 1'b1) &&
          bench.dut.u_axil.request_write === 1'b0)
        rdata_count++;
    end
  end

  function automatic real share(int unsigned count, int unsigned over);
    return over == 0 ? 0.0 : real'(count) / real'(over);
  endfunction

  // one line a group: name, flops, share of cycles with its condition, and
  // for a bank the entries, the mean and the highest share of one entry
  function automatic void group(string level, string name, int flops, int unsigned count, int unsigned over,
                                int entries = 1, real mean = -1.0, real highest = -1.0);
    groups++;
    if (entries > 1)
      $display("GATE %-6s %-22s flops %5d  write_share %7.4f  entries %3d  entry_mean %7.4f  entry_max %7.4f",
               level, name, flops, share(count, over), entries, mean, highest);
    else
      $display("GATE %-6s %-22s flops %5d  write_share %7.4f", level, name, flops, share(count, over));
  endfunction

  // entries of a bank against the group's count
  function automatic void bank(string level, string name, int flops, int unsigned count, int unsigned entry_counts[$]);
    int unsigned sum = 0;
    int unsigned highest = 0;
    foreach (entry_counts[k]) begin
      sum += entry_counts[k];
      if (entry_counts[k] > highest)
        highest = entry_counts[k];
    end
    if (sum != count)
      error($sformatf("%s: its %0d entries were written %0d times, its condition held in %0d cycles",
                      name, entry_counts.size(), sum, count));
    group(level, name, flops, count, cycles, entry_counts.size(),
          share(sum, cycles) / real'(entry_counts.size()), share(highest, cycles));
  endfunction

  always @(negedge bench.window_open) begin
    int unsigned entries[$];
    judged = 1'b1;
    $display("window: %0d cycles of clk, %0d of clk_ctl, from %0.1f to %0.1f ns", cycles, ctl_cycles, start_ns, end_ns);
    $display("FIGURE gate_window_start_ns %0.1f", start_ns);
    $display("FIGURE gate_window_end_ns %0.1f", end_ns);
    if (cycles != WINDOW || ctl_cycles != WINDOW / 2)
      error($sformatf("the window has %0d cycles of clk and %0d of clk_ctl, not %0d and %0d", cycles, ctl_cycles, WINDOW, WINDOW / 2));
    if (pe_probes != 32)
      error($sformatf("%0d PE probes in tile 0, not 32", pe_probes));

    entries = {};
    foreach (meta[q, t]) entries.push_back(meta[q][t]);
    bank("tile", "queue.token_metadata", PORTS * QUEUE_DEPTH * (SLOT_BITS + TAG_BITS), meta_any, entries);
    entries = {};
    foreach (describe[k]) entries.push_back(describe[k]);
    bank("tile", "results.descriptions", RESULT_DEPTH * (2 + SLOT_BITS + TAG_BITS + 1), describe_any, entries);
    entries = {};
    foreach (data[k]) entries.push_back(data[k]);
    bank("tile", "results.entry_data", RESULT_DEPTH * RESULT_BITS, data_any, entries);
    group("tile", "results.res_data", RESULT_BITS, send_count, cycles);
    group("tile", "regs.request", 1 + 16 + 32, request_count, cycles);
    group("tile", "regs.checked", 1 + 11 + 32 + 2 + 3, checked_count, cycles);
    entries = {};
    foreach (staging[w]) entries.push_back(staging[w]);
    bank("tile", "regs.staging", 96, staging_any, entries);
    group("tile", "regs.response", 2 + 32, response_count, cycles);
    group("tile", "accumulate.total", RESULT_BITS, total_count, cycles);
    // a PE's strobe is one cycle in its column; the group's share is the
    // share of cycles in which any PE of the tile takes a weight
    entries = {};
    foreach (pe_loads[p]) entries.push_back(pe_loads[p]);
    group("tile", "array.pe_weights", 32 * 8, pe_any, cycles, 32,
          share(entries.sum(), cycles) / 32.0, share(entries.max()[0], cycles));
    group("tile", "seq.loop", 68, loop_count, cycles);
    entries = {};
    foreach (heads[q]) entries.push_back(heads[q]);
    bank("tile", "seq.heads", PORTS * 12, heads_any, entries);
    group("spine", "bridge.access", 1 + 18 + 32 + 1, access_count, cycles);
    group("spine", "bridge.result", 2 + 32, result_count, cycles);
    group("spine", "axil.request_wdata", 32 + 1, wdata_count, ctl_cycles);
    group("spine", "axil.rdata", 32, rdata_count, ctl_cycles);
    entries = {};
    foreach (copies[f, t]) entries.push_back(copies[f][t]);
    bank("spine", "dispatch.copies", 2 * TILES * 7, copies_any, entries);
    $display("gate rates: %0d groups, %0d errors", groups, errors);
  end

  final
    if (!judged)
      $error("the run had no stream window to count");

endmodule
