Interface
=========

The rasterizer takes triggered waveforms on an AXI4-Stream in the acquisition clock domain and returns
one histogram column group after another on a valid/ready stream in the core clock domain. A test
access port reads status and runs the memory self-test. This page gives everything that is visible at
the ports and in the test access port's registers. The sizes below are for BINS = 256, the value in
``rasterizer_pkg``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.0625 GHz (941.176 ps)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``acq_clk``
     - in
     -
     - Acquisition clock, 781.25 MHz (1,280 ps), asynchronous to ``clk``
   * - ``acq_rst_n``
     - in
     - async
     - Acquisition reset, active low
   * - ``acq_tdata[127:0]``
     - in
     - acq_clk
     - Sixteen 8-bit samples a beat, sample 0 in bits 7:0
   * - ``acq_tuser``
     - in
     - acq_clk
     - On the first beat of a packet: 1 for a configuration packet, 0 for a waveform
   * - ``acq_tlast``
     - in
     - acq_clk
     - Last beat of a packet
   * - ``acq_tvalid``
     - in
     - acq_clk
     - Beat valid
   * - ``acq_tready``
     - out
     - acq_clk
     - Beat accepted at a rising edge of ``acq_clk`` where ``acq_tvalid`` and ``acq_tready`` are both high
   * - ``hist_tdata[71:0]``
     - out
     - clk
     - Eight 9-bit bin counts, column 8g+t in bits 9t+8 to 9t
   * - ``hist_tlast``
     - out
     - clk
     - Last beat of a batch
   * - ``hist_tvalid``
     - out
     - clk
     - Beat valid
   * - ``hist_tready``
     - in
     - clk
     - Beat taken at a rising edge of ``clk`` where ``hist_tvalid`` and ``hist_tready`` are both high
   * - ``jtag_tck``
     - in
     -
     - Test clock, up to 100 MHz, asynchronous
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - jtag_tck
     - Sampled on the rising edge of ``jtag_tck``
   * - ``jtag_trst_n``
     - in
     - async
     - Test reset, active low, asynchronous clear of the test access port
   * - ``jtag_tdo``
     - out
     - jtag_tck
     - Changes on the falling edge of ``jtag_tck``; 0 outside Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     -
     - Scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     -
     - 1 during scan test (resets then assert straight from the pins); 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk, acq_clk
     - Scan chains 0 to 14 in ``clk``, chain 15 in ``acq_clk``

Both streams follow the AXI4-Stream rules: once ``hist_tvalid`` is high it stays high, with the same
data, until the beat is taken. ``acq_tready`` may change at any edge and does not wait for
``acq_tvalid``.

Packets
-------

A packet is one or more beats, ending with the beat that has ``acq_tlast`` high. ``acq_tuser`` of the
first beat selects the kind. ``acq_tuser`` on later beats is ignored.

A waveform packet carries 256 samples in exactly 16 beats. Beat k holds samples 16k to 16k+15, sample
16k in bits 7:0. A waveform packet with fewer or more beats is dropped whole and counted in STATUS.

A configuration packet is exactly one beat, with these fields:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - batch length
     - 8:0
     - Waveforms per batch, 1 to 256 (default 256)
   * - vertical offset
     - 24:16
     - Signed, added to every sample before binning, with the sum clamped to 0 and 255 (default 0)
   * - clear
     - 32
     - Discard the waveforms that are waiting (see below)

All other bits are ignored. A configuration packet of more than one beat, or with a batch length of 0 or
above 256, is dropped whole and counted, and the configuration stays as it was. Packets are taken
strictly in order, so a configuration packet acts between the waveforms that surround it in the stream.

Batches
-------

Waveforms are collected into batches of the batch length. Batch length and offset are taken from the
configuration in force when the first waveform of a batch is parsed, and stay with that batch. A new
configuration therefore applies from the next batch that starts.

For each batch the rasterizer sends exactly 32 x BINS beats: column groups g = 0 to 31 in order, and
within a group bins b = 0 to BINS-1 in order. Field t of the beat is the number of waveforms of the
batch whose span in column c = 8g+t covers bin b. ``hist_tlast`` is high on the last beat (g = 31,
b = BINS-1) and on no other.

The span of a waveform in column c is worked out like this. Let s(c) be sample c plus the offset,
clamped to 0 and 255, and bin(c) = floor(s(c) x BINS / 256). For c below 255 the span runs from
min(bin(c), bin(c+1)) to max(bin(c), bin(c+1)), both ends included. Column 255 has no next sample, and
its span is the single bin bin(255). For example, with offset 0, samples 10 and 13 in columns 4 and 5
add one to bins 10, 11, 12 and 13 of column 4. A count reaches at most 256, so it fits in 9 bits.

Batches are sent in the order in which their waveforms arrived. The two halves of the corner-turn
buffer hold one batch each, so at most two batches wait between input and output. While both are
occupied and the reader is busy, ``acq_tready`` falls once 9 beats wait in the input FIFO (8 entries
and its head register).

Throughput
----------

With ``hist_tready`` high in every cycle and input waiting, a batch of 256 waveforms takes 8,192 core
cycles from one ``hist_tlast`` to the next, and the output carries a beat in every cycle. A batch of
L waveforms takes about 32 x max(L, BINS) cycles.

Clear
-----

A configuration packet with clear set discards the batch being collected and any complete batch whose
reading has not begun. The batch being read is finished and sent whole. Whether the reader has already
begun a complete batch when the clear is parsed depends on the internal timing, so either outcome is
correct: that batch is sent whole, or not at all. A batch is never sent in part. Each discarded batch
that held at least one waveform is counted in STATUS. The batch length and offset of the same packet
apply from the next batch, as always.

Resets
------

Each reset must be held low for at least 10.24 ns (8 ``acq_clk`` cycles, or 10.9 ``clk`` cycles), with both
``clk`` and ``acq_clk`` running. ``jtag_trst_n`` must be low for at least 10 ns and needs no clock.
Each reset takes effect at the next edges of the clocks it reaches, and the logic comes out of reset a
few cycles after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does
   * - ``rst_n``
     - Clears all core state: both buffer halves are empty, batches in flight and beats not yet taken
       are lost, ``hist_tvalid`` is low, the configuration returns to its defaults, the STATUS counters
       are 0, and a running memory self-test stops with the buffer empty. Beats in the input FIFO and
       a packet in progress are lost too, since the input FIFO and the parser belong to both domains.
   * - ``acq_rst_n``
     - Clears the input FIFO and the parser. Beats in the FIFO and the packet in progress are lost,
       without being counted. Waveforms already written to the buffer stay, and the batch being
       collected continues with the next waveform after the reset. Batches being read and sent are
       not affected, and the configuration in force (batch length and offset for the next batch) is
       kept.
   * - ``jtag_trst_n``
     - Puts the test access port in Test-Logic-Reset with IDCODE selected and clears MBIST_CTRL.
       A running self-test carries on, and traffic is not affected.

In the first three ``acq_clk`` edges of a reset, ``acq_tready`` can still take beats, and can rise there
when an earlier reset's release completes. Such beats are lost with the FIFO. After that, and until
both domains are out of reset, ``acq_tready`` is low. It rises again 8 to 14 ns after the later of
``rst_n`` and ``acq_rst_n`` rises (two ``clk`` synchronizer stages, five link-delay stages, two
``acq_clk`` synchronizer stages and the ``acq_tready`` register, with a third stage in a synchronizer
that goes metastable). It falls on a rising edge of ``acq_clk`` no later than the logic behind it enters reset, so no beat is
ever accepted by logic in reset. The last beats accepted before ``acq_tready`` falls are lost with the
rest of the FIFO. Which of the last waveforms had reached the buffer when an ``acq_rst_n`` arrived
depends on timing: the lost waveforms are the last ones accepted, never one from the middle.

Test access port
----------------

The controller follows IEEE 1149.1 with a 4-bit instruction register, whose capture value is 0101.
All registers shift least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Instruction
     - Code
     - Length
     - Data register
   * - IDCODE
     - 0001
     - 32
     - 0x15241001 (version 1, release 1.2), 0x05241001 (version 0, releases 1.0 and 1.1); selected
       after reset
   * - BYPASS
     - 1111
     - 1
     - Captures 0; every code not listed selects it too
   * - MBIST_CTRL
     - 1000
     - 1
     - Bit 0 start, written at Update-DR, captures its value. Test-Logic-Reset entered by TMS leaves
       it as it is.
   * - MBIST_STATUS
     - 1001
     - 18
     - Bit 0 busy, bit 1 done, bits 17:2 fail per macro (0 while done is not set)
   * - STATUS
     - 1010
     - 49
     - Bit 0 valid, bits 16:1 dropped configuration packets, bits 32:17 dropped waveform packets,
       bits 48:33 discarded batches
   * - STATUS_CLEAR
     - 1011
     - 49
     - As STATUS, and the counters restart (version 1 only; version 0 parts select BYPASS)

The STATUS counters saturate at 65,535 and clear on ``rst_n``. Loading the STATUS instruction (at
Update-IR) takes a snapshot of all three counters at one core clock edge. The valid bit reads 1 once
the snapshot has arrived. Four ``jtag_tck`` cycles in Run-Test/Idle between Update-IR and Capture-DR
are always enough, and a capture with valid at 0 must be repeated.

Loading STATUS_CLEAR takes the same snapshot and restarts all three counters at the edge at which it
is taken. An event at that edge counts in the new interval, so its counter reads 1 there. The
snapshots of successive STATUS_CLEAR loads therefore count every event exactly once, as long as no
interval holds more than 65,535 events of one kind. A reading of 65,535 means at least that many,
which dropped waveform packets can reach in about 84 us (one-beat packets at the full acquisition
rate). A STATUS snapshot gives the counts since the
last STATUS_CLEAR or ``rst_n`` and clears nothing, so a host that adds up readings must add the
STATUS_CLEAR ones alone. The snapshot that the port takes to level its handshake after either reset
never clears.

Memory self-test
----------------

Writing 1 to MBIST_CTRL's start bit, after it has been 0 since ``rst_n`` ended, starts the self-test.
A start bit left at 1 from before never starts it, and a rising edge while it runs is ignored. The
sequence is:

1. The parser stops after the packet it is taking, and ``acq_tready`` falls once the input FIFO is full.
2. The batch being collected is discarded and counted, if it held a waveform.
3. Every complete batch already in the buffer is read and sent whole, and the output empties, ending
   with the ``hist_tlast`` of the last such batch being taken.
4. March C- runs on all 16 macros at once, with a solid and a checkerboard background, in 5,120
   operations. done rises 5,120 to 5,200 core cycles after steps 1 to 3 are complete.
5. done rises, busy falls, and traffic resumes with both halves empty and the configuration in force
   kept, starting with the packet that waited in the input FIFO.

busy is high from the start until done. done and fail stay until the next start or ``rst_n``. Bit
8h+m of fail is set when macro m of half h (A = 0, B = 1) returned a wrong word. With ``hist_tready``
held low, step 3 waits for it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - Configuration against a batch being collected
     - The batch keeps the length and offset it started with. Fixed by stream order.
   * - Clear against the reader starting a complete batch
     - Free: the batch is sent whole or discarded whole.
   * - Memory self-test start against traffic
     - Free as to which packet is the last before the stop. Complete batches are sent whole, the
       batch being collected is discarded, and no packet after the stop is lost or split.
   * - ``acq_rst_n`` against beats on their way to the buffer
     - Free as to how many of the last accepted waveforms are lost, always the latest ones.
   * - ``rst_n`` during a self-test
     - The self-test stops, done stays 0, and the buffer is empty.
   * - STATUS snapshot against a counter increment
     - The three counts come from one clock edge, before or after the increment.
   * - End of a self-test, a start or ``rst_n`` against an MBIST_STATUS capture
     - The reading is busy 1 with done 0, or done 1 with the run's fail bits, or busy, done and fail
       all 0 once the start or ``rst_n`` has passed. Never busy and done both 0 between a run and its
       done, and never done 1 with other fail bits.
   * - ``rst_n`` against a STATUS capture
     - valid 0, or counts from one clock edge. valid reads 0 from ``rst_n`` until about 4 ns after
       the core leaves reset.
   * - STATUS_CLEAR against a counter increment
     - Fixed: an event up to the restart edge is in the snapshot, an event at or after it in the
       next interval. Each event is in exactly one STATUS_CLEAR snapshot.
   * - STATUS_CLEAR in flight when ``rst_n`` or ``jtag_trst_n`` ends
     - Free: the three counters restart together or none does. A load made after a capture with
       valid at 1 that followed both resets always restarts them. So does a load made 10 ns or more
       after ``rst_n`` rises.
   * - Writer and reader in the buffer
     - Never meet: they always work in different halves, and the self-test runs alone.
