signoff-6: release 1.2, release 1.1 rebuilt and ECO 1 from a clean clone
========================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit
7be2699, beside the locked limits. It rebuilt both levels of release 1.1 from the RTL to GDS, ran
sign-off's extraction of the top for the ECO's start, applied ECO 1 (``runs/eco1.rst``), and signed
off the tile and the ECO's configuration, the tile beside the ECO's start. A first clean clone of
commit 3781b14 had already given the same release 1.1 layouts and the same ECO DEF, netlist, GDS and
chain listing, byte for byte, as the working tree.

.. code-block:: text

   SIGNOFF PASS histogram_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rasterizer_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Results
-------

Both runs wrote their figures (``runs/signoff.csv``; the tile's equal release 1.1's). The ECO's
figures equal those of run eco1-5 in the working tree, but for the RTL simulation time. The tile's
layout and figures are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - histogram_tile
     - rasterizer, ECO 1
   * - setup slack, worst mode and corner
     - +161.6 ps
     - +43.5 ps (shift, SS, ``rst_n`` to ``u_write_control.low_word[40]``); func +52.5 ps
   * - hold slack, worst mode and corner
     - +12.1 ps
     - +7.5 ps (FF)
   * - static IR drop at the workload (limit)
     - 0.29% (0.4%)
     - 0.75% VDD, 0.80% VSS (2%)
   * - power at the workload
     - 7.75 mW
     - 94.1 mW (estimate)
   * - mutants caught, lines and branches covered
     - 96.7% and 100%, 100% and 100%
     - 96.7% and 100%, 99.5% and 95.6%
   * - frozen against release 1.1
     -
     - 236 cells added, 0 removed, 0 resized, 0 moved, 464 nets rerouted

The own checks in the same ``make signoff`` all passed: the floorplan and scan checks of both levels
and of the ECO's layout (15 at the ECO, 46,061 flops on 16 chains), the SLVT share on the routed
layouts (tile 0.7%, ECO top 14.3%, 5,024 of 35,160), the scan shift through every chain of the routed
tile and the ECO's top, the four-state runs of the copy's RTL and of the ECO's netlist (IDCODE
15241001), the flat timing over both levels, the IR per tile instance, the changed-lines coverage
check, the hold cell classification of release 1.1's top, and every self-test of these checks.

.. code-block:: text

   PASS setup func SS: worst slack 41.5 ps at u_drain_merge.u_output_gate.u_icg/ENA
   PASS hold func FF: worst slack 7.5 ps at u_acq_input.push_data[90]$_DFF_P_/D
   PASS insertion func SS: 508.7 ps at u_tile_1/slice[55].bin[2].count[0]$_DFF_P_/CLK, limit 595 ps
   PASS skew func SS: 80.5 ps, from 428.2 ps at u_corner_buffer.gen_macro[4].u_sram.u_ram/clk to 508.7 ps, limit 100 ps
   PASS skew func FF: 70.7 ps, from 280.4 ps at u_corner_buffer.gen_macro[14].u_sram.u_ram/clk to 351.1 ps, limit 100 ps
   ir-instances: limit 2.4% of 0.63 V (15.12 mV), 16 checks passed
   PASS changed lines: every added line reached
   PASS scan shift rasterizer: 16 chains of 1181 to 3072 flops, 6208 shift cycles, at least 3137 bits compared on each, no mismatch

Flat skew and insertion, and the IR per tile instance (0.75% to 1.08%), are release 1.1's to the
tenth: the ECO moved no clock buffer and no release cell.

The ECO's self-test IR analysis (``signoff/rasterizer_eco1_self_test.toml``, power and ir) passed:
0.95% VDD and 0.87% VSS at 146.0 mW, all 16 SRAMs accessed (estimate), as release 1.1's.

The whole ``make signoff`` took 152 minutes, with CI and a second sign-off run sharing the machine for
the last hour, and exited 0. ``make handoff-eco1`` in the same clone then wrote the views of release
1.2 and passed its check once the check took the ECO's GDS name (commit 9793cfa); its first run failed
with ``report.json names no hash of build/rasterizer/final.gds``. The clone's ``build/`` held 14 GB.

Against release 1.1's hand-off views, the LEF is the same file, and the Liberty has the same pins and
arcs. Output delays differ by less than 1 ps. Input constraints differ by up to 31.1 ps at SS
(``scan_in[2]``, whose path to ``u_corner_buffer.gen_macro[0].local_register[40]`` took one of the
ECO's HB1 cells) and 15.1 ps at FF (``acq_tdata[71]``).

Release runs in the working tree, on the same layouts:

.. code-block:: text

   SIGNOFF PASS histogram_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rasterizer_eco1: 31 passed; not applicable: antenna, rebuilt, faults

