module dispatch
  import mma_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // head beats of the ingress buffers
  input  logic [PORTS-1:0]                    head_valid,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]     head_data,
  input  logic [PORTS-1:0][2:0]               head_expert,
  input  logic [PORTS-1:0][TAG_BITS-1:0]      head_tag,
  input  logic [PORTS-1:0]                    head_last,
  input  logic [PORTS-1:0][2:0]               next_head_expert,
  output logic [PORTS-1:0]                    pop,

  output logic [PORTS-1:0]                    length_error,
  output logic [PORTS-1:0]                    expert_error,

  // copies written by the bridge
  input  logic                                copy_write,
  input  logic [2:0]                          copy_tile,
  input  logic [1:0]                          copy_field,
  input  logic [6:0]                          copy_value,

  // reorder slots
  input  logic [PORTS-1:0]                    slot_free,
  output logic                                slots_free,

  // tile dispatch ports
  output logic [TILES-1:0]                    dsp_valid,
  output logic [TILES-1:0][1:0]               dsp_source,
  output logic [TILES-1:0][BEAT_BITS-1:0]     dsp_data,
  output logic [TILES-1:0]                    dsp_first,
  output logic [TILES-1:0]                    dsp_last,
  output logic [TILES-1:0][SLOT_BITS-1:0]     dsp_slot,
  output logic [TILES-1:0][TAG_BITS-1:0]      dsp_tag,
  output logic [TILES-1:0]                    dsp_busy,
  input  logic [TILES-1:0]                    dsp_free_valid,
  input  logic [TILES-1:0][1:0]               dsp_free_source,
  input  logic [TILES-1:0][6:0]               dsp_free_beats
);

  localparam logic [1:0] FIELD_ENABLE = 2'd0;
  localparam logic [1:0] FIELD_SLICES = 2'd2;
  localparam logic [1:0] FIELD_GROUPS = 2'd3;

  // lane beat: data, first, last, slot base, tag
  localparam int LANE_BITS = BEAT_BITS + 2 + SLOT_BITS + TAG_BITS;

  logic [TILES-1:0]                  enable;
  logic [TILES-1:0][6:0]             slices;
  logic [TILES-1:0][6:0]             groups;
  logic [PORTS-1:0][TILES-1:0]       request;
  logic [PORTS-1:0]                  request_first;
  logic [PORTS-1:0][TILES-1:0]       slots_available;
  logic [PORTS-1:0]                  beat_last;
  logic [PORTS-1:0][SLOT_BITS-1:0]   slot_base;
  logic [PORTS-1:0]                  token_open;
  logic [PORTS-1:0][2:0]             token_tile;
  logic [PORTS-1:0]                  slots_all_free;
  logic [TILES-1:0][PORTS-1:0]       grant;
  logic [TILES-1:0]                  busy;
  logic [PORTS-1:0]                  slot_free_middle;
  logic [PORTS-1:0]                  slot_free_west;
  logic [TILES-1:0]                  free_middle_valid;
  logic [TILES-1:0][1:0]             free_middle_source;
  logic [TILES-1:0][6:0]             free_middle_beats;
  logic [TILES-1:0]                  free_west_valid;
  logic [TILES-1:0][1:0]             free_west_source;
  logic [TILES-1:0][6:0]             free_west_beats;
  logic [PORTS-1:0]                  lane_valid;
  logic [PORTS-1:0][TILES-1:0]       lane_tile;
  logic [PORTS-1:0][LANE_BITS-1:0]   lane_beat;
  logic [PORTS-1:0]                  middle_valid;
  logic [PORTS-1:0][TILES-1:0]       middle_tile;
  logic [PORTS-1:0][LANE_BITS-1:0]   middle_beat;
  logic [TILES-1:0]                  middle_busy;

  // copies of ENABLE, SLICES and GROUPS
  always_ff @(posedge clk) begin
    if (!rst_n)
      enable <= '0;
    else if (copy_write && copy_field == FIELD_ENABLE)
      enable[copy_tile] <= copy_value[0];
  end

  // SLICES and GROUPS of each tile, a clock gate each, held open in reset
  for (genvar tile = 0; tile < TILES; tile++) begin : g_copy
    logic       slices_write;
    logic       groups_write;
    logic       slices_clock;
    logic       groups_clock;
    logic [6:0] stored_slices;
    logic [6:0] stored_groups;

    assign slices_write = !rst_n || (copy_write && copy_field == FIELD_SLICES && copy_tile == 3'(tile));
    assign groups_write = !rst_n || (copy_write && copy_field == FIELD_GROUPS && copy_tile == 3'(tile));

    clock_gate u_slices_gate (
      .clk        (clk),
      .enable     (slices_write),
      .test_enable(test_mode),
      .gclk       (slices_clock)
    );

    clock_gate u_groups_gate (
      .clk        (clk),
      .enable     (groups_write),
      .test_enable(test_mode),
      .gclk       (groups_clock)
    );

    always_ff @(posedge slices_clock) begin
      if (!rst_n)
        stored_slices <= 7'd1;
      else
        stored_slices <= copy_value;
    end

    always_ff @(posedge groups_clock) begin
      if (!rst_n)
        stored_groups <= 7'd1;
      else
        stored_groups <= copy_value;
    end

    assign slices[tile] = stored_slices;
    assign groups[tile] = stored_groups;
  end

  // frees from the east end and from the tiles, through the middle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_middle <= '0;
      slot_free_west <= '0;
      free_middle_valid <= '0;
      free_west_valid <= '0;
    end
    else begin
      slot_free_middle <= slot_free;
      slot_free_west <= slot_free_middle;
      free_middle_valid <= dsp_free_valid;
      free_west_valid <= free_middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_middle_source <= dsp_free_source;
    free_middle_beats <= dsp_free_beats;
    free_west_source <= free_middle_source;
    free_west_beats <= free_middle_beats;
  end

  // framing and slot allocation, one a port
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    port_framer u_framer (
      .clk             (clk),
      .rst_n           (rst_n),
      .head_valid      (head_valid[port]),
      .head_expert     (head_expert[port]),
      .head_last       (head_last[port]),
      .next_head_expert(next_head_expert[port]),
      .slices          (slices),
      .groups          (groups),
      .request         (request[port]),
      .request_first   (request_first[port]),
      .slots_available (slots_available[port]),
      .granted         (pop[port]),
      .beat_last       (beat_last[port]),
      .slot_base       (slot_base[port]),
      .token_open      (token_open[port]),
      .token_tile      (token_tile[port]),
      .slot_free       (slot_free_west[port]),
      .slots_all_free  (slots_all_free[port]),
      .length_error    (length_error[port]),
      .expert_error    (expert_error[port])
    );
  end

  // allocators, one a tile
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic [PORTS-1:0] tile_request;
    logic [PORTS-1:0] tile_slots;
    logic             tile_token;

    always_comb begin
      tile_token = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        tile_request[port] = request[port][tile];
        tile_slots[port] = slots_available[port][tile];
        tile_token = tile_token || (token_open[port] && token_tile[port] == 3'(tile));
      end
    end

    tile_allocator u_allocator (
      .clk            (clk),
      .rst_n          (rst_n),
      .request        (tile_request),
      .request_first  (request_first),
      .slots_available(tile_slots),
      .enable         (enable[tile]),
      .token_open     (tile_token),
      .grant          (grant[tile]),
      .free_valid     (free_west_valid[tile]),
      .free_source    (free_west_source[tile]),
      .free_beats     (free_west_beats[tile]),
      .busy           (busy[tile])
    );
  end

  // a port requests one tile, so at most one allocator grants it
  always_comb begin
    pop = '0;
    for (int tile = 0; tile < TILES; tile++)
      pop = pop | grant[tile];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slots_free <= 1'b0;
    else
      slots_free <= &slots_all_free;
  end

  // lane registers at the west end (edge 3) and the middle (edge 4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      middle_valid <= '0;
      middle_busy <= '0;
    end
    else begin
      lane_valid <= pop;
      middle_valid <= lane_valid;
      middle_busy <= busy;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      lane_tile[port] <= request[port];
      lane_beat[port] <= {head_data[port], request_first[port], beat_last[port], slot_base[port], head_tag[port]};
    end
    middle_tile <= lane_tile;
    middle_beat <= lane_beat;
  end

  assign dsp_busy = middle_busy;

  // lane multiplexer beside each tile
  for (genvar tile = 0; tile < TILES; tile++) begin : g_lane_mux
    logic                 selected_valid;
    logic [1:0]           selected_source;
    logic [LANE_BITS-1:0] selected;

    always_comb begin
      selected_valid = 1'b0;
      selected_source = '0;
      selected = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (middle_valid[port] && middle_tile[port][tile]) begin
          selected_valid = 1'b1;
          selected_source = selected_source | 2'(port);
          selected = selected | middle_beat[port];
        end
      end
    end

    assign dsp_valid[tile] = selected_valid;
    assign dsp_source[tile] = selected_source;
    assign {dsp_data[tile], dsp_first[tile], dsp_last[tile], dsp_slot[tile], dsp_tag[tile]} = selected;
  end

endmodule
