Spine
=====

The spine (``mma_cluster`` without its tiles) takes beats from the four
source ports, grants them to the eight tiles, collects the tiles' result
beats, puts them back into arrival order and sends them out on the four
output ports. It also serves the control port. Its ports, registers and
protocols are those of *Trutnov-MMA interface*. This part of the
specification gives how the spine is built and timed. ``S`` and ``G`` are a
tile's ``SLICES`` and ``GROUPS``. Everything runs on ``clk`` except the
AXI4-Lite slave, which runs on ``clk_ctl``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - content
   * - ``src_ingress`` (x4)
     - west end
     - input register, ingress buffer of 8 beats, credits owed, credit
       register
   * - ``dispatch``
     - west end to the tiles
     - copies of ``ENABLE``, ``S`` and ``G``, free pipelines, lanes, lane
       multiplexers
   * - ``port_framer`` (x4, in ``dispatch``)
     - west end
     - token framing, reorder slot allocation, framing errors
   * - ``tile_allocator`` (x8, in ``dispatch``)
     - west end
     - round-robin arbiter over the ports, queue counts, ``dsp_busy``
   * - ``combine``
     - middle to east end
     - result pipeline registers, a result buffer of 6 entries a tile, an
       allocator for each output port, result credits
   * - ``reorder`` (x4)
     - east end
     - 64 slots in two 64x64 register files, slot flags and tags, in-order
       drain, output registers, output credits
   * - ``reorder_bist``
     - east end
     - march C- over the eight reorder memories
   * - ``ctl_axil``
     - middle, south
     - AXI4-Lite slave on ``clk_ctl``
   * - ``ctl_bridge``
     - middle, south
     - handshake with ``ctl_axil``, address decode, configuration bus to the
       tiles, copy writes
   * - ``cluster_regs``
     - middle, south
     - ``ERROR`` and ``RBIST``
   * - ``startup_timer``
     - middle
     - credit start times after a core reset
   * - ``flop_fifo``, ``round_robin``
     - in the units above
     - buffer with a head register and clock-gated entries, round-robin
       arbiter

A signal crosses about 330 um of spine in a cycle, so every path between
the west end, the middle and the east end has a register at each of them.

Dispatch
--------

A beat takes exactly six rising edges from ``srcN_valid`` at the pin to its
queue write in the tile when nothing waits.

.. list-table::
   :header-rows: 1

   * - edge
     - register written
     - place
   * - 1
     - input register (valid, data, expert, tag, last)
     - west end, beside the pins
   * - 2
     - head register or ring entry of the ingress buffer; ``OVERFLOW`` event
       if the buffer holds 8 beats
     - west end
   * - 3
     - grant: buffer pop, credit register, framing state, slot pointer and
       count, lane register, ``dsp_busy``
     - west end
   * - 4
     - lane pipeline register, ``dsp_busy`` copy
     - middle
   * - 5
     - tile input register, after the lane multiplexer beside the tile
     - tile
   * - 6
     - queue write
     - tile

The ingress buffer keeps its oldest beat in a head register and the other
seven in a ring of clock-gated entries, so the allocators read the head
beat from flip-flops. A beat that reaches edge 2 while the buffer holds 8
beats is dropped and sets ``OVERFLOW``.

Framing and slots
~~~~~~~~~~~~~~~~~

Each port's framer holds whether a token is open, its tile and the beats
still to come. The head beat requests the open token's tile, or, if no
token is open, the tile named by its own ``srcN_expert``. A granted first
beat opens a token of ``S`` beats, takes ``G`` slots from the port's
allocation pointer (``dsp_slot`` is the pointer) and advances the pointer by
``G`` modulo 64. The ``S``-th beat carries ``dsp_last`` and closes the
token. ``dsp_tag`` is the first beat's tag. A later beat whose expert field
differs from the token's tile raises ``EXPERT_ERROR``, and a beat whose
``last`` disagrees with ``dsp_last`` raises ``LENGTH_ERROR``. The error
event is registered on the grant edge and the sticky bit in ``ERROR`` is
set on the next edge, so a clearing write on that edge leaves it set. The
framing does not follow either field, so a malformed token never moves the
tokens behind it.

``S`` is taken when the first beat is granted. A sender that framed the
token with another ``S`` therefore gets ``LENGTH_ERROR``, so software
changes ``SLICES`` only while no beat for the tile is on its way.

Each framer counts its port's free reorder slots (0 to 64). The count
falls by ``G`` on a first-beat grant and rises by one for each slot free
from the reorder buffer. ``RBIST`` sees every slot free when all four
counts are 64.

Allocation
~~~~~~~~~~

Each tile's allocator grants one of the ports whose head beat requests it,
in round-robin order starting after the port granted last. A request is
eligible when the tile's queue for that port has room and, for a first
beat, the tile's ``ENABLE`` copy is set and the port has ``G`` free slots.

Edge 3 is the hard path, so every input of the arbiter comes from a
flip-flop or one gate after it:

- The queue count of each (tile, port) pair (0 to 64) takes each grant one
  edge late, from a register of the grant. The queue has room unless the
  count is 64, or 63 with a grant not yet counted, which is exact.
- The comparison of the free slots with ``G`` is registered one edge ahead
  for both outcomes of the grant, and the grant only selects.
- ``S`` and ``G`` of the head beat's tile are registered beside the head,
  from the beat that the head holds after the edge.

A copy of ``S`` or ``G`` that changes reaches these registers one edge
later. This is harmless, because the copies change only while the tile's
``ENABLE`` copy is clear, and they are used only for first beats.

In trial synthesis at the slow corner the path from the framer's state
through the arbiter to the grant's registers has 14 to 17 cells, and the
grant arrives at about 590 ps.

``dsp_busy`` of a tile is registered at the west end from its queue counts,
its uncounted grants, a grant on this edge and any token open to it. It
passes the middle register and reaches the tile's input register on edge 5,
together with the beat.

Lanes
~~~~~

Each port has a lane, a register at the west end (edge 3) and one at the
middle (edge 4). A lane carries at most one beat a cycle, because a port
requests one tile and a tile grants one port.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - valid (the port was granted)
     - 1
   * - tile, one-hot
     - 8
   * - data
     - 64
   * - first
     - 1
   * - last (the ``S``-th beat)
     - 1
   * - slot base
     - 6
   * - tag
     - 8

The 89 bits of all four lanes run from the middle register to a lane
multiplexer beside each tile, which passes the fields of the lane that is
valid and names the tile, and drives ``dsp_source`` with the lane's number.
A tile receives its beats in grant order.

Ingress depth
~~~~~~~~~~~~~

The credit loop of a source port, from the edge that sets the credit
register to the edge on which the beat that the credit allowed is granted:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - k
     - credit register set (a grant, or a credit still owed)
   * - k + 1
     - the router registers the credit
   * - k + 2
     - the beat it sends enters the input register
   * - k + 3
     - ingress buffer write
   * - k + 4
     - grant, and its credit register is set again

A credit thus comes back every 4 cycles, and 4 credits sustain one beat a
cycle. The 8 of the buffer leave 4 cycles for a router that takes longer
and for a port whose head waits for its tile.

After a core reset each port owes its sender 8 credits. From edge 16 after
``rst_n`` is sampled high the credit register is set on every edge on which
a credit is owed or the buffer pops, one credit a cycle, and a pop with
nothing owed sets it on the pop's own edge.

Results
-------

Combine
~~~~~~~

A tile's result beat (146 bits with its valid, port, slot, tag and last)
passes a pipeline register on its way east and enters that tile's result
buffer of 6 entries. Each output port has an allocator that grants, in
round-robin order over the eight tiles, one buffer whose head beat names
that port. The granted beat is popped, registered and written into the
port's reorder buffer on the next edge. Slots were reserved at dispatch, so
this write never waits, and a port takes at most one beat a cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - a
     - tile output register holds the result beat
   * - a + 1
     - pipeline register
   * - a + 2
     - result buffer write
   * - a + 3
     - allocator grant, buffer pop, credit register at the east end
   * - a + 4
     - credit pipeline register
   * - a + 5
     - the tile's input register holds ``res_credit``

The spine thus returns a credit 5 cycles after its result beat when the
beat's port is free. The tile adds a returned credit to its count one edge
after its input register takes it, so the loop is seven cycles and six
credits carry six results in seven cycles. At the balanced stream's one
result every two cycles a beat can wait in the buffer until its grant on
edge a + 8, 6 edges after its write, before the tile waits for a credit.

Reorder
~~~~~~~

Each output port has 64 slots. Bits 63:0 of a result are in one 64x64
register file and bits 127:64 in the other, at the slot's address, and the
slot's valid flag, tag and last flag are flip-flops, the tag and last flag
clock-gated by slot. A write sets the valid flag. The head slot drains when
its valid flag is set and the port holds an output credit. Both memories
are then read at the head's address, the valid flag is cleared, the head
moves on and a slot free leaves for dispatch. Whether the head slot is written
is kept in a register of its own, formed one edge ahead for the current
and the next head, so the drain decision starts from flip-flops.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - c
     - combine output register
   * - c + 1
     - memory write, valid flag
   * - c + 2
     - drain (memory read, slot free, credit spent)
   * - c + 3
     - output registers; ``outN_valid`` and the beat

A slot is written once each time it is reserved and is read only after its
valid flag is set, so no memory word is read and written on one edge. A
result beat reaches the output pins 6 edges after the tile's output
register when nothing waits. The output credit count (0 to 31) takes the
registered ``outN_credit``, whose register opens on edge 8 after ``rst_n``
is sampled high.

Frees
~~~~~

Queue frees (``dsp_free_*``, 10 bits a tile) pass a register on their way
west and a register at the west end before they lower the queue count.
Slot frees (one bit a port) leave the reorder buffer from a register and
pass a register at the middle and one at the west end. A drain thus reaches
the framer's count of free slots 3 edges later and, through dispatch's
all-free register and the copy in ``cluster_regs``, the start check of the
reorder march test 5 edges later.

Control
-------

``ctl_axil`` performs one access at a time. In its idle state it raises
``ctl_arready`` or ``ctl_awready`` and ``ctl_wready`` in the cycle after it
sees a valid signal, alternating between reads and writes when both wait.
A write takes its address and data in either order. All its outputs are
registered.

The access crosses to ``clk`` by a four-phase handshake. ``ctl_axil`` raises
``request`` with the access, ``ctl_bridge`` captures it and raises ``busy``,
performs the access and raises ``done`` with the response. ``ctl_axil``
takes the response and lowers ``request``, and the bridge then lowers
``done`` and ``busy``. A new access starts only when ``busy`` is low. The
rising edges of ``clk_ctl`` are rising edges of ``clk``, so these signals
are timed as one-cycle paths of ``clk`` and need no synchronizer.

The bridge refuses a write with ``ctl_wstrb`` other than ``4'b1111`` and a
write of ``CTRL`` with ``ENABLE`` set while the reorder march test runs
(SLVERR), decodes the cluster window, and gives DECERR above it. A tile
access goes to the tile's ``cfg_*`` port through a register for each half
of the spine (tiles 0, 1, 4, 5 and tiles 2, 3, 6, 7). The responses come
back through a register for each half, where the tiles' responses are
merged. When a tile answers OKAY to a write of ``CTRL``, ``SLICES`` or
``GROUPS``, the bridge registers a copy write, and dispatch's copy is
written on the edge that raises ``done``, so it holds the new value before
the response leaves the control port.

The tile clears its own ``ENABLE`` a few cycles before the copy is
cleared, and first beats can still be granted to it in between. The last
of them is granted on the edge that writes the copy. Its ``dsp_busy``
clears the tile's ``cfg_quiet`` 3 edges later and the bridge's merged copy
of it 5 edges later, while the next access tests either no earlier than 10
edges after that edge.

``cluster_regs`` answers in the cycle of the access. A start of the reorder
march test is refused with SLVERR unless every tile's registered
``cfg_quiet`` is set, every slot count is 64 and no march test runs.

Reorder march test
~~~~~~~~~~~~~~~~~~

``reorder_bist`` takes the ports of all eight memories while it runs and
applies the same operations to each. Each element has 65 steps. Step ``i``
reads address ``i`` (descending: ``63 - i``) and writes the address read in
step ``i - 1``, so no word is read and written on one edge, and the last
step only writes, so that the next element never reads the word just
written on the same edge.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - 1
     - up
     - write 0
   * - 2
     - up
     - read 0, write 1
   * - 3
     - up
     - read 1, write 0
   * - 4
     - down
     - read 0, write 1
   * - 5
     - down
     - read 1, write 0
   * - 6
     - up
     - read 0

Read data are compared in the cycle after the read, each memory pair's 128
bits against all zeros or all ones. The test runs for 390 cycles and leaves
every word zero, and ``DONE`` is set 392 edges after the edge that accepted
the start. ``RUNNING`` is set from the
accepting edge until ``DONE`` is set.

Resets
------

``rst_n`` and ``rst_ctl_n`` each pass their own ``reset_sync``. Every
register of the spine that needs a reset takes the synchronizer's output
and is reset synchronously. Data registers that no later step reads before
writing them (buffer entries, lane data, slot tags, memory contents) have
no reset. Each tile's ``rst_n`` is a copy of the core reset registered
beside the tile, so a tile leaves reset one edge after the spine.

.. list-table::
   :header-rows: 1

   * - edge after ``rst_n`` is sampled high
     - event
   * - 4
     - the spine leaves reset
   * - 5
     - the tiles leave reset
   * - 8
     - first edge on which ``outN_credit`` is sampled
   * - 16 to 23
     - one credit a port on each edge

A core reset alone resets the spine, the tiles and ``ctl_bridge``.
``ctl_axil`` samples the core reset on each edge of ``clk_ctl``. When it
sees it with a request outstanding, it answers SLVERR with read data zero.
From that edge its ready signals stay low until the core leaves reset,
which it also sees on an edge of ``clk_ctl``. A ready signal raised in the
cycle before that edge still completes its handshake on it. A read so
accepted, or a write whose address and data are both in, is answered
SLVERR at once. A write missing its address or data waits and is performed
after the reset.

``rst_ctl_n`` also closes the control port at once. The control
synchronizer's first stages clear without a clock when it falls, and their
output (``rst_early_n``, high two edges before the domain leaves reset)
masks ``ctl_awready``, ``ctl_wready``, ``ctl_arready``, ``ctl_bvalid`` and
``ctl_rvalid`` at the port and reaches nothing else. Every register and
clock-gate enable of ``ctl_axil`` works from the unmasked signals, which
change only on clock edges, so the slave goes on as if the port were open
for two or three edges, until its registers take the reset. An access
whose handshakes it completes in that time raises ``request`` with its own
address and data, which were loaded on the same edge, and its response is
masked.

A control reset alone resets ``ctl_axil``, which lowers ``request``. An
access that the bridge has already captured completes in the core domain
and raises ``done``, and the bridge returns to idle when it sees
``request`` low. After its reset ``ctl_axil`` raises no ready signal until
``busy`` is low, so no later access receives that response.

Test
----

``test_mode`` is the test enable of every clock gate and bypasses both
reset synchronizers. ``scan_en``, ``test_mode`` and ``scan_in[2t+1:2t]``
go to tile ``t``, whose ``scan_out`` drives ``scan_out[2t+1:2t]``.
``scan_out[20:16]``, the spine's own chains, are low in the RTL because the
chains are stitched in the layout.

Spine height
------------

The busiest cross-section of the spine is just west of the middle, where
the lanes run both ways: from the west end to the middle register, and
from there back to the lane multiplexers of tiles 0, 1, 4 and 5.

.. list-table::
   :header-rows: 1

   * - signals
     - wires
   * - lanes, west end to middle
     - 356
   * - lanes, middle to the western lane multiplexers
     - 356
   * - results of tiles 0, 1, 4 and 5, going east
     - 584
   * - queue frees of tiles 2, 3, 6 and 7, going west
     - 40
   * - ``dsp_busy`` of tiles 2, 3, 6 and 7, ``res_credit`` of tiles 0, 1,
       4 and 5
     - 8
   * - configuration requests and responses of the western half
     - 89
   * - copy writes, error events, slot frees, flags, reset
     - 32
   * - total
     - 1,465

M4 and M6 have pitches of 48 nm and 64 nm, about 36.5 horizontal tracks a
micrometre together, so these wires fill 40 um of spine height. A spine of
234 rows (63.2 um) gives 2,303 tracks, of which they take 64%.
