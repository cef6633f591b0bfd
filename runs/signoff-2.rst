signoff-2: whole sign-off of the top
====================================

The top's whole run on the layout of commit 75c54f9 passed 26 checks, among them bench, gatesim,
mutants (93.3% and 95%), coverage, equiv, rtl, lvs, drc, routing, slack in every mode and corner
(setup +20.1 ps, hold +2.0 ps at FF), clocks and electrical. It failed three.

.. code-block:: text

   FAIL  ir         fail drop/VDD: 3.4078 % (at most 2), 21.5 mV at u_tile_6 (295.272, 305.997)
                    fail drop/VSS: 3.3987 % (at most 2), 21.4 mV at u_tile_7 (408.456, 305.613)
   FAIL  crossings  fail unlisted/func: 2103 crossings with no [[crossing]] entry
   FAIL  levels     fail histogram_tile: ... says PASS, but changed since: rtl/reset_sync.sv

IR drop
-------

Power came to 89.8 mW, of which the eight tiles take 62 mW (7.75 mW each) in 43,000 um2, about
1.45 W/mm2. The worst drops sit over the north tile row, and every tile's pins see 2.3% to 3.4% from
the bumps alone. Each rail has a single 1.6 um strap on M8 and on M9 per bump row and column, and M9
has about 0.4 ohm a square, so 25 um of strap between a bump and the middle of a tile is about 6 ohm
for several milliamperes. The straps may be 2 um wide at most, so the next run puts three 2 um straps
per rail under each 16 um pad. A first try of that in a scratch build kept only one strap of the three
per rail, and it was not analysed. scripts/ir_per_instance.py gives 2.59% to 3.70% per tile instance
and rail against 2.4%.

Crossings
---------

With the entries for the FIFO pointers, the handshakes, the held data and the test access port's
clear, a rerun of the crossings check alone left one item:

.. code-block:: text

   fail reset/acq_rst_n: rst_n reaches u_tile_0.rst_n, which is no flip-flop, ... and 748 more

Synthesis built the test-mode bypass of ``reset_sync`` as OA222 with a consensus term, so the reset
pin still reaches the logic structurally when ``test_mode`` is 0. The bypass is now written as a gate
(commit 751d137), whose pin input a constant 1 blocks in functional modes. That change came during the
run, which is why ``levels`` found the tile's run older than the bench files.

Flat timing
-----------

scripts/flat_timing.tcl over both netlists and every tile's parasitics: worst setup +13.0 ps and hold
+2.0 ps, insertion 493.2 ps (limit 595) and skew 91.9 ps (limit 100) at SS over 44,910 clock pins,
SRAM clock pins included, and 344.3 ps and 76.5 ps at FF. SRAM figures are estimates.
