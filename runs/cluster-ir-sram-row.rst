Cluster drop at the reorder SRAM row
====================================

The first whole sign-off of the routed cluster (on the layout of commit
``d622339``) failed the drop check on VSS:

::

  FAIL  ir           1 of 2 items passed, 2398 s
          fail drop/VSS: 2.1291 % (at most 2), 14.9 mV at clock_g_port2_u_reorder_u_high_u_macro (655.992, 151.2)

VDD read 1.85% at ``g_port[1].u_reorder.u_high.u_macro``. The total virus
power was 605 mW. The maps (``doc/images/cluster_ir_routed_before_*.png``,
drawn by ``scripts/ir_map.py`` from the check's voltage files) show the
spine at 0.3% to 0.7% and one hot area, the row of eight reorder SRAMs at
the east end of the spine.

Cause
-----

Sign-off charges each reorder SRAM its Liberty power plus the
specification's 3 mW, which came to 8.5 mW an SRAM, 68 mW for the row. The
early analysis on the floorplan grid had assumed 24 mW for the row and read
0.74% there, so it did not foresee this. Two things added up:

* The whole east end sat at 5 to 7 mV, set by the M7 to M9 path from the
  bumps to the row.
* On top of that, single rows in the 7.8 um channels between SRAMs read
  12 to 13.5 mV, against 7 mV one row away. The rows there are 5.6 um long,
  and at the spine's M5 pitch of 5.4 um the nearest VSS strap of such a row
  could stand 4 um from a rail end, where the SRAMs' clock buffers stand.

Fix
---

Three changes to the cluster's power grid:

* M8 and M9, which carry power only, get straps of 2.0 um (the layer's
  widest) in place of 1.6 um, at the same pitch.
* The SRAM grid's M7 pitch goes from 4.0 to 2.0 um.
* Over the SRAM row and 8 um to either side, M5 has a strap of each net
  every 2.16 um.

The variants were compared in a scratch analysis that repeats sign-off's
drop analysis with the power of each instance from that sign-off run, on
the routed layout with only its power grid replaced by the variant's. The
scratch analysis gave exactly sign-off's figures on the unchanged layout
(2.13% and 1.85%). These figures are estimates for choosing the fix, not
sign-off figures.

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
   * - as signed off
     - 1.85%
     - 2.13%
   * - SRAM M7 at 2.0 um pitch
     - 1.75%
     - 2.11%
   * - M8 and M9 at 2.0 um
     - 1.53%
     - 1.95%
   * - both
     - 1.47%
     - 1.93%
   * - dense M5 over the row alone
     - 1.83%
     - 1.76%
   * - all three (taken)
     - 1.41%
     - 1.44%

The layout was then built again from the power grid on.

Result
------

The whole sign-off of the cluster built again on commit ``1852956`` read:

::

  PASS  ir           2 of 2 items passed, 1826 s

.. list-table::
   :header-rows: 1

   * - net
     - before (``d622339``)
     - after (``1852956``)
     - limit
   * - VDD
     - 1.85% (12.96 mV)
     - 1.41% (9.87 mV)
     - 2.0%
   * - VSS
     - 2.13% (14.90 mV)
     - 1.44% (10.08 mV)
     - 2.0%

The worst points are now at the SRAMs themselves
(``g_port[1].u_reorder.u_high.u_macro`` and ``u_low.u_macro``), no longer
in the channels. The maps after the change are
``doc/images/cluster_ir_routed_after_*.png``. In the flow's own final report
setup went from +37.3 to +20.2 ps and hold from +6.5 to +10.8 ps, and
global routing again overflowed nowhere. The cause of the setup change was
not looked into, since the setup slack that sign-off reads stays positive. The drop of each tile below its own pins comes on top
of these figures and is covered by the tile's sign-off (0.236%).
