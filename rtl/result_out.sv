module result_out
  import mma_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // entry reserved by a last-slice beat
  input  logic                   reserve,
  input  logic [1:0]             reserve_port,
  input  logic [5:0]             reserve_token,
  input  logic [5:0]             reserve_group,
  input  logic                   reserve_last,
  output logic                   full,
  output logic                   empty,

  // token metadata
  output logic [1:0]             meta_queue,
  output logic [5:0]             meta_token,
  input  logic [SLOT_BITS-1:0]   meta_slot,
  input  logic [TAG_BITS-1:0]    meta_tag,

  // sums of the last slice
  input  logic                   result_valid,
  input  logic [RESULT_BITS-1:0] result,

  // to the spine
  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  output logic [1:0]             res_port,
  output logic [SLOT_BITS-1:0]   res_slot,
  output logic [TAG_BITS-1:0]    res_tag,
  output logic                   res_last,
  input  logic                   res_credit,
  output logic                   credits_full
);

  localparam int PB = RESULT_POINTER_BITS;

  logic                   described;
  logic [1:0]             describe_port;
  logic [5:0]             describe_token;
  logic [5:0]             describe_group;
  logic                   describe_last;
  logic [RESULT_BITS-1:0] entry_data [RESULT_DEPTH];
  logic [1:0]             entry_port [RESULT_DEPTH];
  logic [SLOT_BITS-1:0]   entry_slot [RESULT_DEPTH];
  logic [TAG_BITS-1:0]    entry_tag [RESULT_DEPTH];
  logic                   entry_last [RESULT_DEPTH];
  logic [PB-1:0]          describe_pointer;
  logic [PB-1:0]          data_pointer;
  logic [PB-1:0]          read_pointer;
  logic [PB-1:0]          reserved;
  logic [PB-1:0]          waiting;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_in;
  logic                   send;
  logic                   send_clock;
  logic [RESULT_BITS-1:0] head_data;
  logic [1:0]             head_port;
  logic [SLOT_BITS-1:0]   head_slot;
  logic [TAG_BITS-1:0]    head_tag;
  logic                   head_last;

  function automatic logic [PB-1:0] advance(logic [PB-1:0] pointer);
    return pointer == PB'(RESULT_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // descriptor, looked up the cycle after the reservation
  always_ff @(posedge clk) begin
    if (!rst_n)
      described <= 1'b0;
    else
      described <= reserve;
  end

  always_ff @(posedge clk) begin
    describe_port <= reserve_port;
    describe_token <= reserve_token;
    describe_group <= reserve_group;
    describe_last <= reserve_last;
  end

  assign meta_queue = describe_port;
  assign meta_token = describe_token;

  // Sums arrive in reservation order. An entry's description and its sums
  // are written in different cycles, so each has its own clock gate.
  for (genvar k = 0; k < RESULT_DEPTH; k++) begin : g_entry
    logic                   describe_write;
    logic                   data_write;
    logic                   describe_clock;
    logic                   data_clock;
    logic [1:0]             stored_port;
    logic [SLOT_BITS-1:0]   stored_slot;
    logic [TAG_BITS-1:0]    stored_tag;
    logic                   stored_last;
    logic [RESULT_BITS-1:0] stored_data;

    assign describe_write = described && describe_pointer == PB'(k);
    assign data_write = result_valid && data_pointer == PB'(k);

    clock_gate u_describe_gate (
      .clk        (clk),
      .enable     (describe_write),
      .test_enable(test_mode),
      .gclk       (describe_clock)
    );

    clock_gate u_data_gate (
      .clk        (clk),
      .enable     (data_write),
      .test_enable(test_mode),
      .gclk       (data_clock)
    );

    always_ff @(posedge describe_clock) begin
      stored_port <= describe_port;
      stored_slot <= meta_slot + describe_group;
      stored_tag <= meta_tag;
      stored_last <= describe_last;
    end

    always_ff @(posedge data_clock) begin
      stored_data <= result;
    end

    assign entry_port[k] = stored_port;
    assign entry_slot[k] = stored_slot;
    assign entry_tag[k] = stored_tag;
    assign entry_last[k] = stored_last;
    assign entry_data[k] = stored_data;
  end

  // pointers and counts
  assign send = waiting != '0 && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      describe_pointer <= '0;
      data_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
      waiting <= '0;
      credits <= CREDIT_BITS'(RESULT_CREDITS);
      credit_in <= 1'b0;
    end
    else begin
      if (described)
        describe_pointer <= advance(describe_pointer);

      if (result_valid)
        data_pointer <= advance(data_pointer);

      if (send)
        read_pointer <= advance(read_pointer);

      reserved <= reserved + PB'(reserve) - PB'(send);
      waiting <= waiting + PB'(result_valid) - PB'(send);
      credits <= credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(send);
      credit_in <= res_credit;
    end
  end

  assign full = reserved == PB'(RESULT_DEPTH);
  assign empty = reserved == '0;
  assign credits_full = credits == CREDIT_BITS'(RESULT_CREDITS);

  // oldest entry
  always_comb begin
    head_data = '0;
    head_port = '0;
    head_slot = '0;
    head_tag = '0;
    head_last = 1'b0;
    for (int k = 0; k < RESULT_DEPTH; k++) begin
      if (read_pointer == PB'(k)) begin
        head_data = entry_data[k];
        head_port = entry_port[k];
        head_slot = entry_slot[k];
        head_tag = entry_tag[k];
        head_last = entry_last[k];
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_port <= '0;
      res_slot <= '0;
      res_tag <= '0;
      res_last <= 1'b0;
    end
    else begin
      res_valid <= send;
      if (send) begin
        res_port <= head_port;
        res_slot <= head_slot;
        res_tag <= head_tag;
        res_last <= head_last;
      end
    end
  end

  clock_gate u_send_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(test_mode),
    .gclk       (send_clock)
  );

  always_ff @(posedge send_clock) begin
    res_data <= head_data;
  end

endmodule
