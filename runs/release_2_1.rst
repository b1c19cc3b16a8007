..
   ---------------------------------------------------------------------------
   release_2_1.rst: every channel updated, the one-lane top and flat timing
   ---------------------------------------------------------------------------

=====================
Release 2.1 sign-off
=====================

1. Scope
========

Release 2.1 is a full-layer revision of release 2.0 (layout of commit
``ab01b6e``). It mends four faults and lays out and signs off both levels
once:

- pulses of an odd number of beats that the next start follows at once, and
  a lone last channel at M = 2, lost a channel update (section 2);
- the one-lane top built its partitions at two lanes (section 3);
- the flat timing step could not fail on a negative slack (section 4);
- the bus plan was from an earlier layout (section 7).

Every other port of ``das_top`` keeps release 1.2's behaviour, cycle for
cycle (section 6). The power bars of release 2.0 stand: a partition at
most 80.0 mW, the block at most 345.0 mW.

The runs, in order. Runs R1 and R to U used a detached worktree of the
named commit with the checkout's build folder, so that no source changed
under them; the lock is not applicable there, and ``signoff lock`` in the
checkout gave LOCK PASS.

===== ======== ============================================================ =======================================
Run   Tree     Command and layout                                           Result
===== ======== ============================================================ =======================================
R1    6597d0f  ``signoff run signoff/das_fiber.toml --record -j 8``, first  SIGNOFF FAIL: 80.329 mW, setup -0.152 ns,
               layout with the home registers                               and the mutant bench did not build
R     a6a7985  the same, with the write data gate and the lane count by     SIGNOFF PASS, 28 checks, 77.268 mW,
               define (section 5)                                           setup +0.427, hold +0.116 ns
S     a6a7985  ``signoff run signoff/das_top.toml --record -j 8``           SIGNOFF PASS, 29 checks, 332.02 mW,
                                                                            setup +0.950, hold +0.099 ns
T     a6a7985  ``signoff run signoff/das_fiber.toml --release -j 4``        SIGNOFF PASS, 29 checks, ``record``
                                                                            16 of 16
U     a6a7985  ``signoff run signoff/das_top.toml --release -j 4``          SIGNOFF PASS, 30 checks, ``record``
                                                                            16 of 16
===== ======== ============================================================ =======================================


2. Every channel updated
========================

**Fault.** Release 2.0 kept every channel's state word in the banks of
its slot, two banks a slot, the bank chosen by the pair index, which starts
again at every pulse (Specification, section 4.1). At M = 1 with two lanes
a continuous stream reads and writes each slot's banks in every cycle. A
pulse of 2n + 1 beats puts n + 1 channels of each slot in bank 0, which
then needs 2n + 2 accesses in 2n + 1 cycles. Release 2.0 cancelled the beat
of the earlier read whenever a slot read one bank in two consecutive cycles
(its section 4.4), so the last pair of such a pulse was never written and
gave no beat. With 33 pairs in 33-beat pulses, channels 64 and 65 were never
updated. At M = 2 a lone last channel whose number is a multiple of 4 was
cancelled the same way, and its next result was its change over two pulses.

No buffer depth mends a fixed map, since the debt of one access grows by one
every such pulse. The write buffer search of the reference model showed it:
with release 2.0's map and no cancel, one more entry every 33 cycles,
occupancy 9 after 298 cycles (``python3 model/search_write_buffer.py
--pair-zero-in-bank``, 426,190 states, 14 s).

**Mend.** Pair 0, which every pulse has, keeps its state words in a 64-bit
home register of each slot (``rtl/phase_engine.sv``), and no beat is ever
cancelled (Specification, sections 4.1, 4.3 and 4.4). No bank then serves
more accesses in a pulse than it has cycles, and a slot never reads one bank
in two consecutive cycles, because the first read of every pulse is from the
home register. The search closes with one entry at most, and every buffered
write retires in the next cycle:

====================================== ======== ====== ======================================
Search (L = 5)                         States   Time   Result
====================================== ======== ====== ======================================
pulse starts 32 to 48 beats apart      43,277   1.6 s  closed after 86 cycles, 1 entry
32 to 80                               98,277   3.3 s  closed after 118 cycles, 1 entry
32 to 160                              229,611  8.2 s  closed after 198 cycles, 1 entry
release 2.0's map, no cancel           426,190  14 s   9 entries after 298 cycles, FAIL
====================================== ======== ====== ======================================

While ``test_mode`` is high the home register is parked like the banks,
and pair 0 takes its bank's parked read word, as release 1.2 did. The first
form read the parked home register instead; the port trace found 24 port
values of the test-mode test that differed from release 1.2 there, in
results that the specification leaves undefined, and the RTL was changed
to match release 1.2 (``1c3f64a``).

**Tests.** The model was changed to the same rule. The five case folders
that expected dropped beats (``average``, ``back_to_back``, ``gaps``,
``ring_reset``, ``spacing``) were written again from it and differ only in
expected results; the eight other locked folders came out byte for byte.
Two new cases run as an extra bench at both levels and in ``make
cases-flat``, and failed on release 2.0's RTL:

================ ===================================================== ====================================
Case             Drives                                                Release 2.0's RTL
================ ===================================================== ====================================
``odd_pulses``   33-beat pulses back to back at M = 1, cut pulses of   BENCH FAIL, 20 errors, the first on
                 33 beats under 100 and 1,024 pairs, 1,023-pair        beat 32 of fiber 0
                 pulses of 2,046 samples
``lone_channel`` pulses of 80 and 65 beats in turn at M = 2, 40 pairs  BENCH FAIL, 4 errors, the first on
                                                                       channel 64 of fiber 0
================ ===================================================== ====================================

Own mutants of the changed lines: 61 of 62 caught, one listed as
equivalent and seen to survive (``buffer_on_every_write``: a buffered
write never waits a second cycle now). Three of the mutants, pair 0 read
or written in bank 0 and the home compare on pair 1, change no result and
are caught by a monitor of the bank pins that runs beside the bench
(Verification, section 9.4).


3. One-lane top
===============

``das_top`` instantiated ``das_fiber`` without LANES, so a one-lane top
built its partitions at two lanes with lane 1 tied to zero. A first mend
passed LANES to the four instances, which the sign-off command cannot
build: its partition run puts the partition's netlist, which has no
parameters, under ``das_top`` in its mutant check (run R1, ``PINNOTFOUND``),
and a hardened block is instantiated without overrides. Both modules now
take their LANES default from the define ``DAS_LANES`` (2 unless defined),
and an assertion in ``das_top`` stops a top whose LANES differs from it.
The flow builds the partition and the top from one make variable, LANES.

The one-lane testbench (``make one-lane``, Verification, section 5.4) passes
on ``rtl/``; on release 2.0's RTL it failed on every beat (110 errors, pair
0 giving 0 where +16,384 is expected), and it took a pulse flag 33 beats
after a start as a start. Run without ``DAS_LANES=1`` it stops on the
assertion.


4. Flat timing
==============

``scripts/flat_timing.py`` had failed only on a missing section or an
unreadable figure. The flat sessions now read the hand-off SDCs, whose port
delays count from the register nearest the top's own mean clock arrival
(Integration Notes, section 6.1), and the step fails on any negative setup
or hold figure of a bus or stage at either corner. ``make
flat-timing-fails`` plants a hold of -0.500 ns on one port stage and a
report without its reference, and both are refused. Against the flat
session's own mean over all registers, as before, ``samples_1`` and
``raw_in`` read -0.004 and -0.014 ns of hold at the slow corner on a layout
of ``3b9fa02``, which the new step refused.

On the final layout every bus and stage is positive (``make
flat-timing``):

============== ========== ========= ========== =========
bus            slow setup slow hold fast setup fast hold
============== ========== ========= ========== =========
samples_0..3   3.084      0.159     3.960      0.087
results_0..3   3.676      0.363     4.219      0.113
raw_in         2.290      0.142     3.158      0.068
raw_a_to_b     2.056      2.120     5.733      0.702
raw_out        2.538      0.350     3.033      0.108
ring buses     22.575     0.390     23.267     0.120
resets         1.100      0.515     5.103      0.176
============== ========== ========= ========== =========

Each row gives the least figure of its group. The hand-off reference is
``raw_station_b[107]`` at 2.840 ns (slow) and 1.156 ns (fast), against the
top's own mean of 2.830 and 1.148 ns. ``signoff/pending`` has no
``flat-timing`` row.


5. Layout and power
===================

Both levels were laid out again from the new RTL with the flow unchanged:
the outline, pins, pin order and grids are release 2.0's. The first layout
with the home registers (run R1) missed two targets:

- **Power, 80.33 mW.** The 128 home flops took 0.19 mW, their D inputs
  following the update stage in every cycle. The largest group of
  ``u_engine`` was the banks' write data registers (256 flops, 1.74 mW),
  which were loaded on every access, reads included. They now have a clock
  gate of their own, opened on writes only (``rtl/phase_engine.sv``), so
  the registers and the banks' data pins hold on reads.
- **Setup, -0.152 ns** at the slow corner, ``u_cordic.tag[17].pair[5]`` to
  the gate of bank 1's input registers in slot 1, through the new compare of
  the pair with 0. The flow repairs on nominal wires, and the slow corner's
  parasitics carry 12% more capacitance; the flow's own extracted timing
  read -0.156 ns. The next layout, with the write data gate, met setup by
  +0.427 ns, so no ECO was needed.

The partition by group, from the power tables of runs R1 and R (``make
power-table-fiber``):

=========== ======== ======== ==============
group       run R1   run R    release 2.0 (P)
=========== ======== ======== ==============
flops       34.48    33.84    34.11
banks       21.76    21.10    21.80
clock tree  10.86    9.37     11.00
other logic 13.22    12.96    12.92
total       80.33    77.27    79.83
=========== ======== ======== ==============

``u_engine`` fell from 9.68 to 8.61 mW. The clock tree came out 1.49 mW
lower, 0.85 mW of it in the shared tree, on a layout whose tree the
builder made anew; that part was not traced to a cause.

The top, by group, from run S (``make power-table-top``, each partition
at run R's 77.27 mW):

============== ====== =============
group          run S  release 2.0 (Q)
============== ====== =============
bus repeaters  8.63
flops          9.73
clock tree     3.13
other logic    1.46
top's own part 22.94  22.96
partitions     309.07 319.33
total          332.02 342.29
============== ====== =============

The top's port registers lie within 155 ps of their mean clock arrival
(81 ps in release 2.0), the partition's within 72 ps, against the bound of
500 ps. Static drop: partition 0.041% (VDD) and 0.039% (VSS), top 0.258% and
0.231%.

**Survivors of sign-off's draws.** Partition (run R): all 29 of 30, control
17 of 20. The survivors are of the kinds listed for release 2.0 (run record
``release_2_0``, section 6): a tag-gate start term of the arctangent
(``cordic_atan.sv:111``) and release 1.0's three control survivors. Top
(run S): all 27 of 30, control 19 of 20, with the extra benches; by the
bench alone 26 of 30 and 19 of 20. Two survivors are new:

- Control 91, ``retire_buffer`` with ``~read_now[buffer_pair[0]]`` stuck at
  1. A buffered write enters because its bank is read, and the slot's next
  read is of its other bank or of the home register, so the bank of a
  buffered write is never read in the cycle in which it retires; the term
  is always 1 there. This is the same reason as for the listed own mutant
  ``buffer_on_every_write``.
- All 24, ``u_engine.issue_start`` never reset. By reasoning it can only
  make a spurious start bit in the first cycle after a core reset, which no
  valid row follows, so no port shows it; this was not shown by a test.

The other two are of release 2.0's kinds: a tag-gate start term
(``cordic_atan.sv:111``) and one bit of the arctangent's sign extension
(``cordic_atan.sv:211``).


6. Port trace
=============

``make port-trace`` compares every port of ``das_top`` at both edges of
clk with release 1.2's RTL, in 20 runs. A result may differ only at a beat
where release 2.0's model, whose cancel rule release 1.2 shares, and the
current model disagree, with each side showing its own model's value
(``scripts/dropped_beats.py``, Verification, section 10.2). All 20 runs
passed; 218 beats in seven runs differed, all of them from dropped beats.


7. Own checks on the final layout
=================================

Run in the checkout on the layout of runs R and S:

================================ ======== ======================================================
step                             result   figures
================================ ======== ======================================================
check-floorplan-fiber, -top      PASS
equivalence-fiber, -top          PASS
scan-sim, reset-sim              PASS
latency-sim                      PASS     2 and 2 cycles, raw bus exactly 2
bench-flat, cases-flat           PASS     odd_pulses and lone_channel among the cases
flat-timing, flat-reference      PASS     section 4
bus-plan                         PASS     ``doc/bus_plan.rst`` written again
port-budgets                     PASS
handoff, handoff-readback        PASS
port-trace, one-lane             PASS     sections 3 and 6
own-mutants                      PASS     section 2
every failing twin               PASS     each refused its bad input
================================ ======== ======================================================


CI (``make ci`` through ``.ci/run``) passed 49 of 49 checks at ``3e6f639`` in
a fresh clone with an empty ``HOME``, in 16 minutes.


8. Carried checks
=================

Run on the layout of runs R to U:

- **The kit's extra rules**, top (run W, ``signoff run
  signoff/das_top_extra.toml --only drc -j 2``): 3 of 3 items, 1,926 s, the
  partitions as black boxes with run R. Partition (run V, ``signoff run
  signoff/das_fiber_extra.toml --only drc -j 2``): 3 of 3 items, 4,598 s,
  the banks as the kit's black boxes.
- **Stricter antenna deck** (as ``signoff help closing`` gives it) on the
  filled top GDS: no marker in 31 rule tables, 22 minutes.
- **Fill as ground wire** (``make fill-timing-fiber fill-timing-top``), in
  the flow's timing: partition setup 0.304 to 0.214 ns, hold 0.118 to
  0.123 ns; top setup 0.851 to 0.709 ns, hold 0.027 to 0.024 ns. The top's
  least hold here is on ``raw_in`` into station A, timed against the
  flow's session reference; against the hand-off reference flat timing
  reads +0.068 ns there (section 4).


9. Not done
===========

- The extra-rules variants were run with ``--only drc``, so their rows in
  ``runs/signoff.csv`` are still those of release 2.0's earlier layout.
- No own mutant covers the test-mode terms of pair 0's read select and read
  register gate. By reasoning they change only results inside the
  test-mode window, which the testbench does not judge and the port trace
  does.
