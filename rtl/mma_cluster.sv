module mma_cluster
  import mma_pkg::*;
(
  input  logic         clk,
  input  logic         clk_ctl,
  input  logic         rst_n,
  input  logic         rst_ctl_n,

  // source ports
  input  logic         src0_valid,
  input  logic [63:0]  src0_data,
  input  logic [2:0]   src0_expert,
  input  logic [7:0]   src0_tag,
  input  logic         src0_last,
  output logic         src0_credit,
  input  logic         src1_valid,
  input  logic [63:0]  src1_data,
  input  logic [2:0]   src1_expert,
  input  logic [7:0]   src1_tag,
  input  logic         src1_last,
  output logic         src1_credit,
  input  logic         src2_valid,
  input  logic [63:0]  src2_data,
  input  logic [2:0]   src2_expert,
  input  logic [7:0]   src2_tag,
  input  logic         src2_last,
  output logic         src2_credit,
  input  logic         src3_valid,
  input  logic [63:0]  src3_data,
  input  logic [2:0]   src3_expert,
  input  logic [7:0]   src3_tag,
  input  logic         src3_last,
  output logic         src3_credit,

  // output ports
  output logic         out0_valid,
  output logic [127:0] out0_data,
  output logic [7:0]   out0_tag,
  output logic         out0_last,
  input  logic         out0_credit,
  output logic         out1_valid,
  output logic [127:0] out1_data,
  output logic [7:0]   out1_tag,
  output logic         out1_last,
  input  logic         out1_credit,
  output logic         out2_valid,
  output logic [127:0] out2_data,
  output logic [7:0]   out2_tag,
  output logic         out2_last,
  input  logic         out2_credit,
  output logic         out3_valid,
  output logic [127:0] out3_data,
  output logic [7:0]   out3_tag,
  output logic         out3_last,
  input  logic         out3_credit,

  // control port
  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [19:0]  ctl_awaddr,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  output logic [1:0]   ctl_bresp,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  input  logic [19:0]  ctl_araddr,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp,

  // test
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  logic                              core_reset_n;
  logic                              control_reset_n;
  logic                              control_port_open;
  logic                              output_credit_open;
  logic                              source_credit_start;

  // source ports
  logic [PORTS-1:0]                  src_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]   src_data;
  logic [PORTS-1:0][2:0]             src_expert;
  logic [PORTS-1:0][TAG_BITS-1:0]    src_tag;
  logic [PORTS-1:0]                  src_last;
  logic [PORTS-1:0]                  src_credit;
  logic [PORTS-1:0]                  head_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]   head_data;
  logic [PORTS-1:0][2:0]             head_expert;
  logic [PORTS-1:0][TAG_BITS-1:0]    head_tag;
  logic [PORTS-1:0]                  head_last;
  logic [PORTS-1:0][2:0]             next_head_expert;
  logic [PORTS-1:0]                  pop;
  logic [PORTS-1:0]                  overflow;
  logic [PORTS-1:0]                  length_error;
  logic [PORTS-1:0]                  expert_error;

  // output ports
  logic [PORTS-1:0]                  out_valid;
  logic [PORTS-1:0][RESULT_BITS-1:0] out_data;
  logic [PORTS-1:0][TAG_BITS-1:0]    out_tag;
  logic [PORTS-1:0]                  out_last;
  logic [PORTS-1:0]                  out_credit;
  logic [PORTS-1:0]                  write_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]   write_slot;
  logic [PORTS-1:0][RESULT_BITS-1:0] write_data;
  logic [PORTS-1:0][TAG_BITS-1:0]    write_tag;
  logic [PORTS-1:0]                  write_last;
  logic [PORTS-1:0]                  slot_free;
  logic                              slots_free;
  logic [2*PORTS-1:0]                read_all_ones;
  logic [2*PORTS-1:0]                read_all_zeros;

  // tile ports
  logic [TILES-1:0]                  tile_reset_n;
  logic [TILES-1:0]                  dsp_valid;
  logic [TILES-1:0][1:0]             dsp_source;
  logic [TILES-1:0][BEAT_BITS-1:0]   dsp_data;
  logic [TILES-1:0]                  dsp_first;
  logic [TILES-1:0]                  dsp_last;
  logic [TILES-1:0][SLOT_BITS-1:0]   dsp_slot;
  logic [TILES-1:0][TAG_BITS-1:0]    dsp_tag;
  logic [TILES-1:0]                  dsp_busy;
  logic [TILES-1:0]                  dsp_free_valid;
  logic [TILES-1:0][1:0]             dsp_free_source;
  logic [TILES-1:0][6:0]             dsp_free_beats;
  logic [TILES-1:0]                  res_valid;
  logic [TILES-1:0][RESULT_BITS-1:0] res_data;
  logic [TILES-1:0][1:0]             res_port;
  logic [TILES-1:0][SLOT_BITS-1:0]   res_slot;
  logic [TILES-1:0][TAG_BITS-1:0]    res_tag;
  logic [TILES-1:0]                  res_last;
  logic [TILES-1:0]                  res_credit;
  logic [TILES-1:0]                  cfg_req_valid;
  logic [TILES-1:0]                  cfg_req_write;
  logic [TILES-1:0][15:0]            cfg_req_addr;
  logic [TILES-1:0][31:0]            cfg_req_wdata;
  logic [TILES-1:0]                  cfg_rsp_valid;
  logic [TILES-1:0][1:0]             cfg_rsp_resp;
  logic [TILES-1:0][31:0]            cfg_rsp_rdata;
  logic [TILES-1:0]                  cfg_quiet;

  // control
  logic                              request;
  logic                              request_write;
  logic [19:2]                       request_address;
  logic [31:0]                       request_wdata;
  logic                              request_strobe_full;
  logic                              core_busy;
  logic                              core_done;
  logic [1:0]                        core_resp;
  logic [31:0]                       core_rdata;
  logic                              tiles_quiet;
  logic                              register_valid;
  logic                              register_write;
  logic [15:2]                       register_offset;
  logic [31:0]                       register_wdata;
  logic [1:0]                        register_resp;
  logic [31:0]                       register_rdata;
  logic                              copy_write;
  logic [2:0]                        copy_tile;
  logic [1:0]                        copy_field;
  logic [6:0]                        copy_value;
  logic                              rbist_start;
  logic                              rbist_running;
  logic                              rbist_finish;
  logic [2*PORTS-1:0]                rbist_failed;
  logic                              bist_active;
  logic                              bist_read;
  logic [SLOT_BITS-1:0]              bist_read_slot;
  logic                              bist_write;
  logic [SLOT_BITS-1:0]              bist_write_slot;
  logic                              bist_value;

  // resets
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_reset_n),
    .rst_early_n()
  );

  reset_sync u_control_reset (
    .clk      (clk_ctl),
    .rst_in_n   (rst_ctl_n),
    .test_mode  (test_mode),
    .rst_out_n  (control_reset_n),
    .rst_early_n(control_port_open)
  );

  // each tile takes a copy of the core reset registered beside it
  always_ff @(posedge clk) begin
    tile_reset_n <= {TILES{core_reset_n}};
  end

  startup_timer u_startup (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .output_credit_open (output_credit_open),
    .source_credit_start(source_credit_start)
  );

  // port pins
  assign src_valid = {src3_valid, src2_valid, src1_valid, src0_valid};
  assign src_data = {src3_data, src2_data, src1_data, src0_data};
  assign src_expert = {src3_expert, src2_expert, src1_expert, src0_expert};
  assign src_tag = {src3_tag, src2_tag, src1_tag, src0_tag};
  assign src_last = {src3_last, src2_last, src1_last, src0_last};
  assign out_credit = {out3_credit, out2_credit, out1_credit, out0_credit};
  assign {src3_credit, src2_credit, src1_credit, src0_credit} = src_credit;
  assign {out3_valid, out2_valid, out1_valid, out0_valid} = out_valid;
  assign {out3_data, out2_data, out1_data, out0_data} = out_data;
  assign {out3_tag, out2_tag, out1_tag, out0_tag} = out_tag;
  assign {out3_last, out2_last, out1_last, out0_last} = out_last;

  // source ports, dispatch
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    src_ingress u_ingress (
      .clk             (clk),
      .rst_n           (core_reset_n),
      .test_mode       (test_mode),
      .credit_start    (source_credit_start),
      .src_valid       (src_valid[port]),
      .src_data        (src_data[port]),
      .src_expert      (src_expert[port]),
      .src_tag         (src_tag[port]),
      .src_last        (src_last[port]),
      .src_credit      (src_credit[port]),
      .head_valid      (head_valid[port]),
      .head_data       (head_data[port]),
      .head_expert     (head_expert[port]),
      .head_tag        (head_tag[port]),
      .head_last       (head_last[port]),
      .next_head_expert(next_head_expert[port]),
      .pop             (pop[port]),
      .overflow        (overflow[port])
    );

    reorder u_reorder (
      .clk            (clk),
      .rst_n          (core_reset_n),
      .test_mode      (test_mode),
      .credit_open    (output_credit_open),
      .write_valid    (write_valid[port]),
      .write_slot     (write_slot[port]),
      .write_data     (write_data[port]),
      .write_tag      (write_tag[port]),
      .write_last     (write_last[port]),
      .slot_free      (slot_free[port]),
      .out_valid      (out_valid[port]),
      .out_data       (out_data[port]),
      .out_tag        (out_tag[port]),
      .out_last       (out_last[port]),
      .out_credit     (out_credit[port]),
      .bist_active    (bist_active),
      .bist_read      (bist_read),
      .bist_read_slot (bist_read_slot),
      .bist_write     (bist_write),
      .bist_write_slot(bist_write_slot),
      .bist_value     (bist_value),
      .read_all_ones  (read_all_ones[2*port +: 2]),
      .read_all_zeros (read_all_zeros[2*port +: 2])
    );
  end

  dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_expert     (head_expert),
    .head_tag        (head_tag),
    .head_last       (head_last),
    .next_head_expert(next_head_expert),
    .pop             (pop),
    .length_error    (length_error),
    .expert_error    (expert_error),
    .copy_write      (copy_write),
    .copy_tile       (copy_tile),
    .copy_field      (copy_field),
    .copy_value      (copy_value),
    .slot_free       (slot_free),
    .slots_free      (slots_free),
    .dsp_valid       (dsp_valid),
    .dsp_source      (dsp_source),
    .dsp_data        (dsp_data),
    .dsp_first       (dsp_first),
    .dsp_last        (dsp_last),
    .dsp_slot        (dsp_slot),
    .dsp_tag         (dsp_tag),
    .dsp_busy        (dsp_busy),
    .dsp_free_valid  (dsp_free_valid),
    .dsp_free_source (dsp_free_source),
    .dsp_free_beats  (dsp_free_beats)
  );

  // results
  combine u_combine (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_port   (res_port),
    .res_slot   (res_slot),
    .res_tag    (res_tag),
    .res_last   (res_last),
    .res_credit (res_credit),
    .write_valid(write_valid),
    .write_slot (write_slot),
    .write_data (write_data),
    .write_tag  (write_tag),
    .write_last (write_last)
  );

  reorder_bist u_reorder_bist (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .start         (rbist_start),
    .active        (bist_active),
    .read          (bist_read),
    .read_slot     (bist_read_slot),
    .write         (bist_write),
    .write_slot    (bist_write_slot),
    .value         (bist_value),
    .read_all_ones (read_all_ones),
    .read_all_zeros(read_all_zeros),
    .finish        (rbist_finish),
    .failed        (rbist_failed)
  );

  // control
  ctl_axil u_axil (
    .clk_ctl            (clk_ctl),
    .rst_n              (control_reset_n),
    .port_open          (control_port_open),
    .core_reset_n       (core_reset_n),
    .test_mode          (test_mode),
    .awvalid            (ctl_awvalid),
    .awready            (ctl_awready),
    .awaddr             (ctl_awaddr),
    .wvalid             (ctl_wvalid),
    .wready             (ctl_wready),
    .wdata              (ctl_wdata),
    .wstrb              (ctl_wstrb),
    .bvalid             (ctl_bvalid),
    .bready             (ctl_bready),
    .bresp              (ctl_bresp),
    .arvalid            (ctl_arvalid),
    .arready            (ctl_arready),
    .araddr             (ctl_araddr),
    .rvalid             (ctl_rvalid),
    .rready             (ctl_rready),
    .rdata              (ctl_rdata),
    .rresp              (ctl_rresp),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_strobe_full(request_strobe_full),
    .core_busy          (core_busy),
    .core_done          (core_done),
    .core_resp          (core_resp),
    .core_rdata         (core_rdata)
  );

  ctl_bridge u_bridge (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_strobe_full(request_strobe_full),
    .busy               (core_busy),
    .done               (core_done),
    .resp               (core_resp),
    .rdata              (core_rdata),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_addr       (cfg_req_addr),
    .cfg_req_wdata      (cfg_req_wdata),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_resp       (cfg_rsp_resp),
    .cfg_rsp_rdata      (cfg_rsp_rdata),
    .cfg_quiet          (cfg_quiet),
    .tiles_quiet        (tiles_quiet),
    .register_valid     (register_valid),
    .register_write     (register_write),
    .register_offset    (register_offset),
    .register_wdata     (register_wdata),
    .register_resp      (register_resp),
    .register_rdata     (register_rdata),
    .rbist_running      (rbist_running),
    .copy_write         (copy_write),
    .copy_tile          (copy_tile),
    .copy_field         (copy_field),
    .copy_value         (copy_value)
  );

  cluster_regs u_registers (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .register_valid (register_valid),
    .register_write (register_write),
    .register_offset(register_offset),
    .register_wdata (register_wdata),
    .register_resp  (register_resp),
    .register_rdata (register_rdata),
    .length_error   (length_error),
    .expert_error   (expert_error),
    .overflow       (overflow),
    .tiles_quiet    (tiles_quiet),
    .slots_free     (slots_free),
    .rbist_start    (rbist_start),
    .rbist_running  (rbist_running),
    .rbist_finish   (rbist_finish),
    .rbist_failed   (rbist_failed)
  );

  // tiles 0 to 3 above the spine, 4 to 7 below, west to east
  mma_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (tile_reset_n[0]),
    .dsp_valid      (dsp_valid[0]),
    .dsp_source     (dsp_source[0]),
    .dsp_data       (dsp_data[0]),
    .dsp_first      (dsp_first[0]),
    .dsp_last       (dsp_last[0]),
    .dsp_slot       (dsp_slot[0]),
    .dsp_tag        (dsp_tag[0]),
    .dsp_busy       (dsp_busy[0]),
    .dsp_free_valid (dsp_free_valid[0]),
    .dsp_free_source(dsp_free_source[0]),
    .dsp_free_beats (dsp_free_beats[0]),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[0]),
    .res_port       (res_port[0]),
    .res_slot       (res_slot[0]),
    .res_tag        (res_tag[0]),
    .res_last       (res_last[0]),
    .res_credit     (res_credit[0]),
    .cfg_req_valid  (cfg_req_valid[0]),
    .cfg_req_write  (cfg_req_write[0]),
    .cfg_req_addr   (cfg_req_addr[0]),
    .cfg_req_wdata  (cfg_req_wdata[0]),
    .cfg_rsp_valid  (cfg_rsp_valid[0]),
    .cfg_rsp_resp   (cfg_rsp_resp[0]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[0]),
    .cfg_quiet      (cfg_quiet[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  mma_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (tile_reset_n[1]),
    .dsp_valid      (dsp_valid[1]),
    .dsp_source     (dsp_source[1]),
    .dsp_data       (dsp_data[1]),
    .dsp_first      (dsp_first[1]),
    .dsp_last       (dsp_last[1]),
    .dsp_slot       (dsp_slot[1]),
    .dsp_tag        (dsp_tag[1]),
    .dsp_busy       (dsp_busy[1]),
    .dsp_free_valid (dsp_free_valid[1]),
    .dsp_free_source(dsp_free_source[1]),
    .dsp_free_beats (dsp_free_beats[1]),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[1]),
    .res_port       (res_port[1]),
    .res_slot       (res_slot[1]),
    .res_tag        (res_tag[1]),
    .res_last       (res_last[1]),
    .res_credit     (res_credit[1]),
    .cfg_req_valid  (cfg_req_valid[1]),
    .cfg_req_write  (cfg_req_write[1]),
    .cfg_req_addr   (cfg_req_addr[1]),
    .cfg_req_wdata  (cfg_req_wdata[1]),
    .cfg_rsp_valid  (cfg_rsp_valid[1]),
    .cfg_rsp_resp   (cfg_rsp_resp[1]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[1]),
    .cfg_quiet      (cfg_quiet[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  mma_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (tile_reset_n[2]),
    .dsp_valid      (dsp_valid[2]),
    .dsp_source     (dsp_source[2]),
    .dsp_data       (dsp_data[2]),
    .dsp_first      (dsp_first[2]),
    .dsp_last       (dsp_last[2]),
    .dsp_slot       (dsp_slot[2]),
    .dsp_tag        (dsp_tag[2]),
    .dsp_busy       (dsp_busy[2]),
    .dsp_free_valid (dsp_free_valid[2]),
    .dsp_free_source(dsp_free_source[2]),
    .dsp_free_beats (dsp_free_beats[2]),
    .res_valid      (res_valid[2]),
    .res_data       (res_data[2]),
    .res_port       (res_port[2]),
    .res_slot       (res_slot[2]),
    .res_tag        (res_tag[2]),
    .res_last       (res_last[2]),
    .res_credit     (res_credit[2]),
    .cfg_req_valid  (cfg_req_valid[2]),
    .cfg_req_write  (cfg_req_write[2]),
    .cfg_req_addr   (cfg_req_addr[2]),
    .cfg_req_wdata  (cfg_req_wdata[2]),
    .cfg_rsp_valid  (cfg_rsp_valid[2]),
    .cfg_rsp_resp   (cfg_rsp_resp[2]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[2]),
    .cfg_quiet      (cfg_quiet[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  mma_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (tile_reset_n[3]),
    .dsp_valid      (dsp_valid[3]),
    .dsp_source     (dsp_source[3]),
    .dsp_data       (dsp_data[3]),
    .dsp_first      (dsp_first[3]),
    .dsp_last       (dsp_last[3]),
    .dsp_slot       (dsp_slot[3]),
    .dsp_tag        (dsp_tag[3]),
    .dsp_busy       (dsp_busy[3]),
    .dsp_free_valid (dsp_free_valid[3]),
    .dsp_free_source(dsp_free_source[3]),
    .dsp_free_beats (dsp_free_beats[3]),
    .res_valid      (res_valid[3]),
    .res_data       (res_data[3]),
    .res_port       (res_port[3]),
    .res_slot       (res_slot[3]),
    .res_tag        (res_tag[3]),
    .res_last       (res_last[3]),
    .res_credit     (res_credit[3]),
    .cfg_req_valid  (cfg_req_valid[3]),
    .cfg_req_write  (cfg_req_write[3]),
    .cfg_req_addr   (cfg_req_addr[3]),
    .cfg_req_wdata  (cfg_req_wdata[3]),
    .cfg_rsp_valid  (cfg_rsp_valid[3]),
    .cfg_rsp_resp   (cfg_rsp_resp[3]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[3]),
    .cfg_quiet      (cfg_quiet[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  mma_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (tile_reset_n[4]),
    .dsp_valid      (dsp_valid[4]),
    .dsp_source     (dsp_source[4]),
    .dsp_data       (dsp_data[4]),
    .dsp_first      (dsp_first[4]),
    .dsp_last       (dsp_last[4]),
    .dsp_slot       (dsp_slot[4]),
    .dsp_tag        (dsp_tag[4]),
    .dsp_busy       (dsp_busy[4]),
    .dsp_free_valid (dsp_free_valid[4]),
    .dsp_free_source(dsp_free_source[4]),
    .dsp_free_beats (dsp_free_beats[4]),
    .res_valid      (res_valid[4]),
    .res_data       (res_data[4]),
    .res_port       (res_port[4]),
    .res_slot       (res_slot[4]),
    .res_tag        (res_tag[4]),
    .res_last       (res_last[4]),
    .res_credit     (res_credit[4]),
    .cfg_req_valid  (cfg_req_valid[4]),
    .cfg_req_write  (cfg_req_write[4]),
    .cfg_req_addr   (cfg_req_addr[4]),
    .cfg_req_wdata  (cfg_req_wdata[4]),
    .cfg_rsp_valid  (cfg_rsp_valid[4]),
    .cfg_rsp_resp   (cfg_rsp_resp[4]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[4]),
    .cfg_quiet      (cfg_quiet[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  mma_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (tile_reset_n[5]),
    .dsp_valid      (dsp_valid[5]),
    .dsp_source     (dsp_source[5]),
    .dsp_data       (dsp_data[5]),
    .dsp_first      (dsp_first[5]),
    .dsp_last       (dsp_last[5]),
    .dsp_slot       (dsp_slot[5]),
    .dsp_tag        (dsp_tag[5]),
    .dsp_busy       (dsp_busy[5]),
    .dsp_free_valid (dsp_free_valid[5]),
    .dsp_free_source(dsp_free_source[5]),
    .dsp_free_beats (dsp_free_beats[5]),
    .res_valid      (res_valid[5]),
    .res_data       (res_data[5]),
    .res_port       (res_port[5]),
    .res_slot       (res_slot[5]),
    .res_tag        (res_tag[5]),
    .res_last       (res_last[5]),
    .res_credit     (res_credit[5]),
    .cfg_req_valid  (cfg_req_valid[5]),
    .cfg_req_write  (cfg_req_write[5]),
    .cfg_req_addr   (cfg_req_addr[5]),
    .cfg_req_wdata  (cfg_req_wdata[5]),
    .cfg_rsp_valid  (cfg_rsp_valid[5]),
    .cfg_rsp_resp   (cfg_rsp_resp[5]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[5]),
    .cfg_quiet      (cfg_quiet[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  mma_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (tile_reset_n[6]),
    .dsp_valid      (dsp_valid[6]),
    .dsp_source     (dsp_source[6]),
    .dsp_data       (dsp_data[6]),
    .dsp_first      (dsp_first[6]),
    .dsp_last       (dsp_last[6]),
    .dsp_slot       (dsp_slot[6]),
    .dsp_tag        (dsp_tag[6]),
    .dsp_busy       (dsp_busy[6]),
    .dsp_free_valid (dsp_free_valid[6]),
    .dsp_free_source(dsp_free_source[6]),
    .dsp_free_beats (dsp_free_beats[6]),
    .res_valid      (res_valid[6]),
    .res_data       (res_data[6]),
    .res_port       (res_port[6]),
    .res_slot       (res_slot[6]),
    .res_tag        (res_tag[6]),
    .res_last       (res_last[6]),
    .res_credit     (res_credit[6]),
    .cfg_req_valid  (cfg_req_valid[6]),
    .cfg_req_write  (cfg_req_write[6]),
    .cfg_req_addr   (cfg_req_addr[6]),
    .cfg_req_wdata  (cfg_req_wdata[6]),
    .cfg_rsp_valid  (cfg_rsp_valid[6]),
    .cfg_rsp_resp   (cfg_rsp_resp[6]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[6]),
    .cfg_quiet      (cfg_quiet[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  mma_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (tile_reset_n[7]),
    .dsp_valid      (dsp_valid[7]),
    .dsp_source     (dsp_source[7]),
    .dsp_data       (dsp_data[7]),
    .dsp_first      (dsp_first[7]),
    .dsp_last       (dsp_last[7]),
    .dsp_slot       (dsp_slot[7]),
    .dsp_tag        (dsp_tag[7]),
    .dsp_busy       (dsp_busy[7]),
    .dsp_free_valid (dsp_free_valid[7]),
    .dsp_free_source(dsp_free_source[7]),
    .dsp_free_beats (dsp_free_beats[7]),
    .res_valid      (res_valid[7]),
    .res_data       (res_data[7]),
    .res_port       (res_port[7]),
    .res_slot       (res_slot[7]),
    .res_tag        (res_tag[7]),
    .res_last       (res_last[7]),
    .res_credit     (res_credit[7]),
    .cfg_req_valid  (cfg_req_valid[7]),
    .cfg_req_write  (cfg_req_write[7]),
    .cfg_req_addr   (cfg_req_addr[7]),
    .cfg_req_wdata  (cfg_req_wdata[7]),
    .cfg_rsp_valid  (cfg_rsp_valid[7]),
    .cfg_rsp_resp   (cfg_rsp_resp[7]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[7]),
    .cfg_quiet      (cfg_quiet[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  // the spine's own chains are stitched in the layout
  assign scan_out[CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
