Release 1.0.1
=============

Release 1.0.1 is commit ``ef7be02``: release 1.0's layouts with timing
views of both levels that agree with the routed timing (run record *Timing
views of release 1.0.1*). Its release run is ``make signoff THREADS=8
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a fresh clone of that commit
with an empty build folder, on a machine of 15 cores and 48 GB, started on
2026-12-20 at 23:33. Layouts, sign-offs and own checks all ran at that one
commit. ``make handoff THREADS=8`` then ran on the same build; it runs
``make check-handoff-liberty`` and its fault runs before it writes the
manifest.

Verdicts
--------

::

  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 3932 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  19 passed, 0 failed

Both ``report.json`` files say ``"release": true``. The cluster's sign-off
read the tile's sign-off views (``build/tile/views/``) for every tile copy.

The 1.0 layouts
---------------

From the empty build folder, the layout steps (864 s, while a CI run shared
the machine for its first 11 minutes) wrote files with the same checksums
as release 1.0's:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - tile final DEF
     - ``9d1b617d71da3bfe449756791058deb85c4bf4ea2fe2c870e939d9d03080a0d0``
   * - tile final netlist
     - ``ced13a22983f1dfc7915795793b7ec59402581375f9b53f2fe39e501bb5dbef8``
   * - tile layout views, slow, typical, fast
     - ``c4502b13...``, ``a4adf962...``, ``0e26377b...`` (1.0's)
   * - cluster final DEF
     - ``cacb2b231bd55610a3584ffa5fdb0b505ffea3418b09819ea445ce27ab6fb41d``
   * - cluster final netlist
     - ``7f972cd4a0c75db0207e8cdb689461ed4bf908d4869f4ec1133526b38ce41e1e``
   * - tile sign-off views, slow, typical, fast
     - ``47c1db87...``, ``74d8d27f...``, ``2ba88dc4...`` (new)

Figures, against a reported run of 8dc386f
------------------------------------------

Every figure equals release 1.0's, and ``runs/signoff.csv`` was left as it
was. The right-hand column is the result reported for a fresh clone of
``8dc386f`` with an empty build folder and the same command, a run not
made here.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - reported for ``8dc386f``
   * - verdicts
     - ``SIGNOFF PASS`` tile 29 passed, cluster 30 passed; 19 passed, 0
       failed
     - the same
   * - setup slack at SS, tile / cluster
     - +26.73 / +10.46 ps
     - +26.7 / +10.5 ps
   * - hold slack at FF, tile / cluster
     - +8.81 / +10.45 ps
     - +8.8 / +10.5 ps
   * - flat timing, setup at SS
     - +4.8 ps at ``g_port[2].u_ingress.input_beat[56]``; hold +8.8 ps at FF
     - +4.8 ps at the same register
   * - static drop, tile / cluster
     - 0.237% / 1.49% (``VSS``; ``VDD`` 1.46%)
     - 0.237% / 1.49%
   * - power under the virus, tile / cluster
     - 79.06 / 736.4 mW
     - 79.06 / 736.4 mW
   * - record check, tile / cluster
     - 28 / 29 items passed
     - 28 / 29
   * - time
     - 6,337 s from start to the last step (cluster DRC 3,932 s)
     - 70 minutes on 15 cores

The times differ: this run took 106 minutes, as release 1.0's did (710 s of
layouts and 5,626 s of sign-off steps), against the 70 minutes reported. Its
first 11 minutes shared the machine with a CI run; the cause of the rest of
the difference was not looked into. Own checks of this run: skew 63.6 ps
across the cluster with each tile's own latency (3.6 ps on ``clk_ctl``),
scan shift through both tile chains and all 21 cluster chains, and 56 of 56
SRAMs passing their march test on the final netlists, with each of the
planted faults failing its SRAM alone.

Hand-off views
--------------

``make handoff THREADS=8`` on the release build took 1,285 s and wrote
``MANIFEST.txt`` naming commit ``ef7be02`` (1.0 GB in all). It ran both
levels' Liberty comparisons and fault runs first; the manifest ends::

  pass  tile_liberty_slow  1328 arcs compared within 5 ps or 3%, 0 failed, 8 without a path in either run
  pass  tile_liberty_typical  1328 arcs compared within 5 ps or 3%, 0 failed, 8 without a path in either run
  pass  tile_liberty_fast  1328 arcs compared within 5 ps or 3%, 0 failed, 8 without a path in either run
  FAIL  tile_liberty_fault_dsp_valid_setup_rise  view slack 1042.72 ps against 1062.78 ps routed, -20.06 ps, limit 5.00 ps (view arc -42.72 ps)
  pass  cluster_liberty_slow  3944 arcs compared within 5 ps or 3%, 0 failed, 16 without a path in either run
  pass  cluster_liberty_typical  3944 arcs compared within 5 ps or 3%, 0 failed, 16 without a path in either run
  pass  cluster_liberty_fast  3944 arcs compared within 5 ps or 3%, 0 failed, 16 without a path in either run
  FAIL  cluster_liberty_fault_src0_valid_setup_rise  view slack 1132.47 ps against 1152.45 ps routed, -19.98 ps, limit 5.00 ps (view arc -132.47 ps)

The two FAIL lines are the fault runs, each caught at its shifted arc, as
they must be. The worst differences were 0.41 ps in the tile (a delay arc
of ``cfg_rsp_rdata[26]`` at slow) and 1.22 ps in the cluster (a delay arc
of ``ctl_bresp[1]`` at slow). ``make check-handoff-liberty
check-handoff-liberty-fault`` called again on the build found both up to
date and printed the same verdicts. The hand-off's Liberty files are:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``tile/mma_tile_slow.lib``
     - ``47c1db8778f9523b403940b54e629f4e6e960e0cbcb22210f0418088309d380e``
   * - ``tile/mma_tile_typical.lib``
     - ``74d8d27fef0edb665a3da08efd0dd140caeb3b173ed065b3b11be9db9cbbf8f3``
   * - ``tile/mma_tile_fast.lib``
     - ``2ba88dc4f782604d89729fdc054c62e7877615d6006315feb3e43d13da1e6a9e``
   * - ``cluster/mma_cluster_slow.lib``
     - ``d7ec199ae06e317a8737b3506b236c942dddbdc059c2d685207b39fed115e407``
   * - ``cluster/mma_cluster_typical.lib``
     - ``bc249b9f499da15c7c6bd8ddd795f7f57d0943b9d27a5d3e864fa4f43aaf88c1``
   * - ``cluster/mma_cluster_fast.lib``
     - ``f451d34fea1f865407a1a39ed9f449942515dbeeb9777db2f13f5b38975b9f10``

What the power figure holds
---------------------------

The power check ran at TT and 0.70 V over the virus window (5,559 to 6,359
ns of ``test=virus,seed=4``) in the functional mode. Its per-instance table
charged each SRAM the internal power of its Liberty view and added the
specification's figure (``macro_mw``): in the tile 5.52 mW for each of the
four 128x64 register files and 3.38 and 3.08 mW for the two 256x128
SRAMs, 28.5 mW in all, plus 4 x 3 + 2 x 6 = 24 mW. So 52.5 of the tile's
79.06 mW are SRAMs and 26.5 mW its cells, where the specification's
figures alone would give the SRAMs 24 mW. In the cluster the eight tiles
count 632.5 mW, the eight reorder SRAMs 68.6 mW (44.6 mW from Liberty and
24 mW from the specification) and the spine's cells 35.3 mW; its 56 SRAMs
together count 488.9 mW, against 216 mW at the specification's figures
alone. The drop is thus taken at a higher load than the specification's,
which is on the safe side. The limits and the analysis are unchanged.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``ef7be02`` with an empty ``HOME``, while
the release run built its layouts: 23 passed, 0 failed, in 677 s. The two
new steps are the tile's Liberty comparison and its fault run.
