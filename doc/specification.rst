.. ===========================================================================
.. specification.rst -- Bixbyite-DAS specification
.. ===========================================================================

==========================
Bixbyite-DAS Specification
==========================

1. Design
=========

Bixbyite-DAS demodulates four fibers of a phase-sensitive OTDR in IHP SG13G2.
The core clock ``clk`` runs at 125 MHz, half the 250 MS/s ADC rate, and the
register ring runs on its own 25 MHz clock ``ring_clk``. For each fiber the
block takes two coherent I/Q range samples a cycle, forms the differential
phase over a gauge length, averages it over space, unwraps it from pulse to
pulse and high-pass filters it per channel. The top removes the common-mode
phase of each fiber's reference-coil section and passes a raw-sample bus of
another block through two pipeline stations.

The design has two levels. The partition ``das_fiber`` holds one fiber's
datapath and four 512x64 single-port SRAMs. It is hardened once and placed
four times (``u_fiber0`` to ``u_fiber3``, fiber N in ``u_fiberN``). The top
``das_top`` holds the west-column sample registers, the raw-bus stations, the
result path with the reference subtraction, and the last node of the register
ring. Ports and registers are listed in the Bixbyite-DAS Interface document.

The parameter ``LANES`` sets the samples a cycle (1 or 2). This document is
written for ``LANES = 2``, the planned value. With one lane the sample port
keeps its lane 0 half only, the single arctangent lane serves both slots,
channel c still goes to slot ``c mod 2``, and a result beat still carries a
pair of channels. The top and its partitions take their default of
``LANES`` from the define ``DAS_LANES`` (2 unless defined), because a
hardened partition takes no parameter from the top, and a top whose
``LANES`` differs from ``DAS_LANES`` stops simulation on an assertion.

The units of a partition follow the data flow in this order.

=============== ============== ==================================================
Unit            Module         Function
=============== ============== ==================================================
Input register  fiber_input    registers the sample port, tracks pulses
Gauge delay     gauge_delay    delay line of 32 + LANES samples, delayed copy
Product         conj_product   z(n) times the conjugate of z(n - G), per lane
Averager        spatial_avg    sums M = 1, 2, 4 or 8 adjacent products
Arctangent      cordic_atan    vectoring CORDIC per lane, 16-bit phase
Phase engine    phase_engine   unwrap and high-pass per channel, in SRAM
Output          fiber_output   pairs channels into result beats
Ring node       ring_node      partition registers on ``ring_clk``
Registers       fiber_regs     register file and transfer to ``clk``
=============== ============== ==================================================

2. Samples, pulses and channels
===============================

2.1 Sample format
-----------------

A beat on the sample port carries ``LANES`` complex samples when
``smp_valid`` is high. Lane l occupies ``smp_iq[28l+27:28l]``, with I in the
low 14 bits and Q in the high 14 bits, both signed two's complement. Within a
beat, lane 0 holds the earlier sample. ``smp_pulse`` marks the beat whose lane
0 sample is the first of a new pulse, and is ignored while ``smp_valid`` is
low. A cycle with ``smp_valid`` low is a valid gap and carries no sample.

2.2 Pulses
----------

A pulse start is accepted when ``smp_pulse`` is high on a valid beat and
either no pulse has been accepted since the last core reset, or at least 64
samples (32 beats) have arrived since the last accepted pulse start. A pulse
start that comes earlier is ignored: its beat continues the current pulse as
an ordinary beat, and the sticky status bit ``SHORT_PULSE`` is set.

Sample n of a pulse is the n-th sample since its accepted start, counted from
0, so lane l of beat b carries sample ``2b + l``. Samples that arrive before
the first accepted pulse after a reset are dropped.

2.3 Configuration at the pulse start
------------------------------------

The core domain holds the configuration that is in use: gauge length G, the
averaging length M, the number of channel pairs per pulse and the filter
shift K (Interface, section 3). A configuration that arrives over the ring is
held pending and applied at the next accepted pulse start, which then runs
entirely under it. Applying a configuration resets the priming mark (section
4.5) and clears ``SHORT_PULSE``.

2.4 Channels
------------

Channel c of a pulse is the sum of the M products of samples ``cM`` to
``cM + M - 1``. The pulse has ``2 x PAIRS`` channels, where PAIRS (1 to 1,024)
is the number of channel pairs set by register. Samples after the last
channel of a pulse are dropped until the next accepted pulse start. A pulse
start that arrives before a window of M samples is complete discards that
partial window.

Every channel is handled by slot ``c mod 2``, so lane 0 of the arctangent and
slot 0 of the engine carry even channels and lane 1 and slot 1 odd ones. At
M = 1 a beat completes two channels (2b and 2b + 1), at M = 2 one channel (b),
at M = 4 one channel every second beat and at M = 8 one every fourth.

3. Datapath
===========

3.1 Gauge delay
---------------

The delay line holds the last 32 + LANES samples as rows of one beat, and
writes each valid beat in place over its oldest row. For sample n the copy
lies n div 2 - (n - G) div 2 beats back, in lane (n - G) mod 2. For sample n of a pulse the delayed copy is sample
``n - G`` (G from 1 to 32) of the same pulse, or zero when ``n < G``.
Zero is used so that no sample of an earlier pulse, and no value from before a
reset, reaches a channel.

3.2 Conjugate product
---------------------

With ``z1 = I1 + jQ1`` the sample and ``z0 = I0 + jQ0`` its delayed copy, the
product ``z1 x conj(z0)`` is

.. code-block:: text

   re = I1 * I0 + Q1 * Q0
   im = Q1 * I0 - I1 * Q0

Both parts are exact in 29-bit signed arithmetic.

3.3 Averager
------------

The averager adds the M products of a channel exactly, in 32-bit signed
arithmetic, and passes the sums (x = re, y = im) to the arctangent lane of the
channel's slot. No scaling is applied.

3.4 Arctangent
--------------

Each lane computes the phase of (x, y) as a 16-bit angle in which 65,536 is
one turn. The computation is fixed bit for bit, in 34-bit signed x and y and a
20-bit angle z (2^20 is one turn), all modulo their width:

.. code-block:: text

   if x < 0:  x = -x, y = -y, z = 2^19        (half a turn)
   else:      z = 0
   for i in 0 .. 15:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   phase = ((z + 8) >> 4) mod 2^16

Here ``>>>`` is an arithmetic shift, both updates of one step use the old x
and y, and ``A[i] = round(2^20 x atan(2^-i) / (2 pi))`` rounds half away from
zero. The table is

.. code-block:: text

   A[0..7]   = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304
   A[8..15]  = 652, 326, 163, 81, 41, 20, 10, 5

The magnitude grows by at most 1.65 times sqrt(2) from the 32-bit inputs, so
34 bits never overflow. For x = y = 0 the result is the fixed value that the
steps give (every step takes the ``y >= 0`` branch).

3.5 Phase engine
----------------

Every channel has a 64-bit state word in SRAM.

=========== ======= ============================================================
Field       Bits    Meaning
=========== ======= ============================================================
P           [15:0]  phase of the last update, 2^-16 turn
O           [39:16] unwrapped phase since priming, 2^-16 turn, modulo 2^24
S           [63:40] filter state, 2^-20 turn, modulo 2^24
=========== ======= ============================================================

For a primed channel with new phase p the update is, with K the filter shift
(0 to 15):

.. code-block:: text

   d  = (p - P) mod 2^16, as a signed 16-bit value      (wrapped difference)
   O' = (O + d) mod 2^24
   y  = ((O' << 4) - S) mod 2^24, as a signed 24-bit value
   S' = (S + (y >>> K)) mod 2^24
   r  = saturate to [-32768, 32767] of ((y + 8) >>> 4)   (y + 8 in 25 bits)
   P' = p

The result r is the filter output rounded to 2^-16 turn. The filter is a
first-order high-pass with its pole at ``1 - 2^-K``. O counts turns modulo
256 and y is formed modulo 16 turns, so neither an overflow of O nor one of S
causes a step in r, as long as the filter output stays within half a turn.

A channel that is primed (section 4.5) is written with ``P' = p``, ``O' = 0``
and ``S' = 0`` and gives no result. Its next update then starts from the
phase it had, so a channel at rest gives zero from its first result on.

3.6 Result beats
----------------

A result beat carries channels 2j (lane 0, ``res_phase[15:0]``) and 2j + 1
(lane 1, ``res_phase[31:16]``) of one pulse, pair j. A pair gives a beat only
when both of its channels give a result. Pairing restarts at every pulse
start, so a lone last channel of a cut pulse gives no result (its update
still stands). ``res_pulse`` is high on the
beat of pair 0. Because a channel gives a result exactly when it lies below
the mark that held at its pulse start, the beats of a pulse are always pairs
0, 1, 2 and so on without a gap, and a pulse whose pair 0 gives no result
gives no beat at all.

The beats leave in channel order. The latency from the sample port to the
result port is fixed, and the order of results is never changed by valid gaps.

4. Memories and the engine schedule
===================================

4.1 Bank map
------------

Channel c lives in bank ``2 x (c mod 2) + ((c div 2) mod 2)`` at address
``c div 4``, except channels 0 and 1 (pair 0), which live in the home
registers of slots 0 and 1 (section 4.4). Slot 0 owns banks 0 and 1, slot 1
owns banks 2 and 3, and address 0 of banks 0 and 2 is unused.

4.2 Read and write timing
-------------------------

Each bank is a ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind the wrapper
``sram_512x64``. All bank inputs come from registers. A read is issued by
loading the bank's input registers at edge 0, the bank is clocked at edge 1,
and ``A_DOUT`` is captured at edge 2 in a register placed at the bank's pins,
with nothing between them. The update takes three stages (edges 3 to 5) and
the write registers are loaded at edge 5, so the bank is written at edge 6,
L = 5 cycles after its read. A_DLY is tied high and the BIST port is unused.

4.3 Write buffer
----------------

With a continuous stream at M = 1 each slot reads its two banks in turn and
every write, L (odd) cycles later, finds the slot's other bank free. A valid
gap or a pulse start can put a due write on a bank that is being read. In
every cycle and bank the order of service is: the read, then the buffered
write, then the write that is due. A write that does not get its bank enters
the slot's write buffer, which holds one entry and retires it into the first
cycle in which its bank is free. Every read is served and every write is
done, so every channel that reaches the engine is updated or primed. A slot
never reads one bank in two consecutive cycles, because within a pulse its
reads alternate between its banks and the first read of every pulse is
pair 0's, from the home register (section 4.4).

The reference model searches every pattern of reads of both slots (valid
gaps, pulse starts and changes of M, over the lengths given in section 10)
and finds that the buffer never holds more than one entry, which always
retires in the cycle after it enters. With pair 0 in
bank 0 instead of its home register, the same search finds back-to-back
33-beat pulses at M = 1 that add an entry every pulse. Assertions in the
engine check that the buffer never overflows and that no read of a channel
that is not being primed meets a pending write of its own channel
(section 4.6).

4.4 Home register
-----------------

Each slot holds the state word of its channel of pair 0 in a 64-bit home
register. The update takes its word in place of a captured bank word, and
the register is loaded at edge 5 with the word that a bank write would take,
so it never enters the write buffer. Every pulse has a pair 0, so in a pulse
of B beats at M = 1 no bank serves more accesses than the pulse has cycles.
With pair 0 in bank 0, a pulse of an odd number of beats that the next start
follows at once would put one access more on bank 0 than the pulse has
cycles, a debt that no buffer depth repays in a continuous stream.

4.5 Priming
-----------

After a core reset and after a configuration is applied, the state in SRAM
is not trusted. A priming mark (0 to 2,048) starts at channel 0. At each
accepted pulse start the mark in force for that pulse is taken, or 0 if a
configuration is applied at that start. During the pulse a channel at or
above that mark is primed, and every channel written moves the mark past it.
A pulse that is cut short leaves its remaining channels to be primed by the
next pulse that reaches them, so no SRAM content from before the reset or the
change is ever read into a result.

4.6 Minimum pulse spacing
-------------------------

Under one configuration, with pulses at least 64 samples apart, the next
read of a channel comes at least 32 cycles after its previous read, long
after its write has retired from the buffer. The engine therefore needs no
forwarding from its own arithmetic or from the buffer.

A configuration that lowers M can bring a channel's next read closer (from
M = 8 to M = 1 with a 32-beat pulse, channel 7 is read again four rows after
its last read). That pulse primes every channel it reaches, so the state it
reads is never used, and writes to one bank retire in order, so the primed
state is the one that stays. The engine's assertion on a read meeting a
pending write of its own channel is therefore limited to pulses that do not
apply a configuration.

5. Top level
============

5.1 Sample path
---------------

Each fiber's sample port ``smpN_*`` is registered once in the west column and
then enters partition N, whose input register is the second stage. The
latency from the west port to the partition's sample input register is 2
cycles for every fiber.

5.2 Raw-sample bus
------------------

``raw_in`` passes through station A in the west column and station B in the
east column, 232 plain flops each, and leaves as ``raw_out`` exactly 2 cycles
later. The stations have no reset and no enable. They belong to the bus's
owner, so no reset of this block affects them.

5.3 Result path and reference subtraction
-----------------------------------------

The top captures each partition's result beat in the east column, subtracting
the reference as it does so, and drives ``resN_*`` from an output register.
The latency from the partition's result register to the east port is 2 cycles
for every fiber, and the top never delays, drops or adds a beat.

The top counts the beats of each pulse from the one with ``res_pulse``, so
beat j is pair j. For fiber N the register ``REF_CTRL`` enables the reference
and gives a window of ``2^W`` pairs (W = 0 to 7) starting at pair ``REF_START``.
The sum of the 2^(W+1) results in the window (both lanes) is kept with full
precision, and the mean is

.. code-block:: text

   mean = (sum + 2^W) >>> (W + 1)

Every result of a later pair of the same pulse is replaced by
``saturate16(r - mean)``. The window's own pairs and the pairs before it pass
unchanged, as does every pair when the reference is disabled or the window is
not complete. The sum restarts at each beat with ``res_pulse``. Results are
linear values, so the mean of results on both sides of half a turn is their
true average and not a wrapped one.

6. Register ring
================

6.1 Ring and nodes
------------------

The ring carries a byte ``ring_*_data`` and a frame bit ``ring_*_frame`` on
``ring_clk``. It enters partition 0 at the west edge, passes partitions 1, 2
and 3, returns east to the top node and leaves at the east edge. Every node
delays the stream by exactly 2 ring cycles, so a byte at ``ring_in`` appears
at ``ring_out`` 10 cycles later. Between frames a node drives frame low and
data 0x00.

6.2 Frames
----------

A frame is the run of bytes with the frame bit high. Frames must be separated
by at least one cycle with the frame bit low, or they form one frame.

============ ======================================================================
Byte         Content
============ ======================================================================
0            hop count H
1            bit 7 high for a write, low for a read; bits 6:0 register address
2            write data, or any value for a read
============ ======================================================================

Every node decrements byte 0 by one (modulo 256) as it passes. The node that
receives H = 0 is the target, so H = 0 addresses partition 0, H = 3
partition 3 and H = 4 the top node. A frame with H of 5 or more passes every
node untouched apart from the count, and leaves with ``H - 5``.

The target of a read replaces byte 2 with the register's value (0x00 at an
unmapped address) as it forwards the frame. The target of a write forwards
the frame unchanged and writes the register once the frame has ended, and
only if the frame had exactly 3 bytes. Frames of 1 or 2 bytes, and frames of
more than 3 bytes, change no register. Bytes after the third are forwarded
unchanged, and a read still returns its value in byte 2 of an over-long frame.

6.3 Transfer to the core domain
-------------------------------

The registers live in the ring domain. After a write to a configuration
register, the node copies all of its configuration into a holding register
and passes it to the core domain by a four-phase handshake, a request level
through a two-stage synchronizer into ``clk`` and an acknowledge level back
through a two-stage synchronizer into ``ring_clk``. The holding register does
not change between request and acknowledge. A write that comes during a
transfer starts another one when the first has finished. ``STATUS.BUSY``
reads 1 from the write until the core domain holds the new configuration,
which it then applies at the next accepted pulse start (the top node's
configuration at the next ``res_pulse`` of each fiber). The core domain holds a
written configuration at most 4 ring cycles after the first idle cycle after
the write's frame, and BUSY reads 0 at most 10 ring cycles after it. A write
made during a transfer takes at most 20 ring cycles for both. A fresh copy is
held at most 8 ring cycles after the core domain leaves reset, and the reset
values at most 6 ring cycles after the ring domain leaves reset.

``SHORT_PULSE`` is set in the core domain and reaches ``STATUS`` through a
two-stage synchronizer.

6.4 Frame error flag
--------------------

Every node, the four partition nodes and the top node, has a sticky flag
``FRAME_ERROR`` in bit 2 of its ``STATUS`` register (Interface, section 3).
The flag is set when the node receives a frame whose length is not
3 bytes, that is a frame of 1 or 2 bytes or of more than 3, which includes
frames that run together without a low cycle. It is set at every node that
the frame passes, whatever its hop count, in the first idle cycle after the
frame.

The flag is cleared by a write of 3 bytes to ``STATUS`` addressed to that
node with data bit 2 set (write one to clear), and by a ring reset. A core
reset leaves it as it is, and a write to ``STATUS`` with bit 2 clear changes
nothing. A setting frame and a clearing write never act in the same cycle,
because each acts in the first idle cycle after its own frame, so the one
that ends last decides. A frame that a ring reset cuts sets nothing, because
the reset clears the flag and the node ignores the rest of that frame. The
flag is undefined after scan shift until it is cleared or the ring is reset.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

=========== ========= ========== ==============================================
Clock       Frequency Period     Use
=========== ========= ========== ==============================================
clk         125 MHz   8 ns       samples, datapath, SRAMs, results, raw bus
ring_clk    25 MHz    40 ns      register ring, asynchronous to clk
=========== ========= ========== ==============================================

Every crossing between the two uses one of the schemes of section 6.3: a
two-stage synchronizer on a level, with data held stable until acknowledged.

7.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously, and released through a two-stage reset
synchronizer in each level. If k is the first rising edge at which the
synchronizer samples its reset input high, the domain's registers leave reset
after edge k + 1, and the first sample or ring byte that is accepted is the
one present at the port at edge k + 2.

A core reset alone empties the datapath and the engine, drops any buffered
write, sets the mark to 0, clears ``SHORT_PULSE``, returns the core copy of
the configuration to its reset values and requests a fresh copy from the ring
domain, which sends its current registers by the handshake of section 6.3.
The fresh copy is applied, and primes again, at the first accepted pulse
start after it arrives, which can be the first start after the reset. While
it lasts, samples are ignored and ``res_valid`` is low. The ring domain
and the raw-bus stations carry on. A core reset must last at least 2 clk
cycles.

A ring reset alone returns every register to its reset value and drops the
frame in progress. While it lasts no frame is accepted or forwarded. A frame
whose first byte is at edge k + 2 or later is taken. A frame whose frame bit
was high at edge k + 1 is ignored until the bit is low. After it, every node sends its reset values to
the core domain, which applies them at the next accepted pulse start. The
reset values are sent only after the ring domain has left reset, so a pulse
start on the line of the release still runs under the previous
configuration, and the core domain carries on with it until they arrive.
SHORT_PULSE is held in the core domain and is kept. STATUS may read it as 0
for up to 3 ring cycles after the release, and it is cleared when the reset
values are applied.

7.3 Modes
---------

In function mode (``func``) ``scan_en`` and ``test_mode`` are low. In scan
shift mode (``shift``) both clocks run at 25 MHz, ``scan_en`` is high and
the chains shift, the clock gates are held open by ``scan_en``, and the banks
and home registers are disabled by ``test_mode``. Every flop is a scan flop. Each partition has
one chain on ``clk`` and one on ``ring_clk``, and the top has one of each for
its own flops (Interface, section 2). After scan shift every register holds shifted
data until its domain is reset, and a ring register also until it is written.

With ``test_mode`` high and ``scan_en`` low the design runs as in function
mode, with two differences. Every reset synchronizer is bypassed, so a domain
is held in reset exactly while its reset pin is low and leaves reset at the
release of the pin, without the two edges of section 7.2. The first sample
accepted after a core reset in test mode is therefore the one present at the
port at the first rising edge of ``clk`` that samples ``rst_n`` high. The
release of the top's result path has no outcome at the result ports, because
no partition gives a result beat within LAT cycles after the release; there
only ``resN_valid``, which is low while ``rst_n`` is low, is defined. Every bank is
parked: it is neither read nor written, and its read data keeps its last
value. The home registers are not written either, and pair 0 takes the
parked read word of bank 0 or 2, as the other channels of those banks do. The
state in the banks and home registers is therefore unchanged while
``test_mode`` is high. The rest of the core domain carries on, so a pulse in test mode still
moves the priming mark and can set ``SHORT_PULSE``. A channel that the mark
passes in test mode is later updated from the word that its bank or home
register already holds, as no word is written for it. Results given while
``test_mode`` is high, and until the datapath has drained after it falls, are
not defined. The datapath has drained 64 clk cycles after its last sample.
``test_mode`` must change only on a drained datapath, because a write still in
flight when it rises is lost and one left from a parked read when it falls
would store an undefined state.

8. Throughput and latency
=========================

A partition accepts two samples every cycle without stall and updates up to
two channels a cycle. With channels streaming at M = 1, every fiber gives
two result channels a cycle.

=============================================== =========== ==================
Path                                            Cycles      Limit
=============================================== =========== ==================
West port to partition sample input register    2           at most 4
Partition result register to east port          2           at most 4
``raw_in`` to ``raw_out``                       exactly 2   exactly 2
=============================================== =========== ==================

9. Floorplan and size
=====================

The die is a 3.5:1 rectangle with its long axis west to east. The partitions
are rows stacked from south (``u_fiber0``) to north (``u_fiber3``) with 40 um
channels between them and 20 um margins, so every fiber enters its own
partition at the west edge and leaves at the east edge. The top's own cells
stand in a west column and an east column, and the channels and margins are
whole rows of the top (37.80 um and 22.68 um). The derivation of the
partition and die sizes from the synthesized cell area at 63% utilization,
the pin plan, the power grid and the bus plan are in the Bixbyite-DAS Fiber
Partition Layout, Top-Level Floorplan and Bus Plan documents.

The RTL was frozen at two lanes. At the freeze the partition synthesized to
35,106 cells (671,591 um2 with its scan flops), which gave the sizes below.
A later change of the RTL needs a reason from a report, a review or a
failing test. Release 2.0 changes the RTL, for the frame error flag and to
save power, and keeps the partition outline, the die, the macro places and
the supply grids of both levels, so the sizes below stand.

============================================= =====================
Item                                          Value
============================================= =====================
Cells, first synthesis, one lane / two lanes  20,561 / 34,363
Partition outline                             5,016.96 x 332.64 um
Partition utilization at the floorplan        62.9%
Die                                           5,212.32 x 1,489.32 um
Die area                                      7.76 mm2
============================================= =====================

9.1 Sizes against the estimates
-------------------------------

The requirements estimate about 30,000 cells a partition with its four
banks of 0.15 mm2 in about 1.5 mm2, about 16,000 cells of the top's own,
about 136,000 cells as placed in all and an outline of about 6.7 mm2. The
Bixbyite-DAS architecture plan (section 2) split the partition's cells over
its units, 200 to 12,000 cells each and 26,700 in all, and gave no figure for
the bank wrappers or the units of the top. The sizes below, taken at the
freeze, stand and correct the estimates.

Synthesis writes each level as one flat netlist, so every unit was
synthesized again as a top of its own, with the synthesis script, library,
constraints and period of its level (6 ns for the partition, the 8 ns of the
top's constraints for the top). A unit placed several times in its level is
synthesized once and counted for each copy. The logic of ``das_fiber`` and
``das_top`` outside their units was synthesized with every unit boxed, and
each level was synthesized whole again, which gives the netlist that was laid
out (35,106 cells and 1,183,349 um2 for the partition, 4,970 cells for the
top, with the banks and partitions as cells). Constraints that name ports a
unit does not have are skipped. The ports of a partition unit are then timed
at a fifth of the 6 ns period, as synthesis does under a given period, and
those of a top unit only where the top's constraints name a port of the same
name. The placed counts are read from the final DEFs of both levels, as
signed off. Both tables below are the output of ``make sizes``, and the
figures after them are taken or worked out from the tables.

The table below gives the synthesized standard cells, registers and cell area
of each unit and level. The banks (150,102 um2 each) and the boxed
partitions are left out, and the figures of a unit cover all its copies.
Estimates of a level are those of the requirements, and those of a unit are
the architecture plan's.

==============================  ======  ===================  ============  =========  ===============
Unit or level                   Copies  Estimated cells      Cells         Registers  Cell area (um2)
==============================  ======  ===================  ============  =========  ===============
``fiber_input``                 1       200                  297           105        6,892
``gauge_delay``                 1       3,000                2,665         1,086      69,387
``conj_product``                1       4,500                7,239         384        85,009
``spatial_avg``                 1       900                  1,607         146        21,364
``cordic_atan``                 1       12,000               18,490        2,956      298,602
``phase_engine``                1       5,000                3,987         1,249      86,735
``fiber_output``                1       300                  172           51         3,489
``ring_node``                   1       800 with fiber_regs  127           40         2,816
``fiber_regs``                  1       none                 232           78         5,504
``sram_512x64``                 4       none                 524           0          2,881
``das_fiber`` own logic         1       none                 10            4          261
Partition, units added up               26,700               35,350        6,099      582,939
Partition, synthesized whole            30,000               35,102        6,099      582,940
Partition, whole less units                                  -248 (-0.7%)  +0         +0 (+0.0%)
Partition, registers left free                               34,145        5,989      569,177
Partition, added by the keep                                 +957 (+2.8%)  +110       +13,763 (+2.4%)
``sample_register``             4       none                 236           232        11,394
``ref_subtract``                4       none                 3,332         500        50,909
``ring_node``                   1       none                 118           40         2,776
``top_regs``                    1       none                 613           179        12,951
``das_top`` own logic           1       none                 474           468        22,992
Top, units added up                     none                 4,773         1,419      101,023
Top, synthesized whole                  16,000               4,966         1,419      102,366
Top, whole less units                                        +193 (+4.0%)  +0         +1,344 (+1.3%)
==============================  ======  ===================  ============  =========  ===============

The next table gives each level against the estimates as synthesized and as
placed. A partition is counted once for each of its four copies in the block.
Filler, tap and antenna cells are counted apart, and the banks are not cells
here. The kit has no tap cells, so none are placed. The top's outline is the
die less its four partitions, which is its channels, margins and columns.
Cell areas by LEF use the cell outlines that the floorplan and the layout
use, and the row with scan flops counts every flop as the scan flop that
replaces it in layout.

======================================  ===================  ========  ===========================
Figure                                  Partition, one copy  Top, own  Block, 4 partitions and top
======================================  ===================  ========  ===========================
Cells, estimate                         30,000               16,000    136,000
Cells, synthesized                      35,102               4,966     145,374
Cells, placed, no filler or antenna     41,009               9,651     173,687
Added in layout, buffers and inverters  +4,780               +4,086    +23,206
Added in layout, delay cells            +412                 +505      +2,153
Added in layout, tie cells              +828                 +93       +3,405
Added in layout, other cells            -113                 +1        -451
Filler cells                            36,912               54,323    201,971
Tap cells                               0                    0         0
Antenna cells                           0                    449       449
Cells, placed, all                      77,921               64,423    376,107
Banks                                   4                    0         16
Cell area, estimate (um2)               570,000              none      none
Cell area, synthesized (um2)            582,940              102,366   2,434,125
Cell area, LEF (um2)                    583,063              102,388   2,434,640
Cell area, LEF, scan flops in (um2)     671,591              122,985   2,809,350
Cell area, placed (um2)                 724,664              184,659   3,083,315
Outline, estimate (mm2)                 1.500                0.700     6.700
Outline (mm2)                           1.669                1.087     7.763
======================================  ===================  ========  ===========================

The differences have these reasons.

- ``cordic_atan`` has two lanes, as planned, and takes 18,490 cells against
  12,000. Each lane is a pipeline of 17 stages on 34-bit x and y and an angle
  of up to 20 bits, and the pipelines hold 2,956 flops, 324 of them the
  channel tags that travel beside the stages.
- ``conj_product`` holds eight 14x14 multipliers (four a lane) with their
  sums, about 900 cells each against the 560 of the estimate.
- ``spatial_avg`` keeps two 32-bit sums a lane and takes 1,607 cells against
  900. ``fiber_input`` registers the whole 56-bit beat beside its pulse
  counters and takes 297 against 200.
- Synthesis runs at 6 ns rather than at the 8 ns clock, so that the layout
  keeps margin, and builds the adders of these units for that period. What
  this costs in size was not measured.
- ``gauge_delay``, ``phase_engine``, ``fiber_output``, ``ring_node`` and
  ``fiber_regs`` come out below their estimates. Their flops are as designed,
  and their selects and arithmetic take fewer gates than were allowed.
- A bank wrapper synthesized alone drives each of its 64 read-data ports
  through a pair of inverters and has tie cells of its own, 131 cells in all.
  In the whole partition the read data go straight to the engine's
  registers and one pair of tie cells serves every constant. The whole
  partition has 248 cells (0.7%) fewer than its units added up, with the
  same registers and a cell area that matches theirs to 1 um2. The whole top
  has 193 cells (4.0%) and 1,344 um2 (1.3%) more than its units, with the
  same registers and another mix of gates, and the cause was not traced
  further.
- The register keep of the synthesis script adds 957 cells (2.8%) and 110
  flops to the partition, as a run with registers left free shows. The keep
  is part of every synthesized figure.
- The units of the partition add up to 35,350 cells against the 26,700 of
  their estimates, and the 3,300 cells that the estimate of 30,000 keeps
  beside them do not cover the arctangent, the product and the averager.
  The partition has 17% more cells than estimated but only 2.3% more cell
  area (582,940 against 570,000 um2), because its average cell is 16.6 um2
  against the 19 um2 of the estimate.
- Every flop becomes a scan flop in layout, which adds 88,528 um2 (583,063
  to 671,591 um2 by LEF). The estimate did not count them. Synthesis reports
  the Liberty area of a cell, which is 123 um2 less over the partition than
  its LEF outline, because ``sg13g2_a22oi_1`` has 10.849 um2 in the Liberty
  and 10.886 um2 in the LEF.
- The partition outline is 671,591 / 0.63 + 600,410 = 1,666,427 um2,
  rounded to 88 rows and to the die's aspect (Fiber Partition Layout,
  section 2). The same rule gives the estimate's 1.5 mm2 from 570,000 um2
  without scan flops. Of the 0.169 mm2 between them, the scan flops take
  0.141 mm2 and the larger cell area 0.021 mm2, and rounding and the banks
  the rest.
- The top's own logic holds 1,419 flops, of which 464 are the raw-bus
  stations and 232 the sample registers, and the four reference subtractions
  take 3,332 of its 4,966 cells. The estimate of 16,000 cells leaves room
  that the RTL does not use.
- Layout adds 5,907 cells to a partition and 4,685 to the top. Nearly all
  are buffers and inverters of repair and the clock trees, repeaters of the
  buses that cross the die (in the top), and delay cells for hold. Tie cells
  are placed beside the pins that they hold, so there are many more of them
  than in synthesis. The block as placed, without filler and antenna cells,
  therefore has 173,687 cells against the 136,000 of the estimate, and
  376,107 with them.
- The die is 7.763 mm2 against 6.7 mm2. The four partitions take 0.675 mm2
  more than estimated. The estimate left 0.7 mm2 beside them, but three
  channels of 37.80 um and two margins of 22.68 um along the partition width
  take 0.796 mm2, and the columns of 90.24 and 105.12 um over the die height
  take 0.291 mm2. These follow from the 3.5:1 aspect, the channel limit and
  the columns (Top-Level Floorplan, section 2). With partitions of the
  estimated 1.5 mm2, the same rule gives a die of about 7.0 mm2.

No unit was laid out by itself, and no size was taken at another synthesis
period or for one lane.

10. Verification
================

The reference model (``model/``) computes the results of one fiber and of the
top bit for bit from the rules above, and schedules the banks of both slots
cycle by cycle. It writes the test cases that the testbench reads from
``tests/cases/``. The search of the write buffer covers valid gaps anywhere
and pulse starts 32 to 48 beats apart, odd and even, back to back and after
gaps, under every value of M and every change of M at a pulse start. Its
reachable states close within 86 cycles, so the bound holds for streams of
any length. It leaves out resets, ignored pulse starts, G and K, which do not
change the schedule, and one lane.

The self-checking testbench drives the top and compares every result beat of
every fiber with the model. Its workload run prints
``FIGURE fiber_channels_per_cycle X``, the lowest over the four fibers of the
result channels a cycle while channels stream at M = 1, which must reach 2.0.
