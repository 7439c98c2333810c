=========================
Trutnov-MMA specification
=========================

Trutnov-MMA is one expert matrix cluster of an MoE inference accelerator,
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The chip
carries 96 of them. A cluster holds eight identical tiles, one expert each,
in two rows on either side of a spine. The spine receives tokens of INT8
activations on four credit-based source ports, dispatches their beats to
the tiles, collects the tiles' INT32 column sums and returns them on four
output ports in the order in which the tokens arrived. Each tile multiplies
the activations by a resident INT8 weight shard of 8 KB in an 8-row by
4-column weight-stationary array.

The design has two levels. The tile (``mma_tile``) is hardened once and
placed eight times, and the cluster (``mma_cluster``) is the top with the
spine's own logic. What is seen at the ports and registers of both levels
is given in *Trutnov-MMA interface* and is not repeated here. This
document gives how the design is built and derives its sizes and budgets.
The parts at the end give each unit, the floorplan, the power grid and the
protocol models in detail.

Data flow
=========

A token is ``S`` beats on one source port. A beat carries eight signed INT8
activations (64 bits), and every beat carries the destination tile, the
sequence tag and ``last`` on its sideband. Each tile holds a shard of
``8S`` rows by ``4G`` columns, stored as ``S * G`` blocks of 8 by 4
weights, with ``S`` and ``G`` from 1 to 64 and ``S * G`` at most 256. For a
batch of up to ``B`` complete tokens the tile runs, for each group ``g``
and each slice ``s``, block ``(s, g)`` in the array while slice ``s`` of
every token of the batch streams through it, one beat a cycle. Each token
thus returns ``G`` result beats of four INT32 sums.

In steady state (``S = 2``, ``G = 2``, no two ports sending to one tile at
once) every tile streams one beat a cycle, which is 32 MACs a cycle, and
every source and output port moves one beat a cycle. The testbench measures
this in its balanced run.

Dispatch
--------

A beat takes six rising edges from the source pin to its tile's queue when
nothing waits.

.. list-table::
   :header-rows: 1

   * - edge
     - step
     - place
   * - 1
     - input register
     - spine, west end, beside the pins
   * - 2
     - ingress buffer write (8 beats of flip-flops a port)
     - spine, west end
   * - 3
     - allocator grant, ingress pop, credit register, lane register
     - spine, west end
   * - 4
     - lane pipeline register
     - spine, middle
   * - 5
     - tile input register, after the lane multiplexer beside the tile
     - tile, port edge
   * - 6
     - queue SRAM write
     - tile

Edge 1 has only the pin wire and a flip-flop, because the router leaves
320 ps of the cycle (Budgets). Edge 2 writes the buffer from that register.
Edge 3 holds the one decision of the path: each tile's round-robin
allocator grants one of the ports whose head beat requests it, and the
grant pops the buffer, sets the port's credit register and loads the lane
in the same cycle, as the specification requires of the grant and the
credit update. The spine is about 660 um long and its allocators stand at
the west end, so a beat for a tile at the east end crosses about 330 um on
each of edges 4 and 5. The tile registers the beat at its port edge and
writes its queue on the next edge.

A first beat is granted only when the tile's ``ENABLE`` is set, its queue
for that port has room and the port's reorder buffer has ``G`` free slots.
The first beat takes ``S``, ``G`` and the slot base, and the rest of the
token follows it. *Spine* gives the framing, the allocators and the lanes.

Results and order
-----------------

Each tile returns its result beats through a buffer of 6 entries in the
spine, with credits, and a round-robin allocator per output port writes
them into that port's reorder buffer. The slots were reserved in arrival
order when each first beat was granted, and the reorder buffer drains them
in slot order, so the output order is the arrival order whatever tiles
computed the tokens.

Each port has 64 slots, so the largest ``G`` is 64, at which one token
takes every slot. The slots also cover the time a slot is held. A token's
first beat reserves its slots on edge 3. In the balanced stream its last
beat is written on edge 7, and its result beats leave the tile 19 and 21
cycles later, because each group reads its first slice one cycle before
its last (*Tile*, section Pipeline). They reach their reorder slots and
drain 5 edges after that and return to dispatch's count 3 edges later
(*Spine*, sections Combine, Reorder and Frees). The token's two slots are
thus held for 31 and 33 cycles. At one result beat a cycle a port keeps
about 32 slots in use, and the other 32 cover the cycles in which tokens
wait at a tile, a queue or the output credits. These figures follow from the
pipeline tables. The balanced run measures one output beat a cycle on
every port.

Credits and ingress depth
-------------------------

Both links are credit based, and the receiver of each returns its credits
after its own reset. The ingress depth follows from the credit loop of a
source port at one beat a cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 3
     - grant, ingress pop, credit register set
   * - 4
     - the router registers the credit
   * - 5
     - the beat it sends enters the input register
   * - 6
     - ingress buffer write
   * - 7
     - the beat can be granted, and its credit register is set again

A credit thus returns to the buffer every 4 cycles, and 4 credits sustain
one beat a cycle. The 8 entries of the buffer leave 4 cycles more, for a
router that takes longer than one cycle to use a credit and for a head
beat that waits for its tile.

After ``rst_n`` both links start with no credits at their sender. The
cluster owes each router 8 credits and sends one per cycle from 16 cycles
after ``rst_n`` is sampled high. The router leaves reset no more than 8
cycles after the cluster, so it runs when the first credit arrives. A pop
during these cycles adds a credit to those owed, which *Protocol models*
shows is needed. The output receiver returns its own credits in the same
way, no earlier than 16 cycles after its reset ends.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``tile_queue``
     - tile
     - four per-port queues of 64 beats, each beat split over both 128x64
       register files, complete-token counts, frees to the spine
   * - ``tile_seq``
     - tile
     - batches of complete tokens, the loop over groups, slices and tokens
   * - ``weight_store``
     - tile
     - two 256x128 SRAMs, one block read a cycle
   * - ``pe_array``, ``pe``
     - tile
     - input and weight skew, 8 x 4 PEs with shadow and active weights,
       column adders, output deskew
   * - ``accumulate``
     - tile
     - INT32 read-modify-write in two 128x64 register files, with
       forwarding at a batch of one token (the read one cycle ahead of the
       adder sees every earlier write but the one on its own edge)
   * - ``result_out``
     - tile
     - result buffer, result credits
   * - ``tile_regs``, ``mbist``
     - tile
     - registers, quiet check, march test of the six SRAMs
   * - ``src_ingress``
     - spine
     - input register, ingress buffer, credit register (one a port)
   * - ``dispatch``
     - spine
     - eight allocators, framing, queue and slot counts, lanes
   * - ``combine``
     - spine
     - result buffers of the tiles, one allocator per output port
   * - ``reorder``
     - spine
     - 64 slots in two 64x64 register files, in-order drain, output
       credits (one a port)
   * - ``ctl_axil``, ``ctl_bridge``, ``cluster_regs``, ``reorder_bist``
     - spine
     - AXI4-Lite slave on ``clk_ctl``, the crossing to ``clk``, the
       configuration bus, cluster registers, march test of the reorder
       buffers
   * - ``reset_sync``
     - spine
     - asynchronous assertion and synchronous release of each reset

SRAMs, clock gates and reset synchronizers are used only through the
wrappers ``sram_sp_256x128``, ``sram_1r1w_128x64``, ``sram_1r1w_64x64``,
``clock_gate`` and ``reset_sync``.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - logic
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - the tiles and every unit of the spine but the control slave
   * - ``clk_ctl``
     - 2.0 ns
     - 10 ns
     - the AXI4-Lite slave and its half of the bridge

``clk_ctl`` is ``clk`` divided by two in the chip's clock generator and
arrives on its own port with its rising edges aligned to those of ``clk``,
so the control port gets its clock at the boundary and the two clocks form
one timing domain. Setup is checked at the slow corner with 30 ps of
uncertainty and hold at the slow and fast corners with 8 ps. The clock
trees start in the middle of the south edge. Skew is at most 80 ps within a
tile and 100 ps across the cluster, and the port registers of the west,
east and south edges are balanced to the cluster's mean.

``rst_n`` resets the core domain and ``rst_ctl_n`` the control domain. Each
is asserted asynchronously and released synchronously by ``reset_sync``,
then passes two plain flip-flops on its own clock, so every functional
register sees a synchronous reset. A domain leaves reset 4 cycles of its
clock after its reset is sampled high. No flip-flop outside ``reset_sync``
has an asynchronous reset, which full scan requires, and the synchronizer's
first two flip-flops reach only the next one and, for ``rst_ctl_n``, the
masks of the control port's ready and valid outputs (*Spine*, Resets). What
a reset of one domain alone does at the ports is given in *Trutnov-MMA
interface*.

Memories
========

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per tile
     - in the spine
     - size (um)
     - power for IR
   * - weights
     - ``fakeram_256x128``
     - 2
     -
     - 16.72 x 84.0
     - 6 mW
   * - source queues
     - ``fakeregfile_128x64``
     - 2
     -
     - 8.36 x 33.6
     - 3 mW
   * - accumulators
     - ``fakeregfile_128x64``
     - 2
     -
     - 8.36 x 33.6
     - 3 mW
   * - reorder buffers
     - ``fakeregfile_64x64``
     -
     - 8
     - 8.36 x 28.0
     - 3 mW

The cluster has 56 macros. Their Liberty views are typical only, so timing
carries a 10% derate on them and every figure that rests on them is an
estimate. Sign-off's power check charges each SRAM the internal power that
its Liberty view gives for its activity, and adds the figure above on top
of it whatever its access rate, so the SRAMs count for more than the
specification's figures alone (*Cluster power grid*, *Virus load*).

Budgets
=======

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - derivation
   * - source inputs
     - 320 ps for the wire and one flip-flop
     - 1000 - 650 - 30 ps, because the router drives them 650 ps after the
       clock from its allocator
   * - source credit output
     - 320 ps from the clock to the pin
     - 1000 - 650 - 30 ps, because the router needs 650 ps after the pin
   * - output ports
     - 520 ps
     - 1000 - 450 - 30 ps
   * - control port
     - 970 ps
     - 2000 - 1000 - 30 ps on ``clk_ctl``
   * - far tile
     - about 330 um of spine a cycle on edges 4 and 5
     - a spine of about 660 um, crossed in two cycles
   * - SLVT cells
     - at most 28% of the cells
     -
   * - channels between tiles
     - at most 12 um
     -
   * - static IR drop
     - 0.4% in the tile and 2.0% in the cluster, at the virus power
     - below

The specification limits the static drop to 3% per rail at 1.25 times the
power of the virus load. Static drop is linear in the load, so this equals
3 / 1.25 = 2.4% at the virus power. The drops of the two levels add, so the
limit is shared out: 0.4% for the tile from its supply pins down and 2.0%
for the cluster from the bumps to the tile pins. The tile's own drop is
estimated at about 0.25%, and the cluster takes the rest because its
current per bump is high. *Cluster power grid* derives the straps from this
share and gives the early analysis.

Placed timing at the slow corner, with scan flip-flops, clock gates, 5% OCV
and the uncertainties in, must be within 5% of the period before the first
full sign-off pass.

Releases after 1.0
==================

Release 1.0.1 corrected the timing views of both levels and changed no
layout. Each level's Liberty view, at the slow, typical and fast corners,
must agree with the routed layout's timing at its ports within 5 ps or 3%
of the arc, on every arc. The tile has two sets of views:

- the layout views, which the cluster's synthesis and layout read;
- the sign-off views, written with the same script but with the timer
  timing a gate's inputs that carry one signal one at a time, as OpenROAD
  does; the cluster's sign-off, its own checks, its timing views and the
  hand-off read these.

The cluster's hand-off views are written the same way as the tile's
sign-off views.

Release 1.1 added a sticky failure bit for each SRAM to the march test
(``STATUS`` bits 9:4 of the tile, ``RBIST`` bits 10:3 of the cluster, see
the interface specification), as a functional ECO on the final 1.0
databases of both levels. Its method and figures are in its run record,
*March diagnosis ECO of release 1.1*. The ECO stage that it used,
``flow/common/eco.tcl`` with ``scripts/eco_target.py``, stays for later
ECOs. Releases 1.0 and 1.1 are built from their release commits, which the
README names.

Release 2.0 has the function of release 1.1 and is implemented again from
synthesis, with the outlines, pins, floorplan scripts, power grids and
flow settings of release 1.0.

Clock gates
-----------

Release 2.0 gates by rule every group of registers that is loaded under a
write condition. The measurement of release 1.1 under the virus (run record
*Power of release 1.1*) gives, for every group of 32 or more flops that
share one write condition, the share of cycles in which its condition
holds. A group gets a clock gate through ``clock_gate`` when the clock
energy that its flops save exceeds the gate's own, an ``ICGx2`` clocked in
every cycle. The rate that counts is that of the gate's own enable: where a
bank is written one entry at a time, each entry has its own gate, enabled by
that entry's write condition.

The enable of a gate is the register's own write condition, so a gated
register loads in exactly the cycles in which it loaded before and holds its
value in every other cycle. A register with a reset keeps it: its gate is
also enabled while its domain is in reset. Every gate's test enable is
``test_mode``, so scan shift and capture clock every flop.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - gates
     - enable of each gate
   * - ``tile_queue``
     - token metadata, 4 sources x 64 entries x 14 bits
     - 256
     - a token's first beat written to that entry of that source
   * - ``result_out``
     - each of the 9 entries' description (17 bits)
     - 9
     - the entry described
   * - ``result_out``
     - each of the 9 entries' sums (128 bits)
     - 9
     - the sums written to the entry
   * - ``result_out``
     - result data towards the spine (128 bits)
     - 1
     - a result sent
   * - ``tile_regs``
     - request and checked access (49 bits each)
     - 2
     - a request taken, a request checked
   * - ``tile_regs``
     - each of the three staged weight words (32 bits)
     - 3
     - the word written, or reset
   * - ``tile_regs``
     - response code and read data (34 bits)
     - 1
     - a response loaded, or reset
   * - ``tile_seq``
     - each queue's beat and token heads (12 bits)
     - 4
     - that queue's batch finished, or reset
   * - ``dispatch``
     - each tile's SLICES and GROUPS copies (7 bits each)
     - 16
     - that field of that tile copied, or reset
   * - ``ctl_axil``
     - write data and strobe, read data
     - 2
     - write data taken, read response loaded, or reset
   * - ``ctl_bridge``
     - access payload, response and read data
     - 2
     - access taken, access answered, or reset

The groups that stay ungated, and why, are listed with their rates in the
run record. The gates stand beside their registers: the placer puts each
one next to the registers it drives, and the tree builder treats it as a
node of the one tree of its clock. The clock gating checks, the setup and
hold of each enable at the gate, are reported at the slow corner in each
level's final stage.

The targets of release 2.0 are goals on the sign-off figures, with every
limit of release 1.0: virus power at most 692.4 mW for the cluster, 6% below
release 1.1's 736.6 mW, and at most 73.5 mW for the tile. The spine keeps
its own power unless its groups are gated, so the tile's goal is the
cluster's less the spine's 104.0 mW, over eight tiles.

Parts
=====

The parts below complete the specification.

.. list-table::
   :header-rows: 1

   * - part
     - content
   * - *Tile*
     - the tile's units, pipeline, idle and quiet rules
   * - *Spine*
     - dispatch, combine, reorder, control and reset logic of the spine
   * - *Protocol models*
     - the model checks of the credit, dispatch and slot protocol
   * - *Tile layout*
     - the tile's floorplan, grid, clock tree and flow
   * - *Cluster floorplan*
     - the cluster's outline, tile and pin placement
   * - *Cluster power grid*
     - the drop limit, bumps, straps and early drop analysis

.. include:: plan/tile.rst

.. include:: plan/spine.rst

.. include:: plan/protocol.rst

.. include:: plan/tile_layout.rst

.. include:: plan/floorplan.rst

.. include:: plan/power.rst
