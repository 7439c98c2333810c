module reorder_bist
  import mma_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,

  // port of the eight reorder memories
  output logic                 active,
  output logic                 read,
  output logic [SLOT_BITS-1:0] read_slot,
  output logic                 write,
  output logic [SLOT_BITS-1:0] write_slot,
  output logic                 value,
  // bit 2p+h: the reorder SRAM of port p that holds half h
  input  logic [2*PORTS-1:0]   read_all_ones,
  input  logic [2*PORTS-1:0]   read_all_zeros,

  output logic                 finish,
  // one sticky failure bit for each reorder SRAM, numbered as above
  output logic [2*PORTS-1:0]   failed
);

  // march C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [6:0] LAST_STEP = 7'd64;

  logic [2:0]           element;
  logic [6:0]           step;
  logic [SLOT_BITS-1:0] write_step;
  logic                 reads;
  logic                 writes;
  logic                 downward;
  logic                 expect_ones;
  logic                 check;
  logic                 checked_ones;
  logic [2*PORTS-1:0]   mismatch;

  assign reads = element != 3'd0;
  assign writes = element != LAST_ELEMENT;
  assign downward = element == 3'd3 || element == 3'd4;
  assign expect_ones = element == 3'd2 || element == 3'd4;

  // Each step reads one word and writes the word read in the step before,
  // so no word is read and written on one edge. Step 64 only writes, and
  // parts the elements, since the next one may start on the word just
  // written.
  assign write_step = step[SLOT_BITS-1:0] - 1'b1;
  assign read = active && reads && step != LAST_STEP;
  assign read_slot = downward ? ~step[SLOT_BITS-1:0] : step[SLOT_BITS-1:0];
  assign write = active && writes && step != 7'd0;
  assign write_slot = downward ? ~write_step : write_step;
  assign value = element == 3'd1 || element == 3'd3;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= '0;
      step <= '0;
      finish <= 1'b0;
    end
    else begin
      finish <= 1'b0;
      if (start) begin
        active <= 1'b1;
        element <= '0;
        step <= '0;
      end
      else if (active && step == LAST_STEP) begin
        step <= '0;
        element <= element + 3'd1;
        if (element == LAST_ELEMENT) begin
          active <= 1'b0;
          finish <= 1'b1;
        end
      end
      else if (active) begin
        step <= step + 7'd1;
      end
    end
  end

  // compare the words read on the edge before
  assign mismatch = checked_ones ? ~read_all_ones : ~read_all_zeros;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      checked_ones <= 1'b0;
      failed <= '0;
    end
    else begin
      check <= read;
      checked_ones <= expect_ones;
      if (start)
        failed <= '0;
      else if (check)
        failed <= failed | mismatch;
    end
  end

endmodule
