Cluster power grid
==================

The cluster is fed from bumps on a 50 um pitch, VDD and VSS in a
checkerboard, that land on M9. Straps on M9 and M8 carry the current from
the pads across the cluster, M7 takes it down to the tiles' M6 supply pins
and to the spine's own grid, and the tile's grid takes it on to its cells.
This part of the specification gives the grid at both levels, how the drop
limit is shared between them, how the straps of M7, M8 and M9 follow from
the current of a bump, and the drop analysed on the floorplan before
placement. The floorplan is given in *Cluster floorplan*.

Drop limit
----------

The specification limits the static drop to 3% of the supply at 1.25 times
the power virus. Static drop is linear in the load, so this is 2.4% at the
virus itself. The drops of the two levels add, so the limit is shared out
between them.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - limit at the virus
     - at 0.70 V
   * - cluster
     - the bumps
     - the tiles' M6 pins, the spine's cells and SRAMs
     - 2.0%
     - 14.0 mV
   * - tile
     - its M6 pins
     - its cells and SRAMs
     - 0.4%
     - 2.8 mV

Sign-off judges the drop at its typical corner, so the analysis uses a
supply of 0.70 V.

Virus load
----------

The virus power is estimated at 0.35 W. Each 256x128 SRAM counts at 6 mW
and each smaller one at 3 mW, whatever its access rate, which gives
216 mW. The rest, 134 mW, is logic, shared out by cell count over the
estimated 26,000 cells of each tile and 16,000 of the spine (0.598 uW a
cell).

.. list-table::
   :header-rows: 1

   * - load
     - SRAMs
     - logic
     - each
     - all
   * - tile
     - 2 x 6 + 4 x 3 mW
     - 15.55 mW
     - 39.55 mW
     - 316.4 mW
   * - reorder SRAM
     - 3 mW
     -
     - 3.0 mW
     - 24.0 mW
   * - spine logic
     -
     - 9.57 mW
     -
     - 9.6 mW
   * - cluster
     -
     -
     -
     - 350.0 mW

In the analysis each tile draws its power through its M6 pins and each
reorder SRAM through its M4 pins, by ``set_pdnsim_inst_power``. Sign-off
charges each tile with the power of the tile's own virus run instead of
the estimate, and the make variable ``TILE_POWER_MW`` puts that figure in
place of the estimate when it is given. The spine
has no placed netlist at the floorplan, so its logic power is spread evenly
over the 2,999 tap cells of its rows, which stand every 25 um along every
row. The end caps are left out, because they crowd wherever rows end, as
around the SRAMs. The analysis treats all pins of one instance
as one node, so a tile's drop is one figure for the whole tile.

Virus activity
--------------

The specification's virus accesses every SRAM every cycle. The testbench's
virus (``+test=virus``) streams tokens of ``S = 2``, ``G = 2`` and
``B = 1`` to every tile at a block period of one cycle, source port ``N``
sending to tiles ``2N`` and ``2N+1`` in turn. The second beat of each token
is the complement of the first and each weight block the complement of the
one before, so every multiplier input bit toggles with every beat.

A tile's sequencer reads at most one queue beat a cycle. With batches of
``n`` tokens, one read in ``n`` also reads a weight block, every read but
the last slice's writes the accumulator, and every read but the first
slice's reads it. When ``n = 1`` beats that follow each other without a
bubble use the same entry, so the accumulator takes the newest sum from its
own register and the read port stays idle. Every last-slice read makes a result. Each beat is read
``G`` times, and four source ports of one beat a cycle feed eight tiles, so
a tile's queue is written at most 0.5 times a cycle while all tiles stream
and one read a cycle needs ``G >= 2``. Eight tiles give ``8 / S`` results a
cycle to four output ports of one beat a cycle each, so ``S = 2`` is the
longest token that keeps the reorder buffers busy every cycle.

.. list-table::
   :header-rows: 1

   * - SRAM
     - instances
     - virus, reads and writes a cycle
     - highest while every tile streams
     - specification
     - limit
   * - weight, 256x128
     - 2 a tile, 16
     - 1.000, 0
     - 1 read
     - every cycle
     - single port, one block read with the first token of a batch, written
       only while the tile is quiet
   * - queue, 128x64
     - 2 a tile, 16
     - 1.000, 0.500
     - 1 read, 0.5 write
     - every cycle
     - one beat read a cycle, four source ports for eight tiles
   * - accumulator, 128x64
     - 2 a tile, 16
     - 0, 0.500
     - ``(S-1)/S`` writes, and as many reads when ``n >= 2``
     - every cycle
     - ``S = 2`` for the output ports gives 0.5, and reads need ``n >= 2``,
       which lowers the weight reads to ``1/n``
   * - reorder, 64x64
     - 2 a port, 8
     - 1.000, 1.000
     - 1 read, 1 write
     - every cycle
     - one result beat a port a cycle

The virus rates are counted per SRAM over the 800 cycles of the bench's
window in ``+test=virus +seed=4`` by ``tests/virus_rates_tb.sv``, which runs
the bench and counts the enables of every SRAM and the inputs of every PE
inside the cluster. They equal the figures that the bench derives from its
port traffic. The harness fails a run in which any rate or the toggle share
falls below 97% of the stream's bound, or which has no window. No other
shape raises one rate without lowering another. Longer tokens write the
accumulators more often but make fewer results (at ``S = 4``, 0.75 writes
against 0.5 reorder accesses), more groups lower the queue writes (0.333 at
``G = 3``), and a batch of two tokens halves the weight reads. In the
virus window every multiplier input bit of the 256 PEs toggles every cycle
(3,276,800 toggles in 800 cycles, and the bench figure
``multiplier_toggle_share`` reads 1.000). The balanced run
(``+test=balanced +seed=3``), the same stream with random operands, toggles
49.8% of them and fails the harness.

The IR analysis does not depend on these rates for the SRAMs. Sign-off's
power check adds the specification's figure (``[power] macro_mw`` in the
limits, 6 mW for each 256x128 SRAM and 3 mW for each smaller one) to every
SRAM instance whatever its activity, on top of the internal power of its
Liberty view. In the tile's whole sign-off of commit ``7e55958`` that view
gave 5.51 mW for every 128x64 register file, the same to within 0.1% for
the queue and the accumulator files, and 2.9 mW for each weight SRAM. The
idle read ports of the accumulators therefore leave the charged power
unchanged, and every SRAM counts as if accessed every cycle.

Bumps and feed points
---------------------

A checkerboard on a 50 um pitch gives each rail one bump in 5,000 um2. The
lattice is centred on the die, with 15 columns and 6 rows whose pads lie
wholly on it. VDD takes the sites whose column and row add up to an even
number, so each rail has 45 bumps and two of the four corners.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - bump pitch
     - 50 um, centres from (13.312, 14.05) um
   * - pad
     - 20 um square (assumed for the package)
   * - current
     - 0.35 W / 0.70 V = 0.50 A a rail
   * - current a bump
     - 11.1 mA
   * - area a bump
     - 4,490 um2, a circle of 37.8 um radius
   * - feed points
     - the 9 crossings of the net's M9 and M8 straps inside its pad, 405 a
       rail

The pad size is an assumption for the package, which the integration
notes state. ``flow/cluster/bumps.tcl`` lays the lattice and finds the
feed points on the grid that was built. The grid stage writes them as
sign-off's power sources to ``signoff/cluster_power.toml``, and the drop
analysis feeds each rail at them, each a square of the strap width on
M9. The stage stops when a pad holds no crossing of its net's straps.

Strap widths and pitches
------------------------

All layers from M6 up have about 0.4 ohm a square (M8 and M9 at the value
that sign-off takes for them, since the kit gives them none), so a layer
conducts in proportion to the share of it that a net's straps cover. Straps of width ``w`` every ``p`` on M8 and
on M9 act as a sheet of ``Rs p / w`` each way. A bump that feeds a sheet
from a region of radius ``r0`` into a uniform load spread over a circle of
radius ``R`` drops

    ``V = I Rs (p / w) (ln(R / r0) - 1/2) / (2 pi)``

from the feed points to the edge of its area. The grid was sized on the
planned tile, whose smaller die gave each bump 15.6 mA over a radius of
40.6 um. With the nine feed points spread over 12.5 um (``r0`` about
7 um), ``V`` was then 1.27 mV times ``p / w``. Half of the cluster's
14 mV is given to this spreading, and the other half to M7 and the vias,
to the tiles at the corners, which have fewer bumps around them, to the
reorder SRAMs and to a real load that is less even than the estimate. So
``p / w`` must be at most 5.5, and each net must cover at least 18% of M8
and of M9. On the present die a bump carries 11.1 mA over 37.8 um, and
``V`` is 0.84 mV times ``p / w``, so the same straps keep the margin that
a tile's measured power needs (section *Early drop analysis*).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch a net
     - cover a net
     - placed
   * - M9
     - vertical
     - 2.0 um
     - 6.25 um
     - 32.0%
     - VDD 1.5625 um west of each bump column, VSS as far east
   * - M8
     - horizontal
     - 2.0 um
     - 6.25 um
     - 32.0%
     - VDD 1.5625 um south of each bump row, VSS as far north
   * - M7
     - vertical
     - 0.544 um
     - 10 um
     - 5.4%
     - VDD from x = 2 um, VSS 5 um east of it

The pitch of 6.25 um puts eight straps of a net in a bump pitch, so every
pad holds three straps of its own net each way, and so nine feed points.
``p / w`` is 3.1, which gives 2.6 mV (0.38%) of spreading on the present
die. The width of 2.0 um is the widest that the layers allow. It lies above
the 1.805 um from which the technology asks for two cuts on every via,
which the via arrays between M8 and M9 have, and the gap of 1.125 um between
a VDD and a VSS strap keeps the 1.0 um that wide metal needs. M8 and M9
carry no signals, so their cover costs no routing. The first design had
1.6 um straps, and the routed cluster's drop at the reorder SRAMs called
for the wider ones (see the run record on the SRAM row).

M7 carries a tile's current from the M8 straps down to its M6 pins. A
tile's density is 39.55 mW over 18,476 um2, or 3.1 uA/um2 at 0.70 V.
Between two M8 crossings, 6.25 um apart, an M7 strap of width ``w7``
every ``p7`` drops ``j p7 Rs (6.25 um)^2 / (8 w7)``, which is 0.11 mV for
0.544 um every 10 um. Along the tile's M6 pins (0.288 um every 5.4 um)
the current then runs at most 5 um to the nearest M7 strap, for another
0.33 mV. Each M7 strap blocks 10 tracks, so the straps take 20 of every
156 tracks, 13% of M7, which the cluster's vertical signals can spare.

Vias
----

The vias between M6 and M7 have a cut pitch of 0.078 um and those between
M8 and M9 one of 0.114 um, because pdngen's default arrays break the kit's
cut spacing there. Each crossing of a 0.544 um M7 strap with a 0.288 um
pin of a tile carries about 0.1 mA (a tile's 56.5 mA over some 540
crossings of each net), so the vias add well under 0.1 mV.

Spine and SRAM grid
-------------------

The spine's cells take 9.6 mW over some 42,000 um2, about a tenth of a
tile's density, so its own grid is sparse and leaves M4 and M6 to the
east-west buses: M1 and M2 rails along the rows, M5 straps of 0.12 um with each net
every 5.4 um (so that the rows of the middle channel reach both nets), and
M6 straps of 0.288 um with each net every 10.8 um. M7 crosses the M6
straps.

The eight reorder SRAMs stand in one row of 8.36 x 28.0 um macros at the
east end of the spine, 7.8 um apart. Sign-off charges each its Liberty
power plus the 3 mW of the budget, 8.5 mW under the virus load, so the row
draws 68 mW. Their supply pins are M4 bars across each macro. Each has a
grid of its own: M5 straps of 0.12 um every 1.08 um that join the bars,
M6 straps of 0.288 um every 2.16 um, and M7 straps of 0.544 um every
2.0 um, which meet the cluster's M8 straps. The rows in the channels
between them are 5.6 um long, so over the row and 8 um to either side the
spine's M5 has a strap of each net every 2.16 um, and no rail end there
lies more than about 1 um from a strap of its net.

Tile grid
---------

The tile is fed over its M6 straps, which are its supply pins, and its
share of the drop runs from those pins to its cells and SRAMs. Sign-off
puts the tile's virus power at 65.2 mW, 51.8 mW of it in the six SRAMs,
because each SRAM counts the internal power of its Liberty view on top of
the specification's 6 mW or 3 mW. A register file thus draws 8.5 mW over
8.36 x 33.6 um, about 30 uW/um2, while the logic draws 13.4 mW over the
rest of the core, about 0.9 uW/um2.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width and gap (um)
     - pitch (um)
     - span
   * - M1, M2
     - rails along the rows
     - 0.018
     - one row
     - every row
   * - M5
     - VDD and VSS pairs
     - 0.12 and 0.072
     - 5.4
     - the whole core
   * - M5
     - pairs midway between those
     - 0.12 and 0.072
     - 5.4
     - between the weight SRAMs' pin edges (x 16.99 to 154.92 um)
   * - M5
     - pairs of each register file's own grid
     - 0.12 and 0.072
     - 1.08
     - over each register file, joined to all its M4 bars and to M6
   * - M5
     - single straps, 13 in all
     - 0.12
     -
     - within 0.8 um of each row end at an SRAM's keep-out
   * - M6
     - VDD and VSS pairs, the supply pins
     - 0.288 and 0.096
     - 5.4
     - the whole core
   * - M6
     - pairs midway between those, also pins
     - 0.288 and 0.096
     - 5.4
     - over the array's rows (y 39.89 to 107.19 um)

Vias join M1 to M2, M2 to M5 and M5 to M6. The supply pins of every SRAM
are M4 bars across its width, 45 of each net on a register file. The
weight SRAMs' bars are joined by the core's M5 straps that cross them.

Current is highest where the multipliers meet the SRAM read ports and the
column sums meet the accumulator SRAMs, and the array's clock buffers crowd
at the same SRAM edges. Three parts of the grid serve these places. The
dense M5 and M6 straps cover the array and the queue SRAMs. Each register
file's own pairs join every bar at eight places along its width, so that no
bar carries current more than about 0.5 um, and take the current straight
up to the M6 pins. Rows end at each SRAM's keep-out, and a cell at a row end
is fed over its rails from one side only. Where the nearest strap of a net
falls inside the keep-out, the grid stage adds a strap of that net just
inside the rows, builds the grid again, and stops if any rail end is still
more than 0.8 um from a strap of its net.

The first grid had neither the register files' own straps nor the row-end
straps, and its first sign-off read 0.439% on VDD and 0.427% on VSS at the
lower accumulator SRAM. Each bar of that SRAM met only three straps of its
net, and the SRAM stands below the dense M6 band, so its current also ran
up to 2.7 um along each M5 strap to the nearest pin. The queue SRAMs, which
draw the same inside that band, read 0.24%. Row ends beside the queue and
accumulator SRAMs, fed over 1.9 to 2.7 um of rail, read up to 0.32%.
Extending the dense M6 band over the accumulator SRAMs instead doubled the
M6 tracks taken below the array (28.5% against 13.5%) and, in an analysis
of the placed tile after its clock tree, still left 0.40% at a row end.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first grid
     - this grid
   * - VDD drop
     - 0.439% (3.07 mV)
     - 0.236% (1.65 mV)
   * - VSS drop
     - 0.427% (2.99 mV)
     - 0.236% (1.65 mV)
   * - worst place, both nets
     - ``u_accumulate.u_low`` at (53.5, 23.2) um
     - ``u_accumulate.u_low`` at (53.5, 23.2) um
   * - worst cell outside the SRAMs
     - 0.32% (VSS, a clock buffer at a row end beside the queue SRAMs)
     - 0.17% (VSS)
   * - M5 tracks taken across the array (y 60 um, x 45.36 to 154.92 um)
     - 328 of 2,283 (14.4%)
     - 347 (15.2%)
   * - M5 tracks taken over each register file
     - 24 of 174 (13.8%)
     - 48 (27.6%)
   * - M6 tracks taken below and over the array
     - 84 of 620 (13.5%), 300 of 1,052 (28.5%)
     - unchanged
   * - global route of the tile
     - no overflow, 15.8% of tracks used
     - no overflow, 15.9% of tracks used

A track counts as taken when a wire of the minimum width on it would come
closer to a strap than the minimum spacing. The figures rest on the SRAMs'
typical-only models and on the specification's SRAM figures, so they are
estimates. The maps below show the drop of every cell and SRAM of the
routed tile in squares of 1 um, from sign-off's analysis at 0.70 V, drawn
by ``scripts/ir_map.py``. An SRAM is a single node at its centre, drawn
three squares wide.

.. figure:: ../images/tile_ir_before_VDD.png

   VDD drop of the first grid

.. figure:: ../images/tile_ir_before_VSS.png

   VSS drop of the first grid

.. figure:: ../images/tile_ir_after_VDD.png

   VDD drop of this grid

.. figure:: ../images/tile_ir_after_VSS.png

   VSS drop of this grid

Early drop analysis
-------------------

``make cluster-ir`` analyses the drop of each rail on the grid of the
floorplan, with the load and feed points above, in OpenROAD, whose
analysis sign-off runs. It writes the drop at every instance's supply
pins, a summary by kind of load and a map of each rail
(``build/cluster/reports``: ``summary.txt``, ``VDD.ir_map.png`` and
``VSS.ir_map.png``, drawn against the cluster's 2.0%), which are the
cluster's record from before the hot-spot work. The analysis
treats all pins of one instance as one node, so a tile's drop is one
figure for the whole tile. The figures rest on the estimated load and on
the SRAMs' typical-only figures, so they are estimates.

OpenROAD adds to the load that ``set_pdnsim_inst_power`` gives an
instance the power that its own power analysis finds for it from Liberty.
With no clocks and default activity this charged each reorder SRAM about
0.27 W from its internal power, so an earlier analysis that read the cells'
and SRAMs' Liberty views found 58% of drop in OpenROAD and 0.81% in the
router's own analysis of the same DEF. The analysis therefore reads only the tile's
timing view, which sets the units and carries no power, and stops if the
views carry any. The grid, the layer resistances (as in sign-off, with
0.4 ohm a square on M8 and M9), the connections of every SRAM and tile pin
and the feed points were found to be the same in both tools.

OpenROAD also attaches the load of a hardened block at the centre of each
of its supply pin shapes, as sign-off's analysis does. The tile's abstract
gives each of its M6 straps as one shape across the whole tile, so each
tile's current enters the grid along the tile's vertical centre line,
while the router's analysis spreads it along the straps. The table gives the
worst drop of each kind of load for the floorplan of the present die.

.. list-table::
   :header-rows: 1

   * - run
     - tool
     - load
     - tiles
     - reorder SRAMs
     - spine cells
   * - the tile's abstract as written
     - OpenROAD
     - estimate, 39.55 mW a tile
     - 1.96% VDD, 2.01% VSS (``u_tile_7``, ``u_tile_4``)
     - 0.87%, 0.89%
     - 0.72%, 0.74%
   * - the same
     - the router
     - estimate
     - 0.72%, 0.81%
     - 0.74%, 0.72%
     - 0.63%, 0.59%
   * - supply pins cut into pieces of 10 um
     - OpenROAD
     - estimate
     - 0.29%, 0.30%
     - 0.70%, 0.68%
     - 0.55%, 0.52%
   * - the tile's abstract as written
     - OpenROAD
     - 65.2 mW a tile
     - 3.21%, 3.31%
     - 1.02%, 1.06%
     - 0.97%, 0.98%
   * - supply pins cut into pieces of 10 um
     - OpenROAD
     - 65.2 mW a tile
     - 0.47%, 0.49%
     - 0.77%, 0.74%
     - 0.63%, 0.57%

The 65.2 mW are the power that the tile's own sign-off run reported for
its virus workload, 1.65 times the estimate, which sign-off charges to
each tile here. With the abstract as written the tiles miss the cluster's
2.0% at that load, and the map of the floorplan shows ``u_tile_4`` over
the limit already at the estimate. With the tile's supply pins given as
pieces of at most 10 um (a copy of the abstract made for this analysis
alone, with the same metal), the worst drop of each rail reads 0.70% and
0.68% in OpenROAD against 0.74% and 0.81% in the router, and the worst
drop at the measured tile power is 0.77%, at the reorder SRAMs. The tile's
abstract must therefore give its supply pins in such pieces. The spreading
in M8 and M9 from the pads is most of the rest, as the derivation above
expects.

The routed cluster was then analysed by sign-off under the simulated
virus activity of the whole cluster (0.6 W). It read 2.13% on VSS in the
channels between the reorder SRAMs, where the floorplan analysis had
assumed a third of the SRAMs' power, and 1.44% once M8 and M9 were widened
and the grid over the SRAM row made denser (run record on the SRAM row).
The tile's drop below its pins is covered by the tile's own sign-off.
