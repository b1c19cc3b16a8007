..
   ---------------------------------------------------------------------------
   das_top_signoff_2.rst: whole sign-off runs of the final top layout
   ---------------------------------------------------------------------------

=====================
das_top sign-off, 2
=====================

1. Runs
=======

The top and the partition were built again from a clean build folder, and
the final DEF, GDS and netlists and every partition view came out
byte-identical to the layouts of the run record "das_top first route" and of
the partition's second sign-off. The top's whole run was then started twice,
in two build folders:

============ =========== ============================================ ==========
Run          Commit      What differs                                 Started
============ =========== ============================================ ==========
A            ``ed733fa`` bench without the test-mode test             19:46
B            ``650203e`` twelfth bench run with the test-mode test,   21:03
                         partition views from its third sign-off,
                         ``--record``
============ =========== ============================================ ==========

.. code-block:: text

   make fiber-gds views-fiber top
   signoff run signoff/das_top.toml -j 12 --out build/das_top/signoff            (A)
   signoff run signoff/das_top.toml -j 10 --record --out build/das_top/signoff   (B)

The kit's extra DRC rules were left out (``[decks]``). Most of each run is
spent on one core in the sign-off command's own process, so more cores
shorten it little.

2. Results so far
=================

Both runs passed every check that they had finished when this record was
written. The table gives each check with the second, counted from the start
of its run, at which the run printed it.

============ =========== ====== ========= ====== =========
Check        Items       A      A at, s   B      B at, s
============ =========== ====== ========= ====== =========
lock         2 of 2      PASS           0 PASS           0
size         2 of 2      PASS           2 PASS           2
design       14 of 14    PASS           4 PASS           3
structure    6 of 6      PASS          11 PASS          15
crossings    9 of 9      PASS          28 PASS        4797
placement    3 of 3      PASS        3203 PASS        1139
antenna      1 of 1      PASS        4395 PASS        1325
grid         7 of 7      PASS        4395 PASS        4790
equiv        6 of 6      PASS        4395 PASS        4536
parasitics   3 of 3      PASS        5184 PASS        4791
electrical   19 of 19    PASS        5186 PASS        4796
bench        16 of 16    PASS        5186 PASS        4796
slack        45 of 45    PASS        5186 PASS        4796
corners      12 of 12    PASS        5187 PASS        4798
macros       7 of 7      PASS        5193 PASS        4804
rtl          6 of 6      PASS        5194 PASS        4810
coverage     3 of 3      PASS        5214 PASS        4834
clocks       16 of 16    PASS        5248 PASS        4854
constrained  19 of 19    PASS        5249 PASS        4854
exceptions   3 of 3      PASS        5249 PASS        4854
gatesim      24 of 24    PASS       10001 PASS        9706
sdc          21 of 21    PASS       10003 PASS        9704
power        4 of 4      PASS       10014 PASS        9718
routing      6 of 6      PASS       10036 PASS        9730
============ =========== ====== ========= ====== =========

Neither run had finished at 02:10, 6 hours 24 minutes (A) and 5 hours 7
minutes (B) after its start. Still running in both: ``ir``, ``lvs``,
``drc``, ``mutants``, ``levels``, ``goals`` and ``record``. The drop
analysis of VDD has written its log in both runs:

.. code-block:: text

   Net              : VDD
   Total power      : 3.84e-01 W
   Worstcase IR drop: 6.33e-04 V
   Percentage drop  : 0.05 %

Each run kept one thread of the sign-off command's own process busy from
its start, about 256 CPU minutes in run A by 02:00, while the other cores
stayed mostly idle. A Python stack sample of that thread (gdb, ``py-bt``)
placed it as follows:

.. code-block:: text

   run A  signoff/checks/decks.py, drc -> _drc_layout:
          marked += _region(cell, layer).merged().transformed(place)
   run B  signoff/checks/decks.py, lvs -> Stream.__init__:
          loose[layer].insert(shapes)

The drc and lvs checks therefore read the flat die into merged regions on
one thread, and on this die (four partitions of about 41,000 cells, the
SRAMs and about 200,000 filler cells in the lanes) that step had not ended
after several hours. Whether the mutant proofs, which were also still
open, waited on that thread was not found out.

The slowness was later traced to the top GDS itself, which held every kit
cell inside the partition many times over. The run record "das_top
sign-off, 3" gives the cause, the fix and the passing run.

Run A gives no figures to ``runs/signoff.csv``, so its ``record`` check is
expected to fail on the missing top rows. Run B writes them.

Some notes of the runs, as printed:

.. code-block:: text

   PASS  slack        45 of 45 items passed
           note: timed by the project's Liberty views as given, not flat: das_fiber
   PASS  coverage     3 of 3 items passed
           note: lines: 99.8% by the design's own bench alone, which is what binds at a release
           note: branches: 99.5% by the design's own bench alone, which is what binds at a release
   PASS  power        4 of 4 items passed
           note: each das_fiber counts with the 89.34 mW of its own run
   PASS  routing      6 of 6 items passed
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF

The branch figure is that of run B. Run A, without the test-mode test, gave
99.1%.

3. Antennas at the partition edges
==================================

The sign-off command does not see antennas on nets that cross a partition's
edge, since the partition's abstract has no antenna values. The kit's
antenna deck, made stricter so that only a diode on the net itself counts,
was run on the final top GDS (35 minutes on three threads) and gave no
marker.

.. code-block:: text

   klayout -b -r strict.drc -rd input=build/das_top/8_final.gds -rd topcell=das_top \
       -rd report=antenna.lyrdb -rd threads=3
   antenna.lyrdb: 0 items

4. Kit DRC deck as a stand-in
=============================

In place of the top's ``drc`` check, the kit's DRC deck was run directly on
the final top GDS, without its extra rules and density, as the sign-off
configuration asks, split into twelve parts:

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=build/das_top/8_final.gds --topcell=das_top --mp=12 \
       --disable_extra_rules --no_density

It was stopped after 55 minutes. By then 17 rule tables had finished, each
with no marker:

.. code-block:: text

   activ cont contbar gatpoly latchup metal1 npnsubstratetie pad psd pwellblock
   schottkydiode thickgateox topmetal1 topmetal1filler topmetal2 topmetal2filler via1

Twelve tables had not finished, among them ``metaln`` (Metal2 to Metal5),
``topvia1``, ``topvia2`` and ``nwell``, where the top's own wiring and the
cells of its columns could break a rule. The stand-in therefore judges the
top's DRC only in part. The deck's runner gave each of the twelve parts 15
threads on a machine of 15 cores, so the parts slowed one another, and a
run with fewer parts may well finish sooner.
