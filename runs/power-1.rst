Revision B layouts: power recovery at its causes
================================================

Revision B is release 1.2 with ECO 1 folded into the RTL, the tile's drain reading the shadow through
a multiplexer instead of shifting it, and threshold flavour swaps for leakage at both levels. The
layouts below were made in the working tree between commits 5fd6d10 and 98e4a88. The runs of this
record are power-1 (the first layout, on release 1.2's flow) to power-11; ``make signoff`` rebuilt
power-7 (``runs/signoff-7.rst``), power-8 is the layout of commit 5f9dedf, and power-9 to power-11
take the flow's parasitics from OpenROAD's extractor (The flow's extraction, below).

Why the power goes where it goes
--------------------------------

Sign-off's per-instance power table at the workload run (the power virus) of release 1.2, grouped by
``scripts/power_groups.py``, puts a quarter of the tile in its shadow. Every shadow flop was clocked
at every drain advance, because the drain shifted the whole register one bin towards
``drain_count``, although the shadow holds one column group's counts for 256 cycles.

.. code-block:: text

   histogram_tile, release 1.2 (signoff-6)    top's own cells, release 1.2 (signoff-6)
   group                    cells  dynamic mW   group            cells  dynamic  leakage mW
   counter flops             2304       2.362   SRAM macros         16    3.285    2.062
   shadow flops              2304       2.029   flops             6842    2.666    0.079
   counter clock gates         64       0.708   clock tree         724    2.822    0.043
   shadow clock gates          64       0.706   SLVT logic        4721    0.053    0.609
   pipeline clock gates         3       0.018   other logic      22873    0.487    0.074
   clock tree buffers          54       0.738
   other flops                307       0.238
   other logic              12772       0.852
   leakage, all cells                   0.095
   total                                7.745

At the top, 0.61 mW of the cells' 0.81 mW of leakage sat in 4,721 SLVT logic cells that setup repair
had left. Leakage in this table is at sign-off's power corner.

Tile: synthesis and outline
---------------------------

The drain now holds the shadow still. A bin index restarts with each load and steps with each
registered advance, and ``drain_count`` is registered from a BINS-to-1 multiplexer over the shadow.
The shadow's clock gates share the load as their enable, one gate per 16 bins.

.. list-table::
   :header-rows: 1

   * - Tile
     - Release 1.2
     - Revision B
   * - Cells, registers, area at synthesis
     - 16,647, 4,915, 2,520.1 um2
     - 13,643, 4,923, 2,318.1 um2
   * - Outline at 58% and 1:2
     - 103.248 x 51.840 um
     - 99.792 x 49.950 um (utilization check 58.8%)
   * - Tile pitch, channels (``make checks``)
     - 113.184 um, 9.94 and 9.72 um
     - 109.728 um, 9.94 and 9.72 um
   * - Top die
     - 472.176 x 337.770 um
     - 458.352 x 333.990 um
   * - M7 strap pairs, a twelfth of the tile pitch
     - 9.432 um
     - 9.144 um

The area fell by 202 um2, a little more than the 60 to 180 um2 that the plan expected: synthesis
decodes the index into select terms instead of building the multiplexer as written, so the drain path
now starts at ``drain_index`` and runs through the decoded selects to ``drain_count``. With BINS = 128
(``make synth-tile-bins TILE_BINS=128``) the tile synthesizes to 6,907 cells, 2,488 registers and
1,171.9 um2, with +111 ps at synthesis.

The outline, the tile pitch and the top's die follow from the area by query. The M7 strap pitch was a
fixed setting of release 1.x; ``flow/pdn.tcl`` now takes it from the placed tiles, so a pair still
stands on the middle of every tile, where the IR analysis feeds each tile's current.

Flow against sign-off
---------------------

ECO 1's record named the via resistances that sign-off's extraction sets as a likely cause of the
spread between the flow's hold slack and sign-off's. That was tested on power-1 and found wrong. The
platform's RC script sets each via layer's resistance in the libraries' units, kilo-ohms, and every
stage reads the libraries first, so the flow's extraction already uses the technology LEF's 17.2,
11.8, 8.2 and 6.3 ohms a cut, which are sign-off's values. V9 has none in the LEF; sign-off gives it
6.3 ohms, but V9 only joins the M8 and M9 supply mesh. The flow's extraction was therefore left as it
was. Sign-off's SPEF of the same layout has 10% less total capacitance per net at the median and 1.5%
more resistance; the cause of that was not found.

``make slack-spread`` (``flow/slack_spread.tcl``, ``scripts/slack_spread.py``) times every endpoint in
every mode, setup at SS and hold at FF, once on the flow's extraction and once on sign-off's SPEF, and
compares them. On power-1, against sign-off's parasitics of that layout (setup +44.5 ps, hold +3.0 ps
at sign-off):

.. code-block:: text

   mode  check  endpoints  worst_flow  signoff_minus_flow: median  5th_percentile  worst
   func  setup  18233      45.3        1.9  -0.2  -28.1
   func  hold   18199       8.1       -0.6  -2.9   -9.1
   shift setup  18229      46.4        2.0  -0.2  -28.1
   mbist setup  18233      45.3        1.9  -0.2  -28.1

Over the 234 setup endpoints under 150 ps, the 5th percentile was -6.1 ps, and the worst, -28.1 ps,
were ``scan_out`` port paths. The swap's margin is sign-off's 20 ps plus those 28 ps, and the ECO's
hold margin went from 8 to 10 ps to cover the 9.1 ps.

The flow's extraction
~~~~~~~~~~~~~~~~~~~~~

The capacitance spread has a cause, found on power-8's tile. The router's own extraction and
sign-off's read the same DEF with the same rules file (the platform's ``rcx_patterns.rules``, one
model), yet the router's gives the tile's nets 11.11 pF and sign-off's 9.87 pF: 15% more at the median
net (10th to 90th percentile of sign-off over router, 0.74 to 0.92), with far more of it to ground and
less as coupling (ground 9.65 pF and coupling 1.45 pF, against 6.09 and 3.79 pF). Resistance agreed
within 2.3% at the median. The router's options for the reach of the coupling search, the depth of
the surroundings and the coupling threshold changed no figure, and its extraction of the database and
of the DEF agreed. OpenROAD's extractor, reading the router's DEF with the same rules and the via
resistances of the router's session, wrote a SPEF that equals sign-off's line for line, for the tile
and for the top (39,613 nets).

From power-9 on, every stage that times routed wires (the ECO, the swap stage, the final reports, the
block views, ``make slack-spread`` and ``make hold-cells``) takes its parasitics that way
(``flow/extract.tcl``). On power-9, ``make slack-spread`` against sign-off's run of the same layout:

.. code-block:: text

   mode  check  endpoints  worst_flow  signoff_minus_flow: median  5th_percentile  worst   sign-off's report
   func  setup  18233      47.7        0.0  0.0  0.0                                       47.9
   func  hold   18199      10.1        0.0  0.0  0.0                                        9.5
   shift setup  18229      48.7        0.0  0.0  0.0                                       48.8
   mbist setup  18233      47.7        0.0  0.0  0.0                                       47.9

The parasitics now agree at every endpoint, and what remains is the timer's own spread at the worst
path: sign-off read setup 0.1 to 0.2 ps better and hold 0.6 ps worse. The tile's flow read setup
+54.3 ps and hold +11.9 ps, sign-off +54.6 and +11.9.

On this extraction the ECO's start differs: hold at FF opened at -8.6 ps instead of -5.3 ps, since the
data paths carry less capacitance, and more hold cells went in (35,875 cells against 35,166). Sign-off's
setup slack rose from +33.9 to +47.9 ps and its hold from +7.3 to +9.5 ps, each now within a picosecond
of what the flow repaired to. The margins were then set on the spread measured after:

- power-10 took the swap's and the ECO's setup margins to 30 ps (20 ps and 10 ps for flat timing) and
  the ECO hold margin to 5 ps. Sign-off read setup +28.8 ps and hold +5.2 ps, but the top's own
  leakage stayed where it was, 2.303 mW against power-8's 2.294 mW, of which 2.062 mW is in the
  SRAMs: the swaps at 48 ps had already taken all but 0.24 mW of the logic's leakage.
- power-11 keeps the setup margins at 48 ps and the hold margin at 5 ps. Sign-off read setup
  +47.9 ps in func and mbist and +48.8 ps in shift, hold +5.2 ps at FF; the flow's swap stage, one
  corner loaded as in sign-off, +47.9 ps, and its last hold pass +5.2 ps. The final report, which
  loads both corners, read +40.8 ps on ``u_tile_5`` to ``scan_out[6]``: with both corners loaded the
  port budgets count from another reference register (``runs/top-22.rst``). The top's own cells draw 11.80 mW with 2.320 mW of leakage (power-8: 11.70 mW, 2.294 mW),
  524 SLVT cells among them against 155.

.. code-block:: text

   top's own cells, sign-off power at the workload (--only slack,electrical,power)
   group            power-8: cells  dynamic  leakage mW    power-10: cells  dynamic  leakage    power-11: cells  dynamic  leakage
   SRAM macros                 16    3.285    2.062                   16    3.285    2.062                  16    3.285    2.062
   flops                     6842    2.680    0.078                 6842    2.678    0.070                6842    2.678    0.070
   clock tree                 701    2.904    0.045                  774    2.980    0.047                 774    2.980    0.047
   SLVT logic                 155    0.001    0.015                  355    0.002    0.033                 524    0.004    0.050
   other logic              27468    0.531    0.093                27235    0.532    0.090               27066    0.530    0.091
   total                           11.695 mW (2.294)                     11.779 mW (2.303)                    11.798 mW (2.320)

Against power-8, power-11 gains 14 ps of sign-off setup and gives up 2.1 ps of hold, which now
stands on a measured spread of 0.6 ps, for 0.1 mW of power. ``make hold-cells`` counts 250 hold cells
in power-11's top against 699 in power-8's (``runs/signoff-8.rst``). The clock tree group holds 73 more
cells: the ECO's clock trim swapped 67 flavours instead of 52, and its hold repair at FF started from
-8.6 ps.

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result
   * - power-1
     - Folded RTL and the new tile on release 1.2's flow
     - Flow setup +45.2 ps, hold +8.1 ps; sign-off (slack and electrical) +44.5 ps and +3.0 ps. The
       spread above.
   * - power-2
     - Swap stage after routing, before the ECO
     - 5,202 cells swapped; the ECO's slew repair then found 11 long wires instead of 2, and its
       buffers took a ``u_mbist.active`` fan-out path to -44.4 ps.
   * - power-3
     - Swap stage after the ECO; M7 strap pitch from the tiles
     - The ECO alone took setup from +52.9 to -25.5 ps: its setup repair ran before its slew
       repair, whose buffers on long wires cost a spine path (``local_register`` to
       ``u_broadcast.merge_samples[68]``) 78 ps.
   * - power-4
     - The ECO repairs setup after slew, to 48 ps
     - ECO +52.9 to +53.6 ps; swap 5,532 cells; the last hold pass, which keeps cells on paths under
       40 ps, then took a swapped ``scan_out[9]`` path from 50 to 33 ps.
   * - power-5
     - The last hold pass keeps cells on paths under 60 ps in any mode, listed by the swap stage;
       ECO hold margin 10 ps
     - Flow setup +48.0 ps, hold +10.1 ps at FF; SLVT cells at the top 5,025 to 729. Sign-off of a
       clean clone of 59ae2af, stopped once the tile had failed: see below.
   * - power-6
     - Tile M5 straps every 2.7 um instead of 5.4 um
     - Tile IR 0.27% VDD and 0.24% VSS (``--only power,ir``); the top's flow setup +32.9 ps on
       ``hist_tready`` to ``u_drain_merge.stored[3]``, which the ECO had read at +50.4 ps
   * - power-7
     - Stages on extracted wires read the constraints after the extraction
     - The ECO read that path at +10.9 ps and repaired it; flow setup +46.7 ps, hold +10.1 ps at
       FF; SLVT cells at the top 440 of 35,166. Rebuilt by ``runs/signoff-7.rst``, whose flat timing
       found shift setup at -9.7 ps on the reset into a tile.
   * - power-8
     - The swap stage leaves the 23 cells that drive the tiles' ``rst_n`` pins
     - Flow setup +46.7 ps, hold +10.1 ps at FF; SLVT cells 451 of 35,166
   * - power-9
     - Stages on routed wires take OpenROAD's extraction
     - Flow setup +47.9 ps, hold +10.1 ps; sign-off (slack and electrical) +47.9 ps and +9.5 ps;
       tile +54.3 and +11.9 in the flow, +54.6 and +11.9 at sign-off; 35,875 cells, SLVT 783
   * - power-10
     - Swap and ECO setup margins 30 ps, ECO hold margin 5 ps
     - Sign-off setup +28.8 ps, hold +5.2 ps; 35,206 cells, SLVT 630; the top's own leakage
       2.303 mW, power 11.78 mW (tiles left out)
   * - power-11
     - Setup margins back to 48 ps, hold margin 5 ps
     - Sign-off setup +47.9 ps, hold +5.2 ps; flow +47.9 ps (swap stage) and +5.2 ps; 35,206 cells,
       SLVT 800
       (524 in sign-off's power groups, which leave clock cells out); the top's own leakage
       2.320 mW, power 11.80 mW (tiles left out)

Sign-off of power-5
-------------------

``make signoff`` on a clean clone of commit 59ae2af rebuilt power-5 byte for byte. The tile gave
SIGNOFF FAIL on two items:

.. code-block:: text

   fail drop/VSS | 0.43206 % (at most 0.4), 2.72 mV at slice[39].u_count_gate.u_icg (74.628, 25.38)
   fail pending/die_area_um2 | nothing fails under the pending row histogram_tile:goals:die_area_um2: remove the row

The second is the pending row's key, which has to name the item (``die_area_um2/min``). The first is
real. With the shadow no longer a shift chain, the placer puts all 80 counter and shadow clock gates in one
band 15 to 30 um from its south edge, where release 1.2 had them spread over the height, and the
counter gates still switch at every cycle of the power virus. M5 straps at half the pitch (power-6)
take the drop to 0.27% VDD and 0.24% VSS, below release 1.2's 0.29%.

The rest of the tile passed: power 5.12 mW at the workload (target 6.0), setup +62.9 ps, hold
+11.9 ps, mutants 100% and 100%, lines and branches 100%. By group:

.. code-block:: text

   group                    cells  dynamic mW  leakage mW    release 1.2 dynamic mW
   counter flops             2304       2.333       0.008                     2.362
   shadow flops              2304       0.177       0.009                     2.029
   counter clock gates         64       0.792       0.033                     0.708
   shadow clock gates          16       0.017       0.006                     0.706
   pipeline clock gates         3       0.020       0.001                     0.018
   clock tree buffers         135       0.538       0.009                     0.738
   other flops                315       0.255       0.004                     0.238
   other logic              11958       0.898       0.017                     0.852
   total                                5.116 mW                             7.745 mW

The top's run was stopped after its power and timing checks, to lay out power-6 and power-7 on the
machine. Its timing on power-5 passed in every mode: setup +34.7 ps (func at SS, ``scan_in[11]`` to
the tile's scan input) and +35.0 ps (shift, ``rst_n`` to ``u_corner_buffer.access_enable[9]``), hold
+6.1 ps at FF. The top's own cells, grouped from its power table, against release 1.2:

.. code-block:: text

   group            cells  dynamic  leakage mW    release 1.2: cells  dynamic  leakage
   SRAM macros         16    3.285    2.062                       16    3.285    2.062
   flops             6842    2.683    0.071                     6842    2.666    0.079
   clock tree         707    2.939    0.047                      724    2.822    0.043
   SLVT logic         454    0.020    0.044                     4721    0.053    0.609
   other logic      28053    0.520    0.093                    22873    0.487    0.074
   total                    11.763 mW (leakage 2.316)                   12.182 mW (leakage 2.868)

The port budgets' reference
---------------------------

On power-6 the ECO read the worst path at +50.4 ps and left it, while the swap stage and the final
report read it at +32.9 ps. The SDC's port budgets count from the register nearest the mean clock
arrival, which the SDC picks as it is read. Every stage read the SDC before it extracted the wires, so
the ECO picked its reference on estimated arrivals, and the ``hist_tready`` budget came 19 ps early.
The same session read +50.4 ps, and +31.6 ps once the SDC was read again after the extraction.
Sign-off, the swap stage and ``make slack-spread`` read the parasitics first. The ECO and final stages
now read the constraints after extracting, and the ECO repaired that path from +10.9 ps (power-7).


The swap stage on power-5
-------------------------

.. code-block:: text

   margin 48 ps
   before: worst setup slack func 53.8 ps, shift 42.0 ps, mbist 53.8 ps
   candidates 6636; left alone: 536 sequential or clock gates, 636 on clock nets, 0 dont_touch
   round 1: 6530 tried, 5524 swapped
   round 2: 3679 tried, 2048 swapped
   taken back for slew or load: 0
   cells swapped 5524, leakage saved 3.312e+08 pW at the slow corner
   after: worst setup slack func 48.0 ps, shift 41.8 ps, mbist 48.0 ps

3,679 swaps took an SLVT cell to LVT and 3,893 an LVT cell to RVT, 2,048 of them cells that had
been SLVT. The shift-mode worst path (+42.0 ps) gained no swap. In the tile, 290 cells were swapped
and its flow setup went from +168.3 to +51.1 ps on the drain path.
