Whole sign-off of the tile
==========================

The routed tile, with the grid of the hot-spot work, was judged by the whole
sign-off (``signoff run signoff/tile.toml -j 6 --record``) on the tree
of commit ``7e55958``.
Every check passed but the mutation check, which stays open under a
``tool:`` row (see the record of the mutation check's tool fault). The
figures went to ``runs/signoff.csv``.

::

  PASS  equiv        6 of 6 items passed, 254 s
  PASS  lvs          7 of 7 items passed, 268 s
  PASS  slack        36 of 36 items passed, 839 s
  PASS  routing      5 of 5 items passed, 933 s
  PASS  coverage     3 of 3 items passed, 1416 s
  PASS  rtl          7 of 7 items passed, 1432 s
  PASS  sdc          20 of 20 items passed, 1702 s
  OPEN  mutants      0 of 1 items passed, 1707 s
  PASS  drc          3 of 3 items passed, 1795 s
  PASS  gatesim      22 of 22 items passed, 1810 s
  PASS  ir           2 of 2 items passed, 1840 s
  SIGNOFF OPEN tile (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func, SS
     - +23.2 ps
     - 0
   * - hold slack, FF (func and shift)
     - +8.4 ps
     - 0
   * - clock skew at the registers
     - 17.6 ps
     - 80 ps
   * - port registers off the mean arrival
     - 9.1 ps
     - 30 ps
   * - clock slew at the registers, TT
     - 33.7 ps
     - 60 ps
   * - static drop under the virus load
     - 0.236% (1.65 mV)
     - 0.4%
   * - power under the virus load
     - 65.2 mW
     - --
   * - utilization
     - 56.4%
     - --
   * - placed cells
     - 38,886
     - --
   * - router violations
     - 0
     - 0
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 90%

Notes from the run: paths through the SRAMs are estimates, because their
timing views are typical only. The DRC deck ran on 40 of the die's 198
windows, and 25,145 markers lie in 11 rules that stock blocks also break,
which are not judged. The SRAMs have no layout in the kit and are taken as
their LEF pins in DRC and LVS. The power of the SRAMs is their Liberty power
plus the figure that the specification sets for each, so the drop is an
estimate and errs high.

The tile was built again from an empty build folder on a new machine at
commit ``852aee8`` (its sources unchanged since ``7e55958``) and judged by
the whole sign-off again (``make signoff-tile``, ``-j 4``). Every figure of
``runs/signoff.csv`` came out the same, up to the rounding of the file, and
the verdict was ``SIGNOFF OPEN tile (not signed off): 27 passed; open:
mutants``, with the record check among the 27.
