Whole sign-off of the cluster
=============================

The cluster was built on the tile's routed views and judged by the whole
sign-off (``make signoff-cluster``, ``-j 6``) twice. The first run, on the
layout of commit ``d622339``, failed on the drop at the reorder SRAMs, on a
port without a buffer and on two entries that the configuration lacked
(the control port's unread address bits and the two reset synchronizers);
its setup and clock rows in ``signoff/pending`` had nothing left under
them. The fixes are in the commits up to ``1852956``, and the run record of
the SRAM row gives the drop work.

The second run, on ``1852956``, passed every check but three:

::

  PASS  slack        42 of 42 items passed, 957 s
  PASS  ir           2 of 2 items passed, 1826 s
  OPEN  mutants      0 of 1 items passed, 1832 s
  PASS  gatesim      22 of 22 items passed, 2256 s
  PASS  clocks       16 of 16 items passed, 2358 s
  PASS  routing      6 of 6 items passed, 2434 s
  PASS  drc          3 of 3 items passed, 6634 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail mma_tile: build/signoff/tile/report.json says OPEN [open: listed at the block's level]
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for cluster: run once with --record, and commit it
  SIGNOFF FAIL cluster (not signed off): 27 passed; failed: record; open: mutants, levels

The mutation check is open for the tool fault that the tile has too, and
the levels check is open because the tile's own verdict is open for that
same reason. The record check failed only because ``runs/signoff.csv`` had
no cluster rows yet. A third run on the same layout, ``signoff run
signoff/cluster.toml -j 12 --record --only`` with every check but drc,
wrote the 26 main figures of the cluster to ``runs/signoff.csv``; each was
the second run's. It ended ``SIGNOFF PARTIAL cluster (not signed off): 26
passed; open: mutants, levels; not applicable: record; not run: frozen,
antenna, drc, rebuilt, faults``. No whole run has yet compared the cluster
against these rows.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func, SS
     - +16.1 ps
     - 0
   * - hold slack, FF (func and shift)
     - +10.6 ps
     - 0
   * - clock skew at the registers
     - 52.0 ps
     - 100 ps
   * - port registers off the mean arrival, func (shift)
     - 22.9 ps (34.0 ps)
     - 50 ps (500 ps)
   * - clock slew at the registers, TT
     - 53.6 ps
     - 60 ps
   * - static drop under the virus load, VSS and VDD
     - 1.44% (10.08 mV), 1.41% (9.87 mV)
     - 2.0%
   * - power under the virus load
     - 605.9 mW, 589.7 mW of it in the tiles and SRAMs
     - --
   * - spine cells placed, logic cells
     - 63,681, 40,616
     - --
   * - router violations
     - 0
     - 0
   * - DRC violations
     - 0
     - 0

Notes from the run: the tiles are timed by their Liberty views and traced
to their pins in LVS, and paths through the reorder SRAMs are estimates,
since their views are typical only. The DRC deck ran on a fifth of the die
in 10 um windows (409 windows, about 70 of the run's 110 minutes), and 555,829
markers lie in rules that stock blocks also break, which are not judged.
The own checks on the same layout passed: scan shift through all 21
chains, flat timing (+17.9 ps setup at SS and +9.2 ps hold at FF, both
inside a tile), skew 58.9 ps by the project's own estimate, channels
9.504 um and no SLVT cell.
