signoff-4: release 1.0, both levels from a clean clone
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 0529c85, which rebuilt both
levels from the RTL to GDS and then ran the whole sign-off of each level, tile first, the top's power
and IR drop during the self-test, and the project's own checks. The layouts came out byte for byte
equal in their DEF to runs top-21 (top) and tile-5 (tile), which the working tree had built. Both
levels give SIGNOFF PASS on the specification's updated limits (SRAM figure 1.25 mW, outline goals).

.. code-block:: text

   SIGNOFF PASS histogram_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rasterizer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone that has no copy of the locked limits beside it. In the working
tree the same files give ``signoff lock`` a pass. The top's figures were recorded and are in
``runs/signoff.csv``. The tile's figures equal those recorded at signoff-3, since its layout and
RTL are unchanged.

What changed since signoff-3
----------------------------

- Limits: each SRAM counts 1.25 mW besides its view, so an accessed macro counts 4.04 mW, and the
  outline joins as a goal at both levels.
- Top grid: M7 pairs at a twelfth of the tile pitch with a pair on the middle of every tile
  (``runs/top-14.rst``). The top's drop went from 1.22% to 0.80%.
- Top clock: the taps of a column stand apart, the SRAM taps hang from the column nodes with a
  40 ps lead, hold repair may use the delay cells, and the ECO stage repairs slew with the test pins
  free and holds a 3 ps margin (``runs/top-13.rst``).
- Bench: the surviving mutants of signoff-3 are caught at the ports, and a new run drives a STATUS
  counter to saturation through the test access port. ``capture_holding[0]`` held at 1 is proved
  equal to the RTL and stays listed in ``signoff/pending`` with its proof.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - histogram_tile
     - rasterizer
   * - setup slack, worst mode and corner
     - +161.6 ps
     - +2.2 ps (func and mbist at SS, from ``hist_tready``)
   * - hold slack, worst mode and corner
     - +12.1 ps
     - +7.2 ps (FF)
   * - static IR drop at the workload (limit)
     - 0.29% VDD, 0.28% VSS (0.4%)
     - 0.75% VDD, 0.80% VSS (2.0%)
   * - power at the workload
     - 7.75 mW
     - 93.9 mW, tiles included
   * - mutants caught, all and control
     - 96.7%, 100%
     - 100%, 100%
   * - line and branch coverage
     - 100%, 100%
     - 99.5%, 95.5%
   * - placed cells
     - 17,872
     - 40,726 (183,702 with eight tiles)
   * - mean clock arrival and skew at SS
     - 155 ps, 9 ps
     - 451 ps, 57 ps

The top's worst setup path starts at ``hist_tready``, whose budget leaves 470 ps of the period
outside the block, and ends at a register of the drain merge through a delay cell (HB1xp67, 30 ps)
that hold repair placed on its D input. It passes with 2.2 ps, the least margin of the release. Power and IR rest on the SRAM's typical-only view
and are estimates.

Self-test, own checks and hand-off
----------------------------------

In the same ``make signoff``, the IR analysis of the self-test window (1,500 to 6,200 ns, all 16
SRAMs accessed) drew 145.5 mW and dropped 0.92% on VDD and 0.82% on VSS, worst at the SRAM clock tap
``clock_half_b_macros_1``. The own checks all passed:

.. code-block:: text

   rasterizer: floorplan and scan: all 15 checks passed
   PASS xcheck netlist: 3911 samples of the control outputs, none unknown; 654 output beats taken, IDCODE 05241001
   PASS scan shift rasterizer: 16 chains of 1181 to 3072 flops, 6208 shift cycles, at least 3137 bits compared on each, no mismatch
   PASS setup func SS: worst slack 6.9 ps at u_drain_merge.stored[3]$_SDFF_PP0_/D, total negative 0.0 ps
   PASS skew func SS: 88.0 ps, from 433.9 ps at u_corner_buffer.gen_macro[9].u_sram.u_ram/clk to 522.0 ps, limit 100 ps
   PASS insertion func SS: 522.0 ps at u_corner_buffer.gen_macro[1].local_register[21]$_DFF_P_/CLK, limit 595 ps
   ir-instances: limit 2.4% of 0.63 V (15.12 mV), 16 checks passed

The drop per tile instance, top plus tile, is 0.75% (``u_tile_0``, VSS) to 1.08% (``u_tile_7``,
VSS). At 1.25 times the workload's power that is at most 1.34% against 3%. The whole
``make signoff`` took 115 minutes on this machine, shared with other work.

``make handoff`` then built all 26 views in the clone (``handoff: 26 views in build/handoff, made
from the files that sign-off judged, GDS with 8 tile instances``), and drew the IR maps in
``doc/images``.

Release bars
------------

``signoff run --release`` cannot record figures, since it compares them with the record, so the
release runs were made in the working tree after the record above, on the same layouts.

.. code-block:: text

   SIGNOFF PASS histogram_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rasterizer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs also pass ``lock`` and ``record``: the figures lie within 2% of the ones recorded
above.
