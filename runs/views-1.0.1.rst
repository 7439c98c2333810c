Timing views of release 1.0.1
=============================

Release 1.0 handed off a cluster Liberty view that ``make
check-handoff-liberty`` failed at the control port's write strobes
(``ctl_wstrb[3:0]``): the view's slack was 8.90 ps (setup) and 16.37 ps
(hold) below OpenROAD's timing of the routed cluster at the slow corner, on
8, 8 and 4 of 3,944 arcs at the slow, typical and fast corners, against a
tolerance of 5 ps or 3% of the arc. The runs below were made on the 1.0
layouts (final DEF and netlist checksums as in *Keeping the 1.0 layout*)
on 2026-12-20 and 21.

What differed
-------------

The failing arcs all end at ``u_axil.request_strobe_full``. The path from
``ctl_wstrb[0]`` was reported in both timers on the same routed database
and parasitics (``mma_cluster.spef``), with the constraints that the view
is written from (the functional constraints without the driving cell), at
the slow corner, in one session each: once in the router's timer, which
writes the views, and once in OpenROAD, in which the check and sign-off
time the layout. Slew, load and delay in ps and fF, ``^`` rise, ``v`` fall::

  OpenROAD, setup (max):
     2    4.68   82.62   81.07 1095.89 ^ _64806_/Y (AND5x1_ASAP7_75t_R)
                 82.79    2.14 1098.03 ^ _64807_/A2 (AO32x1_ASAP7_75t_R)
     1    0.66   22.34   51.76 1149.79 ^ _64807_/Y (AO32x1_ASAP7_75t_R)
                               1148.00   slack (MET)
  router's timer, as the 1.0 view was written:
                 83.19    2.14 1098.03 ^ _64807_/A2 (AO32x1_ASAP7_75t_R)
     1    0.66   22.36   60.69 1158.71 ^ _64807_/Y (AO32x1_ASAP7_75t_R)
                               1139.10   slack (MET)

  OpenROAD, hold (min):
                 54.29    1.85   61.57 v _64807_/A2 (AO32x1_ASAP7_75t_R)
     1    0.51   13.14   43.78  105.34 v _64807_/Y (AO32x1_ASAP7_75t_R)
                               -330.87   slack (VIOLATED)
  router's timer, as the 1.0 view was written:
                 54.26    1.85   61.57 v _64807_/A2 (AO32x1_ASAP7_75t_R)
     1    0.51   11.22   28.07   89.64 v _64807_/Y (AO32x1_ASAP7_75t_R)
                               -347.24   slack (VIOLATED)

The two slack differences, 8.90 and 16.37 ps, are the check's. Every
other stage of the path agreed within 0.06 ps. For the one cell that
differed:

.. list-table::
   :header-rows: 1

   * - item
     - OpenROAD
     - router's timer (1.0 view)
   * - library and corner
     - ``AO32x1_ASAP7_75t_R`` from the kit's RVT AO library at SS; the LVT
       and RVT libraries of SS alone loaded
     - the same files, one corner in the session
   * - derates
     - the functional constraints' 5% on cells and nets; the 10% names
       ``fakeregfile_64x64`` only
     - the same constraints
   * - slew at ``A2``
     - 82.79 ps rise, 54.29 ps fall, propagated over the SPEF's wire
     - 83.19 ps and 54.26 ps, the same way
   * - load at ``Y``
     - 0.66 fF (rise path), 0.51 fF (fall path), pin and SPEF wire
     - the same
   * - arc
     - ``A2`` to ``Y``; the cell has three ``when`` groups for it
       (``A1 A3 B1 !B2``, ``A1 A3 !B1 B2``, ``A1 A3 !B1 !B2``) and one
       without
     - the same groups, but ``A2`` and ``A3`` of ``_64807_`` are one net
       (``_41548_``), and the timer times them as switching together
   * - delay
     - 51.76 ps rise, 43.78 ps fall
     - 60.69 ps rise, 28.07 ps fall

Cause
-----

Library, corner, derates, slew and load were the same. The router's timer
times the inputs of one gate that carry one signal as switching together
unless told otherwise, and ``A2`` and ``A3`` of this ``AO32x1`` are one net
(synthesis tied them); OpenROAD times each input pin one at a time. With
the timer told to time such inputs one
at a time, the same report gave 51.82 ps rise and 43.77 ps fall, and
slacks of 1147.97 and -330.90 ps, within 0.03 ps of OpenROAD's.

Fix
---

Each view is written under a hook that sets the timer to time such inputs
one at a time before the view's own script (the tools' notes, *Timing
views*). The view scripts, their constraints and the check's tolerance are
unchanged, and no view is edited after it is written.

The tile's views
----------------

``make check-handoff-liberty`` now also compares the tile's views with the
routed tile at its ports, every arc at three corners with the same
tolerance, with the test inputs free as the views are written. On the 1.0
tile views it failed two arcs at the slow corner::

  FAIL  tile_liberty_slow_cfg_req_valid_hold_fall  view slack -150.82 ps against -144.46 ps routed, -6.36 ps, limit 5.00 ps (view arc 150.82 ps)
  FAIL  tile_liberty_slow_cfg_req_valid_hold_rise  view slack -129.51 ps against -124.48 ps routed, -5.03 ps, limit 5.00 ps (view arc 129.51 ps)
  FAIL  tile_liberty_slow  1328 arcs compared within 5 ps or 3%, 2 failed, 8 without a path in either run
  pass  tile_liberty_typical  1328 arcs compared within 5 ps or 3%, 0 failed, 8 without a path in either run
  pass  tile_liberty_fast  1328 arcs compared within 5 ps or 3%, 0 failed, 8 without a path in either run

(worst hold at typical -4.66 ps, at fast -2.86 ps, both at
``cfg_req_valid``). The cause is the same: the hold path from
``cfg_req_valid`` enters ``_49780_``, an ``AO32x1`` whose ``A2`` and
``A3`` are one net, at ``B2``; the router's timer gave that arc 35.42 ps
(fall) where OpenROAD gave 41.38 ps, and the slack -137.17 ps where
OpenROAD gave -130.42 ps. The views written with the fix passed at every
corner, worst difference 0.41 ps.

After the fix
-------------

Both levels' views against their routed timing, in the development build
of commit ``b9aca6e`` (``make check-handoff-liberty
check-handoff-liberty-fault``)::

  pass  tile_liberty_slow  1328 arcs compared within 5 ps or 3%, 0 failed, 8 without a path in either run
  pass  tile_liberty_typical  1328 arcs compared within 5 ps or 3%, 0 failed, 8 without a path in either run
  pass  tile_liberty_fast  1328 arcs compared within 5 ps or 3%, 0 failed, 8 without a path in either run
  note  cluster_liberty_slow_worst_setup  +0.15 ps at out1_credit fall (view arc -217.23 ps, limit 6.52 ps)
  note  cluster_liberty_slow_worst_hold  -0.22 ps at out1_credit fall (view arc 324.84 ps, limit 9.75 ps)
  note  cluster_liberty_slow_worst_max  -1.22 ps at ctl_bresp[1] rise (view arc 654.96 ps, limit 19.65 ps)
  note  cluster_liberty_slow_worst_min  -0.50 ps at out2_data[126] fall (view arc 523.71 ps, limit 15.71 ps)
  pass  cluster_liberty_slow  3944 arcs compared within 5 ps or 3%, 0 failed, 16 without a path in either run
  pass  cluster_liberty_typical  3944 arcs compared within 5 ps or 3%, 0 failed, 16 without a path in either run
  pass  cluster_liberty_fast  3944 arcs compared within 5 ps or 3%, 0 failed, 16 without a path in either run
  FAIL  tile_liberty_fault_dsp_valid_setup_rise  view slack 1042.72 ps against 1062.78 ps routed, -20.06 ps, limit 5.00 ps (view arc -42.72 ps)
  FAIL  cluster_liberty_fault_src0_valid_setup_rise  view slack 1132.47 ps against 1152.45 ps routed, -19.98 ps, limit 5.00 ps (view arc -132.47 ps)

The last two lines are the fault runs, each with one setup arc of a copy of
the slow view moved by 20 ps, and each caught at that arc. The
``ctl_wstrb`` arcs that failed in 1.0 now differ by under 0.1 ps.

Keeping the 1.0 layout
----------------------

The tile's slow and fast views are inputs of the cluster's synthesis and
layout stages, which are redone when an input's content changes. The tile
therefore keeps two sets of views: its layout views, written exactly as in
1.0, which the cluster's synthesis and layout read, and its sign-off views,
written with the fix, which the cluster's sign-off, its skew check, the
cluster's views and the hand-off read. In the development build the layout
views were rewritten by the changed script (it now takes the file name)
and came out byte-identical to 1.0's, and the cluster's stages were all up
to date:

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (1.0 and 1.0.1)
   * - tile layout view, slow
     - ``c4502b138093b84b6670c166189b62fd11722e7b82f5cb544c966f315003daae``
   * - tile layout view, typical
     - ``a4adf962d2b94bda365af6913e45a438692a7ad45b8a036b774eb497c17964a7``
   * - tile layout view, fast
     - ``0e26377b872935639528205116be9af065de0244127599712b163e83e9b82995``
   * - tile final DEF
     - ``9d1b617d71da3bfe449756791058deb85c4bf4ea2fe2c870e939d9d03080a0d0``
   * - tile final netlist
     - ``ced13a22983f1dfc7915795793b7ec59402581375f9b53f2fe39e501bb5dbef8``
   * - cluster final DEF
     - ``cacb2b231bd55610a3584ffa5fdb0b505ffea3418b09819ea445ce27ab6fb41d``
   * - cluster final netlist
     - ``7f972cd4a0c75db0207e8cdb689461ed4bf908d4869f4ec1133526b38ce41e1e``

The sign-off views (sha256 slow ``47c1db87...``, typical ``74d8d27f...``,
fast ``2ba88dc4...``) differ from the layout views in some of their arc
tables, as the check's figures above show.

The cluster's timing on the sign-off views
------------------------------------------

A timing-only sign-off of the cluster on the sign-off views, before the
release run, gave the same worst slacks as 1.0 to the femtosecond in
function at every corner (setup +10.464 ps at SS, +109.111 at TT, +156.285
at FF; hold +28.331 ps at SS, +18.084 at TT, +10.452 at FF): no worst path
of the cluster runs through an arc that the fix moved. ``runs/signoff.csv``
was therefore left as it was.

Flat timing
-----------

``make check-flat-timing`` times the cluster flat in the router's timer,
with its default for a gate's inputs that carry one signal. A scratch run
of the same four sessions under the views' hook (inputs one at a time, as
OpenROAD times them), on the 1.0 layouts, gave the same worst slacks: setup
+4.8 ps at SS (``g_port[2].u_ingress.input_beat[56]``), hold +8.8 ps at FF
(inside ``u_tile_2``), and +27.6 ps hold at SS. The check was left as it is.
