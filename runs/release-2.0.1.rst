Release 2.0.1
=============

Release 2.0.1 is release 2.0 with the control slave's registers taken off
the asynchronous mask of the control port, and the cluster implemented
again from synthesis. The tile is unchanged: its final DEF has the checksum
of release 2.0's (``f33c4235438448a7...``). The release run is ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` in a fresh clone
of commit ``b954d9e`` beside the lock, with an empty build folder, on a
machine of 15 cores and 48 GB, on 2026-12-22, followed by ``make handoff
THREADS=8`` on the same build.

The control reset near an edge
------------------------------

Release 2.0 closed the control port at once when ``rst_ctl_n`` fell by
masking the five ready and valid outputs with the output of the control
synchronizer's first stages, which clear without a clock. ``ctl_axil``
also judged its handshakes on the masked signals, so the mask reached
through logic the D pins of ``request``, ``request_write``,
``request_address``, ``state`` and the handshake registers, and the enable
of the write data's clock gate. Those registers take the reset two
``clk_ctl`` edges later, and nothing timed the mask's paths. A fall of
``rst_ctl_n`` just before the edge of a write's data handshake could then
raise ``request`` while the data gate had already closed, and the bridge
would perform the write with the previous write's data, or with an address
of old and new bits. A simulation without delays cannot show it, since
every register sees the mask fall at once.

In 2.0.1 the mask drives the five outputs and nothing else. The slave's
handshakes, its read acceptance and its response use the unmasked ready
and valid registers, which change only on clock edges, so an access whose
handshakes the slave completes before its registers take the reset is
performed with its own address and data, and its response is masked
(interface specification, *Resets and the control port*).

``make check-reset-stages`` follows the combinational fanout of every
register with an asynchronous clear in the cluster's synthesized netlist:

============================================  ==============  ============
first stage                                   release 2.0     2.0.1
============================================  ==============  ============
``u_control_reset.sync_n[0]``                 next stage      next stage
``u_control_reset.sync_n[1]``                 next stage and  next stage
                                              30 pins         
``u_core_reset.sync_n[0]``, ``sync_n[1]``     next stage      next stage
============================================  ==============  ============

The 30 pins of release 2.0 (its RTL synthesized in a scratch folder) are
the data gate's ``ENA``, ``request_address[19:2]``, ``state[2:0]``,
``request``, ``request_write``, ``address_taken``, ``data_taken`` and the
five handshake registers. The fault run synthesizes a copy of the RTL with
the write data's handshake taken from the masked ``wready`` and fails on
nine pins, the gate's ``ENA`` and ``request`` among them. ``make
check-md-control-cut`` and its fault run pass as before.

The cluster built again
-----------------------

The first build of the new netlist (commit ``35f95c2``) met timing in the
flow, +20.2 ps setup at SS and +7.7 ps hold at FF, but ``make
check-cluster-skew`` measured 120.1 ps against 100. The latest registers,
the reorder march test's failure bits and port 0's read header at 560.3 ps,
sat two levels below a tree net that also carried seven of the eight SRAM
clock buffers, 100 um apart, which the clock step hangs one level above
their nearest leaf:

.. code-block:: text

   22   52.9   53.9   38.9  406.2 ^ clkbuf_leaf_15_clk/Y (BUFx16f_ASAP7_75t_L)
    5   30.9   62.1   92.1  498.3 ^ clkbuf_9_7__f_clk/Y (BUFx8_ASAP7_75t_L)
   16   12.4   30.2   57.7  556.0 ^ clkbuf_leaf_76_clk/Y (BUFx8_ASAP7_75t_L)

The tree builder had balanced that branch without the SRAM buffers. They
now hang from a ``BUFx16f`` of their own beside the net's driver, fed from
the same net (commit ``db51dbe``), and the upsizing of that driver, which
answered the same load in release 2.0, is gone.

That layout's sign-off check of routing then failed on two faults that
the router had reported and left: ``scan_in[0]``'s M7 pin stands 48 nm east
of tile 5, whose abstract obstructs M6 up to its boundary, and the router
took the net down to M6 there to reach its buffer in the channel rows:

.. code-block:: text

   Metal Spacing/M6: inst:u_tile_5 and scan_in[0] at 358.571 27.152 um
   Lef58SpacingEndOfLine/M6: inst:u_tile_5 and scan_in[0] at 358.571 27.152 um

The router's own repair of markers found no answer in windows of up to 14
pitches, and a strip of M6 blocked beside the tile left the same fault and
shorted other nets' wires (both scratch runs on the routed database). The
ECO stage now moves the one cell on the net of each port whose pin stands
within 0.2 um of a tile's side into the spine's first row above the pin
(commit ``50f504d``), five ``scan_in`` buffers here, and routes their nets
again: the router ends with no violation.

================================  ==============  ==============  ==============
figure                            first build     clock fixed     ECO
================================  ==============  ==============  ==============
setup at SS, hold at FF (flow)    +20.2, +7.7 ps  +18.4, +10.1    +18.4, +10.1
skew of ``clk``                   120.1 ps        60.1 ps         60.1 ps
router faults left                not read        2               0
================================  ==============  ==============  ==============

On the last layout flat timing across the hierarchy gave +18.5 ps setup at
SS and +7.4 ps hold at FF in function and shift, the SLVT share 0%, the
channels 9.504 um, and the four-state check and the scan shift through all
21 chains passed (working tree of ``db51dbe``, before the ECO, which moved
five buffers and rerouted their nets only).

Run
---

- 20:11 to 20:18: both layouts from synthesis (``make tile-views
  cluster-gds``), 428 s. The final DEFs have the checksums of the build in
  the working tree (tile ``f33c4235438448a7...``, cluster
  ``88e687e5a237533e...``).
- 20:18 to 20:39: the tile's sign-off.
- 20:18 to 20:27: the lane of own checks, beside it.
- 20:39 to 21:50: the cluster's sign-off, 71 minutes, most of them in DRC
  over 409 windows. The run ended ``rc=0`` at 21:50, 5,909 s after it
  started, with ``33 passed, 0 failed`` over its three lanes.
- 21:50 to 22:02: ``make handoff``, ``rc=0``.

Verdicts
--------

- Tile: ``SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, with ``"release": true``. Its figures are
  release 2.0's: setup +30.9 ps at SS, hold +7.4 ps at FF, power 72.17 mW,
  drop 0.237%, mutants 28 of 30 and 19 of 20.
- Own checks: ``29 passed, 0 failed``, the 27 of release 2.0 and ``make
  check-reset-stages`` with its fault run. Skew: tile 25.5 ps, cluster
  60.1 ps, ``clk_ctl`` 2.7 ps. Flat timing: +18.5 ps setup at SS and +7.4
  ps hold at FF, in function and shift. SLVT 0.00% at both levels,
  channels 9.504 um, scan shift through both chains of the tile and all 21
  of the cluster.
- Cluster: ``SIGNOFF PASS cluster: 30 passed; not applicable: frozen,
  antenna, rebuilt, faults``, with ``"release": true``. Levels 1 of 1,
  record 29 of 29 and goals 5 of 5 (power 681.24 mW, at most 692.4).
  Setup +16.6 ps at SS, hold +9.5 ps at FF, drop 1.47% (``VSS``; ``VDD``
  1.45%), mutants 28 of 30 and 20 of 20 with release 2.0's two survivors,
  coverage 3 of 3, crossings 4 of 4, clocks 16 of 16, DRC 3 of 3 and LVS 7
  of 7.
- Hand-off: both Liberty checks passed at the slow, typical and fast
  corners (tile 1,328 and cluster 3,944 port arcs within 5 ps or 3%), both
  fault runs were caught, the virus activity annotated all 1,271,787 pins
  of the two netlists, and the manifest names commit ``b954d9e``.

Not run
-------

No simulation with delays of a control reset that falls near a ``clk_ctl``
edge was run; the structural check stands for it. The sign-off's DRC drew
409 of the cluster's 2,044 windows, as in release 2.0.

Drop
----

The drop maps of the cluster's sign-off analysis, drawn by
``scripts/ir_map.py`` from its voltage files:

.. image:: ../doc/images/cluster_ir_2.0.1_VDD.png
   :alt: static drop on VDD of the routed cluster of release 2.0.1
   :width: 800

.. image:: ../doc/images/cluster_ir_2.0.1_VSS.png
   :alt: static drop on VSS of the routed cluster of release 2.0.1
   :width: 800
