tile-2: first placement of the histogram tile
=============================================

The tile was synthesized at the slow corner (tile-1) and taken through floorplan, grid, scan swap,
global placement, scan stitch, repair and detailed placement with ideal clocks. This run set the
tile's outline, which the top's die is derived from.

Outline
-------

Synthesis gave 16,647 cells and 2,520.1 um2, of which 4,915 are flops. The scan swap turns every flop
into its SDFH twin, 0.0729 um2 larger, so the floorplan sizes the core for 2,878.4 um2 of cells plus
the taps. At 58% of the core and an outline of height over width 1:2, with a 1.08 um margin, this
gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 103.248 x 51.840 um
   * - core
     - 101.088 x 49.680 um (5,022 um2)
   * - taps and row ends
     - 740
   * - cells and taps at the floorplan
     - 57.7% of the core
   * - after repair and legalization
     - 58.7% of the core

The width is rounded up to the 0.432 um step of sites and M5 tracks, so the tile's pins stay on the
top's M5 tracks wherever the top places it on that step. Every pin is on the south edge on M5, and
``clk`` is fixed 1.6 um from the southwest corner.

Timing
------

.. code-block:: text

   worst setup slack 271.0 ps
   total negative setup slack 0.0 ps
   worst hold slack -9.8 ps
   cells 17021 (RVT 17015, LVT 6, SLVT 0), taps 740

The worst ends are the ``drain_count`` outputs against their budget of 55% of the period outside the
tile. Inside, the worst path runs from a hit bit through the increment of its bin into the shadow
load (278 ps of slack), so the counter's one-cycle loop has room for the clock tree. Hold is not
repaired at this stage, and the clocks are ideal, so the hold figure says little.

Scan
----

The 4,915 flops form 8 chains of 614 or 615 flops, each a stripe of the core that runs north on its
west half and back south on its east half, so both ends lie on the south edge. Every stage inverts,
and ``build/histogram_tile/scan_chains.txt`` lists the flops of each chain from input to output with
the count of inversions.

Not checked
-----------

No clock tree is built yet. The tile's timing views come from this placement, so their clock pin has
no insertion delay and a slow unbuffered edge (about 1.5 ns of minimum pulse width), and the top's
placement timing rests on them.
