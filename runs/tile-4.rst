tile-4 and tile-5: clock tree and routing of the histogram tile
================================================================

The placed tile (tile-3) was taken through the clock tree, routing and fillers to GDS, and its
abstract and timing views for the top are now written from the routed database. Both runs share the
tree and the routing. tile-5 adds a buffer at every port and a larger hold margin, after the quick
sign-off of tile-4 failed on the ports.

Clock tree
----------

The tree is built from the clock pin at the southwest corner in LVT buffers (BUFx4 to BUFx16f), with
the clock wires estimated on M5 rather than at the platform's average clock wire. It has four levels
to 4,915 flops behind 131 clock gates, one gate for each group of four bins' counters, one for each
group's shadow and three for the pipeline.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, tile-5)
     - SS
     - TT
     - FF
   * - mean clock arrival at the registers
     - 155 ps
     - 114 ps
     - 92 ps
   * - skew
     - 9 ps
     -
     -
   * - largest clock slew at a register pin
     -
     - 31 ps
     -

The insertion inside the tile is within its 260 ps budget with about 100 ps to spare, and the slew is
half of the 60 ps limit.

After the tree the constraints are read again with ``clock_tree_built`` set, so that the port
budgets count from the tree's mean arrival. Setup is repaired with ``scan_en`` held low. Hold is
repaired at the fast corner with ``scan_en`` free, because the scan inputs keep their hold checks in
shift mode, and with 15 ps in hand, since flat timing reads a tile's hold 4 to 6 ps worse than the
tile alone.

Routing
-------

Global routing on M2 to M6 ends without overflow (11.9% of the resources used, no edge over its
capacity), and detailed routing ends with no marker. Fillers of every flavour close each row, and
the taps stay.

Ports
-----

The quick sign-off of tile-4 failed one item::

   FAIL  electrical   12 of 13 items passed, 82 s
           fail port_buffers: 9 ports meet logic with no buffer or pad between: drain_advance,
           scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 4 more

``drain_advance`` went straight into its register, and each chain's last flop drove its
``scan_out``. The detailed placement stage now puts a buffer on every port (``buffer_ports``) before
the repairs, at both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold FF
     - Hold margin
     - Cells
     - electrical
   * - tile-4
     - +140.0 ps
     - +9.8 ps
     - 12 ps
     - 17,639
     - fail (port_buffers)
   * - tile-5
     - +161.6 ps
     - +12.1 ps
     - 15 ps
     - 17,872
     - pass

Slack figures are the sign-off's (``slack,electrical,clocks``); the worst setup path runs from a
hit bit through its bin's increment into the shadow load. The SLVT share is 0.7%.

Layout checks
-------------

The GDS of tile-5 was checked by the sign-off's layout groups alone (``placement``, ``lvs``,
``routing``, ``grid``, ``drc``), and every item passed. The design rule deck ran on 36 of the die's
66 windows of 10 um, and left out 13,254 markers in 9 rules that stock blocks break too, as it does
for every ASAP7 block.

Not checked
-----------

IR drop, power, equivalence of the routed netlist and the remaining sign-off groups were not run on
these layouts.
