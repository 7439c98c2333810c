Release 1.0
===========

The release run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` in a fresh clone of the repository with an empty build
folder, on a machine of 15 cores and 48 GB, on 2026-12-20. Both levels
passed with the release bars, and every own check of ``make signoff``
passed.

Commit
------

The clone was made at ``360d77c`` and built both layouts there (``make
tile-views cluster-gds``, 710 s). It was then moved to ``296d880``, whose
changes are the bench's (``tb/``, the runs listed in ``designs/*.json``) and
the integration notes, and ``make signoff`` ran there: its layout steps
found every stage up to date, since a stage is redone only when the
content of its inputs changes, and went on to the sign-off steps. The
sign-off, the bench and the own checks therefore all ran on ``296d880``.
The final DEFs and netlists of both levels had the same checksums as those
of the build in which ``runs/signoff.csv`` was recorded (commit
``ddeff27``, the same layout inputs).

Verdicts
--------

::

  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 3791 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  19 passed, 0 failed

Both ``report.json`` files say ``"release": true``. The last line is
``make signoff``'s own count of its 19 steps: the two layouts, the two
sign-offs and 15 own checks (latency, the staging rewrite proof, virus
rates, X-propagation at both levels, SLVT at both levels, channels, skew at
both levels, scan shift at both levels, flat timing, and the march test of
all 56 SRAMs on the final netlists with its fault run).

Main figures
------------

"Before" is the last whole sign-off of each level before this work (tile
``7e55958``, cluster ``1852956``); "release" is this run.

.. list-table::
   :header-rows: 1

   * - figure
     - tile before
     - tile release
     - cluster before
     - cluster release
   * - setup slack, SS, function
     - +23.2 ps
     - +26.7 ps
     - +16.1 ps
     - +10.5 ps
   * - hold slack, FF
     - +8.4 ps
     - +8.8 ps
     - +10.6 ps
     - +10.5 ps
   * - clock skew (sign-off's)
     - --
     - 18.6 ps
     - 52.0 ps
     - 48.2 ps
   * - port registers from the mean, function, SS
     - --
     - 7.9 ps
     - 22.9 ps
     - 24.6 ps
   * - power under the virus
     - 65.2 mW (whole run)
     - 79.1 mW (virus window)
     - 605.9 mW
     - 736.4 mW (tiles 8 x 79.1 mW)
   * - static drop, worst net
     - 0.236%
     - 0.237% (limit 0.4%)
     - 1.44%
     - 1.49% ``VSS``, 1.46% ``VDD`` (limit 2.0%)
   * - mutants caught, all / control
     - not run (tool fault)
     - 29 of 30 / 18 of 20
     - not run (tool fault)
     - 29 of 30 / 20 of 20
   * - coverage, lines / branches
     - 99.5% / 99.5%
     - 99.5% / 99.5%
     - --
     - 99.6% / 99.2%
   * - logic cells
     - 34,862
     - 35,215
     - 40,616
     - 40,479
   * - die area
     - 18,476 um2
     - 18,476 um2 (goal at most 18,500)
     - 202,074 um2
     - 202,074 um2 (goal at most 202,100)
   * - DRC violations
     - 0
     - 0
     - 0 (409 windows)
     - 0 (409 of 2,044 windows)

The power now counts the virus window alone (``from_ns`` and ``to_ns`` of
the power settings), not the weight loading before it; that is most of the
rise at both levels. Own checks of the same run: flat timing +4.8 ps setup
at SS and +8.8 ps hold at FF in function and shift (the router's timer, both
netlists with each tile copy's parasitics); skew 22.5 ps in the tile; scan
shift through both tile chains and all 21 cluster chains; 56 of 56 SRAMs
pass their march test through the control port on the final netlists, and
each of three planted faults fails its SRAM alone.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - both layouts, 8 threads
     - 710 s
   * - tile sign-off, ``-j 12``
     - about 23 minutes (its last check, ir, at 1,381 s)
   * - cluster sign-off, ``-j 12``
     - about 63 minutes (drc, the last, at 3,791 s)
   * - own checks
     - about 7 minutes
   * - ``make signoff`` in all
     - 5,626 s, plus the 710 s of the layouts
   * - ``make handoff``, 4 threads
     - 634 s and 14 s (the second pass after sign-off, for the charged
       power), ``make check-handoff-liberty`` failed (below), its fault run passed

What was not run
----------------

- The cluster's DRC covers 409 of the die's 2,044 windows, as the sign-off
  command draws them; the tile's runs on the whole tile.
- The kit has no LVS deck: sign-off's lvs traced the GDS's metal and vias
  to the cells' pins and extracted no device. It has no antenna rules
  either (antenna N/A).
- SRAM timing and power rest on the kit's typical-only views and the
  specification's per-SRAM figures, so the slack of paths touching SRAMs,
  the power and the drop are estimates, as the sign-off notes say.
- The mutation check's survivors: the queue SRAM's write clock inverted
  (tile), two fields that change while their valid is low (tile), and the
  accumulator's read on a block's first pass (cluster). None of them
  changes a port the specification defines; they stay as listed
  weaknesses (test plan, *Mutation check*).

Hand-off views
--------------

``make handoff`` built every view on the release build, with
``MANIFEST.txt`` naming commit ``296d880``; 1.0 GB. ``make
check-handoff-liberty`` then compared the cluster's Liberty with
OpenROAD's timing of the routed cluster at its ports, 3,944 arcs a corner,
within 5 ps or 3%::

  note  cluster_liberty_slow_worst_setup  -8.90 ps at ctl_wstrb[0] rise (view arc -169.10 ps, limit 5.07 ps)
  note  cluster_liberty_slow_worst_hold  -16.37 ps at ctl_wstrb[0] fall (view arc 339.24 ps, limit 10.18 ps)
  FAIL  cluster_liberty_slow  3944 arcs compared within 5 ps or 3%, 8 failed, 16 without a path in either run
  FAIL  cluster_liberty_typical  3944 arcs compared within 5 ps or 3%, 8 failed, 16 without a path in either run
  FAIL  cluster_liberty_fast  3944 arcs compared within 5 ps or 3%, 4 failed, 16 without a path in either run

Every failed arc is at ``ctl_wstrb[0..3]``, and the view is the more
pessimistic side. The miss stays listed (README, *Release 1.0*). ``make
check-handoff-liberty-fault`` (one arc shifted by 20 ps in a copy) failed
as it must.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``2f00372`` (the release commit with the
tools notes), with an empty ``HOME``, while the Liberty check ran: 21
passed, 0 failed, in 671 s. Again on ``384d222``, with the release records, on an otherwise idle
machine: 21 passed, 0 failed, in 582 s.
