Design review
=============

The plan was reviewed before design work by working concrete cases through
it against the requirements (R1 to R9). The revised plan was reviewed
again for its hazards at mode changes, resets and shared resources (C1 to
C5). The protocol models added three cases (M1 to M3), which are described
step by step in *Protocol models*. A review of the implementation before
release added I1 to I8; the release run is that of release 1.0
(commit ``296d880``, ``runs/release-1.0.rst``). The plan for the releases
after 1.0 was reviewed for its hazards (E1 to E4): E1 concerns release
1.0.1 and stands below with V1 and V2, which the comparison of the timing
views with the routed timing found; E2 to E4 concern release 1.1, and
G1 and G2 the plan of release 2.0, whose review found no fault in the
gates' enable timing, reset, scan or four-state behaviour; they stand at
the end. Runs named ``+test=NAME`` are those of
the cluster testbench (*Verification*), and the other names are runs of
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A batch of one token with ``S = 2``, ``G = 2`` starts a block every
       cycle. Loaded into all shadow registers at once, a block is
       overwritten before row 7 uses it, so the sums are wrong.
     - high
     - The weights of PE ``(r, c)`` are delayed ``r + c`` cycles on their
       way to its shadow register (about 1,280 flip-flops a tile).
     - ``+test=balanced``, ``+test=virus``, ``+test=blocks``
   * - R2
     - ``S = 1``, ``G = 128`` passes ``S * G <= 256``, but its first beat
       needs 128 of 64 slots, waits forever and stops its port.
     - high
     - ``G`` is 1 to 64 and a larger value is refused with SLVERR. The full
       8 KB needs ``S`` of 4 or more.
     - ``+test=registers`` (``G = 64`` used, 65 refused)
   * - R3
     - A read in flight when ``rst_n`` alone is asserted never completes.
       After ``rst_ctl_n`` alone an old response answers the next read.
     - high
     - On ``rst_n`` the control side ends outstanding core accesses with
       SLVERR and holds its ready signals low until the reset ends. After
       ``rst_ctl_n`` it waits until nothing is outstanding and drops stale
       responses.
     - ``+test=core_reset``, ``+test=control_reset``
   * - R4
     - A stopped tile still receives tokens, and a new ``G`` lets two
       tokens' results overlap in the slots. A march test during traffic
       overwrites queued beats.
     - medium
     - ``ENABLE`` closes the tile's allocators. ``S``, ``G``, ``B``, the
       weights and a march start are accepted only while the tile is quiet,
       and the dispatch copies are written by the same access.
     - ``+test=blocks``, ``+test=registers``, ``+test=bist``;
       ``protocol_reconfigure``
   * - R5
     - A token whose beats name two experts is split, the later tokens of
       its port shift by a beat and the port hangs.
     - medium
     - The first beat fixes the tile and slot base, a token ends after
       exactly ``S`` beats, and a mismatch sets a sticky error bit of the
       port.
     - ``+test=errors``
   * - R6
     - A pulse of the cluster's ``rst_n`` zeroes its output credits while
       the idle receiver keeps none to return, so the port stops.
     - medium
     - Both links restart with no credits at the sender, the receiver
       returns its credits after its reset, and the router and output
       receiver share the cluster's ``rst_n``.
     - ``+test=core_reset``, ``+test=backpressure``; ``credit_output``
   * - R7
     - About 15 mA per VDD bump at 0.35 W puts the cluster near 3.3% against
       a share of 1.8%, while the tile needs only 0.25% of its 0.6%.
     - medium
     - The limit is shared as 0.4% tile and 2.0% cluster at the virus
       power, the M7 to M9 straps are derived from the current per bump,
       and the cluster drop is analysed on the floorplan.
     - ``make cluster-ir`` (1.39% worst, *Cluster power grid*), then
       sign-off IR at both levels
   * - R8
     - With each beat stored in one queue SRAM, the virus leaves 8 of the
       16 queue SRAMs idle.
     - medium
     - Each beat is split as 32 bits into both SRAMs with write masks. The
       accumulators' read ports idle at a block period of one cycle, which
       is stated, and the analysis charges every SRAM its full figure.
     - ``+test=virus`` (access rates)
   * - R9
     - At three columns a block is 192 bits and one block an address leaves
       a 6 KB shard.
     - medium
     - Four columns are kept, or three would pack half-blocks behind a
       realignment register.
     - trial synthesis kept four columns; ``+test=registers`` fills and
       reads all 8 KB
   * - C1
     - ``ENABLE`` is cleared between the first and last beat of a token.
       Stopping every beat would leave a partial token in the queue and the
       tile never idle.
     - high
     - ``ENABLE`` is checked on first beats only. The later beats of a
       started token are granted, the tile drains it, and writes that need
       a quiet tile are refused until then.
     - ``+test=blocks``; ``protocol_reconfigure``
   * - C2
     - The receiver returns its initial credits while the router is still
       in reset, and the link runs with fewer credits for good.
     - high
     - The cluster returns 8 credits one a cycle from 16 cycles after
       ``rst_n`` is sampled high, and the router leaves reset no more than
       8 cycles after the cluster. The output receiver returns its first
       credit no earlier than 16 cycles after its reset and leaves reset
       within 8 cycles of the cluster.
     - ``+test=core_reset`` (both skews); ``credit_source``,
       ``credit_output``
   * - C3
     - An asynchronous assertion of a reset reaches flip-flops at different
       times while the other domain runs, so a transfer can be cut half
       way.
     - medium
     - ``reset_sync`` is followed by two plain flip-flops on its clock, so
       every functional register sees a synchronous assertion and release,
       and the port rules count from those edges.
     - ``+test=core_reset``, ``+test=control_reset`` (reset checks)
   * - C4
     - Beats ``2k`` and ``2k+1`` of one queue share an SRAM word, so a read
       can meet the write of the same word on one edge, which the macro
       does not define.
     - medium
     - The read waits one cycle when it meets a write of its word, and the
       register file's model flags a read and write of one word on one
       edge.
     - ``+test=blocks`` (``S = 3`` tokens from one port and from four)
   * - C5
     - A weight read or a march test runs against traffic and returns or
       overwrites live data.
     - medium
     - Weight reads and writes need a quiet tile, a reorder march start
       needs every tile quiet and every slot free, and ``ENABLE`` cannot be
       set while a march test runs. Each is refused with SLVERR.
     - ``+test=bist``, ``+test=registers``, ``+test=blocks``
   * - M1
     - ``SLICES`` is changed while a token for the tile waits at a port.
       Dispatch frames it with the new ``S`` and two tokens become one.
     - medium
     - ``S`` and ``G`` are taken at the first beat's grant, and software
       changes ``SLICES`` only while no beat for the tile is on its way.
       *Trutnov-MMA interface* (*Source ports*) states that a token is
       framed with the ``S`` in force when its first beat is granted, and
       that software changes ``SLICES`` only while no token for the tile
       waits at a port.
     - ``protocol_slices_race``; ``+test=errors`` (two waiting one-beat
       tokens return as one token of the new ``S``, with ``LENGTH_ERROR``)
   * - M2
     - A first beat is granted on the edge that clears ``ENABLE``, and an
       access decided at the tile within 3 edges finds it quiet while the
       beat is still in the lanes.
     - high
     - No access that needs a quiet tile is decided within 3 edges after
       the dispatch copy of ``ENABLE`` clears. The control port's round
       trip keeps this in the RTL.
     - ``pipeline``, ``pipeline_short_gap``; ``+test=blocks`` (the next
       write is taken 4 cycles after the response that cleared ``ENABLE``
       and refused with SLVERR, and every token is computed with the values
       in force at its grant)
   * - M3
     - A pop during the initial credits sets the credit register on the
       same edge as an initial credit, and one credit is lost.
     - medium
     - The ingress counts the credits it owes and returns one a cycle.
     - ``credit_source``, ``credit_source_shared_register``;
       ``+test=core_reset`` (port 1 sends on its first credit, its tile is
       enabled at E0+19, and no credit is lost or added)
   * - I1
     - The mutation check could not run at either level. With no mutant
       on, every bench run failed on the RTL as the mutation tool writes it,
       because the simulator dropped the variable base of the part-select
       of the staging write in ``tile_regs``.
     - high
     - The staging write was rewritten after RTL freeze with constant
       selects, one fixed 32-bit field for each word address (``665411a``).
       ``make check-tile-regs-rewrite`` proved each form equal to the
       other, and a copy with two words swapped failed it; the proof ran in
       CI until release 2.0 gated the module's registers, since when the
       lockstep test compares the module with its 1.1 form.
     - tile mutation check (``5808eab``) and cluster mutation check, 28 of
       30 and 19 of 20 (``300eead``); the proof in CI of releases 1.0 to
       1.1, and ``make check-lockstep`` from 2.0 on
   * - I2
     - Two mutants survive for weak spots of the bench: the tile's march
       test with its read-only element taken as a pair (``mbist.sv`` line
       51), because no run checks the test's length, and an accumulator
       read on a block's first pass whose data no output uses
       (``accumulate.sv`` line 72).
     - medium
     - The run ``march`` times each march test's ``DONE`` from its start
       against the march's length (2,560 cycles a tile, 390 for the reorder
       buffers) and ends with the reset values and the ``S x G`` limits; it
       also checks ``IDLE`` while a tile is busy or its results wait in the
       spine (``make check-bist-netlist`` also runs every march test on the
       routed netlists). The march-length mutant is caught. The first-pass
       read changes nothing that leaves the design, so no port can show it;
       it stays a listed weakness (test plan, *Mutation check*).
     - ``--only mutants`` on the bench of the release commit: tile 29 of 30
       and 18 of 20, cluster 29 of 30 and 20 of 20
   * - I3
     - The outline was computed from the netlist on every run, so a
       changed netlist changed the outline after RTL freeze, and the locked
       limits held no area.
     - medium
     - Both outlines are fixed numbers in the floorplan scripts, the tile
       171.936 x 107.46 um and the cluster 726.624 x 278.1 um, and the
       cluster's floorplan stops on a tile abstract of another size. The
       limits hold die-area goals of 18,500 um2 for the tile and 202,100 um2
       for the cluster (``643934a``).
     - release run: goals passed at both levels, 18,476 um2 and 202,074
       um2
   * - I4
     - The virus is to access every SRAM every cycle, but the virus run
       reads the accumulator SRAMs 0 times a cycle and writes the queue and
       accumulator SRAMs 0.5 times a cycle (``runs/signoff.csv``).
     - high
     - The plan (*Power*, *Virus activity*) gives each SRAM kind's highest
       rate under sustained traffic with its limit: queue writes at 0.5
       because four source ports feed eight tiles, accumulator writes at
       ``(S - 1) / S`` and reads only from a batch of two tokens, which
       lowers the weight reads. No workload raises a rate without lowering
       another, so the virus stands. The bench reports the multiplier
       input toggle share (1.000), ``make check-virus-rates`` counts every
       rate inside the cluster, and the power analysis now takes the virus
       window alone (``3ff27a9``). The drop analysis charges every SRAM its
       full figure whatever its rate.
     - ``make check-virus-rates`` (``3ff27a9``); release run: 79.1 mW a
       tile and 736.4 mW in the cluster over the virus window, drop 0.237%
       and 1.49%
   * - I5
     - The synthesized tile has 34,862 logic cells against the estimate of
       26,000 and the spine 40,616 against 16,000, with the column count
       set to 4.
     - medium
     - Reported, not cut. The plan (*Cluster floorplan*, section *Size*)
       gives the synthesized cells by unit at both levels, generated by
       ``scripts/cells_by_unit.py``, and the outline was derived from the
       synthesized tile (I3).
     - ``scripts/cells_by_unit.py`` on the netlists of the rebuild of
       ``665411a``: 35,215 and 40,479 logic cells
   * - I6
     - The README's picture of the routed tile shows mostly routing, and the
       routed cluster is not drawn.
     - low
     - ``scripts/picture_layout.py`` draws the routed tile with its cells
       coloured by unit, the SRAMs, the port edge and the M6 signal wires
       only, and the routed cluster with its tiles, the spine's cells by
       unit, the reorder SRAMs and the M8 and M9 straps and bumps over one
       corner (``make pictures``).
     - ``make pictures`` on the layouts of the release commit
   * - I7
     - No whole sign-off of both levels has run from a clean checkout, which
       the exit criteria require.
     - high
     - ``make signoff`` rebuilds both levels from a clean checkout to GDS
       and runs the sign-off command and the project's checks on each, with
       ``SIGNOFF_FLAGS=--release`` (``5808eab``).
     - release run: ``SIGNOFF PASS`` at both levels with the release bars,
       and all 19 steps of ``make signoff`` passed
   * - I8
     - The cluster's record check has not been seen to pass in a whole run:
       its rows were written by a partial run (``cf0cdc9``), and no whole
       run has compared the cluster against them.
     - medium
     - The rows stand in ``runs/signoff.csv``, and the release run compares
       the cluster's figures against them.
     - release run: the cluster's record check passed, 29 of 29 items,
       in a whole run
   * - V1
     - The cluster's Liberty view is up to 8.9 ps (setup) and 16.4 ps
       (hold) off the routed cluster's timing at the control port's write
       strobes, on 8, 8 and 4 of 3,944 arcs at the slow, typical and fast
       corners, against 5 ps or 3%.
     - medium
     - The view's timer timed the inputs of one gate that carry one signal
       (``A2`` and ``A3`` of an ``AO32x1``) as switching together, OpenROAD
       one at a time. Every view is now written with them timed one at a
       time (run record *Timing views of release 1.0.1*).
     - ``make check-handoff-liberty``: 3,944 of 3,944 arcs within the
       tolerance at each corner, worst 1.22 ps
   * - V2
     - The tile's Liberty views, with which the cluster's sign-off times
       every tile copy, were never compared with the routed tile; at the
       slow corner two hold arcs of ``cfg_req_valid`` were 6.4 and 5.0 ps
       off, for the same cause.
     - medium
     - The same fix; ``make check-handoff-liberty`` compares the tile's
       views too, every arc at three corners, and ``make handoff`` and CI
       run it with a fault run.
     - ``make check-handoff-liberty``: 1,328 of 1,328 arcs within the
       tolerance at each corner, worst 0.41 ps; the fault run fails at its
       shifted arc
   * - E1
     - A corrected tile timing view is an input of the cluster's synthesis
       and of every cluster layout stage, which are redone when an input's
       content changes, so correcting it would rebuild the signed-off 1.0
       cluster.
     - high
     - The tile keeps its layout views as in 1.0, which the cluster's
       synthesis and layout read, beside sign-off views with the fix, which
       the cluster's sign-off, skew check and hand-off read.
     - release run of 1.0.1: from an empty build folder, the layout views
       and both levels' final DEFs and netlists came out with 1.0's
       checksums, and the cluster's sign-off ran on the sign-off views
   * - E2
     - The cluster's ``FAILED`` is loaded when the reorder test finishes, so
       live per-SRAM bits would break "``FAILED`` is the OR of the bits": a
       stuck bit in port 1's high reorder SRAM is seen about 138 cycles
       after the start and ``DONE`` comes at about 392, so a read at cycle
       200 would show the bit set and ``FAILED`` clear.
     - medium
     - The eight bits are loaded with ``FAILED`` at the finish, and
       ``FAILED`` is their OR; the tile's bits stay live, as
       ``BIST_FAILED`` is.
     - ``make check-md-bist-rtl`` and ``check-md-bist-netlist``: ``RBIST``
       reads exactly ``RUNNING`` after the first wrong word and the bit
       with ``FAILED`` at ``DONE``; the fault run that shows the bits live
       fails at all eight reorder SRAMs
   * - E3
     - The sign-off bench has its twelve runs and may not reach inside the
       design, so a planted SRAM fault cannot be one of its runs, and a
       clean march passes with all fourteen bits tied to zero.
     - medium
     - The project's own test plants the fault behind each SRAM of the
       patched RTL and of the ECO netlists; the bench's march runs check
       every bit clear.
     - ``make check-md-bist-rtl`` and ``check-md-bist-netlist``, each seen
       to fail with a bit tied to zero (``-fault`` targets)
   * - E4
     - A bit written as ``bit <= bit | mismatch`` and cleared only by reset
       passes a test that plants its fault from reset and runs one march,
       and a part would then report a failed SRAM after every later clean
       march.
     - medium
     - The fault is removed after the first ``DONE``, and a second march
       must end with every bit and the OR bits clear.
     - ``make check-md-bist-rtl`` and ``check-md-bist-netlist``; the fault
       run with a bit that the start leaves set fails at that SRAM
   * - G1
     - The balanced stream and the virus send two-beat tokens, so each
       tile takes a token every 4 cycles. The metadata bank is written when
       ``in_valid && in_first``, in 0.250 of cycles, and the result buffer
       in 0.5, so a rule that gates a bank written in under a quarter of
       cycles gates neither, and both power goals fail.
     - high
     - The rate that counts is that of each gate's own enable, a metadata
       entry's or a result entry's description or sums, and a group is
       gated when the clock energy that its flops save exceeds the gate's
       own.
     - the run record *Power of release 1.1*, with the rate of every group
       of 32 or more flops at both levels and the decision for each; the
       lockstep tests of the gated modules (``make check-lockstep``)
   * - G2
     - The spine's 104.0 mW (35.3 mW of cells, 68.6 mW of reorder SRAMs)
       does not change, so a cluster at 692.4 mW needs each tile at
       (692.4 - 104.0) / 8 = 73.55 mW. Tiles at their own 6% goal of
       74.3 mW give 698.4 mW, 6.0 mW over.
     - medium
     - The tile's goal is 73.5 mW, derived from the cluster's, and the
       measurement also covers the spine's groups.
     - the ``power_mw`` goals of both sign-off configurations and the
       release run of 2.0
