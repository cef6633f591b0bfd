top-14 to top-21: IR hot spots under the power-virus workload
============================================================

``make ir-hotspots`` (``scripts/ir_hotspots.py``) reads the voltage and current files of a sign-off
IR analysis and lists the worst spots of each rail with what lies under them: cells and their load,
clock buffers and gates, bin registers, SRAM pin edges, block supply pins, straps, and the nearest
via of each layer pair with its current. It was run on signoff-3 with the specification's SRAM
figure of 1.25 mW (power 93.9 mW, run ``top_pw125``), where the top's drop stood at 1.22%.

What the reading showed
-----------------------

The eight tiles took the eight worst spots on VDD and six of the seven worst on VSS. The analysis
feeds each tile's current (12.4 to 12.6 mA) into the middle of each of its ten M6 supply pins, and
from there it runs along the pin to the nearest M7 strap of its rail. The top's M7 pairs had a pitch
of 10.8 um, and the tile pitch of 113.184 um is not a multiple of it, so the distance from the pin
centre to the nearest strap went from 0.8 to 4.6 um by tile column and rail, and the drop followed
it (3.1 to 7.5 mV). Next came the clock column nodes under the tile row, where the node, the taps of
its regions and their delay buffers stacked up within 3 um (3.0 to 3.6 mV). Inside the tile, every
spot has a clock leaf buffer or two to four clock gates among about 30 bin registers (1.81 mV).
During the self-test, with all 16 SRAMs accessed, the worst spots outside the tiles sit in the
buffer band, at the SRAM clock taps and the SRAM pin channels.

Changes, one at a time
----------------------

- top-14: M7 pairs at a twelfth of the tile pitch (9.432 um), VDD and VSS 1.2 um apart, with a pair
  on the middle of every tile. Every tile pin centre is now 0.6 um from a strap of its rail.
- top-15: the taps of a column stand 6 um apart by kind, the tiles' clock buffers 3 um either side
  of the pin, and each tap's delay buffers 1.5 um apart, in place of all at the node.
- tile-6: 2 sites of padding on each side of the tile's clock buffers and gates. The tile's worst
  drop went from 1.81 to 1.87 mV, since the gates that set it were not moved, so the change was
  taken back and the tile keeps the layout of signoff-3.
- top-18 and top-21: the hold work of ``runs/top-13.rst``, with the grid and clock of top-15.

.. list-table::
   :header-rows: 1

   * - Run
     - Top VDD
     - Top VSS
     - Per tile instance, top plus tile
     - Column nodes (VSS)
     - Self-test, top
   * - signoff-3 (top_pw125)
     - 7.47 mV, 1.19%
     - 7.68 mV, 1.22%
     - 0.76% to 1.50%
     - 3.5 to 3.6 mV
     - 1.22% (signoff-3, 1.0 mW figure)
   * - top-14
     - 4.74 mV, 0.75%
     - 5.02 mV, 0.80%
     - 0.75% to 1.08%
     - 3.3 to 4.2 mV
     - not run
   * - top-15
     - 4.74 mV, 0.75%
     - 5.02 mV, 0.80%
     - 0.75% to 1.08%
     - at most 3.3 mV
     - 0.98%
   * - top-18
     - 4.74 mV, 0.75%
     - 5.02 mV, 0.80%
     - 0.75% to 1.08%
     - not read
     - 0.92% (145.5 mW)

The tile's own drop is 1.81 mV (0.29%) on VDD and 1.75 mV (0.28%) on VSS in every row, from its
whole run. At 1.25 times the workload's power, which is the specification's power-virus case, a
static drop scales by the same factor: the worst tile instance of top-14 on then sees 1.08% times
1.25, 1.35%, against 3%, and the top's own share 0.80% times 1.25, 1.0%, against 2.5%.

After top-14 the worst spots of the workload are still the tile pins, now set by the M8 and M9 mesh
and the distance to the bumps (the north row is 0.4 to 0.5 mV worse than the south row). During the
self-test the worst spot is an SRAM clock tap in the buffer band (5.78 mV on VDD at
``clock_half_b_macros_1``), where the tap and its delay buffers drive the SRAMs' clock gates,
which switch in every cycle of the self-test. It is 0.92% against the 2.0% share, and was left.

All IR figures rest on the SRAM's typical-only view and are estimates.
