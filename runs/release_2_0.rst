..
   ---------------------------------------------------------------------------
   release_2_0.rst: power recovery and the sign-off of release 2.0
   ---------------------------------------------------------------------------

=====================
Release 2.0 sign-off
=====================

1. Scope
========

Release 2.0 is a full-layer revision of release 1.2 (commit ``39905b2``).
ECO 1, the ``FRAME_ERROR`` flag of every ring node, is in the RTL, and its
flop is on a scan chain like every other. The partition and the top lose
power at the same function: every port of ``das_top`` is release 1.2's,
cycle for cycle, with the same latencies, outline, pins, pin order and
supply grids. The power bars are this release's own goals in
``signoff/das_fiber.toml`` and ``signoff/das_top.toml``: a partition at most
80.0 mW, the block at most 345.0 mW, which leaves the top's own cells 25.0
mW. Power is the sign-off command's ``power_mw``, at the typical corner,
from the bench's ``workload`` case on the final netlist with parasitics.

The runs, in order. Runs A to E and H were made in the working checkout
while later changes were being written, so only their power, slack and
layout figures are used here (section 6 says which of their checks read a
later RTL).

===== ======== ============================================================ =======================================
Run   Tree     Command and layout                                           Result
===== ======== ============================================================ =======================================
A     e82032c  ``signoff run signoff/das_fiber.toml`` on the roll-in alone  90.79 mW, setup +0.331, hold +0.115 ns
B     1677f17  ``signoff run signoff/das_top.toml`` on the roll-in alone    389.65 mW, top's own 26.48 mW
C     f20d448  partition with lever 1 (outline grown, section 3)            84.18 mW, setup +0.163, hold +0.117 ns
D     e83e00d  partition with levers 1 to 3 (outline grown, 4 threads)      79.71 mW, setup +0.248, hold +0.099 ns
E     7e512e8  partition with levers 1 to 3 at the kept outline             80.40 mW, setup +0.248, hold +0.117 ns
F     roll-in  lever 4 trials on the roll-in partition, ``--only power,     90.79 to 86.40 mW (section 4)
               slack,electrical,clocks``, one worktree a trial
G     roll-in  top lever 1 on the roll-in, ``--only power,slack,            top's own 22.89 mW (section 5)
               electrical``
H     4cb84ca  ``signoff run signoff/das_fiber.toml --record -j 4``,        SIGNOFF PASS, 28 checks, 79.01 mW
               final partition
I     4cb84ca  ``signoff run signoff/das_top.toml --record -j 4``, final     SIGNOFF PASS, 29 checks, 339.05 mW
               top
J     2a0d98f  ``signoff run signoff/das_fiber.toml -j 4``, final           SIGNOFF PASS, 29 checks, 79.006 mW,
               partition, the frame-error test as an extra bench            mutants 29 of 30 and 17 of 20
K     2a0d98f  ``signoff run signoff/das_top.toml -j 4``, final top, the    SIGNOFF PASS, 30 checks, 339.05 mW,
               frame-error test as an extra bench                           mutants 28 of 30 and 20 of 20
L     c245fc9  ``signoff run signoff/das_fiber_extra.toml --record -j 4``,  SIGNOFF PASS, 28 checks; drc with the
               partition with the kit's extra rules and the case      extra rules 3 of 3; 79.006 mW; mutants
               ``core_alone`` as a further extra bench                      29 of 30 and 17 of 20
M     c245fc9  ``signoff run signoff/das_top_extra.toml --record -j 4``,    SIGNOFF PASS, 29 checks; drc with the
               top, the same                                                extra rules 3 of 3; mutants 28 of 30
                                                                            and 20 of 20
N     3e707a2  ``signoff run signoff/das_fiber.toml --record -j 4``, pins   SIGNOFF PASS, 28 checks, 79.832 mW,
               at release 1.2's places (section 11)                         setup +0.534, hold +0.120 ns
O     3e707a2  ``signoff run signoff/das_top.toml --record -j 4``, the      levels failed (section 11), every other
               same                                                         check passed; 342.29 mW, setup +1.173,
                                                                            hold +0.111 ns
P     6ccff80  ``signoff run signoff/das_fiber.toml -j 8``, final           SIGNOFF PASS, 29 checks, figures of
               partition                                                    run N, ``record`` 16 of 16
Q     6ccff80  ``signoff run signoff/das_top.toml -j 8``, final top         SIGNOFF PASS, 30 checks, figures of
                                                                            run O, ``levels`` and ``record`` passed
===== ======== ============================================================ =======================================

Runs H to M used a separate worktree of the named commit, with the
checkout's build folder, so that no source changed under them; runs J to
M read the layout built by ``make signoff`` at ``9690354`` (section 10);
runs N to Q read the final layout of section 11. Runs L and M wrote the variants' first rows
of ``runs/signoff.csv``; run M's figures equal run I's. The lock is
not applicable there, since that worktree is outside the workspace.


2. Baseline: the roll-in
========================

``eco/eco1_rtl.patch`` and ``eco/eco1_tb.patch`` were applied to ``rtl/``,
``tb/`` and ``model/`` (commit ``e82032c``). The bench then equals the
locked bench byte for byte, and ``python3 model/generate_cases.py
--latency 34`` writes the thirteen locked case folders unchanged. Both
levels were laid out with the roll-in alone and run whole (runs A and B).

The roll-in's partition took 1.6 mW more than release 1.2's 89.19 mW. Its
new netlist led the tree builder to 540 buf_8 where release 1.2 had 265,
and the clock tree rose from 11.77 to 13.22 mW. Every later figure is set
against runs A and B.

The partition of run A, by group (``make power-table-fiber``):

===========  ======  =====  =====
group         cells  flops     mW
===========  ======  =====  =====
flops         6,145  6,145  43.52
banks             4         21.80
clock tree    1,150         13.22
other logic  34,634         12.25
total        41,933  6,145  90.79
===========  ======  =====  =====

The top of run B, by group (``make power-table-top``):

==============  =====  =====  ======
group           cells  flops      mW
==============  =====  =====  ======
bus repeaters   3,088          12.42
flops           1,430  1,430    9.70
clock tree        416           3.05
other logic     4,975           1.30
top's own part  9,909          26.48
partitions          4         363.17
total           9,913  1,430  389.65
==============  =====  =====  ======


3. Partition levers
===================

The partition's units, in mW, from the power table of each run. Runs C and
D were laid out before the outline was kept (below), so their die was
5,069.76 x 336.42 um.

=================== ======== ======= ======= ======= ========
unit                A        C       D       E       H
=================== ======== ======= ======= ======= ========
u_cordic            31.59    31.29   31.12   31.24   30.43
u_engine            11.42    12.04    9.21    9.50    8.99
u_delay              9.96     3.10    3.10    3.06    3.13
u_product            7.15     7.06    7.04    7.13    6.96
u_average            1.82     1.73    1.73    1.75    1.76
u_input              0.97     1.13    0.89    0.92    0.88
u_output             0.47     0.50    0.45    0.42    0.42
banks               21.80    21.80   21.80   21.80   21.80
shared clock tree    5.31     5.22    4.16    4.39    4.46
total               90.79    84.18   79.71   80.40   79.01
=================== ======== ======= ======= ======= ========

**Lever 1, delay line written in place** (``f20d448``). The line held 34
samples that shifted by two places on every valid beat, 1,086 flops at
8.22 mW. It is now 17 rows of one beat under a one-hot write pointer, each
row behind a clock gate opened by ``sample_valid`` and its pointer bit.
Each row's D inputs are the sample ANDed with its pointer bit, so the rows
that are not written see still data. The copy of each lane is read from
the rows h and h + 1 beats back (h = G div 2). The unit fell from 9.96 to
3.10 mW (run C), 6.9 mW, against the plan's 7.5 mW. The data gating costs
952 NOR2 cells and about 17,000 um2.

**Lever 2, the arctangent's tags** (``9385626``), and **lever 3, registers
that hold** (``e83e00d``), were laid out and run together (run D). The 252
pair and filter tag flops go under one gate a stage, opened by the stage's
valid lanes or start. Valid, start and config stay on the free clock. The
engine's stage registers, read words, write buffer, bank inputs and
bookkeeping, the averager's tags, the output phase, the input's
configuration copy and beat counter and the register file's core copy go
under gates on the condition that loaded them, one gate for 14 flops or
more. A toggle count of the workload had shown 66 to 100% of their clock
edges leaving the data unchanged. The engine fell by 2.8 mW, the shared
tree by 1.1 mW, and the arctangent by 0.2 mW, 4.5 mW in all with the
layout's own change. The plan's estimate was 0.7 and 2.9 mW.

**Outline** (``7e512e8``). The partition's outline followed the
synthesized area at 63%, so the lever 1 netlist grew it to 5,069.76 x
336.42 um. The rows and sites are now settings, at release 1.2's 88 rows
and 10,452 sites, and utilization moves instead. Run E is run D's RTL at
the kept outline and the release's eight threads: 80.40 mW.

**Lever 4, synthesis and repair** (``62b0566``, ``1331b1e``), section 4.

The final partition (run H) by group:

===========  ======  =====  =====
group         cells  flops     mW
===========  ======  =====  =====
flops         6,159  6,159  34.15
banks             4         21.80
clock tree    1,293          9.96
other logic  35,594         13.09
total        43,050  6,159  79.01
===========  ======  =====  =====


4. Synthesis, repair and the clock tree
=======================================

The trials of run F were made on the roll-in partition, each with
``signoff run signoff/das_fiber.toml --only power,slack,electrical,clocks``.

===================================================== ======= ======= ======== =======
trial                                                 mW      clock   setup ns hold ns
===================================================== ======= ======= ======== =======
roll-in, synthesis at 6 ns                            90.79   13.22   0.331    0.115
synthesis at 7 ns                                     89.68   12.48   0.534    0.119
7 ns, power recovery at global route, margin 0.15 ns  89.54   12.48   0.272    0.126
6 ns, clock tree slew aim 0.20 ns                     87.73   10.46   0.562    0.120
7 ns, slew aim 0.20 ns                                86.40    9.46   0.472    0.124
===================================================== ======= ======= ======== =======

Synthesis at 7 ns gives 831 cells fewer, and placement keeps 0.415 ns of
setup. The tree builder's default slew aim (0.084 ns at the slow corner)
put a buf_8 or buf_16 on 392 of 858 leaves. The flops' clock-pin energy
is flat up to 0.17 ns, so the aim was set to 0.20 ns, and 651 leaves
take a buf_2; the clock slew at sign-off is 95 ps at the typical corner
against 150 ps. Downsizing after routing (power recovery in repair) was
tried and left out: it saved 0.13 to 0.15 mW, took 0.17 to 0.26 ns of
setup, and shrank drivers of long nets whose capacitance the global-route
estimate puts 1.33 times low, so one trial failed ``electrical`` at 304 fF
against 300 fF. Every cell that the recovery changed kept at least 100 ps
of setup at the slow corner. The repair margins stay (setup 0.05 ns, hold
0.10 ns), since the design has about 0.4 ns of setup everywhere and the
hold margin protects the banks' data pins.

On levers 1 to 3 the two changes took the partition from 80.40 (run E) to
79.01 mW (run H), 1.4 mW against 4.4 mW on the roll-in: the clock tree
fell 0.4 mW and other logic rose 0.5 mW, so most of the tree's gain had
already come from the gates of levers 1 to 3.


5. Top levers
=============

The raw lanes' 2,464 repeaters took 12.35 mW of the top's own 26.48 mW
(run B), 9.38 mW of it switching, as buf_4 every 500 um, sized for delay
although the bus has a whole cycle from station A to B. They are now
three buf_2 a bit at 1,700 um steps (``a53f4b1``), the first beside its
driver's column, with the wires between them kept from repair, which
otherwise buffered every long wire again. The trunks keep buf_4 at 500 um,
since weaker steps left the core reset open to crosstalk from the raw
bus. Run G: repeaters 13.34 to 9.83 mW, top's own part 26.48 to 22.89
mW, worst raw-lane load 0.514 of 0.600 pF at the slow corner.

Gates on the result and sample registers by their valid were built and
measured on top of that (21.24 mW, 1.65 mW less, with every port equal in
an RTL trace), and were not taken. The project's bus plan check follows
clocks through buffers only, and its latency check compares the sample
register with the port in every cycle, so both fail on a gated register;
both checks would have to change first, and the top meets its bar
without the gates.

The final top (run I) by group:

==============  =====  =====  ======
group           cells  flops      mW
==============  =====  =====  ======
bus repeaters   1,332           8.77
flops           1,431  1,431    9.72
clock tree        320           3.11
other logic     5,013           1.43
top's own part  8,096          23.02
partitions          4         316.02
total           8,100  1,431  339.05
==============  =====  =====  ======

Setup +1.063 ns and hold +0.115 ns at the top (run I), against +0.762 and
+0.097 ns in run B. The bus repeaters fell from 12.42 to 8.77 mW, and the
top's own part from 26.48 to 23.02 mW.


6. Function
===========

The locked bench passes on the RTL and in the sign-off runs' gate-level
simulations. The new checks of this release:

- ``make port-trace``: every port of ``das_top`` at both clock edges
  against release 1.2's RTL (``e82032c``) over the fifteen cases and the
  ring, test-mode and frame-error tests. 17 of 17 runs equal; with the
  case ``core_alone`` (below), 18 of 18. Its planted
  twin (the result phase loaded off a beat, which the bench does not
  see) is found on the result phases alone.
- ``make delay-line``: the new delay line beside release 1.2's over
  1,000,000 cycles, 723,313 beats, 5,783 pulse starts, 3,017 gauge changes
  and 167 resets, every G reached, every output equal wherever release
  1.2's is known (its output register has no reset). The planted G = 27
  offset fails it.
- Cases ``gauge_sweep`` (every G from 1 to 32) and ``window_start``
  (configurations at pulse starts whose first beat closes no window, M = 4
  and M = 8), from the model, as extra benches at both levels.
- ``make own-mutants``: 53 mutants in nine units, all caught (section 9.4
  of Bixbyite-DAS Verification lists them, with the survivors left out).
- Case ``core_alone`` (``fd0ba18`` to ``ca6e71e``): core resets released
  while the ring reset is held, at power-up and after a configuration,
  with three pulses or more on every fiber under the reset configuration
  (Bixbyite-DAS Specification, section 7.2). The model first sent a fresh
  copy at such a release; it now waits for the ring to leave reset, and a
  model test holds that. The three own mutants of the input stage's reset
  values that had survived every case fail it, so ``make own-mutants``
  catches 56 of 56; it passes on the RTL, on both flat final netlists
  (``make cases-flat``) and in the port trace, and runs as an extra bench
  of both sign-off configurations. Its first form (``ca6e71e``) failed the
  coverage and mutant checks of both levels in CI at ``f8b2feb``: the
  sign-off command's simulator starts two-state, saw no edge in the
  power-up core reset and left fiber 3's gated configuration registers at
  their starting values, so its first pulse ended early (beat 1, edge
  214). A second core reset with the ring still held, ahead of the first
  pulses (``c245fc9``), gives the reset an edge; that simulator's compiled
  bench then passed the case from zeros, ones and six random starts.

**Sign-off's draws.** Runs J (``das_fiber``) and K (``das_top``), whole
runs at ``2a0d98f``, four jobs each, both SIGNOFF PASS with the figures of
runs H and I, ran the frame-error test as a fourth extra bench:

=========== ======== ============ =========== ================================
Level       Draw     Caught       Proved      Survivors
                                  equivalent
=========== ======== ============ =========== ================================
das_fiber   all      29 of 30     1           24
das_fiber   control  17 of 20     2           91, 92, 94
das_top     all      28 of 30     1           5, 22
das_top     control  20 of 20     2           none
=========== ======== ============ =========== ================================

In the whole runs of section 10 (``9690354``), without that bench, the
top's draw caught 27 of 30: mutant 11, the length term of ``length_error``
stuck at 0 in fiber 3's ring node (``ring_node.sv:108``), survived,
because the bench's twelve runs leave ``+test=frame_error`` out and no
sign-off run set the flag. Run K catches it with that test. The survivors:

- Partition 24 (``cordic_atan.sv:111``, ``stage_start[7]`` inverted in the
  enable of tag stage 8) and top 5 (``stage_start[5]`` stuck at 0 in the
  enable of tag stage 6), in the tag gates of this release. The tags hold
  the pair and ``FILTER`` of a beat; the engine reads the pair only with a
  valid lane, and ``FILTER`` only at a start, into the filter shift of
  that pulse. Without the start term, a stage does not load at a start
  with no valid lane and passes on the tag of the last valid beat. That
  tag differs only if a configuration was applied since that beat and no
  lane has been valid since, and then every channel of the pulse is
  primed: the mark is 0 at a configuration and moves only past channels
  that are written, which only a valid lane does. A primed channel enters
  the filter stage with zero offset and state (``phase_engine.sv``,
  update stage 1), so its filter step is zero at any shift. Three such
  mutants, the start term dropped from every later stage, inverted at
  stage 8, and stuck at 0 at stage 6, were built in a scratch copy of
  ``rtl/cordic_atan.sv`` outside the repository and passed all twelve runs
  of the bench and the cases ``window_start`` and ``gauge_sweep``.
  Section 9.4 of Bixbyite-DAS Verification leaves this kind out of the own
  mutants for that reason.
- Top 22 (``cordic_atan.sv:211``, bit 24 of ``x >>> 10`` at stage 10 stuck
  at 0): that bit is the sign of x, which is never negative, as for the
  survivor on bit 33 of x in Bixbyite-DAS Verification, section 9.2.
- Partition 91, 92 and 94: the first stage of ``u_request_sync`` without
  its reset, lane 0's slot compare of ``spatial_avg``, and the load
  condition of ``hold`` in ``fiber_regs`` stuck at 1, the survivors of
  release 1.0 with their reasons in section 9.2 of Bixbyite-DAS
  Verification.

The roll-in's own runs (A and B) and run C read ``rtl/`` while the next
changes were being committed: run B's ``levels``, ``mutants`` and
``coverage`` and run C's ``rtl`` check compared a netlist with a later
RTL. Their power and slack figures come from their own netlists and
parasitics and are used as such.


7. Own checks on the final layout
=================================

Run in the checkout on the final layout of run H and I (``make``, build
of ``4cb84ca``):

================================ ======== ======================================================
step                             result   figures
================================ ======== ======================================================
check-floorplan-fiber, -top      PASS     outline 5,016.96 x 332.64 um, die 5,212.32 x 1,489.32 um
equivalence-fiber, -top          PASS
scan-sim                         PASS     partition 6,117 scan flops on chains, 42 spare flops
                                          off them; top 25,888 on chains, 179 spare
reset-sim, latency-sim           PASS     latencies 2, 2 and raw bus exactly 2 cycles
bench-flat                       PASS     ring, test_mode, frame_error on both final netlists
flat-timing                      see text
bus-plan                         PASS
port-budgets                     PASS     48 of 48
handoff, handoff-readback        PASS     48 groups
fill-timing-fiber, -top          PASS     section 8
================================ ======== ======================================================

Flat timing across both levels gives every cross-level stage positive
slack (results, raw bus A to B, ring hops), but four port stages read
negative hold: ``smp*`` to the top's sample registers -0.032 to -0.042 ns
at the slow corner and 0.000 to -0.006 ns at the fast one, and ``raw_in``
to station A -0.051 and -0.011 ns. In release 1.2 the smallest was +0.022
ns (``samples_3``, fast).

The cause is the reference of the port budgets. The SDC places these
ports' delays at the mean clock arrival of the registers in the session.
The sign-off command's top run times each partition by its view, so its
mean is over the top's own 1,258 registers; the flat session also counts
the 24,108 registers inside the four partitions, whose mean lies earlier
than the top's port registers, which are balanced to the partitions' port
registers at the late end of their trees. ``make flat-reference``, on the
same final netlists and parasitics as ``make flat-timing``:

=========== ============= ============ ================== =================
corner      mean, all     mean, top's  hold, SDC's        hold, top's own
            registers     own          reference (worst)  mean (worst)
=========== ============= ============ ================== =================
slow        2.717 ns      2.952 ns     -0.051 ns          +0.173 ns
fast        1.117 ns      1.198 ns     -0.011 ns          +0.073 ns
=========== ============= ============ ================== =================

The SDC's reference reproduces the flat-timing figures stage by stage
(samples_0 to _3 and raw_in); against the register nearest the top's own
mean every stage is positive, the smallest being ``raw_in``. The top's
hand-off views are written from the top's session, whose mean is the
top's own, so that is the reference that the ASIC's budgets meet. The
flat-timing report keeps the SDC's reference, since it reads the SDC
unchanged, and reports slack without judging it.


8. Carried checks
=================

**Fill as ground wire** (``make fill-timing-fiber fill-timing-top``): the
partition's setup 0.381 to 0.217 ns in the flow's timing, hold 0.119 ns
unchanged; the top's setup 1.017 to 0.759 ns, hold 0.089 to 0.085 ns.

**Stricter antenna deck** on the filled top GDS: no marker in 31 rule tables, 21 minutes, 3.1 GB
(the deck as ``signoff help closing`` gives it, on the filled GDS of the
layout of run I).

**The kit's extra rules** (``signoff run signoff/das_fiber_extra.toml
--only drc`` and ``signoff run signoff/das_top_extra.toml --only drc``,
sign-off 1.6d, four jobs each, on the filled GDS of the build of section
10): the partition's ``drc`` passed 3 of 3 items in 2,299 s, with the
kit's SRAMs as black boxes; the top's passed 3 of 3 in 1,504 s, with the
partitions as black boxes with their own passing run, and the note that
nothing failed under the pending row ``das_top-extra:drc``. The row was
removed. In release 1.1 the top's variant had given no verdict (run record
``release_1_1``, section 5). ``make drc-extra-top``, the kit's own runner
that stood in at releases 1.1 and 1.2, was started beside it and stopped
unfinished once the sign-off variant had passed. The whole runs of both
variants (runs L and M, section 1) passed every check, ``drc`` with the
extra rules included: 3 of 3 items at each level, in 3,231 s at the
partition and 2,032 s at the top.

**The flow's timing session against sign-off.** Release 1.2's ECO stage
reported -0.67 ns hold at a partition bank, which no sign-off run saw. The
path was ``u_engine.slot[1].bank[0].write_data[9]`` to ``u_bank2``'s
``A_DIN[9]``, with +0.716 ns at the slow corner and +0.194 ns at the fast
one in sign-off. The stage's report extracted parasitics without
``-for_timing``, so the timer saw no wires: clock-to-Q was 0.301 ns
instead of 1.031 ns, and the bank's hold time rose from 0.805 to 1.022 ns
with the sharper slews. Reading the stage's own SPEF instead gave +0.690
ns, and sign-off's SPEF +0.717 ns. The number of corners loaded and the
SDC made no difference. That stage left the tree with the roll-in, and no
other stage reports timing from an extraction without ``-for_timing``.


9. Not run or open
==================

- The flat port stages read negative hold against the flat session's
  own mean arrival and positive hold against the top's (section 7); the
  flat-timing report was not changed to the top's reference.
- The top's gates on the result and sample registers (section 5).
- Four own mutants of the register file's core copy survive the bench:
  each changes only the cycle in which a configuration reaches the core,
  which the specification does not fix (Bixbyite-DAS Verification,
  section 9.4).
- Levers 2 and 3 were laid out and run together, so their shares are not
  separated; the plan's estimates for them are from the per-flop figures
  of a toggle count, not from power runs.
- Crosstalk through floating fill was not analysed. No test patterns were
  generated.



10. make signoff
================

``make signoff`` at ``9690354`` in a checkout with an empty build folder,
on a machine that had none of the earlier builds, 8 threads for each
layout step and four jobs for each sign-off run (started 19:29 UTC,
finished 20:30 UTC on 2026-12-23). The partition's routed DEF came out
byte for byte as in the build of runs H and I (MD5 ``6dabef95``), and
every figure below equals runs H and I.

===================== ======== ======= ==============================================================
step                  result   seconds figures
===================== ======== ======= ==============================================================
fiber-gds             PASS         131 partition to its filled GDS
views-fiber           PASS          10 timing views, one corner a session
top                   PASS         285 top to its filled GDS
signoff-fiber-runs    PASS       1,044 whole and release: SIGNOFF PASS, 29 checks each; 79.006 mW,
                                       setup +0.422, hold +0.118 ns; mutants 29 of 30 and 17 of 20
signoff-top-runs      PASS       1,825 whole and release: SIGNOFF PASS, 30 checks each; 339.05 mW,
                                       setup +1.063, hold +0.115 ns; mutants 27 of 30 and 20 of 20;
                                       IR 0.263% VDD, 0.271% VSS
check-floorplan-fiber PASS           5
check-floorplan-top   PASS           5
equivalence-fiber     PASS          20
equivalence-top       PASS           6
scan-sim              PASS          18
reset-sim             PASS          18
latency-sim           PASS           8 2, 2 and exactly 2 cycles
bench-flat            PASS           9
cases-flat            PASS           8 gauge_sweep and window_start on both flat final netlists
own-mutants           PASS          12 53 of 53 caught
flat-timing           PASS          20 report only (section 7)
bus-plan              PASS           6
port-budgets          PASS          23 48 of 48
handoff               PASS          29
handoff-readback      PASS          15 48 groups
===================== ======== ======= ==============================================================

20 passed, 0 failed, 3,497 s in all. The verdict lines are in
``runs/release_2_0_signoff.txt``. ``make flat-reference`` (section 7) ran
afterwards on the same build.


11. Pins restored: the final layout
===================================

Release 2.0 must keep release 1.2's pins. The partition's pin stage
placed each pin with the pin placer inside its group's region of the west
or east edge, where the logic that it drives pulled it, so the new netlist
had moved 111 of the partition's 122 LEF pins and changed their order on
both edges. The top places its own pins level with the partition's, and
379 of its 878 DEF pins had moved with them. This was found by comparing
the LEF and DEF of ``make fiber-gds`` and ``make top`` at ``39905b2``
(release 1.1's base, whose ECO kept its pins) with those of the layout of
runs H to M, pin by pin, for layer, place and size.

The pins stage now places every signal pin from
``flow/fiber/pin_places.txt``, which ``scripts/pin_table.py`` writes from
release 1.2's pins stage DEF, and refuses a pin outside its group's region
(``a74aae6``). After that change the partition's LEF pins (122 of 122,
with the outline) and the top's DEF pins (878 of 878) equal release 1.2's,
in the same comparison. Nothing else of the flow changed.

============================== ================= =================
Figure                         earlier layout    final layout
                               (runs H and I)    (runs N and O)
============================== ================= =================
partition power                79.006 mW         79.832 mW
partition clock tree power     9.96 mW           11.00 mW
block power                    339.05 mW         342.29 mW
top's own part                 23.02 mW          22.96 mW
partition setup, slow          +0.422 ns         +0.534 ns
partition hold, fast           +0.118 ns         +0.120 ns
top setup, slow                +1.063 ns         +1.173 ns
top hold, fast                 +0.115 ns         +0.111 ns
port registers, partition, top 91, 97 ps         113, 81 ps
static drop, partition         0.053%            0.065% VDD
static drop, top               0.263%, 0.271%    0.275%, 0.244%
spare clusters                 42 and 11         44 and 12
============================== ================= =================

The partition's power rose by 0.83 mW, most of it in the clock tree
(+1.04 mW), which the tool builds anew for the moved port registers; it
stays under the 80.0 mW bar by 0.17 mW. The power tables are those of
``make power-table-fiber power-table-top`` on runs N and O.

``make signoff`` at ``ab01b6e`` passed 18 of its 20 steps. Its two
sign-off steps failed on ``record`` alone at the partition, since
``runs/signoff.csv`` held the earlier layout's figures, and on ``record``
and ``levels`` at the top, whose ``levels`` check reads that partition run.
Runs N and O wrote the final figures (``6ccff80``); run O's ``levels``
failed for the same reason. Runs P and Q at ``6ccff80``, the partition's
into the folder that the top's configuration reads, are the final whole
runs. The own checks of that ``make signoff``: floorplans, equivalence,
scan shift (partition 6,117 flops on chains and 44 spare flops off them,
top 25,888 and 188), the four-state reset, latencies 2, 2 and exactly 2,
the flat bench, the extra cases on the flat netlists, 56 of 56 own
mutants, flat timing, the bus plan, port budgets 48 of 48, the hand-off
set and its read-back, all passed.

Flat timing on the final layout (``make flat-reference``): the flat mean
clock arrival lies 0.215 ns (slow) and 0.058 ns (fast) before the top's
own; ``samples_1`` reads -0.010 ns at the slow corner against it, and every
input stage is positive against the top's own mean, the least +0.194 ns
(slow) and +0.072 ns (fast). Fill as ground wire: partition setup 0.437
to 0.297 ns, hold 0.121 ns unchanged; top setup 1.215 to 1.019 ns, hold
0.091 to 0.092 ns. The kit's extra rules on the final filled GDS
(``--only drc``, four jobs): the partition 3 of 3 items in 2,344 s, the
top 3 of 3 in 1,415 s. The stricter antenna deck of section 8 was not run
again on this layout.

CI in a fresh clone with an empty ``HOME`` at ``ab01b6e`` passed 44 of 45
checks: the floorplan check's planted twin moved ``scan_out[0]`` only if
the pin was ``PLACED``, and the pins stage now fixes every pin.
``3e707a2`` makes the twin match either, and CI then passed 45 of 45 checks in 841 s.

