Trutnov-MMA interface
=====================

Trutnov-MMA is one expert matrix cluster. It receives tokens of INT8
activations on four source ports, multiplies each token by the INT8 weight
shard of the tile that the token names, and returns the INT32 column sums on
four output ports, in the order in which the tokens arrived. This document
gives what is seen at the cluster's ports and registers, and at the ports of
the hardened tile. Every figure that a testbench needs is stated here once.

Clocks and reset domains
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional period
     - shift period
     - logic clocked
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - source and output ports, dispatch, combine, reorder, tiles, registers
   * - ``clk_ctl``
     - ``clk_ctl``
     - 2.0 ns
     - 10 ns
     - the AXI4-Lite slave and its half of the bridge

``clk_ctl`` is ``clk`` divided by two in the chip's clock generator and
arrives on its own port with its rising edges aligned to rising edges of
``clk``. The two clocks form one timing domain, so the bridge between them
uses no synchronizer.

``rst_n`` resets the core domain and ``rst_ctl_n`` the control domain. Both
are active low, asserted asynchronously and released synchronously inside
the cluster. Inside, each is then passed through two further flip-flops on
its own clock, so that every functional register sees a reset that is
synchronous in assertion and release. The core domain leaves reset 4
``clk`` cycles after ``rst_n`` is sampled high, and the control domain 4
``clk_ctl`` cycles after ``rst_ctl_n`` is sampled high. A reset pulse must
last at least 4 cycles of its clock. Only the control port's ready and
valid outputs take ``rst_ctl_n`` earlier: they fall as soon as it falls,
without a ``clk_ctl`` edge (*Resets and the control port*).

Data formats
------------

A token is ``S`` beats on one source port. Beat ``s`` carries activations
``x[8s]`` to ``x[8s+7]``. Activation ``x[8s+j]`` is the signed INT8 in bits
``8j+7:8j`` of the beat. The tile's shard is a matrix ``W`` of ``K = 8S``
rows and ``N = 4G`` columns of signed INT8 weights. For each group ``g``
from 0 to ``G-1`` the token yields one result beat whose bits
``32c+31:32c`` hold the signed INT32 sum over ``k`` of
``x[k] * W[k][4g+c]``, for columns ``c`` from 0 to 3 (``COLUMNS`` is 4).
Sums never overflow, because each product lies within 2\ :sup:`14` and at
most 512 are added.

The shard is stored as blocks of 8 rows by 4 columns. Block ``(s, g)``
holds rows ``8s`` to ``8s+7`` and columns ``4g`` to ``4g+3`` and has the
block number ``b = g*S + s``. Weight ``W[8s+r][4g+c]`` lies at byte offset
``32b + 4r + c`` of the tile's weight window.

Source ports
------------

Ports ``N`` from 0 to 3, on the west edge, clocked by ``clk``.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - ``srcN_valid``
     - in
     - 1
     - a beat is sent in this cycle
   * - ``srcN_data``
     - in
     - 64
     - eight signed INT8 activations
   * - ``srcN_expert``
     - in
     - 3
     - destination tile of the token
   * - ``srcN_tag``
     - in
     - 8
     - sequence tag of the token
   * - ``srcN_last``
     - in
     - 1
     - set by the sender on the token's final beat
   * - ``srcN_credit``
     - out
     - 1
     - one cycle high returns one credit to the sender

The link is credit based. The sender may send one beat for each credit it
holds. Each port has an ingress buffer of 8 beats, so at most 8 credits are
outstanding. Both ends start with no credit after ``rst_n``. Once its own
reset has ended, the cluster returns the 8 credits of each port one per
cycle, the first of them set on the 16th rising edge after the edge that
first samples ``rst_n`` high. A credit for a beat that has already left the
buffer may come between them and delays the rest by one cycle. The router must leave its own reset no more than 8
cycles after the cluster does, so that no returned credit meets a router in
reset. Afterwards the cluster returns one credit for each beat that leaves
the ingress buffer. ``srcN_credit`` comes straight from a flip-flop.

The beats of a token are contiguous on its port, with no other token's
beats between them. The sender may pause between them. Tokens on a port
arrive in sequence order. The destination tile and the sequence tag are
taken from the token's first beat. The token ends after exactly ``S``
beats, where ``S`` is the destination tile's ``SLICES`` register when the
first beat is granted. Software changes ``SLICES`` only while no token for
that tile waits at any port, because a waiting token is framed with the new
value. Two faults in a token are recorded and do not change its framing:

- a later beat whose ``srcN_expert`` differs from the first beat's sets
  ``EXPERT_ERROR`` of the port, and the beat stays in the token;
- a ``srcN_last`` that is set on a beat other than the ``S``-th, or clear on
  the ``S``-th, sets ``LENGTH_ERROR`` of the port.

A beat that arrives while the port's ingress buffer is full has no credit
behind it. It is dropped and sets ``OVERFLOW`` of the port. From the third
rising edge after ``rst_n`` is asserted until the core domain leaves reset,
``srcN_valid`` is ignored and no credit is returned. The reset reaches the
logic through the synchronizer's two further flip-flops, so the two edges
before that still run normally.

From ``srcN_valid`` at the pin to the write of the beat into the tile's
queue takes exactly 6 rising edges when the beat meets no contention:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 1
     - input register
   * - 2
     - ingress buffer write
   * - 3
     - allocator grant, ingress pop, credit register, lane register
   * - 4
     - lane pipeline register
   * - 5
     - tile input register
   * - 6
     - queue SRAM write

Dispatch
--------

Each tile has one round-robin allocator over the four ports. The head beat
of a port requests the tile of its token. A tile grants at most one port in
a cycle, and a port is granted by at most one tile, so a port moves at most
one beat per cycle. A request is granted only when:

- the port's queue in the tile has a free entry (each queue holds 64 beats);
- for a token's first beat, the tile's ``ENABLE`` is set and the port's
  reorder buffer has ``G`` free slots, where ``G`` is the tile's ``GROUPS``.

Later beats of a token that has started are granted whatever ``ENABLE``
says, so a tile that is stopped between the first and last beat of a token
still receives the whole token and can drain. A first beat for a tile whose
``ENABLE`` is clear waits at the head of its port, and stops that port until
the tile is enabled. When two ports request one tile in one cycle the tile
grants them in round-robin order, starting after the port that it granted
last. The order of the two beats in the tile's queues does not matter to the
results, because each port has its own queue.

A token's first beat takes ``G`` consecutive reorder slots of its port,
``base`` to ``base + G - 1`` modulo 64, and result beat ``g`` of the token
is written to slot ``base + g``.

Output ports
------------

Ports ``N`` from 0 to 3, on the east edge, clocked by ``clk``. Output port
``N`` returns the results of the tokens that arrived on source port ``N``.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - ``outN_valid``
     - out
     - 1
     - a result beat is sent in this cycle
   * - ``outN_data``
     - out
     - 128
     - four signed INT32 column sums, column ``c`` in bits ``32c+31:32c``
   * - ``outN_tag``
     - out
     - 8
     - sequence tag of the token
   * - ``outN_last``
     - out
     - 1
     - set on the token's last result beat (group ``G-1``)
   * - ``outN_credit``
     - in
     - 1
     - one cycle high returns one credit to the cluster

Each token yields ``G`` beats, in group order, and tokens leave in the order
in which they arrived on source port ``N``, whichever tiles computed them.
The cluster sends a beat only while it holds a credit, and counts up to 31
outstanding credits. It starts with none after ``rst_n`` and accepts credits
from 8 cycles after ``rst_n`` is sampled high. The output receiver must
return its first credit no earlier than 16 cycles after its own reset ends,
and leave reset within 8 cycles of the cluster, so that no credit meets the
cluster in reset. All outputs come straight from flip-flops. From the
third rising edge after ``rst_n`` is asserted until the core domain leaves
reset, ``outN_valid`` is low.

Control port
------------

AXI4-Lite slave on ``clk_ctl``, south edge: ``ctl_awvalid``,
``ctl_awready``, ``ctl_awaddr[19:0]``, ``ctl_wvalid``, ``ctl_wready``,
``ctl_wdata[31:0]``, ``ctl_wstrb[3:0]``, ``ctl_bvalid``, ``ctl_bready``,
``ctl_bresp[1:0]``, ``ctl_arvalid``, ``ctl_arready``, ``ctl_araddr[19:0]``,
``ctl_rvalid``, ``ctl_rready``, ``ctl_rdata[31:0]``, ``ctl_rresp[1:0]``.
There is no protection input.

Accesses are 32-bit and word aligned. The two low address bits are ignored.
A write whose ``ctl_wstrb`` is not ``4'b1111`` is refused with SLVERR at
any address. The slave performs one access at a time. A write takes its
address and data in either order or together. When a read and a write are
both waiting, the order in which they are performed is free, so software
that needs an order waits for the first response.

.. list-table::
   :header-rows: 1

   * - response
     - code
     - cause
   * - OKAY
     - ``2'b00``
     - the access was performed
   * - SLVERR
     - ``2'b10``
     - the access was refused, or ended by a core reset
   * - DECERR
     - ``2'b11``
     - no register at the address

A refused or decode-error write changes nothing. The read data of a
response other than OKAY is zero. Every address is served in the core
domain. Without a reset, the response comes within 5 ``clk_ctl`` cycles of
the access's last handshake, and within 2 for the cluster window and the
addresses above it.

Resets and the control port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_ctl_n`` is asserted, and until the control domain leaves reset,
``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` are low and
``ctl_bvalid`` and ``ctl_rvalid`` are low, from the moment ``rst_ctl_n``
falls. These five outputs are masked by the control synchronizer's first
flip-flops, whose clear pins take ``rst_ctl_n``, through one gate, a path
that static timing does not follow. The mask reaches nothing else, so the
port accepts and answers nothing once ``rst_ctl_n`` has fallen, while the
slave's registers take the reset synchronously, on the third rising edge of
``clk_ctl`` after the fall (the fourth when the fall comes so close to an
edge that the synchronizer's next flip-flop misses it). Until then they
work on from the port's inputs and their own state, as if the port were
open. An access whose handshakes they complete in that time is performed
with its own address and data, though the master sees no handshake, and its
response is not given. The port's inputs must therefore change only on
``clk_ctl`` edges also while ``rst_ctl_n`` is low, and a master that
asserts ``rst_ctl_n`` during an access must take that access as performed
or not. A response that was due or waiting when the reset fell is not
given. An access that had already reached the core domain completes there,
so a write in flight takes effect, and its response is discarded. After the
control domain leaves reset, the ready signals stay low until the core
domain has no access outstanding. No later access receives the response of
an earlier one. Apart from an access so performed, tile and cluster
registers keep their values, and a march test that is running goes on to
its end.

When ``rst_n`` is asserted while an access is outstanding in the core
domain, the control side ends it with SLVERR and read data zero, whether or
not the core domain performed it. The ready signals then stay low until the
core domain leaves reset. Every register of the core domain returns to its
reset value. The weight store keeps its contents, except for a line whose
write was cut by the reset. A core reset during a tile's march test leaves
that tile's SRAM contents undefined, so the weights are written again.

The control side samples the core domain's reset on ``clk_ctl`` edges. A
read, or a write whose address and data have both been accepted, that is
outstanding when the reset is seen ends with SLVERR. A write of which only
the address or only the data has been accepted waits, because the other
ready signal stays low, and is performed normally once the core domain has
left reset.

An access presented in the first cycle in which the ready signals rise
after either reset is performed normally.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - range
     - content
   * - ``0x00000 + 0x10000*t``, ``t`` from 0 to 7
     - window of tile ``t``
   * - ``0x80000`` to ``0x8FFFF``
     - cluster registers
   * - ``0x90000`` to ``0xFFFFF``
     - none (DECERR)

Tile window
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - ``0x0000`` to ``0x1FFF``
     - weight store
     - read, write
     - kept
     - 8 KB of weights, byte ``32b + 4r + c`` is ``W`` of block ``b``,
       row ``r``, column ``c``
   * - ``0x2000``
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``ENABLE``
   * - ``0x2004``
     - ``STATUS``
     - read
     - 1
     - bit 0 ``IDLE``, bit 1 ``BIST_RUNNING``, bit 2 ``BIST_DONE``,
       bit 3 ``BIST_FAILED``; from release 1.1, bits 9:4 ``SRAM_FAILED``
   * - ``0x2008``
     - ``SLICES``
     - read, write
     - 1
     - ``S``, bits 6:0
   * - ``0x200C``
     - ``GROUPS``
     - read, write
     - 1
     - ``G``, bits 6:0
   * - ``0x2010``
     - ``BATCH``
     - read, write
     - 1
     - ``B``, bits 7:0
   * - ``0x2014``
     - ``BIST``
     - write
     - 0
     - writing bit 0 as 1 starts the tile's march test, reads as 0

Any other offset of the window gives DECERR, and so does a write to
``STATUS``. Unused register bits read as zero.

The tile is quiet when ``ENABLE`` is clear and ``IDLE`` is set. ``IDLE``
is set when no beat granted to the tile is still outstanding, its queues,
sequencer, array, accumulators and result buffer are empty, every result it
produced has been written into a reorder buffer, and its march test is not
running.

.. list-table::
   :header-rows: 1

   * - access
     - refused with SLVERR when
   * - write ``SLICES``
     - the tile is not quiet, or the value is outside 1 to 64, or
       ``value * G`` exceeds 256
   * - write ``GROUPS``
     - the tile is not quiet, or the value is outside 1 to 64, or
       ``S * value`` exceeds 256
   * - write ``BATCH``
     - the tile is not quiet, or the value is outside 1 to 128
   * - write or read of the weight store
     - the tile is not quiet
   * - write ``BIST`` with bit 0 set
     - the tile is not quiet
   * - write ``CTRL`` with ``ENABLE`` set
     - the tile's or the reorder buffers' march test is running

The value of ``SLICES``, ``GROUPS`` and ``BATCH`` is the whole written
word, so a write with a bit set above the field is out of range. A batch
holds the complete tokens of one source queue, so it never exceeds 64
tokens, and a ``BATCH`` above 64 acts as 64.

Clearing ``ENABLE`` is always accepted, and so is a write of ``BIST`` with
bit 0 clear, which does nothing. The dispatch logic keeps its own copies of
each tile's ``ENABLE``, ``S`` and ``G``. They are written by the same
access as the tile's registers and hold the new value before its response
is returned.

Weight writes collect in a 128-bit staging register of the tile. Writing
the word at offset ``0x0``, ``0x4`` or ``0x8`` of a 16-byte line fills that
part of the staging register. Writing the word at offset ``0xC`` writes
the whole line, the three staged words and this one, to the weight SRAM.
Software writes the other three words of a line before its ``0xC`` word.
The staging register is cleared by ``rst_n``. A read returns the word from
the SRAM.

The march test (``BIST``) is march C- with all-zero and all-one words on
each of the tile's six SRAMs. It ends within 4,096 cycles, and then sets
``BIST_DONE`` and, on any mismatch, ``BIST_FAILED``. Both are cleared when
the next test starts. The test leaves every SRAM word zero, so the weights
must be written again afterwards.

Release 1.1 adds a failure bit for each SRAM. A bit is set in the cycle
in which its SRAM's read word differs from the expected one, and it stays
set until the next test starts or ``rst_n`` resets the tile. In 1.1
``BIST_FAILED`` is the OR of the six bits. SRAM 0 of a pair holds the low
half of the word.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - SRAM
     - instance in the tile
   * - 4
     - weight SRAM 0
     - ``u_weights.g_half[0].u_sram``
   * - 5
     - weight SRAM 1
     - ``u_weights.g_half[1].u_sram``
   * - 6
     - queue SRAM 0
     - ``u_queue.u_low``
   * - 7
     - queue SRAM 1
     - ``u_queue.u_high``
   * - 8
     - accumulator SRAM 0
     - ``u_accumulate.u_low``
   * - 9
     - accumulator SRAM 1
     - ``u_accumulate.u_high``

In release 1.0 bits 9:4 read as zero.

A reset of the control domain alone neither stops a running test nor
clears its bits. After the control domain has left reset, ``STATUS`` reads
as it would have without that reset.

Cluster registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``0x80000``
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - bits 3:0 ``LENGTH_ERROR`` of ports 3 to 0, bits 7:4
       ``EXPERT_ERROR``, bits 11:8 ``OVERFLOW``
   * - ``0x80004``
     - ``RBIST``
     - read, write
     - 0
     - write bit 0 as 1 to start the reorder buffers' march test; reads
       bit 0 ``RUNNING``, bit 1 ``DONE``, bit 2 ``FAILED``; from release
       1.1, bits 10:3 ``SRAM_FAILED``

Any other address of the cluster window gives DECERR. A start of the
reorder march test is refused with SLVERR unless every tile is quiet,
every reorder slot of every port is free and the test is not already
running. A write of ``RBIST`` with bit 0 clear is accepted and does nothing,
also while the test runs. The test covers the eight reorder
SRAMs, ends within 1,024 cycles and leaves them zero. ``FAILED`` is loaded
when the test finishes, together with ``DONE``.

In release 1.1, bit ``3 + 2p + h`` of ``RBIST`` is the failure bit of the
reorder SRAM of port ``p`` that holds half ``h`` of the result word (half
0, the low half, is ``g_port[p].u_reorder.u_low``, half 1 is ``u_high``).
The eight bits are loaded with ``FAILED`` when the test finishes, so they
change only when ``DONE`` is set, and ``FAILED`` is their OR. They are
cleared when the next test starts and by ``rst_n``. In release 1.0 bits
10:3 read as zero. A reset of the control domain alone neither stops a
running test nor clears ``DONE``, ``FAILED`` or bits 10:3, and after the
control domain has left reset ``RBIST`` reads as it would have without that
reset.

An error bit is set in the cycle after the faulty beat is granted, so an
error and a clearing write that meet in one cycle leave the bit set.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - shift when high
   * - ``test_mode``
     - in
     - 1
     - test enable of every clock gate; reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 21
     - chain inputs
   * - ``scan_out``
     - out
     - 21
     - chain outputs

Both enables are low in functional operation. Chains 0 to 15 run through
the tiles, two a tile (tile ``t`` has chains ``2t`` and ``2t+1``), chains 16
to 19 through the core domain of the spine and chain 20 through its control
domain. The scan outputs are low until the chains are stitched in the
layout.

Tile ports
----------

Every tile port is registered inside the tile, except the clock and the
test inputs. All are on the tile's port edge and clocked by ``clk``.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the spine
   * - ``dsp_valid``
     - in
     - 1
     - a granted beat for this tile
   * - ``dsp_source``
     - in
     - 2
     - source port of the beat
   * - ``dsp_data``
     - in
     - 64
     - the beat's activations
   * - ``dsp_first``
     - in
     - 1
     - first beat of a token
   * - ``dsp_last``
     - in
     - 1
     - the ``S``-th beat of the token
   * - ``dsp_slot``
     - in
     - 6
     - reorder slot base of the token, valid with ``dsp_first``
   * - ``dsp_tag``
     - in
     - 8
     - sequence tag of the token, valid with ``dsp_first``
   * - ``dsp_busy``
     - in
     - 1
     - the dispatch logic holds beats granted to this tile and not yet
       freed
   * - ``dsp_free_valid``
     - out
     - 1
     - queue entries are freed
   * - ``dsp_free_source``
     - out
     - 2
     - queue of the freed entries
   * - ``dsp_free_beats``
     - out
     - 7
     - number of freed entries, 1 to 64
   * - ``res_valid``
     - out
     - 1
     - a result beat
   * - ``res_data``
     - out
     - 128
     - four INT32 column sums
   * - ``res_port``
     - out
     - 2
     - output port, equal to the token's source port
   * - ``res_slot``
     - out
     - 6
     - reorder slot, ``base + g``
   * - ``res_tag``
     - out
     - 8
     - sequence tag of the token
   * - ``res_last``
     - out
     - 1
     - group ``G-1``
   * - ``res_credit``
     - in
     - 1
     - one cycle high returns one result credit to the tile
   * - ``cfg_req_valid``
     - in
     - 1
     - a register or weight access
   * - ``cfg_req_write``
     - in
     - 1
     - write when high
   * - ``cfg_req_addr``
     - in
     - 16
     - byte offset in the tile window
   * - ``cfg_req_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rsp_valid``
     - out
     - 1
     - the response to the access
   * - ``cfg_rsp_resp``
     - out
     - 2
     - OKAY, SLVERR or DECERR
   * - ``cfg_rsp_rdata``
     - out
     - 32
     - read data, zero unless OKAY
   * - ``cfg_quiet``
     - out
     - 1
     - ``ENABLE`` clear and ``IDLE`` set
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the cluster
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - the tile's two chains

The spine sends a tile at most one configuration access at a time and waits
for its response. The tile starts with 6 result credits after ``rst_n``, the
depth of its buffer in the combine logic, and sends a result beat only while
it holds a credit. The queue entries of a batch are freed in the cycle after
its last queue read, which is the read of the last slice of the last group.
