Tile layout
===========

The tile (``mma_tile``) is hardened once and placed eight times in the
cluster. Its die is 171.936 x 107.460 um (1.6:1) with every port on the
south edge in its own frame, signals on M1 to M6, and M6 power straps as its
supply pins. This part of the specification gives the outline, the
placement of the six SRAMs, the pin plan, the power grid, the clock tree,
scan, the layout flow from synthesis to GDS and the tile's views. Figures
marked as measured come from the runs named in Results. Figures that rest
on the SRAMs' typical-only models are estimates.

Outline
-------

The outline is derived from the synthesized netlist. The die is a 1.6:1
rectangle, and the core, which keeps one row (0.27 um) off the die on every
side, is the smallest whose cells and SRAMs fill it to no more than the
starting utilization of 54%. The scan flops count, because the floorplan
swaps them in before it sizes the core. The core is a whole number of rows
(0.27 um) and of sites (0.054 um), and the floorplan stage computes it from
the netlist's area on every run and writes it to ``build/tile/outline.txt``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - logic cells
     - 34,862
     - synthesis, all cells but buffers and ties
   * - cells as synthesized
     - 5,230.9 um2
     - cell area of the netlist, plain flops
   * - scan flops
     - 694.6 um2 more
     - 9,528 flops swapped for the scan flop of the same drive
   * - SRAMs
     - 3,932.5 um2
     - 2 x 16.72 x 84.0 um and 4 x 8.36 x 33.6 um
   * - cells and SRAMs
     - 9,858.0 um2
     - the sum of the three rows above
   * - core needed
     - 18,255.6 um2
     - 9,858.0 / 0.54
   * - core
     - 171.396 x 106.920 um, 18,325.7 um2
     - 396 rows of 3,174 sites, the fewest rows that reach the core needed
   * - die
     - 171.936 x 107.460 um, 1.6000:1
     - the core and 0.27 um on every side
   * - utilization
     - 53.8%, 54.2% with taps
     - 9,858.0 / 18,325.7, and with the 2,491 taps and end caps of the
       floorplan as ``make check-tile-layout`` measures it
   * - keep-out
     - 2.0 um
     - a halo of no rows and no placement around every SRAM

With 395 rows the die would be 171.504 um wide and its core 18,233.3 um2,
too small by 22 um2. The planned outline of 156.0 x 97.2 um was sized for
the estimate of 26,000 cells, and the synthesized tile (34,862 logic cells)
filled it to 66%. The cluster floorplan must take the new outline, which
the tile's abstract (``build/tile/mma_tile.lef``) carries.

Macro placement
---------------

The data flow sets every position. The weight SRAMs feed the weight skew
of the array, the queue SRAMs feed its rows with activations, and the
column sums leave the array at row 7 for the accumulator SRAMs, whose
results go to the ports. The array is therefore laid out with row 0 at the
north edge and row 7 at the south, column 0 at the west and column 3 at the
east. A pair's first SRAM is the one whose name says ``low``, or the first
by name (``g_half[0]``).

.. list-table::
   :header-rows: 1

   * - SRAM
     - holds
     - lower left (um)
     - orientation
     - pin edge
   * - ``u_weights.g_half[0]``
     - weight rows 0 to 3
     - 0.272, 23.160
     - R180
     - east, read port north
   * - ``u_weights.g_half[1]``
     - weight rows 4 to 7
     - 154.920, 23.184
     - R0
     - west, read port south
   * - ``u_queue.u_low``
     - activations 0 to 3
     - 37.000, 73.560
     - R180
     - east, read port north
   * - ``u_queue.u_high``
     - activations 4 to 7
     - 37.000, 39.960
     - R180
     - east, read port north
   * - ``u_accumulate.u_low``
     - columns 0 and 1
     - 49.336, 6.288
     - MY
     - east
   * - ``u_accumulate.u_high``
     - columns 2 and 3
     - 142.584, 6.288
     - R0
     - west

The weight SRAMs stand flush with the west, east and north core edges with
their pins inwards, the array between them. Rows 0 to 3 lie in the north
half of the array, so the west SRAM is turned to bring its read port to its
north end, and the east one keeps it at its south end for rows 4 to 7. The
queue SRAMs stand in a column 20 um east of the west weight SRAM, facing the
array's west edge where activations enter the rows, with the activations of
rows 0 to 3 in the north one. The 20 um channel in front of the west
weight SRAM holds its pin escape and the first weight registers, and its
row pieces stay long enough for taps. The accumulator SRAMs stand 6 um
above the port edge at the outer ends of the array's two halves, 4 um in
from the array's edges, and face each other, so that the accumulate and
result logic lies between them under the columns that feed it. SRAM
placement snaps the pins to the M4 tracks, which moves an SRAM by up to one
track (0.048 um) north or south.

Each SRAM is also moved east or west by less than one M5 track (0.048 um),
away from the core edge, so that its pins lie midway between two M5
tracks. A first detailed route left 357 violations, all but one at the
east edge of ``u_accumulate.u_low``, where an M5 track ran through the
pins. The router then dropped its vias inside the pins, and their M4 cover
came too near the ends of the register file's M4 supply bars, which stop
0.024 um from the pins. With the pins between tracks the route ended with
no violation.

A first placement of the tile's RTL confirmed these facings: the cells on
each SRAM's signal nets lie on its pin side (``make check-tile-layout``).
In an earlier trial the east accumulator SRAM faced west from the middle of
the array, and the placer put its adders east of it, behind its back, which
moved it to the east end.

Pins
----

All 335 ports are on the south edge, on M5, at least four tracks
(0.192 um) apart. Each group faces the logic behind it. Every port but the
clock has a buffer of its own beside the pin, so that each pin sees one
known load or drive.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - bits
     - range on the south edge (um)
   * - dispatch
     - ``dsp_*``
     - 94
     - 0 to 49.336, under the queue SRAMs
   * - results
     - ``res_*``
     - 147
     - 57.696 to 142.584, between the accumulator SRAMs
   * - clock
     - ``clk``
     - 1
     - 85.468 to 86.468, the middle of the edge
   * - reset and test
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 7
     - 86.468 to 90.968
   * - configuration
     - ``cfg_*``
     - 86
     - 150.944 to 171.936, under the east weight SRAM

Power grid
----------

M1 and M2 rails of 0.018 um follow the rows. Pairs of VDD and VSS straps
run on M5 (vertical, 0.12 um wide, 0.072 um apart) and M6 (horizontal,
0.288 um wide, 0.096 um apart) at a pitch of 5.4 um over the whole core,
and the M6 straps are the tile's supply pins. Vias join M1 to M2, M2 to
M5 and M5 to M6. Each SRAM's supply pins are M4 bars across its width,
which the M5 straps cross and join.

The array draws the most current where its multipliers meet the SRAM read
ports, and its clock buffers crowd the same place. The grid is therefore
doubled there: a second set of M5 pairs stands midway between the first
from the west weight SRAM's pin edge to the east one's (x 16.99 to 154.92),
and a second set of M6 pairs over the array's rows, from the accumulator
SRAMs' north edges to the core's (y 39.89 to 107.19). The table counts the
routing tracks that the straps block, a track being blocked when a wire of
the minimum width on it would come closer to a strap than the minimum
spacing.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch of pairs
     - span
     - tracks taken
   * - M5
     - 5.4 um
     - west of the west weight SRAM's pins
     - 24 of 348 (6.9%)
   * - M5
     - 2.7 um
     - between the weight SRAMs' pin edges
     - 408 of 2,874 (14.2%)
   * - M5
     - 5.4 um
     - east of the east weight SRAM's pins
     - 24 of 349 (6.9%)
   * - M6
     - 5.4 um
     - below the array, y 0.27 to 39.89
     - 84 of 620 (13.5%)
   * - M6
     - 2.7 um
     - over the array's rows
     - 300 of 1,052 (28.5%)

The global route of the tile, with these straps in, ended without
overflow (Results). The specification estimates the tile's static drop at
0.25% against its share of 0.4%, and the tile's sign-off reads 0.236% after
the hot-spot work (run record of the tile's hot spot).

Clock gating and scan
---------------------

The five clock gates of the array come from the RTL, each an ``ICG`` cell
behind the ``clock_gate`` wrapper with its test enable on ``test_mode``:
``u_array.u_input_gate`` for the beat register and row skew, and
``u_array.g_gate[c]`` for column ``c``. Synthesis infers no others.

Synthesis maps every register to a plain flop with a scan twin, and the
floorplan stage swaps each for the scan flop of the same drive under the
same name, with its scan enable on ``scan_en``. No flop of the tile has an
asynchronous reset. The kit's scan flops have an inverted output only, as
the plain ones do, so the functional nets stay as they were and the chains
invert at every stage. After the first global placement the flops are
split by x into two chains of equal length, one for each half of the tile.
Each chain runs up and down 12 columns of its half from west to east, from
``scan_in[i]`` to ``scan_out[i]``, so links stay short and both ends lie
near the south edge. The scan enable gets its buffer tree from design
repair.

Clock tree
----------

One tree runs from the clock pin in the middle of the south edge to every
register, the five clock gates and the clock pins of the six SRAMs. It is
built of low-threshold buffers (``BUFx4`` to ``BUFx16f``, ``BUFx24`` at the
root), routed on M4 to M6 and held to 40 ps of skew, half the
specification's 80 ps, to leave room for routing and the cluster. The
SRAMs' clock pins are balanced with the registers, so no SRAM is clocked
ahead of the flops that feed it. The clock gates are reached about 130 ps
ahead of the last register, which shortens the time for their enables. The tree sets the latency that the port budgets
count from, so the constraints are read again once it is built, before any
repair. Hold is repaired at the slow and the fast corner together with
10 ps in hand, because hold inside the tile reads a few ps worse in flat
timing of the cluster than in the tile alone.

Constraints
-----------

``constraints/tile.sdc`` times ``clk`` at 1.0 ns (functional mode) and
10 ns (shift), with 30 ps of setup and 8 ps of hold uncertainty, 5% derates
on cells and nets, and 10% on the SRAMs, whose models have a typical view
only. Every tile port is registered inside the tile, and the spine spends
60% of the period on its side of a port: a lane register and the lane
multiplexer ahead of an input, up to 330 um of spine wire behind an output.
The tile thus has 1000 - 600 - 30 = 370 ps for buffers and wire at each
port. Shift mode takes 2 ns of its 10 ns outside, as at the cluster's test
pins. The earliest change on the spine side is a clock-to-output of its
flops, 20 ps. Port delays count from the mean clock arrival at the tile's
registers. Sign-off reads the file once for each mode, with ``scan_en``
and ``test_mode`` held by case analysis. Synthesis and layout read it with
no mode, which times the functional clock with both enables free, so that
shift paths are repaired for hold with the functional ones. The timing
views are written in mode ``views`` (environment variable
``TILE_SDC_MODE``), which is the layout mode without the driving cell at
the inputs.

Flow
----

Synthesis and each layout stage save their results under ``build/tile``.
A stage is redone when the content of its inputs changes, not their dates:
each source file has a checksum stamp under ``build/stamps``, which is
rewritten only when the file's checksum changes, and the stages depend on
these stamps and on the database of the stage before. A source that is
touched or checked out again unchanged redoes nothing, and a synthesis
that gives the same netlist redoes no layout stage. Note that ``make -n``
does not compare checksums, so it lists stages that a real run skips.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - saves
     - work
   * - synthesis
     - see ``tools/``
     - ``synth.v``
     - slow corner, LVT and RVT cells, registers kept by name and polarity
   * - floorplan
     - ``flow/tile/floorplan.tcl``
     - ``2_floorplan``, ``outline.txt``
     - scan flop swap, outline from the netlist's area, SRAMs, keep-outs,
       taps
   * - grid
     - ``flow/tile/pdn.tcl``, ``pins.tcl``
     - ``3_pdn``
     - power grid, pins
   * - global placement
     - ``flow/tile/global_place.tcl``
     - ``4_gplace``, netlist
     - timing-driven placement, scan stitching by location, checks
   * - detailed placement
     - ``flow/tile/detail_place.tcl``
     - ``5_dplace``
     - port buffers, design and timing repair, legal placement, checks,
       figures, a trial global route for congestion
   * - clock tree
     - ``flow/tile/cts.tcl``
     - ``6_cts``
     - tree, constraints read again, design, setup and hold repair
   * - global route
     - ``flow/tile/global_route.tcl``
     - ``7_groute``
     - global route, which fails on overflow, repair on its wires and an
       incremental route of the changes
   * - detailed route
     - ``flow/tile/detail_route.tcl``
     - ``8_route``
     - detailed route with antenna repair, antenna check, fill
   * - ECO
     - ``flow/tile/eco.tcl``
     - ``9_eco``
     - extraction, then one round of repair of whatever fails on the
       extracted wires, with an incremental route and new fill
   * - final
     - ``flow/tile/final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``mma_tile.spef``
     - extraction, checks, the netlist without fill and taps, figures
   * - GDS
     - ``flow/tile/merge_gds.py`` (KLayout)
     - ``final.gds``
     - the kit's cell layouts merged under the routed tile

The global placement stage fails on an unconstrained endpoint, a
constraint that matches nothing, a macro that is not fixed inside the core
on the manufacturing grid apart from the others, or a supply pin or grid
shape that is not connected. Later stages check the connected grid again
with the cells legal, and the global route fails on overflow. The make
targets for CI are ``tile-synth``, ``tile-gplace``, ``tile-equivalence``
(the global placement netlist against the RTL) and ``check-tile-layout``
(``scripts/check_layout.tcl`` on the detailed placement); ``make ci`` runs
them. ``check-tile-layout-faults`` shows the check failing on a copy of the
tile with planted faults (``tests/cases``). Each stage has a target of its
own (``tile-cts``, ``tile-groute``, ``tile-route``, ``tile-eco``,
``tile-final``, ``tile-gds``), and ``make tile-views`` builds the GDS and
all views.

The ECO stage repairs only what fails: limits by design repair, setup by
timing repair and hold by hold repair. The fillers come out, the changed
cells are legalized between the standing ones, the nets whose pins
changed are routed again and the fillers go back in. On the tile as it
stands nothing fails and the stage saves the routed tile unchanged. Its
repair was run once on a copy of ``8_route`` timed with 75 ps of setup
uncertainty in place of 30: setup went from -12.4 ps to +0.1 ps by sizing
26 cells, and the incremental route ended with no violation.

Views
-----

The tile is handed to the cluster as these views, all under
``build/tile``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written from
   * - abstract
     - ``mma_tile.lef``
     - ``5_dplace``: outline, signal pins on M5 at the south edge, the M6
       straps as ``VDD`` and ``VSS`` pins, M1 to M6 blocked over the die
   * - timing
     - ``mma_tile_slow.lib``, ``mma_tile_typical.lib``,
       ``mma_tile_fast.lib``
     - ``final.odb`` with ``mma_tile.spef``, one corner in each session
   * - netlist
     - ``final.v``
     - ``final.odb``, without fill and taps
   * - parasitics
     - ``mma_tile.spef``
     - the extraction of ``final.odb``; the kit has one set of rules, so it
       serves every corner
   * - layout
     - ``final.gds``, ``final.def``
     - ``final.def`` and the kit's cell layouts

Nothing in the abstract changes after placement, so it is written from the
detailed placement (``make tile-lef``) and the cluster can be floorplanned
before the tile is routed. Each timing view is written in a session with
its corner alone, because with several corners loaded a view would take
the slow corner's clock-to-output. Its constraints leave out the driving
cell at the inputs, whose delay a model would count into every arc. The
SRAM models have no layout, so the GDS holds them as empty cells of their
outline.

Results
-------

These figures come from one run of ``make tile-views`` with 6 threads, from
synthesis to the views in about 3 minutes, on the RTL of the working tree,
and from ``signoff run signoff/tile.toml --only slack,electrical,clocks``
on its ``final.def`` (about 10 minutes). Timing up to the global route is
on estimated wires, from the ECO stage on extracted wires. Setup is at the
slow corner and hold at the slow and fast corners together, with scan_en
and test_mode free.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - route violations
     - cell area (um2)
   * - ``5_dplace``
     - +24.8
     - 0
     - +11.4, ideal clocks
     - none (trial)
     -
     - 10,165
   * - ``6_cts``
     - +29.9
     - 0
     - +10.0
     -
     -
     - 10,269
   * - ``7_groute``
     - +20.6
     - 0
     - +11.8
     - none
     -
     - 10,314
   * - ``8_route``
     -
     -
     -
     -
     - 0, no antenna violation
     - 10,314
   * - ``final``
     - +32.6
     - 0
     - +10.6
     - none
     - 0
     - 10,314

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - logic cells after synthesis
     - 26,000 (estimate)
     - 34,862
   * - outline
     - 1.6:1 at 54% starting utilization
     - 171.936 x 107.460 um, 54.2% with taps at the floorplan
   * - flops
     -
     - 9,528, all in two chains of 4,764
   * - setup slack, functional, SS (sign-off)
     - not negative
     - +40.2 ps
   * - hold slack, FF, both modes (sign-off)
     - not negative
     - +9.7 ps
   * - clock skew within the tile (sign-off)
     - at most 80 ps
     - 17.9 ps, latency 174 ps at SS
   * - port registers off the mean clock arrival (sign-off)
     - as sign-off's clocks check asks
     - 6.5 ps at most
   * - clock slew at the registers (sign-off)
     - as sign-off's clocks check asks
     - 34.1 ps
   * - sign-off checks slack, electrical, clocks
     - pass
     - pass (36, 13 and 10 items)
   * - global route
     - no overflow
     - no overflow, 15.8% of tracks used, tightest 118% at
       (37.6, 43.3) um beside the south queue SRAM
   * - detailed route
     - no violation
     - none, no antenna violation, 229,840 um of wire
   * - SLVT cells
     - at most 28%
     - 0% (LVT 15.8%)
   * - equivalence of the global placement netlist
     - proved
     - proved
   * - layout check
     - all pass
     - all pass

After routing the tile holds 38,609 cells with a function: 9,528 flops,
2,937 buffers (among them 253 in the clock tree, 332 at the ports and
1,316 that hold repair inserted) and 26,144 other cells. Of these, 10,473 are single inverters, 7,753 of them
right behind a flop's output, because the kit's flops have an inverted
output only. There are 2,491 taps and end caps and 48,703 fill and
decoupling cells. The tile is 34% over its cell estimate, which the
outline now takes in. The slowest path at sign-off runs through a
multiplier of the array into a product register.

Not run: the tile's static drop, DRC and LVS of ``final.gds``, gate-level
simulation of ``final.v`` and the rest of sign-off. The SRAM paths are
estimates, because their models have a typical view only.
