package virus_counts_pkg;

  localparam int KINDS = 4;
  localparam int WEIGHT = 0;
  localparam int QUEUE = 1;
  localparam int ACCUMULATOR = 2;
  localparam int REORDER = 3;

  bit              counting = 1'b0;
  int unsigned     cycles = 0;
  int unsigned     memories [KINDS] = '{default: 0};
  int unsigned     reads [KINDS] = '{default: 0};
  int unsigned     writes [KINDS] = '{default: 0};
  int unsigned     multipliers = 0;
  longint unsigned toggled_bits = 0;

endpackage

// enables of one SRAM, sampled at the falling edge before the edge they act on
module virus_memory_probe #(
  parameter int KIND = -1
)
(
  input logic read,
  input logic write
);

  int kind;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // a 128x64 file is an accumulator under u_accumulate, else a queue
  initial begin
    kind = KIND;
    if (kind < 0)
      kind = contains($sformatf("%m"), "u_accumulate") ? virus_counts_pkg::ACCUMULATOR : virus_counts_pkg::QUEUE;
    virus_counts_pkg::memories[kind]++;
  end

  always @(negedge virus_rates_tb.bench.clk) begin
    if (virus_counts_pkg::counting) begin
      if (read === 1'b1)
        virus_counts_pkg::reads[kind]++;
      if (write === 1'b1)
        virus_counts_pkg::writes[kind]++;
    end
  end

endmodule

// both multiplier inputs of one PE, against their values a cycle before
module virus_operand_probe (
  input logic [7:0] activation,
  input logic [7:0] weight
);

  logic [15:0] previous = '0;

  initial
    virus_counts_pkg::multipliers++;

  always @(negedge virus_rates_tb.bench.clk) begin
    if (virus_counts_pkg::counting)
      virus_counts_pkg::toggled_bits += longint'($countones({activation, weight} ^ previous));
    previous = {activation, weight};
  end

endmodule

bind fakeram_256x128 virus_memory_probe #(.KIND(virus_counts_pkg::WEIGHT)) u_virus_probe (
  .read (ce_in && !we_in),
  .write(ce_in && we_in)
);

bind fakeregfile_128x64 virus_memory_probe u_virus_probe (
  .read (ren_in),
  .write(wen_in)
);

bind fakeregfile_64x64 virus_memory_probe #(.KIND(virus_counts_pkg::REORDER)) u_virus_probe (
  .read (ren_in),
  .write(wen_in)
);

bind pe virus_operand_probe u_virus_probe (
  .activation(activation_out),
  .weight    (weight)
);

module virus_rates_tb;

  import virus_counts_pkg::*;

  localparam string NAMES [KINDS] = '{"weight", "queue", "accumulator", "reorder"};

  // every access rate and the toggle share must reach this share of what the stream allows
  real share = 0.97;
  real read_bound [KINDS] = '{1.0, 1.0, 0.0, 1.0};
  real write_bound [KINDS] = '{0.0, 0.5, 0.5, 1.0};

  bit judged = 1'b0;

  mma_tb bench ();

  always @(bench.window_open)
    counting = bench.window_open;

  always @(negedge bench.clk)
    if (counting)
      cycles++;

  // judged as the window closes, so that a shortfall fails the bench's run
  always @(negedge bench.window_open) begin
    real read_rate;
    real write_rate;
    real toggle_share;
    void'($value$plusargs("share=%f", share));
    judged = 1'b1;
    $display("window: %0d cycles", cycles);
    for (int k = 0; k < KINDS; k++) begin
      if (memories[k] == 0 || cycles == 0) begin
        mma_bench_pkg::fail($sformatf("no %s SRAM or no cycle counted", NAMES[k]));
        continue;
      end
      read_rate = real'(reads[k]) / (real'(memories[k]) * real'(cycles));
      write_rate = real'(writes[k]) / (real'(memories[k]) * real'(cycles));
      $display("%s SRAMs: %0d, %0d reads and %0d writes, %0.4f and %0.4f a cycle each, bounds %0.3f and %0.3f",
               NAMES[k], memories[k], reads[k], writes[k], read_rate, write_rate, read_bound[k], write_bound[k]);
      if (read_rate < share * read_bound[k] || write_rate < share * write_bound[k])
        mma_bench_pkg::fail($sformatf("%s SRAMs below %0.2f of their bounds", NAMES[k], share));
    end
    toggle_share = real'(toggled_bits) / (16.0 * real'(multipliers) * real'(cycles));
    $display("multiplier inputs: %0d PEs, %0d bit toggles, %0.4f of their bits a cycle", multipliers, toggled_bits, toggle_share);
    if (multipliers == 0 || toggle_share < share)
      mma_bench_pkg::fail($sformatf("multiplier toggle share %0.3f of %0d PEs below %0.2f", toggle_share, multipliers, share));
  end

  final
    if (!judged)
      $error("the run had no stream window to count");

endmodule
