Release 2.0
===========

Release 2.0 is release 1.1's function with a clock gate on every register
group that passes the energy rule, both levels implemented again from
synthesis (run records *Power of release 1.1* and *Implementation of
release 2.0*). Its release run is ``make signoff THREADS=8
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` in a fresh clone beside the lock,
with an empty build folder, on a machine of 15 cores and 48 GB, on
2026-12-21. This record was written while the run was going on, and says
where it had got to.

Commit
------

The clone was made at ``8105c06`` and built both layouts there (``make
tile-views cluster-gds THREADS=8``, 701 s, 16:39 to 16:51). It was then
moved to ``d1f36fa``, whose one change is the sign-off record
(``runs/signoff.csv``) of the figures that 2.0 moved, and ``make signoff``
ran there from 17:09. Its layout steps found every stage up to date, since
a stage is redone only when the content of its inputs changes, and it went
on to the sign-off steps, which therefore all ran on ``d1f36fa``. The final
DEFs had the checksums of the candidate's build in the working tree (tile
``f33c4235438448a7...``, cluster ``a93bb9468e4370a5...``).

Where the run had got to
------------------------

- The tile's sign-off ended ``SIGNOFF PASS tile: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``, with ``"release": true`` and
  nothing left out, at 17:40. Its record check compared 28 figures with the
  committed record and passed, and both goals passed (power 72.17 mW, at
  most 73.5; die area).
- The lane of own checks ended ``25 passed, 1 failed``. The one failure is
  ``make check-md-control-cut``, which is listed as open (interface
  specification, *Resets and the control port*, and the test plan,
  *March diagnosis*). Every other own check passed: latency, virus rates,
  the four-state checks, SLVT (0.00%), channels (9.504 um), skew (tile 25.5
  ps, cluster 84.5 ps, ``clk_ctl`` 2.9 ps), scan shift through both chains
  of the tile and all 21 of the cluster with their fault runs, flat timing
  (+9.4 ps setup at SS, +7.4 ps hold at FF), the march test on the
  netlists with its fault runs, the march diagnosis on the RTL and the
  netlists with their fault runs, the control reset's test and its fault
  runs, and the lockstep tests.
- The cluster's sign-off had passed 21 checks, among them slack (42 of 42),
  power, drop (2 of 2) and crossings (4 of 4), and was running DRC over its
  409 windows, at about two windows a minute.

The drop maps of the run's analysis:

.. image:: ../doc/images/cluster_ir_2.0_VDD.png
   :alt: static drop on VDD of the routed cluster of release 2.0
   :width: 800

.. image:: ../doc/images/cluster_ir_2.0_VSS.png
   :alt: static drop on VSS of the routed cluster of release 2.0
   :width: 800

Hand-off
--------

``make handoff THREADS=4`` ran on the same build beside the sign-off. Both
Liberty checks passed at the slow, typical and fast corners (tile 1,328 and
cluster 3,944 port arcs within 5 ps or 3%, 8 and 16 without a path in
either run), and both fault runs were caught. The virus activity annotated
all 1,272,840 pins. The two charged-power tables and the manifest failed,
as expected, for want of the sign-off runs' drop analyses, which they
read.
