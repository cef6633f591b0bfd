signoff-5: release 1.1, both levels from a clean clone
======================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit
2f86b63, beside the locked limits. It rebuilt both levels from the RTL to GDS; the DEF of each came out
byte for byte equal to the working tree's (runs top-31 and tile-5). The whole sign-off of each level
gave SIGNOFF PASS, lock included:

.. code-block:: text

   SIGNOFF PASS histogram_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rasterizer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures were recorded (``runs/signoff.csv``). The tile's layout and figures are those of
release 1.0.

The disk of the machine filled up during the own checks of the same ``make signoff``, with build
folders of earlier sessions: the self-test's power and IR analysis failed to compile its simulation
(``No space left on device``), and so did the scan shift check, which stopped the checks after it.
After the old folders were removed, the steps that had not run were run again in the same clone on
the same layouts, by the commands that ``make signoff`` uses: ``signoff run
signoff/rasterizer_self_test.toml --only power,ir`` and ``make scan-shift flat-timing ir-instances``.
The floorplan, scan, threshold, four-state, hold cell and self-test checks had passed before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - histogram_tile
     - rasterizer
   * - setup slack, worst mode and corner
     - +161.6 ps
     - +54.5 ps (from ``hist_tready`` to the output clock gate's enable, func and mbist at SS)
   * - hold slack, worst mode and corner
     - +12.1 ps
     - +3.5 ps (FF, ``scan_in[0]`` to the first flop of chain 0)
   * - static IR drop at the workload (limit)
     - 0.29% VDD, 0.28% VSS (0.4%)
     - 0.75% VDD, 0.80% VSS (2.0%)
   * - power at the workload
     - 7.75 mW
     - 94.1 mW, tiles included
   * - mutants caught, all and control
     - 96.7%, 100%
     - 100%, 100%
   * - line and branch coverage
     - 100%, 100%
     - 99.5%, 95.5%
   * - placed cells, cell area
     - 17,872, 3,065.3 um2
     - 34,924 (177,900 with eight tiles), 5,515.9 um2
   * - hold cells (``make hold-cells``)
     - not classified
     - 382
   * - mean clock arrival at SS, TT, FF
     -
     - 456, 360, 308 ps

Power and IR rest on the SRAM's typical-only view and are estimates. The top's power is 0.2 mW above
release 1.0's 93.9 mW although its cell area fell from 5,826 to 5,516 um2: leakage rose from 2.63 to
2.87 mW, since setup repair now leaves 5,023 SLVT cells in the routed top against 3,313. A power
recovery on the final database (``repair_timing -recover_power 100 -setup_margin 25``, a trial outside
the flow) swapped no cell, so the figure stands as measured.

The worst path from ``hist_tready`` has 54.5 ps of setup at sign-off. One delay cell (HB1xp67, 32 ps at
SS) sits on the port's input net after its buffer; it serves the hold of ``u_drain_merge.hist_tvalid``,
4 ps short at FF without it, and every path through it has 54.5 ps of setup or more (225 ps to
``hist_tvalid`` itself).

Own checks
----------

.. code-block:: text

   rasterizer: floorplan and scan: all 15 checks passed
   PASS slvt share: 0 of 17077 cells (0.0%), limit 32%; RVT 17071, LVT 6; 740 taps not counted
   PASS slvt share: 3014 of 30518 cells (9.9%), limit 32%; RVT 24714, LVT 2790; 17826 taps not counted
   PASS xcheck netlist: 3911 samples of the control outputs, none unknown; 654 output beats taken, IDCODE 05241001
   PASS scan shift rasterizer: 16 chains of 1181 to 3072 flops, 6208 shift cycles, at least 3137 bits compared on each, no mismatch
   PASS setup func SS: worst slack 41.7 ps at u_drain_merge.u_output_gate.u_icg/ENA, total negative 0.0 ps
   PASS hold func FF: worst slack 6.2 ps at u_corner_buffer.access_expect[0]$_DFF_P_/D, total negative 0.0 ps
   PASS insertion func SS: 508.7 ps at u_tile_1/slice[55].bin[2].count[0]$_DFF_P_/CLK, limit 595 ps
   PASS skew func SS: 80.5 ps, from 428.2 ps at u_corner_buffer.gen_macro[4].u_sram.u_ram/clk to 508.7 ps, limit 100 ps
   PASS skew func FF: 70.7 ps, from 280.4 ps at u_corner_buffer.gen_macro[14].u_sram.u_ram/clk to 351.1 ps, limit 100 ps
   ir-instances: limit 2.4% of 0.63 V (15.12 mV), 16 checks passed
   hold cells: 382 (0 off their endpoint's worst path, counted at the nearest endpoint)
   PASS selftest hold_cells_no_database: failed with "FAIL input" "missing.odb is missing"

The drop per tile instance, top plus tile, is 0.75% (``u_tile_0``, VSS) to 1.08% (``u_tile_7``,
VSS); at 1.25 times the workload's power that is at most 1.34% against 3%. The IR analysis of the
self-test window (1,500 to 6,200 ns, all 16 SRAMs accessed) drew 146.0 mW and dropped 0.95% on VDD
and 0.87% on VSS. ``make handoff`` then built all 26 views in the clone (``handoff: 26 views in
build/handoff, made from the files that sign-off judged, GDS with 8 tile instances``) and drew the IR
maps in ``doc/images``. The whole ``make signoff`` took 86 minutes to the end of the top's sign-off.

Sign-off's bench check noted that the top's runs took 46 s in all against the 40 s it allows before
gatesim and mutants slow down; two slack runs of the working tree shared the machine then.

Release bars
------------

``signoff run --release`` cannot record figures, so the release runs were made in the working tree
after the record above, on the same layouts:

.. code-block:: text

   SIGNOFF PASS rasterizer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS histogram_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Both pass ``lock`` and ``record``: the figures lie within the record's tolerance of those recorded
above.
