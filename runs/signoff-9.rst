signoff-9: the test clock crossing mended, power over the steady window
=======================================================================

Both levels were laid out again from commit c242a5f's RTL and flow, and signed off with the
configuration of commit dc95240, beside the locked limits: ``make signoff-tile signoff-top -j 2
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8``, then ``make signoff-self-test`` and the own checks
of ``make signoff-checks`` one by one, in the working checkout. The figures that ``--record`` wrote
were left out of ``runs/signoff.csv``, which keeps release 1.2's record until release 2.0.

Cause and fix
-------------

The test access port read busy and done through two synchronizers that changed at one core edge, and
captured the fail bits and the STATUS snapshot without a synchronizer under qualifiers that lag a
``rst_n`` or a start by up to three ``jtag_tck`` edges. With path skew or a metastable first stage, a
capture could read busy 0 and done 0 at the end of a run, done 1 with the fail bits already cleared,
or counts half cleared by ``rst_n``. The mend (commit c242a5f) sends busy and done as one Gray-coded
state, gives every bit read by the port a synchronizer of its own and keeps the fail bits and the
snapshot two core edges away from every change of their qualifiers (``doc/specification.rst``,
Test). The unit bench ``tests/units/tap_crossing_tb.sv`` draws a skew of up to 900 ps per bit and
change and lets every first stage go metastable, and fails on each of nine patches that bring back a
part of the fault (``tests/cases/crossing_mutants``).

Power and IR drop were averaged over the whole workload run (29.7 us), which includes the first
batch's fill, the start-up and the quiet end, when no waveform reaches a tile. Both configurations
now take the steady window from 13,400 to 18,200 ns, in which the second batch is read and drained
while the third is written. The self-test's window of 1,500 to 6,200 ns ran 430 ns past the march,
which ends at 5,769.9 ns (done is read at 6,245.7 ns); it is now 1,000 to 5,700 ns. ``make
power-window`` binds a probe into the testbench and checks every window against the run.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN histogram_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rasterizer (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Each level fails its die-area goal, as in signoff-8, and now also the project's own power goal; all
four items are listed in ``signoff/pending``. The top's ``levels`` check is open on the tile's
verdict.

.. code-block:: text

   OPEN  goals   fail power_mw: 6.3428 (at most 6)                         histogram_tile
   OPEN  goals   fail die_area_um2/min: 4984.6 (at least 5245)            histogram_tile
   OPEN  goals   fail power_mw: 84.406 (at most 80)                        rasterizer
   OPEN  goals   fail die_area_um2/min: 1.5308e+05 (at least 1.563e+05)   rasterizer

Power and IR drop, before (signoff-8b, whole run) and after (steady window):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8b
     - signoff-9
     - Limit or goal
   * - Tile power at SS (estimate)
     - 5.12 mW
     - 6.34 mW
     - goal 6.0 mW
   * - Tile IR, VDD and VSS
     - 0.27%, 0.24%
     - 0.30%, 0.28%
     - 0.4%
   * - Top power at SS (estimate)
     - 72.8 mW
     - 84.4 mW
     - goal 80 mW
   * - Top IR, VDD and VSS
     - 0.84%, 0.65%
     - 0.90%, 0.87%
     - 2.0%
   * - IR per tile instance
     - 0.55% to 0.81%
     - 0.67% to 0.99%
     - 2.4%
   * - Self-test power and IR, VDD and VSS
     - 124.1 mW, 1.15%, 0.84%
     - 138.8 mW, 1.23%, 1.20%
     - 2.0%

The tile draws a quarter more in the steady window than over the whole run. The top's own cells
rise from about 31.8 to 33.7 mW, and the tiles, counted at their own window's power, from 41.0 to
50.7 mW. Both IR drops stay well inside their limits. The worst top drop sits at the clock buffer of
``clock_half_b_registers_2`` in both the workload and the self-test run.

Timing and the rest
-------------------

.. code-block:: text

   histogram_tile  setup/func/SS 0.05465 ns, drain_index[6] to drain_count[6]; hold/func/FF 0.011866 ns
   rasterizer      setup/func/SS 0.047558 ns, u_corner_buffer.gen_macro[13].local_register[34] to u_broadcast.merge_samples[39]
   rasterizer      setup/shift/SS 0.033166 ns, rst_n to u_corner_buffer.access_write[7]
   rasterizer      hold/func/FF 0.00519 ns

The tile's sign-off now holds its ports to 55% of the period outside, the figure of its constraints,
and its output paths keep 216 ps. The top's worst shift path starts at the ``rst_n`` port (+33.2 ps,
48.8 ps in signoff-8b). The mutants of the top caught 28 of 30 in the draw (93.3%, limit 85%) and 20
of 20 in control logic; the two survivors are the listed ``capture_holding[0]`` and a new draw,
``ready_valid`` stuck at 0 in the top's ``traffic_idle``. The second changes nothing, since the
writer is never stopped while a full half is offered to an idle reader
(``tests/cases/mutants/prove_traffic_idle.sh``, a k-induction proof in 27 s), but sign-off's own
proof gave no answer on it within its time. Coverage of the top is 99.3% of lines and 95.5% of branches; the state that the self-test
takes from done at ``rst_n`` is not reached by the testbench, and is by the unit benches.

Own checks: floorplan, scan and threshold checks of both levels, the four-state runs of the RTL and
the netlist, scan shift through every chain, the power windows and the hold cell classification
passed, with their self-tests.

.. code-block:: text

   PASS setup func SS: worst slack 36.8 ps at u_tile_2/slice[37].bin[1].count[8]$_DFF_P_/SI
   PASS setup shift SS: worst slack 33.2 ps at u_corner_buffer.access_write[7]$_SDFF_PP0_/D
   PASS hold func FF: worst slack 5.2 ps at u_input_fifo.read_data[109]$_DFFE_PP_/SI
   PASS insertion func SS: 527.9 ps at u_tile_5/hit[88]$_DFF_P_/CLK, limit 595 ps
   PASS skew func SS: 85.5 ps, from 442.4 ps at u_corner_buffer.gen_macro[9].u_sram.u_ram/clk to 527.9 ps, limit 100 ps
   PASS skew func FF: 76.3 ps, from 288.7 ps at u_corner_buffer.gen_macro[14].u_sram.u_ram/clk to 365.0 ps, limit 100 ps
   PASS slvt share: 87 of 17117 cells (0.5%), limit 32%
   PASS slvt share: 873 of 35625 cells (2.5%), limit 32%
   ir-instances: limit 2.4% of 0.63 V (15.12 mV), 16 checks passed; 0.67% to 0.99%

The top has 509 hold cells (250 in signoff-8b), 386 of them at SRAM write data.
