`timescale 1ns/10ps

// Wrappers in place of the memory models for the march test on the
// netlists. Each holds the unchanged model, renamed <macro>_model, and
// follows march C- at the macro's pins. One instance, named by +bist_fault,
// can return a stuck bit, and a test can plant and remove more while it
// runs.

package bist_record;

  localparam int MEMORIES = 64;
  localparam int REORDER_TEST = 8;

  // march C- as one word sees it: w0 r0 w1 r1 w0 r0 w1 r1 w0 r0
  localparam int MARCH_STEPS = 10;

  bit    observing;
  int    enrolled;
  string name [MEMORIES];
  int    covering_test [MEMORIES];
  int    words [MEMORIES];
  int    bits [MEMORIES];
  int    complete_words [MEMORIES];
  int    reads [MEMORIES];
  int    writes [MEMORIES];
  int    wrong_reads [MEMORIES];
  int    order_errors [MEMORIES];
  int    unknown_pins [MEMORIES];
  string first_error [MEMORIES];
  string first_wrong_read [MEMORIES];
  realtime first_access [MEMORIES];
  realtime last_access [MEMORIES];

  string fault_name;
  int    fault_word = 77;
  int    fault_bit = 5;
  int    fault_value = 1;
  int    faults_planted;

  // faults planted while the test runs, one word and bit for each memory
  bit    stuck [MEMORIES];
  int    stuck_word [MEMORIES];
  int    stuck_bit [MEMORIES];
  bit    stuck_value [MEMORIES];

  // marches started again, so that each monitor begins every word again
  int    restarts;

  // the instance path below the cluster, without escapes
  function automatic string local_name(string path);
    string cleaned;
    int start;
    cleaned = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        cleaned = {cleaned, path.substr(index, index)};
    start = 0;
    for (int index = 0; index + 5 <= cleaned.len(); index++)
      if (cleaned.substr(index, index + 4) == ".dut.") begin
        start = index + 5;
        break;
      end
    return cleaned.substr(start, cleaned.len() - 1);
  endfunction

  function automatic int test_of(string local_path);
    for (int index = 0; index + 8 <= local_path.len(); index++)
      if (local_path.substr(index, index + 6) == "u_tile_")
        return local_path[index + 7] - "0";
    for (int index = 0; index + 9 <= local_path.len(); index++)
      if (local_path.substr(index, index + 8) == "u_reorder")
        return REORDER_TEST;
    return -1;
  endfunction

  function automatic int enroll(string path, int word_count, int bit_count);
    int id;
    if (enrolled == 0) begin
      void'($value$plusargs("bist_fault=%s", fault_name));
      void'($value$plusargs("bist_fault_word=%d", fault_word));
      void'($value$plusargs("bist_fault_bit=%d", fault_bit));
      void'($value$plusargs("bist_fault_value=%d", fault_value));
    end
    if (enrolled >= MEMORIES)
      $fatal(1, "more than %0d memories in the netlists", MEMORIES);
    id = enrolled;
    enrolled++;
    name[id] = local_name(path);
    covering_test[id] = test_of(name[id]);
    words[id] = word_count;
    bits[id] = bit_count;
    return id;
  endfunction

  function automatic bit planted(int id);
    if (fault_name != name[id])
      return 1'b0;
    faults_planted++;
    return 1'b1;
  endfunction

  function automatic void error(int id, string text);
    if (first_error[id] == "")
      first_error[id] = text;
  endfunction

  function automatic int find(string local_path);
    for (int id = 0; id < enrolled; id++)
      if (name[id] == local_path)
        return id;
    return -1;
  endfunction

  function automatic void plant(int id, int word, int bit_index, bit value);
    stuck[id] = 1'b1;
    stuck_word[id] = word;
    stuck_bit[id] = bit_index;
    stuck_value[id] = value;
  endfunction

  function automatic void remove_faults();
    for (int id = 0; id < MEMORIES; id++)
      stuck[id] = 1'b0;
  endfunction

  // Only between marches, with no access in flight.
  function automatic void restart();
    restarts++;
    for (int id = 0; id < enrolled; id++) begin
      complete_words[id] = 0;
      reads[id] = 0;
      writes[id] = 0;
      wrong_reads[id] = 0;
      order_errors[id] = 0;
      unknown_pins[id] = 0;
      first_error[id] = "";
      first_wrong_read[id] = "";
    end
  endfunction

endpackage

// One memory's pins against march C-: each word must see exactly the ten
// steps in order, with all-zero or all-one data under a full mask, and each
// read must return the value that its step expects. The read data are
// checked on the falling edge after the read.

module bist_march_monitor #(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  int                      id,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic [BITS-1:0]         read_data,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [BITS-1:0]         write_data,
  input  logic [BITS-1:0]         write_mask
);

  import bist_record::*;

  int unsigned step [WORDS];
  bit          read_pending;
  bit          read_expect_ones;
  int          read_word;
  int          restarts_seen;

  always @(posedge clk) begin
    read_pending <= 1'b0;
    if (restarts_seen != restarts) begin
      restarts_seen = restarts;
      foreach (step[word])
        step[word] = 0;
    end
    if (observing) begin
      if (read === 1'b1 || write === 1'b1) begin
        if (reads[id] + writes[id] == 0)
          first_access[id] = $realtime;
        last_access[id] = $realtime;
      end

      if ($isunknown(read) || $isunknown(write)) begin
        unknown_pins[id]++;
        error(id, $sformatf("unknown enable at %0t", $time));
      end

      if (read === 1'b1) begin
        reads[id]++;
        if ($isunknown(read_address)) begin
          unknown_pins[id]++;
          error(id, $sformatf("unknown read address at %0t", $time));
        end
        else if (step[read_address] >= MARCH_STEPS || step[read_address] % 2 != 1) begin
          order_errors[id]++;
          error(id, $sformatf("read of word %0d in march step %0d at %0t", read_address, step[read_address], $time));
        end
        else begin
          read_pending <= 1'b1;
          read_expect_ones <= (step[read_address] / 2) % 2 == 1;
          read_word <= read_address;
          step[read_address]++;
          if (step[read_address] == MARCH_STEPS)
            complete_words[id]++;
        end
      end

      if (write === 1'b1) begin
        writes[id]++;
        if ($isunknown(write_address)) begin
          unknown_pins[id]++;
          error(id, $sformatf("unknown write address at %0t", $time));
        end
        else if (step[write_address] >= MARCH_STEPS || step[write_address] % 2 != 0) begin
          order_errors[id]++;
          error(id, $sformatf("write of word %0d in march step %0d at %0t", write_address, step[write_address], $time));
        end
        else if (write_mask !== '1 || write_data !== {BITS{(step[write_address] / 2) % 2 == 1}}) begin
          order_errors[id]++;
          error(id, $sformatf("write of word %0d in march step %0d with data %h under mask %h at %0t",
                              write_address, step[write_address], write_data, write_mask, $time));
        end
        else begin
          step[write_address]++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (read_pending && read_data !== {BITS{read_expect_ones}}) begin
      wrong_reads[id]++;
      if (first_wrong_read[id] == "")
        first_wrong_read[id] = $sformatf("word %0d read as %h at %0t, all %0d expected", read_word, read_data, $time, read_expect_ones);
    end
  end

endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  int           id;
  bit           faulty;
  logic [7:0]   read_address;
  logic [127:0] model_rdata;
  logic         read;
  logic         write;

  initial begin
    id = bist_record::enroll($sformatf("%m"), 256, 128);
    faulty = bist_record::planted(id);
  end

  fakeram_256x128_model u_model (
    .clk    (clk),
    .ce_in  (ce_in),
    .we_in  (we_in),
    .addr_in(addr_in),
    .wd_in  (wd_in),
    .rd_out (model_rdata)
  );

  // stuck bit
  always @(posedge clk)
    if (ce_in && !we_in)
      read_address <= addr_in;

  always_comb begin
    rd_out = model_rdata;
    if (faulty && read_address == 8'(bist_record::fault_word))
      rd_out[bist_record::fault_bit] = 1'(bist_record::fault_value);
    if (bist_record::stuck[id] && read_address == 8'(bist_record::stuck_word[id]))
      rd_out[bist_record::stuck_bit[id]] = bist_record::stuck_value[id];
  end

  // one port: an unknown write enable leaves the kind of access unknown
  always_comb begin
    read = ce_in && !we_in;
    write = ce_in && we_in;
  end

  bist_march_monitor #(.WORDS(256), .BITS(128), .ADDRESS_BITS(8)) u_monitor (
    .clk          (clk),
    .id           (id),
    .read         (read),
    .read_address (addr_in),
    .read_data    (rd_out),
    .write        (write),
    .write_address(addr_in),
    .write_data   (wd_in),
    .write_mask   ('1)
  );

endmodule

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  int          id;
  bit          faulty;
  logic [6:0]  read_address;
  logic [63:0] model_rdata;

  initial begin
    id = bist_record::enroll($sformatf("%m"), 128, 64);
    faulty = bist_record::planted(id);
  end

  fakeregfile_128x64_model u_model (
    .rclk     (rclk),
    .ren_in   (ren_in),
    .raddr_in (raddr_in),
    .rdata_out(model_rdata),
    .wclk     (wclk),
    .wen_in   (wen_in),
    .waddr_in (waddr_in),
    .wdata_in (wdata_in),
    .wmask_in (wmask_in)
  );

  // stuck bit
  always @(posedge rclk)
    if (ren_in)
      read_address <= raddr_in;

  always_comb begin
    rdata_out = model_rdata;
    if (faulty && read_address == 7'(bist_record::fault_word))
      rdata_out[bist_record::fault_bit] = 1'(bist_record::fault_value);
    if (bist_record::stuck[id] && read_address == 7'(bist_record::stuck_word[id]))
      rdata_out[bist_record::stuck_bit[id]] = bist_record::stuck_value[id];
  end

  // both ports run on one clock in the design
  bist_march_monitor #(.WORDS(128), .BITS(64), .ADDRESS_BITS(7)) u_monitor (
    .clk          (rclk),
    .id           (id),
    .read         (ren_in),
    .read_address (raddr_in),
    .read_data    (rdata_out),
    .write        (wen_in),
    .write_address(waddr_in),
    .write_data   (wdata_in),
    .write_mask   (wmask_in)
  );

  always @(posedge rclk or posedge wclk)
    if (bist_record::observing && rclk !== wclk)
      bist_record::error(id, $sformatf("read and write clocks apart at %0t", $time));

endmodule

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  int          id;
  bit          faulty;
  logic [5:0]  read_address;
  logic [63:0] model_rdata;

  initial begin
    id = bist_record::enroll($sformatf("%m"), 64, 64);
    faulty = bist_record::planted(id);
  end

  fakeregfile_64x64_model u_model (
    .rclk     (rclk),
    .ren_in   (ren_in),
    .raddr_in (raddr_in),
    .rdata_out(model_rdata),
    .wclk     (wclk),
    .wen_in   (wen_in),
    .waddr_in (waddr_in),
    .wdata_in (wdata_in),
    .wmask_in (wmask_in)
  );

  // stuck bit
  always @(posedge rclk)
    if (ren_in)
      read_address <= raddr_in;

  always_comb begin
    rdata_out = model_rdata;
    if (faulty && read_address == 6'(bist_record::fault_word))
      rdata_out[bist_record::fault_bit] = 1'(bist_record::fault_value);
    if (bist_record::stuck[id] && read_address == 6'(bist_record::stuck_word[id]))
      rdata_out[bist_record::stuck_bit[id]] = bist_record::stuck_value[id];
  end

  // both ports run on one clock in the design
  bist_march_monitor #(.WORDS(64), .BITS(64), .ADDRESS_BITS(6)) u_monitor (
    .clk          (rclk),
    .id           (id),
    .read         (ren_in),
    .read_address (raddr_in),
    .read_data    (rdata_out),
    .write        (wen_in),
    .write_address(waddr_in),
    .write_data   (wdata_in),
    .write_mask   (wmask_in)
  );

  always @(posedge rclk or posedge wclk)
    if (bist_record::observing && rclk !== wclk)
      bist_record::error(id, $sformatf("read and write clocks apart at %0t", $time));

endmodule
