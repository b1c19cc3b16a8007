..
   ---------------------------------------------------------------------------
   release_1_1.rst: sign-off of release 1.1 at both levels
   ---------------------------------------------------------------------------

=====================
Release 1.1 sign-off
=====================

1. Scope
========

Release 1.1 is commit ``184dcb8``. It holds the layouts of release 1.0
with three additions and no change of function: spare-cell clusters at
both levels, decap cells in the top's free sites, and fill in the GDS of
both levels. The sign-off configurations now check density
(``decks.density = true``), and variants with ``_extra`` in their names run
the kit's extra DRC rules, which the release configurations leave out.

The runs, in order:

===== ========== ======================================================== ====================================
Run   Tree       Command                                                  Result
===== ========== ======================================================== ====================================
A     checkout   ``signoff run signoff/das_top.toml --only drc,lvs,...``  top with decaps, unfilled: drc
                                                                          fails on density alone
B     checkout   ``signoff run signoff/das_fiber.toml``                   SIGNOFF FAIL: rule TM2.c alone
C     checkout   ``signoff run signoff/das_fiber.toml``                   SIGNOFF PASS, 30 checks, 8 minutes
D     checkout   ``signoff run signoff/das_top.toml``                     SIGNOFF PASS, 31 checks, 29 minutes
E     checkout   ``signoff run signoff/das_fiber_extra.toml -j 6``        SIGNOFF PASS, 30 checks, 862 rules,
                                                                          41 minutes
F     checkout   ``signoff run signoff/das_top_extra.toml -j 6``          not completed: parts killed for
                                                                          memory (section 5)
G     184dcb8    ``make signoff`` in a fresh clone, twice                 16 of 17 (top run killed for memory),
                                                                          then 17 of 17, 39 minutes
H     184dcb8    ``signoff run signoff/das_fiber.toml --release -j 4``    SIGNOFF PASS, 29 checks, 19 minutes
I     184dcb8    ``signoff run signoff/das_top.toml --release -j 4``      SIGNOFF PASS, 30 checks, 32 minutes
J     checkout   ``signoff run signoff/das_top_extra.toml -j 4``, alone   no verdict on the extra rules: parts
                                                                          killed for memory (section 5)
K     5c18cf4    ``signoff run signoff/das_fiber.toml --record -j 4``     SIGNOFF PASS, 29 checks (section 9)
L     5c18cf4    ``signoff run signoff/das_top.toml --record -j 4``       SIGNOFF PASS, 30 checks, 27 minutes
M     5c18cf4    ``make signoff`` with its 15 other steps                 15 of 15 (section 9)
N     5c18cf4    the kit's antenna deck, made stricter, on the top GDS    31 rule tables, no marker (section 9)
===== ========== ======================================================== ====================================

Runs A to F and J were made in the working checkout; runs K to N at the
commit after the release (section 9). Runs C to F read the
layouts of the release commit: the commits after C and D changed only the
project's own checks' handling of the spares' open outputs, the bus plan
and documents, none of them a layout input, and an edit of the fill
script that leaves its output the same (both versions wrote the same bytes
for the partition). Runs G to I were made in a
fresh clone with an empty build folder and an empty ``HOME``. The clone's final DEFs equal those of the
checkout byte for byte (MD5 ``761fcbf1...`` partition, ``5755ad69...``
top), and so does the filled top GDS (``06ddd598...``), which holds the
partition's filled GDS. The partition's own filled GDS differs from the
checkout's only in the time stamps that ``strap_fill.py`` writes into its
header and structures.

2. Changes and their cost
=========================

2.1 Spare cells
---------------

Each level has spare clusters (two NAND2, two NOR2, two inverters, a
MUX2, an XOR2, a buffer and a reset flop, inputs on tie cells, outputs
open), placed on free sites after detailed placement and before the clock
tree (Fiber Partition Layout, section 11, and Top-Level Floorplan, section
10). The stages report:

.. code-block:: text

   das_fiber  43 clusters, 430 spare cells and 172 ties, 1.11% of 38784 logic cells
              worst distance 149.1 um for u_engine, u_average, u_regs; 291.0 um for every logic cell
   das_top    10 clusters, 100 spare cells and 40 ties, 1.09% of 9138 logic cells
              worst distance 259.9 um for u_result*, u_sample*, u_top_regs, u_ring_node;
              281.7 um for the columns' cells

The sign-off command takes them with no ``[[allow]]`` entry: ``structure``
found no constant output, unread input or undriven net, and ``equiv`` and
``rtl`` passed with the 53 spare flops in. The project's scan flush lists
the spare flops apart and fails a chain that runs through one.

The fixed clusters take sites that the tree builder used before, and it
built a longer tree around them: the partition's mean clock latency rose
from 1.924 to 2.144 ns at the slow corner. Run A, with the decaps but no
spares, gave the slack of release 1.0 to the picosecond, so the changes
below come from the spares.

- Partition, setup in func mode: 0.516 to 0.467 ns (49 ps), still on a
  bank read into ``u_engine.slot[*].read_word`` (``u_bank0`` ``A_DOUT[22]``
  now, ``u_bank3`` ``A_DOUT[42]`` before).
- Partition, recovery in shift mode: 2.636 to 1.961 ns (675 ps), now from
  ``rst_n`` to the reset pin of ``u_cordic.stage_filter[1][3]`` against the
  8 ns maximum delay of the shift-mode reset bypass. The path runs through
  30 buffers that repair strung along the reset net, ending in five
  ``sg13g2_buf_1`` with fanouts of 4 to 8, which take 1.7 ns of its 5.73
  ns. It was ``u_delay.line[27][22]`` before.
- Top, recovery in func mode: 0.818 to 0.704 ns (114 ps), now from
  ``u_core_reset_sync.release_out`` in the west column to
  ``u_result3.out_pulse`` in the east column, across the core reset trunk.
  The top's tree is balanced to the partitions' later clock, and the
  launch reaches the synchronizer at 2.60 ns through a chain of 16 single
  buffers. The worst data setup rose from 0.793 to 1.104 ns, so the
  recovery is now the top's worst figure.

Hold moved by 13 ps at most at either level, and every slack is positive.

2.2 Decap cells
---------------

The top fills every gap of four sites or more with ``sg13g2_decap_8`` and
``sg13g2_decap_4`` ahead of the detailed route (Top-Level Floorplan,
section 11). Run A, on the unfilled top with them, found no M1.b marker
and failed on density alone, and the die's Activ density rose from 34.63%
to 35.81%, above the kit's 35%, which fill could not have reached in the
top's rows.

2.3 Fill
--------

Fill is drawn into the final GDS of each level by ``flow/common/fill.py``
(Fiber Partition Layout, section 12, and Top-Level Floorplan, section 12).
Run B failed only on the partition's TopMetal2, which the partition does
not use:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 547 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2508.48, 166.32) in das_fiber

The kit's density deck judges the partition as a die of its own. Its
TopMetal2 belongs to the top's straps, whose gaps are too narrow for the
kit's filler, so the partition's fill now lies on every second strap line,
where the top's strap covers and joins it (``flow/fiber/strap_fill.py``).
Run C passed with it, and run D found no marker of the filler rules
against the straps.

3. Densities
============

The fill steps of the release build report the global densities below,
over each level's outline. The partition's lowest 800 um window is
clipped to its 333 um height.

=========  ================  ================  ================  ================
Layer      das_fiber before  das_fiber after   das_top before    das_top after
=========  ================  ================  ================  ================
Activ      35.86%            36.88%            35.81%            36.80%
GatPoly    19.73%            19.73%            20.96%            20.96%
Metal1     33.86%            41.30%            34.32%            42.15%
Metal2     19.36%            38.68%            17.01%            41.47%
Metal3     23.98%            39.14%            22.61%            39.22%
Metal4     20.26%            42.33%            17.86%            43.69%
Metal5     14.73%            40.97%            14.53%            40.28%
TopMetal1  13.34%            31.40%            13.18%            29.05%
TopMetal2  0%                29.83%            39.45%            52.11%
=========  ================  ================  ================  ================

The lowest windows after fill are 30.7% (partition, Metal5) and 30.3%
(top, Metal5), the highest 45.7% and 47.5% (Metal4), against the kit's 25%
and 75%. The top's "before" column is the unfilled die with its decaps.

The kit's density deck drops every window that reaches past the die, and
the partition is 333 um high, so no window of the partition is judged by
the sign-off command at the partition's level. The top's run judges the
windows of the merged die, partitions included.

4. Timing with the fill
=======================

The sign-off extraction reads the database, which holds no fill, so the
sign-off figures are those without fill. ``make fill-timing-fiber`` and
``make fill-timing-top`` extract once more with every fill shape added as
wire of the ground net, which gives more capacitance than floating fill,
and time the 20 worst endpoints with and without it:

.. code-block:: text

   12_final_fill_slow  setup  boxes 298841  worst 0.462 -> 0.328 ns  (-134 ps)
   12_final_fill_fast  hold   boxes 298841  worst 0.123 -> 0.127 ns  (+4 ps)
   8_final_fill_slow   setup  boxes 230361  worst 0.698 -> 0.515 ns  (-183 ps)
   8_final_fill_fast   hold   boxes 230361  worst 0.084 -> 0.087 ns  (+2 ps)

The largest loss at the partition is on ``u_engine.slot[0].unwrap_offset``
(-116 ps) and at the top on the core reset's recovery into ``u_result3``
(-183 ps), whose trunk is the longest net there. The setup slack left
covers both, and hold gets better, since the fill slows the early paths
too. The top's run uses the partitions' views, which hold no fill, and the
partition's run covers the inside.

5. Extra DRC rules
==================

The variants ``signoff/das_fiber_extra.toml`` and
``signoff/das_top_extra.toml`` hold the release configurations with
``decks.extra_rules = true``. Runs E and F ran them whole on the filled
layouts of the release, side by side in the background, each with six
cores, so that the kit's extra deck ran in six parts at once.

Run E, the partition, passed. Its ``drc`` ran 862 of the kit's rules
against 590 in the release configuration, and the density deck, and found
no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2467 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   SIGNOFF PASS das_fiber: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole run took 41 minutes, 33 of them in the longest part of the extra
deck (the rules that the command does not split off).

Run F, the top, did not complete, and the kit's extra rules are not judged
at the top in this release. The command cuts the extra deck into six
parts on a die of this size and runs four KLayout processes at a time,
each holding 3 to 11 GB. With runs G, H and I on the machine at the same
time, the kernel killed three of the extra parts
for memory (the part that holds every extra rule not split off, which
includes the filler widths and spaces, and the latch-up parts LU.d and
LU.c) and the front-end part of the main deck, between 22:17 and 22:56.
The back-end part of the main deck, which run D had passed, was then
stopped by hand to keep run G's memory. The run was then
stopped at 23:13, with the parts for LU.a, LU.d1 and the extra metal and
via rules still running, to free the machine for run G and the CI run of
the release, so it gave no verdict. A clean run needs the machine to
itself: the top's extra deck in four lanes holds about 35 GB.

Run J ran the top's variant once more, whole, at ``-j 4``, with nothing
else on the machine (00:15 to 02:44 on 23 December). It gave
no verdict on the extra rules either:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 9321 s
           error run: klayout exited with -9: no output; see .../drc/extra4.log
   SIGNOFF FAIL das_top (not signed off): 27 passed; failed: drc, lvs, levels, record; ...

The kernel killed KLayout processes for memory at 01:01 (20.5 GB
resident), 01:35 (12.8 GB) and 02:02 (12.2 GB), while the bench, mutant
and gate-level simulations of the same run held another 6 GB. Three parts
of the extra deck gave no output: the part that holds every extra rule the
command does not split off (the filler widths and spaces among them), the
LU.d1 part and the LU.c/LU.c1 part. These parts completed and reported no
marker of the kit's rules:

=========================================== ================ =============
Part                                        Time             Markers
=========================================== ================ =============
main deck, front end (tiled)                2,194 s          0
main deck, back end (tiled)                 2,192 s          0 counted [1]_
main deck, wells                            479 s            0
density                                     1,207 s          0
extra, LU.a                                 4,025 s          0
extra, LU.d                                 6,496 s          0
extra, metal, via, slot and metal fill      2,387 s          0 (88 rules)
=========================================== ================ =============

.. [1] The back end's report holds 16,384 ``metal1_pin_Offgrid`` markers
   (16 SRAMs times the 1,024 that the kit's own runner finds in the SRAM's
   cell, run record ``release_1_2``, section 7, so not a cut-off list),
   every one of them on one of the kit's SRAMs inside
   the four partitions, which the command takes as black boxes judged by
   their own run. The top's back end in the release configuration (the
   whole run of ``make signoff`` in the checkout) reports none of them, so
   they come from the extra-rules setting of the main deck; the partition's
   run E, with the same setting, reported none, since there the SRAMs are
   black boxes. That release-configuration run reports 8 ``M2.b`` markers
   instead, at the same two places in each copy of the partition, on the
   Metal2 pad of a Via1 in its bottom row (partition coordinates 4071.46,
   2.375 and 4748.77, 5.98), which the partition's own runs do not report.
   The command leaves them out as inside a black box. At the first place
   the reduced copy of the partition in that run's ``drc/checked.gds``
   draws the via's Metal2 pad 0.20 um high (y 2.42 to 2.62) where the
   partition's GDS has 0.29 um (2.375 to 2.665), which leaves a 45 nm jog.
   In the filled GDS the Metal2 at both places is the same in the partition
   and in the top (KLayout XOR of a 4 um window: no difference), and a
   merged-region check there finds no Metal2 space or notch under 0.21 um.

The ``lvs``, ``levels`` and ``record`` failures of run J have one cause,
not in the layout: the partition's filled GDS had been written again after
its last whole run in the checkout, and ``strap_fill.py`` wrote time stamps
into it, so its checksum changed and the top's run found no run of the
partition on that file (``lvs``: "nothing shows that this macro is clean";
``levels``: "no run of its own has judged this GDS"). Without that run the
partitions' power is left out of the top's total (26.51 mW against
383.88 mW recorded), which failed ``record``. Section 9 gives the fix and
the runs after it.

The parts of the top's extra deck scale far beyond the die's area. Against
the partition's run E (1.67 mm2) the top (7.76 mm2) took 22 times as long
for LU.a, 12 times for LU.d and 8.5 times for the metal and via part. The
part that was killed holds the rules that took the partition 2,077 s, the
longest of run E; at the same ratios it needs 5 to 13 hours on one thread,
above 20 GB. Run flat in one thread, it does not fit in a working session
on this machine, so the kit's extra rules stay not judged at the top; the
parts that did complete found no marker.

The filler rules of the extra deck were run on the partition in run E and
passed. At the top they were not run by the sign-off command; the top's
fill uses the same script and values as the partition's.

6. make signoff and release bars
================================

Run G first gave 16 of 17 steps: the top's whole sign-off run was killed
by the kernel for memory 691 s into it, with its decks still running, while runs F and I
shared the machine with it (47 GB, six KLayout deck runs on the die at
once). Every other step passed:

.. code-block:: text

   PASS  fiber-gds                155 s
   PASS  views-fiber               10 s
   PASS  top                      289 s
   PASS  signoff-fiber            504 s
   FAIL  signoff-top              691 s   make[1]: *** [Makefile:47: signoff-top] Killed
   PASS  check-floorplan-fiber     11 s
   ...   the rest passed, as below
   16 passed, 1 failed

The second ``make signoff`` in the same clone, on the build that the
first one had made from the empty folder (so the layout steps found their
stamps current), passed every step:

.. code-block:: text

   PASS  fiber-gds                  6 s
   PASS  views-fiber                4 s
   PASS  top                        6 s
   PASS  signoff-fiber            562 s
   PASS  signoff-top             1648 s
   PASS  check-floorplan-fiber      5 s
   PASS  check-floorplan-top        5 s
   PASS  equivalence-fiber         21 s
   PASS  equivalence-top            5 s
   PASS  scan-sim                  16 s
   PASS  reset-sim                 14 s
   PASS  latency-sim                9 s
   PASS  flat-timing                5 s
   PASS  bus-plan                   4 s
   PASS  port-budgets               4 s
   PASS  handoff                    8 s
   PASS  handoff-readback           4 s
   17 passed, 0 failed

Its two whole runs gave SIGNOFF PASS with the figures of runs C and D
(das_fiber 29 checks, das_top 30, ``lock`` not applicable in the clone).
The project's own steps gave: both floorplan checks with no target missed;
both equivalence checks equal to the RTL with the spare flops in; every
chain shifted through at its traced length with 43 spare flops in the
partition and 182 at the top listed apart; no unknown control output after
reset; every fixed latency met; flat timing per bus with the worst setup
+0.698 ns on the core reset trunk and the worst hold +0.022 ns on
``samples_3``; the bus plan generated equal to the committed one; every
copy of the partition within its port budgets (48 figures, smallest
margin 38 ps); and the read-back of the top's abstract and views within
20 ps of the flat run in all 48 port groups (largest 8 ps).

The CI run of the release (``bash .ci/run`` in another fresh clone at
``184dcb8``, with an empty ``HOME``) passed 35 of 35 checks in 15 minutes.

``make handoff`` wrote the set below, with its manifest. The checksums
are SHA-256, shortened to their first 16 digits.

.. code-block:: text

   das_fiber/das_fiber.gds        layout        -          70370832  5ae0868b2779e77c
   das_fiber/das_fiber.lef        abstract      -             58625  ab4e6206d7fb063d
   das_fiber/das_fiber.v          netlist       -           5533410  66fdfcb1c36c8039
   das_fiber/das_fiber_fast.lib   timing        fast         414574  3e3e45ea3a8d6305
   das_fiber/das_fiber_fast.spef  parasitics    fast       56501199  157115953be7bcb9
   das_fiber/das_fiber_func.sdc   constraints   func          57590  f92c3bf1d6faf9b2
   das_fiber/das_fiber_shift.sdc  constraints   shift         57595  61d3f4a60545b600
   das_fiber/das_fiber_slow.lib   timing        slow         409789  a95984354c8a1a2d
   das_fiber/das_fiber_slow.spef  parasitics    slow       56501199  737e65d39b51d0dc
   das_fiber/das_fiber_typ.lib    timing        typ          407976  f3c13dcea60213f7
   das_fiber/das_fiber_typ.spef   parasitics    typ        56501198  9d413695d967070c
   das_top/das_top.gds            layout        -         104529568  5fc911c9b4e71a58
   das_top/das_top.lef            abstract      -            357006  f8caad70b3889bec
   das_top/das_top.v              netlist       -           1176802  c16ae03d8e45151c
   das_top/das_top_fast.lib       timing        fast        2919384  98876fa55001a831
   das_top/das_top_fast.spef      parasitics    fast       14334834  a53186246b749e9c
   das_top/das_top_func.sdc       constraints   func         373540  8d9022ec520b5533
   das_top/das_top_shift.sdc      constraints   shift        373554  11b39df1074f3891
   das_top/das_top_slow.lib       timing        slow        2881323  2a7ff887cd79a971
   das_top/das_top_slow.spef      parasitics    slow       14334834  5fdbb2ed9216afb9
   das_top/das_top_typ.lib        timing        typ         2936614  6895b632d4897a48
   das_top/das_top_typ.spef       parasitics    typ        14334833  e3ae8054e1f0b93c
   bus_plan.rst                   bus plan      -             10689  b36fc3e7447a763a
   port_budgets.rst               port budgets  -              3983  9f088058fc374238
   port_budgets.tsv               port budgets  -             14419  b4be51dd8dc2f3aa

Runs H and I, in the same clone, hold both levels to the release bars with
nothing open. Run I read the partition's whole run of the first
``make signoff`` for its ``levels`` check:

.. code-block:: text

   figures: ... power_mw=89.193 period_ns=8 setup_slack_ns=0.46739 hold_slack_ns=0.12051 ...
   SIGNOFF PASS das_fiber: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   figures: ... power_mw=383.28 period_ns=8 setup_slack_ns=0.70441 hold_slack_ns=0.13855 ...
   SIGNOFF PASS das_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in the clone, which has no lock folder beside
it; it passed in runs C and D. The notes that say what the release left
out:

.. code-block:: text

   drc  note: the kit's extra rules were not run: this is a release of over 10,000 cells
   drc, lvs (das_top)
        note: black boxes, not checked inside: das_fiber (passed in build/das_fiber/signoff/report.json)

7. Figures, 1.0 against 1.1
===========================

The table compares the whole sign-off runs of release 1.0 with runs C and
D, and the project's own steps.

================================== ================ ================ ================ ================
Item                               das_fiber 1.0    das_fiber 1.1    das_top 1.0      das_top 1.1
================================== ================ ================ ================ ================
Setup and recovery, func, slow     +0.516 ns        +0.467 ns        +0.793 ns        +0.704 ns
Hold, func, fast                   +0.121 ns        +0.121 ns        +0.126 ns        +0.139 ns
Setup, shift, slow                 +6.841 ns        +6.795 ns        +6.564 ns        +6.561 ns
Recovery, shift, slow              +2.636 ns        +1.961 ns        +29.782 ns       +29.490 ns
Port registers from the mean       69 ps            106 ps           122 ps           141 ps
Static drop, VDD / VSS             0.060% / 0.049%  0.056% / 0.051%  0.361% / 0.358%  0.351% / 0.326%
Power, typical, workload           89.35 mW         89.19 mW         383.88 mW        383.28 mW
Placed cells                                        41,590                            10,186
Flat setup, worst bus              .                .                +0.868 ns        +0.698 ns
Flat hold, worst bus               .                .                +0.033 ns        +0.022 ns
Port budgets, smallest margin      28 ps            38 ps            .                .
Read-back, largest difference      .                .                9 ps             8 ps
================================== ================ ================ ================ ================

The figures of release 1.0 are those of its record. The flat hold on
``samples_3`` (22 ps), the budgets and the read-back are the project's own
steps (section 6).

8. Not run
==========

- The kit's extra DRC rules at the top: two runs (F and J) did not
  complete, and three of the extra deck's six parts never gave a result
  there (section 5).
- The top's ``drc`` and ``lvs`` with the partitions flattened in: they take
  ``das_fiber`` as a black box with its passing run.
- Crosstalk delay with the fill floating. Section 4 bounds the capacitance
  only.
- The partition's density windows, which the kit's deck does not judge at
  that level (section 3).
- ``--record`` at the release commit: runs A to J passed ``record``
  against the figures of release 1.0; runs K and L wrote the release's
  figures after it (section 9).

9. After the release
====================

Run J's ``levels`` and ``lvs`` failures (section 5) came from
``flow/fiber/strap_fill.py``, which wrote GDS time stamps into the
partition's filled GDS, so that every rebuild of that file changed its
checksum and orphaned the partition's last sign-off run. Commit
``5c18cf4`` writes it without them. Two rebuilds then gave the same file
(MD5 ``1bb39faf...``), and KLayout's layout compare found it equal, in
every cell and shape, to the file that a build of the release commit had
written. The top's merged and filled GDS
did not change (``06ddd598...``).

Runs K to N were made at ``5c18cf4`` in the working checkout, one at a
time except N, which ran beside K and L.

Run K, ``signoff run signoff/das_fiber.toml --record -j 4``:

.. code-block:: text

   figures: ... power_mw=89.193 period_ns=8 setup_slack_ns=0.46739 hold_slack_ns=0.12051 ...
   SIGNOFF PASS das_fiber: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run L, ``signoff run signoff/das_top.toml --record -j 4``, 27 minutes,
with ``levels`` and ``lvs`` reading run K:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 583 s
   PASS  drc          3 of 3 items passed, 1627 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=383.28 period_ns=8 setup_slack_ns=0.70441 hold_slack_ns=0.13855 ...
   SIGNOFF PASS das_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both wrote their figures to ``runs/signoff.csv`` in place of release
1.0's; they equal the figures of runs C, D, H and I.

Run M, ``make signoff`` with ``SIGNOFF_STEPS`` set to its other 15 steps
(runs K and L were its two whole runs), passed 15 of 15, with the
hand-off set rebuilt from the new partition GDS. The hand-off manifest
changed only in that file's checksum:

.. code-block:: text

   das_fiber/das_fiber.gds        layout        -          70370832  7e6394ac2422896d
   das_top/das_top.gds            layout        -         104529568  5fc911c9b4e71a58

Run N ran the kit's antenna deck, made stricter as in run record
release_1_0, section 5 (only a diode on the net itself counts; a copy of
the deck outside the repository), on the filled top GDS with the
partitions merged (``build/das_top/9_fill.gds``):

.. code-block:: text

   klayout -b -r strict.drc -rd input=9_fill.gds -rd topcell=das_top \
       -rd report=antenna.lyrdb -rd threads=3
   antenna.lyrdb: 31 categories, 0 items        (16 minutes)

In the release configuration the main deck took 212 s for the back end
and 110 s for the front end in run L, against 2,192 s and 2,194 s with the
extra rules in run J: the extra-rules setting slows the main deck tenfold
or more as well.
