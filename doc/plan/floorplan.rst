Cluster floorplan
=================

The cluster (``mma_cluster``) places its eight hardened tiles in two rows
of four, one row on either side of a spine that runs the full width of the
die. Tiles 0 to 3 stand above the spine and tiles 4 to 7 below it, tile
``t`` and tile ``t + 4`` in the same column, counted from the west. Both
rows turn their port edge to the spine. The spine holds the source ports'
ingress and dispatch at its west end, the combine logic and the reorder
SRAMs at its east end, and receives the control port through the middle
channel of the lower row. The floorplan is built by
``flow/cluster/floorplan.tcl``, which finds every object by its instance
or cell name and derives every position below from the tile's and the
SRAMs' outlines. The power grid is given in *Cluster power grid*.

Outline
-------

The tile's outline is set by the tile flow from its synthesized cells, its
SRAMs and the specification's starting utilization of 54% at 1.6:1, and
reaches the cluster through the tile's abstract (the make variable
``TILE_LEF``). The figures below are those of the abstract that the tile
flow wrote from its current netlist (171.936 x 107.46 um, 53.8% at the
floorplan).

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - tile
     - 171.936 x 107.46 um
     - the tile's abstract
   * - tile pitch
     - 181.44 um
     - the largest multiple of 0.576 um not over 171.936 + 10 um
   * - channel
     - 9.504 um
     - tile pitch less tile width, within the 12 um of the specification
   * - end strips
     - 5.184 um
     - half a channel, rounded up to 0.576 um
   * - spine
     - 63.18 um (234 rows)
     - track count below
   * - die
     - 726.624 x 278.1 um
     - 2 x 5.184 + 4 x 171.936 + 3 x 9.504, and 2 x 107.46 + 63.18
   * - core
     - the die
     - no core margin

Macro x positions are multiples of 0.576 um, where the tracks of M1, M3,
M5 and M7 repeat together, so the tile's vertical pins fall on the
cluster's tracks. The end strips of half a channel keep the channel pitch
between clusters placed side by side. A tile of another size changes
only these figures, since ``flow/cluster/floorplan.tcl`` derives them all
from the abstract.

Tiles
-----

.. list-table::
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
     - port edge
   * - ``u_tile_0`` to ``u_tile_3``
     - 5.184 + 181.44 t, 170.64
     - R0
     - south
   * - ``u_tile_4`` to ``u_tile_7``
     - 5.184 + 181.44 (t - 4), 0
     - MX
     - north

The tiles touch the north and south edges of the die. Their supply pins
are M6 straps, and their signals stay on M1 to M6, so M7 runs freely over
them.

Spine height
------------

The spine carries every signal that runs east and west, on the horizontal
layers M4 and M6 (M2 serves the cells' own connections, and M8 carries
power only). Its busiest cross-section lies just west of the middle,
where the lanes run east to the middle register and back west to the
lane multiplexers of tiles 0, 1, 4 and 5, beside the results of those four
tiles. *Spine* (section *Spine height*) counts 1,465 wires there.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch
     - tracks in 63.18 um
     - taken by power
     - left for signals
   * - M4
     - 0.048 um
     - 1,316
     - 0
     - 1,316
   * - M6
     - 0.064 um
     - 987
     - 72 (six pairs of straps of 0.288 um)
     - 915
   * - both
     -
     - 2,303
     - 72
     - 2,231

The 1,465 wires take 66% of the tracks that the grid leaves, and the rest
serves jogs around the supply vias that join the rails to the M5 straps and
the cells' own use of M4. A spine of 60 um would have left 2,116 tracks, of
which the wires would take 69%. A trial global route of the placed spine
found no overflow (Results).

Channels and end strips
-----------------------

Rows are cut 1.08 um (four rows) away from every macro. Only the middle
channel of the lower row, between tiles 5 and 6 (x from 358.56 to
368.064 um), keeps rows beside the tiles, from the same distance off the
south edge of the die, where the lowest rail would stand half outside. The control port, the clocks, the
resets and the scan ports enter there, and its rows hold their buffers. The
other five channels and the four end strips beside the tiles have no rows
and carry wires and the power grid only. Tap cells stand every 25 um in
each row.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (um)
     - layers
   * - ``src0_*`` to ``src3_*`` (312)
     - west
     - y from 107.46 to 170.64 (the spine)
     - M4, M6
   * - ``out0_*`` to ``out3_*`` (556)
     - east
     - y from 107.46 to 170.64 (the spine)
     - M4, M6
   * - ``ctl_*``, ``clk``, ``clk_ctl``, ``rst_n``, ``rst_ctl_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (170)
     - south
     - x from 358.56 to 368.064 (the middle channel of the lower row)
     - M5, M7

Each source and output port keeps its pins together. Pins are placed by
the grid stage, once the straps stand, so that no pin lands on a strap
that reaches the die's edge, and two tracks apart, since at one track
their vias crowded the edge and left 124 routing faults there in a trial.
The channel offers 198 tracks of M5 and 148 of M7, so 173 places two
tracks apart less those beside the power straps, for the 170 pins of the
south edge. All of them found a place in the last run, with little to
spare. The clock trees of ``clk`` and ``clk_ctl`` start there, in the
middle of the south edge.

Reorder SRAMs
-------------

The eight reorder SRAMs (``fakeregfile_64x64``, 8.36 x 28.0 um, pins on M4
along the west edge in R0) stand in one row across the middle of the
spine's height at its east end, all in R0, so that their pins face west to
the combine logic that writes them. Each has a channel of 7.77 um on its
pin side for the pin escape and its own registers. The band of 12.1 um
east of the row holds the output registers beside the output pins, and the
bands below and above the row (17.8 and 17.4 um) reach the pins of tiles 3
and 7 and carry the result paths to the combine buffers. In a first trial
with channels of 6.04 um, 1.2% of the die came out over what detailed
routing can fill in the trial global route, against 0.7% with 7.77 um.

.. list-table::
   :header-rows: 1

   * - SRAMs, west to east
     - lower left x (um)
     - lower left y (um)
   * - port 0 (high, low), port 1, port 2, port 3
     - 593.28 + 16.128 n, for n from 0 to 7
     - 125.28

The SRAMs are taken by their cell name and placed in the order of their
instance names, which puts the two of each port side by side. Their y
position is a multiple of 2.16 um, where the cell rows and the M4 tracks
repeat together, so their M4 pins are on track.

Clock trees
-----------

The trees of ``clk`` and ``clk_ctl`` are built from their pins in the
middle channel of the lower row. The tree of ``clk`` reaches the eight
tile clock pins and the spine's registers and clock gates, and balances
each tile pin against the registers by the tile's own insertion delay,
which its timing view states.

.. list-table::
   :header-rows: 1

   * - item
     - handling
   * - reorder SRAMs
     - taken off the clock before the tree is built, because the tree
       builder would put them on the tiles' branch, which runs ahead of the
       registers by the tiles' insertion delay. Each SRAM then gets a
       buffer of its own (``BUFx16f``, for its two clock pins of 25 fF
       each) beside it, fed one level above the leaf of the nearest
       register of ``clk`` without a clock gate, and the trees are evened
       out again.
   * - ``clk_ctl``
     - its tree reaches the 102 registers of the control domain in about a
       quarter of the time that ``clk`` takes to reach the spine, and the
       two are timed as one domain, so buffers at its root delay it until
       its mean arrival at the slow corner is within 10 ps of that of
       ``clk``.
   * - constraints
     - read again once the trees stand, so that the port budgets count
       from their mean arrival, before any repair.

Flow
----

Each stage saves its database and DEF under ``build/cluster``, and
``make`` restarts from the stage whose inputs changed. The tile enters by
its abstract and its timing views (``TILE_LEF``, ``TILE_SLOW_LIB``,
``TILE_FAST_LIB``) and its layout (``TILE_GDS``), all written by the tile
flow.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - saves
     - work
   * - ``cluster-synth``
     - see ``tools/``
     - ``synth.v``
     - the spine, with each tile a black box timed by its slow view
   * - ``cluster-floorplan``
     - ``floorplan.tcl``
     - ``2_floorplan``
     - outline, tiles, reorder SRAMs, rows, taps, scan flop swap
   * - ``cluster-pdn``
     - ``pdn.tcl``
     - ``3_pdn``, ``signoff/cluster_power.toml``
     - power grid, pins, feed points
   * - ``cluster-gplace``
     - ``global_place.tcl``
     - ``4_gplace``
     - timing-driven placement, chains 16 to 20 stitched by location
   * - ``cluster-dplace``
     - ``detail_place.tcl``
     - ``5_dplace``
     - port buffers, design and setup repair with a fifth of each limit in
       hand, legal placement, a trial global route
   * - ``cluster-cts``
     - ``cts.tcl``
     - ``6_cts``
     - clock trees, setup and hold repair at both corners
   * - ``cluster-groute``
     - ``global_route.tcl``
     - ``7_groute``
     - global route, setup repair with 40 ps in hand and hold repair
   * - ``cluster-route``
     - ``detail_route.tcl``
     - ``8_route``
     - detailed route, fillers and decoupling cells
   * - ``cluster-eco``
     - ``eco.tcl``
     - ``9_eco``
     - rounds of repair on extracted wires, routed again
   * - ``cluster-final``, ``cluster-gds``
     - ``final.tcl``, ``merge_gds.py``
     - ``final.def``, ``final.v``, ``mma_cluster.spef``, ``final.gds``
     - extraction, figures, the layouts of cells and tile merged
   * - ``cluster-ir``
     - ``ir.tcl``, ``ir_map.py``
     - ``reports``
     - early drop on the floorplan's grid (*Cluster power grid*)

Global routing runs timing repair alone. Design repair on the routes also
buffers every net into or over a tile against coupling, which no limit
asks for (16,907 buffers in a trial), so the limits are met at placement
with margin and repaired again on extracted wires.

Results
-------

These figures come from the stages as the last ``make cluster-gds`` left
them, on the netlist in
``build/cluster/synth.v`` (40,616 logic cells, 16,879 registers, each tile
a black box), with copies of the tile's abstract, timing views and layout
that the tile flow had written before its hot-spot work. Timing is at SS for setup and
FF for hold, with 5% derates on cells and wires, 10% on the reorder SRAMs
and the specification's uncertainties. The SRAMs' figures rest on their
typical-only views, so the timing is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - measured
   * - rows, taps
     -
     - 1,556 rows, 2,999 tap cells
   * - pins
     - on their edges within their spans
     - all 1,038
   * - scan chains 16 to 19 (``clk``), 20 (``clk_ctl``)
     -
     - 4,193 to 4,194 flops each, and 102
   * - trial global route after detailed placement
     - no overflow
     - none, M4 32% and M6 31% used, tightest 119% over 1.0% of the die
   * - setup after detailed placement, ideal clocks
     - -50 ps or better
     - +68.6 ps
   * - setup and hold after the trees, estimated wires
     -
     - +43.8 ps, +10.0 ps
   * - mean arrival of ``clk`` and ``clk_ctl``, SS and FF
     -
     - 435.3 and 432.8 ps, 273.2 and 242.5 ps
   * - global route
     - no overflow
     - none, setup +26.3 ps, hold +10.0 ps
   * - detailed route
     - no violation
     - none after routing and after the repair rounds
   * - setup on extracted wires
     - 0 ps or better
     - -0.3 ps at ``u_tile_7/dsp_data[40]``, one endpoint
   * - hold on extracted wires
     - 0 ps or better
     - +5.7 ps
   * - slew, capacitance, fanout
     - within the limits
     - no violation
   * - skew of ``clk`` across the cluster (``make check-cluster-skew``)
     - at most 100 ps
     - 92.8 ps, tiles' internal latency included
   * - port registers against the mean arrival of ``clk``
     - 30 ps
     - up to +62.6 ps (SS) at ``g_port[0..2].u_reorder.out_valid``
   * - SLVT cells
     - at most 28%
     - none

The remaining misses are one setup endpoint at -0.3 ps on the lane into
tile 7 and three output registers of the reorder buffers that sit on a
late leaf of the tree. The spine has 40,616 logic cells against the
estimate of 16,000; over half of its 16,879 registers (8,880) are in the
combine logic's result buffers.

Size
----

The specification estimates 26,000 cells and 6 SRAMs for each tile and
16,000 cells and 8 SRAMs for the spine's own logic, and names the array's
column count as what moves the size most. Four columns were kept after
trial synthesis (review case R9). The synthesized netlists of rebuild
``665411a`` hold 35,215 logic cells a tile, 35% over the estimate, and
40,479 in the spine, 2.5 times the estimate. The tables below give where
they go. Neither netlist was padded or cut to meet the estimate.

The tables are generated by ``scripts/cells_by_unit.py`` from
``build/tile/synth.v`` (with ``--expand u_array``) and
``build/cluster/synth.v`` (with ``--expand u_combine --expand
'g_port[N].u_ingress' --expand u_dispatch``), reading the kit's slow
Liberty views for the pin directions. They count every cell but buffers
and ties, as the synthesis summary's ``logic_cells`` does, and their totals
are exact. Flip-flops, clock gates and SRAMs keep their hierarchical names
through synthesis, so they are counted by name. The other cells have
generated names, and each is counted in the unit that most of the cells it
drives belong to, so the split of logic shared between two units is
approximate.

Tile
~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - flops
     - other cells
     - logic cells
     - share
   * - ``u_queue``
     - tile_queue
     - 3,745
     - 8,425
     - 12,170
     - 34.6%
   * - ``u_array.g_column[N].g_cell[N].u_pe``
     - pe x 32
     - 1,912
     - 7,053
     - 8,965
     - 25.5%
   * - ``u_results``
     - result_out
     - 1,491
     - 5,740
     - 7,231
     - 20.5%
   * - ``u_array.g_column[N].g_cell[N].u_weight_skew``
     - delay_line x 31
     - 1,280
     - 1,032
     - 2,312
     - 6.6%
   * - ``u_regs``
     - tile_regs
     - 255
     - 932
     - 1,187
     - 3.4%
   * - ``u_accumulate``
     - accumulate
     - 264
     - 675
     - 939
     - 2.7%
   * - ``u_bist``
     - mbist
     - 19
     - 749
     - 768
     - 2.2%
   * - ``u_seq``
     - tile_seq
     - 130
     - 486
     - 616
     - 1.7%
   * - ``u_array.g_row[N].u_skew``
     - delay_line x 7
     - 252
     - 245
     - 497
     - 1.4%
   * - ``u_array.g_column[N].u_deskew``
     - delay_line x 3
     - 114
     - 114
     - 228
     - 0.6%
   * - ``u_weights``
     - weight_store
     - 0
     - 160
     - 160
     - 0.5%
   * - ``u_array``
     - pe_array
     - 65
     - 76
     - 141
     - 0.4%
   * - ``top``
     - (top level)
     - 1
     - 0
     - 1
     - 0.0%
   * - all
     -
     - 9,528
     - 25,687
     - 35,215
     - 100%

Not counted: 4 buffers and ties, and 2 fakeram_256x128, 4 fakeregfile_128x64.

.. list-table::
   :header-rows: 1

   * - unit
     - register
     - flops
   * - ``u_queue``
     - ``tag[N][N]``
     - 2,048
   * - ``u_queue``
     - ``slot_base[N][N]``
     - 1,536
   * - ``u_array.g_column[N].g_cell[N].u_weight_skew``
     - ``g_stages.stage[N][N]``
     - 1,280
   * - ``u_results``
     - ``entry_data[N][N]``
     - 1,152
   * - ``u_array.g_column[N].g_cell[N].u_pe``
     - ``sum_out[N]``
     - 608
   * - ``u_array.g_column[N].g_cell[N].u_pe``
     - ``product[N]``
     - 512
   * - ``u_array.g_column[N].g_cell[N].u_pe``
     - ``activation_out[N]``
     - 256
   * - ``u_array.g_column[N].g_cell[N].u_pe``
     - ``weight[N]``
     - 256
   * - ``u_array.g_column[N].g_cell[N].u_pe``
     - ``shadow[N]``
     - 256
   * - ``u_array.g_row[N].u_skew``
     - ``g_stages.stage[N][N]``
     - 252
   * - the other registers
     -
     - 1,372

The array, with its 32 PEs, the weight skew, the row skew and the output
deskew, takes 12,143 cells, about 3,000 a column. Each PE holds 60
flip-flops (the 16-bit product, the 19-bit column sum, the active and the
shadow weight, the activation passed to the next column and a load flag)
and about 220 cells of multiplier and adder. The weight skew delays the
weights of PE ``(r, c)`` by ``r + c`` cycles on their way to its shadow
register, 160 stages of 8 bits, which the review added after the estimate
was made (case R1). The queue unit keeps the tag and the slot base of up
to 64 tokens in each of its four queues in flip-flops, 3,584 of them, with
the logic that writes and selects them; the beats themselves are in the
register files. The result buffer holds 9 result beats of 128 bits with
their tags and slots until the spine's credits let them out. The
registers, the accumulator, the march test, the sequencer and the weight
store's wrappers take 3,670 cells together.

The excess over the estimate, 9,215 cells, lies mostly in storage kept in
flip-flops and its logic: the queue's token tables (3,584 flip-flops), the
weight skew (1,280) and the result buffer (1,152 for the sums). The column
count moves the size less. At about 3,000 cells a column, three columns
would still leave some 32,000 cells.

Spine
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - flops
     - other cells
     - logic cells
     - share
   * - ``u_combine.g_buffer[N].u_fifo``
     - flop_fifo x 8
     - 7,088
     - 6,321
     - 13,409
     - 33.1%
   * - ``g_port[N].u_reorder``
     - reorder x 4
     - 3,208
     - 5,008
     - 8,216
     - 20.3%
   * - ``g_port[N].u_ingress.u_buffer``
     - flop_fifo x 4
     - 2,520
     - 2,147
     - 4,667
     - 11.5%
   * - ``u_combine``
     - combine
     - 1,760
     - 2,576
     - 4,336
     - 10.7%
   * - ``u_dispatch``
     - dispatch
     - 1,009
     - 2,868
     - 3,877
     - 9.6%
   * - ``u_dispatch.g_tile[N].u_allocator``
     - tile_allocator x 8
     - 296
     - 1,689
     - 1,985
     - 4.9%
   * - ``u_dispatch.g_port[N].u_framer``
     - port_framer x 4
     - 188
     - 1,551
     - 1,739
     - 4.3%
   * - ``u_bridge``
     - ctl_bridge
     - 292
     - 568
     - 860
     - 2.1%
   * - ``g_port[N].u_ingress``
     - src_ingress x 4
     - 332
     - 88
     - 420
     - 1.0%
   * - ``u_axil``
     - ctl_axil
     - 100
     - 300
     - 400
     - 1.0%
   * - ``u_reorder_bist``
     - reorder_bist
     - 15
     - 338
     - 353
     - 0.9%
   * - ``u_combine.g_port[N].u_allocator``
     - round_robin x 4
     - 32
     - 77
     - 109
     - 0.3%
   * - ``u_registers``
     - cluster_regs
     - 17
     - 39
     - 56
     - 0.1%
   * - ``u_startup``
     - startup_timer
     - 6
     - 16
     - 22
     - 0.1%
   * - ``top``
     - (top level)
     - 8
     - 8
     - 16
     - 0.0%
   * - ``u_control_reset``
     - reset_sync
     - 4
     - 3
     - 7
     - 0.0%
   * - ``u_core_reset``
     - reset_sync
     - 4
     - 3
     - 7
     - 0.0%
   * - all
     -
     - 16,879
     - 23,600
     - 40,479
     - 100%

Not counted: 7 buffers and ties, and 8 fakeregfile_64x64, 8 mma_tile.

.. list-table::
   :header-rows: 1

   * - unit
     - register
     - flops
   * - ``u_combine.g_buffer[N].u_fifo``
     - ``g_entry[N].stored[N]``
     - 5,800
   * - ``g_port[N].u_reorder``
     - ``g_slot[N].stored[N]``
     - 2,304
   * - ``g_port[N].u_ingress.u_buffer``
     - ``g_entry[N].stored[N]``
     - 2,128
   * - ``u_combine.g_buffer[N].u_fifo``
     - ``head_data[N]``
     - 1,160
   * - ``u_combine``
     - ``middle_entry[N]``
     - 1,160
   * - ``u_combine``
     - ``g_port[N].written[N]``
     - 572
   * - ``g_port[N].u_reorder``
     - ``out_data[N]``
     - 512
   * - ``u_dispatch``
     - ``middle_beat[N]``
     - 320
   * - ``u_dispatch``
     - ``lane_beat[N]``
     - 320
   * - ``g_port[N].u_ingress.u_buffer``
     - ``head_data[N]``
     - 304
   * - the other registers
     -
     - 2,299

Most of the spine is storage in flip-flops. The result buffer of each
tile has 6 entries, one for each result credit, of 145 bits (the four
column sums, the port, the slot, the tag and ``last``), which makes 6,960
flip-flops over the eight tiles and, with their selection, a third of the
spine. The combine logic adds a register stage of one entry a tile at the
middle of the spine (``middle_entry``). Each reorder buffer keeps the tag
and ``last`` of its 64 slots in flip-flops beside the register files that
hold the sums, with a clock gate for each slot and a 128-bit output
register. Each ingress buffer holds the 8 beats of 76 bits that the
credit loop needs. Dispatch, its allocators and its framers take 7,601
cells. The control slave, the bridge, the cluster registers, the reorder
march test, the start-up timer and the reset synchronizers take 1,705, and
the tiles' reset registers at the top level 16. The depths that set these
buffers (6 result credits, 64 slots, 8 ingress beats) are given in
*Results and order*, *Credits and ingress depth* and *Spine* (section
*Combine*).
