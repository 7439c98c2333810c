Runs
====

The RTL is frozen from commit ``dedbeee`` on, after the tile's whole
sign-off and the cluster's first route called for no RTL change. The
cluster's whole sign-off called for none either. The changes since are the
staging write of ``tile_regs`` with constant selects (``665411a``), which
the mutation report called for (``mutants-tool-fault``), the failure bits
of release 1.1 (``march-diagnosis-1.1``), and the clock gates of release
2.0, which rest on the power measurement of 1.1 (``power-1.1``), with the
reset synchronizer's bypass that the cluster's crossing check called for,
and the control port's mask under ``rst_ctl_n`` that the project's test of
a cut read called for (``implementation-2.0``). Release 2.0.1 takes the
control slave's registers off that mask, which reached them without a
clock (``release-2.0.1``).

One row for each run that decided something, at the commit it ran on.
WNS and TNS are setup at SS in function, hold is the worst hold slack at
FF, overflow is the global router's, DRC counts the detailed router's
violations, and area is the cell area without fill. A dash means the stage
did not give the figure. Runs marked *trial* were made with scripts or
netlists that the repository does not hold in that form.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis, untimed (*trial*)
     - tile
     - 1084007
     - synthesis, 28,082 cells
     - --
     - --
     - --
     - --
     - --
     - 8,296
     - --
   * - synthesis, blocked tile (*trial*)
     - cluster
     - 288ec1a
     - synthesis, 37,423 cells
     - -73 (wire estimate)
     - --
     - --
     - --
     - --
     - --
     - --
   * - planned outline 156.0 x 97.2 um
     - tile
     - 71dbb36
     - detailed placement, 66.0% utilization
     - +29.9
     - 0
     - +9.9
     - 0 (trial route)
     - --
     - --
     - tile-outline
   * - derived outline 171.936 x 107.46 um, first route
     - tile
     - 931b892
     - detailed route
     - --
     - --
     - --
     - 0
     - 357
     - --
     - tile-route-pins
   * - derived outline, SRAM pins off the M5 tracks
     - tile
     - 931b892
     - final, extracted
     - +32.6
     - 0
     - +10.6
     - 0
     - 0
     - 6,309
     - tile-route-pins
   * - whole sign-off of the routed tile
     - tile
     - 89fbb43
     - sign-off, 24 checks passed
     - +40.2
     - 0
     - +9.7
     - 0
     - 0
     - 6,309
     - mutants-tool-fault, tile-ir-hotspot
   * - early drop on the floorplan grid (*trial* spine netlist)
     - cluster
     - d98f498
     - power grid, 1.39% worst (planned tile)
     - --
     - --
     - --
     - --
     - --
     - --
     - cluster-ir-abstract
   * - whole sign-off after the hot-spot work
     - tile
     - 7e55958
     - sign-off, 26 checks passed, mutants open (tool)
     - +23.2
     - 0
     - +8.4
     - 0
     - 0
     - 6,324
     - signoff-tile
   * - early drop, tile supply pins cut into 10 um pieces
     - cluster
     - 13e9364
     - power grid, 0.74% worst at 65.2 mW a tile
     - --
     - --
     - --
     - --
     - --
     - --
     - cluster-ir-abstract
   * - cluster from floorplan to GDS on the tile's views of 07:12
     - cluster
     - dedbeee
     - final, extracted (flow's own report)
     - -0.3
     - -0.3
     - +5.7
     - 0
     - 0
     - --
     - --
   * - tile rebuilt on a new machine, whole sign-off
     - tile
     - 852aee8
     - sign-off, 27 checks passed, mutants open (tool); every figure as at
       7e55958
     - +23.2
     - 0
     - +8.4
     - 0
     - 0
     - 6,324
     - signoff-tile
   * - cluster, first whole sign-off
     - cluster
     - d622339
     - sign-off; drop 2.13% on VSS, a port without buffer, and two
       configuration misses (unread address bits, reset crossings) failed;
       slack and clocks passed
     - +37.3 (flow)
     - 0
     - +6.5 (flow)
     - 0
     - 0
     - --
     - cluster-ir-sram-row
   * - cluster with the denser grid at the SRAM row, whole sign-off
     - cluster
     - 1852956
     - sign-off, 27 checks passed, mutants and levels open (tool),
       record failed for want of cluster rows; drop 1.44%
     - +16.1
     - 0
     - +10.6
     - 0
     - 0
     - 10,997
     - signoff-cluster
   * - both levels rebuilt after the staging rewrite; cluster sign-off's
       timing checks
     - both
     - 665411a
     - GDS; sign-off's slack passed, electrical failed on 19 clock-gate
       enables up to 21 ps over the slew limit (the flow's check skipped
       them as constant under case analysis)
     - +9.2 (cluster)
     - 0
     - +2.7 (cluster)
     - 0
     - 0
     - --
     - mutants-tool-fault
   * - cluster ECO with the limits checked on free test inputs and 5 ps
       timing margins; whole tile sign-off and cluster sign-off of every
       check, recorded
     - both
     - ddeff27
     - sign-off: tile SIGNOFF PASS (28 passed); cluster 27 passed with drc
       in a run of its own, levels then open for want of a whole tile run
     - +26.7 / +10.5
     - 0
     - +8.8 / +10.5
     - 0
     - 0
     - 6,347 / 10,629
     - signoff.csv
   * - release 1.0, make signoff from a clean clone with the release bars
     - both
     - 296d880
     - sign-off with the release bars: SIGNOFF PASS at both levels (29
       and 30 passed), and all 19 steps of make signoff passed
     - +26.7 / +10.5
     - 0
     - +8.8 / +10.5
     - 0
     - 0
     - 6,347 / 10,629
     - release-1.0
   * - timing views against the routed timing at the ports, both levels,
       three corners, on the 1.0 layouts; a timing-only cluster sign-off on
       the tile's sign-off views
     - both
     - b9aca6e
     - views and their comparison: tile 1,328 and cluster 3,944 arcs a
       corner within 5 ps or 3% (before the fix 2 and 8 / 8 / 4 failed)
     - +26.7 / +10.5
     - 0
     - +8.8 / +10.5
     - 0
     - 0
     - 6,347 / 10,629
     - views-1.0.1
   * - release 1.0.1, make signoff from a clean clone with the release
       bars, then make handoff on the same build
     - both
     - ef7be02
     - sign-off with the release bars: SIGNOFF PASS at both levels (29
       and 30 passed), all 19 steps of make signoff passed, the 1.0
       layouts' checksums, both Liberty checks passed
     - +26.7 / +10.5
     - 0
     - +8.8 / +10.5
     - 0
     - 0
     - 6,347 / 10,629
     - release-1.0.1
   * - release 1.1 ECO, the whole patched netlist given to the netlist
       update (*trial*)
     - tile
     - ab118c1
     - ECO stage and final stage: the multipliers partly rebuilt
     - -173.3
     - --
     - +8.8
     - --
     - --
     - --
     - march-diagnosis-1.1
   * - release 1.1 ECO, only the changed cones, sign-off of both levels
       (without the release bars)
     - both
     - 3abbd24
     - sign-off: tile all but equivalence against the patched synthesis
       and the record, cluster all but levels (no passing tile run yet);
       equivalence against the ECO's target netlist passed at both
     - +26.7 / +11.2
     - 0
     - +8.8 / +6.4
     - 0
     - 0
     - 6,339 / 10,656
     - march-diagnosis-1.1
   * - release 1.1, first make signoff from a clean clone with the release
       bars, both releases in lanes side by side
     - both
     - 457b353
     - SIGNOFF PASS for the 1.0 and the 1.1 tile; both cluster sign-offs
       stopped in DRC with every earlier check passed; every own check of
       both releases passed (26 passed, 2 failed: the stopped sign-offs)
     - +26.7 / --
     - 0
     - +8.8 / --
     - 0
     - 0
     - 6,339 / --
     - release-1.1
   * - release 1.1, make signoff from a clean clone with the release bars,
       both releases in lanes side by side (the release run)
     - both
     - b4692f4
     - SIGNOFF PASS at all four: tile and cluster of 1.0 and of 1.1; every
       own check of both releases passed (28 passed, 0 failed); 11,573 s
     - +26.7 / +11.2
     - 0
     - +8.8 / +6.4
     - 0
     - 0
     - 6,339 / 10,656
     - release-1.1
   * - release 2.0, first build of the gated RTL
     - tile
     - c307172
     - final, 24,958 synthesized cells
     - +15.8 (flow)
     - 0
     - +9.9 (flow)
     - 0
     - 0
     - 9,666 (design)
     - implementation-2.0
   * - release 2.0, first build of the gated RTL
     - cluster
     - c307172
     - final
     - +6.0 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 160,756 (design)
     - implementation-2.0
   * - release 2.0, tile sign-off of power, slack and clocks on that build
     - tile
     - c307172
     - sign-off, 3 checks passed; 71.99 mW under the virus
     - +26.1
     - 0
     - +9.7
     - --
     - --
     - --
     - implementation-2.0
   * - release 2.0, storage gates moved beside their registers
     - both
     - fceb18c
     - final; gates' median distance from their registers 11.4 to 0.4 um
     - +26.6 / +7.1 (flow)
     - 0
     - +8.0 / +11.9 (flow)
     - 0
     - 0
     - --
     - implementation-2.0
   * - release 2.0, first release run (clean clone, release bars), stopped
     - both
     - fceb18c
     - tile: every check passed that ran; cluster: crossings failed, 1,608
       crossings from rst_n around the synchronizer
     - --
     - --
     - --
     - --
     - --
     - --
     - implementation-2.0
   * - release 2.0, second release run (clean clone, release bars),
       stopped
     - both
     - 0718b3a
     - tile: SIGNOFF FAIL on the record alone (28 passed); cluster: clocks
       failed, 24 register clock pins over 60 ps of slew (92.99 ps); own
       checks 24 passed, 3 failed
     - +30.9 / --
     - 0
     - +7.4 / --
     - 0
     - 0
     - 5,754 / --
     - implementation-2.0
   * - release 2.0, cluster sign-off checks with the record written
     - cluster
     - 14721d5
     - clocks failed at one register (66.14 ps); 9 other checks passed
     - +14.5
     - 0
     - +8.5
     - 0
     - 0
     - 11,063
     - implementation-2.0
   * - release 2.0, release run of the first candidate (clean clone,
       release bars), stopped with the session
     - both
     - d1f36fa
     - tile: SIGNOFF PASS (29 passed); own checks 25 passed, 1 failed
       (``check-md-control-cut``); cluster: 21 checks passed, stopped in
       DRC
     - +30.9 / --
     - 0
     - +7.4 / --
     - 0
     - 0
     - 5,754 / --
     - release-2.0
   * - release 2.0, control port masked by the reset: cluster built again
       from synthesis, sign-off checks of structure to slack
     - cluster
     - df72b63 (working tree)
     - equivalence, crossings, slack (42 of 42) passed; flat timing +20.8
       / +4.6 ps; skew 91.0 ps; then with the record: exceptions failed
       (a bound that matches no path), clocks failed (26 pins, 66.58 ps)
     - +24.9
     - 0
     - +3.3
     - 0
     - 0
     - 10,956
     - implementation-2.0
   * - release 2.0, the bound taken out, moved registers relieved
     - cluster
     - working tree after df72b63
     - ``make check-cluster-skew`` failed: 132.3 ps, registers below an
       SRAM feed driven by a ``BUFx4``
     - --
     - --
     - --
     - --
     - --
     - --
     - implementation-2.0
   * - release 2.0, SRAM feeds driven by ``BUFx16f``
     - cluster
     - working tree after df72b63
     - skew 74.7 ps; flat timing +20.8 / +7.4 ps; electrical failed (one
       test enable at 357 ps), then after the ECO's grouping clocks failed
       (one register, 68.9 ps)
     - +32.7
     - 0
     - +10.3
     - 0
     - 0
     - --
     - implementation-2.0
   * - release 2.0, moved registers grouped within 20 um
     - cluster
     - 1a95c0c, cb537ca
     - skew 75.9 ps; worst register clock slew 36.6 ps at TT (scratch
       script); record written for size, placement, routing and slack
     - +31.2
     - 0
     - +7.3
     - 0
     - 0
     - 10,992
     - implementation-2.0
   * - release 2.0, make signoff from a clean clone with the release bars
       (the release run), then make handoff
     - both
     - 2ffff5e
     - SIGNOFF PASS at both levels (tile 29 passed, cluster 30 passed);
       every own check passed (27 passed, 0 failed); both Liberty checks
       passed; 7,537 s
     - +30.9 / +31.2
     - 0
     - +7.4 / +7.3
     - 0
     - 0
     - 5,754 / 10,992
     - release-2.0
   * - release 2.0.1, control slave off the port mask: cluster built again
       from synthesis
     - cluster
     - 35f95c2
     - ``make check-cluster-skew`` failed: 120.1 ps, registers two levels
       below a tree net loaded by seven SRAM clock buffers
     - +20.2
     - 0
     - +7.7
     - 0
     - --
     - --
     - release-2.0.1
   * - release 2.0.1, SRAM buffers on a driver of their own
     - cluster
     - db51dbe
     - skew 60.1 ps; flat timing +18.5 / +7.4 ps; sign-off routing failed
       (two M6 faults of ``scan_in[0]`` beside tile 5), slack 42 of 42
     - +16.6
     - 0
     - +9.5
     - 0
     - 2
     - 11,078
     - release-2.0.1
   * - release 2.0.1, cells of ports beside a tile moved into the spine
     - cluster
     - 50f504d
     - record written for size, placement, routing, slack and constraints
       (all passed)
     - +16.6
     - 0
     - +9.5
     - 0
     - 0
     - 11,078
     - release-2.0.1
   * - release 2.0.1, make signoff from a clean clone with the release
       bars (the release run), then make handoff
     - both
     - b954d9e
     - SIGNOFF PASS at both levels (tile 29 passed, cluster 30 passed);
       every own check passed (29 passed, 0 failed); both Liberty checks
       passed; 5,909 s
     - +30.9 / +16.6
     - 0
     - +7.4 / +9.5
     - 0
     - 0
     - 5,754 / 11,078
     - release-2.0.1
