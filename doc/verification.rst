Verification
============

The cluster testbench ``mma_tb`` drives ``mma_cluster`` through its ports
only and checks its outputs in every cycle against the reference model
``mma_model_pkg``. Both are written from the interface specification and the
data flow of the architecture, not from the RTL. The hardened tile is tested
where it stands, as instance ``dut.u_tile_0``, so tile 0 takes part in every
run and receives every kind of traffic and every register case.

Bench
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``model/mma_model_pkg.sv``
     - the reference model, which keeps each tile's shard, staging register
       and registers, predicts the response of every access, frames the
       waiting beats of a port with the ``S`` in force when they are granted
       and gives the result beats of a token in the order of its output port
   * - ``tb/mma_bench_pkg.sv``
     - a 64-bit xorshift generator seeded from ``+seed``, so that every
       simulator draws the same stimulus, and the count of mismatches
   * - ``tb/mma_router.sv``
     - the source router model of one port, which sends one beat per credit
       held and drives random fields while ``srcN_valid`` is low. It fails
       when it holds more than 8 credits, when it has received more credits
       than 8 plus the beats it sent 4 or more cycles before, and, in a run
       that sets a lag, when it has received fewer than 8 plus the beats it
       sent that lag or more cycles before
   * - ``tb/mma_receiver.sv``
     - the output receiver model of one port, which returns its initial
       credits from 16 cycles after its own reset and then one for each beat
       at a set rate, fails on a beat without a credit, and compares every
       beat with the model in order, with its tag and ``last``. The beats
       expected from tokens that still wait at a port are withdrawn when
       software changes their tile before they are granted.
   * - ``tb/mma_axi_master.sv``
     - the AXI4-Lite master on ``clk_ctl``, which presents address and data
       together or either one first and stalls the response channels, and
       fails on a response without an access, a response withdrawn or
       changed before it is taken, non-zero data with an error response, an
       unknown handshake, or an access not answered within 4,000 cycles. It
       can present a write in the cycle after the response of the write
       before it.
   * - ``tb/mma_tb.sv``
     - clocks, resets, the monitors of the reset behaviour and the runs
   * - ``tb/bench.f``
     - the file list, with the RTL found by module name in ``rtl`` and
       ``rtl/macros`` and the kit's model of the clock gate cell

``clk`` runs at the period given by ``+period_ns`` and ``clk_ctl`` at twice
that period, with rising edges aligned. Every bench process samples the
cluster's outputs at the rising edge of its clock and drives through
non-blocking assignments. The resets change on the falling edge of ``clk``,
so their assertion is asynchronous. A run prints ``BENCH PASS`` as its last
line when nothing failed, and each run has a watchdog of 30,000 to 150,000
cycles. ``+trace`` prints every beat on the links.

Every weight that a token uses is written before the token is sent, through
32-bit writes with the word at offset ``0xC`` of each line last and the other
three in a rotated order. The model takes byte ``4r + c`` of a weight word in
bits ``8c+7:8c``, the usual AXI byte lanes.

Reset checks
------------

The interface specification passes each reset through two flip-flops on its
own clock, so the registers see an assertion at the third rising edge after
it. Below, ``E0`` is the rising edge of ``clk`` that first samples ``rst_n``
high, and a value "set by E0+n" is seen by the bench at the next edge. The
monitors in ``mma_tb`` start once a reset has acted, so that a gate-level run
may start from any state.

.. list-table::
   :header-rows: 1

   * - check
     - when
   * - ``srcN_credit`` and ``outN_valid`` low
     - set by the third edge after ``rst_n`` falls up to E0+3
   * - ``srcN_credit`` low
     - set by E0+4 to E0+15
   * - ``srcN_credit`` high, eight credits in eight cycles
     - set by E0+16 to E0+23
   * - no credit to a source router still in reset
     - while ``rst_n`` is high
   * - credits received by a source router at most 8 plus the beats it sent
       4 or more cycles before, since a beat is popped on the third edge
       after the cluster samples it
     - while the router is out of reset, counted from its own reset
   * - ready and response valid signals of the control port low
     - set by the third ``clk_ctl`` edge after ``rst_ctl_n`` falls up to its
       own E0+3
   * - ``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` low
     - from 8 ``clk`` edges after ``rst_n`` falls, until a handshake would
       land on E0+4
   * - credits, output valid signals and control handshakes known
     - after the first reset has acted

Runs
----

Each run is one set of plusargs. ``+seed`` changes the random data and the
random choices of a run, and every run passes with any seed.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - finding
   * - ``+test=random``
     - Every tile gets a random ``S``, ``G`` and ``B`` with up to 8 blocks and
       random weights, twice per run. Every port sends random tokens to any
       tile at a random rate, so that ports meet at a tile, and the later
       beats of a token carry random tags. The receivers hold 1 to 31
       credits and return them at random rates. Register reads and refused
       writes to enabled tiles run in between.
     -
   * - ``+test=balanced``
     - Every tile has ``S = 2``, ``G = 2`` and ``B = 1``. Port ``N`` sends to
       tiles ``2N`` and ``2N+1`` in turn at full rate, and the receivers hold
       16 credits and return each one at once. The run prints the
       throughput figures.
     - R1
   * - ``+test=virus``
     - The balanced stream, with the second beat of each token the
       complement of the first and each block of a shard the complement of
       the one before, so that every multiplier input toggles every cycle.
       The results are checked against the model, and the run prints the
       access rates and the time window for power.
     - R1, R8
   * - ``+test=backpressure``
     - The receivers hold 1, 2, 8 and 31 credits and return them at 25%,
       50% and 100% of the cycles. Output 3 stops after its 31 initial
       credits and must send exactly 31 beats in the next 600 cycles, and
       output 2 stops for 300 cycles, so that the source ports back up to
       their credits.
     - R6
   * - ``+test=core_reset``
     - ``rst_n`` is asserted alone in mid-traffic twice, halfway through the
       measured latency of a read and then of a write, which must end with
       SLVERR and zero data. Random beats sent during the reset are ignored.
       A read presented during the first reset is taken once the ready
       signals rise and returns the reset value. The source routers leave
       reset 8 cycles after the cluster and the receivers 8 cycles before
       it, then the other way round. Output 0 then holds one credit and must
       send one beat on it. The staging register must be clear, the weights
       kept and the traffic correct afterwards.

       In the second reset, port 1 holds 64 one-beat tokens for tile 6 and
       sends a beat on every credit from the first one after the reset. A
       write that sets ``ENABLE`` of tile 6 is presented during the reset
       and must be answered by E0+20, so that the first beat is granted
       while the initial credits are still being returned. From 20 cycles
       after that response until port 1 is idle, the router must have
       received at least 8 credits plus one for every beat it sent 12 or
       more cycles before, and when idle it must hold exactly 8.
     - R3, R6, M3
   * - ``+test=control_reset``
     - ``rst_ctl_n`` is asserted alone in mid-traffic, halfway through a
       write, a read and a write. The crossed write takes effect, no later
       access receives an old response, the first access after each reset is
       presented before the ready signals rise, and every tile register
       keeps its value.
     - R3
   * - ``+test=registers``
     - The run reads the reset values, writes values and unused bits of every
       tile, uses the three orders of address and data, a read and a write
       waiting together, response stalls and the ignored low address bits.
       It writes ``S``, ``G`` and ``B`` at and beyond their ranges (``G =
       65`` and ``S * G > 256`` are refused), uses every partial strobe,
       addresses without a register and accesses refused while the tile is
       enabled, and checks the staging register. The whole 8 KB store of
       tile 0 is written and read back, and tokens at ``S = 4``, ``G = 64``
       then use every weight of it.
     - R2, R4, R9
   * - ``+test=errors``
     - Tokens with a later beat naming another expert, with ``last`` early,
       with ``last`` missing, and with both faults on one port, set exactly
       the ``ERROR`` bits of their ports, which are then cleared bit by bit.
       While a stopped tile holds port 3, a beat sent without credit sets
       ``OVERFLOW`` and is dropped. Traffic is checked before and after.

       Two one-beat tokens for the stopped tile 6 at ``S = 1`` wait in the
       ingress buffer of port 2, which holds 6 credits. ``SLICES = 2`` is
       written and accepted, because the tile is quiet, and ``ENABLE`` is
       set. The two beats must return as one token of two beats with the
       first beat's tag, and ``LENGTH_ERROR`` of port 2 alone must be set.
       The other ports carry traffic meanwhile, and traffic on every port,
       tile 6 included, is checked afterwards.
     - R5, M1
   * - ``+test=blocks``
     - Eight shapes run with a new block every cycle. Tokens with ``S = 3``
       follow each other from one port and from four, so that queue reads
       and writes meet on one word. ``ENABLE`` is cleared inside a token,
       and writes, weight reads and a march start are refused until the
       token is finished and the tile is idle. A first beat for a stopped
       tile holds its own port only. Tile 2 is stopped, refused, and given a
       new ``G``, ``B`` and shard while tokens for it wait at two ports, then
       started again.

       Tile 5 at ``S = 2`` and ``G = 1`` then receives 48 tokens from port 1
       at full rate while the other ports load the other tiles. After 48
       beats have been sent, ``ENABLE`` is cleared, and a write of
       ``SLICES``, of ``GROUPS`` or of the ``0xC`` word of weight line 0 is
       presented in the cycle after that write's response. It may be refused
       with SLVERR or accepted. The beats granted are counted from the
       credits returned to port 1, and no beat may be granted while
       ``ENABLE`` is clear. The tokens granted before are checked with the
       old values, and the waiting tokens with the new one, after a refused
       write has been made again on the idle tile. Each write is made at two
       phases of ``clk_ctl`` against the tokens.
     - R1, R4, M2
   * - ``+test=bist``
     - March starts are refused while a tile is enabled and while reorder
       slots are held. The march tests of every tile and of the reorder
       buffers pass within their bounds, with ``ENABLE`` refused meanwhile.
       Every weight reads zero afterwards and a ``G = 64`` token returns
       zeros. The weights are loaded again and traffic is checked, and
       ``BIST_DONE`` is cleared by the next start.
     - R4
   * - ``+test=march``
     - The march tests of every tile and of the reorder buffers, timed at
       the control port: each march's first operation is placed at a fixed
       offset from the response of its start write (5.5 cycles before it for
       a tile, 0.5 for the reorder buffers, measured once on the RTL), and
       ``BIST_DONE`` or ``DONE`` may be read no earlier than the march's
       length after that point (2,560 cycles a tile, 10 operations on 256
       words of march C-; 390 for the reorder buffers) and no later than
       one read after the later of that point and the first poll. Then each
       busy tile must read ``IDLE`` clear and refuse a new ``SLICES``. Then
       every tile sends its results to output 0, tile 0's token last; once
       tile 0 reads ``IDLE`` the beats still owed must leave output 0 one a
       cycle, at most two cycles late, since all of tile 0's results are by
       then in the reorder buffer. Last, the core reset released at both
       phases of ``clk_ctl`` with every tile's reset values, and the
       ``S x G`` limit at 256 and just above (258 to 288), written in both
       orders.
     - mutation check

Figures
-------

The balanced run and the virus measure over 800 cycles, starting 200 cycles
after the first result beat, while every source port still has beats to
send. The figures are counted at the ports.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
   * - ``macs_per_cycle``
     - source beats accepted on all ports times 32 times ``G``, per cycle,
       since each beat passes ``G`` times through the 8 by 4 array
   * - ``src_beats_per_cycle``
     - source beats per cycle, mean of the four ports
   * - ``out_beats_per_cycle``
     - result beats per cycle, mean of the four ports
   * - ``weight_reads_per_tile_cycle``
     - blocks per tile per cycle, which is tokens times ``S * G / B``, with
       tokens counted as source beats over ``S`` and shared by the 8 tiles
       (each read enables both weight SRAMs)
   * - ``queue_writes_per_tile_cycle``
     - source beats per tile per cycle (each beat is written into both
       queue SRAMs)
   * - ``queue_reads_per_tile_cycle``
     - source beats per tile per cycle times ``G``, since each beat is read
       once per group
   * - ``accumulator_writes_per_tile_cycle``
     - tokens per tile per cycle times ``G * (S - 1)``, since every slice but
       the last is written
   * - ``accumulator_reads_per_tile_cycle``
     - zero at ``B = 1``, since at a batch of one token the newest sum is
       forwarded from the adder instead of read from the SRAM; from
       ``B = 2`` on, the SRAM is read
   * - ``reorder_writes_per_port_cycle``, ``reorder_reads_per_port_cycle``
     - result beats per port per cycle, each written once and read once
   * - ``virus_start_ns``, ``virus_end_ns``
     - the window of the virus measurement, for the power analysis
   * - ``cycles``
     - clock cycles of the whole run

Checks seen to fail
-------------------

Each check was seen to fail once on a copy of the cluster in the build
folder, wrapped so that one output port is changed at a chosen cycle. The
table gives the change, the run and the first failure reported.

.. list-table::
   :header-rows: 1

   * - change at the ports
     - run
     - first failure
   * - one bit of one ``out0_data`` beat flipped
     - balanced
     - beat compared with the model
   * - ``out1_tag`` or ``out2_last`` wrong
     - balanced
     - beat compared with the model
   * - ``out3_valid`` high for a cycle while idle
     - balanced
     - result beat that no token asked for
   * - ``out3_valid`` unknown for a cycle
     - balanced
     - unknown output valid
   * - an extra ``src0_credit`` while idle
     - balanced
     - 9 credits held
   * - the initial credits of port 1 missing
     - balanced
     - initial credit missing
   * - a credit 8 cycles after the reset
     - balanced
     - credit before the first one is due
   * - one write answered with SLVERR
     - registers
     - response compared with the model
   * - one bit of one read's data flipped
     - registers
     - read data compared with the model
   * - ``ctl_rvalid`` high for a cycle with no read outstanding
     - registers
     - read response without a read outstanding
   * - ``ctl_arready`` high during ``rst_n`` alone
     - core_reset
     - ready while the core domain is in reset
   * - ``ctl_arready`` high during ``rst_ctl_n``
     - control_reset
     - ready during control reset
   * - OKAY instead of SLVERR during ``rst_n``
     - core_reset
     - read cut by the core reset not answered with SLVERR
   * - an extra ``src2_credit`` in the cycle after port 2 sends a beat
     - errors
     - more credits received than 8 plus the beats sent 4 or more cycles
       before
   * - an extra ``src2_credit`` while two beats wait at port 2
     - errors
     - source 2 holds 7 credits with two beats waiting
   * - an extra ``src1_credit`` after the tokens of port 1
     - core_reset
     - 9 credits held, and too many credits for the beats sent 4 or more
       cycles before, on the same edge
   * - one ``src1_credit`` pulse dropped after the initial credits
     - core_reset
     - fewer credits received than 8 plus the beats sent 12 or more cycles
       before
   * - ``ctl_awready`` and ``ctl_wready`` held low until E0+25, with the
       handshakes hidden from the cluster
     - core_reset
     - tile 6 enabled at E0+39, after its first beat could be granted
   * - DECERR instead of SLVERR for the write after ``ENABLE`` is cleared
     - blocks
     - response neither OKAY nor SLVERR
   * - OKAY instead of SLVERR for that write
     - blocks
     - beat compared with the model, which expects the waiting tokens at
       the new ``S``
   * - an extra ``src1_credit`` after the beats granted to the stopped tile
       are counted
     - blocks
     - beat granted to the stopped tile
   * - an extra ``src1_credit`` before they are counted
     - blocks
     - not whole tokens of 2
   * - ``ctl_awready`` and ``ctl_wready`` held low for 200 cycles before
       ``ENABLE`` is cleared, with the handshakes hidden from the cluster
     - blocks
     - every beat taken, so no first beat was arriving

The check that a token framed again fits the model's configuration was seen
to fail on a copy of the bench that loads one block of tile 6 instead of four
in the errors run. The rows from the first extra ``src2_credit`` on, and
that copy, were run in the four-state simulator with the seeds of the
design description (9, 6 and 10).

``scan_out`` is not checked, because once the chains are stitched it follows
the scan flip-flops.

Results
-------

The runs below were made on the RTL of this tree with the file list
``tb/bench.f``, built by ``verilator --binary --timing -j 4 -Wno-fatal
--top-module mma_tb -f tb/bench.f`` and run with ``+period_ns=1.0``. Every
run passed. The time is the wall time of one run on the shared build machine.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
   * - ``+test=random +seed=1``
     - 13,750
     - 1.7
   * - ``+test=random +seed=2``
     - 13,288
     - 1.6
   * - ``+test=random +seed=3``
     - 13,126
     - 1.7
   * - ``+test=balanced +seed=3``
     - 6,680
     - 0.9
   * - ``+test=virus +seed=4``
     - 6,690
     - 0.9
   * - ``+test=backpressure +seed=5``
     - 7,856
     - 1.0
   * - ``+test=core_reset +seed=6``
     - 12,384
     - 1.4
   * - ``+test=control_reset +seed=7``
     - 3,826
     - 0.6
   * - ``+test=registers +seed=8``
     - 81,700
     - 10.4
   * - ``+test=errors +seed=9``
     - 4,024
     - 0.5
   * - ``+test=blocks +seed=10``
     - 16,072
     - 2.0
   * - ``+test=bist +seed=11``
     - 13,740
     - 1.8

The runs of the table took 24.5 s together in that earlier measurement, which predates the ``march`` run (about 1.6 s for its 9,772 cycles in the four-state simulator, on the bench of the release commit). In the sign-off bench check the
eleven runs of the design description took 15.2 s together by the
simulator's own wall times, and the whole check 132 s with its build. The
registers run takes most of the time, because the 4,096 accesses to the
weight store of tile 0 are made one at a time. The eleven runs also pass in
the four-state simulator, each with its own seed. From a random starting
state of the cluster's registers, ten of them passed there before the cases
M1 to M3 were added, and the errors, blocks and core_reset runs passed there
again with those cases.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - ``macs_per_cycle``
     - 256.00
     - at least 248
   * - ``src_beats_per_cycle``
     - 1.000
     - at least 0.97
   * - ``out_beats_per_cycle``
     - 1.000
     - at least 0.97
   * - ``weight_reads_per_tile_cycle`` (virus)
     - 1.000
     -
   * - ``queue_writes_per_tile_cycle`` (virus)
     - 0.500
     -
   * - ``queue_reads_per_tile_cycle`` (virus)
     - 1.000
     -
   * - ``accumulator_writes_per_tile_cycle`` (virus)
     - 0.500
     -
   * - ``accumulator_reads_per_tile_cycle`` (virus)
     - 0.000
     -
   * - ``reorder_writes_per_port_cycle`` (virus)
     - 1.000
     -
   * - ``reorder_reads_per_port_cycle`` (virus)
     - 1.000
     -

Before the cases M1 to M3 were added, the sign-off coverage check over the
eleven runs of the design description reached 99.6% of lines and 99.2% of
branches. The lines not reached are the
mismatch paths of the two march tests, which need a faulty memory, and the
bypass of the reset synchronizer in test mode.

No bench run is known to fail on the RTL, so ``tb/pending``, the one list of open items, lists none. A run that fails is listed there with its reason, one row per run.

Mutation check
--------------

The sign-off mutation check draws 30 mutants over the design and 20 in
control logic at each level. The bench sees the design only at its ports:
the runs ``march`` and ``reset_values`` of the earlier bench are one run,
``march``, which times each march from the response of its start write and
checks ``IDLE`` against the beats at output 0 (see *Runs*). In the release
run of 2.0 the tile caught 28 of 30 and 19 of 20, the cluster 28 of 30 and 20 of 20
(release run of ``2ffff5e``).
In the release run of 1.0 the tile caught 29 of 30 and 18 of 20, the
cluster 29 of 30 and 20 of 20.

The survivors of 2.0 act only inside the design, so no port can show them:

- the queue SRAM's write clock inverted (``sram_1r1w_128x64.sv`` line 12,
  tile draw, named by the clock net that the metadata gates also read):
  the queue is written on the other edge of the clock, each word still
  before it is read, so no output differs, as in 1.0;
- in the gating logic, the source compare of one metadata entry's write
  enable stuck at true (``tile_queue.sv`` line 140, entry 3 of source 3,
  tile draw): the entry is then also written by the other sources' first
  beats while source 3's token pointer rests on it. That entry is the one
  that source 3 writes next, so its content is replaced before it is read,
  unless all 64 entries of source 3 hold tokens whose results are still to
  come, and no run of the bench reaches that case, as the survivor
  shows. It stays as a listed
  weakness of the bench;
- the result registers' hold (``result_out.sv`` line 198, tile draw, as
  in 1.0): it changes output fields while their valid is low, and the
  interface defines those fields only with their valid;
- the accumulator's read enable with its first-beat term stuck at true
  (``accumulate.sv`` line 72, cluster draw, tile 6): the accumulator SRAM
  is then also read for the first beat of a token, whose sum starts from
  zero (line 87), so the word read is never used and only power changes;
- a clock gate's test enable stuck at one (``clock_gate.sv`` line 8,
  cluster draw, column gate 3 of tile 4's array): that column's registers
  are then clocked while the array is idle. They carry the array's data,
  which, as we read ``pe_array.sv`` and ``accumulate.sv``, is used only
  with valid bits held in registers outside that gate, so no output
  changes and only power does. A test that counts the clock edges behind
  each gate would catch it; none is written yet.

They stay as listed weaknesses of the bench.

Netlist checks
--------------

The sign-off command does not trace scan chains or time the cluster with
the tiles' own cells and wires, so the project checks these itself. Each
check prints one line for each item and fails on a miss, and each was seen
to fail on a planted fault.

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - planted fault
   * - ``make check-tile-scan``
     - traces both chains of the routed tile through the scan flops' SI and
       QN pins and shifts a pattern through each in the simulator, with
       ``scan_en`` and ``test_mode`` high
     - one link cut: the trace names the chain, and the shift with the good
       chains loses the pattern
   * - ``make check-cluster-scan``
     - the same for all 21 chains of the routed cluster, each followed into
       a tile copy at its ``scan_in`` pin, through the tile's own netlist and
       out again; both clocks run with aligned edges
     - one link cut in spine chain 18 and one in chain 11 inside one tile
       copy: both are named, and only those two chains lose the pattern
   * - ``make check-tile-xprop``, ``make check-cluster-xprop``
     - no control output is unknown after reset, in the four-state
       simulator on the RTL
     - one reset taken out of a copy of the RTL
   * - ``make check-flat-timing``
     - times the routed cluster with each tile copy by the tile's routed
       netlist and its parasitics, setup and hold at SS and FF in function
       and shift, one corner a session
     - a 100 fF load on one register output inside ``u_tile_5`` fails setup
       there
   * - ``make check-handoff-liberty``
     - times each level at its ports in OpenROAD, once as the routed
       netlist with its parasitics and once as its Liberty view in a
       wrapper, at the slow, typical and fast corners, and fails where any
       port's setup, hold or delay slack differs by more than 5 ps or 3% of
       the arc, or where one run has a path that the other lacks
     - one setup arc of a copy of each level's slow view moved by 20 ps
       (``make check-handoff-liberty-fault``): the comparison fails at that
       arc (``dsp_valid`` in the tile, ``src0_valid`` in the cluster)

``make check-bist-netlist`` judges the status bits that it was written for
(``IDLE``, ``RUNNING``, ``DONE``, ``FAILED``, and ``RBIST`` bits 2:0); the
per-SRAM failure bits beside them are judged by ``make
check-md-bist-netlist``.

The shift simulations use empty shells for the memories, since no chain
passes through one and their read data reach only inputs that
``scan_en`` overrides. With the kit's memory models a tile's shift ran over
a hundred times slower, and the reorder buffers' checks of a read and a
write of one word fired on the shifted patterns. The shift is a
zero-delay simulation on a netlist with its clock tree, so a race between
clock branches could in principle pass or fail it for the wrong reason.
The flat timing counts the port budgets from the spine's own registers, as
sign-off does with each tile as a black box. It runs in the router's
timer, which by default times a gate's inputs that carry one signal as
switching together; a scratch run with them timed one at a time, as
OpenROAD and the Liberty views time them, gave the same worst slacks (run
record *Timing views of release 1.0.1*, *Flat timing*).

March diagnosis
---------------

The bench's ``+test=bist`` and ``+test=march`` runs read every failure bit
of the march tests clear after each clean march, and the bench keeps its
twelve runs. A planted fault cannot be a run of the bench, which may not
reach inside the design, so the project's own test
``tests/march_diagnosis_tb.sv`` plants it through the memory models of
``tests/bist_sram_models.sv``.

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - planted fault
   * - ``make check-md-bist-rtl``
     - on the RTL: a clean march reads every bit clear, then eight rounds
       plant one stuck bit in each of the 56 SRAMs in turn (one SRAM of
       each tile and one reorder SRAM a round); each SRAM must be reported
       by its own bit and ``BIST_FAILED`` or ``FAILED`` alone, the tile's
       bit already while the march runs, the reorder bits only from
       ``DONE`` on (``RBIST`` reads exactly ``RUNNING`` after the first
       wrong word); a second march with the fault removed must end with
       every bit clear, and so must the core reset after a march with
       faults
     - one tile bit and one reorder bit tied to zero, a tile bit that the
       start leaves set, the reorder bits shown before ``DONE``, and tile
       bits kept through the reset (``make check-md-bist-rtl-fault``): each
       fails at its SRAM
   * - ``make check-md-control-reset``
     - the control reset alone, of the minimum length: after a march with
       faults every tile's ``STATUS`` and ``RBIST`` read as at ``DONE``;
       during a march with faults, twice, each time cutting a read, every
       march goes on to ``DONE`` with exactly the planted SRAMs' bits
     - the control reset made to clear the tile bits, the loaded reorder
       bits or the running reorder bits, and the slave made to keep a cut
       read through the reset (``make check-md-control-reset-fault``): each
       fails with its own lines
   * - ``make check-md-bist-netlist``
     - the same as ``check-md-bist-rtl`` through the control port on the
       routed netlists, the cluster's with the tile's in each copy, in six
       runs
     - the D input of ``u_bist.sram_failed[3]`` tied low in the tile
       netlist (``make check-md-bist-netlist-fault``): tile 3's queue SRAM
       1 alone fails

The four-state checks read ``STATUS`` and ``RBIST`` after reset, and their
second fault runs take the failure bits' reset out of a copy of the RTL
(``make check-tile-xprop-bits-fault``, ``check-cluster-xprop-bits-fault``).

The runs of ``check-md-control-reset`` also judge the read that each
control reset cuts (``make check-md-control-cut``): no response may be seen
from the fall of ``rst_ctl_n`` to the next read. The port's ready and valid
signals are masked by the control synchronizer's first stages, which clear
without a clock (specification, *Spine*, *Resets*). The fault run (``make
check-md-control-cut-fault``) takes the mask off ``ctl_rvalid`` in a copy of
the RTL and must see the cut read of ``RBIST`` answered 6 ``clk`` cycles
after ``rst_ctl_n`` fell, with ``rst_ctl_n`` low. The cut read of a tile's
``STATUS``, which takes longer, is discarded as specified. The lockstep
test of ``ctl_axil`` holds the port open, so its comparison with 1.1's form
covers the clock gates and not the mask.

Because the mask changes without a clock, it must reach nothing but those
outputs: a register or clock-gate enable behind it could take a cut access
in part, some bits before the reset and some not. ``make
check-reset-stages`` follows the combinational fanout of every register
with an asynchronous clear in the cluster's synthesized netlist through the
timing graph, and fails on any register data pin, clock-gate enable or
other input that it reaches outside that register's own synchronizer.
Output ports are listed. On the current netlist each of the four first
stages reaches only the next flip-flop of its synchronizer, and the control
synchronizer's second stage also the five masked outputs. The fault run
(``make check-reset-stages-fault``) synthesizes a copy of the RTL in which
``ctl_axil`` takes the write data's handshake from the masked ``wready``,
and must see that stage reach the data clock gate's enable and
``request``. A simulation without delays cannot show such a path, since
every register sees the mask fall at once, and no simulation with delays
is run.

Clock gates
-----------

The clock gates of release 2.0 must not change what any gated register
holds. Each of the seven changed modules runs beside its release 1.1 form,
which ``tests/lockstep/reference.sh`` writes from the release commit, on
the same clock, reset and random inputs for 30,000 cycles, and every output
is compared in every cycle (``make check-lockstep``). Every gate's enable
must be seen high a given number of times. The fault run enables metadata
entry 5 of source 0 by the pointer of entry 6 (``make
check-lockstep-fault``), and the test stops at the metadata read port.

.. list-table::
   :header-rows: 1

   * - module
     - gate enables seen high in 30,000 cycles
   * - ``tile_queue``
     - each of the 256 metadata gates 35 to 47 times
   * - ``result_out``
     - each entry's description and sums gates 1,363 times or more, the
       output data gate 12,151
   * - ``tile_regs``
     - request 14,954, checked 14,886, staging words 1,182, 1,160 and
       1,175 (reset cycles included), response 15,765 (out of reset)
   * - ``tile_seq``
     - each queue's heads 232 to 250 times (out of reset)
   * - ``ctl_axil``
     - write data 2,187, read data 2,117
   * - ``ctl_bridge``
     - access 5,140, response 5,125
   * - ``dispatch``
     - each tile's SLICES and GROUPS gates 340 to 391 times (out of reset)

A gated register differs from its 1.1 form in one way in the four-state
simulator: before the first reset its gate's latch is unknown, and the
simulator takes a change of the gated clock from 0 to unknown as a rising
edge, so ``res_data`` of ``result_out`` loads a known value where 1.1 held
an unknown one. Both are unknown in silicon until the first send. The
lockstep tests therefore compare only the bits that are known in the 1.1
form, and count the others (11 values in ``result_out``, none elsewhere).
The four-state check of the control outputs after reset is optimistic in
the same way for any gated register that it reaches before its gate first
opens.

The staging write of ``tile_regs`` was rewritten with constant selects in
release 1.0 and was proved equal to its first form then. Release 1.1
changed the module and 2.0 gates its registers, so that proof is retired,
and the lockstep test compares the module with its 1.1 form instead.

Weaknesses: one stuck bit per SRAM and march is planted, with no coupling
faults. The control reset is tested only at its minimum length and with no
access presented while it is asserted, and a cut write is not tested. The
reset of ``u_reorder_bist.failed`` in the spine cannot be seen at the
ports, since each start clears it and ``RBIST`` shows only the bits loaded
at the finish, so the four-state check covers the reset of those loaded
bits alone. The lockstep tests run with ``test_mode`` low only, and only
the fault of ``tile_queue`` is kept as a target (planted faults in each of
the other six modules were caught once in scratch copies). The test of
``dispatch`` reads three internal signals of its 1.1 form to return reorder
slots without overfilling a port, and writes the copies while a tile is
enabled, which software does not do.
