March diagnosis ECO of release 1.1
==================================

Release 1.1 adds a sticky failure bit for each SRAM to the march test
(tile ``STATUS`` bits 9:4, cluster ``RBIST`` bits 10:3) as a functional ECO
on the final 1.0 databases. The runs below were made on 2026-12-21 at
commits ``18d5828`` to ``3abbd24``, on a build whose 1.0 layouts carry the
1.0 checksums.

First attempt: the whole patched netlist
----------------------------------------

The router's netlist update was first given the whole patched synthesis
with the 1.0 scan chains carried over. It changed 15 register inputs as
expected, but it also rebuilt parts of five processing elements'
multipliers, whose synthesis differed gate by gate from 1.0's although
their function is the same, and the tile then missed setup at SS::

  u_array.g_column[0].g_cell[1].u_pe.product[14]$_DFF_P_/D  -173.32 (VIOLATED)
  u_array.g_column[0].g_cell[1].u_pe.product[15]$_DFF_P_/D  -161.11 (VIOLATED)
     2    2.78   42.73   82.99  718.78 v _59355__eco7071/Y (AO332x1_ASAP7_75t_R)

The netlist that the stage is given is now the final 1.0 netlist with only
the changed endpoints' cones copied from the patched synthesis
(``scripts/eco_target.py``). An endpoint has changed when it is new or its
cone reaches other registers, SRAMs or ports than in the 1.0 synthesis.
The synthesizer restructures the whole block when any part changes, so
cones are compared by what they reach, not gate by gate.

.. list-table::
   :header-rows: 1

   * - level
     - changed endpoints
     - new registers
     - removed registers
     - cells copied
   * - tile
     - 14 (6 new bits, ``cfg_rsp_rdata[9:3]``, ``u_results.data_pointer[2]``)
     - 6
     - 1 (``u_bist.failed``)
     - 604
   * - cluster spine
     - 25 (16 new bits, ``u_bridge.rdata[10:2]``)
     - 16
     - 2 (``u_reorder_bist.failed``, ``u_registers.rbist_fault``)
     - 465

``u_results.data_pointer[2]`` reaches other registers in the patched
synthesis than in 1.0's without a change of function, so its cone was
copied too; the netlist update found it equal and kept it.

The ECO stage
-------------

Figures of the stage (``flow/tile/march_diagnosis.tcl``,
``flow/cluster/march_diagnosis.tcl``), in the flow's extraction, slews over
the kit's limit (the cluster counts those within 30 ps of it, as its 1.0
routed stage does):

.. list-table::
   :header-rows: 1

   * - level
     - after the change
     - repair
     - after the repair
   * - tile
     - setup -4.0 ps, hold +8.8 ps, 19 slew misses on one net (the start
       of the march, now also clearing the six bits)
     - 1 buffer
     - setup +19.4 ps, hold +8.8 ps, no miss
   * - cluster
     - setup -241.7 ps, hold +10.4 ps, 157 slew and 2 load misses on the
       copied cones, whose unbuffered gates span the spine
     - 23 new cells sized, 186 buffers on 104 new nets
     - setup +4.8 ps, hold +10.4 ps, 1 slew within 30 ps of the limit

Repair ran with every standing cell, and every net that reaches no new
cell, held as they are, so it buffered and sized only what the change
brought.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - tile 1.1
     - cluster 1.0
     - cluster 1.1
   * - cells added / removed / moved
     - --
     - 275 / 438 / 0
     - --
     - 381 / 117 / 0
   * - nets rerouted
     - --
     - 1,100
     - --
     - 1,786
   * - setup at SS
     - +26.7 ps
     - +26.7 ps
     - +10.5 ps
     - +11.2 ps
   * - hold at FF
     - +8.8 ps
     - +8.8 ps
     - +10.5 ps
     - +6.4 ps
   * - drop under the virus
     - 0.237%
     - 0.237%
     - 1.49%
     - 1.49% (release run, *Release 1.1*)
   * - power under the virus
     - 79.06 mW
     - 79.07 mW
     - 736.4 mW
     - 736.6 mW
   * - cell area
     - 6,347 um2
     - 6,339 um2
     - 10,629 um2
     - 10,656 um2

The cluster's worst hold at FF, +6.4 ps against 1.0's +10.5 ps, is the
scan link from ``u_registers.rbist_running`` to the scan input of
``u_bridge.tiles_quiet``: the chain closed over the removed register
``rbist_fault``, which stood between them in 1.0.

The tile's run is ``signoff run signoff/tile_march_diagnosis.toml`` with
the patched synthesis as its synthesized netlist: every check passed but
the record, which had no row yet, and the equivalence check, which left
the next state of 44 product registers of the multipliers undecided
against the patched synthesis. With the ECO's target netlist as the
synthesized netlist, equivalence passed (6 of 6 items) and so did the RTL
check against the patched RTL, in which 389 of 29,653 compare points rest
on random runs, the multipliers' product registers among them, as in 1.0.

The cluster's run (the same, with ``--record``) passed 29 checks, the
design's equivalence with the patched synthesis among them, and failed
only ``levels``, because no passing run of the changed tile existed yet;
its drop (1.36%) and power (104.0 mW) counted the tiles at no power for
that reason and are not the ECO's figures. Its DRC ran on 409 of the die's
2,044 windows, as 1.0's did. A later run of the figure checks alone with
``--record``, after the tile's, counted each tile at the 79.07 mW of its
own run and gave 736.6 mW.
