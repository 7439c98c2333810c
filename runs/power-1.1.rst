Power of release 1.1
====================

The clock gates of release 2.0 rest on this measurement of release 1.1
(the specification, *Clock gates*). It gives the power of both levels under
the virus by class, the tile by unit, the SRAMs and the balanced stream, the
write rate of every register group that a clock gate could stop, and the
energy rule applied to each group.

How it was run
--------------

The runs were made on 2026-12-21 in the release 1.1 checkout at
``b6b59de`` (the release commit ``b4692f4`` with records added), on its
1.1 databases and patched sources, with the scripts of the 2.0 main line::

  make gate-rates-1.1            # group rates over the virus and balanced windows
  make check-gate-rates          # the same test on the 2.0 RTL
  make check-gate-rates-fault    # must fail, the run opens no stream window
  make power-1.1 THREADS=1       # activity, power by class, summaries, energy rule

``power-1.1`` is ``make power gate-energy`` pointed at the 1.1 checkout.
The tile's eight scopes took 1,353 s and the spine about 390 s.

The power runs read the kit's TT Liberty of the LVT and RVT cells (0.70 V,
25 C) and the SRAMs' Liberty, the functional constraints with every clock
propagated, the extracted parasitics, and the activity of the bench's virus
run (``+test=virus +seed=4``) on the final netlists over its window of 800
cycles, 5559.0 to 6359.0 ns, taken as the hand-off takes it. All 165,979
pins of each tile and 235,836 of the spine took their activity from it.

Sign-off's power check was run on both 1.1 levels from the same checkout
(``--only power``). It printed:

==================================  ========  =====  ==========  =============  =====  =====
run                                 power_mw  clock  sequential  combinational  macro  time
==================================  ========  =====  ==========  =============  =====  =====
tile (``dut.u_tile_0``)             79.07     4.64   16.92       4.98           52.53  896 s
cluster                             104.03    5.51   12.98       16.89          68.66  507 s
==================================  ========  =====  ==========  =============  =====  =====

The cluster's 104.03 mW is the figure that the specification takes as the
spine's own power. The release figure of 736.6 mW is that and eight tiles
at 79.07 mW.

Power by class under the virus
------------------------------

``scripts/power_by_class.tcl`` takes a flop's clock-pin power as its
internal power in a second evaluation with its other pins held still, and
the rest of its power as "registers, other". The tile is tile 0, the one
that sign-off measures. Totals count each SRAM at its Liberty power and its
charged power. All figures are in mW.

============================  ========================  =====================  =======================
class                         tile 0                    spine                  cluster, 8 tiles at own
============================  ========================  =====================  =======================
clock buffers and inverters   4.746 (253 cells)         5.472 (1,277 cells)    43.440
clock gates (ICG)             0.012 (5)                 0.159 (344)            0.255
flops' clock pins             11.227 (9,533 flops)      7.106 (16,893 flops)   96.909
**clock network**             **15.985**                **12.737**             **140.604**
registers, other              5.653                     5.567                  51.070
combinational                 4.986                     16.548                 58.552
standard cells                26.624                    34.852                 250.226
SRAMs, Liberty                27.712                    44.071                 265.767
SRAMs, charged                24.000                    24.000                 216.000
**total**                     **78.336**                **102.923**            **731.993**
sign-off                      79.07                     104.03                 736.6 (the two added)
============================  ========================  =====================  =======================

Our tile is 0.74 mW (0.93%) below sign-off's figure, 0.82 mW of it in the
SRAMs, whose read-data nets get no switching power from the kit's SRAM
Liberty in our runs, and the spine is 1.11 mW (1.07%) below. The flops'
clock pins are 1.18 uW a flop at 1 GHz, and the clock network is 60% of the
tile's cells. The eight tiles range from 78.31 to 78.90 mW, since the spine
feeds them different data, and the spine with eight copies of tile 0 is
729.61 mW.

The tile by unit
----------------

Gates are counted by instance-name prefix. A gate that synthesis named
without a unit goes to the unit whose registers, clock gates or SRAM inputs
its fanin cone feeds, to "shared" when several units' cones hold it, and to
"top" when none does. "Top" holds the tile's clock tree, which is not split
by unit. Virus, tile 0, mW:

================  ======  ================  =============  ======  ==============  ==============
unit              clock   registers, other  combinational  cells   SRAMs, Liberty  SRAMs, charged
================  ======  ================  =============  ======  ==============  ==============
``u_queue``       4.516   0.096             0.720          5.333   11.031          6.000
``u_array``       4.130   5.386             3.385          12.901
``u_results``     1.788   0.033             0.341          2.162
``u_accumulate``  0.314   0.111             0.095          0.520   11.044          6.000
``u_regs``        0.309   0.000             0.020          0.329
``u_seq``         0.152   0.027             0.061          0.239
``u_bist``        0.029   0.000             0.002          0.031
``u_weights``                               0.017          0.017   5.638           12.000
top               4.747                     0.008          4.755
shared                                      0.337          0.337
================  ======  ================  =============  ======  ==============  ==============

The clock column holds the unit's clock gates and its flops' clock pins.
The queue's 4.5 mW of clock is almost all the 3,584 flops of the token
metadata, and the results' 1.8 mW is mostly the 1,305 flops of its entries.

The SRAMs' Liberty power is 2.819 mW for each weight SRAM
(``fakeram_256x128``), 5.515 and 5.522 mW for each queue and accumulator
SRAM (``fakeregfile_128x64``) and 5.509 mW for each reorder SRAM
(``fakeregfile_64x64``). The kit's models are typical-only, and their
Liberty power is a fixed energy a clock edge under every workload. The
charged figures are the specification's 6 mW for a 256x128 SRAM and 3 mW
for each smaller one.

The balanced stream
-------------------

The bench's balanced run (``+test=balanced +seed=3``) opens the same
800-cycle window as the virus but prints no times for it.
``flow/power/window_edges.sv``, bound into the same build, prints it as
5549.0 to 6349.0 ns. On the virus run it printed the bench's own times. mW:

===================  =============  ================  ============  ===============
class                tile 0, virus  tile 0, balanced  spine, virus  spine, balanced
===================  =============  ================  ============  ===============
clock network        15.985         15.771            12.737        12.628
registers, other     5.653          4.137             5.567         6.489
combinational        4.986          5.464             16.548        15.104
standard cells       26.624         25.372            34.852        34.220
total                78.336         77.084            102.923       102.291
===================  =============  ================  ============  ===============

With each tile at its own balanced activity the cluster is 718.92 mW, 13.1
mW below the virus. The balanced stream keeps every tile and port as busy
as the virus does, so its clock network is within 1.4% of the virus's, and
only the data toggle less in the array and more in the spine's lanes.

Group write rates
-----------------

``tests/gate_rates_tb.sv`` counts each write condition in RTL over the
virus window (800 cycles, 400 of ``clk_ctl``) in tile 0 and in the spine.
Every condition is written from signals that both the 1.1 and the 2.0 RTL
have, and the test gave the same figures on both trees and over the
balanced window. Its fault run, the register test, which opens no window,
fails as it must. The groups are those of 32 flops or more under one write
condition, or a bank of such entries, and the rate that decides is that of
a gate's own enable.

=============================================  ===========================================  =====  =====================
group (flops in RTL)                           write condition                              share  gate's enable, mean
=============================================  ===========================================  =====  =====================
``u_queue`` token metadata (3,584)             ``in_valid && in_first``, one entry a token  0.250  0.0010 (highest 0.0050)
``u_results`` entry descriptions (9 x 17)      ``described``, one entry                     0.500  0.0556
``u_results`` entry sums (9 x 128)             ``result_valid``, one entry                  0.500  0.0556
``u_results.res_data`` (128)                   ``send``                                     0.500
``u_regs`` request (49)                        ``cfg_req_valid``                            0
``u_regs`` checked access (49)                 ``request``                                  0
``u_regs.staging`` (3 x 32)                    a weight word written                        0      0
``u_regs`` response code and data (34)         ``read_pending || checked``                  0
``u_accumulate.total`` (128)                   ``valid[LAST]``                              1.000
PE weights (32 x 8)                            ``load_in``                                  1.000  1.000
``u_seq`` loop registers (68)                  ``start || go && !finish``                   1.000
``u_seq`` heads (4 x 12)                       ``finish``, one queue                        0.250  0.0625 (highest 0.250)
``u_bridge`` access payload (52)               ``state == IDLE && request``                 0
``u_bridge`` response and read data (34)       the answer of an access                      0
``u_axil`` write data and strobe (33)          write data taken                             0
``u_axil.rdata`` (32)                          read response loaded                         0
``u_dispatch`` SLICES and GROUPS (2 x 8 x 7)   ``copy_write`` of that field and tile        0      0
=============================================  ===========================================  =====  =====================

The control groups read zero because the window has no register traffic.
Registers loaded in every cycle have no write condition to gate on and
were not counted, among them the PEs' pipeline registers and about 2,300
flops of the spine (ingress beats, dispatch lanes, ``combine``'s middle
entries). The FIFOs, the reorder slots and the array's clocks were gated in
1.1 already.

The energy rule
---------------

``scripts/gate_energy.py`` gives, for each group, saving = flops x
(clock-pin power + tree share) x (1 - enable rate) - gates x gate power.
The clock-pin power is the mean of the group's flops in the power run
above (1.13 to 1.29 uW, 0.61 uW on ``clk_ctl``). The tree share is the
clock buffers' power over the clock sinks (0.497 uW a sink in the tile,
0.317 in the spine), an upper figure. A gate counts at 1.4 uW, an
``ICGx2`` clocked every cycle, and the array's five gates measured 1.21 uW
each. A group is gated when its saving without the tree share is positive.

===============================  =====  =====  ======  ===============  ========  ===============  ========
group                            flops  gates  rate    saving (+ tree)  gates     net (+ tree)     decision
===============================  =====  =====  ======  ===============  ========  ===============  ========
``u_queue`` token metadata       3,584  256    0.0010  4.324 (+1.780)   0.358     3.965 (5.746)    gate
``u_results`` descriptions       153    9      0.0556  0.163 (+0.072)   0.013     0.150 (0.222)    gate
``u_results`` entry sums         1,152  9      0.0556  1.315 (+0.541)   0.013     1.303 (1.844)    gate
``u_results.res_data``           128    1      0.5000  0.077 (+0.032)   0.001     0.076 (0.108)    gate
``u_regs`` request               47     1      0       0.057 (+0.023)   0.001     0.056 (0.079)    gate
``u_regs`` checked access        49     1      0       0.059 (+0.024)   0.001     0.058 (0.082)    gate
``u_regs.staging``               96     3      0       0.116 (+0.048)   0.004     0.112 (0.160)    gate
``u_regs`` response              34     1      0       0.041 (+0.017)   0.001     0.040 (0.057)    gate
``u_accumulate.total``           128    1      1.0000  0                0.001     -0.001           no gate
PE weights                       256    32     1.0000  0                0.045     -0.045           no gate
``u_seq`` loop registers         68     1      1.0000  0                0.001     -0.001           no gate
``u_seq`` heads                  48     4      0.0625  0.053 (+0.022)   0.006     0.048 (0.070)    gate
``u_bridge`` access payload      52     1      0       0.063 (+0.017)   0.001     0.061 (0.078)    gate
``u_bridge`` response            34     1      0       0.041 (+0.011)   0.001     0.040 (0.050)    gate
``u_axil`` write data            33     1      0       0.020 (+0.010)   0.001     0.020 (0.030)    gate
``u_axil.rdata``                 32     1      0       0.020 (+0.010)   0.001     0.019 (0.029)    gate
``u_dispatch`` copies            112    16     0       0.145 (+0.036)   0.022     0.122 (0.158)    gate
===============================  =====  =====  ======  ===============  ========  ===============  ========

Figures are in mW, and flops are counted by name in the final netlist.
Release 2.0 gates every group that passes the rule. Three of them were
added after this measurement, when it showed them passing but left
ungated: the tile's response code and data in ``tile_regs``, the heads of
each queue in ``tile_seq``, and the SLICES and GROUPS copies of each tile
in ``dispatch``. Together they save 0.8 mW over the cluster. The three
groups that fail the rule are loaded in every cycle of the stream, so a
gate would only add its own power.

Expected saving and goals
-------------------------

With every group that passes the rule gated, the expected saving under the
virus is 5.81 to 8.37 mW a tile and 0.26 to 0.35 mW in the spine, 46.7 to
67.3 mW over the cluster, the lower figure without the tree's share. The
goals of 2.0 (the specification, *Clock gates*) are at most 692.4 mW
for the cluster, 6% below 1.1's 736.6 mW, and at most 73.5 mW for the tile,
the cluster's goal less the spine's 104.0 mW over eight tiles. The
cluster's goal needs a saving of 44.2 mW. Our spine measures 102.9 mW,
with which the tile's goal would be 73.7 mW, so the specification's goal is
the stricter by 0.14 mW and stands.

=======  ============  =====  ============================  ===========
level    1.1 sign-off  goal   expected 2.0 (with the tree)  margin
=======  ============  =====  ============================  ===========
tile     79.07         73.5   73.26 (70.70)                 0.24 (2.80)
cluster  736.6         692.4  689.9 (669.3)                 2.5 (23.1)
=======  ============  =====  ============================  ===========

The margins are thin, because most of what is left of a tile is its SRAMs
(51.7 mW) and its array (12.9 mW), which the gates do not touch.

Estimates and what was not run
------------------------------

- Sign-off ran only its power check on both levels.
- The SRAM models are typical-only, and both their Liberty power and the
  charged figures are estimates, not models of the macros.
- The activity comes from runs without cell delays, so glitch power is left
  out, in our runs as in sign-off's.
- The expected saving leaves out the enable multiplexers that gating
  removes, the gates' own enable logic and any change of the clock tree in
  the 2.0 layout. The tree share is an upper figure, and that of the
  ``clk_ctl`` groups is the core clock's.
