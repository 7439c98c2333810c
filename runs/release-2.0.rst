Release 2.0
===========

Release 2.0 is release 1.1's function with a clock gate on every register
group that passes the energy rule, both levels implemented again from
synthesis (run records *Power of release 1.1* and *Implementation of
release 2.0*), and the control port closed at once by ``rst_ctl_n``, as the
interface specification has it. Its release run is ``make signoff THREADS=8
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` in a fresh clone of commit
``2ffff5e`` beside the lock, with an empty build folder, on a machine of 15
cores and 48 GB, on 2026-12-21, followed by ``make handoff THREADS=4`` on
the same build.

The first candidate
-------------------

A release run of the first candidate, ``d1f36fa``, ran on the same day in
an earlier session. Its tile passed with the release bars (``SIGNOFF PASS
tile: 29 passed``), and its lane of own checks ended ``25 passed, 1
failed``: ``make check-md-control-cut`` found a read of ``RBIST`` cut by
``rst_ctl_n`` answered while the reset was still low, as in releases 1.0
and 1.1. The session ended while the cluster's DRC was running, and the
run stopped with it. The control port was then fixed, and the cluster
implemented again (run record *Implementation of release 2.0*, *The
control port under rst_ctl_n*), which made ``2ffff5e`` the release commit.

Run
---

- 22:11 to 22:24: both layouts from synthesis (``make tile-views
  cluster-gds``), 750 s. The final DEFs have the checksums of the build in
  the working tree (tile ``f33c4235438448a7...``, the same as the first
  candidate's, and cluster ``abc216b9b46ab7dd...``).
- 22:24 to 22:50: the tile's sign-off.
- 22:24 to 22:33: the lane of own checks, beside it.
- 22:50 to 00:17: the cluster's sign-off, 87 minutes, most of them in
  DRC over 409 windows, which ended 5,192 s after the sign-off started.
  The run ended ``rc=0`` at 00:17, 7,537 s after it started, with ``31
  passed, 0 failed`` over its three lanes.

Verdicts
--------

- Tile: ``SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, with ``"release": true``. Record 28 of 28 and
  goals 2 of 2 (power 72.17 mW, at most 73.5; die area). Setup +30.9 ps at
  SS, hold +7.4 ps at FF, drop 0.237%, mutants 28 of 30 and 19 of 20,
  coverage 3 of 3.
- Own checks: ``27 passed, 0 failed``: latency, virus rates, the four-state
  checks of both levels, SLVT (0.00% at both levels), channels (9.504 um),
  skew (tile 25.5 ps, cluster 75.9 ps, ``clk_ctl`` 4.1 ps), scan shift
  through both chains of the tile and all 21 of the cluster with their
  fault runs, flat timing (+20.8 ps setup at SS, +7.4 ps hold at FF, in
  function and shift), the march test on the netlists with its fault run,
  the march diagnosis on the RTL and the netlists with their fault runs,
  the control reset's tests with their fault runs, including the cut read
  and its new fault run, the lockstep tests with their fault run, and the
  clock tree report.
- Cluster: ``SIGNOFF PASS cluster: 30 passed; not applicable: frozen,
  antenna, rebuilt, faults``, with ``"release": true``. Levels 1 of 1,
  record 29 of 29 and goals 5 of 5 (power 681.73 mW, at most 692.4, with
  each tile copy counted by the tile's run). Setup +31.2 ps at SS, hold
  +7.3 ps at FF, drop 1.47% (``VSS``; ``VDD`` 1.45%), mutants 28 of 30 and
  20 of 20, coverage 3 of 3, crossings 4 of 4, clocks 16 of 16, DRC 3 of 3
  and LVS 7 of 7.

Hand-off
--------

``make -k handoff THREADS=4`` ran on the same build beside the tile's
sign-off, and ``make handoff THREADS=8`` again after the run. Both Liberty
checks passed at the slow, typical and fast corners (tile 1,328 and
cluster 3,944 port arcs within 5 ps or 3%, 8 and 16 without a path in
either run), and both fault runs were caught. The virus activity annotated
all 1,267,589 pins of the two netlists. The second run wrote the charged-power tables (tile 72.17 mW and
cluster 681.73 mW, charged on each rail) and the manifest, which names
commit ``2ffff5e``, and ended ``rc=0`` at 00:19.

Drop
----

The drop maps of the cluster's sign-off analysis:

.. image:: ../doc/images/cluster_ir_2.0_VDD.png
   :alt: static drop on VDD of the routed cluster of release 2.0
   :width: 800

.. image:: ../doc/images/cluster_ir_2.0_VSS.png
   :alt: static drop on VSS of the routed cluster of release 2.0
   :width: 800
