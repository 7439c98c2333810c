Release 1.1
===========

Release 1.1 is commit ``b4692f4``: the march diagnosis ECO on release 1.0's
databases (run record *March diagnosis ECO of release 1.1*). Its release
run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` in a
fresh clone of that commit with an empty build folder, on a machine of 15
cores and 48 GB, started on 2026-12-21 at 08:30:23 and ended with exit
status 0 at 11:43:16, after 11,573 s. ``make signoff`` built the 1.0
layouts and the ECO on them, and then ran the sign-off of release 1.0 and
of release 1.1 in two lanes side by side, each sign-off with 7 jobs,
followed in each lane by the project's own checks of that release.

``b4692f4`` differs from ``457b353``, the commit of the first release run
(below), only in records, README text, the hand-off makefile's parameters
for 1.1 and the pictures of the ECO; the design, the constraints, the
layout scripts, the sign-off configurations and the tests are the same.

Verdicts
--------

::

  release 1.0 lane
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 7826 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  17 passed, 0 failed
  release 1.1 lane
  PASS  frozen       6 of 6 items passed, 285 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS tile_march_diagnosis: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  frozen       6 of 6 items passed, 707 s
  PASS  drc          3 of 3 items passed, 7842 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS cluster_march_diagnosis: 31 passed; not applicable: antenna, rebuilt, faults
  7 passed, 0 failed
  28 passed, 0 failed

The 28 steps are the 4 build steps, the 17 of the 1.0 lane (two sign-offs
and 15 own checks) and the 7 of the 1.1 lane (two sign-offs and 5 own
check targets, ``md-checks`` among them with 14 checks of its own).

All four ``report.json`` files say ``"release": true`` and list no check
as not run. The 1.1 cluster's sign-off read the 1.1 tile's layout and
sign-off views for every tile copy and counted each tile at the 79.07 mW of
the 1.1 tile's own run.

Figures
-------

Every figure equals that of the ECO's run record and of the first release
run, and ``runs/signoff.csv`` was left as it was (the record check passed
at all four).

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - tile 1.1
     - cluster 1.0
     - cluster 1.1
   * - setup slack at SS
     - +26.73 ps
     - +26.74 ps
     - +10.46 ps
     - +11.20 ps
   * - hold slack at FF
     - +8.81 ps
     - +8.80 ps
     - +10.45 ps
     - +6.36 ps
   * - static drop under the virus
     - 0.237%
     - 0.237%
     - 1.486%
     - 1.488%
   * - power under the virus
     - 79.06 mW
     - 79.07 mW
     - 736.4 mW
     - 736.6 mW
   * - cell area
     - 6,347 um2
     - 6,339 um2
     - 10,629 um2
     - 10,656 um2
   * - cells added, removed, moved
     - --
     - 275, 438, 0
     - --
     - 381, 117, 0

The slack rows are the worst over both modes; the cluster's hold of 1.1 is
the scan link that closed over the removed ``rbist_fault`` register (run
record *March diagnosis ECO of release 1.1*).

Own checks
----------

Every own check of both lanes passed, on the netlists and layouts of this
clean build:

- release 1.0 (15 of 15): the latency, rewrite, virus-rate, four-state,
  SLVT (0.00%), channel, skew (tile 22.5 ps, cluster 63.6 ps on ``clk``,
  3.6 ps on ``clk_ctl``), scan (93,099 flops in 21 chains) and flat timing
  checks (setup +4.8 ps at SS at ``g_port[2].u_ingress.input_beat[56]``,
  hold +8.8 ps at FF inside a tile), the netlist march check (56 of 56
  memories) and its fault runs;
- release 1.1 (5 of 5): ``check-md-bist-rtl`` and
  ``check-md-bist-netlist`` with their fault runs (all 56 SRAMs, each by
  its own bit), and ``make md-checks``, 14 of 14: scan shift through all
  93,153 flops in 21 chains (the tile's 9,533 in 2), flat timing across
  both ECO levels (setup +5.8 ps at SS, hold +8.8 ps at FF), skew (tile
  22.4 ps, cluster 63.5 ps on ``clk``), 0.00% SLVT, the channels, and their
  fault runs.

Layouts
-------

The build steps took 16 minutes (08:30 to 08:46). The final DEFs came out
with the checksums of release 1.0 and of the ECO's runs:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - 1.0 tile final DEF
     - ``9d1b617d71da3bfe...`` (release 1.0's)
   * - 1.0 cluster final DEF
     - ``cacb2b231bd55610...`` (release 1.0's)
   * - 1.1 tile final DEF
     - ``44c9ca5f1f2d4b92...`` (the ECO's run record)
   * - 1.1 cluster final DEF
     - ``c539898c2e4c12c0...`` (the ECO's run record)

so the committed ``[frozen]`` tables matched.

Where the ECO changed each level, red added and blue removed, drawn by
``make pictures-1.1`` at the release commit:

.. image:: ../doc/images/tile_march_diagnosis.png
   :alt: the routed tile of release 1.1 with the cells that the ECO added and removed
   :width: 600

.. image:: ../doc/images/cluster_march_diagnosis.png
   :alt: the routed cluster of release 1.1 with the cells that the ECO added and removed
   :width: 600

Time
----

- build: 16 minutes;
- tiles' sign-offs, side by side: 2,272 s (1.0) and 2,400 s (1.1), both
  ended by 09:26;
- clusters' sign-offs, side by side: both ended at 11:35 and 11:37, about
  2 h 10 min each; their DRC ran side by side from about 09:56, through
  409 windows each;
- own checks: until 11:43.

The whole run took 11,573 s (3 h 13 min) on 15 cores.

Hand-off
--------

``make handoff-1.1 THREADS=8`` then built the views of 1.1 on the same
build (``build/handoff-1.1``, its manifest naming commit ``b4692f4``
without uncommitted changes). Its view steps had been started at 08:57,
once the layouts stood, with the two charged-power tables pointed at a
folder that did not exist (both failed, as they must without a sign-off
report); after the sign-off, the same command built only those two tables
from the release run's sign-off reports, 13 s. Both Liberty checks passed
at the three corners:

::

  pass  tile_liberty_slow  1328 arcs compared within 5 ps or 3%, 0 failed, 8 without a path in either run
  pass  tile_liberty_typical  1328 arcs compared within 5 ps or 3%, 0 failed, 8 without a path in either run
  pass  tile_liberty_fast  1328 arcs compared within 5 ps or 3%, 0 failed, 8 without a path in either run
  pass  cluster_liberty_slow  3944 arcs compared within 5 ps or 3%, 0 failed, 16 without a path in either run
  pass  cluster_liberty_typical  3944 arcs compared within 5 ps or 3%, 0 failed, 16 without a path in either run
  pass  cluster_liberty_fast  3944 arcs compared within 5 ps or 3%, 0 failed, 16 without a path in either run

and their fault runs were caught (a view arc shifted by 20 ps failed by
-20.06 ps in the tile and -19.99 ps in the cluster). The virus activity
annotated all 1,558,308 pins. The charged power sums to 79.07 mW for the
tile and 736.6 mW for the cluster, each tile copy charged at 79.07 mW, as
the sign-off runs found.

The first release run, of 457b353
---------------------------------

The first release run, the same command in a fresh clone of ``457b353``
started at 04:32, did not finish. Both tiles' sign-offs passed with the
release bars (1.0: 29 passed; 1.1: 30 passed with frozen 6 of 6, goals 3
of 3, record 28 of 28). The two cluster sign-offs, side by side, passed
every check that ended, but at 06:48, with about 100 of their 409 DRC
windows each done and too little of that session left, both were stopped;
the lanes then ran every own check of both releases, and all passed ("26
passed, 2 failed", the two failures being the stopped sign-offs; 8,657 s).
A second sign-off of the 1.1 cluster alone, with the release bars and 12
jobs, in the same clone (07:03 to 08:16, 4,410 s) then ended ``SIGNOFF
PASS`` with 31 passed, drc 4,387 s, drop 1.49%. The build steps of the
first run took 30 minutes and gave the same DEF checksums as the table
above.
