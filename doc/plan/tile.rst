Tile
====

The tile (``mma_tile``) holds one expert. It stores the beats of the tokens
that the dispatch logic grants it, multiplies them by its resident weight
shard in an 8-row by 4-column weight-stationary array and returns one
128-bit result beat for each token and group. Its ports, registers and
protocols are those of *Trutnov-MMA interface*, sections Tile ports and Tile
window. This part of the specification gives how the tile is built and
timed. ``S``, ``G`` and ``B`` are the ``SLICES``, ``GROUPS`` and ``BATCH``
registers. Every port is registered on entry and every output comes from a
flip-flop. ``rst_n`` is synchronous and active low.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - content
   * - ``tile_queue``
     - input registers, four queues of 64 beats in two 128x64 register
       files, write pointers, complete-token counts, token metadata
   * - ``tile_seq``
     - batch formation, the loop over groups, slices and tokens, queue and
       weight addresses, frees
   * - ``weight_store``
     - two 256x128 single-port SRAMs, one block read per cycle
   * - ``pe_array``, ``pe``
     - beat register, row skew, weight skew, 32 PEs, output deskew, clock
       gates
   * - ``accumulate``
     - beat tracking, INT32 read-modify-write in two 128x64 register files,
       forwarding
   * - ``result_out``
     - result buffer of 9 entries, result credits, output registers
   * - ``tile_regs``
     - configuration access, ``CTRL``, ``STATUS``, ``SLICES``, ``GROUPS``,
       ``BATCH``, weight staging, ``IDLE`` and ``cfg_quiet``
   * - ``mbist``
     - march C- over the six memories
   * - ``delay_line``
     - a chain of registers, used for the skews

Queues
------

A beat granted to the tile is held in the input register (edge 5 of the
dispatch path) and written to its source's queue on the next edge (edge 6).
The queues share two 128x64 register files. Bits 31:0 of every beat are
stored in one and bits 63:32 in the other, so each write and each read
enables both. Beat ``i`` of queue ``q`` is half ``i[0]`` of word
``32q + i[5:1]``, selected by the write mask. Each queue has a 6-bit write
pointer, which wraps at 64.

A token is complete when its ``dsp_last`` beat has been written. Each queue
counts its complete tokens that no batch has taken yet (0 to 64). The first
beat of a token writes its slot base and tag into a 64-entry table of the
queue, indexed by a token pointer that counts first beats. 64 entries are
needed because a queue holds 64 tokens at ``S = 1``.

The write of a beat cannot wait, because the next beat follows it. When the
sequencer reads the word that is written in the same cycle, which happens
when beats ``2k`` and ``2k+1`` of one word belong to different tokens, the
read waits one cycle. The read and every decision that rides with it move
together, so the wait leaves a bubble in the array and changes no result.

Batches and the loop
--------------------

The sequencer serves the queues with complete tokens in round-robin order,
one batch at a time. A batch is the ``n = min(B, c)`` oldest complete tokens
of one queue, where ``c`` is the queue's count. A batch lies in one queue of
64 beats, so ``n`` is at most 64. For each group ``g`` from 0 to ``G-1``,
for each slice ``s`` from 0 to ``S-1`` and for each token ``i`` from 0 to
``n-1`` the sequencer reads one beat, ``head + i*S + s`` modulo 64. With
``i = 0`` it also reads weight block ``b = g*S + s``. The beat carries a
load strobe (``i = 0``), the first-slice flag (``s = 0``), the last-slice
flag (``s = S-1``), the accumulator entry ``i``, the token pointer and
``g``.

One beat is read every cycle unless a read waits for a write or a last-slice
beat finds the result buffer reserved in full. The next batch is formed in
the cycle in which the last beat of the current one is read, so batches
follow each other without a bubble. When it is taken from the same queue,
its head and token pointer follow from the last beat read. Once the last
beat of a batch has been read, the tile frees its ``n*S`` beats on
``dsp_free_valid``, ``dsp_free_source`` and ``dsp_free_beats``, one cycle
later. The sequencer runs whatever ``ENABLE`` says.

Weight store
------------

Block ``b`` occupies word ``b`` of both weight SRAMs. Rows 0 to 3 are in
the first and rows 4 to 7 in the second, weight ``(r, c)`` at bits
``8*(4*(r mod 4) + c) + 7`` to ``8*(4*(r mod 4) + c)``. A 16-byte line of
the weight window is one SRAM word. The staging register holds the first
three words of a line (96 bits), and the fourth word writes the line. A
configuration access reaches the SRAMs only while the tile is quiet, so it
never meets a block read.

Array
-----

The beat read in cycle 0 enters the beat register at the end of cycle 1.
Row ``r`` of the beat (activation bits ``8r+7`` to ``8r``) passes ``r``
further registers of row skew and then moves one column a cycle through the
activation registers of its row, with the load strobe beside it. Each PE
has a shadow weight register, an active weight register, an activation
register, a 16-bit product register and a 19-bit partial sum register.
Partial sums move one row a cycle down a column. The first beat of a block
loads the active weight from the shadow register as it enters the PE.

The weights of PE ``(r, c)`` pass ``r + c`` registers between the SRAM and
the shadow register, so the shadow register holds block ``b`` exactly in
the cycle in which the block's first beat reaches the PE. Every block
period from one cycle up therefore works, and a block can change every
cycle. The weight skew takes 1,280 registers (8 bits times the sum of
``r + c`` over the 32 PEs). The column sums leave row 7 one cycle apart
and are deskewed, column ``c`` by ``3 - c`` registers, so all four are
ready in cycle 15.

A bubble enters the array with a clear load strobe and is ignored at the
accumulator, because validity, the load strobe and the accumulator flags
ride with the beat.

Accumulator
-----------

Entry ``i`` holds the INT32 sums of token ``i`` of the batch, columns 0 and
1 in one 128x64 register file and columns 2 and 3 in the other (words 0 to
63, the upper half is used by the march test only). The first slice writes
its sums, middle slices read, add and write, and the last slice reads, adds
and passes the result to the result buffer without a write. With ``S = 1``
the column sums go straight out.

The read is presented in cycle 14 and the data arrive with the deskewed
sums in cycle 15, where they are added and written at the end of the cycle.
The beat one cycle ahead therefore writes the same entry on the edge of the
read when the batch has one token and no bubble lies between the beats. In
that case the read is not made and the sum of the beat ahead is taken from
the accumulator's own register, so no register file ever reads and writes
one word on one edge. The decision compares entries, so a bubble sends the
next beat to the register file. At a block period of one cycle the read
ports idle.

Pipeline
--------

The table follows the last beat of a token from the queue write to its
result beat when nothing waits. Cycle 0 is the cycle in which the beat's
queue read is presented. Each step is registered at the end of its cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - step
   * - -2
     - ``tile_queue``
     - input register holds the beat (after edge 5), queue write (edge 6),
       complete count raised
   * - -1
     - ``tile_seq``
     - batch formed, loop registers loaded
   * - 0
     - ``tile_seq``, ``tile_queue``, ``weight_store``
     - queue read, weight block read when ``i = 0``, result entry reserved
       when ``s = S-1``
   * - 1
     - ``tile_queue``, ``result_out``
     - read data, half select, weights enter the weight skew, tag and
       ``slot base + g`` written to the reserved entry
   * - 2
     - ``pe_array``
     - beat register
   * - 2 + r + c
     - ``pe``
     - shadow register holds the block, active weight loaded with the load
       strobe
   * - 3 + r + c
     - ``pe``
     - activation register, product computed
   * - 4 + r + c
     - ``pe``
     - product register, partial sum computed
   * - 12 + c
     - ``pe_array``
     - partial sum of row 7, deskew of ``3 - c`` cycles
   * - 14
     - ``accumulate``
     - accumulator read presented
   * - 15
     - ``accumulate``
     - deskewed sums, read data, INT32 add, entry write or result entry
       write
   * - 16
     - ``result_out``
     - result entry to the output registers when a credit is held
   * - 17
     - port
     - ``res_valid`` with the result beat

A result beat thus leaves 18 cycles after the queue write of its token's
last beat (edge 24 of the dispatch path) when nothing waits. Each
configuration access takes a request register, a check stage and an
execute stage, so ``cfg_rsp_valid`` rises in the third cycle after
``cfg_req_valid``, and in the fourth for a weight read.

Result buffer and credits
-------------------------

A last-slice beat reserves an entry of the result buffer when it is read,
because nothing stops the array once a beat is read. Its tag and slot are
written in the next cycle and its sums in cycle 15. The entry leaves for the
output registers at the end of cycle 16, and the sequencer sees it free in
cycle 17. An entry is thus held for 17 cycles. The balanced stream
(``S = 2``, ``G = 2``, batches of one token) reserves one entry every two
cycles, so it needs ``ceil(17 / 2) = 9`` entries to read one beat every
cycle, and the buffer has 9. At ``S = 1`` every beat ends a group, and the
buffer limits the tile to 9 beats in 17 cycles.

The tile holds 6 result credits after ``rst_n``, spends one on every result
beat and regains one for every ``res_credit`` pulse. One result every two
cycles continues without a wait while a credit returns within 10 cycles of
its result beat, counted from the edge on which the output register takes
the beat to the edge on which the tile's input register takes the pulse.

.. list-table::
   :header-rows: 1

   * - buffer
     - depth
     - derivation
   * - queue
     - 64 beats a source
     - given by the dispatch logic's count of free entries
   * - token metadata
     - 64 entries a source
     - 64 one-beat tokens fit in a queue
   * - accumulator
     - 64 entries
     - a batch lies in one 64-beat queue
   * - result buffer
     - 9 entries
     - 17 cycles per entry at one result every two cycles
   * - result credits
     - 6
     - the combine logic's buffer for the tile

Idle and quiet
--------------

``IDLE`` is set when ``dsp_busy`` (as registered) is low, every queue's
write pointer equals its head, the sequencer holds no batch, no beat is
between the queue read and the accumulator, the result buffer holds no
reserved entry, all 6 result credits are back and the march test is not
running. ``IDLE`` is registered from these conditions and rises 3 edges
after the tile's last result beat is written into its reorder buffer, one
edge after that beat's credit reaches the count. ``cfg_quiet`` is
``ENABLE`` clear and ``IDLE`` set, registered, and changes on the same edge
as ``ENABLE``. A weight read or write, a write of ``SLICES``, ``GROUPS`` or
``BATCH`` and a start of the march test are refused unless ``cfg_quiet`` is
set.

Clock gating
------------

Five clock gates (``clock_gate``, with ``test_enable`` on ``test_mode``)
feed the array. One clocks the beat register and the row skew, and one for
each column clocks its PEs, its weight skew and its deskew. All five are
enabled while a beat is in cycles 1 to 14 of its pipeline, which the
accumulator's beat tracking shows, so the array stops when the tile
pipeline is empty. The registers behind the gates have no reset, because
validity is tracked outside them and every block loads its weights with its
first beat.

March test
----------

Writing ``BIST`` bit 0 as 1 while the tile is quiet starts march C- on all
six memories at once, with all-zero and all-one words. Multiplexers in
front of each memory's wrapper give the test the memory while it runs. The
elements step through addresses 0 to 255 (255 to 0 when descending). The
128-word register files take part while the address is below 128, so each
element covers each of their words exactly once. A read and the write at
the same address take two cycles, so a register file never reads and
writes one word on one edge.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
     - cycles
   * - 1
     - up
     - write 0
     - 256
   * - 2
     - up
     - read 0, write 1
     - 512
   * - 3
     - up
     - read 1, write 0
     - 512
   * - 4
     - down
     - read 0, write 1
     - 512
   * - 5
     - down
     - read 1, write 0
     - 512
   * - 6
     - up
     - read 0
     - 256

Read data are compared in the cycle after each read. The test takes 2,561
cycles, then sets ``BIST_DONE`` and, after any mismatch, ``BIST_FAILED``,
and leaves every word zero. ``BIST_RUNNING`` is set from the start until
``BIST_DONE`` is set.

Reset and test
--------------

``rst_n`` resets every control register of the tile (valid flags, pointers,
counts, the sequencer, the result credits, the registers, the staging
register and the march test). Data registers, the array and the memories
keep their contents, which no later beat reads before writing. A core reset
in mid-traffic therefore discards every token in the tile. ``scan_out`` is
low in the RTL because the chains are stitched in the layout, and
``scan_en`` and ``scan_in`` are not used in the RTL.
