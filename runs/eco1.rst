eco1-1 to eco1-5: ECO 1 on release 1.1's routed top
===================================================

ECO 1 adds the STATUS_CLEAR instruction and IDCODE version 1 (``doc/specification.rst``, Revisions)
to release 1.1's routed top, commit 2f86b63. ``make eco1`` applies ``eco/status_clear.patch`` to a
copy of the sources in ``build/eco1/src``, synthesizes the copy for the reference netlist, runs
``signoff run signoff/rasterizer.toml --only parasitics`` on release 1.1's top for the start's
parasitics, and then the ECO stage ``flow/eco1.tcl`` on ``build/rasterizer/final.odb``. All runs used 8
threads.

The change in gates
-------------------

Synthesis of the copy gave 20,369 cells and 6,842 registers, against 20,337 and 6,839 for release 1.1:
three registers and about 30 cells more. The stage makes the same change by hand in 63 cells, found by
query from the registers that the RTL names:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Part
     - Cells
     - How
   * - Request toggle and STATUS decode take 1011 as well as 1010
     - 0
     - The bit 0 input of each AND4 decode moves to its bit 1 input's net
   * - Clear qualifier in the test access port
     - 3
     - DFFASRHQNx1 on the request's falling clock and jtag_trst_n, with an AOI22 select and an inverter
   * - IDCODE bit 28
     - 1
     - OR2 of the bit's next value and the existing IDCODE capture term
   * - Clear decision and levelled flag
     - 6
     - Two SDFHx1 on the first count bit's clock leaf and scan enable, stitched ahead of it in chain 4,
       with a NOR3, an AND2, an inverter and an OA21
   * - Snapshot reload at E+1
     - 1
     - AND2 of the request-acknowledge compare and the decision's complement, ahead of the compare's
       buffer tree, so that the 48 snapshot muxes load while the decision is set
   * - Counter restart
     - 52
     - 45 AND2 on the D pins of count bits 1 to 15, three AO32 on the bit 0 pins (event, rst_n and
       the decision), an inverter for the decision and one for each event register

Runs
----

**eco1-1.** The first whole stage. Repair with the flow's margins (``repair_design``, setup at 0 ps,
hold at 8 ps with the fast corner) added 173 cells: 155 HB1 delay cells at 111 hold endpoints and 18
buffers on 6 nets that the repair found too slow at their edges. The summary:

.. code-block:: text

   release 1.1, sign-off parasitics: worst setup slack 51.9 ps (slow), worst hold slack 2.5 ps (fast)
   cells added: 236, of which the change 63 and repair 173
   cells removed: 0 (fillers not counted), resized: 0, moved: 1
   after the ECO, extracted: worst setup slack 52.1 ps (slow), worst hold slack 8.2 ps (fast)

One release cell moved: ``u_status_counters.config_count[0]``, up one row (0.54 um). It was marked
do-not-touch for the repair, but ``repair_design`` legalizes the cells that it inserts, and it moved the
count bit out of the place that the stage had given to the two new flops. Fix: every release cell is
set LOCKED before the repair, not only before detailed placement.

**eco1-2.** With the cells locked before repair: the same 236 cells added, none removed, resized or
moved, 458 nets rerouted, no router marker, setup +52.2 ps and hold +8.2 ps on the flow's extraction.
A clean clone of commit 3781b14 rebuilt release 1.1 and the ECO, and its ECO DEF, netlist, GDS and chain
listing came out byte for byte equal to the working tree's.

The hold endpoints under 8 ps are release 1.1's own: sign-off gave release 1.1 +3.5 ps of hold at FF,
and its parasitics, which the stage reads, put 111 endpoints under the 8 ps margin (worst +2.5 ps),
where the flow's own extraction of the same layout put the worst endpoint at +7.9 ps. Sign-off's extraction sets the via resistances of its own (17.2 ohm on V1
to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9), which the flow's extraction does not.
That is a likely cause of the spread between the flow's hold and sign-off's that ``runs/top-22.rst``
measured and left unexplained. It is not tested here.

**eco1-3.** A sign-off run of ``signoff/rasterizer_eco1.toml`` without the function group. Equivalence
with the copy's netlist, the RTL check and the crossings passed at once:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 88 s
   PASS  crossings    11 of 11 items passed, 218 s
   PASS  rtl          6 of 6 items passed, 237 s
   FAIL  frozen       6 of 7 items passed, 331 s
           fail listed: 1 frozen.except names that match no change: FILLER_*

Sign-off does not count fillers as changes, so they left the frozen table's exceptions.

**eco1-4.** The whole sign-off run on the same layout. Every layout, logic and timing check passed
(frozen, lvs, drc, routing, grid, parasitics, slack with 63 items, electrical, clocks, crossings).
The function checks failed on the bench of that time:

.. code-block:: text

   FAIL  design       12 of 14 items passed, 153 s
           fail bench/runs: 17 runs (at most 12)
           fail bench/inside: 17 places where the bench reaches inside the design: ...
   ERROR gatesim      0 of 2 items passed, 155 s
           error synth/build: the bench does not build: ... Can't find definition of 'u_status_counters'

That bench found the snapshot edge E from ``dut.u_status_counters`` and forced the counters' event
inputs, in six runs of its own. A bench may have twelve runs and must not reach inside the design, and
the gate-level runs, the mutants and the power analysis all build it on netlists. Fix: the ECO's
material went into one run, ``test=status_clear``, that works at the ports alone.

**eco1-5.** The whole sign-off run with ``--record`` on the same layout, after the bench moved to the
ports (commit 7be2699): SIGNOFF PASS with 30 checks, and the same figures as the clean clone's run
(``runs/signoff-6.rst``).

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS rasterizer_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Before and after, at sign-off (release 1.1 from ``runs/signoff-5.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - Cells added, removed, resized, moved
     -
     - 236, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     -
     - 464
   * - Placed cells at the top, cell area
     - 34,924, 5,515.9 um2
     - 35,160, 5,532.9 um2
   * - Setup slack, worst mode and corner
     - +54.5 ps
     - +43.5 ps (shift, SS, ``rst_n`` to ``u_write_control.low_word[40]`` through a new delay cell);
       func +52.5 ps
   * - Hold slack, worst mode and corner
     - +3.5 ps
     - +7.5 ps (FF)
   * - Static IR, VDD and VSS
     - 0.75%, 0.80%
     - 0.75%, 0.80%
   * - Power at the workload (estimate)
     - 94.1 mW
     - 94.1 mW
   * - Mutants caught, line and branch coverage
     - 100% and 100%, 99.5% and 95.5%
     - 96.7% and 100%, 99.5% and 95.6%

The mutant that survives in this draw is the one that holds ``u_corner_buffer.capture_holding[0]`` at
1, which ``signoff/pending`` lists: it is proved to change no port or SRAM pin.
