module ctl_bridge
  import mma_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // four-phase handshake with the control side
  input  logic                   request,
  input  logic                   request_write,
  input  logic [19:2]            request_address,
  input  logic [31:0]            request_wdata,
  input  logic                   request_strobe_full,
  output logic                   busy,
  output logic                   done,
  output logic [1:0]             resp,
  output logic [31:0]            rdata,

  // tile configuration ports
  output logic [TILES-1:0]       cfg_req_valid,
  output logic [TILES-1:0]       cfg_req_write,
  output logic [TILES-1:0][15:0] cfg_req_addr,
  output logic [TILES-1:0][31:0] cfg_req_wdata,
  input  logic [TILES-1:0]       cfg_rsp_valid,
  input  logic [TILES-1:0][1:0]  cfg_rsp_resp,
  input  logic [TILES-1:0][31:0] cfg_rsp_rdata,
  input  logic [TILES-1:0]       cfg_quiet,
  output logic                   tiles_quiet,

  // cluster registers
  output logic                   register_valid,
  output logic                   register_write,
  output logic [15:2]            register_offset,
  output logic [31:0]            register_wdata,
  input  logic [1:0]             register_resp,
  input  logic [31:0]            register_rdata,
  input  logic                   rbist_running,

  // dispatch copies of ENABLE, SLICES and GROUPS
  output logic                   copy_write,
  output logic [2:0]             copy_tile,
  output logic [1:0]             copy_field,
  output logic [6:0]             copy_value
);

  localparam logic [15:2] CTRL_WORD = 14'h0800;
  localparam logic [15:2] SLICES_WORD = 14'h0802;
  localparam logic [15:2] GROUPS_WORD = 14'h0803;
  localparam int HALVES = 2;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TILE,
    COPY,
    REGISTER,
    DONE
  } state_t;

  state_t                          state;
  logic                            access_write;
  logic                            access_load;
  logic                            access_clock;
  logic                            result_load;
  logic                            result_clock;
  logic [1:0]                      result_resp;
  logic [31:0]                     result_rdata;
  logic [19:2]                     access_address;
  logic [31:0]                     access_wdata;
  logic                            access_strobe_full;
  logic [2:0]                      access_tile;
  logic [15:2]                     access_offset;
  logic                            tile_window;
  logic                            cluster_window;
  logic                            enable_set;
  logic                            copied_register;
  logic [TILES-1:0]                issue_valid;
  logic [TILES-1:0]                half_valid;
  logic [HALVES-1:0]               half_write;
  logic [HALVES-1:0][15:0]         half_addr;
  logic [HALVES-1:0][31:0]         half_wdata;
  logic [HALVES-1:0]               half_rsp_valid;
  logic [HALVES-1:0][1:0]          half_rsp_resp;
  logic [HALVES-1:0][31:0]         half_rsp_rdata;
  logic [HALVES-1:0]               half_quiet;
  logic                            tile_rsp_valid;
  logic [1:0]                      tile_rsp_resp;
  logic [31:0]                     tile_rsp_rdata;

  // decode
  assign access_tile = access_address[18:16];
  assign access_offset = access_address[15:2];
  assign tile_window = !access_address[19];
  assign cluster_window = access_address[19:16] == 4'h8;
  assign enable_set = access_write && access_offset == CTRL_WORD && access_wdata[0];
  assign copied_register = access_offset == CTRL_WORD || access_offset == SLICES_WORD || access_offset == GROUPS_WORD;

  assign register_write = access_write;
  assign register_offset = access_offset;
  assign register_wdata = access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      issue_valid <= '0;
      register_valid <= 1'b0;
      copy_write <= 1'b0;
      copy_tile <= '0;
      copy_field <= '0;
      copy_value <= '0;
    end
    else begin
      issue_valid <= '0;
      register_valid <= 1'b0;
      copy_write <= 1'b0;

      case (state)
        // the payload is captured, so a reset of the control side cannot cut it
        IDLE: begin
          if (request) begin
            busy <= 1'b1;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (access_write && !access_strobe_full) begin
            done <= 1'b1;
            state <= DONE;
          end
          else if (tile_window && enable_set && rbist_running) begin
            done <= 1'b1;
            state <= DONE;
          end
          else if (tile_window) begin
            issue_valid[access_tile] <= 1'b1;
            state <= TILE;
          end
          else if (cluster_window) begin
            register_valid <= 1'b1;
            state <= REGISTER;
          end
          else begin
            done <= 1'b1;
            state <= DONE;
          end
        end

        // an accepted write of ENABLE, SLICES or GROUPS also writes the copy
        TILE: begin
          if (tile_rsp_valid) begin
            if (tile_rsp_resp == RESP_OKAY && access_write && copied_register) begin
              copy_write <= 1'b1;
              copy_tile <= access_tile;
              copy_field <= access_offset[3:2];
              copy_value <= access_wdata[6:0];
              state <= COPY;
            end
            else begin
              done <= 1'b1;
              state <= DONE;
            end
          end
        end

        // the copy is written on this edge, together with done
        COPY: begin
          done <= 1'b1;
          state <= DONE;
        end

        REGISTER: begin
          done <= 1'b1;
          state <= DONE;
        end

        // DONE, and the codes that no state uses
        default: begin
          if (!request) begin
            busy <= 1'b0;
            done <= 1'b0;
            state <= IDLE;
          end
        end

      endcase
    end
  end

  // access payload, a clock gate held open in reset
  assign access_load = !rst_n || (state == IDLE && request);

  clock_gate u_access_gate (
    .clk        (clk),
    .enable     (access_load),
    .test_enable(test_mode),
    .gclk       (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
      access_strobe_full <= 1'b0;
    end
    else begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
      access_strobe_full <= request_strobe_full;
    end
  end

  // response code and read data, loaded as the access ends
  always_comb begin
    result_load = 1'b0;
    result_resp = RESP_OKAY;
    result_rdata = '0;
    case (state)
      DECODE: begin
        if ((access_write && !access_strobe_full) || (tile_window && enable_set && rbist_running)) begin
          result_load = 1'b1;
          result_resp = RESP_SLVERR;
        end
        else if (!tile_window && !cluster_window) begin
          result_load = 1'b1;
          result_resp = RESP_DECERR;
        end
      end
      TILE: begin
        result_load = tile_rsp_valid;
        result_resp = tile_rsp_resp;
        result_rdata = tile_rsp_rdata;
      end
      REGISTER: begin
        result_load = 1'b1;
        result_resp = register_resp;
        result_rdata = register_rdata;
      end
      default: ;
    endcase
  end

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (!rst_n || result_load),
    .test_enable(test_mode),
    .gclk       (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (!rst_n) begin
      resp <= RESP_OKAY;
      rdata <= '0;
    end
    else begin
      resp <= result_resp;
      rdata <= result_rdata;
    end
  end

  // Requests and responses pass a register stage for each half of the
  // spine, beside tiles 0, 1, 4, 5 and beside tiles 2, 3, 6, 7.
  always_ff @(posedge clk) begin
    if (!rst_n)
      half_valid <= '0;
    else
      half_valid <= issue_valid;
  end

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    logic        merged_valid;
    logic [1:0]  merged_resp;
    logic [31:0] merged_rdata;
    logic        merged_quiet;

    for (genvar tile = 0; tile < TILES; tile++) begin : g_member
      if ((tile % PORTS) / HALVES == half) begin : g_in
        assign cfg_req_valid[tile] = half_valid[tile];
        assign cfg_req_write[tile] = half_write[half];
        assign cfg_req_addr[tile] = half_addr[half];
        assign cfg_req_wdata[tile] = half_wdata[half];
      end
    end

    always_ff @(posedge clk) begin
      half_write[half] <= access_write;
      half_addr[half] <= {access_offset, 2'b00};
      half_wdata[half] <= access_wdata;
    end

    // only the addressed tile answers, and its other fields are zero
    always_comb begin
      merged_valid = 1'b0;
      merged_resp = RESP_OKAY;
      merged_rdata = '0;
      merged_quiet = 1'b1;
      for (int tile = 0; tile < TILES; tile++) begin
        if ((tile % PORTS) / HALVES == half) begin
          merged_valid = merged_valid | cfg_rsp_valid[tile];
          merged_resp = merged_resp | (cfg_rsp_valid[tile] ? cfg_rsp_resp[tile] : RESP_OKAY);
          merged_rdata = merged_rdata | (cfg_rsp_valid[tile] ? cfg_rsp_rdata[tile] : '0);
          merged_quiet = merged_quiet & cfg_quiet[tile];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_rsp_valid[half] <= 1'b0;
        half_rsp_resp[half] <= RESP_OKAY;
        half_rsp_rdata[half] <= '0;
        half_quiet[half] <= 1'b0;
      end
      else begin
        half_rsp_valid[half] <= merged_valid;
        half_rsp_resp[half] <= merged_resp;
        half_rsp_rdata[half] <= merged_rdata;
        half_quiet[half] <= merged_quiet;
      end
    end
  end

  assign tile_rsp_valid = |half_rsp_valid;
  assign tile_rsp_resp = half_rsp_resp[0] | half_rsp_resp[1];
  assign tile_rsp_rdata = half_rsp_rdata[0] | half_rsp_rdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      tiles_quiet <= 1'b0;
    else
      tiles_quiet <= &half_quiet;
  end

endmodule
