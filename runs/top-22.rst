top-22 to top-31: hold cells by cause, clock balance and the histogram ready path
=================================================================================

Release 1.0 (commit 0529c85, ``runs/signoff-4.rst``) carried 8,736 hold cells among the top's 40,726
placed cells, and its least setup margin at sign-off was +2.2 ps, on the path from ``hist_tready`` to
``u_drain_merge.stored[3]`` through a 30 ps delay cell. These runs classify the hold cells by the
endpoint that each serves, find the causes and change one thing at a time. The RTL, the testbench,
the constraints and every margin stay as they were.

Classification
--------------

``make hold-cells`` (``scripts/hold_cells.tcl`` and ``scripts/hold_cells.py``) reads a layout's database
with the fast corner alone loaded, as sign-off times hold, and with ``scan_en`` free, as hold repair
times it. A hold cell is a cell that hold repair named ``hold<N>``. For each, the script finds the
endpoints in its fan-out and takes the one whose worst hold path runs through the cell; its class
follows from the endpoint and the path's startpoint. Slack without the cells is the slack less the
delay of the hold cells on that path. Launch and capture are the mean clock arrivals of those worst
paths at FF (early and late, with the 5% derates). It writes the table below and a line a cell
(``build/hold_cells/STAGE/hold_cells.tsv``); ``HOLD_STAGE=8_cts`` reads the database after the clock
tree on estimated wires.

Release 1.0 (layout top-21, extracted wires), in ps at FF:

.. code-block:: text

   class                                          cells  ends  mode          hold  w/o min w/o med  launch capture
   SRAM wd_in                                      6123  2791  func          11.5    -31.9   -17.4   279.4   307.7
   scan input, between taps                        2206  1300  shift         17.9    -31.0     1.1   274.4   320.2
   register data, between taps                      211   139  func,mbist    21.9    -23.1     6.8   270.9   340.7
   SRAM addr_in                                      84    55  func          22.8    -15.5    -1.3   296.3   309.2
   input port acq_*                                  28    20  func          11.5    -12.7    -6.8    82.1    96.5
   input port scan_in*                               18     4  shift         67.7    -22.3   -19.3   300.8   349.1
   SRAM we_in                                        18    11  func          27.7     -3.1     3.0   300.0   309.2
   register data, between taps, from tile outputs    17    14  func          37.6     18.1    25.9   200.6   309.3
   SRAM ce_in                                        16    10  func          21.9     -8.6     1.3   300.2   312.6
   scan input, between taps, from tile outputs        7     6  shift         38.3     21.8    23.8   200.3   309.0
   input port hist_tready                             5     3  func          62.9     27.0    27.0   300.8   309.4
   input port scan_en, test_mode                      2     1  func          70.9     31.4    31.4   300.8   343.9
   register data, one tap                             1     1  func          68.9     56.2    56.2   271.9   309.6
   tile pins                                          0     0

The 6,123 cells at the SRAMs' write data pins count every cell in front of such a pin; 1,547 of them
drive the pin directly, the figure that ``runs/top-13.rst`` gave. Scan inputs between taps had 2,206
cells, most on chains 10, 12, 9 and 1 (539, 478, 402 and 295), whose hops passed between clock gate
groups at almost every flop. The taps with most cells were data gates of the corner buffer's channels
towards the SRAM groups of their write data, for example ``gen_channel[0]`` on ``half_b_gates_1`` to
``half_a_macros_0`` (1,128 cells, 507 pins) and register to register from ``spine_registers_1`` to
``half_b_registers_1`` (138 cells). No tile pin is served by a hold cell.

What the table and the tree showed:

- Slack with the cells: every class ends 11 ps or more above the 3 ps margin, most 18 to 30 ps, and
  the ``hist_tready`` cells sit where the path has 27 ps without them. Hold repair added cells that no
  endpoint needed. With every hold cell taken out of the tree stage's database, repair met its 4 ps
  margin after 4,367 cells and then went on to 7,899: the router's hold repair pads ends that already
  meet the margin, for coupling and variation (``tools/README.rst``).
- The tree was balanced on placement estimates. Read on the routed database, the groups in the SRAM
  band came 17 to 42 ps later than balanced and those in the spine 3 to 10 ps, so that the registers
  spread from 459 to 516 ps at SS and the SRAMs' lead over their write data registers fell from the
  40 ps set to between 25 and 30 ps at SS, and to about 0 at FF.
- Scan chains were stitched by location alone, so they changed clock group at almost every flop.

Changes, one at a time
----------------------

Each was laid out from the clock tree on and read with ``make hold-cells``; figures from the flow's
final report unless named as sign-off's.

- top-22: the core clock's groups are balanced on global routes, not placement estimates, and the
  stage's repair reads them too (``CTS_WIRES``); a fine delay buffer (BUFx2 SLVT, 22 ps) joins the
  coarse one (BUFx4 LVT, 30 ps), each round taking the one that lands nearer. Drift from the tree to
  the final layout fell to -13 to +15 ps, setup rose, and hold cells did not move (9,115).
- top-23: hold repair adds cells only where an end misses the margin (``HOLD_MISSED_ONLY``): 3,297.
- top-24: scan chains take their flops clock group by clock group (``SCAN_BY_CLOCK_GROUP``); the
  members of each chain are unchanged. Scan inputs between taps fell from 612 to 29 cells. Sign-off's
  slack check then failed: hold -11.0 ps at FF from ``scan_in[1]`` to the first flop of chain 1, in a
  clock gate group of the SRAM band (see below).
- top-25: after routing, the ECO stage trims every group to a common aim by threshold flavour swaps
  of its root cell (tap buffer, clock gate, tile buffer) and the delay buffers in front of it
  (``flow/clock_trim.tcl``): same footprint and pins, so no wire changes. Register group means went
  from 462-503 ps to 470-485 ps at SS, the flow's skew from 73.5 to 54.6 ps.
- top-26: the same trim on the fast corner's arrivals, with a 25 ps SRAM lead at FF: skew at SS
  grew to 92.5 ps for 60 fewer cells. Taken back.
- top-27: with the trim, the registers' spread no longer binds the SRAM lead, which goes from 40 to
  60 ps at the tree and in the trim; and a second ECO pass repairs hold with the fast corner alone
  loaded (``ECO_PASS=fast_hold``), as sign-off times it. Hold cells: 119. The flow's setup then read
  +5.2 ps on the ``hist_tready`` path: the second pass, blind to the slow corner, had taken a port
  buffer down to a delay cell (HB1xp67) to mend hold at ``hist_tvalid``, and repair of slew and
  setup had taken HB1xp67 as a weak buffer elsewhere (62 ps on that path in one case).
- top-28: delay cells are free for hold repair alone, and the fast corner's pass leaves alone the
  cells on paths with less than 40 ps of setup at SS, which the first pass lists. Hold cells 191,
  flow setup +37.4 ps. Sign-off: setup +39.9 ps, hold +0.2 ps.
- top-29: the trim runs at the clock tree stage too, so that the tree stage's hold repair sees the
  clocks that the final layout has: flow setup +52.3 ps, 174 hold cells. Sign-off's hold missed by
  0.7 ps at a scan hop (``write_macro[0]`` to ``write_macro[2]``) that the flow read at +3.2 ps.
- top-30: ECO hold margin 5 ps. Sign-off's run was stopped once top-31 was laid out; its mbist mode
  had read hold at 0.0 ps at FF, a scan hop into the SRAM band whose capture clock sign-off read
  6.7 ps later than the flow did. Over all 18,194 hold endpoints of that run, sign-off's slack was
  the flow's less 0.4 ps at the median, 2.1 ps at the 5th percentile and 7.6 ps at most.
- top-31: ECO hold margin 8 ps, which covers that spread: 382 hold cells.

Hold repair had padded every end until release 1.0, so the 3 ps margin of the ECO stage had never
been what kept sign-off's hold positive. Once only the ends under the margin get cells, the margin
has to cover the difference between the flow's extraction and sign-off's, which the comparison above
measures.

The port budgets' reference
---------------------------

The constraints count the port budgets from the register nearest the mean clock arrival
(``at_mean_arrival`` of sign-off's helper). With one corner loaded, as in sign-off, that is the
register nearest the fast corner's mean; with both corners loaded, as in the flow's stages, the one
nearest at both. On top-24 the two lay some 10 ps apart at FF, so that hold at the first flops of
the scan chains met the flow's 3 ps margin and missed sign-off's by 11 ps. The second ECO pass loads
the fast corner alone and repairs only hold, with the cells on setup-critical paths kept as they are.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells
     - Cells
     - Cell area um2
     - Setup, hold (flow)
     - Flow skew SS
     - Sign-off setup, hold
     - Flat skew SS, FF; insertion SS
   * - top-21 (release 1.0)
     - 8,736
     - 40,726
     - 5,826.2
     - +18.6, +7.4
     - 82.9
     - +2.2, +7.2
     - 88.0, 70.5; 522.0
   * - top-22
     - 9,115
     - 43,526
     - 6,113.7
     - +42.2, +8.9
     - 76.4
     - +51.7, +8.8
     - not run
   * - top-23
     - 3,297
     - 37,707
     - 5,637.1
     - +33.8, +3.1
     - 76.0
     - +52.6, +0.8
     - 79.1, 71.3; 512.7
   * - top-24
     - 2,352
     - 37,175
     - 5,626.3
     - +53.2, +3.2
     - 73.5
     - +68.3, -11.0 (fails)
     - not run
   * - top-25
     - 2,313
     - 37,136
     - 5,623.7
     - +79.8, -0.9 (a port path, see below)
     - 54.6
     - not run
     - not run
   * - top-26
     - 2,255
     - 37,078
     - 5,620.2
     - +53.5, +2.2
     - 92.5
     - not run
     - not run
   * - top-27
     - 119
     - 34,945
     - 5,459.9
     - +5.2, +3.2
     - 75.5
     - not run
     - not run
   * - top-28
     - 191
     - 34,869
     - 5,493.7
     - +37.4, +3.2
     - 75.1
     - +39.9, +0.2
     - 83.1, 70.8; 508.1
   * - top-29
     - 174
     - 34,716
     - 5,503.8
     - +52.3, +3.2
     - 76.6
     - +54.5, -0.7 (fails)
     - not run
   * - top-30
     - 214
     - 34,756
     - 5,506.2
     - +52.3, +5.2
     - 76.6
     - stopped (hold 0.0 in mbist)
     - not run
   * - top-31
     - 382
     - 34,924
     - 5,515.9
     - +52.3, +7.9
     - 76.6
     - see ``runs/signoff-5.rst``
     - see ``runs/signoff-5.rst``

The flow's skew is its own estimate at SS from the placed tree (late arrivals, the tiles' earliest
registers with the early derate); flat skew is ``make flat-timing`` on sign-off's parasitics.
