signoff-7: revision B from a clean clone
========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit
98e4a88, beside the locked limits. It rebuilt both levels from the RTL to GDS, byte for byte the
layouts of run power-7 in the working tree (``runs/power-1.rst``), and signed off the tile and the
top side by side, then the top's self-test IR analysis beside the own checks. CI (``make ci``, with
an empty HOME) passed on a second clean clone of the same commit in 24.0 minutes while this run shared
the machine.

.. code-block:: text

   SIGNOFF OPEN histogram_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rasterizer (not signed off): 26 passed; failed: ir; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The locked limits still hold release 1.x's outlines as die-area goals, and both levels are below them
at the re-derived outlines, which ``signoff/pending`` lists. The top's ``levels`` check is open
because the tile's verdict is OPEN. The top's IR analysis stopped before it ran:

.. code-block:: text

   error drop/VDD | power.sources: ['M9', 23.438, 333.0] lies on no wire of VDD
   error drop/VSS | power.sources: ['M9', 70.313, 333.0] lies on no wire of VSS

``signoff/rasterizer_bumps.toml``, which ``scripts/bump_sources.py`` writes from the top's DEF, was
still release 1.x's: the die is now 3.78 um lower, and its top row of feed points lay beyond the M9
straps. The same fault stopped the self-test IR analysis, and the IR per tile instance, which reads
the top's IR result, had no input. ``make signoff`` now writes the file from the DEF before it runs
the top (commit 5f9dedf).

The own checks that ran passed but for one. The four-state runs (RTL and netlist, IDCODE 15241001)
and the scan shift through every chain of both levels passed. Flat timing failed in shift mode at SS:

.. code-block:: text

   FAIL setup shift SS: worst slack -9.7 ps at u_tile_4/advance_q$_SDFF_PP0_/D, total negative -9.7 ps
   PASS insertion func SS: 487.6 ps at u_tile_7/hit[88]$_DFF_P_/CLK, limit 595 ps
   PASS skew func SS: 84.1 ps, from 403.4 ps at u_corner_buffer.gen_macro[7].u_sram.u_ram/clk to 487.6 ps, limit 100 ps
   PASS hold func FF: worst slack 7.3 ps at u_corner_buffer.gen_macro[1].u_sram.u_ram/wd_in[147], total negative 0.0 ps

The path is the reset's 900 ps max delay from ``rst_n`` through the reset bypass of test mode and the
reset tree to the tiles' registers. The top's timing sees the tiles through their views, which time
``rst_n`` by the tile's own arcs, so the max delay ends at the tile pin and the swap stage slowed the
reset tree's buffers (SLVT to LVT) within what it could see. Commit 5f9dedf leaves the 23 cells that
drive the tiles' ``rst_n`` pins out of the swaps (``SWAP_KEEP_PINS``). The floorplan, scan and
threshold checks were not reached in this run, and the hold cell classification did not run; the
first two were run in the working tree on the same layouts and passed. The run was stopped once
the fault was clear, so the self-test run and the remaining own checks did not finish.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - histogram_tile
     - rasterizer
   * - setup slack, worst mode and corner
     - +54.6 ps (``drain_index[6]`` to ``drain_count[6]``)
     - +33.9 ps (func, SS, ``local_register[16]`` to ``u_broadcast.merge_samples[23]``); shift +40.2 ps
   * - hold slack, worst mode and corner
     - +11.9 ps
     - +7.3 ps (FF, an SRAM's write data)
   * - static IR drop at the workload (limit)
     - 0.27% VDD, 0.24% VSS (0.4%)
     - not run (feed points, above)
   * - power at the workload, leakage
     - 5.12 mW, 0.086 mW
     - 72.7 mW, 2.29 mW (estimate)
   * - mutants caught, lines and branches covered
     - 100% and 100%, 100% and 100%
     - 96.7% and 100%, 99.5% and 95.7%
   * - goals
     - power 5.12 mW (at most 6.0); die area 4,984.6 um2 (release 1.x's goal at least 5,245)
     - power 72.7 mW (at most 80), leakage 2.29 mW (at most 2.63); die area 153,085 um2 (goal at
       least 156,300)

Over every endpoint, ``make slack-spread`` on the working tree's identical layout read sign-off's
parasitics against the flow's:

.. code-block:: text

   mode  check  endpoints  worst_flow  worst_signoff_same_endpoints  signoff_minus_flow: median  5th_percentile  worst
   func  setup  18233      47.4        31.2                          2.1  -0.3  -19.0
   func  hold   18199      10.1         7.3                         -0.6  -2.5  -10.8
   shift setup  18229      49.5        42.0                          2.1  -0.5  -19.0

The ECO's 10 ps hold margin covered all but 0.8 ps of the worst hold spread, at an endpoint with
slack to spare, and sign-off's hold stayed at +7.3 ps. The swap's 48 ps margin covers the 20 ps target
and the 19 ps setup spread.

The commit after the fix
------------------------

Commit 5f9dedf keeps the reset tree into the tiles out of the swaps and writes the IR feed points from
the DEF. Its tile is power-7's, byte for byte, so the tile's run above stands for it. On its top
(power-8, laid out in the working tree), these sign-off groups and own checks ran; a whole
clean-clone ``make signoff`` of the commit did not.

.. code-block:: text

   rasterizer, --only parasitics,slack,electrical,power,ir,equiv,routing,lvs:
     PASS  equiv        6 of 6 items passed
     PASS  lvs          7 of 7 items passed
     PASS  parasitics   3 of 3 items passed
     PASS  electrical   19 of 19 items passed
     PASS  slack        63 of 63 items passed
     PASS  routing      5 of 5 items passed
     PASS  power        5 of 5 items passed   31.69 mW: without the levels group, each tile counts by its view
     PASS  ir           2 of 2 items passed   0.77413 % VDD, 0.68667 % VSS, at that power
   rasterizer_self_test, --only power,ir (each tile by its view, as above):
     PASS  power        5 of 5 items passed   83.12 mW
     PASS  ir           2 of 2 items passed   0.96349 % VDD, 0.88317 % VSS (at most 2)

.. code-block:: text

   PASS setup func SS: worst slack 29.8 ps at u_corner_buffer.gen_macro[7].local_register[47]$_DFF_P_/SI
   PASS setup shift SS: worst slack 44.5 ps at u_corner_buffer.access_enable[9]$_SDFF_PP0_/D
   PASS hold func FF: worst slack 7.3 ps at u_corner_buffer.gen_macro[1].u_sram.u_ram/wd_in[147]
   PASS insertion func SS: 487.6 ps at u_tile_7/hit[88]$_DFF_P_/CLK, limit 595 ps
   PASS skew func SS: 84.1 ps, from 403.4 ps at u_corner_buffer.gen_macro[7].u_sram.u_ram/clk to 487.6 ps, limit 100 ps
   PASS skew func FF: 68.9 ps, from 269.3 ps at u_corner_buffer.gen_macro[14].u_sram.u_ram/clk to 338.2 ps, limit 100 ps
   rasterizer, --only levels,power,ir (the tiles at their own runs' power):
     power 72.66 mW; IR 0.77492 % (at most 2), 4.88 mV at clock_half_a_macros_1 (184.41, 46.71); 0.68841 % (at most 2), 4.34 mV at clock_half_b_macros_1 (184.41, 135)
   ir-instances: 0.55% to 0.81% (16 checks passed)

Sign-off's setup at the top is +33.9 ps in func and mbist and +44.5 ps in shift, hold +7.3 ps at FF.
The floorplan and scan checks of both levels (12 and 15), the threshold check (tile 0.5%, top 1.3%
SLVT) and the scan shift through every chain passed on these layouts. The four-state runs are those
of the clean clone, since the RTL and its synthesis did not change. Not rerun on power-8: the top's
bench, coverage, mutants and gate-level runs (the netlist differs from power-7's in 23 cells'
threshold flavour and the last hold pass), DRC, the clock and constraint checks, and the hold cell
classification.

