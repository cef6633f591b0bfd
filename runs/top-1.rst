top-1 to top-5: global placement of the top
===========================================

The first placement of the top (top-1) missed the clock by 136 ps and came out with 40,278 cells,
against 23,815 from synthesis of the RTL at that time. top-3, on the current RTL and with the change
below, meets the clock with 98.9 ps to spare at 30,793 cells.

Die
---

The die follows the placed tile (tile-2): four tiles of 103.248 um and three 9.936 um channels across,
with 15 um on the west for the clock trunk and the acquisition logic and 10 um on the east. Up the
die come the two SRAM rows of 84 um with a 4.56 um gap, a 39.1 um spine, and the two tile rows with a
9.72 um channel. Each pair of SRAMs stands under the middle of a tile column, with a 19.9 um pin
channel between macro 2k (mirrored) and 2k+1.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 472.176 x 337.770 um
   * - tile rows (south edge)
     - 218.16 and 279.72 um
   * - spine
     - 179.04 to 218.16 um
   * - SRAM rows (south edge)
     - 6.48 and 95.04 um

Failing paths
-------------

top-1 placed with the placer's own timing repair, which buffered every late net as it went and
added 16,240 buffers. The worst paths still ran from the local read registers in the SRAM pin
channels to the merge register of the broadcast:

.. code-block:: text

   u_corner_buffer.gen_macro[8].local_register[33]/QN      53 ps
   five repeaters across the buffer band                  413 ps
   OR of the sixteen local registers                      570 ps
   offset adder, seven full adders in a row               874 ps
   saturation and select into merge_samples[36]/D        1006 ps
   slack                                                 -136 ps

The merge register must take the farthest macro's local register, about 200 um away, and then add
the vertical offset in the same cycle. The adder was built as a ripple chain because synthesis
estimated the wire from the channel as short. Of the misses, 30 ends were in ``merge_samples`` and
the MBIST fail flags.

Fix
---

The first global placement is no longer timing driven. After the stitch, the design is repaired for
slew and load, then for setup, and legalized. Repair then buffers only the nets that need it and sizes
the adder's cells. The path above came to 100.8 ps of slack in top-3.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack
     - TNS
     - Cells
     - Cell area
   * - top-1, placer's repair
     - -136.4 ps
     - -2,063 ps
     - 40,278
     - 5,886 um2
   * - top-3, repair after the stitch
     - +98.9 ps
     - 0
     - 30,793
     - 5,098 um2

Before the setup repair, top-3 stood at -859 ps over 1,927 ends, after 10,739 repeaters on 2,187
long nets. The RTL changed between the two runs (synthesis went from 23,815 to 20,336 cells), so the
table compares the flows, not one netlist. The worst paths of top-3 start at ``hist_tready`` into
the drain merge's space count (98.9 ps) and at the tiles' scan ports. With the broadcast and buffer
RTL revised since (top-4, 20,331 cells), the same flow gives 77.1 ps at ``hist_tready`` into the
drain merge, and 89.5 ps from the local read registers into the broadcast merge. In top-5, where
``scan_en`` is freed from its case analysis during repair so that it gets its buffer tree, the worst
path runs from an SRAM read into its MBIST fail flag (48.7 ps). That figure rests on the SRAM's
typical view with a 10% derate, so it is an estimate.

Open
----

The repeaters sit on some 2,200 nets that reach across the buffer band, where sixteen macros and
their pin channels spread over 430 um, so most of them come with the floorplan. The top's size limit
is 24,000 cells, checked at 1.5 times that, and top-5 already holds 30,525 before the clock tree and
the hold buffers that the SRAM inputs need. Clocks are ideal, and the tiles are timed by their placed views without a
tree. The path from the local read register through the offset adder is the RTL path with the least
margin once the tree and the real wires come in.
