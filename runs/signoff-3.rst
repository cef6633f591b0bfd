signoff-3: whole sign-off of both levels, and RTL freeze
========================================================

Both levels were run whole, one at a time, tile first, on the RTL of commit 751d137 and the layouts
of commit 8014acc. Both give SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS histogram_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rasterizer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's layout is the one of signoff-1, and its DEF is unchanged byte for byte, so its figures
equal the recorded ones. Its new run postdates the reset change in ``rtl/reset_sync.sv``, which the
top's ``levels`` check had found newer than the tile's run in signoff-2. The top's run was made with
``--record``, and its figures are in ``runs/signoff.csv``.

What changed since signoff-2
----------------------------

- The reset bypass of ``reset_sync`` is a gate (commit 751d137), and ``crossings`` passes with its
  ten items.
- The top grid has a mesh of 2 um VDD and VSS pairs on M8 and M9 (``runs/top-12.rst``). IR went from
  3.41% to 1.22%.
- The routed top goes through the ECO stage (``flow/eco.tcl``), which took hold at FF from -3.5 ps
  to +7.6 ps at sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - histogram_tile
     - rasterizer
   * - setup slack, worst mode and corner
     - +161.6 ps
     - +21.2 ps (func and mbist at SS)
   * - hold slack, worst mode and corner
     - +12.1 ps
     - +7.6 ps (every mode at FF)
   * - static IR drop at the workload (limit)
     - 0.29% (0.4%)
     - 1.18% VDD, 1.22% VSS (2.0%)
   * - power at the workload
     - 7.75 mW
     - 89.9 mW, tiles included
   * - mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 90.0%
   * - line and branch coverage
     - 100%, 100%
     - 99.5%, 95.5%
   * - placed cells
     - 17,872
     - 38,246 (181,222 with eight tiles)
   * - mean clock arrival and skew at SS
     - 155 ps, 9 ps
     - 464 ps, 43 ps

Power and IR rest on the SRAM's typical-only view and are estimates, as is every path into or out
of an SRAM. Three of the top's mutants survive, each listed in ``signoff/pending`` with the reason
no port shows it: ``write_macro[2]`` held at 1 in one ``write_hit`` compare of the corner buffer,
``test_mode`` inverted in the bypass of one ``reset_sync``, and the synchronized running flag held at
1 in ``acq_ready_enable``.

The project's own checks were run on the same layouts and sign-off outputs (``make checks xcheck
scan-shift flat-timing ir-instances``), and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func at SS
     - setup +14.1 ps, insertion 517.4 ps (limit 595), skew 92.1 ps (limit 100)
   * - flat timing, func at FF
     - hold +7.6 ps, insertion 356.5 ps, skew 75.6 ps
   * - IR per tile instance (limit 2.4%)
     - 0.76% to 1.50%, worst ``u_tile_7`` on VSS
   * - scan shift
     - tile 8 chains, top 16 chains, no mismatch
   * - four-state simulation
     - RTL and netlist, no control output unknown after reset

IR maps
-------

``make handoff`` draws the IR maps from the voltage files of these runs
(``scripts/ir_per_instance.py maps``). The copies in ``doc/images/`` show the top's VDD and VSS and
the tile's VDD. At the top, the grid between the tiles stays at 1 to 2 mV, and each tile instance
is drawn at the voltage of its own node.

.. image:: ../doc/images/ir_rasterizer_VDD.png
   :width: 360

.. image:: ../doc/images/ir_rasterizer_VSS.png
   :width: 360

.. image:: ../doc/images/ir_histogram_tile_VDD.png
   :width: 360

Self-test power
---------------

``signoff/rasterizer_self_test.toml`` runs power and IR over 1,500 to 6,200 ns of the self-test run,
a window inside the first self-test, in which all 16 SRAMs are accessed in every cycle. It gives
141.7 mW and a drop of 1.19% on VDD and 1.22% on VSS, the worst still at the north tile row. Each
SRAM counts 2.79 mW from its view plus the limits' 1 mW, so 3.79 mW against the specified 4 mW
accessed, which ``signoff/pending`` lists.

Clean rebuild
-------------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit 2f54bc6 rebuilt both levels
from synthesis. The final DEF of each level equals the one judged above byte for byte, and the run
ended as follows in 100 minutes:

.. code-block:: text

   SIGNOFF PASS histogram_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rasterizer: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PARTIAL rasterizer_self_test (not signed off): 2 passed; ...
   flat-timing: checks passed
   ir-instances: limit 2.4% of 0.63 V (15.12 mV), 16 checks passed

The clone has no locked limits beside it, so ``lock`` had nothing to compare there; the runs in the
working tree above compared them and passed. A first try from a clean clone stopped at the top,
because ``make layout`` builds only the tile's SS and FF views and the top's power analysis reads
the TT view too; ``make signoff`` now builds every view first.

RTL freeze
----------

The RTL is frozen at commit 751d137: every file in ``rtl/`` is as that commit left it, and both
levels are signed off on it. A later RTL change needs a reason from a report, a review or a failing
test, and both whole runs again.
