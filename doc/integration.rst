Integration notes
=================

The rasterizer is delivered as a hard block for the acquisition ASIC, which places four of them, one
per input channel. The block is 472.176 um wide and 337.770 um tall and holds eight histogram tiles
and 16 SRAM macros. This page gives what chip integration needs to place, supply, clock and test it.

Figures come from the sign-off of both levels in ``runs/signoff-5.rst`` (release 1.1, ``make signoff``
on a clean clone of commit 2f86b63) and from the project's own checks made in the same run on the
same layouts. The SRAM has a typical view only, which serves every corner, so a figure
that rests on it is marked as an estimate.

Revisions
---------

Two revisions of the block exist, and the IDCODE register tells them apart: its version field (bits
31:28) reads 0 on parts of release 1.0 or 1.1 and 1 on parts of release 1.2 (0x15241001). Release 1.2
adds the STATUS_CLEAR instruction (code 1011, which version 0 takes as BYPASS) and changes nothing else
that integration sees. Ports, pins, outline, supply straps, bump use and placement rules are the same,
and so are the port budgets and clock pins. A chip that may carry either revision should read IDCODE
before it loads 1011, and a host that adds STATUS readings must use STATUS_CLEAR on version 1 parts
alone (:doc:`interface`).

The views of release 1.2 come from ``make handoff-eco1`` of commit 7be2699, which takes the ECO's
layout and its sign-off run (``build/signoff/rasterizer_eco1``) in place of release 1.1's. Their LEF is release 1.1's, byte for
byte, and their Liberty has the same pins and arcs. Output delays move by less than 1 ps. Setup and
hold constraints at some inputs move by up to 31 ps at SS (``scan_in[2]``) and 15 ps at FF
(``acq_tdata[71]``), where the ECO's hold repair added delay cells (``runs/signoff-6.rst``).

Revision B, which is laid out but not yet released, folds ECO 1 into the sources and
lays out both levels anew for power (``runs/power-1.rst``, ``runs/signoff-9.rst``). Its ports, pin
order, pin sides, clock pin corner, interface, port budgets and IDCODE (0x15241001) are those of
release 1.2, so software and test programs see no difference. What integration sees is the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Revision B
   * - Block outline
     - 472.176 x 337.770 um
     - 458.352 x 333.990 um
   * - Tile outline, tile pitch
     - 103.248 x 51.840 um, 113.184 um
     - 99.792 x 49.950 um, 109.728 um
   * - M7 strap pairs (a twelfth of the tile pitch)
     - 9.432 um
     - 9.144 um

The pins keep their edges and order but move with the shorter edges, so a chip floorplan made for
release 1.2 needs the new LEF. The bump pitch, strap widths and the M8 and M9 mesh are unchanged. Since
the IDCODE is the same, a revision B part is told from a release 1.2 part by its layout alone; the
release 2.0 views will carry revision B's outline once the limits take it.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the signed-off layouts and the
sign-off runs' output folders (``build/signoff/rasterizer`` and ``build/signoff/histogram_tile``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and source
   * - ``rasterizer.gds``
     - The top with its eight ``histogram_tile`` instances, whose layout the stream merges in from
       the tile's GDS. The SRAMs are abstract cells, to be replaced by the memory compiler's layout.
   * - ``netlist/rasterizer.v``
     - The routed netlist of the top, as sign-off exported it
   * - ``netlist/rasterizer.pg.v``, ``netlist/histogram_tile.pg.v``
     - The netlists for LVS, with the ``VDD`` and ``VSS`` connections of every cell, tile and SRAM
   * - ``views/rasterizer.lef``
     - Outline, pins and obstructions of the top
   * - ``views/rasterizer_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views at SS, TT and FF, each written in an OpenROAD session of its own from sign-off's
       database and that corner's parasitics. Arcs through an SRAM are estimates.
   * - ``spef/rasterizer_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Sign-off's parasitics per corner. The kit has one set of wire parameters, so the three files
       are the same.
   * - ``sdc/rasterizer_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - The constraints of each mode as sign-off's timing read them at SS, written out by the timer,
       with every port budget resolved against a register clock pin. The self-test runs on the
       functional clocks with scan off, so ``mbist`` equals ``func``.
   * - ``activity/rasterizer.saif``, ``activity/histogram_tile.saif``
     - The power-virus activity of each level in SAIF (see below)
   * - ``activity/rasterizer.tcl``, ``activity/histogram_tile.tcl``
     - The same activity in the form that sign-off's power analysis reads
   * - ``ir/<level>_VDD.voltage.csv``, ``ir/<level>_VSS.voltage.csv``
     - The node voltages of sign-off's static IR analysis at the workload's power, per level and rail
   * - ``ir/<level>_VDD.png``, ``ir/<level>_VSS.png``
     - Maps of the same drop

The target ends with ``scripts/check_handoff.py``, which lists every file above and fails if one is
missing or empty, or lacks its format's header or the top's name. It also fails unless the GDS has the
hash that the top's sign-off recorded for the GDS it judged, with eight tile instances that hold their
cells. The tile's timing views and abstract, which the top's views read, are held to their hashes in the
same way. When the build folder has moved on to a later layout, ``HANDOFF_GDS`` can name a copy of the
signed-off GDS, which then has to pass the same hash. ``make handoff-selftest`` runs the check on a copy
from ``tests/cases/handoff_faults.sh`` that lacks the TT parasitics and has an empty SAIF, and it must
fail on both.

The SAIF files come from the analysis's own activity with ``scripts/activity_saif.py``. They hold the
toggle count and the time high of every pin and port over the power window of the level's sign-off
configuration, at 1 ps resolution, the window that sign-off's power check used: release 1.2's cover the
whole workload run of the bench (29,672 ns), revision B's its steady part from 13,400 to 18,200 ns. ``make handoff`` reads each one back onto
its netlist with OpenSTA's ``read_saif``, the top's with ``sdc/rasterizer_func.sdc``. All 71,455 pins
of the tile annotate, and 138,984 of the top's 140,546. The other 1,562 belong to cells whose names
hold a slash (the synchronizers, reset synchronizers and test access port, which synthesis kept as
modules). A SAIF name cannot hold a slash, so these cells are written as nested instances, which
OpenSTA leaves unmatched on the flat netlist.

Placement and orientation
-------------------------

The block must be placed in R0. Its supply straps follow the chip's bump grid from its lower left
corner (see `Power`_), so that corner must lie where the bump centres fall at (25 + 50i, 25 + 50j) um
from it, with VDD bumps where i + j is even. The layout, the timing views and the IR analysis are of
R0 alone. The four blocks are the same layout, so they differ only in where they stand.

The block routes signals on M1 to M7 and uses M8 and M9 for supply only, so no chip signal may route
over it.

Pins
----

Signal pins are on the west and east edges, on M4 and M6. The north and south edges have none.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Edge
     - Ports
     - Count
     - Layers
   * - West
     - ``acq_*`` (stream, ``acq_clk``, ``acq_rst_n``)
     - 134
     - M4 and M6
   * - West
     - ``clk``, within 3 um of the southwest corner
     - 1
     - M4
   * - West
     - ``rst_n``, ``jtag_*``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 40
     - M4 and M6
   * - East
     - ``hist_*``
     - 75
     - M4 and M6
   * - Top face
     - ``VDD`` and ``VSS`` straps
     - 75 and 74
     - M9

Clocks and resets
-----------------

``clk`` enters at its pin near the southwest corner, where the block's trunk starts. The four
rasterizers are the same block, so the chip's tree lines them up by delivering ``clk`` to each of
their pins at the same time. Another sink of the core clock, such as the display memory controller,
is balanced against the pin arrival plus the block's insertion below.

.. list-table:: Insertion from the clk pin (signoff-5)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Mean arrival at the top's registers, which the port budgets count from
     - 456 ps
     - 360 ps
     - 308 ps
   * - Latest clock pin, tiles and SRAMs included (target 595 ps)
     - 508.7 ps
     -
     - 351.1 ps
   * - Skew over all 44,910 clock pins (target 100 ps)
     - 80.5 ps (estimate)
     -
     - 70.7 ps (estimate)

The mean arrivals are those of sign-off's timing check in the functional mode. The latest pin and the
skew come from the flat timing over both levels, which times func at SS and FF alone. The earliest
clock pin at both corners is an SRAM's, so the skew is an estimate.

``acq_clk`` and ``jtag_tck`` have trees of their own, with a mean arrival of 151 ps and 154 ps at SS.
They are asynchronous to ``clk`` and to each other. Each reset must be held low for at least
10.24 ns with ``clk`` and ``acq_clk`` running, as :doc:`specification` derives. ``jtag_trst_n``
clears the test access port without a clock and must be asserted at power-up.

Port budgets
------------

The block's timing assumes the budgets below outside it, counted from the mean clock arrival at its
registers. Drivers are BUFx4_ASAP7_75t_R and loads 4 fF. The hand-off SDC holds them per mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
   * - ``acq_t*``
     - 510 ps of the 1,280 ps acquisition period
   * - ``hist_t*``
     - 470 ps of the 941 ps core period
   * - ``jtag_*``, and ``scan_*`` and ``test_mode`` in shift
     - 4 ns of 10 ns

Power
-----

Supply comes from the chip's 50 um checkerboard of VDD and VSS bumps. Each bump's 16 um pad lands on
the block's M9 straps of its rail. M9 (vertical) and M8 (horizontal) carry 2 um VDD and VSS straps in
pairs at a pitch of 6.25 um, VDD centred at 23.4375 + 6.25k um and VSS at 26.5625 + 6.25k um from the
lower left corner, so each pad covers two whole straps of its rail. The block's supply pins are these
M9 straps.

The specification allows 3% static drop per rail at 1.25 times the power-virus power at SS, which is
2.4% at the workload's power. The block splits it between its levels as below. The chip's drop from
its supply to the bumps is not part of these figures and comes on top.

.. list-table:: Static IR drop at the workload's power, SS (signoff-5)
   :header-rows: 1
   :widths: 40 20 40

   * - Share
     - Limit
     - Result
   * - Top, bumps to tile pins, SRAMs and top cells
     - 2.0%
     - 0.75% VDD, 0.80% VSS (estimate)
   * - Inside a tile
     - 0.4%
     - 0.29%
   * - Each tile instance, both together
     - 2.4%
     - 0.75% to 1.08%, worst ``u_tile_7`` on VSS (estimate)
   * - Top during the memory self-test, all 16 SRAMs accessed
     - 2.0%
     - 0.95% VDD, 0.87% VSS (estimate)

The workload draws 94.1 mW at the top, tiles included, and 7.75 mW in each tile, and the self-test
window 146.0 mW. Revision B takes power over the workload's steady part instead of the whole run, and
its figures are in ``runs/signoff-9.rst``. The top's figures are estimates, since most of the power is in the SRAMs. The
drop per tile instance is ``make ir-instances``, and the self-test analysis is
``signoff/rasterizer_self_test.toml``.

Test
----

Scan has 16 chains. Chains 0 to 14 shift on ``clk`` through the tiles' chains and the top's flops, and
chain 15 on ``acq_clk``. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1, which also
opens every clock gate and takes the resets straight from their pins. The lengths below are those of
the signoff-5 layout, and ``make place`` lists every chain's flops in ``build/rasterizer/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 14
     - ``clk``
     - 2,962 to 3,072
   * - 15
     - ``acq_clk``
     - 1,181

Every chain inverts once per flop, because the scan flops have only an inverted output, so a chain
of odd length returns its input inverted at ``scan_out``. The synchronizers and the test access port
stay off the chains. The memory self-test runs over the test access port as :doc:`interface`
describes.
