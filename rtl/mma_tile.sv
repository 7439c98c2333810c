module mma_tile
  import mma_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // dispatch
  input  logic                   dsp_valid,
  input  logic [1:0]             dsp_source,
  input  logic [BEAT_BITS-1:0]   dsp_data,
  input  logic                   dsp_first,
  input  logic                   dsp_last,
  input  logic [SLOT_BITS-1:0]   dsp_slot,
  input  logic [TAG_BITS-1:0]    dsp_tag,
  input  logic                   dsp_busy,
  output logic                   dsp_free_valid,
  output logic [1:0]             dsp_free_source,
  output logic [6:0]             dsp_free_beats,

  // results
  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  output logic [1:0]             res_port,
  output logic [SLOT_BITS-1:0]   res_slot,
  output logic [TAG_BITS-1:0]    res_tag,
  output logic                   res_last,
  input  logic                   res_credit,

  // configuration
  input  logic                   cfg_req_valid,
  input  logic                   cfg_req_write,
  input  logic [15:0]            cfg_req_addr,
  input  logic [31:0]            cfg_req_wdata,
  output logic                   cfg_rsp_valid,
  output logic [1:0]             cfg_rsp_resp,
  output logic [31:0]            cfg_rsp_rdata,
  output logic                   cfg_quiet,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  logic [6:0]                  slices;
  logic [6:0]                  groups;
  logic [7:0]                  batch;
  logic                        dispatch_busy;
  logic [PORTS-1:0][6:0]       complete;
  logic [PORTS-1:0][5:0]       write_pointer;
  logic                        take;
  logic [1:0]                  take_queue;
  logic [6:0]                  take_count;
  logic                        request;
  logic                        conflict;
  logic                        result_full;
  logic                        issue;
  logic [1:0]                  issue_queue;
  logic [5:0]                  issue_beat;
  logic [7:0]                  issue_block;
  logic                        issue_load;
  logic                        issue_first;
  logic                        issue_last;
  logic [5:0]                  issue_entry;
  logic [5:0]                  issue_token;
  logic [5:0]                  issue_group;
  logic                        issue_group_last;
  logic                        array_load;
  logic                        sequencer_idle;
  logic [BEAT_BITS-1:0]        beat;
  logic [1:0]                  meta_queue;
  logic [5:0]                  meta_token;
  logic [SLOT_BITS-1:0]        meta_slot;
  logic [TAG_BITS-1:0]         meta_tag;
  logic [255:0]                weights;
  logic                        array_enable;
  logic [COLUMNS*SUM_BITS-1:0] sums;
  logic                        pipeline_busy;
  logic                        result_valid;
  logic [RESULT_BITS-1:0]      result;
  logic                        results_empty;
  logic                        credits_full;
  logic                        weight_read;
  logic                        weight_write;
  logic [7:0]                  weight_line;
  logic                        weight_half;
  logic [127:0]                weight_data;
  logic                        bist_start;
  logic                        bist_running;
  logic                        bist_done;
  logic                        bist_failed;
  logic [5:0]                  bist_sram_failed;
  logic                        bist_active;
  logic [7:0]                  bist_address;
  logic                        bist_large_read;
  logic                        bist_large_write;
  logic                        bist_small_read;
  logic                        bist_small_write;
  logic                        bist_ones;
  logic [2*BEAT_BITS-1:0]      queue_rdata;
  logic [RESULT_BITS-1:0]      accumulate_rdata;
  logic                        idle_now;
  logic                        reset_n;

  // reset at the port edge
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // queues
  tile_queue u_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .dsp_valid    (dsp_valid),
    .dsp_source   (dsp_source),
    .dsp_data     (dsp_data),
    .dsp_first    (dsp_first),
    .dsp_last     (dsp_last),
    .dsp_slot     (dsp_slot),
    .dsp_tag      (dsp_tag),
    .dsp_busy     (dsp_busy),
    .busy         (dispatch_busy),
    .complete     (complete),
    .write_pointer(write_pointer),
    .take         (take),
    .take_queue   (take_queue),
    .take_count   (take_count),
    .request      (request),
    .read         (issue),
    .read_queue   (issue_queue),
    .read_beat    (issue_beat),
    .conflict     (conflict),
    .beat         (beat),
    .meta_queue   (meta_queue),
    .meta_token   (meta_token),
    .meta_slot    (meta_slot),
    .meta_tag     (meta_tag),
    .bist_active  (bist_active),
    .bist_read    (bist_small_read),
    .bist_write   (bist_small_write),
    .bist_address (bist_address[6:0]),
    .bist_ones    (bist_ones),
    .bist_rdata   (queue_rdata)
  );

  // sequencer
  tile_seq u_seq (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .slices          (slices),
    .groups          (groups),
    .batch           (batch),
    .complete        (complete),
    .write_pointer   (write_pointer),
    .take            (take),
    .take_queue      (take_queue),
    .take_count      (take_count),
    .request         (request),
    .conflict        (conflict),
    .result_full     (result_full),
    .issue           (issue),
    .issue_queue     (issue_queue),
    .issue_beat      (issue_beat),
    .issue_block     (issue_block),
    .issue_load      (issue_load),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_entry     (issue_entry),
    .issue_token     (issue_token),
    .issue_group     (issue_group),
    .issue_group_last(issue_group_last),
    .array_load      (array_load),
    .free_valid      (dsp_free_valid),
    .free_source     (dsp_free_source),
    .free_beats      (dsp_free_beats),
    .idle            (sequencer_idle)
  );

  // weights
  weight_store u_weights (
    .clk         (clk),
    .read        (issue && issue_load),
    .block       (issue_block),
    .cfg_read    (weight_read),
    .cfg_write   (weight_write),
    .cfg_line    (weight_line),
    .cfg_half    (weight_half),
    .cfg_data    (weight_data),
    .bist_active (bist_active),
    .bist_read   (bist_large_read),
    .bist_write  (bist_large_write),
    .bist_address(bist_address),
    .bist_ones   (bist_ones),
    .rdata       (weights)
  );

  // array
  pe_array u_array (
    .clk      (clk),
    .test_mode(test_mode),
    .enable   (array_enable),
    .beat     (beat),
    .load     (array_load),
    .weights  (weights),
    .sums     (sums)
  );

  // accumulators
  accumulate u_accumulate (
    .clk         (clk),
    .rst_n       (reset_n),
    .issue       (issue),
    .issue_first (issue_first),
    .issue_last  (issue_last),
    .issue_entry (issue_entry),
    .busy        (pipeline_busy),
    .array_enable(array_enable),
    .sums        (sums),
    .result_valid(result_valid),
    .result      (result),
    .bist_active (bist_active),
    .bist_read   (bist_small_read),
    .bist_write  (bist_small_write),
    .bist_address(bist_address[6:0]),
    .bist_ones   (bist_ones),
    .bist_rdata  (accumulate_rdata)
  );

  // results
  result_out u_results (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .reserve      (issue && issue_last),
    .reserve_port (issue_queue),
    .reserve_token(issue_token),
    .reserve_group(issue_group),
    .reserve_last (issue_group_last),
    .full         (result_full),
    .empty        (results_empty),
    .meta_queue   (meta_queue),
    .meta_token   (meta_token),
    .meta_slot    (meta_slot),
    .meta_tag     (meta_tag),
    .result_valid (result_valid),
    .result       (result),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_port     (res_port),
    .res_slot     (res_slot),
    .res_tag      (res_tag),
    .res_last     (res_last),
    .res_credit   (res_credit),
    .credits_full (credits_full)
  );

  // registers
  assign idle_now = !dispatch_busy && sequencer_idle && !pipeline_busy && results_empty && credits_full && !bist_running;

  tile_regs u_regs (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr (cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_resp (cfg_rsp_resp),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .cfg_quiet    (cfg_quiet),
    .idle_now     (idle_now),
    .slices       (slices),
    .groups       (groups),
    .batch        (batch),
    .bist_start   (bist_start),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_failed  (bist_failed),
    .bist_sram_failed(bist_sram_failed),
    .weight_read  (weight_read),
    .weight_write (weight_write),
    .weight_line  (weight_line),
    .weight_half  (weight_half),
    .weight_data  (weight_data),
    .weight_rdata (weights)
  );

  // march test
  mbist u_bist (
    .clk             (clk),
    .rst_n           (reset_n),
    .start           (bist_start),
    .running         (bist_running),
    .done            (bist_done),
    .failed          (bist_failed),
    .sram_failed     (bist_sram_failed),
    .active          (bist_active),
    .address         (bist_address),
    .large_read      (bist_large_read),
    .large_write     (bist_large_write),
    .small_read      (bist_small_read),
    .small_write     (bist_small_write),
    .ones            (bist_ones),
    .weight_rdata    (weights),
    .queue_rdata     (queue_rdata),
    .accumulate_rdata(accumulate_rdata)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
