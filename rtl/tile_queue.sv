module tile_queue
  import mma_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // dispatch
  input  logic                     dsp_valid,
  input  logic [1:0]               dsp_source,
  input  logic [BEAT_BITS-1:0]     dsp_data,
  input  logic                     dsp_first,
  input  logic                     dsp_last,
  input  logic [SLOT_BITS-1:0]     dsp_slot,
  input  logic [TAG_BITS-1:0]      dsp_tag,
  input  logic                     dsp_busy,
  output logic                     busy,

  // token counts
  output logic [PORTS-1:0][6:0]    complete,
  output logic [PORTS-1:0][5:0]    write_pointer,
  input  logic                     take,
  input  logic [1:0]               take_queue,
  input  logic [6:0]               take_count,

  // beat reads
  input  logic                     request,
  input  logic                     read,
  input  logic [1:0]               read_queue,
  input  logic [5:0]               read_beat,
  output logic                     conflict,
  output logic [BEAT_BITS-1:0]     beat,

  // token metadata
  input  logic [1:0]               meta_queue,
  input  logic [5:0]               meta_token,
  output logic [SLOT_BITS-1:0]     meta_slot,
  output logic [TAG_BITS-1:0]      meta_tag,

  // march test
  input  logic                     bist_active,
  input  logic                     bist_read,
  input  logic                     bist_write,
  input  logic [6:0]               bist_address,
  input  logic                     bist_ones,
  output logic [2*BEAT_BITS-1:0]   bist_rdata
);

  localparam int HALF = BEAT_BITS / 2;

  logic                   in_valid;
  logic [1:0]             in_source;
  logic [BEAT_BITS-1:0]   in_data;
  logic                   in_first;
  logic                   in_last;
  logic [SLOT_BITS-1:0]   in_slot;
  logic [TAG_BITS-1:0]    in_tag;
  logic [PORTS-1:0][5:0]  token_pointer;
  logic [SLOT_BITS-1:0]   slot_base [PORTS][QUEUE_DEPTH];
  logic [TAG_BITS-1:0]    tag [PORTS][QUEUE_DEPTH];
  logic [5:0]             write_beat;
  logic [6:0]             write_word;
  logic [6:0]             read_word;
  logic [BEAT_BITS-1:0]   write_mask;
  logic                   read_odd;
  logic [BEAT_BITS-1:0]   low_rdata;
  logic [BEAT_BITS-1:0]   high_rdata;
  logic                   sram_read;
  logic                   sram_write;
  logic [6:0]             sram_raddr;
  logic [6:0]             sram_waddr;
  logic [BEAT_BITS-1:0]   sram_wmask;
  logic [BEAT_BITS-1:0]   low_wdata;
  logic [BEAT_BITS-1:0]   high_wdata;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      busy <= 1'b0;
    end
    else begin
      in_valid <= dsp_valid;
      busy <= dsp_busy;
    end
  end

  always_ff @(posedge clk) begin
    in_source <= dsp_source;
    in_data <= dsp_data;
    in_first <= dsp_first;
    in_last <= dsp_last;
    in_slot <= dsp_slot;
    in_tag <= dsp_tag;
  end

  // beat i of queue q is half i[0] of word q*32 + i[5:1]
  assign write_beat = write_pointer[in_source];
  assign write_word = {in_source, write_beat[5:1]};
  assign write_mask = write_beat[0] ? {{HALF{1'b1}}, {HALF{1'b0}}} : {{HALF{1'b0}}, {HALF{1'b1}}};
  assign read_word = {read_queue, read_beat[5:1]};

  // The write can't wait, so a read of the word being written waits a cycle.
  assign conflict = request && in_valid && read_word == write_word;

  // pointers and complete tokens
  for (genvar q = 0; q < PORTS; q++) begin : g_queue
    logic written;
    logic taken;

    assign written = in_valid && in_source == 2'(q);
    assign taken = take && take_queue == 2'(q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[q] <= '0;
        token_pointer[q] <= '0;
        complete[q] <= '0;
      end
      else begin
        if (written)
          write_pointer[q] <= write_pointer[q] + 6'd1;

        if (written && in_first)
          token_pointer[q] <= token_pointer[q] + 6'd1;

        complete[q] <= complete[q] + 7'(written && in_last) - (taken ? take_count : 7'd0);
      end
    end
  end

  // token metadata, a clock gate for each entry
  for (genvar q = 0; q < PORTS; q++) begin : g_meta_queue
    for (genvar t = 0; t < QUEUE_DEPTH; t++) begin : g_meta_entry
      logic                 meta_write;
      logic                 meta_clock;
      logic [SLOT_BITS-1:0] stored_slot;
      logic [TAG_BITS-1:0]  stored_tag;

      assign meta_write = in_valid && in_first && in_source == 2'(q) && token_pointer[q] == 6'(t);

      clock_gate u_gate (
        .clk        (clk),
        .enable     (meta_write),
        .test_enable(test_mode),
        .gclk       (meta_clock)
      );

      always_ff @(posedge meta_clock) begin
        stored_slot <= in_slot;
        stored_tag <= in_tag;
      end

      assign slot_base[q][t] = stored_slot;
      assign tag[q][t] = stored_tag;
    end
  end

  assign meta_slot = slot_base[meta_queue][meta_token];
  assign meta_tag = tag[meta_queue][meta_token];

  // queue SRAMs, bits 31:0 of each beat in one and 63:32 in the other
  assign sram_read = bist_active ? bist_read : read;
  assign sram_write = bist_active ? bist_write : in_valid;
  assign sram_raddr = bist_active ? bist_address : read_word;
  assign sram_waddr = bist_active ? bist_address : write_word;
  assign sram_wmask = bist_active ? '1 : write_mask;
  assign low_wdata = bist_active ? {BEAT_BITS{bist_ones}} : {2{in_data[HALF-1:0]}};
  assign high_wdata = bist_active ? {BEAT_BITS{bist_ones}} : {2{in_data[BEAT_BITS-1:HALF]}};

  sram_1r1w_128x64 u_low (
    .clk  (clk),
    .read (sram_read),
    .raddr(sram_raddr),
    .rdata(low_rdata),
    .write(sram_write),
    .waddr(sram_waddr),
    .wdata(low_wdata),
    .wmask(sram_wmask)
  );

  sram_1r1w_128x64 u_high (
    .clk  (clk),
    .read (sram_read),
    .raddr(sram_raddr),
    .rdata(high_rdata),
    .write(sram_write),
    .waddr(sram_waddr),
    .wdata(high_wdata),
    .wmask(sram_wmask)
  );

  // half select
  always_ff @(posedge clk) begin
    if (read)
      read_odd <= read_beat[0];
  end

  assign beat = read_odd ? {high_rdata[BEAT_BITS-1:HALF], low_rdata[BEAT_BITS-1:HALF]}
                         : {high_rdata[HALF-1:0], low_rdata[HALF-1:0]};

  assign bist_rdata = {high_rdata, low_rdata};

endmodule
