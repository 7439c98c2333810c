
module mma_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mma_model_pkg::*;
  import mma_bench_pkg::*;

  localparam int SCAN_CHAINS = 21;

  real   period_ns = 1.0;
  string test_name = "random";
  int    seed = 1;
  int    max_cycles = 20000;

  // clocks
  logic        clk = 1'b0;
  logic        clk_ctl = 1'b0;
  logic [31:0] cycle = '0;

  // resets of the cluster and of its neighbours, asserted at the first falling edge
  logic rst_n = 1'b1;
  logic rst_ctl_n = 1'b1;
  logic router_rst_n = 1'b0;
  logic receiver_rst_n = 1'b0;

  // source and output links
  logic         src_valid [PORTS];
  logic [63:0]  src_data [PORTS];
  logic [2:0]   src_expert [PORTS];
  logic [7:0]   src_tag [PORTS];
  logic         src_last [PORTS];
  logic         src_credit [PORTS];
  logic         out_valid [PORTS];
  logic [127:0] out_data [PORTS];
  logic [7:0]   out_tag [PORTS];
  logic         out_last [PORTS];
  logic         out_credit [PORTS];

  // link settings and counters
  // every bench variable starts defined, since gate-level runs randomize the rest
  int          router_percent [PORTS] = '{default: 100};
  bit          router_junk [PORTS] = '{default: 1'b0};
  int          router_lag [PORTS] = '{default: 0};
  int          router_credits [PORTS];
  int          router_queued [PORTS];
  int unsigned router_sent [PORTS];
  int          receiver_buffer [PORTS] = '{default: 16};
  int          receiver_percent [PORTS] = '{default: 100};
  bit          receiver_stopped [PORTS] = '{default: 1'b0};
  int          receiver_pending [PORTS];
  int unsigned receiver_count [PORTS];
  int unsigned receiver_credits [PORTS];

  // control port
  logic        ctl_awvalid;
  logic        ctl_awready;
  logic [19:0] ctl_awaddr;
  logic        ctl_wvalid;
  logic        ctl_wready;
  logic [31:0] ctl_wdata;
  logic [3:0]  ctl_wstrb;
  logic        ctl_bvalid;
  logic        ctl_bready;
  logic [1:0]  ctl_bresp;
  logic        ctl_arvalid;
  logic        ctl_arready;
  logic [19:0] ctl_araddr;
  logic        ctl_rvalid;
  logic        ctl_rready;
  logic [31:0] ctl_rdata;
  logic [1:0]  ctl_rresp;

  logic [SCAN_CHAINS-1:0] scan_out;

  cluster_model model;
  logic [63:0]  random_state = 64'h5;
  logic [7:0]   next_tag [PORTS] = '{default: 8'h00};

  // edges seen since each reset changed
  int core_low_edges = 0;
  int core_high_edges = -1;
  bit core_acted = 1'b0;
  int core_release_cycle = 0;
  int ctl_low_edges = 0;
  int ctl_high_edges = -1;
  bit ctl_acted = 1'b0;

  logic traffic_judge;
  logic control_judge;

  // set over the edges that the stream figures count
  bit window_open = 1'b0;

  assign traffic_judge = core_acted && core_low_edges == 0 && rst_n;
  assign control_judge = ctl_acted && ctl_low_edges == 0 && rst_ctl_n;

  mma_cluster dut (
    .clk         (clk),
    .clk_ctl     (clk_ctl),
    .rst_n       (rst_n),
    .rst_ctl_n   (rst_ctl_n),
    .src0_valid  (src_valid[0]),
    .src0_data   (src_data[0]),
    .src0_expert (src_expert[0]),
    .src0_tag    (src_tag[0]),
    .src0_last   (src_last[0]),
    .src0_credit (src_credit[0]),
    .src1_valid  (src_valid[1]),
    .src1_data   (src_data[1]),
    .src1_expert (src_expert[1]),
    .src1_tag    (src_tag[1]),
    .src1_last   (src_last[1]),
    .src1_credit (src_credit[1]),
    .src2_valid  (src_valid[2]),
    .src2_data   (src_data[2]),
    .src2_expert (src_expert[2]),
    .src2_tag    (src_tag[2]),
    .src2_last   (src_last[2]),
    .src2_credit (src_credit[2]),
    .src3_valid  (src_valid[3]),
    .src3_data   (src_data[3]),
    .src3_expert (src_expert[3]),
    .src3_tag    (src_tag[3]),
    .src3_last   (src_last[3]),
    .src3_credit (src_credit[3]),
    .out0_valid  (out_valid[0]),
    .out0_data   (out_data[0]),
    .out0_tag    (out_tag[0]),
    .out0_last   (out_last[0]),
    .out0_credit (out_credit[0]),
    .out1_valid  (out_valid[1]),
    .out1_data   (out_data[1]),
    .out1_tag    (out_tag[1]),
    .out1_last   (out_last[1]),
    .out1_credit (out_credit[1]),
    .out2_valid  (out_valid[2]),
    .out2_data   (out_data[2]),
    .out2_tag    (out_tag[2]),
    .out2_last   (out_last[2]),
    .out2_credit (out_credit[2]),
    .out3_valid  (out_valid[3]),
    .out3_data   (out_data[3]),
    .out3_tag    (out_tag[3]),
    .out3_last   (out_last[3]),
    .out3_credit (out_credit[3]),
    .ctl_awvalid (ctl_awvalid),
    .ctl_awready (ctl_awready),
    .ctl_awaddr  (ctl_awaddr),
    .ctl_wvalid  (ctl_wvalid),
    .ctl_wready  (ctl_wready),
    .ctl_wdata   (ctl_wdata),
    .ctl_wstrb   (ctl_wstrb),
    .ctl_bvalid  (ctl_bvalid),
    .ctl_bready  (ctl_bready),
    .ctl_bresp   (ctl_bresp),
    .ctl_arvalid (ctl_arvalid),
    .ctl_arready (ctl_arready),
    .ctl_araddr  (ctl_araddr),
    .ctl_rvalid  (ctl_rvalid),
    .ctl_rready  (ctl_rready),
    .ctl_rdata   (ctl_rdata),
    .ctl_rresp   (ctl_rresp),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  for (genvar p = 0; p < PORTS; p++) begin : link

    mma_router #(
      .PORT(p)
    ) u_router (
      .clk       (clk),
      .rst_n     (router_rst_n),
      .cycle     (cycle),
      .valid     (src_valid[p]),
      .data      (src_data[p]),
      .expert    (src_expert[p]),
      .tag       (src_tag[p]),
      .last      (src_last[p]),
      .credit    (src_credit[p]),
      .percent   (router_percent[p]),
      .junk      (router_junk[p]),
      .lag_limit (router_lag[p]),
      .credits   (router_credits[p]),
      .queued    (router_queued[p]),
      .beats_sent(router_sent[p])
    );

    mma_receiver #(
      .PORT(p)
    ) u_receiver (
      .clk           (clk),
      .rst_n         (receiver_rst_n),
      .judge         (traffic_judge),
      .cycle         (cycle),
      .valid         (out_valid[p]),
      .data          (out_data[p]),
      .tag           (out_tag[p]),
      .last          (out_last[p]),
      .credit        (out_credit[p]),
      .buffer        (receiver_buffer[p]),
      .percent       (receiver_percent[p]),
      .stopped       (receiver_stopped[p]),
      .pending       (receiver_pending[p]),
      .beats_received(receiver_count[p]),
      .credits_given (receiver_credits[p])
    );

  end

  mma_axi_master u_axi (
    .clk    (clk_ctl),
    .rst_n  (rst_ctl_n),
    .judge  (control_judge),
    .cycle  (cycle),
    .awvalid(ctl_awvalid),
    .awready(ctl_awready),
    .awaddr (ctl_awaddr),
    .wvalid (ctl_wvalid),
    .wready (ctl_wready),
    .wdata  (ctl_wdata),
    .wstrb  (ctl_wstrb),
    .bvalid (ctl_bvalid),
    .bready (ctl_bready),
    .bresp  (ctl_bresp),
    .arvalid(ctl_arvalid),
    .arready(ctl_arready),
    .araddr (ctl_araddr),
    .rvalid (ctl_rvalid),
    .rready (ctl_rready),
    .rdata  (ctl_rdata),
    .rresp  (ctl_rresp)
  );

  // clk_ctl rises with every other rising edge of clk
  initial begin : clocks
    bit phase;
    void'($value$plusargs("period_ns=%f", period_ns));
    phase = 0;
    forever begin
      clk_ctl = !phase;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      phase = !phase;
    end
  end

  // Every bench process samples at the rising edge and drives through
  // non-blocking assignments, so the counts below are those of the previous
  // edge wherever they are read.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= -1;
      if (core_low_edges >= 2)
        core_acted <= 1;
    end
    else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
      if (core_high_edges < 0)
        core_release_cycle <= int'(cycle);
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      $finish;
    end
  end

  always @(posedge clk_ctl) begin
    if (!rst_ctl_n) begin
      ctl_low_edges <= ctl_low_edges + 1;
      ctl_high_edges <= -1;
      if (ctl_low_edges >= 2)
        ctl_acted <= 1;
    end
    else begin
      ctl_low_edges <= 0;
      ctl_high_edges <= ctl_high_edges + 1;
    end
  end

  // core outputs set by the previous edge, judged once the reset has acted
  always @(posedge clk) begin
    bit idle;
    idle = core_acted && (core_low_edges >= 3 || (core_low_edges == 0 && core_high_edges <= 3));
    for (int p = 0; p < PORTS; p++) begin
      if (core_acted && $isunknown({src_credit[p], out_valid[p]}))
        fail($sformatf("cycle %0d port %0d: credit %b or output valid %b unknown", cycle, p, src_credit[p], out_valid[p]));
      if (idle && (src_credit[p] !== 1'b0 || out_valid[p] !== 1'b0))
        fail($sformatf("cycle %0d port %0d: credit %b or output valid %b during core reset", cycle, p, src_credit[p], out_valid[p]));
      if (core_acted && core_low_edges == 0 && core_high_edges >= 4 && core_high_edges <= 15 && src_credit[p] !== 1'b0)
        fail($sformatf("cycle %0d source %0d: credit %0d cycles after reset, before the first one is due", cycle, p, core_high_edges));
      if (core_acted && core_low_edges == 0 && core_high_edges >= 16 && core_high_edges <= 23 && src_credit[p] !== 1'b1)
        fail($sformatf("cycle %0d source %0d: initial credit missing %0d cycles after reset", cycle, p, core_high_edges));
      if (core_acted && core_low_edges == 0 && rst_n && !router_rst_n && src_credit[p] === 1'b1)
        fail($sformatf("cycle %0d source %0d: credit returned to a router in reset", cycle, p));
    end
  end

  // control outputs during either reset
  always @(posedge clk_ctl) begin
    bit idle;
    bit hold;
    idle = ctl_acted && (ctl_low_edges >= 3 || (ctl_low_edges == 0 && ctl_high_edges <= 3));
    hold = core_acted && (core_low_edges >= 8 || (core_low_edges == 0 && core_high_edges <= 2));
    if (idle && {ctl_awready, ctl_wready, ctl_arready, ctl_bvalid, ctl_rvalid} !== 5'b0)
      fail($sformatf("cycle %0d control: ready or response %b during control reset", cycle,
                     {ctl_awready, ctl_wready, ctl_arready, ctl_bvalid, ctl_rvalid}));
    if (hold && {ctl_awready, ctl_wready, ctl_arready} !== 3'b0)
      fail($sformatf("cycle %0d control: ready %b while the core domain is in reset", cycle,
                     {ctl_awready, ctl_wready, ctl_arready}));
  end

  function automatic int pick(int unsigned limit);
    return int'(random_below(random_state, limit));
  endfunction

  function automatic logic [63:0] random64();
    return next_random(random_state);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail($sformatf("%s cycle %0d: %s", test_name, cycle, message));
  endfunction

  function automatic void note(string step);
    $display("%s cycle %0d: %s", test_name, cycle, step);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // links
  task automatic router_push(int port, source_beat_t beat, bit without_credit);
    case (port)
      0: link[0].u_router.push(beat, without_credit);
      1: link[1].u_router.push(beat, without_credit);
      2: link[2].u_router.push(beat, without_credit);
      default: link[3].u_router.push(beat, without_credit);
    endcase
  endtask

  task automatic receiver_expect(int port, result_beat_t beat, string source);
    case (port)
      0: link[0].u_receiver.expect_beat(beat, source);
      1: link[1].u_receiver.expect_beat(beat, source);
      2: link[2].u_receiver.expect_beat(beat, source);
      default: link[3].u_receiver.expect_beat(beat, source);
    endcase
  endtask

  task automatic receiver_drop(int port, int count);
    case (port)
      0: link[0].u_receiver.drop_last(count);
      1: link[1].u_receiver.drop_last(count);
      2: link[2].u_receiver.drop_last(count);
      default: link[3].u_receiver.drop_last(count);
    endcase
  endtask

  // tokens in flight are lost with a core reset
  task automatic flush_links();
    link[0].u_router.flush();
    link[1].u_router.flush();
    link[2].u_router.flush();
    link[3].u_router.flush();
    link[0].u_receiver.flush();
    link[1].u_receiver.flush();
    link[2].u_receiver.flush();
    link[3].u_receiver.flush();
  endtask

  // control port
  task automatic axi_write(logic [19:0] address, logic [31:0] value, logic [3:0] strobe, int order,
                           output logic [1:0] resp);
    bit dropped;
    if (order < 0)
      order = pick(3);
    u_axi.write(address, value, strobe, order, 1 + pick(3), resp, dropped);
    check(!dropped, $sformatf("write of %h dropped", address));
  endtask

  task automatic axi_read(logic [19:0] address, output logic [31:0] value, output logic [1:0] resp);
    bit dropped;
    u_axi.read(address, value, resp, dropped);
    check(!dropped, $sformatf("read of %h dropped", address));
  endtask

  task automatic reg_write(logic [19:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF, int order = -1);
    logic [31:0] unused;
    bit          known;
    logic [1:0]  want;
    logic [1:0]  got;
    want = model.access(1, address, value, strobe, unused, known);
    axi_write(address, value, strobe, order, got);
    check(got === want, $sformatf("write %h = %h strobe %b: response %b, expected %b", address, value, strobe, got, want));
  endtask

  task automatic reg_read(logic [19:0] address);
    logic [31:0] expected;
    logic [31:0] value;
    bit          known;
    logic [1:0]  want;
    logic [1:0]  got;
    want = model.access(0, address, '0, 4'hF, expected, known);
    axi_read(address, value, got);
    check(got === want, $sformatf("read %h: response %b, expected %b", address, got, want));
    if (got === want && known)
      check(value === expected, $sformatf("read %h: data %h, expected %h", address, value, expected));
  endtask

  task automatic expect_read(logic [19:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    logic [1:0]  resp;
    axi_read(address, value, resp);
    check(resp === OKAY && (value & mask) === expected,
          $sformatf("read %h: response %b data %h, expected OKAY with %h under mask %h", address, resp, value, expected, mask));
  endtask

  // a march of the bench's memories leaves every failure bit clear
  task automatic expect_march_passed(logic [19:0] address, string name);
    logic [31:0] value;
    logic [31:0] failures;
    logic [1:0]  resp;
    failures = address == RBIST_ADDRESS ? RBIST_FAILURES : STATUS_FAILURES;
    axi_read(address, value, resp);
    check(resp === OKAY && (value & failures) === '0,
          $sformatf("%s: %h reads %h with response %b after a clean march, failure bits %h set", name, address, value, resp,
                    value & failures));
  endtask

  // read until the masked value appears
  task automatic poll(logic [19:0] address, logic [31:0] mask, logic [31:0] expected, int limit, output int waited);
    logic [31:0] value;
    logic [1:0]  resp;
    int          start;
    start = int'(cycle);
    forever begin
      axi_read(address, value, resp);
      check(resp === OKAY, $sformatf("poll of %h: response %b", address, resp));
      if ((value & mask) === expected)
        break;
      if (int'(cycle) - start > limit) begin
        fail($sformatf("%s cycle %0d: %h still reads %h after %0d cycles, waiting for %h under mask %h",
                       test_name, cycle, address, value, limit, expected, mask));
        break;
      end
    end
    waited = int'(cycle) - start;
  endtask

  // tiles
  task automatic configure(int tile, int slices, int groups, int batch);
    if (slices * model.groups[tile] > MAX_BLOCKS) begin
      reg_write(tile_address(tile, GROUPS_OFFSET), 32'(groups));
      reg_write(tile_address(tile, SLICES_OFFSET), 32'(slices));
    end
    else begin
      reg_write(tile_address(tile, SLICES_OFFSET), 32'(slices));
      reg_write(tile_address(tile, GROUPS_OFFSET), 32'(groups));
    end
    reg_write(tile_address(tile, BATCH_OFFSET), 32'(batch));
  endtask

  // the word at 0xC goes last, the other three in a rotated order
  task automatic write_line(int tile, int line, logic [127:0] value);
    int first;
    int word;
    first = pick(3);
    for (int i = 0; i < 3; i++) begin
      word = (first + i) % 3;
      reg_write(tile_address(tile, 16'(16 * line + 4 * word)), value[32 * word +: 32]);
    end
    reg_write(tile_address(tile, 16'(16 * line + 12)), value[127:96]);
  endtask

  task automatic load_weights(int tile, int blocks);
    for (int line = 0; line < 2 * blocks; line++)
      write_line(tile, line, {random64(), random64()});
  endtask

  task automatic set_enable(int tile, bit on);
    reg_write(tile_address(tile, CTRL_OFFSET), 32'(on));
    if (on)
      model.busy[tile] = 1;
  endtask

  task automatic quiesce(int tile);
    int waited;
    reg_write(tile_address(tile, CTRL_OFFSET), 32'd0);
    poll(tile_address(tile, STATUS_OFFSET), 32'h1, 32'h1, 20000, waited);
    model.busy[tile] = 0;
  endtask

  task automatic quiesce_all();
    for (int t = 0; t < TILES; t++)
      if (model.enable[t] || model.busy[t])
        quiesce(t);
  endtask

  // small random shapes, so that loading stays short
  task automatic setup_random_tiles(logic [7:0] tiles, int max_blocks);
    int slices;
    int groups;
    for (int t = 0; t < TILES; t++) begin
      if (!tiles[t])
        continue;
      slices = 1 + pick(4);
      groups = 1 + pick(4);
      while (slices * groups > max_blocks) begin
        slices = 1 + pick(4);
        groups = 1 + pick(4);
      end
      configure(t, slices, groups, 1 + pick(8));
      load_weights(t, slices * groups);
      set_enable(t, 1);
    end
  endtask

  // tokens
  function automatic void make_token(int port, int tile, ref source_beat_t beats[$]);
    source_beat_t beat;
    logic [63:0]  noise;
    beats.delete();
    for (int s = 0; s < model.slices[tile]; s++) begin
      noise = random64();
      beat.data = random64();
      beat.expert = 3'(tile);
      beat.tag = s == 0 ? next_tag[port] : noise[7:0];
      beat.last = s == model.slices[tile] - 1;
      beats.push_back(beat);
    end
    next_tag[port]++;
  endfunction

  // results are due from the model as it stands now, beats from first to count - 1 go out
  task automatic send_beats(int port, ref source_beat_t beats[$], input int first, input int count, input bit expect_results);
    result_beat_t results[$];
    if (expect_results) begin
      if (!model.results(beats, results))
        fail($sformatf("%s: token for tile %0d does not fit the model's configuration", test_name, beats[0].expert));
      foreach (results[i])
        receiver_expect(port, results[i], $sformatf("tile %0d S %0d G %0d B %0d group %0d", beats[0].expert,
                        model.slices[beats[0].expert], model.groups[beats[0].expert], model.batch[beats[0].expert], i));
    end
    for (int i = first; i < first + count; i++)
      router_push(port, beats[i], 0);
  endtask

  // beats from first on, framed as the port frames them when they are granted
  task automatic expect_framed(int port, ref source_beat_t stream[$], input int first);
    source_beat_t token[$];
    result_beat_t results[$];
    logic [1:0]   faults;
    int           tile;
    int           next;
    next = first;
    while (next < stream.size()) begin
      faults = model.frame(stream, next, token);
      tile = int'(token[0].expert);
      if (faults[TOKEN_LENGTH_FAULT])
        model.error[LENGTH_ERROR_BIT + port] = 1'b1;
      if (faults[TOKEN_EXPERT_FAULT])
        model.error[EXPERT_ERROR_BIT + port] = 1'b1;
      if (!model.results(token, results))
        fail($sformatf("%s: framed token for tile %0d does not fit the model's configuration", test_name, tile));
      foreach (results[i])
        receiver_expect(port, results[i], $sformatf("tile %0d S %0d G %0d framed at grant, group %0d", tile,
                        model.slices[tile], model.groups[tile], i));
      next += token.size();
    end
  endtask

  task automatic send(int port, ref source_beat_t beats[$]);
    send_beats(port, beats, 0, beats.size(), 1);
  endtask

  task automatic send_token(int port, int tile);
    source_beat_t beats[$];
    make_token(port, tile, beats);
    send(port, beats);
  endtask

  task automatic push_traffic(int tokens, logic [7:0] tiles);
    int tile;
    for (int i = 0; i < tokens; i++)
      for (int p = 0; p < PORTS; p++) begin
        tile = pick(TILES);
        while (!tiles[tile])
          tile = pick(TILES);
        send_token(p, tile);
      end
  endtask

  function automatic bit links_drained();
    for (int p = 0; p < PORTS; p++)
      if (router_queued[p] != 0 || receiver_pending[p] != 0)
        return 0;
    return 1;
  endfunction

  // the counts reach the ports only after the queues change, hence the first edge
  task automatic wait_drained(int limit);
    int waited;
    waited = 1;
    @(posedge clk);
    while (!links_drained()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < PORTS; p++)
          $display("port %0d: %0d beats to send, %0d result beats due, %0d credits held",
                   p, router_queued[p], receiver_pending[p], router_credits[p]);
        fail($sformatf("%s cycle %0d: traffic not drained after %0d cycles", test_name, cycle, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_sent(int port, int limit);
    int waited;
    waited = 1;
    @(posedge clk);
    while (router_queued[port] != 0 || router_credits[port] != SOURCE_CREDITS) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s cycle %0d: source %0d holds %0d beats and %0d credits after %0d cycles",
                       test_name, cycle, port, router_queued[port], router_credits[port], limit));
        $finish;
      end
    end
  endtask

  // every credit home, and the error register as the model has it
  task automatic check_links_home();
    cycles(40);
    for (int p = 0; p < PORTS; p++)
      check(router_credits[p] == SOURCE_CREDITS,
            $sformatf("source %0d holds %0d credits when idle, expected %0d", p, router_credits[p], SOURCE_CREDITS));
    reg_read(ERROR_ADDRESS);
  endtask

  task automatic check_reset_values(int tile);
    reg_read(tile_address(tile, CTRL_OFFSET));
    expect_read(tile_address(tile, STATUS_OFFSET), 32'hFFFFFFFF, 32'd1 << IDLE_BIT);
    reg_read(tile_address(tile, SLICES_OFFSET));
    reg_read(tile_address(tile, GROUPS_OFFSET));
    reg_read(tile_address(tile, BATCH_OFFSET));
    reg_read(tile_address(tile, BIST_OFFSET));
  endtask

  task automatic check_registers(int tile);
    reg_read(tile_address(tile, CTRL_OFFSET));
    reg_read(tile_address(tile, SLICES_OFFSET));
    reg_read(tile_address(tile, GROUPS_OFFSET));
    reg_read(tile_address(tile, BATCH_OFFSET));
  endtask

  task automatic start();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed, 0);
    model = new();
    u_axi.set_seed(seed);
    link[0].u_router.set_seed(seed);
    link[1].u_router.set_seed(seed);
    link[2].u_router.set_seed(seed);
    link[3].u_router.set_seed(seed);
    link[0].u_receiver.set_seed(seed);
    link[1].u_receiver.set_seed(seed);
    link[2].u_receiver.set_seed(seed);
    link[3].u_receiver.set_seed(seed);
    for (int p = 0; p < PORTS; p++) begin
      next_tag[p] = 8'(p * 64);
      router_percent[p] = 100;
      receiver_percent[p] = 100;
      receiver_buffer[p] = 16;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // buffers are taken when the receivers leave reset
    if (test_name == "backpressure") begin
      receiver_buffer[0] = 1;
      receiver_buffer[1] = 2;
      receiver_buffer[2] = 8;
      receiver_buffer[3] = OUTPUT_CREDITS;
    end
    if (test_name == "random")
      for (int p = 0; p < PORTS; p++)
        receiver_buffer[p] = 1 + pick(OUTPUT_CREDITS);

    @(negedge clk);
    rst_n = 1'b0;
    rst_ctl_n = 1'b0;
    cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    rst_ctl_n = 1'b1;
    router_rst_n = 1'b1;
    receiver_rst_n = 1'b1;
  endtask

  task automatic finish_test();
    wait_drained(20000);
    check_links_home();
    $display("FIGURE cycles %0d", cycle);
    if (failures != 0) begin
      $display("BENCH FAIL: %0d mismatches", failures);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // random shapes, random traffic with contention, register accesses in between
  task automatic test_random();
    int tile;
    max_cycles = 60000;
    for (int phase = 0; phase < 2; phase++) begin
      setup_random_tiles(8'hFF, 8);
      for (int p = 0; p < PORTS; p++) begin
        router_percent[p] = 40 + pick(61);
        receiver_percent[p] = 30 + pick(71);
      end
      push_traffic(30, 8'hFF);
      for (int i = 0; i < 24; i++) begin
        tile = pick(TILES);
        case (pick(6))
          0: reg_read(tile_address(tile, CTRL_OFFSET));
          1: reg_read(tile_address(tile, SLICES_OFFSET));
          2: reg_read(tile_address(tile, GROUPS_OFFSET));
          3: reg_read(tile_address(tile, BATCH_OFFSET));
          4: reg_write(tile_address(tile, SLICES_OFFSET), 32'(1 + pick(4)));
          default: reg_read(ERROR_ADDRESS);
        endcase
      end
      wait_drained(20000);
      quiesce_all();
    end
  endtask

  // every tile at a block period of one cycle, two tiles per source port
  task automatic test_stream(bit virus);
    localparam int TOKENS = 640;
    localparam int WINDOW = 800;
    logic [63:0]  activation [PORTS];
    logic [255:0] pattern;
    logic [255:0] block [TILES][4];
    source_beat_t beats[$];
    int unsigned  sent_start [PORTS];
    int unsigned  received_start [PORTS];
    real          start_ns;
    real          end_ns;
    real          source_beats;
    real          result_beats;
    real          tile_beats;
    real          tokens;
    real          toggled;
    real          operand_bits;
    logic [63:0]  beat_now;
    logic [63:0]  beat_before;
    logic [255:0] block_now;
    logic [255:0] block_before;
    max_cycles = 30000;

    for (int t = 0; t < TILES; t++) begin
      configure(t, 2, 2, 1);
      if (virus) begin
        // blocks 0 to 3 alternate with their complement
        pattern = {random64(), random64(), random64(), random64()};
        for (int b = 0; b < 4; b++) begin
          block[t][b] = b % 2 == 1 ? ~pattern : pattern;
          write_line(t, 2 * b, block[t][b][127:0]);
          write_line(t, 2 * b + 1, block[t][b][255:128]);
        end
      end
      else begin
        load_weights(t, 4);
      end
      set_enable(t, 1);
    end

    // consecutive beats complementary in the virus
    for (int p = 0; p < PORTS; p++)
      activation[p] = random64();
    for (int i = 0; i < TOKENS; i++)
      for (int p = 0; p < PORTS; p++) begin
        make_token(p, 2 * p + i % 2, beats);
        if (virus) begin
          beats[0].data = activation[p];
          beats[1].data = ~activation[p];
        end
        send(p, beats);
      end

    // steady window after the pipeline has filled
    note("streaming");
    while (receiver_count[0] == 0)
      @(posedge clk);
    cycles(200);
    start_ns = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      sent_start[p] = router_sent[p];
      received_start[p] = receiver_count[p];
    end
    window_open <= 1'b1;
    cycles(WINDOW);
    window_open <= 1'b0;
    end_ns = $realtime;
    source_beats = 0;
    result_beats = 0;
    for (int p = 0; p < PORTS; p++) begin
      check(router_queued[p] > 0, $sformatf("source %0d ran out of beats inside the window", p));
      source_beats += real'(router_sent[p] - sent_start[p]);
      result_beats += real'(receiver_count[p] - received_start[p]);
    end
    $display("FIGURE macs_per_cycle %0.2f", source_beats * ROWS * COLUMNS * 2 / WINDOW);
    $display("FIGURE src_beats_per_cycle %0.3f", source_beats / (PORTS * WINDOW));
    $display("FIGURE out_beats_per_cycle %0.3f", result_beats / (PORTS * WINDOW));

    // access rates from port traffic, S = 2, G = 2, B = 1
    if (virus) begin
      tile_beats = source_beats / (TILES * WINDOW);
      tokens = tile_beats / 2;
      $display("FIGURE virus_start_ns %0.1f", start_ns);
      $display("FIGURE virus_end_ns %0.1f", end_ns);
      $display("FIGURE weight_reads_per_tile_cycle %0.3f", tokens * 2 * 2);
      $display("FIGURE queue_writes_per_tile_cycle %0.3f", tile_beats);
      $display("FIGURE queue_reads_per_tile_cycle %0.3f", tile_beats * 2);
      $display("FIGURE accumulator_writes_per_tile_cycle %0.3f", tokens * 2 * (2 - 1));
      $display("FIGURE accumulator_reads_per_tile_cycle %0.3f", 0.0);
      $display("FIGURE reorder_writes_per_port_cycle %0.3f", result_beats / (PORTS * WINDOW));
      $display("FIGURE reorder_reads_per_port_cycle %0.3f", result_beats / (PORTS * WINDOW));

      // Multiplier inputs, 16 bits in each of the 32 PEs, follow the beats in
      // the sequencer's order. Two tokens of tile t are read group by group and
      // slice by slice, so beat k is slice k % 2 and loads block k % 4. A cycle
      // without a beat holds both inputs, so the share scales with the queue reads.
      toggled = 0;
      operand_bits = 0;
      for (int t = 0; t < TILES; t++) begin
        for (int k = 0; k < 8; k++) begin
          beat_now = k % 2 == 1 ? ~activation[t / 2] : activation[t / 2];
          block_now = block[t][k % 4];
          if (k > 0) begin
            toggled += real'(COLUMNS * $countones(beat_now ^ beat_before) + $countones(block_now ^ block_before));
            operand_bits += real'(ROWS * COLUMNS * 16);
          end
          beat_before = beat_now;
          block_before = block_now;
        end
      end
      $display("FIGURE multiplier_toggle_share %0.3f", toggled / operand_bits * tile_beats * 2);
    end
  endtask

  // slow receivers, one that stops with 31 credits used
  task automatic test_backpressure();
    int waited;
    max_cycles = 40000;
    for (int t = 0; t < TILES; t++) begin
      if (t % 2 == 0) begin
        configure(t, 2, 4, 2);
        load_weights(t, 8);
      end
      else begin
        configure(t, 1, 2, 3);
        load_weights(t, 2);
      end
      set_enable(t, 1);
    end
    receiver_percent[0] = 25;
    receiver_percent[1] = 50;
    receiver_stopped[3] = 1;
    check(receiver_credits[3] == OUTPUT_CREDITS, $sformatf("receiver 3 gave %0d initial credits", receiver_credits[3]));
    push_traffic(24, 8'hFF);

    waited = 0;
    while (receiver_count[3] < OUTPUT_CREDITS && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    cycles(600);
    check(receiver_count[3] == OUTPUT_CREDITS,
          $sformatf("output 3 sent %0d beats on %0d credits", receiver_count[3], OUTPUT_CREDITS));
    receiver_stopped[2] = 1;
    cycles(300);
    receiver_stopped[3] = 0;
    cycles(300);
    receiver_stopped[2] = 0;
    wait_drained(20000);
  endtask

  task automatic access_latency(bit write, logic [19:0] address, logic [31:0] value, output int latency);
    int unsigned accepted;
    int          start;
    accepted = write ? u_axi.writes_accepted : u_axi.reads_accepted;
    start = 0;
    fork
      if (write)
        reg_write(address, value);
      else
        reg_read(address);
      begin
        if (write)
          wait (u_axi.writes_accepted != accepted);
        else
          wait (u_axi.reads_accepted != accepted);
        start = int'(cycle);
      end
    join
    latency = int'(cycle) - start;
    $display("%s: %s of %h answered %0d cycles after it was taken", test_name, write ? "write" : "read", address, latency);
  endtask

  // release in the order given by the skews, in cycles against the cluster
  task automatic release_core(int router_skew, int receiver_skew);
    for (int i = 0; i <= 16; i++) begin
      @(negedge clk);
      if (i == 8)
        rst_n = 1'b1;
      if (i == 8 + router_skew)
        router_rst_n = 1'b1;
      if (i == 8 + receiver_skew)
        receiver_rst_n = 1'b1;
    end
  endtask

  // rst_n alone in mid-traffic, with an access outstanding
  task automatic test_core_reset();
    int          latency;
    int          saved [TILES][3];
    int unsigned accepted;
    int unsigned received;
    int          enabled;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          dropped;
    max_cycles = 50000;

    for (int order = 0; order < 2; order++) begin
      setup_random_tiles(8'hFF, 4);
      for (int t = 0; t < TILES; t++) begin
        saved[t][0] = model.slices[t];
        saved[t][1] = model.groups[t];
        saved[t][2] = model.batch[t];
      end
      push_traffic(150, 8'hFF);
      cycles(300);
      access_latency(0, tile_address(7, SLICES_OFFSET), 0, latency);

      // reset halfway through the access, so that it is inside the core domain
      note($sformatf("core reset %0d with an access outstanding", order));
      accepted = order == 0 ? u_axi.reads_accepted : u_axi.writes_accepted;
      fork
        begin
          if (order == 0) begin
            u_axi.read(tile_address(7, GROUPS_OFFSET), value, resp, dropped);
            check(!dropped && resp === SLVERR && value === '0,
                  $sformatf("read cut by the core reset: response %b data %h, expected SLVERR with zero", resp, value));
          end
          else begin
            u_axi.write(tile_address(0, CTRL_OFFSET), 32'd1, 4'hF, 0, 1, resp, dropped);
            check(!dropped && resp === SLVERR,
                  $sformatf("write cut by the core reset: response %b, expected SLVERR", resp));
          end
        end
        begin
          if (order == 0)
            wait (u_axi.reads_accepted != accepted);
          else
            wait (u_axi.writes_accepted != accepted);
          cycles(latency / 2 > 1 ? latency / 2 : 1);
          @(negedge clk);
          rst_n = 1'b0;
          router_rst_n = 1'b0;
          receiver_rst_n = 1'b0;
          flush_links();
          model.reset_core();
        end
      join
      receiver_buffer[0] = 1;

      // port 1 sends on its first credit, to tile 6 at its reset shape
      if (order == 1)
        for (int i = 0; i < 64; i++)
          send_token(1, 6);

      // beats while in reset are ignored, an access waits for the ready signals
      cycles(4);
      for (int p = 0; p < PORTS; p++)
        router_junk[p] = 1;
      cycles(4);
      fork
        if (order == 0) begin
          reg_read(tile_address(0, SLICES_OFFSET));
        end
        else begin
          reg_write(tile_address(6, CTRL_OFFSET), 32'd1, 4'hF, 0);
          model.busy[6] = 1;
          enabled = int'(cycle);
        end
        begin
          cycles(12);
          for (int p = 0; p < PORTS; p++)
            router_junk[p] = 0;
          cycles(2);
          if (order == 0)
            release_core(8, -8);
          else
            release_core(-8, 8);
        end
      join

      // output 0 may send one beat on its single new credit
      note("core reset released");
      while (receiver_credits[0] == 0)
        @(posedge clk);
      receiver_stopped[0] = 1;
      receiver_buffer[0] = 16;
      received = receiver_count[0];

      // Pops of port 1 meet the initial credits when the tile is enabled by E0+20,
      // where the first beat is granted. From 20 cycles after the enable every beat
      // is credited within 12 cycles, and no credit is lost or added.
      if (order == 1) begin
        enabled -= core_release_cycle;
        note($sformatf("tile 6 enabled at E0+%0d", enabled));
        check(enabled <= 20, $sformatf("tile 6 enabled at E0+%0d, after the first beat of port 1 could be granted at E0+20", enabled));
        enabled += core_release_cycle;
        while (int'(cycle) < enabled + 20)
          @(posedge clk);
        router_lag[1] = 12;
        wait_sent(1, 2000);
        router_lag[1] = 0;
        quiesce(6);
      end

      // the staging register was cleared, the weights were kept
      reg_write(tile_address(0, 16'h007C), 32'(random64() >> 32));
      for (int w = 0; w < 4; w++)
        reg_read(tile_address(0, 16'(16'h0070 + 4 * w)));
      check_registers(0);
      check_registers(7);
      reg_read(ERROR_ADDRESS);
      reg_read(RBIST_ADDRESS);
      for (int t = 0; t < TILES; t++) begin
        configure(t, saved[t][0], saved[t][1], saved[t][2]);
        set_enable(t, 1);
      end
      push_traffic(40, 8'hFF);
      cycles(300);
      check(receiver_count[0] - received <= 1,
            $sformatf("output 0 sent %0d beats on one credit after the core reset", receiver_count[0] - received));
      receiver_stopped[0] = 0;
      wait_drained(20000);
      quiesce_all();
    end
  endtask

  // rst_ctl_n alone while an access is halfway through
  task automatic control_reset_during(bit write, logic [19:0] address, logic [31:0] value, int latency);
    logic [31:0] unused;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          known;
    bit          dropped;
    int unsigned accepted;
    if (write)
      void'(model.access(1, address, value, 4'hF, unused, known));
    accepted = write ? u_axi.writes_accepted : u_axi.reads_accepted;
    fork
      begin
        if (write)
          u_axi.write(address, value, 4'hF, 0, 1, resp, dropped);
        else
          u_axi.read(address, data, resp, dropped);
        check(dropped, $sformatf("access to %h answered with %b before the control reset", address, resp));
      end
      begin
        if (write)
          wait (u_axi.writes_accepted != accepted);
        else
          wait (u_axi.reads_accepted != accepted);
        cycles(latency / 2 > 1 ? latency / 2 : 1);
        @(negedge clk);
        rst_ctl_n = 1'b0;
        cycles(12);
        @(negedge clk);
        rst_ctl_n = 1'b1;
      end
    join
  endtask

  task automatic test_control_reset();
    int write_latency;
    int read_latency;
    max_cycles = 40000;
    configure(1, 1, 3, 2);
    load_weights(1, 3);
    set_enable(1, 1);
    configure(2, 2, 1, 7);
    load_weights(2, 2);
    set_enable(2, 1);
    setup_random_tiles(8'b00111001, 4);
    configure(6, 2, 2, 1);
    push_traffic(300, 8'b00111111);
    cycles(200);
    access_latency(1, tile_address(6, BATCH_OFFSET), 32'd3, write_latency);
    access_latency(0, tile_address(1, SLICES_OFFSET), 0, read_latency);

    // a write that has crossed completes, the first access after the reset sees it
    note("control reset during a write");
    control_reset_during(1, tile_address(6, SLICES_OFFSET), 32'd5, write_latency);
    reg_read(tile_address(6, SLICES_OFFSET));

    // the dropped read's data never answers a later read
    note("control reset during a read");
    control_reset_during(0, tile_address(1, GROUPS_OFFSET), 0, read_latency);
    reg_read(tile_address(2, BATCH_OFFSET));

    // nor does a dropped write's response answer a later write
    control_reset_during(1, tile_address(6, BATCH_OFFSET), 32'd9, write_latency);
    reg_write(20'h90000, 32'd0);
    reg_read(tile_address(6, BATCH_OFFSET));

    for (int t = 0; t < TILES; t++)
      check_registers(t);
    reg_read(ERROR_ADDRESS);
    wait_drained(20000);
  endtask

  task automatic test_registers();
    int          waited;
    logic [31:0] word;
    max_cycles = 150000;

    // reset values
    for (int t = 0; t < TILES; t++)
      check_reset_values(t);
    reg_read(ERROR_ADDRESS);
    reg_read(RBIST_ADDRESS);

    // values of every tile, unused bits, every order of address and data
    for (int t = 0; t < TILES; t++) begin
      configure(t, 1 + pick(8), 1 + pick(8), 1 + pick(MAX_BATCH));
      check_registers(t);
    end
    reg_write(tile_address(3, CTRL_OFFSET), 32'hFFFFFFFF);
    reg_read(tile_address(3, CTRL_OFFSET));
    reg_write(tile_address(3, CTRL_OFFSET), 32'hFFFFFFFE);
    reg_read(tile_address(3, CTRL_OFFSET));
    for (int order = 0; order < 3; order++) begin
      reg_write(tile_address(1, SLICES_OFFSET), 32'(2 + order), 4'hF, order);
      reg_read(tile_address(1, SLICES_OFFSET));
    end

    // the two low address bits are ignored
    for (int b = 1; b < 4; b++)
      reg_read(tile_address(1, 16'(SLICES_OFFSET + b)));
    reg_write(tile_address(1, 16'(GROUPS_OFFSET + 3)), 32'd7);
    reg_read(tile_address(1, GROUPS_OFFSET));

    // a read and a write waiting together, in either order
    fork
      reg_write(tile_address(2, GROUPS_OFFSET), 32'd6);
      reg_read(tile_address(3, SLICES_OFFSET));
    join
    reg_read(tile_address(2, GROUPS_OFFSET));

    // responses held while the master is not ready
    u_axi.stall_percent = 60;
    for (int i = 0; i < 12; i++) begin
      reg_write(tile_address(4, BATCH_OFFSET), 32'(1 + pick(MAX_BATCH)));
      reg_read(tile_address(4, BATCH_OFFSET));
    end
    u_axi.stall_percent = 0;

    // ranges of S, G and B
    note("ranges");
    configure(0, 1, 4, 1);
    reg_write(tile_address(0, SLICES_OFFSET), 32'd0);
    reg_write(tile_address(0, SLICES_OFFSET), 32'd65);
    reg_write(tile_address(0, SLICES_OFFSET), 32'd64);
    reg_write(tile_address(0, GROUPS_OFFSET), 32'd5);
    reg_write(tile_address(0, SLICES_OFFSET), 32'd1);
    reg_write(tile_address(0, GROUPS_OFFSET), 32'd0);
    reg_write(tile_address(0, GROUPS_OFFSET), 32'd65);
    reg_write(tile_address(0, GROUPS_OFFSET), 32'd64);
    reg_write(tile_address(0, SLICES_OFFSET), 32'd5);
    reg_write(tile_address(0, SLICES_OFFSET), 32'd4);
    reg_write(tile_address(0, BATCH_OFFSET), 32'd0);
    reg_write(tile_address(0, BATCH_OFFSET), 32'd129);
    reg_write(tile_address(0, BATCH_OFFSET), 32'd128);
    check_registers(0);
    reg_write(tile_address(5, GROUPS_OFFSET), 32'd65);
    check_registers(5);

    // partial strobes are refused and change nothing
    note("strobes");
    for (int s = 0; s < 15; s++) begin
      reg_write(tile_address(0, BATCH_OFFSET), 32'd3, 4'(s));
      reg_write(tile_address(0, CTRL_OFFSET), 32'd1, 4'(s));
    end
    check_registers(0);
    reg_write(tile_address(0, 16'h0090), 32'h11111111);
    reg_write(tile_address(0, 16'h0094), 32'h22222222);
    reg_write(tile_address(0, 16'h0098), 32'h33333333);
    reg_write(tile_address(0, 16'h0094), 32'h55555555, 4'b0011);
    reg_write(tile_address(0, 16'h009C), 32'h44444444);
    for (int w = 0; w < 4; w++)
      reg_read(tile_address(0, 16'(16'h0090 + 4 * w)));

    // no register at these addresses
    note("decode errors");
    reg_read(tile_address(0, 16'h2018));
    reg_write(tile_address(0, 16'h2018), 32'd1);
    reg_read(tile_address(0, 16'h201C));
    reg_read(tile_address(0, 16'h2FFC));
    reg_write(tile_address(0, 16'h3000), 32'd1);
    reg_read(tile_address(0, 16'hFFFC));
    reg_write(tile_address(0, STATUS_OFFSET), 32'd0);
    reg_read(tile_address(7, 16'h2018));
    reg_read(20'h80008);
    reg_write(20'h8000C, 32'd1);
    reg_read(20'h8FFFC);
    reg_read(20'h90000);
    reg_write(20'hA1234, 32'd1);
    reg_read(20'hFFFFC);
    reg_read(tile_address(0, BIST_OFFSET));
    reg_write(tile_address(0, BIST_OFFSET), 32'd0);

    // refused while the tile is not quiet
    note("refused while not quiet");
    reg_write(tile_address(0, CTRL_OFFSET), 32'd1);
    reg_write(tile_address(0, SLICES_OFFSET), 32'd2);
    reg_write(tile_address(0, GROUPS_OFFSET), 32'd2);
    reg_write(tile_address(0, BATCH_OFFSET), 32'd2);
    reg_write(tile_address(0, 16'h0000), 32'd1);
    reg_write(tile_address(0, 16'h000C), 32'd1);
    reg_read(tile_address(0, 16'h0090));
    reg_write(tile_address(0, BIST_OFFSET), 32'd1);
    reg_write(tile_address(0, BIST_OFFSET), 32'd0);
    reg_write(RBIST_ADDRESS, 32'd1);
    reg_write(RBIST_ADDRESS, 32'd0);
    reg_write(tile_address(0, CTRL_OFFSET), 32'd0);
    reg_read(tile_address(0, 16'h0090));
    check_registers(0);

    // a lone 0xC word writes the words staged for the line before
    write_line(0, 20, {random64(), random64()});
    reg_write(tile_address(0, 16'(16 * 21 + 12)), 32'(random64() >> 32));
    for (int w = 0; w < 8; w++)
      reg_read(tile_address(0, 16'(16 * 20 + 4 * w)));

    // the whole 8 KB of tile 0 and two lines of tile 7
    note("whole weight store");
    for (int line = 0; line < WEIGHT_LINES; line++)
      write_line(0, line, {random64(), random64()});
    for (int a = 0; a < WEIGHT_BYTES; a += 4)
      reg_read(tile_address(0, 16'(a)));
    write_line(7, 0, {random64(), random64()});
    write_line(7, WEIGHT_LINES - 1, {random64(), random64()});
    reg_read(tile_address(7, 16'h0000));
    reg_read(tile_address(7, 16'h1FFC));

    // G = 64 over the whole store
    note("G = 64");
    configure(0, 4, 64, 2);
    set_enable(0, 1);
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < PORTS; p++)
        send_token(p, 0);
    wait_drained(20000);
    quiesce(0);
  endtask

  // malformed tokens, then a beat without credit
  task automatic test_errors();
    source_beat_t beats[$];
    source_beat_t waiting[$];
    source_beat_t extra;
    int           waited;
    max_cycles = 30000;
    configure(0, 3, 2, 2);
    load_weights(0, 6);
    set_enable(0, 1);
    configure(1, 2, 1, 1);
    load_weights(1, 2);
    set_enable(1, 1);
    configure(4, 1, 3, 1);
    load_weights(4, 3);
    set_enable(4, 1);
    configure(5, 2, 2, 1);
    load_weights(5, 4);
    push_traffic(8, 8'b00010011);
    wait_drained(10000);
    reg_read(ERROR_ADDRESS);

    // a later beat names another expert
    note("malformed tokens");
    make_token(2, 0, beats);
    beats[1].expert = 3'd5;
    send(2, beats);
    model.error[EXPERT_ERROR_BIT + 2] = 1'b1;

    // last before the S-th beat
    make_token(1, 0, beats);
    beats[0].last = 1'b1;
    send(1, beats);
    model.error[LENGTH_ERROR_BIT + 1] = 1'b1;

    // last missing on the S-th beat
    make_token(3, 1, beats);
    beats[1].last = 1'b0;
    send(3, beats);
    model.error[LENGTH_ERROR_BIT + 3] = 1'b1;

    // a one-beat token without last, then another expert on the third beat
    make_token(0, 4, beats);
    beats[0].last = 1'b0;
    send(0, beats);
    make_token(0, 0, beats);
    beats[2].expert = 3'd7;
    send(0, beats);
    model.error[LENGTH_ERROR_BIT + 0] = 1'b1;
    model.error[EXPERT_ERROR_BIT + 0] = 1'b1;

    push_traffic(8, 8'b00010011);
    wait_drained(10000);
    reg_read(ERROR_ADDRESS);
    reg_write(ERROR_ADDRESS, 32'h040);
    reg_read(ERROR_ADDRESS);
    reg_write(ERROR_ADDRESS, 32'h00A);
    reg_read(ERROR_ADDRESS);
    reg_write(ERROR_ADDRESS, 32'hFFFFFFFF);
    reg_read(ERROR_ADDRESS);

    // tile 5 is stopped, so its first beat holds port 3 until the buffer is full
    note("overflow");
    for (int i = 0; i < SOURCE_CREDITS / 2; i++)
      send_token(3, 5);
    for (int i = 0; i < 8; i++)
      for (int p = 0; p < 3; p++)
        send_token(p, i % 2);
    cycles(100);
    check(router_queued[3] == 0 && router_credits[3] == 0,
          $sformatf("source 3 holds %0d beats and %0d credits, expected none", router_queued[3], router_credits[3]));
    reg_read(tile_address(5, STATUS_OFFSET));
    extra.data = random64();
    extra.expert = 3'd0;
    extra.tag = 8'hEE;
    extra.last = 1'b0;
    router_push(3, extra, 1);
    model.error[OVERFLOW_BIT + 3] = 1'b1;
    cycles(20);
    reg_read(ERROR_ADDRESS);
    set_enable(5, 1);
    wait_drained(10000);
    check_links_home();
    reg_write(ERROR_ADDRESS, 32'hFFF);
    reg_read(ERROR_ADDRESS);

    // SLICES written while two one-beat tokens for the stopped tile 6 wait at port 2
    note("SLICES changed under waiting tokens");
    configure(6, 1, 2, 1);
    load_weights(6, 4);
    waiting.delete();
    for (int i = 0; i < 2; i++) begin
      make_token(2, 6, beats);
      waiting.push_back(beats[0]);
      router_push(2, beats[0], 0);
    end
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < PORTS; p++)
        if (p != 2)
          send_token(p, i % 2 == 0 ? 0 : 4);
    waited = 0;
    while (router_queued[2] != 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    cycles(20);
    @(negedge clk);
    check(router_credits[2] == SOURCE_CREDITS - 2,
          $sformatf("source 2 holds %0d credits, expected %0d with two beats waiting", router_credits[2], SOURCE_CREDITS - 2));
    reg_read(tile_address(6, STATUS_OFFSET));
    reg_write(tile_address(6, SLICES_OFFSET), 32'd2);

    // both beats become one token of the new S, with last set early
    expect_framed(2, waiting, 0);
    set_enable(6, 1);
    wait_drained(10000);
    reg_read(ERROR_ADDRESS);
    reg_write(ERROR_ADDRESS, 32'h1 << (LENGTH_ERROR_BIT + 2));
    reg_read(ERROR_ADDRESS);

    // traffic is clean afterwards
    push_traffic(8, 8'b01110011);
    wait_drained(10000);
  endtask

  // ENABLE cleared while first beats arrive, and a write that needs a quiet tile right after its response
  task automatic clear_then_write(int tile, int port, int kind, int phase);
    localparam int TOKENS = 48;
    source_beat_t beats[$];
    source_beat_t stream[$];
    logic [19:0]  address;
    logic [31:0]  value;
    logic [31:0]  unused;
    logic [1:0]   clear_resp;
    logic [1:0]   write_resp;
    bit           known;
    bit           dropped;
    int unsigned  sent_start;
    int           pushed;
    int           gap;
    int           old_slices;
    int           old_groups;
    int           granted;
    int           settled;
    int           waited;
    string        name;

    quiesce(tile);
    configure(tile, 2, 1, 1);
    load_weights(tile, 4);
    set_enable(tile, 1);
    old_slices = model.slices[tile];
    old_groups = model.groups[tile];
    wait_sent(port, 10000);
    case (kind)
      0: begin
        name = "SLICES";
        address = tile_address(tile, SLICES_OFFSET);
        value = 32'd1;
      end
      1: begin
        name = "GROUPS";
        address = tile_address(tile, GROUPS_OFFSET);
        value = 32'd2;
      end
      default: begin
        name = "weight line 0";
        address = tile_address(tile, 16'h000C);
        value = 32'(random64() >> 32);
      end
    endcase

    // the port carries this tile alone, the others keep the rest busy
    @(posedge clk_ctl);
    cycles(phase);
    sent_start = router_sent[port];
    pushed = int'(cycle);
    for (int i = 0; i < TOKENS; i++) begin
      make_token(port, tile, beats);
      foreach (beats[b])
        stream.push_back(beats[b]);
      send(port, beats);
    end
    for (int i = 0; i < TOKENS / 2; i++)
      for (int p = 0; p < PORTS; p++)
        if (p != port)
          send_token(p, (tile + 1 + (i + p) % (TILES - 1)) % TILES);
    while (router_sent[port] - sent_start < TOKENS)
      @(posedge clk);

    // the model changes only once the response is known
    u_axi.write_pair(tile_address(tile, CTRL_OFFSET), 32'd0, address, value, clear_resp, write_resp, dropped);
    model.enable[tile] = 0;
    gap = int'(u_axi.write_accept_cycle) - int'(u_axi.first_response_cycle);
    note($sformatf("ENABLE cleared %0d cycles after the tokens were pushed, %s written %0d cycles after that response, response %b",
                   int'(u_axi.first_response_cycle) - pushed, name, gap, write_resp));
    check(!dropped && clear_resp === OKAY, $sformatf("clearing ENABLE: response %b", clear_resp));
    check(write_resp === OKAY || write_resp === SLVERR,
          $sformatf("%s written after ENABLE was cleared: response %b, expected OKAY or SLVERR", name, write_resp));

    // the tile drains what it took and the rest waits at the port
    poll(tile_address(tile, STATUS_OFFSET), 32'h1, 32'h1, 20000, waited);
    model.busy[tile] = 0;
    cycles(32);
    @(negedge clk);
    granted = stream.size() - router_queued[port] - (SOURCE_CREDITS - router_credits[port]);
    note($sformatf("%0d of %0d beats granted before ENABLE was cleared", granted, stream.size()));
    cycles(32);
    @(negedge clk);
    settled = stream.size() - router_queued[port] - (SOURCE_CREDITS - router_credits[port]);
    check(settled == granted, $sformatf("%0d beats granted to the stopped tile", settled - granted));
    check(granted % old_slices == 0, $sformatf("the tile took %0d beats, not whole tokens of %0d", granted, old_slices));
    check(granted > 0 && granted < stream.size(),
          $sformatf("the tile took %0d of %0d beats, so no first beat was arriving when ENABLE was cleared", granted, stream.size()));

    // a refused write is made again now that the tile is quiet
    if (write_resp === SLVERR)
      reg_write(address, value);
    else
      void'(model.access(1, address, value, 4'hF, unused, known));

    // the tokens not taken are computed with the new value
    receiver_drop(port, (stream.size() - granted) / old_slices * old_groups);
    expect_framed(port, stream, granted);
    set_enable(tile, 1);
    wait_drained(10000);
    reg_read(ERROR_ADDRESS);
    reg_write(ERROR_ADDRESS, 32'hFFF);
  endtask

  task automatic test_blocks();
    source_beat_t beats[$];
    logic [127:0] lines [24];
    int           shape [TILES][3];
    int           held [PORTS];
    int           waited;
    max_cycles = 50000;

    // a different block every cycle, in several shapes
    shape = '{'{1, 4, 1}, '{2, 2, 1}, '{4, 1, 1}, '{1, 2, 1}, '{2, 1, 1}, '{1, 1, 1}, '{3, 2, 1}, '{2, 3, 2}};
    for (int t = 0; t < TILES; t++) begin
      configure(t, shape[t][0], shape[t][1], shape[t][2]);
      load_weights(t, shape[t][0] * shape[t][1]);
      set_enable(t, 1);
    end
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < PORTS; p++)
        send_token(p, 2 * p + i % 2);
    wait_drained(10000);

    // S = 3 back to back, so queue reads and writes meet on one word
    note("S = 3 back to back");
    quiesce(0);
    configure(0, 3, 1, 1);
    load_weights(0, 3);
    set_enable(0, 1);
    for (int i = 0; i < 40; i++)
      send_token(0, 0);
    wait_drained(10000);
    quiesce(0);
    configure(0, 3, 2, 2);
    load_weights(0, 6);
    set_enable(0, 1);
    for (int i = 0; i < 16; i++)
      for (int p = 0; p < PORTS; p++)
        send_token(p, 0);
    wait_drained(10000);

    // ENABLE cleared between the first and the last beat of a token
    note("ENABLE cleared inside a token");
    make_token(0, 0, beats);
    send_beats(0, beats, 0, 1, 1);
    wait_sent(0, 1000);
    reg_write(tile_address(0, CTRL_OFFSET), 32'd0);
    expect_read(tile_address(0, STATUS_OFFSET), 32'h1, 32'h0);
    reg_write(tile_address(0, SLICES_OFFSET), 32'd2);
    reg_write(tile_address(0, GROUPS_OFFSET), 32'd1);
    reg_write(tile_address(0, BATCH_OFFSET), 32'd1);
    reg_write(tile_address(0, 16'h000C), 32'd1);
    reg_read(tile_address(0, 16'h0000));
    reg_write(tile_address(0, BIST_OFFSET), 32'd1);
    send_beats(0, beats, 1, 2, 0);
    wait_drained(5000);
    quiesce(0);

    // a first beat for a stopped tile holds its own port only
    note("token for a stopped tile");
    send_token(0, 0);
    send_token(0, 1);
    send_token(1, 1);
    cycles(300);
    check(receiver_pending[1] == 0, "port 1 stopped by a token for tile 0 on port 0");
    check(receiver_pending[0] == model.groups[0] + model.groups[1],
          $sformatf("port 0 delivered results while its first token waits for a stopped tile (%0d due)", receiver_pending[0]));
    reg_read(tile_address(0, STATUS_OFFSET));
    set_enable(0, 1);
    wait_drained(5000);

    // tile 2 stopped and reshaped while the others run
    note("reshape under traffic");
    push_traffic(12, 8'hFF);
    make_token(3, 2, beats);
    send_beats(3, beats, 0, 1, 1);
    for (int p = 0; p < PORTS; p++)
      wait_sent(p, 10000);
    reg_write(tile_address(2, CTRL_OFFSET), 32'd0);
    reg_write(tile_address(2, GROUPS_OFFSET), 32'd3);
    reg_write(tile_address(2, BATCH_OFFSET), 32'd2);
    reg_write(tile_address(2, 16'h000C), 32'd1);
    reg_write(tile_address(2, BIST_OFFSET), 32'd1);

    // tokens queued for the new shape, which the model takes at once
    model.groups[2] = 3;
    model.batch[2] = 2;
    for (int line = 0; line < 24; line++) begin
      lines[line] = {random64(), random64()};
      model.write_line(2, line, lines[line]);
    end
    for (int p = 0; p < 2; p++) begin
      send_token(p, 2);
      send_token(p, 3);
    end
    for (int i = 0; i < 10; i++)
      send_token(2, 4 + i % 4);
    cycles(1);
    for (int p = 0; p < 2; p++)
      held[p] = receiver_pending[p];
    send_beats(3, beats, 1, 3, 0);
    waited = 1;
    @(posedge clk);
    while ((router_queued[3] != 0 || receiver_pending[3] != 0) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    quiesce(2);
    reg_write(tile_address(2, GROUPS_OFFSET), 32'd3);
    reg_write(tile_address(2, BATCH_OFFSET), 32'd2);
    for (int line = 0; line < 24; line++)
      write_line(2, line, lines[line]);
    for (int p = 0; p < 2; p++)
      check(receiver_pending[p] == held[p],
            $sformatf("port %0d delivered a token queued behind one for the stopped tile", p));
    set_enable(2, 1);
    wait_drained(10000);

    // the first access after clearing ENABLE, while first beats for the tile arrive
    note("write right after ENABLE is cleared");
    for (int phase = 0; phase < 2; phase++)
      for (int kind = 0; kind < 3; kind++)
        clear_then_write(5, 1, kind, phase);
  endtask

  task automatic test_bist();
    localparam logic [31:0] RUNNING = 32'd1 << BIST_RUNNING_BIT;
    localparam logic [31:0] DONE = (32'd1 << BIST_DONE_BIT) | (32'd1 << IDLE_BIT);
    int waited;
    int started [TILES];
    max_cycles = 40000;

    // starts refused while a tile is not quiet
    set_enable(0, 1);
    reg_write(tile_address(0, BIST_OFFSET), 32'd1);
    reg_write(RBIST_ADDRESS, 32'd1);
    quiesce(0);

    // results held in a reorder buffer keep the reorder test from starting
    note("reorder slots held");
    configure(0, 1, 4, 1);
    load_weights(0, 4);
    set_enable(0, 1);
    receiver_stopped[0] = 1;
    for (int i = 0; i < 5; i++)
      send_token(0, 0);
    waited = 0;
    while (receiver_count[0] < receiver_buffer[0] && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    quiesce(0);
    model.slots_held = 1;
    reg_write(RBIST_ADDRESS, 32'd1);
    receiver_stopped[0] = 0;
    wait_drained(5000);
    model.slots_held = 0;

    // march test of every tile
    note("march test of every tile");
    for (int t = 0; t < TILES; t++) begin
      reg_write(tile_address(t, BIST_OFFSET), 32'd1);
      started[t] = int'(cycle);
    end
    expect_read(tile_address(0, STATUS_OFFSET), 32'hF | STATUS_FAILURES, RUNNING);
    reg_write(tile_address(0, CTRL_OFFSET), 32'd1);
    reg_write(tile_address(0, CTRL_OFFSET), 32'd0);
    reg_read(tile_address(0, 16'h0100));
    reg_write(tile_address(0, BIST_OFFSET), 32'd1);
    reg_write(RBIST_ADDRESS, 32'd1);
    for (int t = 0; t < TILES; t++) begin
      poll(tile_address(t, STATUS_OFFSET), 32'hF, DONE, 5000, waited);
      check(int'(cycle) - started[t] <= 4096 + 64,
            $sformatf("march test of tile %0d took %0d cycles", t, int'(cycle) - started[t]));
      model.bist_running[t] = 0;
      model.bist_done[t] = 1;
      reg_read(tile_address(t, STATUS_OFFSET));
      expect_march_passed(tile_address(t, STATUS_OFFSET), $sformatf("march test of tile %0d", t));
    end

    // march test of the reorder buffers
    note("march test of the reorder buffers");
    reg_write(RBIST_ADDRESS, 32'd1);
    started[0] = int'(cycle);
    expect_read(RBIST_ADDRESS, 32'h7 | RBIST_FAILURES, 32'd1 << RBIST_RUNNING_BIT);
    reg_write(tile_address(3, CTRL_OFFSET), 32'd1);
    poll(RBIST_ADDRESS, 32'h7, 32'd1 << RBIST_DONE_BIT, 2000, waited);
    check(int'(cycle) - started[0] <= 1024 + 64,
          $sformatf("march test of the reorder buffers took %0d cycles", int'(cycle) - started[0]));
    model.rbist_running = 0;
    model.rbist_done = 1;
    reg_read(RBIST_ADDRESS);
    expect_march_passed(RBIST_ADDRESS, "march test of the reorder buffers");

    // every weight is zero afterwards
    note("weights zero");
    for (int t = 0; t < TILES; t++) begin
      reg_read(tile_address(t, 16'h0000));
      reg_read(tile_address(t, 16'h1FFC));
    end
    for (int i = 0; i < 8; i++)
      reg_read(tile_address(0, 16'(4 * pick(WEIGHT_BYTES / 4))));
    configure(0, 4, 64, 1);
    set_enable(0, 1);
    send_token(0, 0);
    wait_drained(5000);
    quiesce(0);

    // weights loaded again
    note("weights loaded again");
    for (int t = 0; t < TILES; t++) begin
      configure(t, 2, 2, 1);
      load_weights(t, 4);
      set_enable(t, 1);
    end
    push_traffic(10, 8'hFF);
    wait_drained(5000);

    // DONE clears when the next test starts
    note("second march test of tile 0");
    quiesce(0);
    reg_write(tile_address(0, BIST_OFFSET), 32'd1);
    expect_read(tile_address(0, STATUS_OFFSET), 32'hF | STATUS_FAILURES, RUNNING);
    poll(tile_address(0, STATUS_OFFSET), 32'hF, DONE, 5000, waited);
    model.bist_running[0] = 0;
    model.bist_done[0] = 1;
    reg_read(tile_address(0, STATUS_OFFSET));
    expect_march_passed(tile_address(0, STATUS_OFFSET), "second march test of tile 0");
    load_weights(0, 4);
    set_enable(0, 1);
    for (int i = 0; i < 10; i++)
      send_token(i % PORTS, 0);
    wait_drained(5000);
  endtask

  // through the include path, so that a patched copy of the bench takes its own
  `include "mma_tb_checks.svh"

  initial begin : run
    start();
    case (test_name)
      "random": test_random();
      "balanced": test_stream(0);
      "virus": test_stream(1);
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "control_reset": test_control_reset();
      "registers": test_registers();
      "errors": test_errors();
      "blocks": test_blocks();
      "bist": test_bist();
      "march": test_march();
      default: begin
        fail($sformatf("no test named %s", test_name));
        $finish;
      end
    endcase
    finish_test();
  end

endmodule
