Mutation check fails with no mutant on
======================================

The sign-off's mutation check first runs every bench run on the RTL as
Yosys reads it, with no mutant applied, in Verilator. Every run failed
there, while every run passed on the RTL as written in Verilator and in the
four-state simulator.

Cause
-----

The tile's register block collects weight words in a 96-bit staging
register with a variable part-select
(``staging[32*checked_address[3:2] +: 32] <= checked_data``). Yosys turns
this write into a mask and a data word shifted by the negated offset, and
its Verilog writer renders the data shift as an indexed part-select with a
signed base that is zero or negative and a width larger than the source
(``data[$signed(offset) +: 96]`` with ``data`` 32 bits wide). The standard
defines this select, and the four-state simulator evaluates it as the
standard does. Verilator warns (SELRANGE) and drops the offset, so words 1
and 2 of every line were written as zero. Every weight line in every tile
then held wrong weights, so the first result beat of each port was wrong,
and the registers run read zero from offset 0x94.

The RTL is read the same way by Verilator, Yosys and the four-state
simulator. The fault lies only in Verilator's evaluation of Yosys's
rendering, which the check uses. This is the open Verilator limitation on
part-selects that are partly out of range (an open Verilator issue on such selects).

Evidence
--------

``signoff run signoff/cluster.toml --only mutants`` (155 s)::

  ERROR mutants      0 of 1 items passed, 155 s
          error run: with no mutant on, run test=random,seed=1 of mma_tb does not
          pass on the RTL as Yosys reads it: ... output 2: beat 0 (tile 2 S 2 G 1
          B 6 group 0) expected data fffff1c700008b5cffffdb45fffffef9 ...

Verilator's build log of the same run warns on exactly the eight staging
writes, one per tile::

  %Warning-SELRANGE: .../mutated.v:23781:27: Extracting 96 bits from only 32 bit number
  23781 |   assign _11973_ = _37261_[$signed(_11862_) +: 96];

Smallest example (a scratch ``staging.sv``, a 96-bit register written one 32-bit word
at a time through ``line[32*word +: 32]``, after the check's Yosys passes,
words 0 to 2 written in turn):

.. list-table::
   :header-rows: 1

   * - model
     - simulator
     - ``line`` after three writes
   * - RTL
     - Verilator
     - ``333333332222222211111111``
   * - Yosys rendering
     - Verilator
     - ``000000000000000011111111``
   * - Yosys rendering
     - four-state simulator
     - ``333333332222222211111111``

Bisection
---------

.. list-table::
   :header-rows: 1

   * - Yosys reading, with the module named kept as written
     - runs passing with no mutant
   * - nothing kept (sign-off's configuration)
     - 0 of 11
   * - ``mma_tile`` kept
     - 11 of 11, twice
   * - ``tile_regs`` kept
     - 11 of 11, twice
   * - nothing kept, the eight selects rewritten as shifts by hand
     - 11 of 11

A random differential run of ``tile_regs`` alone (RTL against its Yosys
rendering, both in Verilator) differed in ``weight_data`` from cycle 108 on.

Clock gating
------------

No zero-delay race at the gated clocks was seen. The spine's Yosys reading,
with every ``flop_fifo``, ``combine`` and ``reorder`` clock gate on the
cell's Liberty model, passed all runs with the tile kept. The whole design's
Yosys reading, with the array's clock gates, passed all runs once the eight
selects were rewritten. A flop on a gated clock fed by a flop on ``clk``
takes the old value in Verilator with the same cell model. The gate-level
check on netlists is not affected by the part-select, since a netlist has
none.

Outcome before the rewrite
--------------------------

The design was not changed. The check stayed open under a row whose reason
started with ``tool:``.

A scratch configuration that kept ``tile_regs`` as written caught 29 of 30
mutants and 19 of 20 in control logic. That is no sign-off figure, because
nothing inside ``tile_regs`` could be drawn. Its two survivors are listed
as weaknesses of the bench: ``accumulate.sv`` line 72 (``!first[LAST-1]``
stuck at 1, accumulator reads that no output uses) and ``mbist.sv`` line 51
(``element != READ_ZERO`` stuck at 1, because the bench does not check the
march test's length).

The rewrite
-----------

A select with an equivalent, plainer form should not leave a sign-off check
blocked, so the staging write was rewritten after RTL freeze (commit
``665411a``) as a ``case`` on the word address, one fixed 32-bit field per
arm. ``make check-tile-regs-rewrite`` proves each form, synthesized, equal to
the other's RTL with the equivalence tool; its fault run, with two words
swapped, fails.

The other variable select of ``tile_regs``, the read of a weight word
(``weight_rdata[128*checked_address[4] + 32*checked_address[3:2] +: 32]``),
is rendered by Yosys as a 32-bit select of the 256-bit word at a base with a
leading zero bit (``_3691_[$signed({1'h0, ...}) +: 32]`` in the check's
``mutated.v``): the width does not exceed the source and the base is never
negative. The simulator's build of the check's no-mutant run gave no
warning, and every run passed, so the read was left as written.

Outcome after the rewrite
-------------------------

``signoff run signoff/tile.toml --only mutants`` and the same for the
cluster, signoff 1.6d, on the RTL of ``665411a``:

.. list-table::
   :header-rows: 1

   * - level
     - runs passing with no mutant, before / after
     - mutants caught (all), before / after
     - control mutants caught, before / after
   * - tile
     - 0 of 11 / 11 of 11
     - none judged / 27 of 30 (90%, at least 85)
     - none judged / 17 of 20 (85%, at least 70; 2 more proved equivalent)
   * - cluster
     - 0 of 11 / 11 of 11
     - none judged / 28 of 30 (93.3%)
     - none judged / 19 of 20 (95%; 2 more proved equivalent)

Both checks pass, and both ``tool:`` rows are removed from
``signoff/pending``. Survivors:

- tile: the queue SRAM's write clock inverted
  (``sram_1r1w_128x64.sv`` line 12); ``ENABLE``'s reset value inverted
  (``tile_regs.sv`` line 162); the shape limit's constant 256 changed in
  bit 2 (line 114); ``credits_full`` stuck at 1 (``result_out.sv`` line
  132); ``send`` stuck at 1 as the hold of the result registers (line 163);
  ``checked`` stuck at 1 as the hold of the read data (``tile_regs.sv`` line
  244).
- cluster: the accumulator read on a block's first pass
  (``accumulate.sv`` line 72, the known weak spot; the check did not set it
  aside as equivalent); the tile's idle condition stuck at 1
  (``mma_tile.sv`` line 257); the march test's read-only element taken as a
  pair (``mbist.sv`` line 51, the known weak spot of the march length).

A first answer bound monitors to the memory models' pins (commit
``9bf248a``); with it the same draw gave 30 of 30 and 18 of 20 in the tile
and 30 of 30 and 20 of 20 in the cluster. The sign-off's design check
refuses a bench that reaches inside the design, so the monitors were taken
out (``9bfc60f``) and the bench checks from the ports alone: the run
``march`` times each march test from its start and checks ``IDLE`` against
the results still owed at an output. The release run's mutation check, on
that bench, gave:

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - left
   * - tile
     - 29 of 30
     - 18 of 20
     - the queue SRAM's write clock inverted (``sram_1r1w_128x64.sv`` line
       12), and ``result_out.sv`` line 163 and ``tile_regs.sv`` line 244,
       fields that change while their valid is low
   * - cluster
     - 29 of 30
     - 20 of 20
     - the accumulator's read on a block's first pass (``accumulate.sv``
       line 72)

None of the four changes a port that the specification defines, so no
bench through the ports can catch it; they are listed as weaknesses in the
test plan (*Mutation check*). The march-length and idle mutants are caught.
