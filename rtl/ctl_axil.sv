module ctl_axil
  import mma_pkg::*;
(
  input  logic        clk_ctl,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        core_reset_n,
  input  logic        test_mode,

  // AXI4-Lite slave
  input  logic        awvalid,
  output logic        awready,
  input  logic [19:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [19:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // request and done towards the bridge
  output logic        request,
  output logic        request_write,
  output logic [19:2] request_address,
  output logic [31:0] request_wdata,
  output logic        request_strobe_full,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [1:0]  core_resp,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t state;
  logic   core_ready;
  logic   address_taken;
  logic   data_taken;
  logic   address_arrives;
  logic   data_arrives;
  logic   choose_read;
  logic   last_was_write;
  logic   data_write;
  logic   data_clock;
  logic   read_write;
  logic   read_clock;
  logic   awready_q;
  logic   wready_q;
  logic   arready_q;
  logic   bvalid_q;
  logic   rvalid_q;

  // port_open falls without a clock when the reset input falls, so it only
  // masks the five outputs and reaches no register or clock gate. Until the
  // reset reaches rst_n the registers go on from the unmasked signals, so
  // an access whose handshakes they see is taken whole, with its own address
  // and data, though the master sees no handshake.
  assign awready = awready_q && port_open;
  assign wready = wready_q && port_open;
  assign arready = arready_q && port_open;
  assign bvalid = bvalid_q && port_open;
  assign rvalid = rvalid_q && port_open;

  // A new access starts only while the core domain is out of reset and the
  // bridge has finished the previous handshake, which after a reset of this
  // domain also waits out an access that had already crossed.
  assign core_ready = core_reset_n && !core_busy;

  assign address_arrives = awvalid && awready_q;
  assign data_arrives = wvalid && wready_q;
  assign choose_read = arvalid && (!(awvalid || wvalid) || last_was_write);

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      state <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp <= RESP_OKAY;
      rvalid_q <= 1'b0;
      rresp <= RESP_OKAY;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      last_was_write <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (core_ready && choose_read) begin
            arready_q <= 1'b1;
            last_was_write <= 1'b0;
            state <= READ_ACCEPT;
          end
          else if (core_ready && (awvalid || wvalid)) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            last_was_write <= 1'b1;
            state <= WRITE_ACCEPT;
          end
        end

        // arvalid has been high since the choice, so the address arrives now
        READ_ACCEPT: begin
          arready_q <= 1'b0;
          request <= 1'b1;
          request_write <= 1'b0;
          request_address <= araddr[19:2];
          state <= WAIT_CORE;
        end

        // address and data in either order, readies low in a core reset
        WRITE_ACCEPT: begin
          if (address_arrives) begin
            request_address <= awaddr[19:2];
            address_taken <= 1'b1;
          end
          if (data_arrives)
            data_taken <= 1'b1;
          awready_q <= core_reset_n && !(address_taken || address_arrives);
          wready_q <= core_reset_n && !(data_taken || data_arrives);
          if ((address_taken || address_arrives) && (data_taken || data_arrives)) begin
            address_taken <= 1'b0;
            data_taken <= 1'b0;
            request <= 1'b1;
            request_write <= 1'b1;
            state <= WAIT_CORE;
          end
        end

        // a core reset ends the access with SLVERR, performed or not
        WAIT_CORE: begin
          if (!core_reset_n || core_done) begin
            request <= 1'b0;
            if (request_write) begin
              bvalid_q <= 1'b1;
              bresp <= core_reset_n ? core_resp : RESP_SLVERR;
            end
            else begin
              rvalid_q <= 1'b1;
              rresp <= core_reset_n ? core_resp : RESP_SLVERR;
            end
            state <= RESPOND;
          end
        end

        // RESPOND, and the codes that no state uses
        default: begin
          if (bvalid_q && bready) begin
            bvalid_q <= 1'b0;
            state <= IDLE;
          end
          if (rvalid_q && rready) begin
            rvalid_q <= 1'b0;
            state <= IDLE;
          end
        end

      endcase
    end
  end

  // write data, a clock gate held open in reset
  assign data_write = !rst_n || (state == WRITE_ACCEPT && data_arrives);

  clock_gate u_data_gate (
    .clk        (clk_ctl),
    .enable     (data_write),
    .test_enable(test_mode),
    .gclk       (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      request_wdata <= '0;
      request_strobe_full <= 1'b0;
    end
    else begin
      request_wdata <= wdata;
      request_strobe_full <= wstrb == 4'b1111;
    end
  end

  // read data, loaded with the read response
  assign read_write = !rst_n || (state == WAIT_CORE && (!core_reset_n || core_done) && !request_write);

  clock_gate u_read_gate (
    .clk        (clk_ctl),
    .enable     (read_write),
    .test_enable(test_mode),
    .gclk       (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n)
      rdata <= '0;
    else
      rdata <= core_reset_n ? core_rdata : '0;
  end

endmodule
