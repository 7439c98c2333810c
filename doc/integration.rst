Integration notes
=================

Trutnov-MMA (``mma_cluster``) is one expert matrix cluster, placed 96
times on the chip. It contains eight copies of the hardened tile
(``mma_tile``) on either side of a spine. These notes give what the chip
team needs to place, power, clock, reset, connect and test the cluster. The
ports and the link protocols are given in *Trutnov-MMA interface*, the
floorplan in *Cluster floorplan* and the grid in *Cluster power grid*.

Each figure names the run that made it. The cluster handed off is that of
release 2.0, which has the function, ports, pins, outline and power grid of
releases 1.0 and 1.1 and adds clock gates, with both levels laid out again
from synthesis. Section *Release 2.0* gives its figures where they differ
from those below, which were measured on the layout of release 1.0, commit
``ddeff27``, in which the cluster's ECO stage last changed. Two runs on it
are quoted.

.. list-table::
   :header-rows: 1

   * - name used here
     - run
     - record
   * - sign-off ddeff27
     - four sign-off runs on the layout of commit ``ddeff27``: the tile's
       whole run (SIGNOFF PASS, 28 checks passed); the cluster's run of every
       check but DRC (27 passed, and the levels check failed only because no
       whole run of the tile had judged its GDS yet); the cluster's power,
       drop and levels checks run again after the tile's whole run, with
       each tile counted at the 79.06 mW of that run (all three passed); and
       the cluster's DRC (passed, on 409 of the die's 2,044 windows)
     - ``runs/signoff.csv``
   * - flow ddeff27
     - the flow's own reports of the same layout, and OpenROAD's timing of
       its final DEF with the flow's extracted parasitics
     - the flow's reports under ``build/``

The cluster's run of every check but DRC counted each tile at 0 W, so
its power and drop are not quoted. Sign-off ddeff27 met setup and hold in
both modes at every corner. The worst setup slack was +26.7 ps in the tile
and +10.5 ps in the cluster (SS), and the worst hold slack +8.8 ps in the
tile and +10.5 ps in the cluster (FF).

The release run of release 1.0 (commit ``296d880``,
``runs/release-1.0.rst``) rebuilt both levels from a clean checkout to the
same layout, bit for bit, and judged them with the release bars: ``SIGNOFF
PASS`` at both levels, with the same figures as sign-off ddeff27 (its
record check compared them, within 2%). Where a figure below is marked
*release run*, that run gives it.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - block
     - outline
     - area
     - signal layers
     - power
   * - cluster
     - 726.624 x 278.1 um, core equal to the die
     - 202,074 um2 (sign-off goal at most 202,100 um2)
     - M1 to M7
     - M7 to M9 straps, bumps on M9
   * - tile
     - 171.936 x 107.46 um, 1.6 to 1, port edge facing the spine
     - 18,476 um2 (sign-off goal at most 18,500 um2)
     - M1 to M6
     - M6 straps as its supply pins

Both outlines are fixed numbers in the floorplan scripts since commit
``643934a``, and the cluster's floorplan stops if the tile's abstract has
any other size. The areas are those of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - layer over the cluster
     - use by the cluster
     - use by the chip
   * - M1 to M6
     - cells, signals, rails and spine straps, and the tiles
     - none
   * - M7
     - signals, and vertical straps of 0.544 um, each net every 10 um
     - none
   * - M8
     - horizontal power straps of 2.0 um, each net every 6.25 um, ending on
       the west and east edges
     - none
   * - M9
     - vertical power straps of 2.0 um, each net every 6.25 um
     - the bumps, which land on them

The chip routes no signal over the cluster. The cluster's M8 and M9 carry
power only, and its straps cover 64% of each of the two layers, so the
chip takes both layers as blocked over the whole die. The cluster is fed
through its bumps alone, which is what its drop analysis assumes.

Placement of the copies
~~~~~~~~~~~~~~~~~~~~~~~

The cluster was laid out and analysed in orientation R0, with the source
ports on the west edge. Its bump lattice is centred on the die (section
*Bumps and feed points*), so copies placed side by side keep one uniform 50 um
lattice only when the cluster pitch is a multiple of 50 um. Abutted
copies would put the nearest bumps of two neighbours 26.624 um apart east
and west and 28.1 um apart north and south. The smallest such pitch is
750 x 300 um, which leaves gaps of 23.376 um and 21.9 um between copies
and gives 96 copies 21.6 mm2 of the chip. A chip that needs a different
pitch must have the cluster's grid stage lay the lattice again, because the
feed points of sign-off's drop analysis are derived from it. No mirrored
copy has been analysed.

Pins
----

All 1,038 signal pins lie on the die's edge, two tracks apart, on the
layers that the grid stage offers: M4 and M6 on the west and east edges,
M5 and M7 on the south edge. The spans below are those of the final DEF
of flow ddeff27. The pin placer places them again on every run, so the
chip takes the pin positions from the cluster's abstract of the release.

.. list-table::
   :header-rows: 1

   * - pins
     - bits
     - edge
     - span (um)
     - layers used
   * - ``src0_*``
     - 78
     - west
     - y 113.916 to 121.308
     - M4
   * - ``src3_*``
     - 78
     - west
     - y 126.108 to 133.500
     - M4
   * - ``src2_*``
     - 78
     - west
     - y 133.596 to 140.988
     - M4
   * - ``src1_*``
     - 78
     - west
     - y 141.084 to 148.476
     - M4
   * - ``out1_*``
     - 139
     - east
     - y 108.444 to 121.692
     - M4
   * - ``out0_*``
     - 139
     - east
     - y 121.788 to 135.036
     - M4
   * - ``out2_*``
     - 139
     - east
     - y 135.132 to 148.380
     - M4
   * - ``out3_*``
     - 139
     - east
     - y 148.476 to 161.724
     - M4
   * - ``ctl_*``, ``clk``, ``clk_ctl``, ``rst_n``, ``rst_ctl_n``,
       ``scan_en``, ``test_mode``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - 170
     - south
     - x 358.608 to 367.952, in the middle channel of the lower row of
       tiles
     - M5 (96), M7 (74)

The west and east pins lie within the spine (y 107.46 to 170.64), where
the source router and the output receiver of each port connect. Every
layer up to M7 is used inside the cluster, so their wires end at the
pins.

Power
-----

The cluster has two supply nets, ``VDD`` and ``VSS``, with no power
switch and no other domain. Its supply pins are its M9 straps, on which
the bumps land. Sign-off analyses the drop at its typical
corner, with a supply of 0.70 V.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

Bumps on a 50 um pitch cover the cluster in a checkerboard of ``VDD`` and
``VSS``. The lattice has 15 columns and 6 rows, centred on the die, with
the first centre at (13.312, 14.05) um. ``VDD`` takes the sites whose
column and row numbers add up to an even number, so each net has 45
bumps. The analysis assumes a pad of 20 um square at every bump and feeds
each net at the 9 crossings of its M9 and M8 straps inside each of its
pads, 405 feed points a net, each a square of the strap width on M9. These
are written by ``flow/cluster/bumps.tcl`` into
``signoff/cluster_power.toml``. The pad size is an assumption for the
package: a smaller pad holds fewer crossings and raises the drop.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - ``VDD`` centres (um)
     - ``VSS`` centres (um)
     - reach
   * - M9
     - vertical
     - 2.0 um
     - x = 5.5 + 6.25 k, 116 straps
     - x = 8.625 + 6.25 k, 115 straps
     - from the lowest to the highest M8 strap of the net
   * - M8
     - horizontal
     - 2.0 um
     - y = 6.238 + 6.25 k, 44 straps
     - y = 9.363 + 6.25 k, 43 straps
     - the full width of the die, x 0 to 726.624
   * - M7
     - vertical
     - 0.544 um
     - every 10 um from x = 2.0
     - 5 um east of each ``VDD`` strap
     - the die, and 0.544 um every 2.0 um over the reorder SRAMs

The strap centres are those of the final DEF of flow ddeff27, in the
cluster's own frame. Every bump pad holds three straps of its own net on
each of M8 and M9, and the chip's supply meets the cluster there. The
cluster's M8 straps also end on the die's west and east edges at the y
positions above, so a chip shape on M8 beside the cluster keeps the
layer's spacing from those ends, unless it continues a strap of the same
net at the same position and width.

Virus power and drop
~~~~~~~~~~~~~~~~~~~~

The virus load is the ``+test=virus`` run of the cluster testbench (seed
4), which keeps every tile streaming with every multiplier input toggling.
Sign-off computes the power from the activity of the virus window (5,559
to 6,359 ns of the run) at the typical corner (TT, 0.70 V), in the
functional mode. It charges each SRAM the internal power that its Liberty
view gives for that activity, about 5.5 mW for each 128x64 and 64x64
register file and 3.1 to 3.4 mW for each 256x128 SRAM, and adds the
specification's figure on top: 6 mW for a 256x128 SRAM and 3 mW for a
smaller one. The SRAMs therefore count for more than the specification's
figures alone: 52.5 mW of the tile's 79.06 mW are its six SRAMs (28.5 mW
from their Liberty views and 24 mW from the specification), where the
specification's figures alone give 24 mW. In the cluster the SRAMs count
488.9 mW of 736.4 mW, against 216 mW at the specification's figures alone.
The drop is thus taken at a higher load than the specification's figures
give, which is on the safe side. The power and the drop are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - cluster power under the virus load (TT, 0.70 V)
     - 736.4 mW (estimate): 632.5 mW in the eight tiles, 68.6 mW in the
       reorder SRAMs (44.6 mW from their Liberty views, 24 mW from the
       specification) and 35.3 mW in the spine's cells
     - sign-off ddeff27
   * - tile power under its own virus load (TT, 0.70 V)
     - 79.06 mW (estimate): 52.5 mW in its six SRAMs (28.5 mW from their
       Liberty views, 24 mW from the specification) and 26.5 mW in its
       cells
     - sign-off ddeff27
   * - current a net at 0.70 V
     - 1.05 A, 23.4 mA a bump
     - from the cluster power of sign-off ddeff27 and 45 bumps a net
   * - at 1.25 times the virus power
     - 0.920 W, 1.31 A a net, 29.2 mA a bump
     - the same

The specification limits the static drop to 3% of the supply per net at
1.25 times the virus power, which is 2.4% at the virus power, since static
drop is linear in the load. The drops of the two levels add, so the limit
is shared out between them. The cluster's share runs from the bumps to the
tiles' M6 supply pins and the spine's cells and SRAMs, and the tile's from
its supply pins to its cells and SRAMs. The bumps are taken as ideal
sources, so the whole 3% goes to the two levels and no share of it is left
for the chip. The package, the bumps and any chip grid above the cluster
need a budget of their own.

.. list-table::
   :header-rows: 1

   * - level
     - share at the virus power
     - share at 1.25 times
     - measured at the virus power
     - at 1.25 times
     - run
   * - tile
     - 0.4%
     - 0.5%
     - 0.237% ``VDD``, 0.236% ``VSS`` (estimate)
     - 0.30%, 0.30%
     - sign-off ddeff27
   * - cluster
     - 2.0%
     - 2.5%
     - 1.46% ``VDD``, 1.49% ``VSS`` (estimate)
     - 1.83%, 1.86%
     - sign-off ddeff27
   * - both
     - 2.4%
     - 3.0%
     - 1.70%, 1.72%
     - 2.12%, 2.15%
     - sign-off ddeff27
   * - left unused
     -
     -
     -
     - 0.88% ``VDD``, 0.85% ``VSS``
     - sign-off ddeff27

The figures at 1.25 times are the measured drops scaled by 1.25. The
cluster's drop is that of the rerun of its power and drop checks, in
which each tile draws the 79.06 mW of the tile's own run. The worst drop
of either net lies at the reorder SRAMs of port 1
(``g_port[1].u_reorder``, 10.2 mV on ``VDD`` and 10.4 mV on ``VSS``).
The analysis treats each tile as one node fed through its abstract's
supply pins, so the tile's internal drop is taken from the tile's own run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional period
     - shift period
     - logic clocked
   * - ``clk``
     - the chip's clock generator
     - 1.0 ns
     - 10 ns
     - the tiles and every unit of the spine but the control slave
   * - ``clk_ctl``
     - the chip's clock generator, ``clk`` divided by two
     - 2.0 ns
     - 10 ns
     - the AXI4-Lite slave and its half of the bridge

``clk_ctl`` must arrive at its pin with its rising edges on rising edges of
``clk`` at the ``clk`` pin. The cluster times the crossing between them as
one domain and has no synchronizer on it. Its constraints create both
clocks at their pins with aligned waveforms and no latency, with 30 ps of
setup and 8 ps of hold uncertainty on each, and sign-off treats the two as
related clocks. The cluster was thus closed against no offset between the
two pins beyond that uncertainty. In shift mode both clocks run at 10 ns
with aligned edges.

Inside the cluster, buffers at the root of ``clk_ctl`` delay its few
registers towards the mean arrival of ``clk``. In flow ddeff27 the clock
tree stage put 22 delay cells there. By OpenROAD's timing of the final DEF
and extracted parasitics of flow ddeff27 in functional mode, the mean
arrival of ``clk`` was 9.5 ps earlier than that of ``clk_ctl`` at SS and
21.8 ps later at FF, and paths between the two clocks have the slacks
below. An offset of ``clk_ctl``'s pin against ``clk``'s moves these
slacks one for one, so the chip must hold ``clk_ctl`` within 28.9 ps ahead
of ``clk`` and within 55.4 ps behind it. These bounds are not sign-off
figures. Sign-off ddeff27's clocks check puts the mean arrival of
``clk_ctl`` 14.1 ps (SS) and 12.2 ps (FF) earlier against ``clk`` than
OpenROAD does (section *Insertion delay and pin load*), so the bounds are
uncertain by about that much.

.. list-table::
   :header-rows: 1

   * - paths
     - setup slack, SS
     - hold slack, SS
     - hold slack, FF
     - limits an offset of ``clk_ctl``
   * - ``clk`` to ``clk_ctl``
     - +374.1 ps
     - +72.6 ps
     - +55.4 ps
     - arriving later than ``clk``
   * - ``clk_ctl`` to ``clk``
     - +188.9 ps
     - +138.9 ps
     - +28.9 ps
     - arriving earlier than ``clk``

Insertion delay and pin load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both trees start at their pins in the middle of the south edge. The tree of
``clk`` reaches the spine's registers and clock gates, the reorder SRAMs
and the eight tile clock pins, and it balances each tile pin against the
spine's registers by the tile's own insertion delay, which its timing view
states. The insertion delay below is the mean arrival at the registers,
from the pin.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sign-off ddeff27
     - flow ddeff27
   * - ``clk``
     - SS
     - 438.7 ps
     - 426.9 ps
   * - ``clk``
     - TT
     - 336.5 ps
     - not reported
   * - ``clk``
     - FF
     - 278.1 ps
     - 266.8 ps
   * - ``clk_ctl``
     - SS
     - 434.1 ps
     - 436.3 ps
   * - ``clk_ctl``
     - TT
     - 314.5 ps
     - not reported
   * - ``clk_ctl``
     - FF
     - 244.1 ps
     - 245.0 ps

The sign-off figures are those of its clocks check, and the flow's those
of its final timing report, which covers SS and FF only. The tiles' share of the
tree comes from their timing views, and the reorder SRAMs' clock pins from
their typical-only views, so the insertion delay is an estimate. The port
budgets count from the mean arrival, so the chip must clock the source
router and the output receiver at the time at which the cluster's
registers see the clock, that is, with the cluster's clock pins driven
early by the insertion delay above, as for any hard block with its own
tree. The cluster's skew at the registers was 48.2 ps against the
specification's 100 ps, and the clock slew at the registers 39.5 ps (TT)
against sign-off's 60 ps (sign-off ddeff27).

.. list-table::
   :header-rows: 1

   * - pin
     - first cell
     - input capacitance of that pin, SS, TT, FF
     - wire on the pin's net
   * - ``clk``
     - ``BUFx24_ASAP7_75t_L``, the root of the tree
     - 2.27, 2.45, 2.72 fF
     - 0.32 fF
   * - ``clk_ctl``
     - ``BUFx2_ASAP7_75t_L``, the first delay cell
     - 0.52, 0.55, 0.60 fF
     - 0.42 fF

The cells are those of the final netlist of flow ddeff27, the pin
capacitances those of the kit's Liberty views, and the wire that of the
same flow's extracted parasitics. Sign-off times every input with a
``BUFx2_ASAP7_75t_R`` as its driver and every output with 10 fF of load.

Resets
------

``rst_n`` resets the core domain, which is the spine, the tiles and the
bridge's core half. ``rst_ctl_n`` resets the control domain, which is the
AXI4-Lite slave. Both are active low, may be asserted asynchronously and
must last at least 4 cycles of their clock. Each passes its own reset
synchronizer and then two further flip-flops on its clock, so every
functional register sees a reset that is synchronous in assertion and
release. Only the control port's five ready and valid outputs take
``rst_ctl_n`` at once, from the synchronizer's first flip-flops. The
constraints bound each reset's wire to its synchronizer to
500 ps from the pin, and the recovery check there had +265.5 ps at SS
(sign-off ddeff27). In shift mode ``test_mode`` bypasses both
synchronizers, and the resets then reach the registers directly, timed
with 2 ns outside the pin as every shift input.

.. list-table::
   :header-rows: 1

   * - event
     - edges after ``rst_n`` is first sampled high
   * - the spine leaves reset
     - 4
   * - the tiles leave reset
     - 5
   * - ``outN_credit`` is first sampled
     - 8
   * - the 8 credits of each source port are returned, one an edge
     - 16 to 23

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - run
   * - ``rst_n`` alone
     - Every register of the core domain returns to its reset value, and
       every token in the tiles and the spine is lost. From the third rising
       edge after assertion until the core domain leaves reset,
       ``srcN_valid`` is ignored, no credit is returned and ``outN_valid``
       is low. A control access outstanding in the core domain ends with
       SLVERR and read data zero, and the control port's ready signals stay
       low until the core domain leaves reset. The weights are kept, except
       a line whose write was cut.
     - ``+test=core_reset`` (twice in mid-traffic)
   * - ``rst_ctl_n`` alone
     - The ready and valid signals go low at once, and the AXI4-Lite slave
       takes the reset on the third or fourth ``clk_ctl`` edge. An access
       whose handshakes the slave completes before then, unseen by the
       master, is performed with its own address and data. An access that
       had reached the core domain completes there and its response is
       dropped. After the reset the ready signals stay low until the core
       domain has no access outstanding. Apart from such accesses, tile and
       cluster registers keep their values, and traffic on the data ports
       goes on.
     - ``+test=control_reset`` (in mid-traffic)

The router of every source port and the receiver of every output port must
be reset together with the cluster's ``rst_n``, because both credit links
restart with no credits at their sender. The bounds on the release of their
resets against the cluster's are these.

.. list-table::
   :header-rows: 1

   * - link
     - rule for the chip's side
     - margin
   * - source ports
     - the router leaves reset no more than 8 cycles after the cluster,
       which returns its 8 credits a port from the 16th edge after ``rst_n``
       is sampled high
     - 5 cycles (the router may leave reset up to 13 cycles after the
       cluster)
   * - output ports
     - the receiver leaves reset within 8 cycles of the cluster and returns
       its first credit no earlier than 16 cycles after its own reset ends.
       The cluster takes credits from 8 cycles after ``rst_n`` is sampled
       high.
     - 5 cycles (a receiver that leaves reset 8 cycles before the cluster
       may return its first credit 11 cycles after its own reset ends)

The cluster takes a credit that is set on the 7th edge after ``rst_n`` is
sampled high or later, which gives the output ports' margin. The models in
*Protocol models* give the source ports' margin. They cover receivers that
leave reset from 1 to 12 edges after ``rst_n`` is sampled high, where the
margin is at least 10 cycles. The testbench runs the routers leaving
reset 8 cycles after the cluster and the receivers 8 cycles before it, then
the other way round.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - first access
     - run
   * - control port
     - an access presented in the first cycle in which the ready signals
       rise after either reset is performed normally
     - ``+test=core_reset``, ``+test=control_reset``
   * - source port
     - the router may send a beat on the first credit it receives
     - ``+test=core_reset`` (port 1 sends on its first credit)
   * - output port
     - a credit returned 8 cycles after ``rst_n`` is sampled high is taken,
       and the cluster sends on it
     - ``+test=core_reset`` (output 0 holds one credit and sends one beat
       on it)

These runs pass on the RTL and, in sign-off ddeff27, on the synthesized
and the routed netlist of the cluster from four starting states (gate-level
check).

Port budgets
------------

The budgets count from the mean arrival of the clock at the cluster's
registers and include 30 ps of setup uncertainty. The cluster's
constraints (``constraints/cluster_func.sdc``,
``constraints/cluster_shift.sdc``) set these delays, and the port entries of
the sign-off configuration (``signoff/cluster.toml``) give the same.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - outside the cluster, max and min
     - inside the cluster
   * - function
     - ``srcN_valid``, ``_data``, ``_expert``, ``_tag``, ``_last`` in
     - ``clk``
     - 650 ps, 0
     - 320 ps for the wire and one flip-flop
   * - function
     - ``srcN_credit`` out
     - ``clk``
     - 650 ps, 0
     - 320 ps, straight from a flip-flop
   * - function
     - ``outN_*`` out
     - ``clk``
     - 450 ps, 0
     - 520 ps, straight from flip-flops
   * - function
     - ``outN_credit`` in
     - ``clk``
     - 450 ps, 0
     - 520 ps
   * - function
     - ``ctl_*`` in and out
     - ``clk_ctl``
     - 1.0 ns, 0
     - 970 ps
   * - function
     - ``scan_in``, ``scan_out``
     - ``clk`` (chain 20 ``clk_ctl``)
     - 200 ps, 0, a token, since the tester drives them only in shift
     -
   * - function
     - ``rst_n``, ``rst_ctl_n``
     - ``clk``, ``clk_ctl``
     - 0
     - 500 ps to the synchronizer
   * - function
     - ``scan_en``, ``test_mode``
     -
     - held low
     -
   * - shift
     - every port
     - both at 10 ns
     - 2.0 ns, 0
     -

Every input is timed with a ``BUFx2_ASAP7_75t_R`` as its driver and every
output with 10 fF of load. The tightest port is the source input. Its
worst setup slack was +10.5 ps at SS (``src2_data[44]`` into its input
register, sign-off ddeff27) and +4.7 ps on the same path in flow ddeff27's
extracted timing, so the router's 650 ps is a hard bound. The worst output
setup slack was +162.6 ps at SS (``out0_tag[1]``) and the worst output
hold slack +47.9 ps at FF (``scan_out[20]``), both in sign-off ddeff27.

What the cluster assumes of the router and the receiver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - side
     - assumption
   * - router
     - drives each beat from its allocator, settled no later than 650 ps
       after the clock edge at the cluster's mean arrival and changed no
       earlier than that edge
   * - router
     - takes ``srcN_credit``, which leaves the pin within 320 ps of the
       edge, into its allocator with the remaining 650 ps of the cycle,
       sends one beat for each credit and never holds more than 8
   * - router
     - sends the beats of a token on one port with no other token's beats
       between them, tokens in sequence order, with ``srcN_last`` on the
       token's ``S``-th beat
   * - router
     - is reset with ``rst_n`` and leaves reset no more than 8 cycles after
       the cluster
   * - receiver
     - captures ``outN_*`` with 450 ps of the cycle for its wire and setup,
       and drives ``outN_credit`` within 450 ps of the edge
   * - receiver
     - never lets the cluster hold more than 31 credits, and returns its
       first credit no earlier than 16 cycles after its own reset ends
   * - receiver
     - is reset with ``rst_n`` and leaves reset within 8 cycles of the
       cluster
   * - control master
     - AXI4-Lite on ``clk_ctl``, 32-bit word accesses with ``ctl_wstrb``
       all ones, 1.0 ns of the 2.0 ns period outside the pins

Test
----

``scan_en`` high shifts the chains. ``test_mode`` high enables every clock
gate and selects the reset pins over the reset synchronizers' outputs, and
it is held high through shift. Both are low in function. Shift is the only
test mode that the constraints time. Capture cycles with ``test_mode`` high
are not timed, and the project makes no test patterns.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
     - data at ``scan_out``
   * - 0 to 15, two through each tile (tile ``t`` has ``2t`` and ``2t+1``)
     - ``clk``
     - 4,766 (even), 4,767 (odd)
     - as shifted in (even), the complement (odd)
   * - 16, spine core domain
     - ``clk``
     - 4,196
     - as shifted in
   * - 17, 18, 19, spine core domain
     - ``clk``
     - 4,197
     - the complement
   * - 20, spine control domain
     - ``clk_ctl``
     - 102
     - as shifted in

The lengths and polarities are those of release 2.0, which its release run's
``make check-tile-scan`` and ``make check-cluster-scan`` traced and shifted a
pattern through, every chain followed into each tile copy through the
tile's own netlist (*release run*). The kit's scan flip-flops have an
inverting output, so a chain's output is the complement of its input when
it passes an odd number of inversions. The 16,889 scan flip-flops of the
spine and the 76,264 of the tiles are all in the chains; the four
flip-flops of the reset synchronizers have an asynchronous clear and are
not. Every clock gate is open while ``test_mode`` is high, so the gated
registers shift with the others.

At 100 MHz the longest chain, 4,767 flip-flops, takes 47.67 us to load
one pattern while the previous one is unloaded. All 21 chains shift
together, so this is the shift time of one pattern for the whole cluster.

March test
~~~~~~~~~~

Each tile runs march C- on its six SRAMs, and the spine on its eight
reorder SRAMs, started from the control port. The tests leave every word
zero, so the weights are loaded again afterwards.

.. list-table::
   :header-rows: 1

   * - test
     - start
     - status
     - bound in the interface
     - cycles
   * - tile ``t``
     - write 1 to ``BIST`` (``0x2014`` in the tile's window) while the tile
       is quiet
     - ``STATUS`` (``0x2004``): bit 1 ``BIST_RUNNING``, bit 2
       ``BIST_DONE``, bit 3 ``BIST_FAILED``
     - 4,096 cycles
     - 2,561 (2.56 us)
   * - reorder SRAMs
     - write 1 to ``RBIST`` (``0x80004``) while every tile is quiet and
       every reorder slot free
     - ``RBIST``: bit 0 ``RUNNING``, bit 1 ``DONE``, bit 2 ``FAILED``
     - 1,024 cycles
     - 390 (0.39 us), ``DONE`` 392 edges after the start

The sequence is:

1. Write 0 to ``CTRL`` of every tile to be tested and wait until its
   ``STATUS`` reads ``IDLE``.
2. Write 1 to ``BIST`` of each such tile. The eight tiles can run at once.
3. For the reorder SRAMs, wait until no token is in flight, so that every
   slot is free, and write 1 to ``RBIST``. A start that finds a tile not
   quiet, a slot held or the test running is refused with SLVERR.
4. Read ``STATUS`` or ``RBIST`` until ``DONE`` is set. ``FAILED`` then
   gives the result, and both are cleared by the next start.
5. Load the weights again and set ``ENABLE``. ``ENABLE`` is refused with
   SLVERR while a march test runs.

The cycle counts are those of the specification (*Tile*, *Spine*).
``make check-bist-netlist`` ran both tests through the control port on the
routed netlists of the earlier layout of commit ``665411a``, with each tile
copy's own netlist, and found every one of the 56 memories passing, with
accesses over 2,560 cycles at the tiles' memories and 388 at the reorder
SRAMs (commit ``300eead``). A stuck bit planted behind each of the three
compare paths failed exactly its memory. On the final layout the release
run's ``make check-bist-netlist`` found all 56 memories passing, and its
fault run failed exactly the planted memory each time (*release run*). On it, sign-off ddeff27's gate-level check
passed the bench's ``+test=bist`` run on the routed netlist. The memories
are the behavioural models of ``rtl/macros``.

Failure bits
~~~~~~~~~~~~

Each SRAM has a failure bit beside ``BIST_FAILED`` and ``FAILED`` (added
in release 1.1), so step 4 also reads which SRAM failed:

- a tile's ``STATUS`` bits 9:4 are live and sticky; the first bit set names
  the SRAM whose read word first differed, and ``BIST_FAILED`` is their OR;
- ``RBIST`` bits 10:3 are loaded with ``FAILED`` when the reorder test
  finishes, so they read as zero until ``DONE`` is set, and ``FAILED`` is
  their OR;
- every bit is cleared by the next start of its test and by the core reset,
  and a reset of the control domain alone leaves the bits and a running
  test as they are, so a part that passes a later march reads all bits
  clear.

.. list-table::
   :header-rows: 1

   * - bit
     - SRAM instance
     - lower left corner, um
   * - ``STATUS`` 4 of tile ``t``
     - ``u_tile_t.u_weights.g_half[0].u_sram.u_macro``
     - (0.27, 23.16) in the tile
   * - ``STATUS`` 5
     - ``u_tile_t.u_weights.g_half[1].u_sram.u_macro``
     - (154.92, 23.18) in the tile
   * - ``STATUS`` 6
     - ``u_tile_t.u_queue.u_low.u_macro``
     - (37.00, 73.56) in the tile
   * - ``STATUS`` 7
     - ``u_tile_t.u_queue.u_high.u_macro``
     - (37.00, 39.96) in the tile
   * - ``STATUS`` 8
     - ``u_tile_t.u_accumulate.u_low.u_macro``
     - (49.34, 6.29) in the tile
   * - ``STATUS`` 9
     - ``u_tile_t.u_accumulate.u_high.u_macro``
     - (142.58, 6.29) in the tile
   * - ``RBIST`` 3, 4
     - ``g_port[0].u_reorder.u_low.u_macro``, ``u_high``
     - (609.41, 125.28), (593.28, 125.28)
   * - ``RBIST`` 5, 6
     - ``g_port[1].u_reorder.u_low.u_macro``, ``u_high``
     - (641.66, 125.28), (625.54, 125.28)
   * - ``RBIST`` 7, 8
     - ``g_port[2].u_reorder.u_low.u_macro``, ``u_high``
     - (673.92, 125.28), (657.79, 125.28)
   * - ``RBIST`` 9, 10
     - ``g_port[3].u_reorder.u_low.u_macro``, ``u_high``
     - (706.18, 125.28), (690.05, 125.28)

The tile's corners are those of its own layout; tiles 4 to 7 are mirrored
about the x axis in the cluster.

Release 2.0
-----------

Release 2.0 has the function of release 1.1. Its ports, pins, SRAMs,
register addresses, timing budgets, outline and power grid are those of
1.0, and the chip integrates it as it did 1.1. What differs is the clock
gates that it adds to the registers written under a write condition
(specification, *Clock gates*), and with them the layout of both levels,
which was built again from synthesis, and the control port's ready and
valid signals, which now fall with ``rst_ctl_n`` (below). The figures below
come from the release run of 2.0 (commit ``2ffff5e``, run record *Release
2.0*) unless another run is named, and supersede those of the same kind
above, which describe the layout of release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - power under the virus, tile (TT, 0.70 V, estimate)
     - 79.07 mW
     - 72.17 mW
   * - power under the virus, cluster (estimate)
     - 736.6 mW
     - 681.7 mW
   * - static drop at the virus power, tile and cluster
     - 0.237%, 1.49%
     - 0.237%, 1.45% (``VDD``) and 1.47% (``VSS``)
   * - clock gates, tile and spine
     - 5, 344
     - 290, 364
   * - clock buffers and inverters, tile and spine
     - 253, 1,277
     - 556, 1,221
   * - insertion delay of ``clk`` in the tile, at its registers (SS)
     - 219.4 to 241.8 ps
     - 230.2 to 255.6 ps
   * - mean insertion delay of ``clk`` and ``clk_ctl`` in the cluster
       (SS, the flow's final report)
     - 426.8 and 436.4 ps
     - 431.1 and 441.5 ps
   * - skew of ``clk`` across the cluster, with each tile's own latency
     - 63.5 ps
     - 75.9 ps
   * - scan chains
     - tile 4,766 and 4,767, spine 4,193, 4,192, 4,201, 4,201 and 102
     - tile 4,766 and 4,767, spine 4,196, 4,197, 4,197, 4,197 and 102

The power of a tile copy falls by 6.9 mW, almost all of it in the clock
network: the clock pins of the token metadata and the result entries are
still for all but a few percent of cycles (run record *Implementation of
release 2.0*). The chip's power and drop budgets for the cluster can be
lowered accordingly. The drop maps of both levels are in the release
record. The cluster's worst drop is 1.47% on ``VSS`` and 1.45% on ``VDD``,
against 1.46% in release 1.0, at the reorder SRAMs, within the cluster's
share of 2.0%.

The tile has more clock buffers, one or more below each of its 290 gates,
and its insertion delay is 10 to 14 ps longer. Its timing views state it,
and the cluster's tree balances each tile pin by them.

``make handoff`` builds the views of release 2.0, file for file as before:
GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and
SDC of both levels, and the cluster's virus activity, charged power and
bumps. On the build of the release run both Liberty checks passed at the
slow, typical and fast corners (the tile's 1,328 and the cluster's 3,944
port arcs within 5 ps or 3% of the routed timing), both fault runs were
caught, and the virus activity annotated all 1,267,589 pins of the two
netlists. The charged-power tables (72.17 and 681.73 mW) and the manifest
were written from the release run's sign-off reports.

One behaviour of the control port differs from releases 1.0 and 1.1,
during ``rst_ctl_n`` only. There, a read whose address was taken just
before ``rst_ctl_n`` fell could be answered with ``ctl_rvalid`` high in the
first two ``clk_ctl`` cycles of the reset, and a ready signal raised just
before it could complete a handshake in them. In 2.0 the five ready and
valid outputs fall with ``rst_ctl_n`` itself, without a ``clk_ctl`` edge,
as *Resets and the control port* in the interface specification has them
(test plan, *March diagnosis*). Outside that reset the port behaves as in
1.1. The path from ``rst_ctl_n`` to those outputs runs through the
clear pins of the control synchronizer's first flip-flops and one gate;
static timing does not follow a clear pin to its flip-flop's output, so it
is not timed, like every other path of an asynchronous reset.

Release 2.0.1
-------------

Release 2.0.1 has the function, ports, register addresses, timing budgets,
outline and power grid of 2.0, and the tile of 2.0, unchanged to its final
DEF. The control slave's registers no longer read the mask that closes
the port under ``rst_ctl_n`` (interface specification, *Resets and the
control port*), and the cluster was implemented again from synthesis. The
pin placer placed the cluster's pins again on the same edges and spans, so
the chip takes their positions from the abstract of 2.0.1. The figures
below come from the release run of 2.0.1 (commit ``b954d9e``, run record
*Release 2.0.1*) and supersede those of 2.0 for the cluster.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.0.1
   * - power under the virus, cluster (estimate)
     - 681.7 mW
     - 681.2 mW
   * - static drop at the virus power, cluster
     - 1.45% (``VDD``) and 1.47% (``VSS``)
     - 1.45% (``VDD``) and 1.47% (``VSS``)
   * - clock buffers and inverters in the spine
     - 1,221
     - 1,233
   * - mean insertion delay of ``clk`` and ``clk_ctl`` in the cluster
       (SS, the flow's final report)
     - 431.1 and 441.5 ps
     - 435.7 and 456.5 ps
   * - skew of ``clk`` across the cluster, with each tile's own latency
     - 75.9 ps
     - 60.1 ps
   * - scan chains of the spine
     - 4,196, 4,197, 4,197, 4,197 and 102
     - 4,196, 4,197, 4,197, 4,197 and 102

The first cell on ``scan_in[0]``, ``scan_in[10]`` to ``scan_in[13]``
stands in the spine above the middle channel, since those pins lie within
0.2 um of tile 5 or tile 6 and their nets climb past the tile on M7.

Estimates
---------

These figures rest on an abstract, a timing view or the SRAMs'
typical-only models, and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - rests on
   * - every timing path through an SRAM, at both levels
     - the SRAMs' typical-only Liberty views, derated by 10%
   * - the cluster's timing, insertion delay and skew
     - the tile's timing views in place of its netlist (``make
       check-flat-timing`` on the earlier layout of commit ``1852956`` found
       +17.9 ps of setup and +9.2 ps of hold with the tiles' netlists and
       parasitics; on the final layout the release run found +4.8 ps of
       setup at SS and +8.8 ps of hold at FF, *release run*)
   * - power and drop at both levels
     - the SRAMs' Liberty internal power plus the specification's figure for
       each, at TT and 0.70 V (*Virus power and drop*)
   * - the cluster's drop
     - each tile taken as one node through its abstract's supply pins
   * - the march test on the netlist
     - the SRAMs' behavioural models

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - tile
     - cluster
   * - GDS
     - ``make tile-gds``
     - ``make cluster-gds``
   * - LEF abstract
     - ``make tile-lef``
     - ``make handoff`` (``build/handoff/cluster/mma_cluster.lef``)
   * - Liberty, slow, typical and fast corners
     - ``make tile-views`` (the sign-off views, ``build/tile/views/``) and
       ``make handoff``
     - ``make handoff``, one timer run a corner, with the tile's sign-off
       views inside
   * - Verilog netlist
     - ``make tile-final``
     - ``make cluster-final`` (``build/cluster/final.v``)
   * - SPEF
     - ``make tile-final``
     - ``make cluster-final`` (``build/cluster/mma_cluster.spef``)
   * - SDC, functional and shift modes
     - ``constraints/tile.sdc``
     - ``constraints/cluster_func.sdc``, ``constraints/cluster_shift.sdc``
   * - virus activity for power
     - the ``+test=virus`` run of the cluster testbench
     - the same run; ``make handoff`` writes the SAIF of its virus window
       (5,559 to 6,359 ns of ``+test=virus +seed=4``) simulated on both
       final netlists, with the power each instance was charged at
       sign-off
   * - bumps and feed points of the drop analysis
     - the tile is fed over its M6 supply pins
     - ``make handoff`` (``cluster_power.toml`` and ``bumps.csv``)

``make handoff`` builds every view above into ``build/handoff/`` with a
``MANIFEST.txt`` that names each file's source, commit and checksum. It
writes the manifest only once ``make check-handoff-liberty`` has passed and
each level's fault run has been caught (``make
check-handoff-liberty-fault``).

Each level's Liberty views are written from its final database and
parasitics, one timer session a corner, from the functional constraints
without the driving cell, with the inputs of a gate that carry one signal
timed one at a time as OpenROAD times them. ``make check-handoff-liberty``
times each level at its ports twice in OpenROAD for each corner, once as
the routed netlist with its parasitics and once as the view in a wrapper,
with the same clocks, zero port delays, the view's output load and the
level's derates, and fails where a port's setup, hold or delay slack
differs by more than 5 ps or 3% of the arc. The cluster is timed in
functional mode with the tile's sign-off views inside it; the tile with its
test inputs free, as its views are written. Its fault run moves one setup
arc of a copy of each slow view by 20 ps and must fail there.

The tile's layout views (``build/tile/mma_tile_*.lib``) are those of
release 1.0. The cluster's synthesis and layout read them, so that the
cluster's database stays that of release 1.0; they time a gate's inputs
that carry one signal as switching together, which put the views up to
6.4 ps (tile) and 16.4 ps (cluster) off the routed timing at the slow
corner. They are not handed off.
