Integration notes
=================

The rasterizer is delivered as a hard block for the acquisition ASIC, which places four of them, one per
input channel. This page lists what chip integration needs to place, supply, clock and test it. Figures
come from the runs named in ``runs/`` and the README, and any figure on a path into or out of an SRAM is
an estimate, since the macro has a typical view only.

Views
-----

``make handoff`` collects the views in ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The top with its eight tile instances merged in; the SRAMs stay as abstract cells to be replaced by
       the memory compiler's layout
   * - LEF
     - Outline, pins and obstructions of the top
   * - Liberty
     - Timing views at SS, TT and FF, each written in a session of its own
   * - Netlists
     - The routed netlist, and the one with supply pins for LVS
   * - SPEF
     - Extracted parasitics per corner
   * - SDC
     - One file per mode: func, shift and mbist
   * - Activity and IR
     - The power-virus activity that sign-off's power analysis used, and the IR maps per rail

Outline and pins
----------------

The block is 472.176 um wide and 337.770 um tall. The acquisition stream, both resets, the test access
port, the scan ports and the core clock are on the west edge, with ``clk`` within 3 um of the
southwest corner. The histogram stream is on the east edge. Pins are on M4 and M6. The block routes
signals on M1 to M7 and uses M8 and M9 for supply only, so nothing of the chip may route over it.

Clocks and resets
-----------------

``clk`` must arrive at the southwest corner pin, since the block's tree starts there. Inside the block it
reaches every register and SRAM clock pin after at most about 480 ps at SS, with about 85 ps of skew,
which the chip's tree balances against the other rasterizers towards the 595 ps target. ``acq_clk`` and
``jtag_tck`` are asynchronous to ``clk`` and to each other. Each reset must be held low for at least
10.24 ns with ``clk`` and ``acq_clk`` running, as the specification derives. ``jtag_trst_n`` clears the
test access port without a clock and must be asserted at power-up.

Port budgets
------------

The block's timing assumes the budgets below outside it, counted from the mean clock arrival at its
port registers. Drivers are BUFx4_ASAP7_75t_R and loads 4 fF.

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

Supply comes from the chip's 50 um checkerboard of VDD and VSS bumps, with bump centres at (25 + 50i,
25 + 50j) um from the block's lower left corner, VDD where i + j is even. Each bump's 16 um pad lands
on the block's M9 straps of its rail. M9 (vertical) and M8 (horizontal) carry 2 um VDD and VSS
straps in pairs at a pitch of 6.25 um, VDD centred at 23.4375 + 6.25k um and VSS at 26.5625 + 6.25k
um from the lower left corner, so each pad covers two whole straps of its rail. The block's supply
pins are these M9 straps.
The block's own drop budget is 2.0% from the bumps and 0.4% inside each tile, at the power-virus
workload's power.

Test
----

Scan has 16 chains: chains 0 to 14 in ``clk``, through the tiles' chains and the top's flops, and chain
15 in ``acq_clk``. Chain lengths are listed in ``build/rasterizer/scan_chains.txt``. Every chain
inverts once per flop, because the scan flops have only an inverted output. Shift runs at 100 MHz
with ``scan_en`` and ``test_mode`` at 1, which also opens every clock gate. The memory self-test is run
over the test access port as :doc:`interface` describes.
