top-6 to top-11: clock tree and routing of the top
===================================================

The core clock enters at the southwest corner. The top's own script (``flow/clock_top.tcl``) places
a trunk north in the west margin and east along the spine to its middle, then a balanced tree: the
middle feeds a node between each pair of tile columns, each of those the nodes of its two columns,
and each column node the clock pins of its two tiles and the taps of its regions. The tree builder
then works below the taps. These runs settled the trunk's stages, the taps and their balance.

Trunk
-----

top-6 placed a trunk buffer every 65 um in LVT. The tiles' clock pins came at 390 to 405 ps against
the budget of 300 ps, and the registers at up to 687 ps against 595 ps. The buffer took about 24 ps a
stage and the wire less than 3 ps, so the stage, not the wire, set the delay. From top-7 on, the
trunk has a buffer at most every 200 um (four in all, north and east) and the trunk and the nodes use
SLVT, with the wires on M6 and M7 at double width and spacing.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk
     - Tile clock pins (SS)
     - Latest register (SS)
   * - top-6
     - 9 LVT stages of 50 to 57 um
     - 390 to 405 ps
     - 687 ps
   * - top-7
     - 4 SLVT stages of up to 196 um
     - 266 to 279 ps
     - 480 ps

With the pins on the column nodes alone (top-7), the tiles' clock pins saw a slew of 90 to 112 ps at
SS after routing, which lengthens the tree inside the tile. Since top-8 each tile's pin has a buffer
of its own in the spine below it, the second row's wire running over the first row on M7.

Taps and balance
----------------

Each region (the spine and half A and half B of the buffer band, in each column) has a tap for its
registers, below which the tree builder works, and a tap that drives its clock gates directly. The
builder does not balance a gate's tree against the registers beside it when it is given the nets to
build on: in top-6 a tap's gated registers came up to 200 ps after its ungated ones. With the gates
on taps of their own, the trees behind them take about the stages that the registers' trees take.

Groups that come early then get delay buffers (BUFx4, about 31 ps each) in front of their tap buffer
or clock gate, until their mean arrival is within half a buffer of that of the latest group. The
tiles count with the middle of their own tree, read from their timing view at the slew on their pin.
If the latest group is a gate whose tree came out far behind all others, that gate first hangs from
its column node, a stage earlier. In top-11 this moved the drain merge's gate (494 ps), and 109
delay buffers balanced the rest to 450 ps.

The SRAMs' gates drive nothing but the macro and have taps of their own, balanced to 55 ps before
the latest group, because every macro input needs about 50 ps of hold. At the fast corner that lead
mostly goes to the early and late derates, so the write data inputs still take hold buffers in the
pin channels (about 2,000 in top-11).

top-9 let the hold repair use the platform's delay cells and moved every gate later than the register
taps to its column node. That moved the write data registers ahead of the SRAMs, and the repair
strung the weak delay cells in chains: 9,155 hold buffers against 5,136 in top-8. Both changes were
taken back.

Resets
------

top-6 and top-7 missed setup by 161 and 41 ps from ``rst_n``. In test mode the reset goes straight
from the pin to every synchronous reset, and synthesis folded that multiplexer into other gates, so
case analysis does not cut the path in functional mode. The path keeps its bound of 900 ps without
clock latency (``set_max_delay -ignore_clock_latency``), but its input delay counted from the mean
clock arrival, which put some 450 ps of tree in front of the pin. The reset ports' input delays now
name their clock alone.

Routing
-------

top-10 ran ``repair_design`` on the global routes, which found 2,056 long wires and put 4,050
buffers on them, mostly BUFx2. The path from a local read register in the pin channel to the
broadcast merge then missed setup by 135 ps. The routing stage now repairs setup and hold only.

Global routing on M2 to M7 ends without overflow. The first routes overflow at the mouths of the pin
channels (the tightest spot at 118% of what detailed routing can fill, 0.3% of the die over 100%),
which the later rounds clear. Detailed routing ends with no marker.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold FF
     - Cells
     - Hold buffers
     - Change
   * - top-6
     - -160.7 ps
     - +5.4 ps
     - 42,078
     -
     - first trunk
   * - top-7
     - -40.9 ps
     - +9.0 ps
     - 41,863
     -
     - long SLVT trunk, taps by kind, delay buffers
   * - top-8
     - +42.9 ps
     - +3.9 ps
     - 39,322
     - 5,136
     - tile taps, reset delays, hold margin 4 ps
   * - top-9
     - +53.9 ps
     - +7.6 ps
     - 43,436
     - 9,155
     - delay cells for hold, gates moved (taken back)
   * - top-10
     - -135.5 ps
     - -3.6 ps
     - 39,964
     - 4,559
     - balance to the latest group, repair_design on global routes
   * - top-11
     - +15.6 ps
     - +4.1 ps
     - 36,074
     - 4,719
     - no repair_design on global routes

Figures are the flow's own, on extracted wires. The quick sign-off of top-11 (``slack``,
``electrical``, ``clocks``) passes every item:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       33 of 33 items passed
   figures: period_ns=0.94118 setup_slack_ns=0.020122 hold_slack_ns=0.001999

.. list-table::
   :header-rows: 1

   * - Figure (top-11)
     - SS
     - FF
   * - worst setup slack (sign-off)
     - +20.1 ps, ``hist_tready`` into the drain merge
     - +194.8 ps
   * - worst hold slack (sign-off)
     - +18.9 ps
     - +2.0 ps, ``write_macro`` into a channel's address register
   * - mean clock arrival at the top's registers (sign-off)
     - 437 ps
     - 296 ps
   * - skew over the top's registers (sign-off)
     - 53 ps
     -
   * - largest clock slew at a register pin (sign-off, TT)
     - 39 ps
     -
   * - insertion, every register and SRAM clock pin and the tiles' registers
     - 480 ps
     - 331 ps
   * - skew over the same, late arrivals
     - 85 ps
     -
   * - skew over the same, early against late derate
     - 139 ps
     - 104 ps
   * - farthest tile clock pin
     - 288 ps
     -

The insertion and skew with the tiles come from ``final_clock_taps.txt`` (SS, late derate on every
arrival) and ``final_latency_*.txt`` (the earliest pin with the early derate against the latest with
the late one), which take the tiles' trees from their timing views. The spread between the SRAMs'
clock pins, which lead by design, and the latest gated registers sets both. The SLVT share is 8.8%.

Open
----

The SRAM's view is typical only, so every figure on a path into or out of an SRAM is an estimate.
About 2,000 hold buffers stand in front of the SRAMs' write data inputs, and about 1,100 on scan
paths between registers of different taps.
