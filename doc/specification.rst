Column rasterizer specification
===============================

The column rasterizer turns triggered waveforms into a digital-phosphor image, one screen column at a
time. Waveforms of 256 decimated 8-bit samples arrive from the decimator on the acquisition clock. We
collect a batch of up to 256 of them in a corner-turn buffer, read the buffer back column by column,
and count for every column how many waveforms passed through each vertical bin. The counts leave on a
72-bit stream to the display memory controller. The chip has four rasterizers, one per channel, and
this block is one of them, built in ASAP7 at 1.0625 GHz.

The ports, packet formats and everything else visible from outside are in :doc:`interface`. This page
covers how the block works inside, how it is split into levels, and the budgets behind the floorplan,
clock and power grid.

Data flow
---------

The acquisition stream is registered at the pins and crosses into the core clock domain through an
8-entry asynchronous FIFO. The write control parses packets, pairs beats into 256-bit words and writes
each waveform as one row of a buffer half. A half is made of eight 256x256 SRAM macros, and macro m
holds samples 32m to 32m+31 of each waveform at the waveform's index. When a half holds a whole batch it
is handed to the read sequencer, and the writer moves to the other half.

The read sequencer reads its half column-major. In each cycle it reads one waveform's samples for eight
adjacent columns and the column after them, so nine samples in all. The broadcast adds the vertical
offset and sends sample pairs to eight histogram tiles: tile t gets columns 8g+t and 8g+t+1 of column
group g. A tile turns the pair into a span of bins and adds one to every bin of the span. Once a
column group has seen every waveform of the batch, its counts move to a shadow register in the tile and
are read out one bin per cycle while the next group accumulates. The drain merge puts the eight drained
counts side by side into one output beat.

Sizing
------

BINS, the number of vertical bins per column, is set in ``rasterizer_pkg``. It is 256, and any value
from 128 to 256 is accepted. A sample maps to bin floor(sample x BINS / 256). A column counts at most
256 waveforms, so the counters are 9 bits wide.

A batch of 256 waveforms needs 32 column groups of 256 reads each, which is 8,192 core cycles, or
2,048 x 256 samples in 7.71 us (8.5 Gsample/s). A tile drains BINS bins in the 256 cycles the next
group takes, so throughput does not depend on BINS. The input can deliver a batch in 4,096 acquisition
cycles (5.24 us), faster than it is processed, so ``acq_tready`` throttles the input once both halves
are occupied.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Modes
   * - top
     - ``rasterizer``
     - 1, with 16 SRAM macros
     - func, shift, mbist
   * - tile
     - ``histogram_tile``
     - 8 (``u_tile_0`` to ``u_tile_7``)
     - func, shift

The tile is hardened once and placed eight times, with no parameter override. Each level has its own
sign-off configuration in ``signoff/``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func and mbist
     - shift
     - Source
   * - ``clk``
     - 941.176 ps
     - 10 ns
     - core clock, enters at the die's southwest corner
   * - ``acq_clk``
     - 1,280 ps
     - 10 ns
     - acquisition clock, asynchronous to ``clk``
   * - ``jtag_tck``
     - 10 ns
     - 10 ns
     - test clock, asynchronous

Timing is signed off at SS, 0.63 V, 100 C for setup and at SS and FF for hold, with 5% on-chip
variation, 30 ps of setup uncertainty and 8 ps of hold uncertainty. The SRAM has only a typical timing
view, which is derated by 10% instead, and its figures are estimates. In func and mbist, ``scan_en`` and
``test_mode`` are 0. In shift both are 1 and every clock runs at 100 MHz.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``acq_input``
     - acq_clk
     - Registers the stream at the pins, drives ``acq_tready``
   * - ``async_fifo``
     - acq_clk to clk
     - 130 bits x 8, Gray pointers, two-flop synchronizers, storage in flops
   * - ``write_control``
     - clk
     - Parses packets, writes waveform rows, keeps the half queue and descriptors
   * - ``corner_buffer``
     - clk
     - 16 ``sram_256x256`` macros with clock gates, input registers, MBIST multiplexers and comparators
   * - ``read_sequencer``
     - clk
     - Reads a half column-major, tags reads with valid, first and last, interlocks with the drain
   * - ``broadcast``
     - clk
     - Selects the nine samples, applies the offset, pipelines them to the tiles
   * - ``histogram_tile``
     - clk
     - Span decode, BINS counters, shadow register, drain
   * - ``drain_merge``
     - clk
     - Advances the eight drains together, merges them, output FIFO
   * - ``mbist``
     - clk
     - March C- on all 16 macros at speed
   * - ``status_counters``
     - clk
     - Dropped and discarded counts, with a snapshot for the test access port
   * - ``jtag_tap``
     - jtag_tck
     - IEEE 1149.1 controller and its data registers

Synchronizers (``sync_bit``, ``reset_sync``), clock gates (``clock_gate``) and the SRAMs
(``sram_256x256``) are always used through their wrappers.

Corner-turn buffer
------------------

Half A is macros 0 to 7 and half B is macros 8 to 15. A waveform row is eight words, one per macro, all
at the waveform's index within its batch. Beats 2m and 2m+1 of a waveform form the word of macro m,
beat 2m in the low 128 bits.

Column group g lies in macro g/4, at bits 64(g mod 4) to 64(g mod 4)+63 of the word. Its ninth sample
is the next 8 bits of the same word, except when g mod 4 is 3, where it is sample 0 of macro g/4+1. Such
a read enables two macros. Group 31 has no ninth sample, and the broadcast repeats sample 255 in its
place. With the writer busy in the other half, at most three macros are enabled in a cycle. Each
macro's clock is gated by its enable, so an idle macro draws only leakage.

The two halves form a queue in fill order. The writer fills the half at the tail, and the reader takes
the half at the head once it is full. A half returns to empty when its last read has been issued. A
descriptor per half holds the batch length and offset, latched when the half's first waveform is
parsed. A clear empties every half except the one being read, and the next waveform goes into the first
empty half in queue order, so the fill order stays the read order.

Read pipeline
-------------

A counter's increment is a one-cycle loop, because consecutive waveforms hit the same bins back to back,
and the span decode fans out to every counter of a tile. From an SRAM read to the counter update there
are exactly seven edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - Macro captures address and enable
     - Buffer
   * - 1
     - Local read register and four-to-one group select (72 bits)
     - Macro pin channel
   * - 2
     - Half merge and vertical offset (nine saturating adders)
     - Middle of the spine
   * - 3
     - Repeater register, one per tile column
     - Spine, below each tile column
   * - 4
     - Tile input register
     - Tile, south edge
   * - 5
     - Span register: low and high bin
     - Tile
   * - 6
     - Hit register, BINS bits, with valid, first and last
     - Tile
   * - 7
     - Counters, and the shadow on last
     - Tile

Valid qualifies every enable at the counter stage, so a cycle without a waveform changes no counter and
loads no shadow, although the hit register keeps its last value. On a read tagged first, a counter
restarts: it takes 0 plus its hit instead of its count plus its hit. On a read tagged last, the shadow
takes the same sum. The shadow therefore loads when the last waveform of a group is counted, and the
next group's first read restarts the counters. No end-of-batch marker is needed, and a group never
waits for a later batch to leave the counters. Counters and shadow need no reset, because a first read
always comes before any use of them.

The shadow holds its counts until the next load and never shifts. A bin index (BIN_WIDTH bits)
restarts at 0 with each load and steps once for each registered advance, and ``drain_count`` is
registered from a BINS-to-1 read multiplexer over the shadow, selected by the index. Bin 0 therefore
leaves at the first advance after a load, bin 1 at the second, and so on. A load may happen on the same
edge on which the previous group's last bin moves to ``drain_count``: the shadow loads, the index
restarts, and ``drain_count`` takes the old bin from the old shadow. Back-to-back groups therefore need
no gap cycle. Like the shadow, the index has no reset and is set only by a load, so a reset in the
middle of a drain leaves the drain where it was, and the remaining bins follow once advances resume.

The drain stages of a tile are these, for an advance that the drain controller registers at edge e:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - e+1
     - Advance register (``advance_q``)
   * - e+2
     - ``drain_count`` takes the shadow's bin at the index, and the index steps

The top index bit selects at the multiplexer's first level and bit 0 at its last, so that the select
nets with the most loads change least often. Synthesis may restructure the multiplexer.

Drain interlock
---------------

A read tagged last may be issued only when the drain controller can promise that every shadow will
have sent its last bin by the edge at which that read reaches the counters. The drain controller raises
``drain_advance`` to all eight tiles in the same cycle, only while the output FIFO has a free place for
every beat in flight, and it reserves the places for the bins that a committed last read still needs.
Because a promise cannot depend on ``hist_tready``, those places are held in the output FIFO.

The depth of the output FIFO follows from the drain round trip. An advance registered at edge e is
registered in the tiles at e+1 and is on ``drain_count`` after e+2. It is in the merge register at e+3,
written to the FIFO at e+4 and in the output register at e+5, and the beat can be taken at e+6 at the
earliest. Six places are therefore in use in steady flow.

A last read registered by the sequencer at edge I loads the shadows at I+9, because the read register
sits two edges before the macro captures the address (edge 0 in the table above). The previous group's
last advance must be registered by I+7, so at most 8 advances are still owed when the read is granted,
and the grant needs a free place for each of them. At BINS = 256 and a batch length of 256, exactly 8
are owed at that moment, so the FIFO needs 6 + 8 = 14 places: 13 storage entries and the output
register. With 13 places each group takes one cycle more, and a batch 8,224 cycles.

Ahead of edge 0 the sequencer's read register (edge -2) and the macro input registers in the pin
channel (edge -1) carry the read. The MBIST multiplexers sit in front of the macro input registers, and
a self-test operation reaches the sticky fail flags three edges after it leaves the controller.

Resets
------

Each clock domain has its own reset: ``rst_n`` for ``clk``, ``acq_rst_n`` for ``acq_clk`` and
``jtag_trst_n`` for ``jtag_tck``. ``rst_n`` and ``acq_rst_n`` are each synchronized into both
functional clocks by a ``reset_sync``, two flops that synchronize both assertion and release. Every
register in ``clk`` and ``acq_clk`` then resets synchronously, since ASAP7's scan flops have no
asynchronous reset. An asynchronous assertion would reach running logic at an arbitrary point of the
cycle and could, for instance, advance the waveform count while suppressing the write of the last word.

The asynchronous FIFO and the parser belong to both domains, so either reset clears both FIFO
pointers, both pointer synchronizers, ``acq_input`` and the parser. ``acq_tready`` comes from an
``acq_clk`` register and falls first. The acquisition-side logic enters reset on the same edge or
later, and the parser and the FIFO's read side only after ``acq_tready`` has fallen. In the first three
``acq_clk`` edges of a reset ``acq_tready`` can still take beats, and can rise there when an earlier
reset's release completes. After that it is low, and it rises again only when both domains are out of
reset and the read side's running flag has crossed into ``acq_clk``.

The minimum reset length follows from the synchronizer depths. Let Ta = 1.28 ns and Tc = 0.941 ns,
and let the pin fall at time 0. A ``reset_sync`` output follows its pin after two edges, or three when
its first stage goes metastable.

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - Reset seen in ``acq_clk``; ``acq_tready`` falls at the next edge
     - by 3Ta = 3.84 ns; by 4Ta = 5.12 ns
   * - ``acq_input`` and the FIFO's write side in reset
     - one edge later, within 3.84 to 6.40 ns
   * - Reset seen in ``clk``; the FIFO's read side stops loading
     - by 3Tc = 2.82 ns; by 4Tc = 3.76 ns
   * - Core logic in reset (``rst_n`` only)
     - within 2Tc to 4Tc
   * - Parser and FIFO read side in reset, five edges after the reset is seen
     - within 7Tc to 9Tc = 6.59 to 8.47 ns

The read side stops loading before the write pointer can jump back to 0, which happens at 3.84 ns at
the earliest, so no entry is read across that jump. The parser enters reset at least 1.47 ns after
``acq_tready`` has fallen. On release, ``acq_tready`` rises only when both reset pins are seen high in
``acq_clk`` and the read side's running flag, brought back through a ``sync_bit``, is high. That is a
handshake and needs no timing budget, and ``acq_tready`` returns 8 to 14 ns after the later pin rises
(two ``clk`` synchronizer stages, five link-delay stages, two ``acq_clk`` synchronizer stages and the
``acq_tready`` register, with a third stage in a synchronizer that goes metastable).

The binding condition is that the running flag must read low in ``acq_clk`` before ``acq_tready`` can
rise again. The read side's reset flag is set by 8Tc = 7.53 ns, so a reset must last at least 7.53 ns.
We specify 10.24 ns (8 ``acq_clk`` cycles), which leaves 2.71 ns of margin, for either reset alone or
both together.

The test access port clears asynchronously on ``jtag_trst_n``, as IEEE 1149.1 requires, so that it never
holds a random instruction or start bit while ``jtag_tck`` is stopped. Its controller, instruction
register, MBIST_CTRL and TDO register are outside the scan chains.

Test
----

Every flop but the synchronizer stages and the test access port is a mux-D scan flop (SDFHx*, whose
only output is QN). Chains stay within one clock domain, and none ends on a synchronizer's first stage.
Each tile has 8 chains. At the top, 15 ``clk`` chains string the tiles' chains together with the top's
``clk`` flops, balanced within 10%, and one chain holds the ``acq_clk`` flops. Shift runs at 100 MHz on
the functional clock ports. Every clock gate is a ``clock_gate`` around ICGx1_ASAP7_75t_R, with its test
enable on ``scan_en``, so shift opens every gate.

A tile gates its counters in groups of four bins (enable: valid and first, or valid and any hit of the
group), its shadow in groups of sixteen bins (enable: valid and last at the counter stage, so the
gates open once a group) and its pipeline (enable: valid). The top gates
each macro, the local read registers, MBIST and the output FIFO.

The memory self-test runs March C- with a solid and a checkerboard background on all 16 macros at the
core clock: ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0), 10 operations per address and 2,560
per background. Its start and the handling of traffic around it are in :doc:`interface`. The sequence
ensures that no accepted waveform is lost without being counted, that every complete batch is sent
whole, and that the self-test never starts on its own after a power-up with ``jtag_tck`` stopped.

The test access port reads the self-test's state and fail bits and the STATUS snapshot from the core,
and every one of those bits enters ``jtag_tck`` through a ``sync_bit`` of its own. A capture must never
mix the two sides of a core edge, which no simulation shows, since it has no path skew and no
metastability. We keep readings whole by ordering the core's changes instead:

* busy and done leave ``mbist`` as one Gray-coded state (00 idle, 01 busy, 11 done, 10 idle), so every
  change alters one bit. At ``rst_n`` the state steps from done through 10 to 00.
* The fail bits are final three edges before the state becomes done, and clear two edges after it
  leaves done, at a start or at ``rst_n``.
* A take loads the snapshot at edge E (and at E+1 for a clear), and the acknowledge toggles at E+3. At
  ``rst_n`` a third qualifier, ``snapshot_valid``, falls at once, the snapshot and the acknowledge
  clear two edges later, and ``snapshot_valid`` rises again two edges after their last clearing edge.
  The port's valid is the synchronized acknowledge equal to its request, and the synchronized
  ``snapshot_valid``.

Each path is held under 900 ps, less than one core period, so two changes two core edges apart
(1.88 ns) arrive in their order with about 1 ns between them, and a ``jtag_tck`` edge that catches the
later one has the earlier one settled. After ``rst_n`` the levelling snapshot is taken two edges after
the core leaves reset and acknowledged three edges later, and ``levelled`` is set by the tenth core
edge after the pin rises (9.4 ns). A STATUS_CLEAR load made 10 ns or more after the pin rises reaches
the core at least two edges later, so it always restarts the counters.

Floorplan
---------

The top routes signals on M1 to M7, and over the tiles on M7 only. Tiles route on M1 to M6. M8 and M9
carry supply only. From south to north the die has three bands.

1. The buffer band holds the 16 macros (33.25 x 84 um each) in two rows of eight: half A in the south
   row, half B in the north row, so macro m of either half is in column m. Macros 2k are mirrored (MY)
   and face macros 2k+1 across a shared pin channel of 20 um, since each macro has all its pins on one
   long edge on M4. The channel holds the macro input registers, local read registers, clock gates and
   comparators. A pair takes 2 x 33.25 + 20 = 86.5 um, and four pairs about 380 um with gaps.
2. The spine, about 40 um, runs east to west above the buffer: write control and the input FIFO at the
   west end beside the acquisition pins, the read sequencer and the half merge in the middle, and the
   drain merge and output FIFO at the east end beside the histogram pins.
3. Two rows of four tiles face the buffer with their long south edges, separated by channels of at most
   10 um. The second row is reached on M7 over the first.

The tile outline is 1:2 (height to width) at 58% utilization, taken from the synthesized tile, and the
die, channels and spine are derived from it. The figures are recorded in ``runs/``.

Clock
-----

The core clock enters at the southwest corner. A trunk runs north in a west margin to the spine and
east along it to the spine's middle, and a balanced tree with equal-length branches goes from there to
the pin channels, the spine registers and each tile's clock pin. Near and far sinks then see the same
mix of wire and buffers, and the skew holds at both SS and FF. Trunk and branches use LVT or SLVT
buffers on M6 and M7 with double width and spacing. The insertion budget is 300 ps from the corner pin
to the farthest tile clock pin and 260 ps inside the tile, 560 ps in all against the 595 ps target, and
the skew target is 100 ps over every register and macro clock pin. The tree is balanced on global
routes with delay buffers of two sizes, and after routing each group of registers, each tile and each
SRAM group is trimmed to a common aim by threshold flavour swaps of its tap buffer or clock gate and
the delay buffers in front of it, which change no wire. The SRAMs are clocked 60 ps ahead of that aim
for their 50 ps of input hold; with the registers trimmed together, that lead stays within the skew
target (``runs/top-22.rst``). Hold repair adds cells only where an end misses its margin, and a last
pass repairs hold with the fast corner alone loaded, as sign-off times the port budgets. Scan chains
take their flops clock group by clock group. A tile's clock pin is at the southwest corner of its
south edge.

Power
-----

Supply comes from a 50 um checkerboard of VDD and VSS bumps, so each rail has one bump per 5,000 um2.
Each bump is a 16 um pad on M9. The top grid has M9 (vertical) and M8 (horizontal) meshes of 2 um
VDD and VSS straps, eight pairs to the 50 um bump pitch and centred on the bump rows and columns, and
M7 straps in VDD and VSS pairs 1.2 um apart at a twelfth of the tile pitch (9.144 um), with a pair on
the middle of every tile, that reach the tiles' M6 straps and M5 straps over the macros. The
analysis feeds a tile's current into the middle of each of its M6 pins, so that pair sets the drop at
the tile pins (``runs/top-14.rst``). The tile grid has M1 and M2
rails, M5 straps every 2.7 um and M6 straps every 5.4 um, and its supply pins are the M6 straps. The
M5 pitch is half the top's, because the tile's clock gates sit in one band across its middle.

The limit is 3% static drop per rail at 1.25 times power-virus power at SS. Static drop scales with
current, so that is 2.4% at the workload's power, shared as 2.0% from the bumps to the tile pins, macros
and top cells, and 0.4% inside a tile. Our first estimate of the workload is 7 mW per tile (about
1.2 W/mm2, nearly all in clocked flops), 27 mW of SRAMs and about 15 mW of top logic, so about 100 mW
in all and about 9.5 mA per bump. An SRAM's view gives about 3 mW of clock power at 1.0625 GHz, and
1.25 mW is added per instance so that an accessed macro reaches 4.04 mW (2.79 mW from the view at SS
in every cycle). Idle macros, clock-gated, then count about 1.35 mW instead of 0.2 mW, which errs on
the safe side. SRAM power figures are estimates,
since the macro has only a typical view.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Reason
   * - ``acq_t*``
     - acq_clk
     - 510 ps of 1,280
     - The decimator is adjacent
   * - ``hist_t*``
     - clk
     - 470 ps of 941
     - The memory controller is across the die
   * - ``jtag_*``, ``scan_*``, ``test_mode``
     - jtag_tck, clk, acq_clk
     - 4 ns of 10 ns
     - Test ports

Revisions
---------

Release 1.2 is release 1.1 with ECO 1, made in gates on release 1.1's routed top. It adds the
STATUS_CLEAR instruction (:doc:`interface`) and sets the IDCODE version field to 1. The tile, the SRAMs,
the floorplan, every port and pin and the clock tree stay as they are. The RTL, testbench, model and
constraint changes are one patch, ``eco/status_clear.patch``, which make applies to a copy of the
sources in ``build/eco1/src``. The sources in ``rtl/`` and ``tb/`` stay those of release 1.1, so that
make still rebuilds its database.

The test access port keeps a clear qualifier, ``status_clear``, beside the request toggle. It is a
register on the falling edge of ``jtag_tck``, cleared by ``jtag_trst_n``, written at every Update-IR of
STATUS (0) or STATUS_CLEAR (1). The core reads it only in the cycle in which the synchronized toggle
first differs from the acknowledge, two core cycles or more after it changed, so it crosses as data
bundled with the toggle, under the same 900 ps bound as the other ``jtag_tck`` to ``clk`` paths.

In that cycle (edge E) the snapshot is taken as before, and one register, ``clear_decision``, takes
the decision to clear. At E+1 the three counters restart together, each at 1 if its event comes at
that edge, and the snapshot is taken again. The port reads the second snapshot, since its synchronized
acknowledge changes at least 10 ns after E. So every event up to E is in the snapshot and every event
from E+1 on in the next interval. A second register, ``levelled``, is 0 after ``rst_n`` and is set at
the first edge at which request and acknowledge are equal. The decision needs it, so the snapshot that
levels the handshake after ``rst_n`` never clears, even when the qualifier is still 1 from a
STATUS_CLEAR loaded before the reset. After ``jtag_trst_n`` the qualifier itself is 0.

The two core registers are scan flops in a ``clk`` chain, on a leaf of their own clock group. The
qualifier, like the rest of the test access port, is outside scan. In release 1.2 an ECO stage made the
change in 63 cells, three of them registers, on release 1.1's routed top (commit 7be2699).

Revision B folds ECO 1 into ``rtl/``, ``tb/``, the constraints and the design description, and lays
out both levels anew. Two causes of power change with it. The tile's shadow loads on load alone and is
read through a multiplexer (Drain above), so its 2,304 flops are clocked once a group instead of at
every advance, and its clock gates drop from 64 to 16. At both levels a stage after the last setup
repair swaps SLVT and LVT logic cells one threshold flavour up wherever the worst slack through the
cell stays at least 48 ps in every mode at SS (sign-off's 20 ps and the largest spread measured
between the flow and sign-off while the flow used the router's own extraction; the flow now takes
OpenROAD's, which equals sign-off's, ``runs/power-1.rst``). The cells that drive the tiles' ``rst_n``
pins are left alone, since the reset's 900 ps max delay runs on to the tiles' registers, which the top
sees only through the tile's view. The tile's outline then follows from its smaller area
(99.792 x 49.950 um), and the top's die from the tile (458.352 x 333.990 um). Ports, pins, pin
sides, the clock pin corner, the interface and the IDCODE (0x15241001) are those of release 1.2.

Verification
------------

The testbench is self-checking against a reference model written from :doc:`interface`. Its runs
include the power-virus workload, random traffic with configuration changes and output backpressure,
each reset alone and together at minimum length, malformed packets, STATUS counters driven to their
65,535 limit and past it, clear at every phase, and the
memory self-test over the test access port at each phase of traffic. The workload run prints the batch
time, which must be 8,192 cycles. The project's own scripts add a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after reset, flat timing across
both levels with skew and insertion delay, and the checks of utilization, SLVT share, channel widths,
pin sides and IR drop per tile instance. The bench of release 1.2 adds one run, ``test=status_clear``:
counted events placed at the edges of clearing snapshots and swept over a whole event period, mixed
STATUS and STATUS_CLEAR loads, and ``rst_n``, ``jtag_trst_n`` or both at minimum length in each core
and ``jtag_tck`` cycle of a clearing handshake, from random counts and with an access right after the
reset. ``test=saturation`` clears after a count passes 65,535. IDCODE and code 1011 are read in
``test=reset_test``, which sign-off's gate-level check also runs on the final netlist. The tile's
unit bench checks the drain bin by bin against a span-counting model, with a load on the edge of the
last advance, batch lengths 1, 200 and 256 with and without stalls, resets with advances owed and
groups whose high bins reach 128. The review findings and the test or run that covers each are in :doc:`design_review`.
