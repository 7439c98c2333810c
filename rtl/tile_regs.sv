module tile_regs
  import mma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // configuration bus
  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [15:0]  cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [1:0]   cfg_rsp_resp,
  output logic [31:0]  cfg_rsp_rdata,
  output logic         cfg_quiet,

  // registers
  input  logic         idle_now,
  output logic [6:0]   slices,
  output logic [6:0]   groups,
  output logic [7:0]   batch,

  // march test
  output logic         bist_start,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_failed,
  input  logic [5:0]   bist_sram_failed,

  // weight store
  output logic         weight_read,
  output logic         weight_write,
  output logic [7:0]   weight_line,
  output logic         weight_half,
  output logic [127:0] weight_data,
  input  logic [255:0] weight_rdata
);

  typedef enum logic [2:0] {
    TARGET_WEIGHT,
    TARGET_CTRL,
    TARGET_STATUS,
    TARGET_SLICES,
    TARGET_GROUPS,
    TARGET_BATCH,
    TARGET_BIST,
    TARGET_NONE
  } target_t;

  logic        request;
  logic        request_write;
  logic        request_clock;
  logic        checked_clock;
  logic        response_clock;
  logic [15:0] request_address;
  logic [31:0] request_data;
  target_t     request_target;
  logic        value_small;
  logic        value_shape;
  logic        value_batch;
  logic [6:0]  factor;
  logic [13:0] product;
  logic        refused;
  logic [1:0]  verdict;
  logic        checked;
  logic        checked_write;
  logic [12:2] checked_address;
  logic [31:0] checked_data;
  logic [1:0]  checked_resp;
  target_t     checked_target;
  logic        accepted;
  logic        read_pending;
  logic        idle;
  logic        enable;
  logic        enable_next;
  logic [95:0] staging;
  logic [31:0] register_value;
  logic [31:0] weight_word;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= cfg_req_valid;
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (cfg_req_valid),
    .test_enable(test_mode),
    .gclk       (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= cfg_req_write;
    request_address <= cfg_req_addr;
    request_data <= cfg_req_wdata;
  end

  // decode
  always_comb begin
    if (request_address[15:13] == 3'd0)
      request_target = TARGET_WEIGHT;
    else begin
      case (request_address[15:2])
        14'h0800: request_target = TARGET_CTRL;
        14'h0801: request_target = TARGET_STATUS;
        14'h0802: request_target = TARGET_SLICES;
        14'h0803: request_target = TARGET_GROUPS;
        14'h0804: request_target = TARGET_BATCH;
        14'h0805: request_target = TARGET_BIST;
        default:  request_target = TARGET_NONE;
      endcase
    end
  end

  // value checks
  assign value_small = request_data[31:7] == '0 && request_data[6:0] != '0 && request_data[6:0] <= 7'd64;
  assign value_batch = request_data[31:8] == '0 && request_data[7:0] != '0 && request_data[7:0] <= 8'd128;
  assign factor = request_target == TARGET_SLICES ? groups : slices;
  assign product = request_data[6:0] * factor;
  assign value_shape = value_small && product <= 14'd256;

  always_comb begin
    refused = 1'b0;
    case (request_target)
      TARGET_WEIGHT: refused = !cfg_quiet;
      TARGET_CTRL:   refused = request_write && request_data[0] && bist_running;
      TARGET_SLICES: refused = request_write && !(cfg_quiet && value_shape);
      TARGET_GROUPS: refused = request_write && !(cfg_quiet && value_shape);
      TARGET_BATCH:  refused = request_write && !(cfg_quiet && value_batch);
      TARGET_BIST:   refused = request_write && request_data[0] && !cfg_quiet;
      default:       refused = 1'b0;
    endcase
  end

  always_comb begin
    if (request_target == TARGET_NONE || (request_write && request_target == TARGET_STATUS))
      verdict = RESP_DECERR;
    else if (refused)
      verdict = RESP_SLVERR;
    else
      verdict = RESP_OKAY;
  end

  // checked access
  always_ff @(posedge clk) begin
    if (!rst_n)
      checked <= 1'b0;
    else
      checked <= request;
  end

  clock_gate u_checked_gate (
    .clk        (clk),
    .enable     (request),
    .test_enable(test_mode),
    .gclk       (checked_clock)
  );

  always_ff @(posedge checked_clock) begin
    checked_write <= request_write;
    checked_address <= request_address[12:2];
    checked_data <= request_data;
    checked_resp <= verdict;
    checked_target <= request_target;
  end

  assign accepted = checked && checked_resp == RESP_OKAY;

  // registers
  assign enable_next = (accepted && checked_write && checked_target == TARGET_CTRL) ? checked_data[0] : enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      slices <= 7'd1;
      groups <= 7'd1;
      batch <= 8'd1;
    end
    else begin
      enable <= enable_next;

      if (accepted && checked_write) begin
        case (checked_target)
          TARGET_SLICES: slices <= checked_data[6:0];
          TARGET_GROUPS: groups <= checked_data[6:0];
          TARGET_BATCH:  batch <= checked_data[7:0];
          default: ;
        endcase
      end
    end
  end

  // weight staging, a clock gate for each word, held open in reset
  for (genvar w = 0; w < 3; w++) begin : g_staging
    logic        staging_write;
    logic        staging_clock;
    logic [31:0] stored;

    assign staging_write = !rst_n || (accepted && checked_write && checked_target == TARGET_WEIGHT && checked_address[3:2] == 2'(w));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (staging_write),
      .test_enable(test_mode),
      .gclk       (staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      if (!rst_n)
        stored <= '0;
      else
        stored <= checked_data;
    end

    assign staging[32*w +: 32] = stored;
  end

  assign bist_start = accepted && checked_write && checked_target == TARGET_BIST && checked_data[0];

  // weight store, the fourth word of a line writes it
  assign weight_write = accepted && checked_write && checked_target == TARGET_WEIGHT && checked_address[3:2] == 2'd3;
  assign weight_read = accepted && !checked_write && checked_target == TARGET_WEIGHT;
  assign weight_line = checked_address[12:5];
  assign weight_half = checked_address[4];
  assign weight_data = {checked_data, staging};
  assign weight_word = weight_rdata[128*checked_address[4] + 32*checked_address[3:2] +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= weight_read;
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      cfg_quiet <= 1'b1;
    end
    else begin
      idle <= idle_now;
      cfg_quiet <= !enable_next && idle_now;
    end
  end

  always_comb begin
    case (checked_target)
      TARGET_CTRL:   register_value = {31'd0, enable};
      TARGET_STATUS: register_value = {22'd0, bist_sram_failed, bist_failed, bist_done, bist_running, idle};
      TARGET_SLICES: register_value = {25'd0, slices};
      TARGET_GROUPS: register_value = {25'd0, groups};
      TARGET_BATCH:  register_value = {24'd0, batch};
      default:       register_value = '0;
    endcase
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_rsp_valid <= 1'b0;
    else
      cfg_rsp_valid <= (checked && !weight_read) || read_pending;
  end

  // response code and data, a clock gate held open in reset
  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (!rst_n || read_pending || checked),
    .test_enable(test_mode),
    .gclk       (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!rst_n) begin
      cfg_rsp_resp <= RESP_OKAY;
      cfg_rsp_rdata <= '0;
    end
    else if (read_pending) begin
      cfg_rsp_resp <= RESP_OKAY;
      cfg_rsp_rdata <= weight_word;
    end
    else begin
      cfg_rsp_resp <= checked_resp;
      cfg_rsp_rdata <= accepted && !checked_write ? register_value : '0;
    end
  end

endmodule
