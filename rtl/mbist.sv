module mbist
  import mma_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     running,
  output logic                     done,
  output logic                     failed,
  // one sticky failure bit for each SRAM: weight 0 and 1, queue 0 and 1,
  // accumulator 0 and 1; SRAM 0 of a pair holds the low half of the word
  output logic [5:0]               sram_failed,

  // to the SRAM multiplexers
  output logic                     active,
  output logic [7:0]               address,
  output logic                     large_read,
  output logic                     large_write,
  output logic                     small_read,
  output logic                     small_write,
  output logic                     ones,

  // read data
  input  logic [255:0]             weight_rdata,
  input  logic [2*BEAT_BITS-1:0]   queue_rdata,
  input  logic [RESULT_BITS-1:0]   accumulate_rdata
);

  // march C- elements
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_ZERO_ONE = 3'd1;
  localparam logic [2:0] UP_ONE_ZERO = 3'd2;
  localparam logic [2:0] DOWN_ZERO_ONE = 3'd3;
  localparam logic [2:0] DOWN_ONE_ZERO = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;

  logic       marching;
  logic       ending;
  logic [2:0] element;
  logic       phase;
  logic       pair;
  logic       read;
  logic       write;
  logic       expect_ones;
  logic       descending;
  logic       element_end;
  logic [2:0] next_element;
  logic       check;
  logic       check_ones;
  logic       check_small;
  logic [5:0] mismatch;

  // each read of a pair is followed by the write at its address
  assign pair = element != WRITE_ZERO && element != READ_ZERO;
  assign read = element != WRITE_ZERO && !phase;
  assign write = element != READ_ZERO && (phase || !pair);
  assign expect_ones = element == UP_ONE_ZERO || element == DOWN_ONE_ZERO;
  assign descending = element == DOWN_ZERO_ONE || element == DOWN_ONE_ZERO;
  assign element_end = descending ? address == 8'd0 : address == 8'd255;
  assign next_element = element + 3'd1;

  assign active = marching;
  assign large_read = marching && read;
  assign large_write = marching && write;
  assign small_read = large_read && !address[7];
  assign small_write = large_write && !address[7];
  assign ones = element == UP_ZERO_ONE || element == DOWN_ZERO_ONE;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marching <= 1'b0;
      ending <= 1'b0;
      element <= WRITE_ZERO;
      phase <= 1'b0;
      address <= '0;
    end
    else if (start) begin
      marching <= 1'b1;
      ending <= 1'b0;
      element <= WRITE_ZERO;
      phase <= 1'b0;
      address <= '0;
    end
    else begin
      ending <= marching && element == READ_ZERO && element_end;

      if (marching) begin
        if (pair && !phase)
          phase <= 1'b1;
        else begin
          phase <= 1'b0;
          if (!element_end)
            address <= descending ? address - 8'd1 : address + 8'd1;
          else if (element == READ_ZERO)
            marching <= 1'b0;
          else begin
            element <= next_element;
            address <= (next_element == DOWN_ZERO_ONE || next_element == DOWN_ONE_ZERO) ? 8'd255 : 8'd0;
          end
        end
      end
    end
  end

  // compare, the cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n)
      check <= 1'b0;
    else
      check <= large_read;
  end

  always_ff @(posedge clk) begin
    check_ones <= expect_ones;
    check_small <= !address[7];
  end

  // each SRAM's read word against the expected one
  assign mismatch[0] = check && weight_rdata[127:0] != {128{check_ones}};
  assign mismatch[1] = check && weight_rdata[255:128] != {128{check_ones}};
  assign mismatch[2] = check && check_small && queue_rdata[BEAT_BITS-1:0] != {BEAT_BITS{check_ones}};
  assign mismatch[3] = check && check_small && queue_rdata[2*BEAT_BITS-1:BEAT_BITS] != {BEAT_BITS{check_ones}};
  assign mismatch[4] = check && check_small && accumulate_rdata[RESULT_BITS/2-1:0] != {(RESULT_BITS/2){check_ones}};
  assign mismatch[5] = check && check_small && accumulate_rdata[RESULT_BITS-1:RESULT_BITS/2] != {(RESULT_BITS/2){check_ones}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      sram_failed <= '0;
    end
    else if (start) begin
      done <= 1'b0;
      sram_failed <= '0;
    end
    else begin
      sram_failed <= sram_failed | mismatch;
      if (ending)
        done <= 1'b1;
    end
  end

  // the tile's failure bit is the OR of the SRAMs' bits
  assign failed = |sram_failed;

  assign running = marching || ending;

endmodule
