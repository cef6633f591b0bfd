top-13 to top-21: hold at the SRAM inputs and the clock lead
=============================================================

The layout of signoff-3 carried 6,682 hold buffers at the top, 2,111 of them driving an SRAM write
data input directly and 979 more the inverter in front of one (``runs/top-12.rst``). Every SRAM
input needs about 50 ps of hold in the macro's typical-only view, at every corner, and the SRAMs
were clocked 55 ps ahead of the registers for it. These runs look for the cause and size the lead
from the paths on both sides of the macro.

Reading the paths
-----------------

``scripts/sram_paths.py`` reads a sign-off run's own database and parasitics and gives, for every
SRAM pin, setup slack at SS and hold slack at FF, and for inputs the same slack without the buffers
in front of the pin. On the layout of signoff-3:

.. code-block:: text

   pins         count  setup SS  hold FF  buffers  setup w/o  hold w/o  median
   addr_in        128     387.9     14.9      240      599.3      -5.9    21.5
   ce_in           16     454.2     16.7        6      524.7       3.1    21.2
   wd_in         4096     461.4      7.9     2875      527.1     -18.9    13.0
   we_in           16     450.5     15.5       10      581.8       0.4    21.3
   rd_out        4096     138.5    135.3

The inputs have over 500 ps of setup slack without their buffers, and the read data 135 ps of hold,
so neither side of the macro limits the lead. The tap report of that layout showed that the lead
was not reached either: the SRAM taps hung from the band's nodes, one stage behind the column
nodes, and arrived 425 to 447 ps against write data registers at 469 to 509 ps, so some write data
bits saw a lead of only 25 ps.

What binds the lead is the specification's skew target of 100 ps over every register and macro
clock pin. The latest registers arrive about 55 ps after the mean that the tree is balanced to, so
every ps of lead beyond about 40 ps adds to the skew. run top-13 (SRAM taps on the column nodes,
lead 90 ps) halved the hold buffers, and flat timing then read 122.0 ps of skew at SS from an SRAM
at 401.5 ps to a register at 523.4 ps. run top-18 (lead 60 ps) read 114.0 ps.

Changes
-------

Each of these was laid out and read on its own. The SRAM taps hang from the column nodes, so that
the lead set is the lead reached. Hold repair may use the delay cells HB1xp67 to HB4xp67, which the
platform's pattern of excluded cells had barred, in place of chains of the smallest buffer. The ECO
stage holds a margin of 3 ps rather than 5: with 3 ps, sign-off read hold at +8.0 ps at FF (run
top-19), and 5 ps took 1,174 more buffers and 32 ps of setup. The ECO stage also repairs slew with
the test pins free of their case analysis: run top-18 failed the electrical check on 95 scan enable
pins with 415 ps of slew against 320 ps, which the repair had passed over as constant nets. The
lead itself stays at 40 ps, the most that the skew target allows.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - At an SRAM pin
     - Cells
     - Setup, hold (flow)
     - Flat skew, SS
   * - signoff-3
     - lead 55 ps, taps on band nodes
     - 6,682
     - 2,114
     - 38,246
     - +8.5, +7.8 ps
     - 92.1 ps
   * - top-13
     - lead 90 ps, taps on column nodes
     - 3,366
     - 593
     - 34,970
     - +25.4, +8.9 ps
     - 122.0 ps (fails)
   * - top-16
     - lead 55 ps on band nodes, top-14 grid and top-15 clock spread
     - 9,279
     - 2,434
     - 40,311
     - +12.3, +7.0 ps
     - not run
   * - top-17
     - and delay cells for hold
     - 9,403
     - 2,259
     - 41,116
     - +22.4, +8.0 ps
     - not run
   * - top-18
     - lead 60 ps on column nodes
     - 6,084
     - 1,310
     - 38,044
     - +37.1, +5.2 ps
     - 114.0 ps (fails)
   * - top-19
     - and ECO margin 3 ps
     - 4,910
     - 1,310
     - 36,870
     - +69.8, +4.6 ps
     - not run
   * - top-21
     - lead 40 ps, ECO slew repair, margin 3 ps
     - 8,736
     - 1,547
     - 40,726
     - +18.6, +7.4 ps
     - 88.0 ps

Cell area went from 6,038 um2 (top-16) to 5,849 um2 (top-17) with the delay cells at about the
same count. The power of the top hardly moves with the hold cells, which switch only with write
data: 93.94 mW for signoff-3 and top-13 alike with the specification's SRAM figure of 1.25 mW.

The hold cells count is higher at top-21 than at signoff-3 because the SRAM taps of signoff-3
happened to come earlier than set while the skew stayed within the target. The lead that the skew
target allows is the real bound. With it reached on every macro and the registers spread over about
55 ps above their mean, 1,547 of the 4,256 SRAM inputs are still driven by a hold cell (top-21). Tightening
the registers' spread (a finer balancing step than the 30 ps delay buffer) would let the lead grow,
and was not tried.
