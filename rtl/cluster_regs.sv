module cluster_regs
  import mma_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // access from the bridge, answered in the same cycle
  input  logic             register_valid,
  input  logic             register_write,
  input  logic [15:2]      register_offset,
  input  logic [31:0]      register_wdata,
  output logic [1:0]       register_resp,
  output logic [31:0]      register_rdata,

  // error events
  input  logic [PORTS-1:0] length_error,
  input  logic [PORTS-1:0] expert_error,
  input  logic [PORTS-1:0] overflow,

  // reorder march test
  input  logic             tiles_quiet,
  input  logic             slots_free,
  output logic             rbist_start,
  output logic             rbist_running,
  input  logic             rbist_finish,
  input  logic [2*PORTS-1:0] rbist_failed
);

  localparam logic [15:2] ERROR_WORD = 14'h0000;
  localparam logic [15:2] RBIST_WORD = 14'h0001;

  logic [3*PORTS-1:0] error;
  logic [3*PORTS-1:0] error_clear;
  logic               rbist_done;
  logic               rbist_fault;
  logic [2*PORTS-1:0] rbist_sram_fault;
  logic               slots_free_seen;
  logic               start_request;
  logic               start_allowed;

  // read data and response
  assign start_request = register_write && register_offset == RBIST_WORD && register_wdata[0];
  assign start_allowed = tiles_quiet && slots_free_seen && !rbist_running;

  always_comb begin
    register_resp = RESP_DECERR;
    register_rdata = '0;
    if (register_offset == ERROR_WORD) begin
      register_resp = RESP_OKAY;
      register_rdata = 32'(error);
    end
    else if (register_offset == RBIST_WORD && start_request && !start_allowed) begin
      register_resp = RESP_SLVERR;
    end
    else if (register_offset == RBIST_WORD) begin
      register_resp = RESP_OKAY;
      register_rdata = {21'b0, rbist_sram_fault, rbist_fault, rbist_done, rbist_running};
    end
  end

  // sticky errors
  // An event wins over a clearing write in the same cycle.
  assign error_clear = (register_valid && register_write && register_offset == ERROR_WORD) ? register_wdata[3*PORTS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      error <= '0;
    else
      error <= (error & ~error_clear) | {overflow, expert_error, length_error};
  end

  // march test start and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_free_seen <= 1'b0;
      rbist_start <= 1'b0;
      rbist_running <= 1'b0;
      rbist_done <= 1'b0;
      rbist_sram_fault <= '0;
    end
    else begin
      slots_free_seen <= slots_free;
      rbist_start <= 1'b0;
      if (register_valid && start_request && start_allowed) begin
        rbist_start <= 1'b1;
        rbist_running <= 1'b1;
        rbist_done <= 1'b0;
        rbist_sram_fault <= '0;
      end
      else if (rbist_finish) begin
        rbist_running <= 1'b0;
        rbist_done <= 1'b1;
        rbist_sram_fault <= rbist_failed;
      end
    end
  end

  // Each reorder SRAM's failure bit is loaded when the test finishes, so it
  // changes only with DONE; FAILED is their OR.
  assign rbist_fault = |rbist_sram_fault;

endmodule
