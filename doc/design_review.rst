Design review
=============

The plan was reviewed before design work by reading the requirements and the plan only, working
concrete cases through it. Each row below gives the failing case, its severity, what changed in the
plan (or why nothing did) and the test or run that covers it. Bench runs are named as in
``designs/rasterizer.json``. A second reading of the plan added the rows S1 to S4. The plan of ECO 1
(release 1.2, STATUS_CLEAR and the IDCODE version) was read the same way against the released
interface and RTL, which gave the rows E1 to E5. Their bench runs were those of the patched copy's
design description in release 1.2 (commit 7be2699), and are those of ``designs/rasterizer.json``
since revision B folded the patch into the RTL. The plan of revision B (the tile's drain through a
read multiplexer, threshold swaps for leakage, ECO 1 folded) gave the rows P1 to P4, and a reading of
its test clock crossing the row P5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Batch length 200: the next group's first read waits 56 cycles for the drain, and counters
       enabled by "hit or first" add the held hit register 56 more times.
     - high
     - Valid qualifies every counter and shadow enable at the counter stage.
     - ``test=random`` (batch lengths 1, 200 and 256, random ``hist_tready``)
   * - R2
     - If the shadow loads only after its last bin has left, a group takes 257 cycles and a batch
       8,224.
     - medium
     - The shadow loads on the edge on which the last bin leaves, load first; output FIFO depth
       derived from the drain round trip.
     - ``test=workload`` (batch_cycles 8,192); assertion ``shadow_load_after_drain`` in ``drain_merge``
   * - R3
     - With ``jtag_tck`` stopped and ``jtag_trst_n`` low, a synchronously reset TAP powers up with a
       random start bit and runs the self-test after ``rst_n``.
     - high
     - The TAP clears asynchronously on ``jtag_trst_n``; the self-test starts only on a rising edge of
       the synchronized start bit after a low seen since ``rst_n``.
     - ``test=self_test_reset`` (``jtag_tck`` stopped through and after ``rst_n``)
   * - R4
     - A self-test started mid-batch overwrites both halves, and the reader and writer resume on
       destroyed contents.
     - high
     - On start the input stops at a packet boundary, the collecting batch is discarded and counted,
       complete batches are sent, the output empties, the self-test runs, and both halves are empty
       on done.
     - ``test=self_test`` (start at each phase of traffic)
   * - R5
     - A core reset alone zeroes the read pointer while the write pointer stays at 13, so the reader
       sees 13 entries in an 8-entry FIFO.
     - high
     - Either reset clears both pointers, both synchronizers, ``acq_input`` and the parser;
       ``acq_tready`` stays low until both domains are out of reset; minimum reset lengths derived.
     - ``test=reset_core``, ``test=reset_input`` (FIFO occupancy 0 to 8)
   * - R6
     - The writer runs a batch ahead, so a new offset or length would apply to the rest of the batch
       being read. Clear was stated two ways.
     - medium
     - A descriptor per half holds length and offset; clear acts when parsed, the other fields from
       the next batch.
     - ``test=random``, ``test=clear``
   * - R7
     - A registered ``acq_tready`` stays high for two acquisition edges after ``rst_n`` falls, and beats
       are accepted by logic in reset.
     - medium
     - ``acq_tready`` falls from an ``acq_clk`` register no later than the logic behind it enters
       reset, and that logic resets after it (see S2, which replaced the asynchronous path).
     - ``test=reset_core``, ``test=reset_minimum``; assertion ``read_side_reset_after_ready``
   * - R8
     - At about 1.2 W/mm2 each bump carries 9.5 mA, and the top's drop is about 2.0% against a 1.6%
       share.
     - high
     - Split changed to 2.0% at the top and 0.4% in the tile; bumps feed through their 16 um pads;
       wide M8 and M9 straps.
     - ``signoff`` ir at both levels, ``make ir-instances`` and ``make ir-hotspots`` (``runs/top-12.rst``,
       ``runs/top-14.rst``, ``runs/signoff-4.rst``)
   * - R9
     - Adding 4 mW to every macro on top of its own clock power gives 112 mW of SRAM power against
       about 15 mW.
     - medium
     - Each macro's clock is gated by its enable, and 1.25 mW is added per macro.
     - ``signoff`` power, with ``macro_mw`` from the specification (``runs/signoff-4.rst``)
   * - R10
     - About 650 um from the corner to the farthest tile pin costs 325 ps with RVT repeaters, and
       595 ps of insertion fails.
     - medium
     - LVT or SLVT clock cells on M6 and M7 with double width and spacing, a trunk to the spine's
       middle, then a balanced tree; 300 ps to the tile pin and 260 ps inside.
     - ``signoff`` clocks at each level and ``make flat-timing`` (``runs/signoff-3.rst``)
   * - R11
     - The size check allows 1.5 times ``cells``, three times the estimate.
     - medium
     - None: ``cells`` is twice the estimate on purpose, because synthesis settings move the count by
       half. The floorplan follows the synthesized tile instead.
     - ``runs/runs.csv`` rows tile-1 and top-2 (first synthesis)
   * - R12
     - Scan chains cannot be balanced within 10% if each chain holds one domain: about 1,200
       ``acq_clk`` flops against 43,000 ``clk`` flops.
     - medium
     - 15 ``clk`` chains balanced within 10%, one ``acq_clk`` chain.
     - ``make checks`` (chain balance) and ``make scan-shift``
   * - L1
     - STATUS counters read from ``jtag_tck`` can be seen half updated.
     - low
     - Snapshot with a request and acknowledge handshake.
     - ``test=malformed`` (STATUS read over the test access port)
   * - L2
     - Malformed configuration packets were undefined.
     - low
     - Several beats, batch length 0 or above 256: dropped and counted.
     - ``test=malformed``
   * - L3
     - Tile views with ``scan_en`` held hide shift paths into the tiles.
     - low
     - Views keep ``scan_en`` free.
     - ``flow/views.tcl``; ``signoff`` levels at the top
   * - L4
     - Span ends and output order were open.
     - low
     - Span is low to high inclusive; exactly 32 x BINS beats a batch in a stated order.
     - every bench run (the scoreboard checks every beat and ``hist_tlast``)
   * - L5
     - The half merge at the spine's west end adds about 100 ps to the longest read path.
     - low
     - The merge sits at the middle of the spine.
     - ``runs/top-1.rst``; ``make checks`` (floorplan)
   * - L6
     - Macro inputs need about 50 ps of hold.
     - low
     - The pin channels leave room for delay cells, and the input registers sit there. The SRAMs are
       clocked 60 ps ahead of the registers, which a trim after routing holds together, so that the
       lead stays within the 100 ps skew target.
     - ``signoff`` slack, hold at the fast corner at the top; ``make hold-cells``,
       ``scripts/sram_paths.py`` and ``make flat-timing`` (``runs/top-13.rst``, ``runs/top-22.rst``)
   * - S1
     - Static IR averages SRAM activity over the run, so no macro is ever analysed at 4 mW, although
       the reader stays on one macro for 1,024 cycles and the self-test runs all 16.
     - medium
     - IR is also analysed over a window of the self-test, in which all 16 macros are accessed in
       every cycle.
     - ``signoff/rasterizer_self_test.toml`` (power and ir), run by ``make signoff``
       (``runs/signoff-4.rst``); an accessed macro counts 4.04 mW there
   * - S2
     - An asynchronous assertion of ``acq_tready``'s gate violates the decimator's setup, and an
       asynchronous reset copy can advance the waveform count while suppressing the last write.
     - high
     - Resets assert and release synchronously in every domain; ``acq_tready`` falls first from an
       ``acq_clk`` register, and the logic behind it resets afterwards.
     - ``test=reset_core``, ``test=reset_minimum``; assertion ``read_side_reset_after_ready``
   * - S3
     - Batch length 64: a clear discards the waiting batch that was to move the previous batch's last
       group out of the counters, so that group never drains.
     - high
     - The shadow loads on the read tagged last, so no later batch is needed to move a group, and no
       end-of-batch marker exists.
     - ``test=clear`` (clear while a group of the batch being sent is still in the counters)
   * - S4
     - A self-test start with a full batch waiting either loses it uncounted or waits forever for a
       group that no marker moves.
     - high
     - After a start the reader sends every complete batch; the self-test begins once the final
       ``hist_tlast`` is taken. Load on last removes the hang.
     - ``test=self_test`` (start with a full batch waiting)
   * - E1
     - A decision register loaded with the snapshot clears the counters one edge later, so an event
       at the snapshot edge E is in neither interval. After ``rst_n`` with the request and the
       qualifier at 1, the levelling snapshot clears an event of the first cycle.
     - high
     - The snapshot is taken again at E+1, the edge at which the counters restart, and that one is
       read; the decision also needs the ``levelled`` flag, which the levelling snapshot never has.
     - ``test=status_clear`` (each kind of counted event placed at E, E+1 and E+2 from the bench's
       clocks, a stream swept over a whole event period one core edge at a time, the STATUS_CLEAR
       readings adding up to the events sent; STATUS_CLEAR loaded during ``rst_n`` with packets from
       the first cycle after it). A levelling snapshot that clears is not observable at the ports,
       since no counted event reaches the counters in the first edges after ``rst_n``: the run
       exercises the case, and the equivalence proof holds the netlist to the RTL's ``levelled``
       gate.
   * - E2
     - The ECO steps leave no site for new cells, new cells unconnected to the supplies, repaired
       nets unrouted and new nets without parasitics.
     - high
     - One ECO stage in the flow's own order (``flow/eco1.tcl``): sign-off's parasitics of release
       1.1, fillers removed, incremental global route, the change and repair, detailed placement with
       the release cells locked, wires of touched nets destroyed, detailed route, fillers, global
       connection, then database, DEF and GDS.
     - release 1.2's ``signoff/rasterizer_eco1.toml``: frozen, routing, grid, lvs and parasitics
       (run signoff-6); revision B has no ECO stage
   * - E3
     - The qualifier's asynchronous clear by ``jtag_trst_n`` is an unlisted crossing.
     - low
     - The qualifier joins the ``jtag_trst_n`` entry, and its path to the decision register has an
       entry of its own as qualified data.
     - release 1.2's ``signoff/rasterizer_eco1.toml``: crossings; since revision B
       ``signoff/rasterizer_common.toml``: crossings
   * - E4
     - Dropped waveform packets can reach 65,536 in about 84 us, so "every event exactly once" fails
       in a long interval.
     - low
     - The rule holds for intervals of at most 65,535 events of one kind, and 65,535 reads as at
       least that many (:doc:`interface`).
     - ``test=saturation`` (a count driven past 65,535 within one interval, read as 65,535 by
       STATUS and STATUS_CLEAR, and the next interval counted exactly)
   * - E5
     - A host that adds STATUS and STATUS_CLEAR readings counts an event twice.
     - low
     - STATUS_CLEAR snapshots partition the events; a STATUS snapshot gives the counts since the last
       clear.
     - ``test=status_clear`` (STATUS loads among the STATUS_CLEAR loads of the swept stream, and
       random ones after resets, against the model)
   * - P1
     - Threshold swaps held to the flow's 0 ps in func alone take the 11 SLVT cells of the
       ``hist_tready`` path from +52.3 ps to -8 to +3 ps, never time the shift-mode ``rst_n`` path,
       and swap clock trunk cells, which would take insertion to about 575 ps.
     - high
     - The swap stage (``flow/vt_swap.tcl``) times func, shift and mbist at SS in one session and
       keeps a swap only where the worst slack through the cell and its drivers stays at 48 ps
       (sign-off's 20 ps and the largest spread measured on the router's own extraction, 28 ps; on
       OpenROAD's extraction, which the flow now takes, the spread is under 1 ps, and a margin of
       30 ps saved no leakage). Sequential cells, clock gates and
       every cell on a clock net are left alone, and so are the cells that drive the tiles'
       ``rst_n`` pins, whose max delay to the tiles' registers only flat timing sees. The stage runs
       after the ECO's repairs and clock trim, which it cannot move since it changes no clock cell,
       and before the last hold pass.
     - Sign-off slack in every mode and corner, flat skew and insertion (``make flat-timing``), and
       the swap stage's record in ``runs/power-1.rst`` (cells swapped, slack before and after)
   * - P2
     - The tile's area falls by 60 to 180 um2, so a pinned outline leaves about 55% utilization,
       and a re-derived one breaks the die-area goals.
     - high
     - The floorplan derives the outline at 58% and 1:2 (99.792 x 49.950 um) and the top's die from
       the tile's abstract (458.352 x 333.990 um). The die-area goals stay in the limits at release
       1.x's outlines and are listed in ``signoff/pending`` until the limits take the new ones.
     - ``make checks`` (outline, utilization, tile channels), sign-off's goals
   * - P3
     - The unit benches of the status counters and the test access port, and the four-state check,
       miss ``status_clear`` and IDCODE 0x15241001 after the fold.
     - low
     - Both unit benches connect and check ``status_clear`` and STATUS_CLEAR, and the four-state
       check expects 15241001; 21 mutants each fail a unit bench.
     - CI's unit benches and ``make xcheck``; ``make checks-selftest`` fails the four-state check on
       the old IDCODE; ``make -f tests/units/units.mk units-mutants``
   * - P4
     - A reset bin index restarts the drain at bin 0 in the tile's mid-drain reset case.
     - low
     - The index has no reset and is set only by a load, like the shadow.
     - The tile's unit bench resets with advances owed at random points and requires at least two
       such resets a run; the mutant with a reset index fails it
   * - P5
     - A capture of MBIST_STATUS or STATUS mixes two sides of a core edge: busy and done cross through
       two synchronizers and change at one edge, so busy 0 and done 0 can be read at the end of a run;
       the fail bits and the snapshot are captured without a synchronizer under qualifiers that lag a
       ``rst_n`` or a start by up to three ``jtag_tck`` edges, so a failed run can read as passed and
       counts can be read half cleared.
     - high
     - busy and done leave as one Gray-coded state, every bit read by the port has a synchronizer of
       its own, and the core keeps the fail bits and the snapshot two edges away from every change of
       their qualifiers (:doc:`specification`, Test).
     - ``tests/units/tap_crossing_tb.sv`` (random path skew up to 900 ps per bit and metastable first
       stages, captures swept across the end of a run, starts, ``rst_n`` and takes) and its patches in
       ``tests/cases/crossing_mutants``, each of which must fail it
