Implementation of release 2.0
=============================

Release 2.0 puts a clock gate on every register group that passes the
energy rule of the specification (*Clock gates*) and implements both levels
again from synthesis with release 1.0's outlines, pins, floorplan scripts,
power grids and flow settings. This record follows the runs from the first
build to the release candidate: what each showed, the fix that followed,
and the figures before and after. The measurement that the gates rest on
is the run record *Power of release 1.1*.

Synthesis
---------

The gates take out the feedback multiplexers of the gated registers, so
the tile's synthesized cells fell by more than the plan's estimate (30,600):

========================  ============  ============  ============
figure                    1.0           1.1 (patch)   2.0
========================  ============  ============  ============
tile, synthesized cells   35,219        34,672        25,358
tile, registers           9,528         9,533         9,533
tile, synthesized area    9,085.6 um2   9,075.4 um2   8,308.3 um2
spine, synthesized cells  40,486        40,802        40,380
tile, clock gates         5             5             290
spine, clock gates        344           344           364
========================  ============  ============  ============

The tile's outline is release 1.0's, so the cells fill 50.0% of its core
at the floorplan, where 1.0's met the aim of 54%. The floorplan check reports that
as open (``tile_layout_utilization`` in the list of open items): the plan
keeps 1.0's outline and the die-area goals, and the specification's 54%
starting utilization would call for a tile about 8% smaller.

First layouts
-------------

The first build of the gated RTL (commit ``c307172``) went through every
stage of both levels with no change to the flow. The flow's own reports of
the final stage, with extracted wires:

============  ===========  ==========  ===========  ===========
level         setup, SS    hold        DRC          design area
============  ===========  ==========  ===========  ===========
tile, 1.1     +19.3 ps     +8.8 ps     --           10,344 um2
tile, 2.0     +15.8 ps     +9.9 ps     0            9,666 um2
cluster, 1.1  +4.7 ps      +10.4 ps    --           160,517 um2
cluster, 2.0  +6.0 ps      +10.1 ps    0            160,756 um2
============  ===========  ==========  ===========  ===========

A sign-off run of the tile's power, slack and clocks on that build gave
71.99 mW under the virus against 79.07 mW for release 1.1, +26.1 ps of
setup at SS and +9.7 ps of hold at FF. The goal of 73.5 mW was thus in
reach from the first layout, and the rest of the work went to the clock
trees and the checks.

Clock gates beside their groups
-------------------------------

In the first build the placer left the tile's gates a median 11.4 um, and
the storage's at most 53 um, from the centre of the registers that each
drives, since a gate's enable logic pulls on it as much as its 14
registers do. The tree stage now first moves
each gate of the storage (``u_queue``, ``u_results``, ``u_regs`` in the
tile, ``u_axil`` and ``u_bridge`` in the spine) to the centre of its
registers and legalizes it (commit ``fceb18c``). The report of each level's
gates at the tree and final stages (``5_dplace.gates.txt``,
``6_cts.gates.txt``, ``final.gates.txt``) gives their distance from what
they drive and the setup and hold of their enables at the slow corner, in
the release run's ``make report-clock-trees``::

  build/tile/5_dplace.gates.txt:clock gates 290  median 9.8 um  largest 82.1 um from the centre of what they drive
  build/tile/6_cts.gates.txt:clock gates 290  median 0.4 um  largest 82.1 um from the centre of what they drive
  build/tile/final.gates.txt:clock gates 290  median 1.8 um  largest 4.7 um from the centre of what they drive

The largest distance before the tree is that of the array's column gates
of release 1.0, which drive about 800 registers each and were not moved. After
the tree a gate drives its first buffers, so the final figure measures how
close the tree keeps them. The enables' worst setup slack at the slow
corner was 33 ps, at the array's gates, whose test enable is timed too.

A crossing that synthesis made
------------------------------

The first release run, of ``fceb18c`` from a clean clone with the release
bars, was stopped after the cluster's crossing check had failed; every
check of the tile that had finished by then had passed::

  fail unlisted/func: 1608 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_startup.source_credit_start (clk).

Synthesis had built the core reset's test bypass, ``test_mode ? rst_in_n :
hold_n[1]``, as one three-term cell whose third term, a consensus term,
reads ``rst_n`` whatever ``test_mode`` is. With ``test_mode`` held low in
function the term is redundant, but a structural search sees ``rst_n``
reach every register of the core domain around the synchronizer. Release
1.1's netlist had an ``AO21`` there, which ``test_mode`` blocks. The new
gates' enables read the inverted reset, the one change on that net, and
synthesis then chose the three-term form. The fix (commit ``b5d0050``)
cuts the bypass by ``test_mode`` in a gate of its own, kept as one net: ``bypass_n = rst_in_n || !test_mode``, which
synthesizes to one ``OR2`` that ``test_mode`` holds at one. The cluster's
crossing check then passed, 4 of 4.

The measurement of release 1.1 had also found three groups that pass the
energy rule but had no gate yet: the tile's response code and data, the
heads of each queue in ``tile_seq`` and the SLICES and GROUPS copies in
``dispatch``. They were gated in the same round (commit ``5307f0f``), with
lockstep tests of their modules.

Clock slew at the reorder row
-----------------------------

The second release run, of ``0718b3a``, passed every check of the tile but
the record (the figures had moved from release 1.0's, as expected, and had
not been recorded; that is the next fix). The cluster's clocks check
failed::

  fail slew/func/TT: 92.99 ps (at most 60), g_port[1].u_reorder.out_last$_DFFE_PP_/CLK; 24 of 16893 pins over

The 24 registers were the reorder buffers' output registers, which are port
registers. The tree stage hangs each reorder SRAM's own strong clock buffer
on the net one level above the nearest leaf buffer, and the port step then
moves a late port register one level up the tree. It moved these 24 onto
the net that also fed several of the SRAM buffers along the row of SRAMs,
a long and heavily loaded net. The fix moves registers left on such a net to
buffers of their own, fed from the level above by the same cell as the
net's driver, and balances the port registers once more without letting
them move back. A first form (commit ``14721d5``) gave all 24 registers one
buffer; a sign-off run of the cluster's clocks check on it still found one
register over, at 66.14 ps, the farthest from that buffer. The second form
(commit ``8105c06``) gives each unit's registers a buffer beside them::

  cts: 10 registers of g_port\[0\] on clknet_10_74_0_clk behind clock_clknet_10_74_0_clk_g_port0
  cts: 5 registers of g_port\[1\] on clknet_10_74_0_clk behind clock_clknet_10_74_0_clk_g_port1
  cts: 9 registers of g_port\[2\] on clknet_10_74_0_clk behind clock_clknet_10_74_0_clk_g_port2
  cts: port registers of clk within 19.3 ps of the mean

A scratch timing script in OpenROAD (not kept), at TT with the flow's
extracted wires, put the worst clock slew at a register of the final layout
at 51.2 ps, at ``g_port[0].u_reorder.out_valid``, where it gave 66.6 ps on
the layout of ``14721d5`` (sign-off: 66.14 ps). The skew across the
cluster, by ``make check-cluster-skew``:

============  ==================  ==================
layout        skew of ``clk``     range of arrivals
============  ==================  ==================
1.1           63.5 ps             434.7 to 498.2 ps
``0718b3a``   95.4 ps             451.1 to 546.5 ps
``14721d5``   78.4 ps             451.9 to 530.2 ps
``8105c06``   84.5 ps             450.6 to 535.1 ps
============  ==================  ==================

The skew limit is 100 ps. The tiles' own insertion delay grew, 230 to 256
ps at their registers against 219 to 242 ps in 1.1, and with it the latest
arrivals across the cluster.

The same run showed the 1.0 march test on the netlists failing its fault
run: with a fault in one SRAM of tile 5, every SRAM of that tile was
reported, because the check compared the whole ``STATUS`` word and release
1.1 had added the per-SRAM failure bits beside the bits that it judges.
The check now compares the bits it was written for, and the march
diagnosis test judges the failure bits (commit ``eb34074``).

The control port under ``rst_ctl_n``
------------------------------------

The release run of ``d1f36fa`` passed every own check but one, ``make
check-md-control-cut``: a read of ``RBIST`` whose address was taken just
before ``rst_ctl_n`` fell was answered with ``ctl_rvalid`` high 6 ``clk``
cycles later, while the reset was still low. The control domain takes its
reset through the synchronizer's two plain stages, two ``clk_ctl`` edges
after ``rst_ctl_n`` falls, and the slave answered in those edges; releases
1.0 and 1.1 do the same, and the interface specification has the valid
signals low for the whole reset. Commit ``df72b63`` masks the port's three
ready and two valid signals with the synchronizer's first stages, which
clear without a clock, and lets ``ctl_axil`` judge its handshakes on the
masked signals, so that nothing is accepted or answered in those edges.
The check then passed, a new fault run with the mask taken off
``ctl_rvalid`` failed as it should, and the locked bench, the control
reset's tests and the lockstep test of ``ctl_axil`` passed on the RTL.

The spine's netlist changed with it, so the cluster was implemented again
from synthesis on the same tile. Each run below is a build of the cluster
in the working tree, judged by the checks named:

- The ECO stage stopped with RSZ-3006: a driver still over its capacitance
  limit after resizing was passed as a load to the buffer that it should
  drive. It now moves all its loads behind the buffer (commit
  ``02c16df``); the routed layout's 25 slew and 5 capacitance misses then
  ended at 0.
- Sign-off's exceptions check failed a bound of 1,500 ps from
  ``rst_ctl_n`` to the five masked outputs, which had been added to the
  constraints with the mask: ``1 of 8 exceptions match no path in any
  mode``. Static timing does not follow a clear pin to its flip-flop's
  output, so the path it named does not exist for the timer; the bound was
  taken out (commit ``cb537ca``).
- Sign-off's clocks check failed on that layout: ``slew/func/TT: 66.581 ps
  (at most 60), g_port[1].u_reorder.out_tag[0]$_DFFE_PP_/CLK; 26 of 16893
  pins over``. The port step had moved 26 reorder output registers one
  level up the tree, onto ``clknet_10_10__f_clk``, a net spread over 110 by
  42 um. Registers moved onto any net now get buffers of their own beside
  them, as those on an SRAM feed already did.
- The next layout's skew across the cluster was 132.3 ps (limit 100 ps):
  the reorder BIST's registers and the reorder port 1 registers came about
  100 ps after the mean. They all hung below ``clknet_8_3_0_clk``, one of
  the nets that feed the SRAM buffers, which a ``BUFx4`` drove, sized by
  the tree builder for its own load, with all eight SRAM buffers added
  along 113 um of the SRAM row; the next level saw 143 ps of slew. The
  tree stage now makes each feed's driver a ``BUFx16f``, and the
  estimated skew after the tree fell from 109.1 to 59.0 ps; ``make
  check-cluster-skew`` gave 74.7 ps on that layout.
- Sign-off's electrical check then found one pin over the slew limit,
  ``g_port[0].u_reorder.u_data_gate.u_icg/SE`` at 357 ps at SS (at most
  320): the ECO stage had put one buffer before five clock gates' test
  enables, four beside the driver and one 190 um away. It now gives each
  group of loads within 40 um of each other a buffer of its own; the pin
  then read 160 ps with the flow's extraction, and sign-off's electrical
  check passed, 13 of 13.
- Sign-off's clocks check on that layout found one register over:
  ``slew/func/TT: 68.886 ps (at most 60),
  g_port[1].u_reorder.out_valid$_DFF_P_/CLK``, behind the one buffer that
  the port's 11 moved registers had been given at their centre. Each
  unit's moved registers are now grouped within 20 um, a buffer for each
  group. A scratch timing script (OpenROAD, TT, the flow's extracted
  wires; not kept) gave 65.1 ps at that pin before the change, where
  sign-off gave 68.9, and 36.6 ps for the worst register clock pin after
  it; ``make check-cluster-skew`` then gave 75.9 ps.

The last three fixes are commit ``1a95c0c``. The final layout is that of
the release run (run record *Release 2.0*).

Power
-----

The power of both levels was measured with the scripts of the 1.1
measurement (``make power``) on the final layouts: the build of the
working tree at ``2ffff5e``, whose DEFs have the checksums of the release
run's. The gate energies (``make gate-energy``) come from the build of
``0718b3a``, whose tile is the final one. 1.1 figures are those of the run
record *Power of release 1.1*.

Virus, by class
~~~~~~~~~~~~~~~

Tile 0 is the tile that sign-off measures, the spine is the cluster without
its tiles, and the cluster is the spine with its eight tiles, each at its
own activity. Totals count each SRAM at its Liberty power and its charged
power. mW:

===========================  =======  =======  =======  =======  ========  ========
class                        tile 0   tile 0   spine    spine    cluster   cluster
run                          1.1      2.0      1.1      2.0      1.1       2.0
===========================  =======  =======  =======  =======  ========  ========
clock buffers and inverters  4.746    3.383    5.472    5.272    43.440    32.336
clock gates (ICG)            0.012    0.117    0.159    0.183    0.255     1.119
flops' clock pins            11.227   5.029    7.106    6.751    96.909    46.972
**clock network**            15.985   8.529    12.737   12.206   140.604   80.424
registers, other             5.653    6.409    5.567    5.089    51.070    56.964
combinational                4.986    4.755    16.548   17.694   58.552    57.911
standard cells               26.624   19.693   34.852   34.989   250.226   195.302
SRAMs, Liberty               27.712   27.712   44.071   44.071   265.767   265.767
SRAMs, charged               24.000   24.000   24.000   24.000   216.000   216.000
**total**                    78.336   71.405   102.923  103.060  731.993   677.069
===========================  =======  =======  =======  =======  ========  ========

=============================  ==========  ==========  ==========  ==========
count                          tile, 1.1   tile, 2.0   spine, 1.1  spine, 2.0
=============================  ==========  ==========  ==========  ==========
flops                          9,533       9,533       16,893      16,893
clock gates                    5           290         344         364
clock buffers and inverters    253         556         1,277       1,221
other cells                    30,193      21,414
=============================  ==========  ==========  ==========  ==========

In the 2.0 measurement the eight tiles range from 71.41 to 72.05 mW, and the
spine with eight copies of tile 0 is 674.30 mW (729.61 mW in the 1.1
measurement).

The tile's clock network falls by 7.46 mW. Its flops' clock pins fall by
6.20 mW, and the tree's buffers by 1.36 mW although the tile now has 556 of
them, since the buffers below a closed gate are still. The gates
themselves add 0.11 mW. Against this the gated flops' other power rises by
0.76 mW. Their data inputs still toggle while their clock is stopped, and
the token metadata's 3,584 flops alone draw 0.56 mW this way.

The spine's flops' clock pins draw 0.36 mW less, but its combinational
power rises by 1.15 mW. On the build of ``0718b3a``, whose combinational
power was 17.94 mW, the layout had 7,936 repair buffers where 1.1 had 7,054
(10.78 against 8.41 mW) and 12,227 hold buffers where it had 7,146, while
its synthesized gates drew 0.76 mW less; the rise comes from the new
implementation of the cluster, not from the gates.

The tile by unit
~~~~~~~~~~~~~~~~

Virus, tile 0, mW. The clock column holds each unit's clock gates and its
flops' clock pins, and "top" holds the tile's clock tree:

================  ===========  ===========  ===========  ===========
unit              clock, 1.1   clock, 2.0   cells, 1.1   cells, 2.0
================  ===========  ===========  ===========  ===========
``u_queue``       4.516        0.281        5.333        1.632
``u_array``       4.130        4.133        12.901       12.934
``u_results``     1.788        0.246        2.162        0.581
``u_accumulate``  0.314        0.316        0.520        0.522
``u_regs``        0.309        0.038        0.329        0.052
``u_seq``         0.152        0.102        0.239        0.199
``u_bist``        0.029        0.030        0.031        0.031
``u_weights``                               0.017        0.018
top               4.747        3.384        4.755        3.391
shared                                      0.337        0.333
================  ===========  ===========  ===========  ===========

The gated units lose 5.6 mW of cells between them. The array, the
accumulator and the SRAMs (51.7 mW in all) do not change.

The balanced stream
~~~~~~~~~~~~~~~~~~~

The balanced stream (``+test=balanced +seed=3``) keeps every tile and
port as busy as the virus does with other data. It is the project's own
figure for power in use. mW:

================  =======  =======  =======  =======  ========  ========
class             tile 0   tile 0   spine    spine    cluster   cluster
run               1.1      2.0      1.1      2.0      1.1       2.0
================  =======  =======  =======  =======  ========  ========
clock network     15.771   8.442    12.628   12.097   138.863   79.696
registers, other  4.137    4.982    6.489    5.985    39.192    45.709
combinational     5.464    5.268    15.104   16.452   59.100    58.638
standard cells    25.372   18.692   34.220   34.535   237.155   184.044
**total**         77.084   70.404   102.291  102.606  718.922   665.811
================  =======  =======  =======  =======  ========  ========

Under the balanced stream the tile saves 6.68 mW and the cluster 53.1 mW
(7.4%), and the spine rises by 0.32 mW. In the 2.0 measurement the eight
tiles range from 70.23 to 70.53 mW.

Measured and expected saving
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 measurement expected 5.81 to 8.37 mW a tile and 0.26 to 0.35 mW in
the spine, the lower figure without the tree's share. The flops of the
gated groups, taken by name in both measurements, give the saving of the
groups alone.

================================  ============  ============  ============
virus, mW                         tile 0        spine         cluster
================================  ============  ============  ============
expected (1.1 measurement)        5.81 to 8.37  0.26 to 0.35  46.7 to 67.3
gated groups' flops, 1.1          6.389         0.289
gated groups' flops, 2.0 (a)      0.883         0.004
total, 1.1 measurement            78.336        102.923       731.993
total, 2.0 measurement            71.405        103.060       677.069
measured saving                   6.931         -0.137        54.924
================================  ============  ============  ============

(a) on the build of ``0718b3a``.

The tile saves 6.93 mW (8.8%), inside the expected range, and the cluster
54.9 mW (7.5%). In the spine the gated groups saved 0.29 mW, as expected,
and the new layout's buffers cost more.

The goals of 2.0 are 73.5 mW for the tile and 692.4 mW for the cluster, on
sign-off's figures. The 2.0 measurement gives 71.41 mW and 677.07 mW, 2.1
and 15.3 mW inside them. In the 1.1 measurement our figures were 0.93%
(tile) and 1.07% (spine) below sign-off's on the same databases.

Sign-off's own figures on the final layouts, which the goals are judged
on, are 72.17 mW for the tile and 681.7 mW for the cluster, each
tile copy counted by the tile's run (release run of ``2ffff5e``), against
79.07 and 736.6 mW for release 1.1: 8.7% and 7.4% lower. Our
figures are 1.1% below sign-off's for the tile, as they were 0.9% below on
release 1.1.

Before and after
----------------

Release 1.1's figures are those of its release run and of the measurement
of 1.1; 2.0's are those of the release run of ``2ffff5e`` unless marked.
Power, drop and paths through SRAMs are estimates.

=====================================  ====================  ====================
figure                                 1.1                   2.0
=====================================  ====================  ====================
tile power under the virus (sign-off)  79.07 mW              72.17 mW
cluster power under the virus          736.6 mW              681.7 mW
tile clock network (our measurement)   15.99 mW              8.53 mW
spine clock network                    12.74 mW              12.21 mW (a)
tile, balanced stream                  77.08 mW              70.40 mW
cluster, balanced stream               718.9 mW              665.8 mW (a)
tile logic cells, synthesized          34,668                25,354
spine logic cells, synthesized         40,795 (b)            40,510
tile cell area (sign-off)              6,338.8 um2           5,754.1 um2
spine cell area (sign-off)             10,656.4 um2          10,991.7 um2
clock gates, tile and spine            5, 344                290, 364
clock buffers and inverters            253, 1,277            556, 1,221
tile insertion delay at registers      219.4 to 241.8 ps     230.2 to 255.6 ps
cluster skew of ``clk``                63.5 ps               75.9 ps
tile setup at SS, hold at FF           +26.7 ps, +8.8 ps     +30.9 ps, +7.4 ps
cluster setup at SS, hold at FF        +11.2 ps, +6.4 ps     +31.2 ps, +7.3 ps
flat timing, setup and hold            +5.8 ps, +8.8 ps      +20.8 ps, +7.4 ps
tile drop, ``VDD`` and ``VSS``         0.237%                0.237%, 0.236%
cluster drop, ``VDD`` and ``VSS``      1.488% (worst)        1.45%, 1.47%
=====================================  ====================  ====================

(a) our measurement on the final layouts (above). (b) the synthesis of
the patched RTL, which the ECO copied cones from.

.. image:: ../doc/images/tile_ir_2.0_VDD.png
   :alt: static drop on VDD of the routed tile of release 2.0
   :width: 600

.. image:: ../doc/images/cluster_ir_2.0_VDD.png
   :alt: static drop on VDD of the routed cluster of release 2.0
   :width: 800

The drop maps are drawn by ``scripts/ir_map.py`` from the voltage files of
the release run's drop analysis (tile: the whole tile sign-off run on the
same layout), with the ``VSS`` maps beside them in ``doc/images``. The
before maps are those of release 1.0 in the specification's *Cluster
power grid*.
