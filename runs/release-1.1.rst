Release 1.1
===========

Release 1.1 is meant to be commit ``457b353``: the march diagnosis ECO on
release 1.0's databases (run record *March diagnosis ECO of release 1.1*).
Its first release run, recorded here, did not finish, so 1.1 is not
released. The run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` in
a fresh clone of that commit with an empty build folder, on a machine of 15
cores and 48 GB, started on 2026-12-21 at 04:32. ``make signoff`` built the
1.0 layouts and the ECO on them, and then ran the sign-off of release 1.0
and of release 1.1 in two lanes side by side, each sign-off with 7 jobs.
Both tiles' sign-offs passed with the release bars. The two cluster
sign-offs, side by side, reached their DRC after about 50 minutes, and
there each went through about 3.3 of 409 windows a minute, against about
6 a minute for one cluster alone with 12 jobs in the release run of 1.0.1.
At 06:48, with about 100 of 409 windows done in each and too little of the
session left to finish, both were stopped, and the two lanes went on with
the project's own checks.

Verdicts
--------

::

  release 1.0 lane
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ci: signoff-cluster failed        (stopped in DRC)
  16 passed, 1 failed
  release 1.1 lane
  PASS  frozen       6 of 6 items passed, 299 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS tile_march_diagnosis: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ci: signoff-cluster_march_diagnosis failed        (stopped in DRC)
  6 passed, 1 failed
  26 passed, 2 failed

Both tiles' ``report.json`` say ``"release": true``. Before they were
stopped, the cluster sign-offs had passed every check that had ended: lock,
design, size, structure, placement, grid, equivalence, RTL, bench,
coverage, crossings, macros, parasitics, electrical, corners, slack,
power, LVS, routing, drop, gate-level simulation, exceptions, constraints,
clocks and SDC at both releases, and the ECO's ``frozen`` check (6 of 6)
in 1.1, whose power counted each tile at the 79.07 mW of its own run.
Left unjudged were DRC, mutants, levels, goals and record of both
clusters.

Every own check of both lanes passed, on the netlists and layouts of this
clean build:

- release 1.0: the latency, rewrite, virus-rate, four-state, SLVT,
  channel, skew, scan, flat timing (setup +4.8 ps at SS, hold +8.8 ps at
  FF) and netlist march checks and the march fault run;
- release 1.1: ``check-md-bist-rtl`` and ``check-md-bist-netlist`` with
  their fault runs (all 56 SRAMs, each by its own bit, the clean marches
  reading ``STATUS`` 0x5 and ``RBIST`` 0x2 at ``DONE``), and ``make
  md-checks``, 14 of 14: scan shift through all 93,153 flops in 21 chains
  (tile chains of 4,766 and 4,767), flat timing across both ECO levels
  (setup +5.8 ps at SS, hold +8.8 ps at FF), skew (tile 22.4 ps, cluster
  63.5 ps on ``clk``), 0.00% SLVT, the channels, and their fault runs.

Layouts
-------

The build steps took 30 minutes. The 1.0 tile's final DEF came out with
release 1.0's checksum (``9d1b617d...``), and the ECO's final DEFs and its
records of added and removed cells equal those of the runs in the ECO's
run record (tile ``44c9ca5f...``, cluster ``c539898c...``), so the committed
``[frozen]`` tables matched.

The 1.1 cluster alone
---------------------

At 07:03 a second sign-off of the 1.1 cluster with the release bars was
started in the same clone, alone on the machine with 12 jobs (``signoff run
signoff/cluster_march_diagnosis.toml --release -j 12``; a CI run, at the
lowest priority, shared the machine for 16 minutes). It passed 27 checks,
frozen (6 of 6), mutants, gate-level simulation and the drop among them,
with each tile counted at the 79.07 mW of its own run: 1.46% on VDD and
1.49% on VSS, as in 1.0. It ended at 08:16 after 4,410 s::

  PASS  drc          3 of 3 items passed, 4387 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS cluster_march_diagnosis: 31 passed; not applicable: antenna, rebuilt, faults

So both levels of 1.1 have SIGNOFF PASS with the release bars from one
clean clone of ``457b353``, but not from one ``make signoff``, and the 1.0
cluster's sign-off in that run was stopped. The release run is to be made
again, whole.


.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - tile 1.1
   * - setup at SS
     - +26.7 ps
     - +26.7 ps
   * - hold at FF
     - +8.8 ps
     - +8.8 ps
   * - drop under the virus
     - 0.237%
     - 0.237%
   * - power under the virus
     - 79.06 mW
     - 79.07 mW
   * - cell area
     - 6,347 um2
     - 6,339 um2
   * - cells added, removed, moved
     - --
     - 275, 438, 0
   * - nets rerouted
     - --
     - 1,100

Time
----

The build took 30 minutes, the tiles' sign-offs an hour side by side, and
the whole run 8,657 s until both lanes had ended with their clusters
stopped. A release run of both releases, one cluster sign-off after the
other at 12 jobs, is estimated from the 1.0.1 run at about three and a half
hours; the next one must start at the beginning of a session.
