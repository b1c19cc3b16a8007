..
   ---------------------------------------------------------------------------
   release_1_0.rst: sign-off of release 1.0 at both levels
   ---------------------------------------------------------------------------

=====================
Release 1.0 sign-off
=====================

1. Scope
========

Release 1.0 is commit ``c4aad59``. It holds the partition port budgets
derived again from their measurement in the four placed copies (Fiber
Partition Layout, section 6), with the partition's SDC to match, and so a
partition and a top laid out anew from the same synthesized netlists; and
the top's sign-off fed at both ends of each supply strap, the hookup that
the ASIC can make (section 6). Commit ``359e3bf`` before it had the same
layouts and the top fed along its whole straps.

The runs, in order:

===== ========== ===================================================== ===================================
Run   Tree       Command                                               Result
===== ========== ===================================================== ===================================
A     checkout   ``signoff run signoff/das_fiber.toml --record -j 8``  SIGNOFF PASS, 29 checks, 14
                                                                       figures written, 7 minutes
B     checkout   ``signoff run signoff/das_top.toml --record -j 8``    SIGNOFF PASS, 30 checks, 14
                                                                       figures written, 8 minutes
C     359e3bf    ``make signoff`` in a fresh clone                     17 of 17 steps passed, 18 minutes
D     359e3bf    ``signoff run signoff/das_fiber.toml --release -j 8`` SIGNOFF PASS, 30 checks, 8 minutes
E     359e3bf    ``signoff run signoff/das_top.toml --release -j 8``   SIGNOFF PASS, 31 checks, 8 minutes
F, G  checkout   ``--only ir`` on copies of the top's configuration    section 6
                 with sources at the strap ends
H     checkout   ``signoff run signoff/das_top.toml -j 8``, sources    SIGNOFF PASS, 31 checks, 9 minutes
                 at both strap ends
I     c4aad59    ``make signoff`` in a fresh clone                     17 of 17 steps passed, 20 minutes
J     c4aad59    ``signoff run signoff/das_fiber.toml --release -j 8`` SIGNOFF PASS, 30 checks, 8 minutes
K     c4aad59    ``signoff run signoff/das_top.toml --release -j 8``   SIGNOFF PASS, 31 checks, 9 minutes
===== ========== ===================================================== ===================================

Runs A and B were made in the working checkout on a build of the commit
before ``359e3bf``, which differs from it only by the figures that they
wrote into ``runs/signoff.csv``, and run H on the same build with the
configuration of ``c4aad59``. Runs C to E and I to K were made in fresh
clones with an empty build folder and an empty ``HOME``. Every clone's
final DEFs and GDS equal those of runs A and B byte for byte (MD5 of the
top's DEF ``ae9353c6...``, of its GDS ``c3a1d7f5...``, of the partition's
DEF ``74d1dbd9...``), and the figures of every sign-off run below are
equal to those of runs A and B. Only the top's static drop differs between
the two commits: 0.059% on VDD and 0.057% on VSS fed along the straps
(runs B to E), 0.361% and 0.358% fed at their ends (runs H to K).

2. make signoff
===============

The summary of run I, as ``make signoff`` printed it (run C at ``359e3bf``
gave the same lines, with 400 s for ``signoff-top``):

.. code-block:: text

   PASS  fiber-gds                 55 s
   PASS  views-fiber               11 s
   PASS  top                       27 s
   PASS  signoff-fiber            433 s
   PASS  signoff-top              502 s
   PASS  check-floorplan-fiber      6 s
   PASS  check-floorplan-top        6 s
   PASS  equivalence-fiber         27 s
   PASS  equivalence-top            6 s
   PASS  scan-sim                  18 s
   PASS  reset-sim                 16 s
   PASS  latency-sim                8 s
   PASS  flat-timing               18 s
   PASS  bus-plan                   8 s
   PASS  port-budgets              22 s
   PASS  handoff                   25 s
   PASS  handoff-readback          17 s
   17 passed, 0 failed

The verdict and figure lines of the two whole sign-off runs inside it:

.. code-block:: text

   figures: bench_fiber_channels_per_cycle=2 synth_cells=35102 die_area_um2=1.6688e+06
            core_area_um2=1.6676e+06 cell_area_um2=7.2479e+05 wire_length_um=1.9306e+06
            power_mw=89.346 period_ns=8 setup_slack_ns=0.51605 hold_slack_ns=0.1214
            timed_endpoints=28040 exceptions=12 excepted_endpoints=3306 max_delays_ns=8
   SIGNOFF PASS das_fiber: 30 passed; not applicable: frozen, rebuilt, levels, faults

   figures: bench_fiber_channels_per_cycle=2 synth_cells=4966 die_area_um2=7.7628e+06
            core_area_um2=7.7177e+06 cell_area_um2=1.8747e+05 wire_length_um=1.6144e+06
            power_mw=383.88 period_ns=8 setup_slack_ns=0.79265 hold_slack_ns=0.1261
            timed_endpoints=8378 exceptions=12 excepted_endpoints=1660 max_delays_ns=48
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs passed ``goals`` (die area within 1,669,000 um2 and 7,763,000 um2,
throughput at least 2.0) and ``record`` (16 of 16 figures within 2% of
``runs/signoff.csv``). Items of the whole runs, as the reports give them:

================================== ========================= =========================
Item                               das_fiber                 das_top
================================== ========================= =========================
Setup, func, slow                  +0.516 ns                 +0.793 ns
Hold, func, fast                   +0.121 ns                 +0.126 ns
Setup, shift, slow                 +6.841 ns                 +6.564 ns
Port registers from the mean, slow 69 ps (bar 500 ps)        122 ps (bar 500 ps)
Static drop, VDD / VSS             0.060% / 0.049%           0.361% / 0.358%
Power, typical, workload           89.35 mW                  383.88 mW
Mutants, all / control             30 of 30 / 17 of 20       28 of 30 / 20 of 20
Coverage, lines / branches         100% / 100%               99.8% / 99.5%
================================== ========================= =========================

The notes of both runs are those of earlier records, among them: the kit's
extra DRC rules were not run, as ``decks.extra_rules`` is false in a design
of over 10,000 cells, and density was not checked, as neither
configuration set ``decks.density``; the top's ``drc`` and ``lvs`` take
``das_fiber`` as a black box with its passing run; the top's slack times
the partitions by their Liberty views; ``rtl`` at the partition rests 176
of 19,476 compare points on 20,000 random cycles.

The project's own steps of runs C and I gave: both floorplan checks with no target
missed; both equivalence checks equal to the RTL; every chain shifted
through at its traced length (6,006 flops the longest); no unknown control
output after reset in 4,240 checks; every fixed latency met (2 cycles west
and east on all four fibers, 2 on the raw bus); flat timing per bus with
the worst setup +0.868 ns on the core reset trunk and the worst hold
+0.033 ns on ``raw_in``; the bus plan regenerated equal to the committed
one; every copy of the partition within its port budgets (48 figures); the
hand-off set and its manifest; and the read-back of the top's abstract and
views within 20 ps of the flat run in all 48 port groups (largest 9 ps).

3. Release bars
===============

Runs J and K hold both levels of ``c4aad59`` to the release bars, with
nothing open, as runs D and E did at ``359e3bf``. Run J wrote into
``build/das_fiber/signoff``, which the top's ``levels`` check of run K then
read. Both passed with the figures of section 2 and raised no item, so
``signoff/pending`` has no row at either level. The verdict lines of runs J
and K:

.. code-block:: text

   figures: bench_fiber_channels_per_cycle=2 synth_cells=35102 die_area_um2=1.6688e+06
            ... setup_slack_ns=0.51605 hold_slack_ns=0.1214 ...
   SIGNOFF PASS das_fiber: 30 passed; not applicable: frozen, rebuilt, levels, faults

   figures: bench_fiber_channels_per_cycle=2 synth_cells=4966 die_area_um2=7.7628e+06
            ... setup_slack_ns=0.79265 hold_slack_ns=0.1261 ...
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release the coverage and mutant bars bind on the project's own bench
alone, and the notes say they were met by it (partition lines and branches
100%, mutants 100% and 85%; top 99.8% and 99.5%, 93.3% and 100%). The
notes that say what the release left out:

.. code-block:: text

   drc  note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
   drc, lvs (das_top)
        note: black boxes, not checked inside: das_fiber (passed in build/das_fiber/signoff/report.json)

4. Partition budgets
====================

Before this release the partition's budgets were those sized from the
floorplan. ``make port-budgets`` on the layouts of the run records
"das_fiber third sign-off" and "das_top sign-off, 3" failed 10 of 48 figures:

.. code-block:: text

   FAIL u_fiber0 scan_in* shift latest: 16.266 ns at u_fiber0/scan_in[0] (clk, slow) against 4.0 ns
   FAIL u_fiber0 scan_out* shift latest: 17.079 ns at u_fiber0/scan_out[0] (clk, slow) against 4.5 ns
   FAIL u_fiber2 res* func earliest: -0.017 ns at u_fiber2/res_phase[12] (clk, fast) against 0.0 ns
   FAIL u_fiber3 res* func earliest: -0.009 ns at u_fiber3/res_phase[15] (clk, fast) against 0.0 ns
   ...  the scan ports of u_fiber1 to u_fiber3 alike
   budgets: 38 passed, 10 failed, 48 untimed by design

The scan budgets held in shift mode at the 8 ns figures of the samples and
results, although the top gives the die's scan pins 16 ns of the 40 ns shift
period, and the results of two copies were held 17 ps and 9 ps short of the
hold side. The budgets were derived again (Fiber Partition Layout, section
6.3): scan ports 20 ns in shift mode, the results' hold side -0.1 ns, and
the partition's SDC to match. The first rebuild then put ``scan_in[0]`` of
``u_fiber0`` less than 1 ps outside a hold side of 0.0 ns in shift mode:

.. code-block:: text

   FAIL u_fiber0 scan_in* shift earliest: -0.000 ns at u_fiber0/scan_in[0] (clk, fast) against 0.0 ns
   budgets: 47 passed, 1 failed, 48 untimed by design

so the scan inputs got -0.1 ns on the hold side too, which the partition's
hold repair now covers in func mode. The second rebuild is this release:

.. code-block:: text

   budgets: 48 passed, 0 failed, 48 untimed by design

The partition's layout changed only by repair (the synthesized netlist is
the same, MD5 ``3c821f35...``): setup went from +0.509 ns to +0.516 ns and
hold from +0.105 ns to +0.121 ns, and at the top setup went from +0.912 ns
to +0.793 ns (``u_result2.window_log[2]`` to ``u_result2.out_phase[25]``)
and hold from +0.102 ns to +0.126 ns.

5. Antennas and density
=======================

The sign-off command does not see antennas on nets that cross a partition's
edge. The kit's antenna deck, made stricter so that only a diode on the net
itself counts (as in the run record "das_top sign-off, 2", section 3, from
a copy of the deck outside the repository), was run on the release's top
GDS, in which the partitions are merged. It ran every one of its 31 rule
tables, took 15 minutes on three threads, and gave no marker.

.. code-block:: text

   klayout -b -r strict.drc -rd input=top.gds -rd topcell=das_top \
       -rd report=antenna.lyrdb -rd threads=3
   antenna.lyrdb: 31 categories, 0 items

Density was not checked by the sign-off command, because neither
configuration set ``decks.density``. (An earlier version of this record said
that the command leaves density out on a design of this size. That is
wrong: only the kit's extra rules are left out above 10,000 cells.) The
kit's density deck was run by itself on the same GDS, in 17 minutes on four
threads. The block holds no fill, and the deck failed:

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=top.gds \
       --topcell=das_top --density_only --density_thr=4
   Activ      Density % = 34.63%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 20.68%  [Min = 15.00%]
   Metal1     Density % = 31.34%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 17.01%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 22.61%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 17.86%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 14.53%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 13.18%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 39.45%  [Min = 25.00%,  Max = 70.00%]
   Violated rules: AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c (global, one each),
                   M2Fil.h 39, M3Fil.h 18, M4Fil.h 33, M5Fil.h 39 (800 x 800 um windows)

Fill is not part of this release. The Integration Notes, section 3, give the
figures and leave the fill inside the outline to the ASIC's fill step.

6. Static drop at the hookup
============================

The top's configuration first fed each supply net over its block pins, the
98 TopMetal2 straps, as ideal sources along their whole length, and gave
0.059% on VDD and 0.057% on VSS (runs B to E). The
ASIC can reach the straps only at their ends (Integration Notes, section
4.1), so two runs of the ``ir`` check alone (F and G) were made on copies of the
configuration with ``[power] sources`` at the strap ends, on the same
layout, kept outside the repository:

.. code-block:: text

   signoff run build/scratch/das_top_both_ends.toml --only ir -j 4   (both ends, 196 points a net)
   drop/VDD 0.36108 % (at most 1.5), 4.33 mV at raw_lane_1933678 (2467.18, 1110.83)
   drop/VSS 0.35842 % (at most 1.5), 4.3 mV at raw_lane_1783393 (2383.08, 1107.92)

   signoff run build/scratch/das_top_west_end.toml --only ir -j 4    (west ends, 98 points a net)
   drop/VDD 0.63517 % (at most 1.5), 7.62 mV at raw_lane_1663161 (3537.1, 1118.39)
   drop/VSS 0.60908 % (at most 1.5), 7.31 mV at raw_lane_1733294 (3622.92, 1114.72)

In the west-fed run the lowest voltage of the top's cells, taken in bins of
500 um, fell from 1.1978 V at the west end to 1.1924 V at x 3,000 to
3,500 um and rose again to 1.1937 V at the east end. The current that the
VDD straps carry along TopMetal2, summed over the 98 straps
(``ir/VDD.current.csv``), fell from 179 mA at x 250 um to 23 mA at x 750 um
and 7 mA at x 1,250 um, although the block draws 320 mA over its whole
length. The rest leaves the straps over the partitions' west ends and
reaches the east through the partitions, whose supply pins the analysis
joins inside each block, so the figures at the top are optimistic. The hand estimate of the Integration Notes,
section 4.3, bounds them from above by the TopMetal2 straps alone: about
0.86% with both ends fed and 3.4% with one end.

The sources at both ends were then put into ``signoff/das_top.toml``
(``c4aad59``), so that the top's sign-off judges the hookup that the ASIC
will make, and runs H to K gave the figures of run F.

7. Hand-off set
===============

``make handoff`` in run I wrote the set below into ``build/handoff/``, with
its manifest (``MANIFEST.tsv``). The checksums are SHA-256, shortened here
to their first 16 digits.

.. code-block:: text

   das_fiber/das_fiber.gds        layout        -        50711502  0dd21d405e1abed5
   das_fiber/das_fiber.lef        abstract      -           58314  4199c0ed794b8730
   das_fiber/das_fiber.v          netlist       -         5477087  9df5367c76010be9
   das_fiber/das_fiber_fast.lib   timing        fast       413323  1e0dd65e7714bfd7
   das_fiber/das_fiber_fast.spef  parasitics    fast     56065538  b9caa43dfab623e5
   das_fiber/das_fiber_func.sdc   constraints   func        57778  a6a7117426b6697b
   das_fiber/das_fiber_shift.sdc  constraints   shift       57783  06bd2208f9ab17ec
   das_fiber/das_fiber_slow.lib   timing        slow       408578  6b9944a1ad4d1ce4
   das_fiber/das_fiber_slow.spef  parasitics    slow     56065538  7b09e126d13be1fc
   das_fiber/das_fiber_typ.lib    timing        typ        408298  0f195c0d0dc4357a
   das_fiber/das_fiber_typ.spef   parasitics    typ      56065537  bc55b638ed724b32
   das_top/das_top.gds            layout        -        69515546  a038a8c7cf485ebd
   das_top/das_top.lef            abstract      -          357429  90617c8ae0d67cc5
   das_top/das_top.v              netlist       -         1169661  799703032ba3c531
   das_top/das_top_fast.lib       timing        fast      2916366  c8296ea0bb2f6616
   das_top/das_top_fast.spef      parasitics    fast     14436815  737eaf41a5b737f2
   das_top/das_top_func.sdc       constraints   func       402112  b4dd90003803d96e
   das_top/das_top_shift.sdc      constraints   shift      402126  f7a380d44dab61e7
   das_top/das_top_slow.lib       timing        slow      2893174  c0a4f50232de3bff
   das_top/das_top_slow.spef      parasitics    slow     14436815  57c7d45649cc72a0
   das_top/das_top_typ.lib        timing        typ       2933141  d2af709c5b02672b
   das_top/das_top_typ.spef       parasitics    typ      14436814  4ccc2fda2a900ec5
   bus_plan.rst                   bus plan      -           10669  8e04fa192dc0aa31
   port_budgets.rst               port budgets  -            3983  18630a899022f91c
   port_budgets.tsv               port budgets  -           14405  326ec6417bb2c945

8. Earlier runs of this round
=============================

Before the budgets were derived again, the layouts of the run records
"das_fiber third sign-off" and "das_top sign-off, 3" passed a whole run at the
partition with the die-area goals in (SIGNOFF PASS, 30 checks), and
``signoff run --release`` at both levels (SIGNOFF PASS, 30 checks at the
partition and 31 at the top, top setup +0.912 ns, hold +0.102 ns,
383.66 mW). No release item was raised. Their logs were kept on a build
machine that has since been replaced, so only these lines stand.

9. CI
=====

``.ci/run`` in fresh clones with an empty ``HOME``: 35 of 35 checks passed
at ``766e970`` (8 minutes), whose build inputs are those of ``359e3bf``, and
again at ``c1e08cd`` (7 minutes), which holds the configuration of
``c4aad59``. The new port-budget and hand-off checks and their failing twins
are among them.

10. Not run
===========

- The kit's extra DRC rules at either level.
- Density within the sign-off command, which neither configuration asked
  for (section 5 gives the deck's own run).
- DRC and LVS of the top with the partitions flattened in.
- Flat timing by the sign-off command; the flat timing is the project's own
  (``make flat-timing``).
