signoff-8: revision B from a clean clone, before and after the extraction change
================================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` ran twice on clean clones, beside the
locked limits. Each rebuilt both levels from the RTL to GDS, signed off the tile and the top side by
side, then ran the top's self-test power and IR analysis beside the own checks and the hold cell
classification. The figures that ``--record`` wrote were left out of ``runs/signoff.csv``, which keeps
release 1.2's record until release 2.0.

- signoff-8a: commit 1955ea2, whose layouts are power-8's (``runs/power-1.rst``).
- signoff-8b: commit 3dac875, whose stages on routed wires take OpenROAD's extraction and whose ECO
  hold margin is 5 ps (power-11).

signoff-8a: commit 1955ea2
--------------------------

.. code-block:: text

   SIGNOFF OPEN histogram_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rasterizer (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Each level's only failing item is its die-area goal, which ``signoff/pending`` lists with the
re-derived outline; the top's ``levels`` check is open because the tile's verdict is OPEN:

.. code-block:: text

   OPEN  goals   fail die_area_um2/min: 4984.6 (at least 5245)            histogram_tile
   OPEN  levels  fail histogram_tile: build/signoff/histogram_tile/report.json says OPEN [open: listed at the block's level]
   OPEN  goals   fail die_area_um2/min: 1.5308e+05 (at least 1.563e+05)   rasterizer

Every own check passed: the four-state runs of the RTL and the netlist (IDCODE 15241001), the scan
shift through every chain of both levels, flat timing in func, shift and mbist at SS and FF, IR per
tile instance, the floorplan and scan checks of both levels and the threshold check.

.. code-block:: text

   PASS setup func SS: worst slack 29.8 ps at u_corner_buffer.gen_macro[7].local_register[47]$_DFF_P_/SI
   PASS setup shift SS: worst slack 44.5 ps at u_corner_buffer.access_enable[9]$_SDFF_PP0_/D
   PASS hold func FF: worst slack 7.3 ps at u_corner_buffer.gen_macro[1].u_sram.u_ram/wd_in[147]
   PASS insertion func SS: 487.6 ps at u_tile_7/hit[88]$_DFF_P_/CLK, limit 595 ps
   PASS skew func SS: 84.1 ps, from 403.4 ps at u_corner_buffer.gen_macro[7].u_sram.u_ram/clk to 487.6 ps, limit 100 ps
   PASS skew func FF: 68.9 ps, from 269.3 ps at u_corner_buffer.gen_macro[14].u_sram.u_ram/clk to 338.2 ps, limit 100 ps
   PASS slvt share: 87 of 17117 cells (0.5%), limit 32%
   PASS slvt share: 451 of 35166 cells (1.3%), limit 32%
   ir-instances: limit 2.4% of 0.63 V (15.12 mV), 16 checks passed; 0.55% to 0.81%

The self-test run (all 16 SRAMs accessed, the tiles at their own runs' power) drew 124.1 mW and
dropped 0.97% on VDD and 0.88% on VSS (limit 2.0%; release 1.2: 0.95% and 0.87% at 146.0 mW).

The top of 1955ea2 has 699 hold cells (``make hold-cells``):

.. code-block:: text

   class                                                cells  ends  mode            hold  w/o min w/o med
   SRAM wd_in                                             581   580  func            16.1     -0.6     2.4
   scan input, between taps                                67    64  shift           11.9    -35.1     2.2
   input port scan_en, test_mode                           17    17  func            34.7     14.3    22.0
   scan input, one tap                                     12    12  shift           15.2      0.4     7.8
   register data, between taps                              9     9  func,mbist      13.2    -18.6     8.2
   input port acq_*                                         6     5  func            15.2    -15.0     3.4
   input port scan_in*                                      4     2  shift           32.8    -13.7   -13.4
   input port hist_tready                                   2     1  func            43.1     14.7    14.7
   SRAM we_in                                               1     1  func            21.9      5.2     5.2

signoff-8b: commit 3dac875
--------------------------

Both levels' layouts came out byte for byte those of power-11 (``runs/power-1.rst``). CI
(``make ci``, empty HOME) passed on another clean clone of the same commit in 19.0 minutes while this
run shared the machine.

.. code-block:: text

   SIGNOFF OPEN histogram_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rasterizer (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The open items are those of signoff-8a, word for word. The own checks passed (four-state runs, scan
shift, flat timing, IR per tile instance, floorplan, scan and threshold checks, hold cell
classification), and so did their self-tests but one:

.. code-block:: text

   FAIL selftest hold_cells_path_cut: failed, but without "has no endpoint or slack", see build/hold_cells/selftest/path_cut.log
   FAIL input: no hold path to u_drain_merge.u_output_gate.u_icg/ENA (served by hold17599)

The fault was meant to cut the path report inside a path, and cut it at half its lines, which on this
layout's shorter report fell between two paths: the classification then failed on the bad input, but
as it does for a report cut between paths, the fault of the self-test before it. The fault now cuts
ten lines into the first path of the second half (``tests/cases/hold_cell_faults.py``); on the files
of both signoff-8a and signoff-8b the classification then fails with "has no endpoint or slack".
``make hold-cells hold-cells-selftest`` passed on the same clone once that change was pulled into it.

.. code-block:: text

   PASS setup func SS: worst slack 35.5 ps at u_tile_1/slice[37].bin[1].count[8]$_DFF_P_/SI
   PASS setup shift SS: worst slack 48.8 ps at u_corner_buffer.access_enable[7]$_SDFF_PP0_/D
   PASS hold func FF: worst slack 5.2 ps at u_drain_merge.gen_entry[4].beat[39]$_DFF_P_/SI
   PASS insertion func SS: 512.7 ps at u_tile_7/hit[88]$_DFF_P_/CLK, limit 595 ps
   PASS skew func SS: 86.2 ps, from 426.6 ps at u_corner_buffer.gen_macro[15].u_sram.u_ram/clk to 512.7 ps, limit 100 ps
   PASS skew func FF: 66.5 ps, from 283.8 ps at u_corner_buffer.gen_macro[14].u_sram.u_ram/clk to 350.3 ps, limit 100 ps
   PASS slvt share: 87 of 17117 cells (0.5%), limit 32%
   PASS slvt share: 800 of 35206 cells (2.3%), limit 32%
   ir-instances: limit 2.4% of 0.63 V (15.12 mV), 16 checks passed; 0.55% to 0.81%

Flat timing reads setup 12.4 ps under the top's own sign-off, on a scan input inside a tile at SS in
func mode, a path that the top sees only through the tile's view; it is 15.5 ps above the 20 ps
target. Insertion rose from 487.6 to 512.7 ps at SS, within the 595 ps limit.
The self-test run (all 16 SRAMs accessed, the tiles at their own runs' power) drew 124.1 mW and
dropped 1.15% on VDD and 0.84% on VSS (limit 2.0%; signoff-8a: 0.97% and 0.88%), both worst at the
clock buffer ``clock_half_b_macros_1``; why VDD rose by 0.18 points there was not looked into.
``make signoff`` ended with exit code 1 on the self-test above.

The hold cells fell from 699 to 250 with the hold margin of 5 ps on the new extraction:

.. code-block:: text

   class                                                cells  ends  mode            hold  w/o min w/o med
   SRAM wd_in                                             197   190  func            14.2    -11.5     1.2
   scan input, between taps                                37    35  shift            5.4    -30.7    -3.1
   input port acq_*                                         7     7  func             8.7    -18.4    -2.1
   register data, between taps                              4     4  func,mbist       8.2    -16.0     4.5
   input port scan_in*                                      3     2  shift           15.4    -25.6   -25.6
   input port hist_tready                                   2     1  func            33.5      6.6     6.6

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - histogram_tile (8a and 8b)
     - rasterizer, signoff-8a
     - rasterizer, signoff-8b
   * - setup slack, worst mode and corner
     - +54.6 ps
     - +33.9 ps (func, mbist), +44.5 ps (shift)
     - +47.9 ps (func, mbist), +48.8 ps (shift)
   * - hold slack, worst mode and corner
     - +11.9 ps
     - +7.3 ps (FF)
     - +5.2 ps (FF)
   * - static IR drop at the workload (limit)
     - 0.27% VDD, 0.24% VSS (0.4%)
     - 0.77% VDD, 0.69% VSS (2.0%)
     - 0.84% VDD, 0.65% VSS (2.0%)
   * - power at the workload, leakage (estimates)
     - 5.12 mW, 0.086 mW
     - 72.7 mW, 2.29 mW
     - 72.8 mW, 2.32 mW
   * - mutants caught, lines and branches covered
     - 100% and 100%, 100% and 100%
     - 96.7% and 100%, 99.5% and 95.7%
     - 96.7% and 100%, 99.5% and 95.7%
   * - placed cells, hold cells
     - 17,117
     - 35,166, 699
     - 35,206, 250

The tile's figures are the same in both runs: its layout changed in two cells' threshold flavour
(LVT to RVT, with the fillers beside them) and in nothing else, and sign-off's figures for it came out
equal.
