.. ===========================================================================
.. verification.rst -- test plan of the Bixbyite-DAS testbench
.. ===========================================================================

=========================
Bixbyite-DAS Verification
=========================

1. Testbench
============

The testbench ``das_top_tb`` (``tb/das_top_tb.sv``) drives the top
``das_top``, which stands once as ``dut``, and checks everything it can see at
the ports against the cases of the reference model and the rules of the
Bixbyite-DAS Specification and Interface documents. It is written from those
documents alone and never looks inside the design. It builds with Verilator
(``--binary --timing``) and runs from the root of the repository, once for
each entry of ``bench.plusargs`` in ``design.json``.

The testbench and the 13 case folders of release 1.2 are locked. Release 2.0
changes only the power of the design, so it must pass them unchanged, and
the cases added for release 2.0 (section 4) come beside them. A change that
moves a port only in a cycle that the testbench does not judge is found by
the port trace against release 1.2 (section 10.2).

A run is chosen by one plusarg. ``+case=NAME`` replays the case in
``tests/cases/NAME/``, which the reference model writes (Bixbyite-DAS
Reference Model, for the format of its files). ``+test=LIST`` runs the
testbench's own tests, which need no case, one after the other in the order
given: ``ring`` for the register ring, ``test_mode`` for test mode and
``frame_error`` for the ``FRAME_ERROR`` flag (section 5). ``+period_ns``
sets the clk period (8 ns by default).

Every run ends with ``BENCH PASS``, or with ``BENCH FAIL:`` and the first
error as its last line. Each error is printed with its line, time, fiber or
ring frame, and the values expected and seen. After the first error the run
goes on for 100 clk cycles, or until 20 errors, and then stops. A watchdog
ends a case run that has no verdict after its lines plus 4,000 clk cycles,
and an own run after 400 us for the ring test and 200 us for each of the
test-mode and frame error tests.

2. Stimulus and timing
======================

2.1 Clocks and lines
--------------------

The clocks and the points at which the testbench drives and samples are
listed below.

==================== ======================================================================
Item                 Value
==================== ======================================================================
clk                  ``+period_ns`` (8 ns), first rising edge (edge 0) at half a period
ring_clk             40.2 ns (within 1% of 40 ns), first rising edge at 13.37 ns
Line i               applied a quarter clk period after edge i - 1, line 0 at time 0
Outputs on clk       sampled at the falling edge before edge i and credited to edge i
Ring inputs          driven a quarter ring period after a ring edge, taken at the next edge
``ring_out_*``       sampled at the ring falling edge and credited to the next ring edge
==================== ======================================================================

At 8 ns every clk event lies on a 200 ps grid, and every ring event is 20 ps or more
off it, so no ring edge coincides with a clk edge or a line change, and the
order of events within one time step never decides an outcome.

Because the outputs are sampled after a line's inputs are applied, a core
reset asserted for line r has already cleared the result registers when edge
r is sampled. This matches the rule of the case files that exactly the beats
with ``LINE + LAT <= r - 1`` survive such a reset. The model applies that rule
with the latency it is given when the cases are written, which must equal the
latency that the testbench prints for the design, or every run with a core
reset in mid-traffic fails.

2.2 Inputs
----------

In a case run every line of ``stimulus.hex`` sets the four sample ports,
``rst_n`` (bit 232) and ``ring_rst_n`` (bit 233). After the last line the
sample ports are idle and both resets are released. ``raw_in`` gets a new
pseudo-random 232-bit word on every line, derived from the line number alone.
``scan_en`` and ``scan_in`` are held at 0 in every run. ``test_mode`` is
held at 0 in every run except during the test-mode test, which drives it on
bit 234 of its lines. A line of a case run must have bits 235 and 234 at 0,
and a line of the case that the test-mode test replays must have bit 235 at 0.

Each command of ``ring.txt`` is sent as a 3-byte frame, with byte 0 driven
right after the first ring edge that follows the application of its line, and
one idle ring cycle after it. A read to a node (hop below 5) carries the
complement of the expected value in byte 2, so a target that does not replace
byte 2 cannot pass. Writes, and reads that no node takes, carry the value of
the file.

2.3 Run length
--------------

A case run applies its ``lines=`` lines and then idle lines until every
expected beat and every ring frame has come out, at most 3,000 more. It then
runs on until ``LAT + 32`` lines after the last stimulus line, so that a beat
that the design should not give has time to appear.

3. Checks
=========

The testbench makes the checks below in every run. Results are judged from
the first line with ``rst_n`` low, ring outputs from the first ring edge with
``ring_rst_n`` low, and ``raw_out`` from edge 2, so that nothing is read
before a reset has acted, as in a netlist started from a random state.

====================== ============================================================== ====================
Check                  Rule                                                           Source
====================== ============================================================== ====================
Result beats           every beat of fiber N equals the next line of                  Specification 3.6,
                       ``expect_fN.txt`` in ``resN_pulse`` and ``resN_phase``, and    5.3, 8
                       comes at edge ``LINE + LAT``
Latency                LAT is taken from the first beat of the run, must be positive, Specification 8
                       and holds for every beat of every fiber
No extra beat          a valid beat before the next expected beat is due, or after    Specification 5.3
                       the last one, is an error
No missing beat        an expected beat that has not come by its edge is an error,    Specification 5.3
                       and so is any beat left when the run ends
Test mode              a beat at an edge whose line has ``test_mode`` high, or within Specification 7.3
                       64 lines after the last such line, is counted and not judged;
                       every other edge is judged as above
Core reset             ``resN_valid`` is 0 at every edge of a line with ``rst_n`` low Specification 7.2
Raw bus                ``raw_out`` at edge i equals ``raw_in`` of line i - 2, at      Specification 5.2
                       every edge from edge 2 and through every reset
Ring frames            every frame leaves ``ring_out`` in order and with its length,  Specification 6.1,
                       byte 0 reduced by 5, byte 2 of a read that a node takes        6.2
                       replaced, every other byte as sent
Ring delay             the first byte of a frame leaves exactly 10 ring cycles after  Specification 6.1
                       it entered
Ring idle              ``ring_out_data`` is 0x00 while ``ring_out_frame`` is low      Specification 6.1
Ring reset             ``ring_out_frame`` is low while ``ring_rst_n`` is low, and a   Specification 7.2,
                       frame sent during a ring reset never leaves                    Interface 4
End of run             every expected beat and ring frame has come, and both resets
                       were applied at least once
====================== ============================================================== ====================

The testbench also refuses a case that it cannot replay: a missing or
unreadable file, a stimulus line that is not 59 hex digits, a ring command
sent before the first ring reset or before edge k + 2 after one
(Specification, section 7.2), and a command whose frame straddles the start
or the end of a ring reset.

4. Runs
=======

Sign-off takes at most twelve runs of the bench, so the ring and test-mode
tests share the twelfth run, and the frame error test runs outside the
twelve (section 5.3). The runs are listed below with what each drives, what
it checks in particular and what it covers. Every case run also makes the
checks of section 3. The cases are described in the Bixbyite-DAS Reference
Model document. The last column gives the findings of the Bixbyite-DAS
Design Review that each run answers.

========================== ========================================== ======================================== ============== ======
Plusargs                   Drives                                     Checks in particular                     Specification  Review
========================== ========================================== ======================================== ============== ======
``+case=workload``         M = 1, 1,024 pairs, a priming pulse, then  two channels a cycle on every fiber, the 2.4, 3, 4.2, 8
                           back-to-back pulses of 1,024 beats         figure
``+case=average``          M = 2, 4 and 8 with odd channel counts,    lone last channels give no beat,         2.4, 3.3, 3.6, 2, P3
                           changes of M, reference windows, one       ``res_pulse`` and window alignment,      5.3
                           pulse per fiber at full scale              sums of 2^30 at M = 8
``+case=gauge``            G = 1 and G = 32 back to back              zero copies for the first G samples of   3.1, 3.2       10
                                                                      each pulse
``+case=gaps``             random valid gaps at M = 1 and 2, pulse    gaps never reorder or change results     2.1, 4.3       1
                           starts after gaps, flags while not valid
``+case=back_to_back``     pulses of 625 and 33 beats back to back    every beat of odd pulses kept, buffer    3.4, 4.3, 4.4  1
                           and with one idle line, odd pulses with a  bound, last CORDIC steps
                           gap two beats before their end, products
                           at the CORDIC's rounding edge
``+case=short_pulse``      pulse starts under 64 samples apart        ignored starts, ``SHORT_PULSE`` set and  2.2, 2.3, 6.3
                                                                      cleared (read over the ring)
``+case=priming``          a cut first pulse after a core reset of    no result from an unprimed channel, the  4.5, 7.2       4
                           48 lines and after a configuration         fresh copy applied after the reset
                           change, then long pulses, every fiber
                           configured before the reset
``+case=reference``        reference windows of several sizes,        mean across half a turn, saturation,     5.3, 6.3       3
                           results near and at full scale, a window   pairs passed unchanged, a change applied
                           never completed, the reference switched    at the next pulse only
                           off in mid-pulse
``+case=core_reset``       a core reset alone in mid-traffic, a pulse beats cut at ``LINE + LAT <= r - 1``,    7.2
                           start on the first accepted line after it  valid low, ring unaffected
``+case=ring_reset``       a ring reset alone in mid-traffic, a write registers back to reset values, the core 6.3, 7.2
                           during the reset                           keeps its configuration, the write
                                                                      dropped
``+case=config_midpulse``  configuration written in mid-pulse         applied at the next accepted start,      2.3, 6.3       P3
                                                                      which primes again
``+test=ring,test_mode``   the register ring alone (section 5.1),     registers, frames and resets of the      3.5, 4.5, 6,
                           then test mode on every fiber (section     ring; banks parked, the mark moved and   7.2, 7.3
                           5.2)                                       resets bypassed in test mode
========================== ========================================== ======================================== ============== ======

Six more cases and one test of the bench run as extra benches of both
sign-off configurations,
since the bench may have no more than twelve runs. The sign-off command runs
them on the RTL in its coverage and mutant checks, where a failing run fails
the check. It runs them neither in its bench and gate-level checks nor at a
release run. ``make cases-flat`` runs every one of them but ``spacing`` on
the flat final netlists of both levels, and fails on a partition with the
G = 27 offset error planted (``make cases-flat-fails``). The port trace
(section 10.2) also runs all six on the RTL. The bench's own
``frame_error`` test (section 5), which the twelve runs leave out, is the
fifth extra bench, so that the draws reach the ``FRAME_ERROR`` flag of
every node; ``make bench-flat`` runs it on the flat final netlists. They
are listed below.

========================== ========================================== ======================================== ============== ======
Plusargs                   Drives                                     Checks in particular                     Specification  Review
========================== ========================================== ======================================== ============== ======
``+case=spacing``          one pair with starts 2,048 samples apart,  no channel lost, spaced or back to back   4.3, 4.4       11
                           odd pulses spaced and back to back
``+case=gauge_sweep``      every G from 1 to 32, eight on each        the delayed copy at every offset of the  3.1            P4, P5
                           fiber, a priming pulse and a pulse of      delay line, zero copies at each G
                           results at each, valid gaps
``+case=window_start``     configurations applied at pulse starts     start and configuration bits kept under  2.3, 3.3, 4.5  P3
                           whose first beat closes no window, at      the clock gates, priming after a
                           M = 4 and M = 8, gaps after the start      ``FILTER`` write at such a start
``+case=core_alone``       core resets released while the ring stays  pulses under the reset values (G = 1,    2.3, 7.2
                           in reset, at power-up and after a          M = 1, 1,024 pairs, K = 4), nothing
                           configuration, three pulses or more on     applied before the ring leaves reset
                           every fiber
``+case=odd_pulses``       33-beat pulses back to back at M = 1, cut  33 beats from every pulse after the      3.6, 4.3, 4.4  F1
                           pulses of 33 beats under 100 and 1,024     first, pair 32 and channels 64 and 65
                           pairs, 1,023-pair pulses of 2,046 samples  updated every pulse
``+case=lone_channel``     pulses of 80 and 65 beats in turn at       channel 64's result is its change since  3.6, 4.4       F2
                           M = 2, 40 pairs, G = 1, K = 0              the 65-beat pulse, whose lone channel
                                                                      64 gives no result but is updated
``+test=frame_error``      frames of the wrong length to each node,   ``FRAME_ERROR`` set at each node, held,  6.4
                           clears by a write of bit 2 of ``STATUS``   cleared only by its own node's write
========================== ========================================== ======================================== ============== ======

The review also asks for assertions on the write buffer and on a read that
meets its own channel's pending write. They stand in the RTL (section 6) and
are evaluated in every run, the back-to-back run with its pulses of 625 and 33
beats among them.

5. Own tests
============

5.1 Ring test
-------------

The ring test holds the sample ports idle except in step 3, and compares every
returned frame with a model of the registers of Interface, section 3, kept in
the testbench. Frames follow each other with one idle ring cycle between
them. The steps are given below in order.

=== ============================================================ ============================================
#   Step                                                         Expected
=== ============================================================ ============================================
1   both resets for 12 lines, then 60 ring cycles                nothing
2   read ID and STATUS of nodes 0 to 4, then every register of   0xD1 and 0xD0, STATUS 0, reset values, 0x00
    every node, and address 0x7F                                 at unmapped addresses
3   on fibers 1 and 3, a pulse of 40 beats with a second pulse   STATUS 0x01 at nodes 1 and 3 and 0x00
    flag 10 beats after the first, then read STATUS of every     elsewhere, no result beat
    node
4   core reset held, write GAUGE of node 1 and ``REF_CTRL`` of   STATUS 0x02 at nodes 1 and 4 (BUSY),
    fiber 2, read STATUS of every node                           ``SHORT_PULSE`` cleared everywhere
5   core reset released, 60 ring cycles, read STATUS of every    0x00 (BUSY cleared)
    node
6   write every writable register of every node with 0xFF, 0x00  the value masked to the register's bits
    and a pattern, reading all registers after each round
7   frames of 1, 2, 4, 5, 6 and 16 bytes, and pairs of frames    hop reduced by 5, byte 2 of a read still
    with no idle cycle between them                              replaced, no register changed
8   hop counts of 5, 0x08, 0x0C, 0x80, 0x85 and 0xFF             the count reduced by 5, no node acts
9   writes to STATUS, ID, 0x06 and 0x7F of every node, to 0x00,  ignored, every register read back unchanged
    0x13 and 0x20 of the top node and to 0x10 of node 0
10  a write to the top node in flight when a ring reset is       the frame never leaves, every register at
    asserted                                                     its reset value
11  a write to node 0 whose first byte arrives at ring edge k +  taken, returned and read back
    2, the first edge that accepts a byte after the reset
12  a 24-byte write frame through a ring reset that ends in      nothing of the cut frame leaves, the next
    mid-frame, then a write to node 2                            frame is taken
=== ============================================================ ============================================

5.2 Test-mode test
------------------

The test-mode test checks the effects of ``test_mode`` in Specification,
section 7.3, on all four fibers at once, so that the partition's own sign-off
sees them in ``u_fiber0``. ``test_mode`` changes at least 64 lines after the
last sample and is then held for 64 lines before anything else happens, so
the datapath has drained on both sides.

The test begins with the case ``test_mode`` of the reference model, replayed
from the line the testbench has reached, with its own resets, ring commands
and ``test_mode`` on bit 234. Every beat outside the test-mode window is
judged against the case's expect files, as in a case run, and the case's
writes are carried into the register model of section 5.1. The model has no
test mode of its own. Its generator puts every bank back as it stood when
``test_mode`` rose, lets the mark and ``SHORT_PULSE`` move as usual, and
leaves out the beats of pulses given in test mode. It refuses the case if a
sample lies within 64 lines before a change of ``test_mode``, if a core reset
falls in test mode, or if a beat of function mode would leave inside the
window that the testbench does not judge. The model's tests show the banks
kept through test mode and both refusals. The case has the settings below on
every fiber, 32 pairs, and pulses of 32 beats at M = 1 with 4 idle lines
after each.

======= ==== ==== ==================================================
Fiber   G    K    Channels at a fixed phase at M = 1 (no copy)
======= ==== ==== ==================================================
0       1    4    0
1       4    2    0 to 3
2       7    7    0 to 6
3       10   11   0 to 9
======= ==== ==== ==================================================

After the case the test drives its own lines. A pulse at rest repeats the
samples of the pulse that primed it, so every later pulse at rest gives 0
(Specification, section 3.5), and the testbench expects a beat of phase 0 on
lines ``S`` to ``S + 31`` of a pulse that starts on line S, with
``res_pulse`` on the first. The steps are given below in order.

=== ============================================================ ============================================
#   Step                                                         Expected
=== ============================================================ ============================================
1   case: both resets, G, K and 32 pairs written, three pulses   no beat from the first, 32 beats from each
                                                                 of the others as the model gives
2   case: ``test_mode`` high, three pulses with the samples of   beats not judged
    another scene, ``test_mode`` low
3   case: three pulses                                           32 beats each as the model gives, which
                                                                 needs the phase, offset and filter state
                                                                 that step 1 left in every channel
4   case: M = 2 written, ``test_mode`` high, one pulse with a    beats not judged
    second flag 10 beats after the first, ``test_mode`` low.
    The pulse applies M = 2, so the mark starts at 0 and moves
    to 32 without a bank being written, and it sets
    ``SHORT_PULSE``
5   case: STATUS of nodes 0 to 3, three pulses of 64 beats       STATUS 0x01; 16 beats from the first pulse,
                                                                 pairs 0 to 15 updated from the words that
                                                                 step 3 left, and 32 from each of the others
6   G of 1, 11, 21 and 31, M = 1 and 32 pairs written,           STATUS 0x00 at every node
    ``test_mode`` high, a core reset of 12 lines, 60 ring
    cycles, STATUS of every node
7   ``test_mode`` low, two pulses at rest                        no beat from the first, which primes again
                                                                 under the fresh copy, 32 beats of 0 from
                                                                 the second
8   ``test_mode`` high, a core reset of 12 lines released with a STATUS 0x01 at nodes 0 to 3
    pulse of 44 beats whose first beat is on the release line
    and whose second flag comes 10 beats later, 60 ring cycles,
    STATUS of every node
9   ``test_mode`` low, step 8 again                              no beat, STATUS 0x00 at every node
10  step 6's registers written again, two pulses at rest         no beat from the first, 32 beats of 0 from
                                                                 the second
11  ``test_mode`` high, every writable register of every node    the pattern read back, then every register
    written with a pattern and read, a ring reset of 20 lines,   at its reset value
    60 ring cycles, every register read
12  ``test_mode`` low, step 6's registers written again, two     no beat from the first, 32 beats of 0 from
    pulses at rest                                               the second
=== ============================================================ ============================================

Step 3 shows that the banks are parked. A bank written in step 2 changes the
state of its channels, and the results of step 3 then differ from the model's.
Step 5 shows that the mark moves in test mode. Without it the first pulse of
step 5 primes every channel and gives no beat. A bank written in step 4 holds
a primed word, and the 16 beats differ from the model's.

Steps 8 and 9 show the bypass of the core reset synchronizers at the sample
path, the top's west registers and the partition's input register together.
In test mode the sample on the release line is taken, so the start there is
accepted and the flag 10 beats later is short (reading 8 of section 8). In
function mode the first sample taken is the one two lines after the release
(Specification, section 7.2), so the second flag starts the pulse and nothing
is short. The pulse runs 34 beats past the second flag, so that the start of
the next pulse is never short. The configuration is written again in step 10
because the fresh copy may be applied on either flag of steps 8 and 9, and
the pulses at rest must not depend on which.

The bypass at the top's result path has no outcome at the ports. While the
top's core logic leaves reset, no partition can give a beat, because the
partitions are reset by the same pin and a beat leaves LAT cycles after its
sample. The testbench therefore judges the result path in test mode only
through ``resN_valid``, which is low at every edge of a line with ``rst_n``
low (section 3).

No frame is sent during a reset or within 60 ring cycles after it, so the
outcome of the ring steps does not depend on the two edges that the bypass
saves at the release.

The test takes 122 us of simulated time alone (``+test=test_mode``), and the
twelfth run with both own tests 243 us. In the sign-off bench check
(``signoff run signoff/das_top.toml --only bench``) Verilator runs the twelfth
run in 0.7 s, and all twelve runs in 2.6 s.

5.3 Frame error test
--------------------

``+test=frame_error`` checks the ``FRAME_ERROR`` flag of Specification,
section 6.4. Its register model holds the flag per node, and every read of
``STATUS`` is judged with bit 2. At every node, partitions and top node
alike, it sends frames of 1, 2, 4, 5 and 16 bytes and three pairs of frames
without a gap, each followed by a read of ``STATUS``, a clear (0x04 to
``STATUS``) and a read. Frames of the wrong length with hop counts 5, 9 and
0xFF must set the flag everywhere, and three-byte frames with hop count 5
must not. A write of ``STATUS`` with bit 2 low, a clear to an unmapped
address, to ``ID`` or to 0x45, a clear with hop count 5 or more, and a
clear to each other node in turn must leave the flag set. Ring resets cut a
frame in progress, and the first frame after each reset reaches a node on
the first edge that takes bytes. A core reset, with reads of ``STATUS``
running back to back across its release, must leave the flag set.
``BUSY`` is not judged in the reads just after a reset, and is judged again
60 ring cycles later. Scan shift is not exercised, so the flag's undefined
state after shift is not tested.

The test was written for release 1.2 and is part of the locked testbench.
The bench may have only twelve runs, so the test runs in the checks below
and, from release 2.0, as an extra bench of both sign-off configurations
(section 4), where the coverage and mutant checks run it. The sign-off
command's bench and gate-level checks do not run an extra bench.

=============================== =============================================================
Check                           Run of the frame error test
=============================== =============================================================
``make bench-flat``             after the ring and test-mode tests, on the flat final
                                netlists of both levels
``make port-trace``             on the RTL beside release 1.2's, every port compared
``make own-mutants``            on the RTL unchanged and with each of the 8 mutants of
                                ``ring_node`` (section 9.4)
=============================== =============================================================

In release 1.2 the test failed on release 1.1's RTL at its first read of a
flag, and it caught nine hand mutants of the new logic, among them a clear
that ignores data bit 2, a core reset that clears the flag and a set at the
target node alone.

5.4 One-lane testbench
----------------------

The locked testbench drives two lanes only, so ``das_top`` at LANES = 1 has
a testbench of its own, ``tests/one_lane/one_lane_tb.sv``, written from the
specification. It sets G = 1, M = 1, two pairs and K = 0 at every partition
node over the ring, waits for ``BUSY`` to read 0 at all five nodes, and
drives fourteen pulses of 64 beats on every fiber. Sample 0 is (8,000, 0),
sample 1 is 8,000 turned by k quarter turns in pulse k, and the rest are
(100, 0). Its expected results come from the arithmetic of Specification,
sections 3.4 and 3.5, computed in the testbench: from the second pulse on,
lane 1 of pair 0 gives +16,384 and lane 0 gives 0. Every beat of every
fiber is judged, with its pair, ``res_pulse`` and a fixed latency from its
pulse start. In pulse 10 a second pulse flag comes 33 beats after the start
on fibers 1 and 3, which must be ignored (fewer than 64 samples) and set
``SHORT_PULSE`` at nodes 1 and 3 alone.

``make one-lane`` runs it on ``rtl/`` and ``make one-lane-fails`` on release
2.0's RTL, whose partitions ran at two lanes under a one-lane top. Release
2.0 failed on every beat (110 errors, the first on pair 0 of the second
pulse, 0 where +16,384 is expected), and took the early flag as a start.
The model does not cover one lane, so no model case runs at LANES = 1.

6. Assertions in the RTL
========================

Two rules of the phase engine cannot be seen at the ports. They are
concurrent assertions in ``phase_engine`` itself, one pair for each slot,
listed below. They are evaluated in every run of the testbench, and a
failing one prints ``$error`` and stops the run, which then fails.

============================== ==========================================================================
Assertion                      Rule
============================== ==========================================================================
Write buffer overflow          no write that finds its bank busy meets a full write buffer
                               (Specification, section 4.3)
Read meets own pending write   no read of a channel that is not being primed finds a write of its own
                               channel in the buffer or still in the update stages (Specification,
                               section 4.6)
============================== ==========================================================================

7. Throughput figure
====================

A run whose ``case.txt`` says ``measure=1`` prints
``FIGURE fiber_channels_per_cycle X`` ahead of its verdict, and only when it
passes. The workload run is that run. It streams M = 1 with back-to-back
pulses of exactly 1,024 beats, so after the priming pulse every cycle should
carry a beat of two channels on every fiber.

The measured window of fiber N is made of its result bursts. A burst runs from
a beat with ``resN_pulse`` to the last beat before the next such beat, a core
reset or the end of the run. The channels are twice the beats of the bursts,
and the cycles are the sum of their spans, each from the edge of its first
beat to the edge of its last beat inclusive. X is the lowest ratio of
channels to cycles among the four fibers. A design that leaves a cycle
without a beat inside a pulse falls below 2.0. The goal of 2.0 is judged by
sign-off, not by the testbench.

8. Readings of the documents
============================

The testbench needs some rules that the documents leave open. It takes the
smallest reading of each, as follows.

1. A ring command of ``ring.txt`` at line L is driven right after the first
   ring edge that follows the application of line L, and taken at the edge
   after that.
2. A frame sent entirely while ``ring_rst_n`` is low is dropped and never
   leaves ``ring_out``. A frame that starts or ends across a change of
   ``ring_rst_n`` has no defined outcome and is refused as a case error.
3. The rest of a frame that is cut by a ring reset is ignored by every node,
   and none of its bytes leaves ``ring_out``.
4. A frame whose first byte is present at edge k + 2 after a ring reset, with
   the frame bit low before it, is taken like any other frame.
5. ``STATUS.BUSY`` stays 1 while the core domain is in reset, because the core
   cannot hold a new configuration then. The time that BUSY takes to clear in
   normal operation is not given, so BUSY is read only during a core reset and
   60 ring cycles or more after the last write to its node.
6. Comment lines starting with ``#`` or ``//`` and blank lines in a case file
   carry no data and do not count as lines.
7. LAT must be positive. No bound is placed on it beyond the 3,000 idle lines
   of a case.
8. In test mode the first sample taken after a core reset is the one present
   at edge k, the first edge that samples ``rst_n`` high, since the domain
   leaves reset at the release of the pin without the two edges of section
   7.2 of the specification.

9. Mutants and coverage
=======================

9.1 Mutants
-----------

Sign-off runs the twelve runs against mutants drawn from the RTL, at two
levels. The top's draw (``signoff run signoff/das_top.toml --only mutants``)
is taken over every module of the top and all four partitions. The
partition's draw (``signoff/das_fiber.toml``) is taken over ``das_fiber``
alone and runs the same bench, with each mutant placed in ``dut.u_fiber0``.
The results of the default draws are given below, from runs of sign-off 1.6d
on the RTL of release 1.0 with the one-entry write buffer, before and after
the test-mode test was added to the twelfth run. The whole runs of release
1.2 gave the counts of the column "after" again. Release 2.0's draws, with
the extra benches of section 4, are given in the Run Record Release 2.0,
section 6. In the
partition's draw over all modules, two mutants were set aside by sign-off's
rule for a RAM's idle pins and drawn again in both runs.

=========== ======== ============ ============ =========== =========== ======
Level       Draw     Caught       Caught       Proved      Survivors   Bar
                     before       after        equivalent  after
=========== ======== ============ ============ =========== =========== ======
das_top     all      28 of 30     28 of 30     1           2           26
das_top     control  20 of 20     20 of 20     2           0           14
das_fiber   all      29 of 30     30 of 30     1           0           26
das_fiber   control  16 of 20     17 of 20     0           3           14
=========== ======== ============ ============ =========== =========== ======

The runs took 234 s before and 331 s after at the partition, and 519 s and
584 s at the top, on three cores.

The whole runs of release 1.0 (run record ``release_1_0``), whose test-mode
test replays the model's case ``test_mode`` (section 5.2), gave the counts
of the column "after" at both levels, with the same survivors, and the
coverage of section 9.3.

Before the cases were extended, the top's draw caught 24 of 30 and 18 of
20. The cases changed as follows, and the table gives the earlier survivors
that each change answers (Bixbyite-DAS Reference Model, section 4.4).

=============== ============================================ =================================================
Case            Change                                       Mutants now caught
=============== ============================================ =================================================
priming         core reset of 48 lines, every fiber and two  ``hold`` of ``fiber_regs`` losing a bit after its
                reference windows configured before it, no   load (fiber 1, PAIRS bit 1), ``want`` not passed
                write after it                               to the ring side (fiber 0)
reference       reference switched off in mid-pulse on every window registers of ``ref_subtract`` loaded
                fiber                                        outside ``res_pulse`` (fiber 2)
back_to_back    odd pulses with a gap two beats before their write buffer compare and retire conditions of
                end, products at the CORDIC's rounding edge  the one-entry buffer, stage 14 of the CORDIC
average         samples at full scale, sums of 2^30 at M = 8 no earlier survivor, added for the range of sums
=============== ============================================ =================================================

9.2 Survivors
-------------

Every survivor of the default draws of release 1.0 is listed below with the
reason that no run catches it, at the lines of that release's RTL. The first
three change no output for any input. The last two change only the cycle in
which a configuration reaches the core domain, which the specification does
not fix. The proof of sign-off leaves all of them undecided. It cuts
instances such as the reset synchronizer out of the design, and it does not
bound x through the CORDIC stages within its time.

================================================ ==========================================================
Mutant                                           Reason
================================================ ==========================================================
``cordic_atan.sv:173``, the sign of x as read by After the pre-rotation x is never negative, and every step
stage 10 (``x_at[9][33]``) stuck at 0. Top, all, adds the magnitude of ``y >>> i`` to it. Each part of an
fiber 2, lane 0.                                 averaged sum lies within 2^30 (8 products of at most
                                                 2^27), so x stays below 1.65 x sqrt(2) x 2^30, under 2^32,
                                                 and bit 33 is 0 for every input. The model test
                                                 ``test_x_stays_positive_below_2_32`` checks the bound.
``phase_engine.sv:84``, ``issue_start`` without  The flop loads ``chan_start`` at every edge of clk, and
its reset. Top, all, fiber 2.                    ``chan_start`` is a register of ``cordic_atan`` that the
                                                 same reset clears. The reset synchronizer holds the core
                                                 domain in reset over at least two rising edges of clk
                                                 (Specification, section 7.2), so ``issue_start`` loads 0
                                                 in every reset and leaves it with its reset value.
``spatial_avg.sv:84``, the slot compare of lane  Lane 0 then also loads in the windows of slot 1. Every
0 stuck true. Partition, control.                window restarts its sum on its first beat, and the CORDIC
                                                 takes lane 0's sum at the edge after the window's last
                                                 beat, the edge at which the first extra load could change
                                                 it, so the sum it takes is unchanged.
``sync_2ff.sv:18``, the first stage of           After a core reset during which a transfer is pending, the
``u_request_sync`` without its reset. Partition, core takes the fresh copy one clk cycle earlier. Only the
control.                                         cycle in which a configuration arrives changes, which the
                                                 clock crossing leaves open, and the cases are built so
                                                 that no result depends on it (Bixbyite-DAS Reference
                                                 Model, section 4.2).
``fiber_regs.sv:115``, the load condition of     The holding register then follows the registers at every
``hold`` stuck at 1. Partition, control.         ring edge. The core takes it within three clk cycles of
                                                 the request, before the next ring edge, so it sees a
                                                 different value only when it is held in reset while a
                                                 register is written. It then gets the new value one
                                                 transfer earlier, which again changes only when a
                                                 configuration arrives. The one other case, a ring reset
                                                 and a core reset that overlap a transfer, has no outcome
                                                 in the specification.
================================================ ==========================================================

Two more survivors of earlier draws are of the same kind, although the
present draws do not hold them. Release 1.2's delay line in ``gauge_delay``
without its reset changes nothing. The line shifts only on valid beats, and
the copy of a sample less than G samples into its pulse is replaced by zero
(Specification, section 3.1), so no value from before a reset or from an
earlier pulse is ever selected. ``stage_config`` of ``cordic_atan`` without
its reset changes nothing either. A stale configuration flag left in the
pipeline by a short core reset reaches the engine only in rows whose start
flag was reset, and the engine reads the flag only together with the start
flag (the mark at a pulse start and the priming row), so it is never used.

Two survivors of the partition's draw were answered by the test-mode test
(section 5.2), because every other run holds ``test_mode`` low. They are
listed below with the step that catches each.

================================================ ==========================================================
Mutant                                           Caught by
================================================ ==========================================================
``reset_sync.sv:27``, the pin reset of the ring  Step 11. The ring reset in test mode never reaches the
synchronizer in its ``test_mode`` arm stuck at   registers of node 0, which read back with the pattern.
1. Partition, all.
``sram_512x64.sv:20``, ``test_mode`` stuck at 0  Step 3. The pulses of step 2 are written into the banks,
at the bank enable. Partition, control.          so the results differ from the model's.
================================================ ==========================================================

Each change below was made by hand in a scratch copy of the repository under
``build/`` (never in ``rtl/``), with the present testbench and cases, and
``+test=ring,test_mode`` was run from that copy in the simulator. Every copy
failed the run with the first error given. The first three changes are the
faults that the checks of steps 3, 5 and 8 are written for. The other runs of
the bench were not repeated on the copies.

.. code-block:: text

   git archive HEAD | tar -x -C build/tb_helper/bad_bank
   sed -i 's/\.A_MEN       (enable & ~test_mode),/.A_MEN       (enable),/' build/tb_helper/bad_bank/rtl/sram_512x64.sv

============================== ========================================== ==========================================
Change in the scratch copy     Edit                                       First error of ``test=ring,test_mode``
============================== ========================================== ==========================================
Bank enable without test mode  ``.A_MEN (enable)`` in ``sram_512x64``     fiber 0 beat 64 (line 16836) at edge
(step 3)                                                                  16870: expected pulse 1 phase 220c0000,
                                                                          got pulse 1 phase 150c0000
Engine idle in test mode, so   ``chan_valid & {2{~test_mode}}`` into      fiber 0 beat 160 (line 17830, pulse 1
the mark does not move (step   ``u_engine`` of ``das_fiber``              phase e7a3e153) did not come by edge
5)                                                                        17865
Top core synchronizer not      ``.test_mode (1'b0)`` at                   ring frame 700 (read node 0 address 05):
bypassed (step 8)              ``u_core_reset_sync`` of ``das_top``       expected fb 05 01, got fb 05 00
Partition core synchronizer    ``.test_mode (1'b0)`` at                   ring frame 700 (read node 0 address 05):
not bypassed (step 8)          ``u_core_reset_sync`` of ``das_fiber``     expected fb 05 01, got fb 05 00
Core reset held off in test    ``.rst_n (rst_n | test_mode)`` at          ring frame 695 (read node 0 address 05):
mode (step 6)                  ``u_core_reset_sync`` of ``das_fiber``     expected fb 05 00, got fb 05 01
Ring reset held off in test    ``.rst_n (ring_rst_n | test_mode)``        ring frame 880 (read node 0 address 00):
mode (step 11)                 at ``u_ring_reset_sync`` of ``das_fiber``   expected fb 00 00, got fb 00 15
============================== ========================================== ==========================================

9.3 Coverage
------------

Line and branch coverage of all twelve runs on the RTL of release 1.0 is
given below (``signoff run CONFIG --only coverage``), and the whole runs of
release 1.2 gave the same percentages. No exclusion is used at either
level. Release 2.0's coverage, with the extra benches, is given in the Run
Record Release 2.0, section Verification.

=========== ================ ================ ==========================================
Level       Lines            Branches         Not reached
=========== ================ ================ ==========================================
das_top     565 of 566,      211 of 212,      ``top_regs.sv:66`` (``default`` arm)
            99.8%            99.5%
das_fiber   458 of 458,      164 of 164,      nothing
            100%             100%
=========== ================ ================ ==========================================

The ``default`` arm of the register write in ``top_regs`` can never be
taken, because a write to field 3 of a reference page is not a reference
write and never reaches the ``case``. Before the test-mode test the
``test_mode`` arm of ``reset_sync.sv:27`` was not reached at either level
(210 of 212 and 163 of 164 branches).

9.4 Own mutants
---------------

The draws of sign-off are taken over the whole design and can miss the lines
that a release changes. ``make own-mutants`` therefore runs the testbench on
one-line mutants of every unit that release 2.0 changed, and of the
``FRAME_ERROR`` logic of the ring node. Each mutant is a ``sed`` script that
changes one line in a copy of ``rtl/UNIT.sv``, and it runs with the
plusargs of its unit, or with its own where only another case catches it.
The unchanged RTL must pass with each of these plusargs, and every mutant
must fail. Only the testbench's verdict counts, because the phase engine's
assertions fire under some mutants before the verdict is printed. The units
are listed below.

============== ======= ================================ ==================================================
Unit           Mutants Run                              Lines mutated
============== ======= ================================ ==================================================
ring_node      8       ``+test=frame_error``            set on frames of the wrong length, clear by node,
                                                        address and data bit, read in bit 2, ring reset
gauge_delay    8       ``+case=short_pulse``            write pointer, row enables and row data, the rows
                                                        and lanes read for the delayed copy
cordic_atan    6       ``+case=window_start``           clock gates of the tag stages and their enables
fiber_output   5       ``+case=window_start``           result phase gate and the held phase
phase_engine   15      ``+case=window_start``, one on   stage gates, read words, write buffer, bank pins,
                       ``back_to_back``, one on         bookkeeping at a start, priming mark and its
                       ``core_reset``, two on           reset, the home register's read, write, gate
                       ``average``, two on              and pair compare, pair 0 kept out of the banks,
                       ``odd_pulses`` and one on        the write data gate
                       ``+test=test_mode``
conj_product   4       ``+case=config_midpulse``        tags of the term and product stages
fiber_input    8       ``+case=config_midpulse``, three beat counter and configuration copy gates,
                       on ``core_alone``                reset values of the last beat and the filter
spatial_avg    4       ``+case=average``                tag gate
fiber_regs     4       ``+case=priming``                core copy capture gate
============== ======= ================================ ==================================================

Every run also has a monitor beside the testbench
(``tests/engine/bank_monitor.sv``), which ends the run with a failing
verdict when address 0 of bank 0 or 2 of any partition is enabled outside
test mode, since pair 0 never uses a bank (Specification, section 4.1).
Three mutants of pair 0's bank accesses change no result and are caught by
it alone.

A mutant with a file ``NAME.equivalent`` beside its script changes no output
in any state that the design reaches, for the reason given there. It is run
like the others, reported as a survivor, and fails the target if it is
caught. One is listed: ``buffer_on_every_write`` loads the write buffer's
word on every due write. Since pair 0 moved to the home registers, a
buffered write always retires in the cycle after it enters (Specification,
section 4.3), so no later load overwrites a word that is still to be
written. The reference model's write buffer search, closed over every read
pattern, shows that no buffered write waits a second cycle. The mutant
``pins_without_buffer`` runs on ``average``, because ``window_start`` no
longer buffers a write.

61 of the 62 mutants in the set were caught, the listed equivalent one
survived, and the unchanged RTL passed all 19 of its runs, 81 runs in
under 20 s with four at a time.

Three kinds of mutant are left out because no port can show them: enables
widened so that a register reloads the value it holds, resets of registers
that are always loaded before they are read, and start terms of a gate
where the filter loaded is the same either way.

Some mutants survived the testbench. They are kept out of the set, whose
every mutant must be caught, and the gaps in the tests that they show are
listed below. The three survivors of
``fiber_input`` (the last beat reset to 0 or kept through a reset, and the
filter shift reset to 0) needed a core reset released while the ring stays
in reset. The case ``core_alone`` does this, and they are now in the set.

.. list-table::
   :header-rows: 1
   :widths: 14 30 40

   * - Unit
     - Mutants
     - Reason
   * - ``fiber_output``
     - the result phase loaded without a beat, with its reset held high,
       and without its reset
     - ``resN_phase`` changes while ``resN_valid`` is low, which the
       testbench does not judge. The port trace finds a change of this kind
       (section 10.2).
   * - ``fiber_regs``
     - ``capture_one_cycle_late``, ``copy_on_free_clock``,
       ``copy_on_ring_clock``, ``capture_while_pending``
     - Seen only when the capture of the last configuration write is
       stepped across a pulse start one cycle at a time. Each changes only
       the clk cycle in which the core holds the new configuration, and so
       the pulse start that applies it. The specification gives that
       cycle no figure (Bixbyite-DAS Specification, sections 6.3 and 7.1),
       and the model builds every case so that no result depends on it
       (Bixbyite-DAS Reference Model, section 4.2), so no case from the
       model can catch them.

10. Comparison with release 1.2
===============================

10.1 Delay line
---------------

The delay line of release 2.0 is written in place, and its delayed copy is
read by address (Specification, section 3.1). The locked cases read G = 1 to
7, 9, 10, 13, 16, 17, 22 and 32 only, so ``make delay-line`` runs release
1.2's shift-register line beside the new one, both fed by the partition's own
input stage, and compares every output of the two after both edges of clk.
The outputs of release 1.2's line are unknown until its first beat, because
that register has no reset, so only its known bits are compared.

The stimulus is drawn in regimes of 500 to 4,500 cycles. A regime sets the
share of valid gaps (0 to 85%), the spacing of pulse flags (from starts that
are mostly ignored to pulses of 2,500 beats) and how often a pulse start
takes a new configuration. Each configuration draws G, M, ``FILTER`` and
``PAIRS`` at random, and a core reset of 1 to 6 cycles comes about once in
6,000 cycles. The run also fails if a gauge gets fewer than 500 beats with
both copies from the line or fewer than 20 with a zero copy. The run of
seed 1, as CI makes it, is given below.

=============================================== ====================
Figure                                          Value
=============================================== ====================
Cycles                                          1,000,000
Beats                                           723,313
Pulse starts                                    5,783
Configurations applied                          3,064
Gauge changes                                   3,017
Resets                                          167
Comparisons (two a cycle)                       2,000,013
Fewest beats of one G, both copies from line    11,566
Fewest beats of one G, zero copy                141
Outputs that differ                             0
=============================================== ====================

The run takes about 23 s. ``make delay-line-fails`` runs a copy that reads
G = 27 at the offset of G = 26, and must fail on a difference. It failed
with 12 differences, 4 of them on a valid beat, before the testbench
stopped.

10.2 Port trace
---------------

The testbench judges results only where they are valid, so a change that
moves a port in a cycle it does not judge would pass it. ``make port-trace``
runs the locked testbench on release 1.2's function in RTL, taken from the
history at commit ``e82032c``, and on ``rtl/``, with a dump of all 38 ports
of ``das_top`` at both edges of clk. The runs are every case folder except
``test_mode``, which the test-mode test replays, and the three own tests,
20 in all.

Release 1.2 cancels a beat where a slot reads one bank in two consecutive
cycles, and ``rtl/`` never does (Specification, section 4.4), so a result
may differ where a dropped beat changed it, and nowhere else.
``scripts/dropped_beats.py`` replays each case through the current model and
through release 2.0's model (commit ``893c0e5``), whose cancel rule release
1.2 shares. Each model must reproduce its own case folders byte for byte,
and the beats where the two differ are listed with their edges. Release 1.2
runs on the old model's folders, so that its bench passes and runs each case
to its end. The dumps are then compared bit for bit, unknown bits included.
At a listed beat the result ports may differ only if release 1.2 shows the
old model's value and ``rtl/`` the new one's, and after such a beat
``resN_phase`` may differ while ``resN_valid`` is low in both, each side
holding its own last value. Every other port and cycle must be equal. All 20
runs passed. The runs with listed beats are given below, and the other 13
were equal at every edge.

================ ============ ========================================================
Run              Listed beats Why
================ ============ ========================================================
``back_to_back`` 119          93 last beats of odd pulses that the next start follows
                              at once, and 26 results of channels whose update was lost
``odd_pulses``   66           the last beat of every 33-beat pulse
``lone_channel`` 26           results of channel 64, whose lone update is kept
``average``      3            results on fiber 3
``gaps``         2            last beats kept
``spacing``      1            a last beat kept
``ring_reset``   1            a result changed
================ ============ ========================================================

The cases ``config_midpulse``, ``gauge`` and ``gauge_sweep`` cancel beats in
the old model that carry no result, and are equal at every edge.

``make port-trace-fails`` has two plants. The first loads the result phase
of ``fiber_output`` on every clock instead of on a beat only, which the
testbench passes; every run must fail on the ``resN_phase`` ports alone,
with ``resN_valid`` low at every difference. The second flips bit 0 of one
result phase in a copy of the ``gaps`` dump of ``rtl/``, once at a listed
beat and once at the next beat of that fiber, and each must fail on that
phase alone.

The port trace runs on the RTL only. The netlists are tied to the RTL by
the equivalence proofs (Bixbyite-DAS Netlist Checks, section 5).

11. Not covered
===============

The following are not checked by the testbench.

- Scan shift, as ``scan_en`` is held at 0. Test mode is tested with
  ``scan_en`` low only (section 5.2), and the scan chains are checked by the
  project's scan shift simulation.
- The release of the top's result path from a core reset in test mode, which
  has no outcome at the ports (section 5.2).
- A core reset inside the test-mode window of the model's case. The model
  does not take the bypass of the reset synchronizers, so steps 6 to 9 of the
  test-mode test use the rules of the specification instead, with pulses at
  rest and ``SHORT_PULSE``.
- ``LANES = 1`` in the locked testbench and the model, which are two-lane
  only. The one-lane testbench covers it (section 5.4).
- Other clock ratios, jitter and metastability in the crossings. The clocks
  run at one ratio, and the synchronizers are judged by the crossing check of
  sign-off.
- The core copy of a configuration, which is seen only through the results of
  the cases. BUSY is not timed between a write and the end of its transfer,
  and a core reset during a transfer is seen only through BUSY.
- The cases ``spacing``, ``gauge_sweep``, ``window_start``,
  ``core_alone``, ``odd_pulses`` and ``lone_channel`` in the bench and
  gate-level checks of sign-off, because the bench has at most twelve runs.
  They run on the RTL as extra benches in the coverage and mutant checks
  (section 4) and in the port trace. All but ``spacing`` run on the flat
  final netlists in ``make cases-flat``; ``spacing`` runs on no netlist.
- The frame error test in the sign-off bench and gate-level checks. It runs
  on the flat final netlists in ``make bench-flat`` instead (section 5.3).
- ``resN_phase`` while ``resN_valid`` is low. The port trace compares it
  with release 1.2 on the RTL (section 10.2).
- The capture of a configuration write stepped across a pulse start one
  cycle at a time, whose outcome the specification leaves open (section
  9.4).
- The partition ``das_fiber`` alone. It has no testbench of its own, and its
  four copies are tested in place through the top. Its sign-off runs the
  same bench with the partition in place of ``dut.u_fiber0`` (section 9).
