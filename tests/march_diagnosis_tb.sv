`timescale 1ns/10ps

module march_diagnosis_tb;

  import bist_record::*;

  localparam int TILES = 8;
  localparam int PORTS = 4;
  localparam int TILE_SRAMS = 6;
  localparam int REORDER_SRAMS = 2 * PORTS;
  localparam int REORDER = TILES;
  localparam int ENGINES = TILES + 1;
  localparam int SRAMS = TILES * TILE_SRAMS + REORDER_SRAMS;
  localparam int ROUNDS = REORDER_SRAMS;
  localparam int TILE_MARCH_LIMIT = 4096;
  localparam int REORDER_MARCH_LIMIT = 1024;
  localparam int HANDSHAKE_LIMIT = 200;

  // the shortest control reset pulse, and the clk_ctl cycles after which
  // the control domain has left reset
  localparam int CONTROL_RESET_PULSE = 4;
  localparam int CONTROL_RESET_EXIT = 4;

  // march C- reads a word expected as ones twice, in its third and fifth
  // element, so a bit stuck at 0 gives two wrong words and no more
  localparam int STUCK_ZERO_WRONG_READS = 2;

  localparam logic [19:0] STATUS = 20'h02004;
  localparam logic [19:0] BIST = 20'h02014;
  localparam logic [19:0] RBIST = 20'h80004;
  localparam logic [1:0] OKAY = 2'b00;

  // STATUS: IDLE, RUNNING, DONE, BIST_FAILED, then a bit for each SRAM
  localparam logic [31:0] TILE_IDLE = 32'h1;
  localparam logic [31:0] TILE_RUNNING = 32'h2;
  localparam logic [31:0] TILE_DONE = 32'h4;
  localparam logic [31:0] TILE_FAILED = 32'h8;
  localparam int TILE_SRAM_BIT = 4;

  // RBIST: RUNNING, DONE, FAILED, then a bit for each reorder SRAM
  localparam logic [31:0] REORDER_RUNNING = 32'h1;
  localparam logic [31:0] REORDER_DONE = 32'h2;
  localparam logic [31:0] REORDER_FAILED = 32'h4;
  localparam int REORDER_SRAM_BIT = 3;

  logic        clk = 1'b0;
  logic        clk_ctl = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_ctl_n = 1'b0;
  logic        ctl_awvalid = 1'b0;
  logic        ctl_awready;
  logic [19:0] ctl_awaddr = '0;
  logic        ctl_wvalid = 1'b0;
  logic        ctl_wready;
  logic [31:0] ctl_wdata = '0;
  logic [3:0]  ctl_wstrb = '0;
  logic        ctl_bvalid;
  logic        ctl_bready = 1'b1;
  logic [1:0]  ctl_bresp;
  logic        ctl_arvalid = 1'b0;
  logic        ctl_arready;
  logic [19:0] ctl_araddr = '0;
  logic        ctl_rvalid;
  logic        ctl_rready = 1'b1;
  logic [31:0] ctl_rdata;
  logic [1:0]  ctl_rresp;
  logic [20:0] scan_out;

  longint cycle;
  int     sram_id [ENGINES][REORDER_SRAMS];
  int     planted [ENGINES];
  string  problem [ENGINES];
  string  found [ENGINES];
  int     passes;
  int     failures;
  longint started_at [ENGINES];
  string  reset_text [ENGINES];
  bit     response_barred;
  int     stray_responses;
  string  stray_text;
  longint reset_asserted;

  // clk at 1 GHz, clk_ctl at half of it with rising edges aligned
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      clk_ctl = ~clk_ctl;
      #0.5;
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle++;

  // no response may follow a read cut by the control reset, up to the
  // address of the next read
  always @(posedge clk_ctl) begin
    if (response_barred && (ctl_rvalid !== 1'b0 || ctl_bvalid !== 1'b0)) begin
      if (stray_responses == 0)
        stray_text = $sformatf("rvalid %b, bvalid %b, rdata 0x%08h %0d clk cycles after rst_ctl_n fell, with rst_ctl_n %b", ctl_rvalid,
                               ctl_bvalid, ctl_rdata, cycle - reset_asserted, rst_ctl_n);
      stray_responses++;
    end
    if (ctl_arvalid && ctl_arready === 1'b1)
      response_barred = 1'b0;
  end

  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("time_limit_ns=%d", limit));
    #(limit * 1ns);
    $display("FAIL  md_timeout  the run passed %0d ns of simulated time", limit);
    $fatal(1, "march diagnosis run timed out");
  end

  mma_cluster dut (
    .clk(clk), .clk_ctl(clk_ctl), .rst_n(rst_n), .rst_ctl_n(rst_ctl_n),
    .src0_valid(1'b0), .src0_data('0), .src0_expert('0), .src0_tag('0), .src0_last(1'b0), .src0_credit(),
    .src1_valid(1'b0), .src1_data('0), .src1_expert('0), .src1_tag('0), .src1_last(1'b0), .src1_credit(),
    .src2_valid(1'b0), .src2_data('0), .src2_expert('0), .src2_tag('0), .src2_last(1'b0), .src2_credit(),
    .src3_valid(1'b0), .src3_data('0), .src3_expert('0), .src3_tag('0), .src3_last(1'b0), .src3_credit(),
    .out0_valid(), .out0_data(), .out0_tag(), .out0_last(), .out0_credit(1'b0),
    .out1_valid(), .out1_data(), .out1_tag(), .out1_last(), .out1_credit(1'b0),
    .out2_valid(), .out2_data(), .out2_tag(), .out2_last(), .out2_credit(1'b0),
    .out3_valid(), .out3_data(), .out3_tag(), .out3_last(), .out3_credit(1'b0),
    .ctl_awvalid(ctl_awvalid), .ctl_awready(ctl_awready), .ctl_awaddr(ctl_awaddr),
    .ctl_wvalid(ctl_wvalid), .ctl_wready(ctl_wready), .ctl_wdata(ctl_wdata), .ctl_wstrb(ctl_wstrb),
    .ctl_bvalid(ctl_bvalid), .ctl_bready(ctl_bready), .ctl_bresp(ctl_bresp),
    .ctl_arvalid(ctl_arvalid), .ctl_arready(ctl_arready), .ctl_araddr(ctl_araddr),
    .ctl_rvalid(ctl_rvalid), .ctl_rready(ctl_rready), .ctl_rdata(ctl_rdata), .ctl_rresp(ctl_rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Inputs change on the falling edge of clk, and outputs are sampled on the
  // rising edge of clk_ctl, before the flops that it clocks have changed.

  task automatic handshake_timeout(string what, logic [19:0] address);
    $display("FAIL  md_control  no %s for address 0x%05h within %0d clk_ctl cycles", what, address, HANDSHAKE_LIMIT);
    $fatal(1, "control port stalled");
  endtask

  task automatic write_register(input logic [19:0] address, input logic [31:0] data, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    int waited;
    @(negedge clk);
    ctl_awvalid = 1'b1;
    ctl_awaddr = address;
    ctl_wvalid = 1'b1;
    ctl_wdata = data;
    ctl_wstrb = 4'b1111;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_ctl);
      if (ctl_awvalid && ctl_awready === 1'b1)
        address_done = 1'b1;
      if (ctl_wvalid && ctl_wready === 1'b1)
        data_done = 1'b1;
      @(negedge clk);
      if (address_done)
        ctl_awvalid = 1'b0;
      if (data_done)
        ctl_wvalid = 1'b0;
      if (++waited > HANDSHAKE_LIMIT)
        handshake_timeout("write address and data handshake", address);
    end
    waited = 0;
    do begin
      @(posedge clk_ctl);
      if (++waited > HANDSHAKE_LIMIT)
        handshake_timeout("write response", address);
    end while (ctl_bvalid !== 1'b1);
    resp = ctl_bresp;
  endtask

  task automatic read_register(input logic [19:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    @(negedge clk);
    ctl_arvalid = 1'b1;
    ctl_araddr = address;
    waited = 0;
    do begin
      @(posedge clk_ctl);
      if (++waited > HANDSHAKE_LIMIT)
        handshake_timeout("read address handshake", address);
    end while (ctl_arready !== 1'b1);
    @(negedge clk);
    ctl_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_ctl);
      if (++waited > HANDSHAKE_LIMIT)
        handshake_timeout("read response", address);
    end while (ctl_rvalid !== 1'b1);
    data = ctl_rdata;
    resp = ctl_rresp;
  endtask

  // engines and their SRAMs
  function automatic string engine_name(int engine);
    return engine == REORDER ? "reorder march" : $sformatf("march of tile %0d", engine);
  endfunction

  function automatic string register_name(int engine);
    return engine == REORDER ? "RBIST" : $sformatf("tile %0d STATUS", engine);
  endfunction

  function automatic logic [19:0] status_address(int engine);
    return engine == REORDER ? RBIST : 20'(engine * 'h10000) + STATUS;
  endfunction

  function automatic logic [19:0] start_address(int engine);
    return engine == REORDER ? RBIST : 20'(engine * 'h10000) + BIST;
  endfunction

  function automatic int srams_of(int engine);
    return engine == REORDER ? REORDER_SRAMS : TILE_SRAMS;
  endfunction

  // SRAM 0 of a pair holds the low half of the word
  function automatic string sram_path(int engine, int sram);
    if (engine == REORDER)
      return $sformatf("g_port[%0d].u_reorder.%s.u_macro", sram / 2, sram % 2 == 0 ? "u_low" : "u_high");
    case (sram)
      0: return $sformatf("u_tile_%0d.u_weights.g_half[0].u_sram.u_macro", engine);
      1: return $sformatf("u_tile_%0d.u_weights.g_half[1].u_sram.u_macro", engine);
      2: return $sformatf("u_tile_%0d.u_queue.u_low.u_macro", engine);
      3: return $sformatf("u_tile_%0d.u_queue.u_high.u_macro", engine);
      4: return $sformatf("u_tile_%0d.u_accumulate.u_low.u_macro", engine);
      default: return $sformatf("u_tile_%0d.u_accumulate.u_high.u_macro", engine);
    endcase
  endfunction

  // word width of a tile SRAM: the weight SRAMs hold 128 bits
  function automatic int bits_of(int sram);
    return sram < 2 ? 128 : 64;
  endfunction

  // register values
  function automatic logic [31:0] running_value(int engine, int sram);
    if (engine == REORDER)
      return REORDER_RUNNING;
    return sram < 0 ? TILE_RUNNING : TILE_RUNNING | TILE_FAILED | (32'd1 << (TILE_SRAM_BIT + sram));
  endfunction

  function automatic logic [31:0] done_value(int engine, int sram);
    if (engine == REORDER)
      return sram < 0 ? REORDER_DONE : REORDER_DONE | REORDER_FAILED | (32'd1 << (REORDER_SRAM_BIT + sram));
    return sram < 0 ? TILE_IDLE | TILE_DONE : TILE_IDLE | TILE_DONE | TILE_FAILED | (32'd1 << (TILE_SRAM_BIT + sram));
  endfunction

  function automatic bit done_seen(int engine, logic [31:0] value);
    if (engine == REORDER)
      return value[1] === 1'b1;
    return value[2] === 1'b1 && value[0] === 1'b1;
  endfunction

  task automatic fail_engine(int engine, string text);
    if (problem[engine] == "")
      problem[engine] = text;
  endtask

  task automatic start_march(int engine);
    logic [1:0] resp;
    write_register(start_address(engine), 32'h1, resp);
    if (resp !== OKAY)
      fail_engine(engine, $sformatf("the start was answered with response %b", resp));
  endtask

  task automatic expect_status(int engine, logic [31:0] expected, string moment);
    logic [31:0] value;
    logic [1:0]  resp;
    read_register(status_address(engine), value, resp);
    if (resp !== OKAY || value !== expected)
      fail_engine(engine, $sformatf("%s reads 0x%08h with response %b %s, 0x%08h expected", register_name(engine), value, resp,
                                    moment, expected));
  endtask

  // Every read before DONE must give the running value, and the first read
  // with DONE the final one. A wrong value does not end the polling, so that
  // the next march starts from a finished one.
  task automatic poll_done(int engine, logic [31:0] running, logic [31:0] done, longint started);
    logic [31:0] value;
    logic [1:0]  resp;
    longint      limit;
    int          early_reads;
    limit = started + (engine == REORDER ? REORDER_MARCH_LIMIT : TILE_MARCH_LIMIT);
    early_reads = 0;
    forever begin
      read_register(status_address(engine), value, resp);
      if (resp === OKAY && done_seen(engine, value))
        break;
      // IDLE is registered, so it follows DONE by a cycle
      if (resp === OKAY && value === running)
        early_reads++;
      else if (!(resp === OKAY && engine != REORDER && value === (done & ~TILE_IDLE)))
        fail_engine(engine, $sformatf("%s reads 0x%08h with response %b before DONE, %0d cycles after the start, 0x%08h expected",
                                      register_name(engine), value, resp, cycle - started, running));
      if (cycle > limit) begin
        fail_engine(engine, $sformatf("%s still reads 0x%08h %0d cycles after the start", register_name(engine), value,
                                      cycle - started));
        return;
      end
    end
    if (value !== done)
      fail_engine(engine, $sformatf("%s reads 0x%08h at DONE, %0d cycles after the start, 0x%08h expected", register_name(engine),
                                    value, cycle - started, done));
    else
      found[engine] = $sformatf("%s 0x%08h at DONE, %0d cycles after the start, after %0d reads of 0x%08h", register_name(engine),
                                value, cycle - started, early_reads, running);
  endtask

  // the planted SRAM returned its first wrong word at the pins
  task automatic wait_hit(int engine, longint started);
    longint limit;
    limit = started + (engine == REORDER ? REORDER_MARCH_LIMIT : TILE_MARCH_LIMIT);
    while (wrong_reads[sram_id[engine][planted[engine]]] == 0 && cycle < limit)
      @(negedge clk);
    if (wrong_reads[sram_id[engine][planted[engine]]] == 0)
      fail_engine(engine, $sformatf("no wrong word read at %s in %0d cycles", sram_path(engine, planted[engine]), cycle - started));
  endtask

  // march C- at the pins of every SRAM of the engine, wrong words only at the planted one
  task automatic check_pins(int engine);
    int id;
    for (int sram = 0; sram < srams_of(engine); sram++) begin
      id = sram_id[engine][sram];
      if (first_error[id] != "" || complete_words[id] != words[id])
        fail_engine(engine, $sformatf("march C- not seen at the pins of %s: %0d of %0d words through all ten steps%s%s",
                                      name[id], complete_words[id], words[id], first_error[id] == "" ? "" : ", first: ",
                                      first_error[id]));
      else if (sram != planted[engine] && wrong_reads[id] > 0)
        fail_engine(engine, $sformatf("%s returned %0d wrong words with no fault planted (first: %s)", name[id], wrong_reads[id],
                                      first_wrong_read[id]));
    end
  endtask

  // One march of the chosen engines, the reorder march first, since a tile
  // that marches refuses it. Each planted SRAM must be reported by its own
  // bit and the OR bit, in a tile from its first wrong word on, in RBIST
  // only from DONE on.
  task automatic march(bit [ENGINES-1:0] engines);
    longint started [ENGINES];
    restart();
    for (int engine = 0; engine < ENGINES; engine++) begin
      problem[engine] = "";
      found[engine] = "";
    end

    if (engines[REORDER]) begin
      start_march(REORDER);
      started[REORDER] = cycle;
      if (planted[REORDER] < 0)
        expect_status(REORDER, REORDER_RUNNING, "just after the start");
    end
    for (int engine = 0; engine < TILES; engine++)
      if (engines[engine]) begin
        start_march(engine);
        started[engine] = cycle;
        if (planted[engine] < 0)
          expect_status(engine, TILE_RUNNING, "just after the start");
      end

    if (engines[REORDER]) begin
      if (planted[REORDER] >= 0) begin
        wait_hit(REORDER, started[REORDER]);
        expect_status(REORDER, REORDER_RUNNING, $sformatf("%0d cycles after the start, after the first wrong word",
                                                          cycle - started[REORDER]));
      end
      poll_done(REORDER, running_value(REORDER, planted[REORDER]), done_value(REORDER, planted[REORDER]), started[REORDER]);
      check_pins(REORDER);
    end
    for (int engine = 0; engine < TILES; engine++)
      if (engines[engine] && planted[engine] >= 0) begin
        wait_hit(engine, started[engine]);
        @(negedge clk);
        expect_status(engine, running_value(engine, planted[engine]), $sformatf("%0d cycles after the start, after the first wrong word",
                                                                             cycle - started[engine]));
      end
    for (int engine = 0; engine < TILES; engine++)
      if (engines[engine]) begin
        poll_done(engine, running_value(engine, planted[engine]), done_value(engine, planted[engine]), started[engine]);
        check_pins(engine);
      end
  endtask

  task automatic clean_march();
    for (int engine = 0; engine < ENGINES; engine++)
      planted[engine] = -1;
    march('1);
    for (int engine = 0; engine < ENGINES; engine++)
      if (problem[engine] != "") begin
        $display("FAIL  md_clean_%0d  clean %s: %s", engine, engine_name(engine), problem[engine]);
        failures++;
      end
      else begin
        $display("pass  md_clean_%0d  clean %s: %s", engine, engine_name(engine), found[engine]);
        passes++;
      end
  endtask

  // Round r plants a stuck bit in reorder SRAM r and, in rounds below six,
  // in SRAM (t + r) mod 6 of every tile t, so that six rounds cover every
  // tile SRAM. The bit is the lowest or highest of the SRAM's word in most,
  // where a compare split at the wrong place would miss it.
  task automatic plant_round(int round, output bit [ENGINES-1:0] engines, output string fault_text [ENGINES]);
    int word;
    int bit_index;
    bit value;
    engines = '0;
    engines[REORDER] = 1'b1;
    remove_faults();
    for (int engine = 0; engine < ENGINES; engine++) begin
      planted[engine] = -1;
      fault_text[engine] = "";
      if (engine == REORDER) begin
        planted[engine] = round;
        word = (9 * round + 4) % 64;
        bit_index = (round / 2) % 2 == 0 ? 0 : 63;
        value = 1'(round);
      end
      else if (round < TILE_SRAMS) begin
        engines[engine] = 1'b1;
        planted[engine] = (engine + round) % TILE_SRAMS;
        word = (37 * engine + 11 * round + 5) % 128;
        bit_index = engine % 3 == 0 ? 0 : engine % 3 == 1 ? bits_of(planted[engine]) - 1 : (13 * engine + 7 * round + 2) % 64;
        value = 1'(engine + round);
      end
      if (planted[engine] >= 0) begin
        plant(sram_id[engine][planted[engine]], word, bit_index, value);
        fault_text[engine] = $sformatf("bit %0d of word %0d stuck at %0d", bit_index, word, value);
      end
    end
  endtask

  // The fault is removed after DONE, and the next march must end with every
  // failure bit clear.
  task automatic fault_round(int round);
    bit [ENGINES-1:0] engines;
    string            fault_text [ENGINES];
    string            fault_problem [ENGINES];
    string            fault_found [ENGINES];
    int               id;

    plant_round(round, engines, fault_text);
    march(engines);
    for (int engine = 0; engine < ENGINES; engine++) begin
      fault_problem[engine] = problem[engine];
      fault_found[engine] = found[engine];
    end

    remove_faults();
    for (int engine = 0; engine < ENGINES; engine++)
      planted[engine] = -1;
    march(engines);

    for (int engine = 0; engine < ENGINES; engine++)
      if (engines[engine]) begin
        id = sram_id[engine][(engine == REORDER) ? round : (engine + round) % TILE_SRAMS];
        if (fault_problem[engine] != "") begin
          $display("FAIL  md_%s  round %0d, %s, %s: %s", name[id], round, fault_text[engine], engine_name(engine), fault_problem[engine]);
          failures++;
        end
        else if (problem[engine] != "") begin
          $display("FAIL  md_%s  round %0d, %s: reported, but the next %s, with the fault removed: %s", name[id], round,
                   fault_text[engine], engine_name(engine), problem[engine]);
          failures++;
        end
        else begin
          $display("pass  md_%s  round %0d, %s: %s; the next march without it: %s", name[id], round, fault_text[engine],
                   fault_found[engine], found[engine]);
          passes++;
        end
      end
  endtask

  // The bits that a march with faults left set are cleared by the core
  // reset alone.
  task automatic reset_round();
    bit [ENGINES-1:0] engines;
    string            fault_text [ENGINES];
    logic [31:0]      value;
    logic [1:0]       resp;

    plant_round(0, engines, fault_text);
    march(engines);
    remove_faults();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (16)
      @(negedge clk);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (problem[engine] != "") begin
        $display("FAIL  md_reset_%0d  %s before the core reset: %s", engine, engine_name(engine), problem[engine]);
        failures++;
        continue;
      end
      read_register(status_address(engine), value, resp);
      if (resp !== OKAY || value !== (engine == REORDER ? 32'h0 : TILE_IDLE)) begin
        $display("FAIL  md_reset_%0d  %s reads 0x%08h with response %b after the core reset, 0x%08h expected", engine,
                 register_name(engine), value, resp, engine == REORDER ? 32'h0 : TILE_IDLE);
        failures++;
      end
      else begin
        $display("pass  md_reset_%0d  %s, then the core reset: %s reads 0x%08h", engine, found[engine], register_name(engine), value);
        passes++;
      end
    end
  endtask

  // rst_ctl_n alone for the shortest pulse, from a falling edge of clk until
  // the control domain has left reset
  task automatic control_reset_pulse();
    rst_ctl_n = 1'b0;
    repeat (CONTROL_RESET_PULSE)
      @(posedge clk_ctl);
    @(negedge clk);
    rst_ctl_n = 1'b1;
    repeat (CONTROL_RESET_EXIT)
      @(posedge clk_ctl);
  endtask

  // the planted SRAM has been written but not every word has seen all ten steps
  function automatic bit mid_march(int engine);
    int id;
    id = sram_id[engine][planted[engine]];
    return writes[id] > 0 && complete_words[id] < words[id];
  endfunction

  task automatic wait_wrong_reads(int engine);
    longint limit;
    int     id;
    id = sram_id[engine][planted[engine]];
    limit = started_at[engine] + (engine == REORDER ? REORDER_MARCH_LIMIT : TILE_MARCH_LIMIT);
    while (wrong_reads[id] < STUCK_ZERO_WRONG_READS && cycle < limit)
      @(negedge clk);
    if (wrong_reads[id] < STUCK_ZERO_WRONG_READS)
      fail_engine(engine, $sformatf("%0d of %0d wrong words read at %s in %0d cycles", wrong_reads[id], STUCK_ZERO_WRONG_READS,
                                    sram_path(engine, planted[engine]), cycle - started_at[engine]));
  endtask

  // The control reset falls after the address of a read of the reader's
  // register has been taken and before its response, and must fall within
  // the march of every chosen engine.
  task automatic cut_by_control_reset(bit [ENGINES-1:0] engines, int reader, string label);
    bit [ENGINES-1:0] marching;
    int               waited;
    @(negedge clk);
    ctl_arvalid = 1'b1;
    ctl_araddr = status_address(reader);
    waited = 0;
    do begin
      @(posedge clk_ctl);
      if (++waited > HANDSHAKE_LIMIT)
        handshake_timeout("read address handshake", status_address(reader));
    end while (ctl_arready !== 1'b1);
    @(negedge clk);
    ctl_arvalid = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++)
      marching[engine] = mid_march(engine);
    reset_asserted = cycle;
    stray_responses = 0;
    response_barred = 1'b1;
    control_reset_pulse();
    for (int engine = 0; engine < ENGINES; engine++)
      if (engines[engine]) begin
        if (!(marching[engine] && mid_march(engine)))
          fail_engine(engine, $sformatf("the %s control reset, %0d to %0d cycles after the start, fell outside the march of %s", label,
                                        reset_asserted - started_at[engine], cycle - started_at[engine], sram_path(engine, planted[engine])));
        else
          reset_text[engine] = {reset_text[engine], $sformatf("%s control reset %0d to %0d cycles after the start, ", label,
                                                              reset_asserted - started_at[engine], cycle - started_at[engine])};
      end
  endtask

  // the cut read's response is discarded, and so no response is seen before
  // the next read's address is taken
  task automatic check_stray(int reader, string label);
    if (response_barred) begin
      $display("FAIL  md_control_cut_%s  no read followed the control reset that cut a read of %s", label, register_name(reader));
      failures++;
    end
    else if (stray_responses > 0) begin
      $display("FAIL  md_control_cut_%s  a read of %s cut by the control reset: %s, and %0d such cycles before the next read", label,
               register_name(reader), stray_text, stray_responses);
      failures++;
    end
    else begin
      $display("pass  md_control_cut_%s  a read of %s cut by the control reset: no response before the next read", label,
               register_name(reader));
      passes++;
    end
  endtask

  // The bits that a march with faults left set, once read, are kept by the
  // control reset alone, which starts no SRAM access.
  task automatic control_kept_round();
    bit [ENGINES-1:0] engines;
    string            fault_text [ENGINES];
    logic [31:0]      value;
    logic [1:0]       resp;
    logic [31:0]      expected;
    int               accesses;

    plant_round(0, engines, fault_text);
    march(engines);
    remove_faults();
    restart();
    @(negedge clk);
    control_reset_pulse();
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (problem[engine] != "") begin
        $display("FAIL  md_control_kept_%0d  %s before the control reset: %s", engine, engine_name(engine), problem[engine]);
        failures++;
        continue;
      end
      expected = done_value(engine, planted[engine]);
      read_register(status_address(engine), value, resp);
      accesses = 0;
      for (int sram = 0; sram < srams_of(engine); sram++)
        accesses += reads[sram_id[engine][sram]] + writes[sram_id[engine][sram]];
      if (resp !== OKAY || value !== expected) begin
        $display("FAIL  md_control_kept_%0d  %s reads 0x%08h with response %b after the control reset, 0x%08h expected", engine,
                 register_name(engine), value, resp, expected);
        failures++;
      end
      else if (accesses > 0) begin
        $display("FAIL  md_control_kept_%0d  %0d SRAM accesses of the %s after the control reset, none expected", engine, accesses,
                 engine_name(engine));
        failures++;
      end
      else begin
        $display("pass  md_control_kept_%0d  %s, then the control reset alone: %s reads 0x%08h", engine, found[engine],
                 register_name(engine), value);
        passes++;
      end
    end
  endtask

  // A march with bits stuck at 0, so that each planted SRAM has given all
  // its wrong words before the second reset. The first control reset cuts
  // an RBIST read while every march runs, after the reorder march has read
  // its wrong words. The second cuts a STATUS read after every tile has
  // read its wrong words and shown its bits. Every march must go on to
  // DONE with exactly the planted SRAMs' bits.
  task automatic control_march_round();
    string fault_text [ENGINES];
    int    word;
    int    bit_index;

    remove_faults();
    restart();
    for (int engine = 0; engine < ENGINES; engine++) begin
      problem[engine] = "";
      found[engine] = "";
      reset_text[engine] = "";
      planted[engine] = engine == REORDER ? 1 : (engine + 1) % TILE_SRAMS;
      word = engine == REORDER ? 50 : 100 + 3 * engine;
      bit_index = engine % 2 == 0 ? 0 : bits_of(planted[engine]) - 1;
      plant(sram_id[engine][planted[engine]], word, bit_index, 1'b0);
      fault_text[engine] = $sformatf("bit %0d of word %0d stuck at 0", bit_index, word);
    end

    start_march(REORDER);
    started_at[REORDER] = cycle;
    for (int engine = 0; engine < TILES; engine++) begin
      start_march(engine);
      started_at[engine] = cycle;
    end

    wait_wrong_reads(REORDER);
    cut_by_control_reset('1, REORDER, "first");
    poll_done(REORDER, running_value(REORDER, planted[REORDER]), done_value(REORDER, planted[REORDER]), started_at[REORDER]);
    check_stray(REORDER, "first");
    check_pins(REORDER);

    for (int engine = 0; engine < TILES; engine++) begin
      wait_wrong_reads(engine);
      @(negedge clk);
      expect_status(engine, running_value(engine, planted[engine]), "after its wrong words");
    end
    cut_by_control_reset({1'b0, {TILES{1'b1}}}, TILES - 1, "second");
    for (int engine = 0; engine < TILES; engine++) begin
      poll_done(engine, running_value(engine, planted[engine]), done_value(engine, planted[engine]), started_at[engine]);
      if (engine == 0)
        check_stray(TILES - 1, "second");
      check_pins(engine);
    end

    for (int engine = 0; engine < ENGINES; engine++)
      if (problem[engine] != "") begin
        $display("FAIL  md_control_march_%0d  %s, %s: %s", engine, fault_text[engine], engine_name(engine), problem[engine]);
        failures++;
      end
      else begin
        $display("pass  md_control_march_%0d  %s, %s, %s%s", engine, fault_text[engine], engine_name(engine), reset_text[engine],
                 found[engine]);
        passes++;
      end
    remove_faults();
  endtask

  initial begin
    string rounds;
    int    round;
    int    expected_passes;

    // both resets for 8 cycles of clk_ctl
    repeat (16)
      @(negedge clk);
    rst_n = 1'b1;
    rst_ctl_n = 1'b1;
    repeat (16)
      @(negedge clk);
    observing = 1'b1;

    if (enrolled != SRAMS) begin
      $display("FAIL  md_sram_count  %0d SRAMs in the design, %0d expected", enrolled, SRAMS);
      $fatal(1, "wrong SRAM count");
    end
    for (int engine = 0; engine < ENGINES; engine++)
      for (int sram = 0; sram < srams_of(engine); sram++) begin
        sram_id[engine][sram] = find(sram_path(engine, sram));
        if (sram_id[engine][sram] < 0) begin
          $display("FAIL  md_sram_names  no SRAM named %s", sram_path(engine, sram));
          $fatal(1, "SRAM missing");
        end
      end

    expected_passes = 0;
    if ($test$plusargs("clean_march")) begin
      clean_march();
      expected_passes += ENGINES;
    end
    rounds = "01234567";
    void'($value$plusargs("rounds=%s", rounds));
    for (int index = 0; index < rounds.len(); index++) begin
      round = rounds[index] - "0";
      if (round < 0 || round >= ROUNDS) begin
        $display("FAIL  md_rounds  +rounds=%s names no round at %0d", rounds, index);
        failures++;
        continue;
      end
      fault_round(round);
      expected_passes += round < TILE_SRAMS ? ENGINES : 1;
    end
    if ($test$plusargs("reset_round")) begin
      reset_round();
      expected_passes += ENGINES;
    end
    if ($test$plusargs("control_reset_round")) begin
      control_kept_round();
      control_march_round();
      expected_passes += 2 * ENGINES + 2;
    end
    observing = 1'b0;

    if (failures == 0 && passes != expected_passes) begin
      $display("FAIL  md_count  %0d items passed, %0d expected", passes, expected_passes);
      failures++;
    end
    $display("summary  march_diagnosis  %0d pass, %0d FAIL", passes, failures);
    if (failures > 0)
      $error("march diagnosis failed for %0d items", failures);
    $finish;
  end

endmodule
