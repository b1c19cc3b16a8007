..
   ---------------------------------------------------------------------------
   das_top_signoff_3.rst: top sign-off after the GDS merge was mended
   ---------------------------------------------------------------------------

=====================
das_top sign-off, 3
=====================

1. Cause
========

The whole runs of the run record "das_top sign-off, 2" never ended because
the final top GDS held every kit cell inside the partition many times over.
The top's GDS writer was given the kit's cell GDS, the kit's SRAM GDS and the
partition's GDS, and each of these holds the same kit cells. The writer adds
the shapes and instances of a cell that two files hold, so every such cell
came out with its contents twice, at each level of the SRAM's hierarchy. The
shapes lay on top of one another, so the geometry was right, but the count
of instances grew with each level:

================================= ============== =============
Cell, flattened instances         Old top GDS    Merged anew
================================= ============== =============
RM_IHPSG13_1P_512x64_c2_bm_bist       45,933,862       525,595
das_fiber                            184,155,911     2,522,843
das_top                              736,823,811    10,291,539
================================= ============== =============

The project's own top LVS stand-in (section 4) found it, when its
comparison of each standard cell's LEF with its GDS saw 112 shapes in
``sg13g2_nand2_1`` against the kit's 56. The kit's DRC runner counted
10,089,614,719 polygons in the old GDS, and its two well tables ran out of
memory at 30 and 35 GB.

The writer now gives the top with the kit's cells and an empty partition
cell, and ``flow/top/merge_gds.py`` reads the partition's GDS into it. Each
cell that both files hold must have equal shapes and instances before the
partition's copy replaces the top's. A partition GDS with one changed kit
cell was refused once, with a copy made for the purpose at commit
``c02c3d0``. Compared cell by cell with the
old GDS, all 225 cells hold the same shapes and instances, and 194 of them
had held each twice or more.

2. Runs
=======

All runs are on the layouts that the run record "das_top sign-off, 2"
describes, with no change to the DEF, the netlists or the partition's views.

===== =========== ========================================== ======= ============================
Run   Commit      Scope                                      Start   Result
===== =========== ========================================== ======= ============================
D     ``fec4fde`` all but drc and lvs, old GDS                 03:20  28 passed, record failed
G     ``fec4fde`` same, ``--record``                           03:40  28 passed, 14 figures written
H     ``6752514`` same                                         03:50  29 passed, in 474 s
E, F  ``fec4fde`` drc alone, lvs alone, old GDS                03:21  stopped at 04:42, not ended
J     ``b77e8f3`` whole, merged GDS, ``-j 6``                  04:46  SIGNOFF PASS, 31 checks
K     ``3174569`` whole, pending rows removed, ``-j 8``        05:06  SIGNOFF PASS, 31 checks
===== =========== ========================================== ======= ============================

Run D failed only ``record``, because ``runs/signoff.csv`` held no row of the
top. In the runs of the earlier record, ``ir``, ``mutants`` and ``levels``
had not ended after five hours. Run D passed them in 384, 558 and 558
seconds, so in those runs they had most likely waited on the one thread of
the process that was reading the GDS.

Runs E and F gave each of the two checks a process of its own on the old
GDS. After 54 minutes both were still in the sign-off command's first
reading of the GDS, at layer 23 of 40, and they were stopped once the cause
was found. The whole runs C (03:19) and C2 (04:00) on the old GDS were also
stopped, after 3 and 42 minutes.

3. Results
==========

Run K, at commit ``3174569``, passed every check in 17 minutes. The
partition inside the ``drc`` and ``lvs`` checks is a black box with its own
passing run, and the ``drc`` check ran without the kit's extra rules and
density, as the notes of the run say:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  parasitics   3 of 3 items passed, 52 s
   PASS  crossings    9 of 9 items passed, 52 s
   PASS  electrical   19 of 19 items passed, 54 s
   PASS  slack        45 of 45 items passed, 57 s
   PASS  corners      12 of 12 items passed, 59 s
   PASS  clocks       16 of 16 items passed, 211 s
   PASS  constrained  19 of 19 items passed, 211 s
   PASS  exceptions   3 of 3 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  placement    3 of 3 items passed, 218 s
   PASS  sdc          21 of 21 items passed, 230 s
   PASS  grid         7 of 7 items passed, 231 s
   PASS  antenna      1 of 1 items passed, 231 s
   PASS  bench        16 of 16 items passed, 232 s
   PASS  macros       7 of 7 items passed, 367 s
   PASS  rtl          6 of 6 items passed, 373 s
   PASS  routing      6 of 6 items passed, 402 s
   PASS  gatesim      24 of 24 items passed, 609 s
   PASS  power        4 of 4 items passed, 615 s
   PASS  coverage     3 of 3 items passed, 755 s
   PASS  ir           2 of 2 items passed, 770 s
   PASS  lvs          10 of 10 items passed, 910 s
   PASS  drc          3 of 3 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 1001 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults

The figures of run K agree with ``runs/signoff.csv`` within its 2% (the
``record`` check):

============================== ==============
Figure                         Run K
============================== ==============
Setup slack, slow corner       +0.912 ns
Hold slack, fast corner        +0.102 ns
Shift mode setup, slow corner  +6.606 ns
Port registers from mean       118 ps
Power, workload                383.7 mW
Static IR drop, VDD            0.053%
Die area                       7.763 mm2
Top cells, partitions apart    4,966
Mutants, all / control         93.3% / 100%
Lines / branches covered       99.8% / 99.5%
============================== ==============

4. Top LVS stand-in
===================

``make lvs-top`` holds the top's own wiring in the final GDS to the nets of
the final DEF. Standard cells and partitions count as their LEF pins, which
are held to their GDS first. On the merged GDS it passed in 57 seconds:

.. code-block:: text

   category     faults  checked
   placement         0  64427 instances
   netlist           0  DEF pin assignments
   abstracts         0  57 masters
   opens             0  10321 nets and 2 special nets, 160822 pins
   floating          0  pins of nets with two or more pins
   shorts            0  10322 connected pieces holding pins
   supply            0  VDD, VSS
   ports             0  878 die pins
   internals         0  27236 obstruction shapes
   PASS

A GDS copy with one Via1 removed, one with two die pins joined on Metal3
and one with Metal2 inside a partition are each refused with that fault
(``make lvs-top-bad``). The net ``_03721_`` has no pin at all and is only
noted. The stand-in does not look inside the standard cells or the
partitions, does not compare the DEF's routes shape by shape with the GDS,
and finds shorts to a cell's own metal by overlap, not by touching edges.

The stand-in and its damaged copies were removed from the repository after
this record, together with the test of the merge, because the sign-off
command's ``lvs`` passes at the top and CI does not test the build scripts.

5. Kit DRC deck on the old GDS
==============================

Before the cause was found, the kit's DRC deck was run directly on the old
GDS for the tables that the earlier record had not reached, with three
threads for ``metaln`` and two parts of two threads for the rest.
``metaln`` (Metal2 to Metal5, 11 minutes), ``vian``, ``topvia1``,
``topvia2``, ``passiv``, ``sealring`` and ``metalslits`` found no marker.
``nwell`` and ``nbulay`` were ended by the kernel for lack of memory, and
the filler tables were stopped with the rest. These runs are superseded by
the ``drc`` check of runs J and K on the merged GDS.

6. Rebuild from a clean checkout
================================

``make signoff`` was run in a fresh clone at commit ``ac8af94``, with an
empty build folder and an empty HOME. It built both levels to GDS, ran the
sign-off command's whole run on each and then every check of the project's
own, in 53 minutes:

.. code-block:: text

   PASS  fiber-gds                 92 s
   PASS  views-fiber               14 s
   PASS  top                       36 s
   PASS  signoff-fiber            921 s
   PASS  signoff-top             1006 s
   PASS  lvs-top                   64 s
   PASS  check-floorplan-fiber      5 s
   PASS  check-floorplan-top       10 s
   PASS  equivalence-fiber         68 s
   PASS  equivalence-top            5 s
   PASS  scan-sim                  53 s
   PASS  reset-sim                 38 s
   PASS  latency-sim               16 s
   PASS  flat-timing               38 s

   SIGNOFF PASS das_fiber: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

In the clone the sign-off command found no copy of the locked limits to
compare with, so ``lock`` was not applicable there. It passed in runs J and
K. The final DEF and GDS of both levels came out byte-identical
to those of runs J and K.

7. Not checked
==============

- The kit's extra DRC rules and the density rules (``[decks]``), as at a
  release of this size.
- The partitions inside the top's ``drc`` and ``lvs`` checks, which take
  them as black boxes with the partition's own passing run
  (``das_fiber_signoff_3``).
- Glitch power, since the activity comes from a run without cell delays.
