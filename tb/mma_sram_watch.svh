package mma_sram_watch_pkg;

  localparam int TILES = 8;
  localparam int PORTS = 4;
  localparam int TILE_MEMORIES = 6;
  localparam int REORDER_MEMORIES = 8;

  // set by the bench while the core domain runs
  bit judging = 1'b0;

  // march windows, opened by the bench before a start and closed after DONE
  bit  tile_march [TILES] = '{default: 1'b0};
  bit  reorder_march = 1'b0;
  real tile_anchor [TILES] = '{default: -1.0};
  real reorder_anchor = -1.0;
  int  tile_marched [TILES] = '{default: 0};
  int  reorder_marched = 0;

  // writes of non-zero data into the low reorder memory of each port
  int unsigned reorder_nonzero [PORTS] = '{default: 0};

endpackage

// Operations at the pins of one SRAM model, sampled at the falling edge
// before the rising edge that they act on.
module mma_sram_watch #(
  parameter int WORDS = 128,
  parameter int ADDRESS_BITS = 7,
  parameter int BITS = 64,
  parameter bit TWO_CLOCKS = 1'b1
)
(
  input logic                    rclk,
  input logic                    wclk,
  input logic                    read,
  input logic [ADDRESS_BITS-1:0] raddr,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] waddr,
  input logic [BITS-1:0]         wdata,
  input logic [BITS-1:0]         wmask
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WEIGHT = 0;
  localparam int QUEUE = 1;
  localparam int ACCUMULATOR = 2;
  localparam int REORDER = 3;

  // first and last operation cycles of the two march tests
  localparam int TILE_FIRST = 0;
  localparam int TILE_LAST = 2559;
  localparam int REORDER_STEPS = 65;
  localparam int REORDER_FIRST = 1;
  localparam int REORDER_LAST = 5 * REORDER_STEPS + 63;

  string name;
  int    kind = -1;
  int    tile = -1;
  int    port = -1;
  bit    low_half;

  // march state
  bit    was_open = 1'b0;
  bit    anchored = 1'b0;
  int    step = 0;
  int    mismatches = 0;

  // functional state of each word: 0 unknown, 1 written, 2 read
  byte   word_state [WORDS];

  // clock pins
  real   read_rise = -1.0;
  real   write_rise = -1.0;
  real   period = 0.0;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic int digit_after(string text, string part);
    int at;
    at = find(text, part);
    if (at < 0 || at + part.len() >= text.len())
      return -1;
    if (text[at + part.len()] < "0" || text[at + part.len()] > "9")
      return -1;
    return text[at + part.len()] - "0";
  endfunction

  function automatic string kind_name();
    case (kind)
      WEIGHT: return $sformatf("tile %0d weight SRAM", tile);
      QUEUE: return $sformatf("tile %0d queue SRAM", tile);
      ACCUMULATOR: return $sformatf("tile %0d accumulator SRAM", tile);
      default: return $sformatf("port %0d reorder SRAM", port);
    endcase
  endfunction

  function automatic void forget();
    foreach (word_state[a])
      word_state[a] = 0;
  endfunction

  initial begin
    name = $sformatf("%m");
    low_half = find(name, "u_low") >= 0;
    if (find(name, "u_reorder") >= 0)
      kind = REORDER;
    else if (find(name, "u_accumulate") >= 0)
      kind = ACCUMULATOR;
    else if (find(name, "u_queue") >= 0)
      kind = QUEUE;
    else if (find(name, "u_weights") >= 0)
      kind = WEIGHT;
    tile = digit_after(name, "u_tile_");
    port = digit_after(name, "g_port[");
    if (kind < 0 || (kind == REORDER && port < 0) || (kind != REORDER && tile < 0))
      mma_bench_pkg::fail($sformatf("memory watcher %s: not a known tile or reorder memory", name));
    forget();
  end

  // the write clock rises with the read clock, since every step is registered on a rising edge of clk
  always @(posedge rclk) begin
    if (read_rise >= 0.0)
      period = $realtime - read_rise;
    read_rise = $realtime;
  end

  always @(posedge wclk)
    write_rise = $realtime;

  always @(negedge rclk) begin
    if (TWO_CLOCKS && period > 0.0 && write_rise >= 0.0) begin
      if (write_rise < read_rise - period / 8.0 || write_rise > read_rise + period / 8.0)
        mma_bench_pkg::fail($sformatf("%s: write clock rose at %0.3f ns, read clock at %0.3f ns", kind_name(),
                                      write_rise, read_rise));
    end
  end

  // expected march operation in cycle k after the march's first cycle
  function automatic void march_step(int k, output bit want_read, output int read_word,
                                     output bit want_write, output int write_word, output bit ones);
    int element;
    int index;
    int address;
    want_read = 0;
    want_write = 0;
    read_word = 0;
    write_word = 0;
    ones = 0;
    if (kind == REORDER) begin
      element = k / REORDER_STEPS;
      index = k % REORDER_STEPS;
      if (element > 5)
        return;
      want_read = element != 0 && index != REORDER_STEPS - 1;
      read_word = element == 3 || element == 4 ? 63 - index : index;
      want_write = element != 5 && index != 0;
      write_word = element == 3 || element == 4 ? 64 - index : index - 1;
      ones = element == 1 || element == 3;
      return;
    end
    address = 0;
    if (k < 256) begin
      address = k;
      want_write = 1;
    end
    else if (k < 2304) begin
      element = (k - 256) / 512;
      index = (k - 256) % 512;
      address = element >= 2 ? 255 - index / 2 : index / 2;
      want_read = index % 2 == 0;
      want_write = index % 2 == 1;
      ones = element == 0 || element == 2;
    end
    else if (k < 2560) begin
      address = k - 2304;
      want_read = 1;
    end
    if (address >= WORDS) begin
      want_read = 0;
      want_write = 0;
    end
    read_word = address;
    write_word = address;
  endfunction

  function automatic string operation(bit r, int ra, bit w, int wa, string data);
    string text;
    text = "";
    if (r)
      text = $sformatf("read %0d", ra);
    if (w)
      text = {text, r ? ", " : "", $sformatf("write %0d with %s", wa, data)};
    return r || w ? text : "nothing";
  endfunction

  task automatic march_cycle(bit r, bit w);
    bit    want_read;
    bit    want_write;
    bit    ones;
    int    read_word;
    int    write_word;
    bit    same;
    string data;
    if (!anchored) begin
      if (!r && !w)
        return;
      anchored = 1;
      step = kind == REORDER ? REORDER_FIRST : TILE_FIRST;
      if (kind == REORDER) begin
        if (mma_sram_watch_pkg::reorder_anchor < 0.0)
          mma_sram_watch_pkg::reorder_anchor = $realtime;
        else if (mma_sram_watch_pkg::reorder_anchor != $realtime)
          mma_bench_pkg::fail($sformatf("%s: march starts at %0.3f ns, another reorder SRAM at %0.3f ns", kind_name(),
                                        $realtime, mma_sram_watch_pkg::reorder_anchor));
      end
      else begin
        if (mma_sram_watch_pkg::tile_anchor[tile] < 0.0)
          mma_sram_watch_pkg::tile_anchor[tile] = $realtime;
        else if (mma_sram_watch_pkg::tile_anchor[tile] != $realtime)
          mma_bench_pkg::fail($sformatf("%s: march starts at %0.3f ns, another SRAM of the tile at %0.3f ns", kind_name(),
                                        $realtime, mma_sram_watch_pkg::tile_anchor[tile]));
      end
    end
    march_step(step, want_read, read_word, want_write, write_word, ones);
    same = r == want_read && w == want_write;
    if (same && r)
      same = int'(raddr) == read_word;
    if (same && w)
      same = int'(waddr) == write_word && wdata === {BITS{ones}} && wmask === '1;
    if (!same) begin
      if (mismatches == 0) begin
        data = wdata === '0 ? "zeros" : wdata === '1 ? "ones" : "other data";
        if (wmask !== '1)
          data = {data, " under a partial mask"};
        mma_bench_pkg::fail($sformatf("%s: march cycle %0d: expected %s, got %s", kind_name(), step,
                                      operation(want_read, read_word, want_write, write_word, ones ? "ones" : "zeros"),
                                      operation(r, int'(raddr), w, int'(waddr), data)));
      end
      mismatches++;
    end
    step++;
  endtask

  task automatic march_close();
    int last;
    last = kind == REORDER ? REORDER_LAST : TILE_LAST;
    if (!anchored)
      mma_bench_pkg::fail($sformatf("%s: no march operation in the march window", kind_name()));
    else if (step <= last)
      mma_bench_pkg::fail($sformatf("%s: march window closed %0d cycles after its start, before cycle %0d", kind_name(),
                                    step, last));
    else if (mismatches == 0) begin
      if (kind == REORDER)
        mma_sram_watch_pkg::reorder_marched++;
      else
        mma_sram_watch_pkg::tile_marched[tile]++;
    end
  endtask

  // Functional rules. An accumulator word is read only by a later slice of the
  // token whose earlier slice wrote it, so it is never read twice without a
  // write between. A reorder slot is written once each time it is reserved
  // and read once when it drains.
  task automatic functional_cycle(bit r, bit w);
    if (kind == ACCUMULATOR) begin
      if (r && word_state[raddr] == 2)
        mma_bench_pkg::fail($sformatf("%s: word %0d read again without a write since its last read", kind_name(), raddr));
      if (r)
        word_state[raddr] = 2;
      if (w)
        word_state[waddr] = 1;
    end
    if (kind == REORDER) begin
      if (r && word_state[raddr] == 2)
        mma_bench_pkg::fail($sformatf("%s: slot %0d read again without a write since its last read", kind_name(), raddr));
      if (w && word_state[waddr] == 1)
        mma_bench_pkg::fail($sformatf("%s: slot %0d written again before it was read", kind_name(), waddr));
      if (r)
        word_state[raddr] = 2;
      if (w)
        word_state[waddr] = 1;
      if (w && low_half && wdata !== '0)
        mma_sram_watch_pkg::reorder_nonzero[port]++;
    end
  endtask

  always @(negedge rclk) begin
    bit r;
    bit w;
    bit open;
    r = read === 1'b1;
    w = write === 1'b1;
    if (kind == REORDER)
      open = mma_sram_watch_pkg::reorder_march;
    else
      open = tile >= 0 && mma_sram_watch_pkg::tile_march[tile];
    if (open) begin
      if (!was_open) begin
        anchored = 0;
        mismatches = 0;
        step = 0;
      end
      march_cycle(r, w);
    end
    else begin
      if (was_open) begin
        march_close();
        forget();
      end
      else if (mma_sram_watch_pkg::judging)
        functional_cycle(r, w);
      else
        forget();
    end
    was_open = open;
  end

endmodule

bind fakeram_256x128 mma_sram_watch #(
  .WORDS       (256),
  .ADDRESS_BITS(8),
  .BITS        (128),
  .TWO_CLOCKS  (1'b0)
) u_sram_watch (
  .rclk (clk),
  .wclk (clk),
  .read (ce_in && !we_in),
  .raddr(addr_in),
  .write(ce_in && we_in),
  .waddr(addr_in),
  .wdata(wd_in),
  .wmask({128{1'b1}})
);

bind fakeregfile_128x64 mma_sram_watch #(
  .WORDS       (128),
  .ADDRESS_BITS(7),
  .BITS        (64)
) u_sram_watch (
  .rclk (rclk),
  .wclk (wclk),
  .read (ren_in),
  .raddr(raddr_in),
  .write(wen_in),
  .waddr(waddr_in),
  .wdata(wdata_in),
  .wmask(wmask_in)
);

bind fakeregfile_64x64 mma_sram_watch #(
  .WORDS       (64),
  .ADDRESS_BITS(6),
  .BITS        (64)
) u_sram_watch (
  .rclk (rclk),
  .wclk (wclk),
  .read (ren_in),
  .raddr(raddr_in),
  .write(wen_in),
  .waddr(waddr_in),
  .wdata(wdata_in),
  .wmask(wmask_in)
);
