..
   ---------------------------------------------------------------------------
   release_1_0.rst: sign-off of release 1.0 at both levels
   ---------------------------------------------------------------------------

=====================
Release 1.0 sign-off
=====================

1. Scope
========

Release 1.0 is commit ``359e3bf``. It holds the partition port budgets
derived again from their measurement in the four placed copies (Fiber
Partition Layout, section 6), with the partition's SDC to match, and so a
partition and a top laid out anew from the same synthesized netlists.
Every figure below was made at that commit.

The runs, in order:

===== ========== ===================================================== ===================================
Run   Folder     Command                                               Result
===== ========== ===================================================== ===================================
A     main       ``signoff run signoff/das_fiber.toml --record -j 8``  SIGNOFF PASS, 29 checks, 14
                                                                       figures written, 7 minutes
B     main       ``signoff run signoff/das_top.toml --record -j 8``    SIGNOFF PASS, 30 checks, 14
                                                                       figures written, 8 minutes
C     clone      ``make signoff``                                      17 of 17 steps passed, 18 minutes
D     clone      ``signoff run signoff/das_fiber.toml --release -j 8`` SIGNOFF PASS, 30 checks, 8 minutes
E     clone      ``signoff run signoff/das_top.toml --release -j 8``   SIGNOFF PASS, 31 checks, 8 minutes
===== ========== ===================================================== ===================================

Runs A and B were made in the working checkout on a build of the commit
before ``359e3bf``, which differs from it only by the figures that they
wrote into ``runs/signoff.csv``. Runs C to E were made in a fresh clone of
``359e3bf`` with an empty build folder and an empty ``HOME``. The clone's
final DEFs and GDS equal those of runs A and B byte for byte (MD5 of the
top's DEF ``ae9353c6...``, of its GDS ``c3a1d7f5...``, of the partition's
DEF ``74d1dbd9...``), and the figures of every sign-off run below are
equal to those of runs A and B.

2. make signoff
===============

The summary of run C, as ``make signoff`` printed it:

.. code-block:: text

   PASS  fiber-gds                 52 s
   PASS  views-fiber               11 s
   PASS  top                       25 s
   PASS  signoff-fiber            421 s
   PASS  signoff-top              400 s
   PASS  check-floorplan-fiber      5 s
   PASS  check-floorplan-top        5 s
   PASS  equivalence-fiber         20 s
   PASS  equivalence-top            4 s
   PASS  scan-sim                  20 s
   PASS  reset-sim                 14 s
   PASS  latency-sim                7 s
   PASS  flat-timing               18 s
   PASS  bus-plan                   7 s
   PASS  port-budgets              21 s
   PASS  handoff                   22 s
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
Static drop, VDD / VSS             0.060% / 0.049%           0.059% / 0.057%
Power, typical, workload           89.35 mW                  383.88 mW
Mutants, all / control             30 of 30 / 17 of 20       28 of 30 / 20 of 20
Coverage, lines / branches         100% / 100%               99.8% / 99.5%
================================== ========================= =========================

The notes of both runs are those of earlier records, among them: the kit's
extra DRC rules and density were not run, as ``decks.extra_rules`` is
false in a design of over 10,000 cells; the top's ``drc`` and ``lvs`` take
``das_fiber`` as a black box with its passing run; the top's slack times
the partitions by their Liberty views; ``rtl`` at the partition rests 176
of 19,476 compare points on 20,000 random cycles.

The project's own steps of run C gave: both floorplan checks with no target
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

Runs D and E hold both levels to the release bars, with nothing open. Run
D wrote into ``build/das_fiber/signoff``, which the top's ``levels`` check
of run E then read. Both passed with the figures of section 2 and raised no
item, so ``signoff/pending`` has no row at either level.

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

5. Antennas at the partition edges
==================================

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

6. Earlier runs of this round
=============================

Before the budgets were derived again, the layouts of the run records
"das_fiber third sign-off" and "das_top sign-off, 3" passed a whole run at the
partition with the die-area goals in (SIGNOFF PASS, 30 checks), and
``signoff run --release`` at both levels (SIGNOFF PASS, 30 checks at the
partition and 31 at the top, top setup +0.912 ns, hold +0.102 ns,
383.66 mW). No release item was raised. Their logs were kept on a build
machine that has since been replaced, so only these lines stand.

7. CI
=====

``.ci/run`` in a fresh clone of ``766e970``, the commit that brought this
record and differs from ``359e3bf`` only in documents and run records, with
an empty ``HOME``: 35 of 35 checks passed in 8 minutes, the new port-budget
and hand-off checks and their failing twins among them.

8. Not run
==========

- The kit's extra DRC rules and its density check, at either level.
- DRC and LVS of the top with the partitions flattened in.
- Flat timing by the sign-off command; the flat timing is the project's own
  (``make flat-timing``).
