package mma_model_pkg;

  // cluster shape
  localparam int TILES = 8;
  localparam int PORTS = 4;
  localparam int ROWS = 8;
  localparam int COLUMNS = 4;
  localparam int WEIGHT_BYTES = 8192;
  localparam int WEIGHT_LINES = WEIGHT_BYTES / 16;
  localparam int SOURCE_CREDITS = 8;
  localparam int OUTPUT_CREDITS = 31;
  localparam int MAX_SLICES = 64;
  localparam int MAX_GROUPS = 64;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_BATCH = 128;

  // address map
  localparam logic [19:0] TILE_STRIDE = 20'h10000;
  localparam logic [15:0] CTRL_OFFSET = 16'h2000;
  localparam logic [15:0] STATUS_OFFSET = 16'h2004;
  localparam logic [15:0] SLICES_OFFSET = 16'h2008;
  localparam logic [15:0] GROUPS_OFFSET = 16'h200C;
  localparam logic [15:0] BATCH_OFFSET = 16'h2010;
  localparam logic [15:0] BIST_OFFSET = 16'h2014;
  localparam logic [19:0] ERROR_ADDRESS = 20'h80000;
  localparam logic [19:0] RBIST_ADDRESS = 20'h80004;

  // responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // STATUS and RBIST bits
  localparam int IDLE_BIT = 0;
  localparam int BIST_RUNNING_BIT = 1;
  localparam int BIST_DONE_BIT = 2;
  localparam int RBIST_RUNNING_BIT = 0;
  localparam int RBIST_DONE_BIT = 1;

  // march failures: the OR bit, then one bit for each SRAM above it
  localparam int BIST_FAILED_BIT = 3;
  localparam int TILE_SRAMS = 6;
  localparam int RBIST_FAILED_BIT = 2;
  localparam int REORDER_SRAMS = 2 * PORTS;
  localparam logic [31:0] STATUS_FAILURES = ((32'd1 << (TILE_SRAMS + 1)) - 1) << BIST_FAILED_BIT;
  localparam logic [31:0] RBIST_FAILURES = ((32'd1 << (REORDER_SRAMS + 1)) - 1) << RBIST_FAILED_BIT;

  // ERROR fields
  localparam int LENGTH_ERROR_BIT = 0;
  localparam int EXPERT_ERROR_BIT = 4;
  localparam int OVERFLOW_BIT = 8;

  // faults of one framed token
  localparam int TOKEN_LENGTH_FAULT = 0;
  localparam int TOKEN_EXPERT_FAULT = 1;

  typedef struct packed {
    logic [63:0] data;
    logic [2:0]  expert;
    logic [7:0]  tag;
    logic        last;
  } source_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [7:0]   tag;
    logic         last;
  } result_beat_t;

  function automatic logic [19:0] tile_address(int tile, logic [15:0] offset);
    return 20'(TILE_STRIDE * tile) + 20'(offset);
  endfunction

  // byte offset of W[k][n] in a tile's weight window
  function automatic int weight_offset(int slices, int k, int n);
    int s;
    int r;
    int g;
    int c;
    s = k / ROWS;
    r = k % ROWS;
    g = n / COLUMNS;
    c = n % COLUMNS;
    return 32 * (g * slices + s) + 4 * r + c;
  endfunction

  class cluster_model;

    // weight store and staging register of each tile
    logic [7:0]  weight [TILES][WEIGHT_BYTES];
    bit          line_known [TILES][WEIGHT_LINES];
    logic [31:0] staging [TILES][3];

    // tile registers
    int slices [TILES];
    int groups [TILES];
    int batch [TILES];
    bit enable [TILES];
    bit bist_done [TILES];
    logic [11:0] error;
    bit rbist_done;

    // state that only the bench knows
    bit busy [TILES];
    bit bist_running [TILES];
    bit rbist_running;
    bit slots_held;

    function new();
      foreach (line_known[t, l])
        line_known[t][l] = 0;
      foreach (bist_running[t])
        bist_running[t] = 0;
      rbist_running = 0;
      reset_core();
    endfunction

    // rst_n returns every core register to its reset value and keeps the weights
    function void reset_core();
      for (int t = 0; t < TILES; t++) begin
        slices[t] = 1;
        groups[t] = 1;
        batch[t] = 1;
        enable[t] = 0;
        bist_done[t] = 0;
        busy[t] = 0;
        bist_running[t] = 0;
        for (int w = 0; w < 3; w++)
          staging[t][w] = '0;
      end
      error = '0;
      rbist_done = 0;
      rbist_running = 0;
      slots_held = 0;
    endfunction

    function bit quiet(int tile);
      return !enable[tile] && !busy[tile] && !bist_running[tile];
    endfunction

    function bit any_bist(int tile);
      return bist_running[tile] || rbist_running;
    endfunction

    function void clear_weights(int tile);
      for (int a = 0; a < WEIGHT_BYTES; a++)
        weight[tile][a] = '0;
      for (int l = 0; l < WEIGHT_LINES; l++)
        line_known[tile][l] = 1;
    endfunction

    function logic [31:0] weight_word(int tile, int offset);
      int base;
      base = offset & ~3;
      return {weight[tile][base + 3], weight[tile][base + 2], weight[tile][base + 1], weight[tile][base]};
    endfunction

    function void write_line(int tile, int line, logic [127:0] value);
      for (int b = 0; b < 16; b++)
        weight[tile][16 * line + b] = value[8 * b +: 8];
      line_known[tile][line] = 1;
    endfunction

    // response and read data of one access, with the model updated as the cluster must be
    function logic [1:0] access(bit write, logic [19:0] address, logic [31:0] wdata, logic [3:0] strobe,
                                output logic [31:0] rdata, output bit rdata_known);
      int tile;
      logic [15:0] offset;
      bit strobe_ok;
      bit ok;
      int value;
      rdata = '0;
      rdata_known = 1;
      strobe_ok = strobe == 4'b1111;
      address[1:0] = 2'b00;
      value = int'(wdata);

      // cluster window
      if (address >= 20'h90000)
        return DECERR;
      if (address >= 20'h80000) begin
        if (address == ERROR_ADDRESS) begin
          if (!write) begin
            rdata = 32'(error);
            return OKAY;
          end
          if (!strobe_ok)
            return SLVERR;
          error = error & ~wdata[11:0];
          return OKAY;
        end
        if (address == RBIST_ADDRESS) begin
          if (!write) begin
            rdata_known = !rbist_running;
            rdata = 32'(rbist_done) << RBIST_DONE_BIT;
            return OKAY;
          end
          if (!strobe_ok)
            return SLVERR;
          if (!wdata[0])
            return OKAY;
          ok = !slots_held;
          for (int t = 0; t < TILES; t++)
            ok = ok && quiet(t);
          if (!ok)
            return SLVERR;
          rbist_running = 1;
          rbist_done = 0;
          return OKAY;
        end
        return DECERR;
      end

      // tile window
      tile = int'(address[18:16]);
      offset = address[15:0];
      if (offset < 16'h2000) begin
        if (write && !strobe_ok)
          return SLVERR;
        if (!quiet(tile))
          return SLVERR;
        if (!write) begin
          rdata_known = line_known[tile][offset / 16];
          rdata = weight_word(tile, offset);
          return OKAY;
        end
        if (offset[3:2] == 2'd3)
          write_line(tile, offset / 16, {wdata, staging[tile][2], staging[tile][1], staging[tile][0]});
        else
          staging[tile][offset[3:2]] = wdata;
        return OKAY;
      end
      case (offset)
        CTRL_OFFSET: begin
          if (!write) begin
            rdata = 32'(enable[tile]);
            return OKAY;
          end
          if (!strobe_ok)
            return SLVERR;
          if (wdata[0] && any_bist(tile))
            return SLVERR;
          enable[tile] = wdata[0];
          return OKAY;
        end
        STATUS_OFFSET: begin
          if (write)
            return DECERR;
          rdata_known = !busy[tile] && !bist_running[tile];
          rdata = (32'(bist_done[tile]) << BIST_DONE_BIT) | (32'd1 << IDLE_BIT);
          return OKAY;
        end
        SLICES_OFFSET: begin
          if (!write) begin
            rdata = 32'(slices[tile]);
            return OKAY;
          end
          if (!strobe_ok || !quiet(tile) || value < 1 || value > MAX_SLICES || value * groups[tile] > MAX_BLOCKS)
            return SLVERR;
          slices[tile] = value;
          return OKAY;
        end
        GROUPS_OFFSET: begin
          if (!write) begin
            rdata = 32'(groups[tile]);
            return OKAY;
          end
          if (!strobe_ok || !quiet(tile) || value < 1 || value > MAX_GROUPS || slices[tile] * value > MAX_BLOCKS)
            return SLVERR;
          groups[tile] = value;
          return OKAY;
        end
        BATCH_OFFSET: begin
          if (!write) begin
            rdata = 32'(batch[tile]);
            return OKAY;
          end
          if (!strobe_ok || !quiet(tile) || value < 1 || value > MAX_BATCH)
            return SLVERR;
          batch[tile] = value;
          return OKAY;
        end
        BIST_OFFSET: begin
          if (!write)
            return OKAY;
          if (!strobe_ok)
            return SLVERR;
          if (!wdata[0])
            return OKAY;
          if (!quiet(tile))
            return SLVERR;
          bist_running[tile] = 1;
          bist_done[tile] = 0;
          clear_weights(tile);
          return OKAY;
        end
        default: return DECERR;
      endcase
    endfunction

    // The next token of a port's stream, framed with the S that its first beat's
    // tile has now, which is the S in force when that beat is granted.
    function logic [1:0] frame(const ref source_beat_t stream[$], input int first, ref source_beat_t token[$]);
      int           tile;
      logic [1:0]   faults;
      source_beat_t beat;
      tile = int'(stream[first].expert);
      faults = '0;
      token.delete();
      for (int s = 0; s < slices[tile] && first + s < stream.size(); s++) begin
        beat = stream[first + s];
        if (beat.expert != stream[first].expert)
          faults[TOKEN_EXPERT_FAULT] = 1'b1;
        if (beat.last != (s == slices[tile] - 1))
          faults[TOKEN_LENGTH_FAULT] = 1'b1;
        token.push_back(beat);
      end
      return faults;
    endfunction

    // result beat g of a token, from the first beat's expert and the tile's shard
    function result_beat_t result(const ref source_beat_t beats[$], int g);
      int tile;
      int s_count;
      longint sum;
      int x;
      int w;
      int offset;
      result_beat_t beat;
      tile = int'(beats[0].expert);
      s_count = slices[tile];
      beat.tag = beats[0].tag;
      beat.last = g == groups[tile] - 1;
      for (int c = 0; c < COLUMNS; c++) begin
        sum = 0;
        for (int k = 0; k < ROWS * s_count; k++) begin
          offset = weight_offset(s_count, k, COLUMNS * g + c);
          x = int'($signed(beats[k / ROWS].data[8 * (k % ROWS) +: 8]));
          w = int'($signed(weight[tile][offset]));
          sum += x * w;
        end
        beat.data[32 * c +: 32] = 32'(sum);
      end
      return beat;
    endfunction

    // every result beat of a token, in the order of its output port
    function bit results(const ref source_beat_t beats[$], ref result_beat_t out[$]);
      int tile;
      tile = int'(beats[0].expert);
      out.delete();
      if (beats.size() != slices[tile])
        return 0;
      for (int b = 0; b < slices[tile] * groups[tile]; b++)
        if (!line_known[tile][2 * b] || !line_known[tile][2 * b + 1])
          return 0;
      for (int g = 0; g < groups[tile]; g++)
        out.push_back(result(beats, g));
      return 1;
    endfunction

  endclass

endpackage
