module reorder
  import mma_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   credit_open,

  // results from combine
  input  logic                   write_valid,
  input  logic [SLOT_BITS-1:0]   write_slot,
  input  logic [RESULT_BITS-1:0] write_data,
  input  logic [TAG_BITS-1:0]    write_tag,
  input  logic                   write_last,

  // drained slots, towards dispatch
  output logic                   slot_free,

  // output port
  output logic                   out_valid,
  output logic [RESULT_BITS-1:0] out_data,
  output logic [TAG_BITS-1:0]    out_tag,
  output logic                   out_last,
  input  logic                   out_credit,

  // march test
  input  logic                   bist_active,
  input  logic                   bist_read,
  input  logic [SLOT_BITS-1:0]   bist_read_slot,
  input  logic                   bist_write,
  input  logic [SLOT_BITS-1:0]   bist_write_slot,
  input  logic                   bist_value,
  // each half's read word: 0 the low half (u_low), 1 the high (u_high)
  output logic [1:0]             read_all_ones,
  output logic [1:0]             read_all_zeros
);

  localparam int HALF_BITS = RESULT_BITS / 2;

  logic [SLOTS-1:0]       slot_valid;
  logic [TAG_BITS:0]      slot_header [SLOTS];
  logic [SLOT_BITS-1:0]   head;
  logic [SLOT_BITS-1:0]   head_next;
  logic                   head_written;
  logic                   written_if_stay;
  logic                   written_if_advance;
  logic                   credit_input;
  logic [4:0]             credits;
  logic                   drain;
  logic                   read_valid;
  logic [TAG_BITS:0]      read_header;
  logic [RESULT_BITS-1:0] read_data;
  logic                   sram_read;
  logic [SLOT_BITS-1:0]   sram_read_slot;
  logic                   sram_write;
  logic [SLOT_BITS-1:0]   sram_write_slot;
  logic [RESULT_BITS-1:0] sram_write_data;
  logic                   data_clock;

  // slot headers, one clock gate a slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic header_clock;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_valid && write_slot == SLOT_BITS'(slot)),
      .test_enable(test_mode),
      .gclk       (header_clock)
    );

    logic [TAG_BITS:0] stored;

    always_ff @(posedge header_clock) begin
      stored <= {write_last, write_tag};
    end

    assign slot_header[slot] = stored;
  end

  // A slot is written once for each time dispatch reserves it and is read
  // only after its valid bit is set, so a read and a write of one word never
  // meet on one edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end
    else begin
      if (write_valid)
        slot_valid[write_slot] <= 1'b1;
      if (drain)
        slot_valid[head] <= 1'b0;
    end
  end

  // output credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_input <= 1'b0;
      credits <= '0;
    end
    else begin
      credit_input <= credit_open && out_credit;
      credits <= credits + 5'(credit_input) - 5'(drain);
    end
  end

  // In-order drain. Whether the head slot is written is kept in a register
  // of its own, formed a cycle ahead for both the current and the next head,
  // so that the drain decision starts from flip-flops.
  assign head_next = head + 1'b1;
  assign written_if_stay = head_written || (write_valid && write_slot == head);
  assign written_if_advance = slot_valid[head_next] || (write_valid && write_slot == head_next);
  assign drain = head_written && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_written <= 1'b0;
      read_valid <= 1'b0;
      slot_free <= 1'b0;
    end
    else begin
      if (drain) begin
        head <= head_next;
        head_written <= written_if_advance;
      end
      else begin
        head_written <= written_if_stay;
      end
      read_valid <= drain;
      slot_free <= drain;
    end
  end

  always_ff @(posedge clk) begin
    read_header <= slot_header[head];
  end

  // slot memories, the march test takes their ports while it runs
  assign sram_read = bist_active ? bist_read : drain;
  assign sram_read_slot = bist_active ? bist_read_slot : head;
  assign sram_write = bist_active ? bist_write : write_valid;
  assign sram_write_slot = bist_active ? bist_write_slot : write_slot;
  assign sram_write_data = bist_active ? {RESULT_BITS{bist_value}} : write_data;

  sram_1r1w_64x64 u_low (
    .clk  (clk),
    .read (sram_read),
    .raddr(sram_read_slot),
    .rdata(read_data[HALF_BITS-1:0]),
    .write(sram_write),
    .waddr(sram_write_slot),
    .wdata(sram_write_data[HALF_BITS-1:0]),
    .wmask({HALF_BITS{1'b1}})
  );

  sram_1r1w_64x64 u_high (
    .clk  (clk),
    .read (sram_read),
    .raddr(sram_read_slot),
    .rdata(read_data[RESULT_BITS-1:HALF_BITS]),
    .write(sram_write),
    .waddr(sram_write_slot),
    .wdata(sram_write_data[RESULT_BITS-1:HALF_BITS]),
    .wmask({HALF_BITS{1'b1}})
  );

  assign read_all_ones = {&read_data[RESULT_BITS-1:HALF_BITS], &read_data[HALF_BITS-1:0]};
  assign read_all_zeros = {~|read_data[RESULT_BITS-1:HALF_BITS], ~|read_data[HALF_BITS-1:0]};

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_last <= 1'b0;
    end
    else begin
      out_valid <= read_valid;
      if (read_valid)
        {out_last, out_tag} <= read_header;
    end
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(test_mode),
    .gclk       (data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_data <= read_data;
  end

endmodule
