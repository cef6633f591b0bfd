top-12: supply mesh on M8 and M9, and the ECO stage
====================================================

The whole run signoff-2 found a static drop of 3.41% on VDD and 3.40% on VSS at the top, against
its share of 2.0%, with the worst drop at the pins of the north tile row. Each rail then had one
1.6 um strap on M8 and one on M9 per bump row and column. M9 has about 0.4 ohm a square, so a strap
of that width is about 0.25 ohm/um, and the tiles' current crossed up to 25 um of it to reach the
nearest M7 strap over a tile.

Cause and fix
-------------

The drop map of signoff-2 showed the supply sagging between the bump columns everywhere, deepest
over the tiles, which draw 62 of the 90 mW. M8 and M9 carry supply alone, so both layers now hold a
mesh of 2 um VDD and VSS straps at a pair pitch of 6.25 um, eight pairs to the 50 um bump pitch,
centred on the bump columns and rows. Every 16 um pad then lies over two straps of its own rail, and
the feed points (``scripts/bump_sources.py``) sit on those straps that lie wholly under the pad.
The first try of a denser strap group, in signoff-2, stacked three straps per rail with a separate
pitch each; a single pattern of pairs at one pitch keeps every strap.

The drop now comes mostly from the M7 straps and the vias into the tiles' M6 pins. The IR map of
the final layout (``make handoff``, ``ir/rasterizer_VDD.png``) shows the top grid around the tiles
at 1 to 2 mV and the tiles' own nodes at 4.3 to 7.5 mV. The tile columns differ by up to 3 mV with
the phase of the M7 pairs (pitch 10.8 um) against each tile's origin: columns 0 and 2 sit 1.2 to
1.6 um past a VDD strap and see 6.7 to 7.5 mV, columns 1 and 3 sit 6.4 to 6.8 um past one and see
4.3 to 5.4 mV, since the tile pitch of 113.184 um is 5.184 um off a multiple of 10.8. On VSS,
whose straps lie 5.4 um further, columns 1 and 3 are the worse ones (6.3 to 7.7 mV). M7 straps
placed by each tile's own grid at the better phase would take the worst drop down further. That was
not tried, because the top is within its share with 0.8 points to spare. Spreading the clock
buffers was not needed either: the drop inside a tile stays at its own run's 0.29%.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (1.6 um straps per bump)
     - top-12 (2 um mesh, 6.25 um pairs)
   * - worst drop, VDD
     - 3.41% (21.5 mV)
     - 1.18% (7.46 mV)
   * - worst drop, VSS
     - 3.40% (21.4 mV)
     - 1.22% (7.68 mV)
   * - largest current in one grid segment
     - 4.70 mA
     - 1.99 mA (VDD), 2.10 mA (VSS)
   * - per tile instance, top plus tile
     - 2.59% to 3.70%
     - 0.76% to 1.50%
   * - power
     - 89.8 mW
     - 89.9 mW

Both worst drops are still at the pins of the north tile row (``u_tile_6`` on VDD and ``u_tile_7``
on VSS), now within the 2.0% share with 0.8 points to spare. The per-tile figures come from
``make ir-instances`` over the voltage files of this run and of the tile's whole run, against the
2.4% that a tile instance may see at the workload's power:

.. code-block:: text

   instance   rail  top mV  top %  tile mV  tile %  total mV  total %
   u_tile_6   VDD     7.47  1.185     1.81   0.287      9.27    1.472
   u_tile_7   VSS     7.68  1.219     1.75   0.278      9.43    1.497
   ir-instances: limit 2.4% of 0.63 V (15.12 mV), 16 checks passed

Timing ECO
----------

The same run read hold 3.5 ps short at FF on 20 endpoints, all write data inputs of the SRAMs,
where the flow had read 1.8 ps short after detailed routing. A new stage (``flow/eco.tcl``) repairs
setup and hold on extracted wires of the routed database, with a hold margin of 5 ps, legalizes, and
gives the router only the nets of cells that are new, resized or moved.

.. list-table::
   :header-rows: 1

   * - Flow figure (extracted)
     - After routing
     - After the ECO
   * - worst setup slack, SS
     - -3.4 ps
     - +8.5 ps
   * - worst hold slack, FF
     - -1.8 ps
     - +7.8 ps
   * - cells
     - 35,529
     - 38,246
   * - router markers
     - 0
     - 0

The ECO added 2,717 hold buffers for 154 endpoints under the margin and rerouted 293 existing nets
besides the new ones. Of the 6,682 hold buffers in the final layout, 2,111 drive an SRAM write data
input directly and 979 the inverter in front of one, since every SRAM input needs about 50 ps of
hold; 932 drive a scan input. A first ECO with a margin of 8 ps added 4,153 buffers for 331
endpoints. Sign-off read hold 1.7 ps worse than the flow on the routed layout, so 5 ps leaves room
with fewer buffers.

The IR figures above are from the layout before the ECO, and the whole run after it (signoff-3)
measures the final one.
