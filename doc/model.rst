.. ===========================================================================
.. model.rst -- reference model, buffer search and test cases
.. ===========================================================================

============================
Bixbyite-DAS Reference Model
============================

1. Design
=========

The reference model computes, bit for bit from the Bixbyite-DAS
Specification, the result beats of all four fibers and the data returned by
ring reads, for any stimulus given on the ``clk`` timeline. It advances one
``clk`` cycle (one stimulus line) at a time. The banks of each partition are
scheduled cycle by cycle with the write buffer, and the state words of pair 0
are kept in the home registers of the two slots. The content of every bank,
home register and write buffer is therefore known at every line, and a read
returns what the bank or home register holds at that cycle. The latency LAT
from a beat's last sample to its result at the east port is a parameter,
because the RTL fixes it.

The model is the Python package ``model/das_model``. It needs Python 3.11
and NumPy, and pytest for its tests. Its modules are listed below.

=============== ==============================================================
Module          Contents
=============== ==============================================================
cordic.py       arctangent, 34-bit x and y, 20-bit angle (section 3.4)
engine.py       state word, update and priming, bank map with pair 0 in the
                home registers, bank schedule of both slots with the write
                buffer
fiber.py        one partition: pulse rules, configuration at the pulse start,
                gauge delay, product, averager, priming mark, pairing
top.py          register ring, transfers to the core domain, core and ring
                resets, reference subtraction, stimulus line format
stimulus.py     fiber scenes and per-fiber line tracks for the case generator
=============== ==============================================================

The model flags three errors: a write buffer holding more than one entry, a
read of an unprimed channel while a write of the same channel is pending, and
a channel read into a result whose state was never primed since the last core
reset. After a core reset every bank word and home register is taken as
unknown.

2. Readings of the specification
================================

Where the specification leaves a choice, the model takes the reading in the
table below. The RTL and the testbench must take the same one.

=========================== ==================================================
Subject                     Reading
=========================== ==================================================
Mark                        Every channel that reaches the engine is
                            written, primed or updated, so channel c sets the
                            mark to the larger of the mark and c + 1.
Result rounding             y + 8 is formed one bit wider than y, so a filter
                            output just under +8 turns gives 32767.
Stale read at a new M       After M changes at a pulse start, a channel can be
                            read while its write from the previous pulse is
                            pending (M = 8 to M = 1 back to back, channel 7
                            read four cycles apart). The channel is primed, so
                            the data read is not used, and the writes of one
                            bank retire in order.
Transfer timing             A configuration reaches the core domain between
                            the earliest and latest line of section 4.2 and is
                            applied at the first accepted pulse start at or
                            after it. For the top node it is applied at the
                            first ``res_pulse`` beat leaving at or after it.
Fresh copy                  After a core reset it holds the ring registers as
                            they stand at the release, and is applied like any
                            transfer. A core reset released while the ring is
                            in reset gets no copy of its own. The core then
                            runs on the reset values, and the copy that the
                            ring sends after its release serves it.
Ring reset                  No transfer arrives before 10 lines after the
                            release, so a pulse start on the release line runs
                            under the old configuration.
=========================== ==================================================

3. Write buffer search
======================

3.1 Coverage
------------

``model/search_write_buffer.py`` explores every input pattern of one
partition's engine and follows both slots together through the bank schedule
of the model. In each cycle the input is a valid gap, a beat of the current
pulse, or an accepted pulse start with M of 1, 2, 4 or 8. Pulse starts come
32 to 48 beats apart, odd and even, back to back or after any gaps, and a
pulse's channels may end after any even count, which stands for every value of
PAIRS. A start with a new M applies a configuration, so its channels are
primed. A start with the same M is taken as unprimed, which is the stricter
case. The reads and writes of pair 0 go to the home registers and take no bank
cycle. Identical states are merged, and the search ends when no new state is
reached, so its result holds for patterns of any length.

Pulses from 32 to 48 beats give every position of the slowest read pattern
(M = 8 repeats its banks every 16 beats) at the end of a pulse, so a longer
pulse meets the next start in a state already found. The search also reports
whether a buffered write ever stays in the buffer for a second cycle. None
does, so a write lands within L + 1 cycles of its read, far less than the 32
cycles before a channel is read again at the same M.

The search leaves out core resets, which empty the engine, ignored pulse
starts, which do not change the schedule, and G and K, which do not affect
it. It does not follow a channel number through pulses longer than the
longest spacing searched. ``LANES = 1`` is not searched.

3.2 Results
-----------

The results at L = 5 are given below, each from
``python3 model/search_write_buffer.py`` with the options shown. The option
``--pair-zero-in-bank`` puts pair 0 back in banks 0 and 2, with no beat
cancelled, as a check that the search finds the fault that the home
registers remove. The times were taken on a shared machine.

=============================================== ========= ====== ===============================
Options                                         States    Time   Result
=============================================== ========= ====== ===============================
none (starts 32 to 48 beats apart)              43,277    1.6 s  closed after 86 cycles, largest
                                                                 occupancy 1, every buffered
                                                                 write retired in the next
                                                                 cycle, no stale read of an
                                                                 unprimed channel
``--longest 80``                                98,277    3.3 s  closed after 118 cycles, the
                                                                 same
``--longest 160``                               229,611   8.2 s  closed after 198 cycles, the
                                                                 same
``--pair-zero-in-bank``                         426,190   14 s   occupancy 9 after 298 cycles,
                                                                 one entry more every 33
                                                                 cycles, search cut at 8
``--pair-zero-in-bank --cap 20 --horizon 600``  1,634,191 59 s   occupancy 18 after 595 cycles,
                                                                 a stale read of an unprimed
                                                                 channel after 495 cycles
=============================================== ========= ====== ===============================

A buffer of one entry is therefore enough, as the specification sets it, and
the model flags a second entry as an error. The first buffered write comes
from a gap of three cycles at M = 1 (``S1 . _x3 .x2``). With pair 0 in a bank,
back-to-back pulses of 33 beats at M = 1 add one entry per pulse without end
(``(S1 .x32)x4 S1`` gives 4 entries), and a buffered write first stays a
second cycle after ``S1 .x28 _ .x4 S1``. At L = 3 (7,297 states) and L = 7
(231,449 states) the default search also closes with one entry and no
buffered write held for a second cycle.

4. Test cases
=============

4.1 Files
---------

The cases are written by ``model/generate_cases.py`` into ``tests/cases``,
one folder for each case. Stimulus line i is applied after rising edge i - 1
of ``clk`` and sampled at edge i. The files are listed below.

=============== ==============================================================
File            Contents
=============== ==============================================================
stimulus.hex    one line per cycle, 59 hex digits: bits 58N+57 to 58N hold
                {``smpN_valid``, ``smpN_pulse``, ``smpN_iq``}, bit 232 holds
                ``rst_n`` low, bit 233 ``ring_rst_n`` low
ring.txt        ``LINE HOP ADDRESS DATA KIND`` (LINE decimal, the rest hex,
                KIND ``w`` or ``r``, or ``f`` for a frame that is not of 3
                bytes, which the model takes and no case holds): the frame
                starts at the first
                ``ring_clk`` edge after line LINE, and for a read DATA is the
                byte expected in byte 2 at ``ring_out``
expect_fN.txt   ``PULSE PHASE LINE`` for each result beat of fiber N: PHASE
                after the reference subtraction, LINE the line that carried
                the last sample of the beat's later channel
case.txt        ``lines=``, ``measure=`` (1 for the run that prints the
                throughput figure) and ``about=``
=============== ==============================================================

A beat leaves at line LINE + LAT. A core reset asserted from line r keeps
only the beats with LINE + LAT at most r - 1.

4.2 Checks at generation
------------------------

The generator runs the model three times, with every transfer arriving as
early as the crossing allows, 200 lines and 400 lines after its event, and
writes a case only when all runs give the same beats and ring reads. The earliest
arrivals are 15 lines after a write, 10 lines after a ring reset and at once
after a core reset. It also refuses a case in which the model flags an error,
ring entries lie less than 60 lines apart, an accepted pulse start of an
affected fiber falls within 400 lines after a configuration write, a
``STATUS`` read lies within 100 lines of a change of ``SHORT_PULSE``, or a
ring entry lies near a reset. A write that must be dropped is placed at least
25 lines inside a ring reset.

4.3 Case list
-------------

The generator writes 18 folders, which hold 59,911 lines. Thirteen are the
cases of release 1.2: the twelve below, run by the testbench, and
``test_mode``, which its test-mode test replays. Five more run as extra
benches. At a latency of 34 cycles the thirteen keep the stimulus of release
1.2 byte for byte, and eight of them keep its expected results as well. In
``average``, ``back_to_back``, ``gaps``, ``ring_reset`` and ``spacing`` the
expected results differ from release 1.2, because every channel is written,
so the last beat of a pulse that the next start follows at once gives its
results, and a lone last channel at M = 2 keeps its update. No folder is
edited by hand.

The twelve cases hold 37,066 lines in all. Each fiber has its own data, with
phases that drift by up to a third of a turn per pulse, vibrate and wrap
through half a turn, and with fading, noise and occasional full-scale samples.

=============== ====== ========================================================
Case            Lines  Content
=============== ====== ========================================================
workload        3,750  M = 1, 1,024 pairs, pulses of 1,024 beats back to back
                       after a priming pulse, G of 1, 4, 9 and 32; every fiber
                       gives a beat on 2,048 consecutive lines
average         4,161  M = 2 with 1,001 channels (channel 1,000 alone), M = 4
                       and M = 8 with odd channel counts and partial windows,
                       changes of M, reference windows on three fibers, one
                       pulse per fiber with samples at the corners of the
                       range, so that sums at M = 8 reach 2^30
gauge           1,765  G = 32 and G = 1 back to back in both orders, G = 16 at
                       M = 8, GAUGE written as 0xFF and read back as 0x1F
gaps            3,199  random valid gaps at M = 1 and M = 2, starts after
                       gaps, flags on lines without valid
back_to_back    3,157  1,024 pairs, pulses of 625 and 33 beats back to back
                       and with one idle line, every beat kept, odd pulses
                       with a gap two beats before their end, the edge
                       products of section 4.4 on both lanes of every fiber
spacing         2,704  one pair with starts 2,048 samples apart, 1,023 pairs
                       in pulses of 1,024 beats and of 1,023 beats back to
                       back, every channel kept, one pair in pulses of 32 and
                       33 beats
short_pulse     1,640  starts 5, 20 and 31 beats into a pulse, starts counted
                       in beats across gaps, flags without valid,
                       ``SHORT_PULSE`` read as 1 and as 0 after a configuration
                       is applied, register map and writes that change nothing
priming         5,579  stale state in all 2,048 channels, a core reset of 48
                       lines with every fiber and two reference windows away
                       from their reset values, first pulse cut after 700
                       beats, then pulses of 1,024 and 720 beats; cut pulses
                       after a configuration change, pulses longer than the
                       pair count
reference       4,470  windows of 1, 4, 16 and 32 pairs, the pair 0x7F00 and
                       0x8100, results at and near both full-scale limits, a
                       start above 255, a window never completed, the
                       reference of every fiber switched off in mid-pulse
core_reset      2,093  core reset in mid-traffic with a transfer in flight,
                       starts on the first accepted line after it,
                       ``SHORT_PULSE`` cleared by the reset and set again
ring_reset      1,908  ring reset in mid-traffic, a start inside it and on the
                       release line, a dropped write, reset values read back
                       and applied at a later start
config_midpulse 2,640  writes in mid-pulse applied at the next accepted start,
                       the last of two values winning, an unchanged value still
                       priming, an ignored start after the transfer, M = 8 to
                       M = 1 back to back
=============== ====== ========================================================

A thirteenth case, ``test_mode`` (2,887 lines), is not run by itself: the
testbench's test-mode test replays it from the line it has reached (Bixbyite-DAS
Verification, section 5.2). It carries ``test_mode`` on bit 234 of its
lines. The generator puts every bank and both home registers back as they
stood when ``test_mode`` rose, lets the priming mark and ``SHORT_PULSE`` move
as in function mode, and leaves out the beats of pulses given in test mode.
It refuses the case if a sample lies within 64 lines before a change of
``test_mode``, if a core reset falls in test mode, or if a beat of function
mode would leave inside the test-mode window. Pulses of the case in test
mode write M = 2 and carry a second flag, so that the mark moves and
``SHORT_PULSE`` is set without a bank being written.

The five extra cases are listed below. ``gauge_sweep`` and ``window_start``
cover the delay line written in place and the clock gates (Bixbyite-DAS
Design Review, findings P3 to P5), ``core_alone`` covers the reset values of
the configuration in use, and ``odd_pulses`` and ``lone_channel`` cover the
home registers of pair 0. All five run as extra benches of both sign-off
configurations (Bixbyite-DAS Verification, section 4).

=============== ====== ========================================================
Case            Lines  Content
=============== ====== ========================================================
gauge_sweep     4,397  every G from 1 to 32, eight on each fiber, with a
                       priming pulse and a pulse of results at each G; the
                       second pulse carries the write of the next G and is
                       cut on the line after its transfer; valid gaps on
                       fibers 1 and 3, samples past the last channel on
                       fiber 0
window_start    3,073  configurations applied at pulse starts whose first beat
                       closes no window: ``FILTER`` written at M = 4 and then
                       written again unchanged, cut pulses that leave a
                       partial window, at M = 8 a start beat alone before a
                       valid gap, M = 1 to 4 and 4 to 8 with ``FILTER``, and at
                       M = 8 with four pairs starts 32 beats apart with
                       ``FILTER`` and then G changed
core_alone      4,156  core resets released while the ring stays in reset, just
                       after power-up and after every fiber was configured away
                       from the reset values, each followed by three or four
                       pulses on every fiber under G = 1, M = 1, 1,024 pairs
                       and K = 4; on fiber 0 pulses of 1,040 beats, the last
                       16 past the last channel
odd_pulses      5,834  M = 1 with 33 pairs on every fiber (``AVERAGE``,
                       ``PAIRS_LO`` and ``PAIRS_HI`` all written), G of 1, 6,
                       17 and 32, ``STATUS`` read with BUSY low, then a start
                       every 33 lines with valid on every line for ten
                       pulses, then pulses of 33 beats cut from 1,024 and 100
                       pairs on fibers 0 and 1, and 1,023 pairs in pulses of
                       1,023 beats back to back on fibers 2 and 3, every beat
                       kept
lone_channel    2,498  G = 1, M = 2, 40 pairs and K = 0, pulses of 80 and 65
                       beats back to back, in turn on fibers 0 to 2 and in an
                       uneven order with two 65-beat pulses in a row on fiber
                       3, channel 64 alone at the end of each 65-beat pulse
                       with no result there, and its phase change since that
                       pulse in the next 80-beat pulse
=============== ====== ========================================================

4.4 Stimulus aimed at faults
----------------------------

Some cases carry stimulus that no ordinary traffic gives, so that faults of
the design that would otherwise stay hidden change a result. They are listed
below.

=============== ==============================================================
Case            Stimulus and the fault it shows
=============== ==============================================================
priming         The core reset lasts 48 lines, longer than the 10 lines the
                ring side needs to start the fresh copy, so the holding
                register must keep its value for several ring cycles before
                the core takes it. Fiber 0 holds G = 32, 1,024 pairs and
                K = 7, fiber 3 G = 22, M = 4, 129 pairs and K = 9, and
                fibers 1 and 2 hold 128 and 66 pairs, so that every bit of
                GAUGE, AVERAGE, PAIRS and FILTER is 1 on one fiber and 0 on
                another. The pulses of fibers 1 to 3 outlast their pair
                count. Fibers 0 and 3 have reference windows at pairs 682
                and 85. No register is written after the reset, so a
                fresh copy that is lost or altered changes the results.
reference       Two pulses of 1,024 beats follow the window tests. In the
                first every window moves to pair 700, and in the second the
                reference of every fiber is switched off, each write 100 to
                280 lines after the pulse start and so after its first beat
                has left the top. The change must wait for the next pulse,
                so the second pulse still subtracts from pair 700 + 2^W on,
                which a top that applies the change at once would not do.
average         One pulse per fiber has samples at the corners of the range,
                turning by the same quarter turns every G samples, so that
                products keep one direction at full magnitude and sums reach
                2^30 at M = 8 (fibers 1 and 2).
back_to_back    Odd pulses of 45 and 47 beats on every fiber with a one-line
                gap two beats before their end, and pulses of 625 beats, each
                followed at once by the next. Due writes find their bank read
                in turn and each passes one cycle in the buffer, while the
                buffer retires into the other bank of the slot.
back_to_back    Five products at M = 1 and G = 1 (``EDGE_PRODUCTS``) whose
                phase turns on the low bits of x in the last CORDIC
                iterations, one pulse per fiber, on odd channels 11 to 19
                and even channels 22 to 30.
core_alone      The ring is held in reset while the core leaves reset and
                runs its pulses, so no configuration is applied and every
                pulse runs under the reset values of the core. A pulse
                length, a filter shift or a gauge that the core takes from
                anywhere but those reset values changes the results. The
                first pulses follow a core reset of six lines that starts
                four lines after the power-up reset ends, because a
                simulator that starts two-state sees no edge in the
                power-up reset and leaves the gated configuration
                registers at their starting values. The last core reset
                comes after a configuration of 64 pairs on fiber 0, K = 9
                on fiber 1, G = 5 on fiber 2 and M = 2 on fiber 3, which
                the reset must set aside.
odd_pulses      Pulses of 33 and 1,023 beats at M = 1, each followed at once
                by the next. An engine that keeps pair 0 in bank 0 reads that
                bank in the last beat of a pulse and again in the first beat
                of the next, and release 2.0 cancelled the last beat there,
                so its beats are missing.
lone_channel    At K = 0 a result is the phase change since the channel's
                last update, so channel 64 in each 80-beat pulse shows
                whether its update in the 65-beat pulse before was kept.
                Release 2.0 cancelled that update, because channel 0 of the
                next pulse reads the same bank in the following cycle.
=============== ==============================================================

5. Commands
===========

The commands below are run from the root of the repository. The design's
latency is 34 cycles, the latency at which the folders in ``tests/cases`` are
written.

============================================================== ===============================
Command                                                        Purpose
============================================================== ===============================
``python3 model/generate_cases.py --latency 34``               writes all 18 folders and the
                                                               list of ``tests/cases``, about
                                                               22 s
``python3 model/generate_cases.py --latency 34 --only NAME``   writes only the cases named
``python3 model/search_write_buffer.py``                       write buffer search, about 2 s
``python3 model/search_write_buffer.py --pair-zero-in-bank``   the search with pair 0 in a
                                                               bank, which fails, about 14 s
``python3 -m pytest model/tests -q``                           model tests, about 50 s
============================================================== ===============================
