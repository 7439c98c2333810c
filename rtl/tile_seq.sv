module tile_seq
  import mma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // configuration
  input  logic [6:0]            slices,
  input  logic [6:0]            groups,
  input  logic [7:0]            batch,

  // queues
  input  logic [PORTS-1:0][6:0] complete,
  input  logic [PORTS-1:0][5:0] write_pointer,
  output logic                  take,
  output logic [1:0]            take_queue,
  output logic [6:0]            take_count,

  // beat issue
  output logic                  request,
  input  logic                  conflict,
  input  logic                  result_full,
  output logic                  issue,
  output logic [1:0]            issue_queue,
  output logic [5:0]            issue_beat,
  output logic [7:0]            issue_block,
  output logic                  issue_load,
  output logic                  issue_first,
  output logic                  issue_last,
  output logic [5:0]            issue_entry,
  output logic [5:0]            issue_token,
  output logic [5:0]            issue_group,
  output logic                  issue_group_last,
  output logic                  array_load,

  // frees
  output logic                  free_valid,
  output logic [1:0]            free_source,
  output logic [6:0]            free_beats,

  output logic                  idle
);

  logic                  active;
  logic [1:0]            queue;
  logic [5:0]            head;
  logic [5:0]            token_head;
  logic [5:0]            token_final;
  logic [5:0]            group;
  logic [5:0]            slice;
  logic [5:0]            token;
  logic [5:0]            slice_beat;
  logic [5:0]            beat;
  logic [5:0]            pointer;
  logic [7:0]            block;
  logic                  first_slice;
  logic                  last_slice;
  logic                  last_group;
  logic                  last_token;
  logic [PORTS-1:0][5:0] beat_heads;
  logic [PORTS-1:0][5:0] token_heads;
  logic [1:0]            served;
  logic                  go;
  logic                  finish;
  logic [PORTS-1:0]      ready;
  logic [PORTS-1:0]      drained;
  logic                  start;
  logic [1:0]            pick;
  logic [6:0]            count;
  logic                  same_queue;
  logic [5:0]            start_beat;
  logic [5:0]            start_token;
  logic [5:0]            used;

  // A last-slice beat goes only with a result entry free for it, because
  // nothing stops the array once a beat is read.
  assign go = active && !conflict && !(last_slice && result_full);
  assign finish = go && last_token && last_slice && last_group;

  // round robin over queues with complete tokens
  for (genvar q = 0; q < PORTS; q++) begin : g_queue
    assign ready[q] = complete[q] != 7'd0;
    assign drained[q] = write_pointer[q] == beat_heads[q];
  end

  always_comb begin
    pick = served;
    for (int k = PORTS; k >= 1; k--) begin
      if (ready[2'(served + 2'(k))])
        pick = 2'(served + 2'(k));
    end
  end

  assign start = |ready && (!active || finish);
  assign count = {1'b0, complete[pick]} < batch ? complete[pick] : batch[6:0];

  // the next batch may follow on the queue that is just finishing
  assign same_queue = active && pick == queue;
  assign start_beat = same_queue ? beat + 6'd1 : beat_heads[pick];
  assign start_token = same_queue ? pointer + 6'd1 : token_heads[pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      served <= '0;
    end
    else begin
      if (start)
        active <= 1'b1;
      else if (finish)
        active <= 1'b0;

      if (start)
        served <= pick;
    end
  end

  // heads of each queue, a clock gate each, held open in reset
  for (genvar q = 0; q < PORTS; q++) begin : g_heads
    logic       head_write;
    logic       head_clock;
    logic [5:0] stored_beat;
    logic [5:0] stored_token;

    assign head_write = !rst_n || (finish && queue == 2'(q));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (head_write),
      .test_enable(test_mode),
      .gclk       (head_clock)
    );

    always_ff @(posedge head_clock) begin
      if (!rst_n) begin
        stored_beat <= '0;
        stored_token <= '0;
      end
      else begin
        stored_beat <= beat + 6'd1;
        stored_token <= pointer + 6'd1;
      end
    end

    assign beat_heads[q] = stored_beat;
    assign token_heads[q] = stored_token;
  end

  // loop over groups, slices and tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      head <= '0;
      token_head <= '0;
      token_final <= '0;
      group <= '0;
      slice <= '0;
      token <= '0;
      slice_beat <= '0;
      beat <= '0;
      pointer <= '0;
      block <= '0;
      first_slice <= 1'b0;
      last_slice <= 1'b0;
      last_group <= 1'b0;
      last_token <= 1'b0;
    end
    else if (start) begin
      queue <= pick;
      head <= start_beat;
      token_head <= start_token;
      token_final <= 6'(count - 7'd1);
      group <= '0;
      slice <= '0;
      token <= '0;
      slice_beat <= start_beat;
      beat <= start_beat;
      pointer <= start_token;
      block <= '0;
      first_slice <= 1'b1;
      last_slice <= slices == 7'd1;
      last_group <= groups == 7'd1;
      last_token <= count == 7'd1;
    end
    else if (go && !last_token) begin
      token <= token + 6'd1;
      pointer <= pointer + 6'd1;
      beat <= beat + slices[5:0];
      last_token <= token + 6'd1 == token_final;
    end
    else if (go && !last_slice) begin
      token <= '0;
      pointer <= token_head;
      slice <= slice + 6'd1;
      slice_beat <= slice_beat + 6'd1;
      beat <= slice_beat + 6'd1;
      block <= block + 8'd1;
      first_slice <= 1'b0;
      last_slice <= 7'(slice) + 7'd2 == slices;
      last_token <= token_final == 6'd0;
    end
    else if (go && !last_group) begin
      token <= '0;
      pointer <= token_head;
      slice <= '0;
      slice_beat <= head;
      beat <= head;
      block <= block + 8'd1;
      group <= group + 6'd1;
      first_slice <= 1'b1;
      last_slice <= slices == 7'd1;
      last_group <= 7'(group) + 7'd2 == groups;
      last_token <= token_final == 6'd0;
    end
  end

  assign take = start;
  assign take_queue = pick;
  assign take_count = count;

  assign request = active;
  assign issue = go;
  assign issue_queue = queue;
  assign issue_beat = beat;
  assign issue_block = block;
  assign issue_load = token == 6'd0;
  assign issue_first = first_slice;
  assign issue_last = last_slice;
  assign issue_entry = token;
  assign issue_token = pointer;
  assign issue_group = group;
  assign issue_group_last = last_group;

  // strobe for the array, with the read data
  always_ff @(posedge clk) begin
    if (!rst_n)
      array_load <= 1'b0;
    else
      array_load <= go && issue_load;
  end

  // a batch's beats are freed once its last beat is read; 0 stands for 64
  assign used = beat + 6'd1 - head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_source <= '0;
      free_beats <= '0;
    end
    else begin
      free_valid <= finish;
      if (finish) begin
        free_source <= queue;
        free_beats <= {used == 6'd0, used};
      end
    end
  end

  assign idle = !active && &drained;

endmodule
