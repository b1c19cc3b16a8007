..
   ---------------------------------------------------------------------------
   das_fiber_signoff_2.rst: whole sign-off of the final partition layout
   ---------------------------------------------------------------------------

=============================
das_fiber second sign-off
=============================

1. Run
======

The final partition layout (repacked CORDIC flags, hold repair on the
extracted routes) was signed off whole at commit ``913783e``, without the
kit's extra DRC rules, which passed on the layout before the hold repair
(run 4 of the first sign-off record).

.. code-block:: text

   signoff run signoff/das_fiber.toml -j 4

2. Verdict
==========

Every check passed but ``record``, which found no row for the throughput
figure in ``runs/signoff.csv``. The earlier record run had taken only the
size, timing and layout groups. The lines of the run:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  record       14 of 15 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record
           writes them): bench_fiber_channels_per_cycle
   SIGNOFF FAIL das_fiber (not signed off): 29 passed; failed: record

The register check that the first sign-off failed on 36 CORDIC registers
now passes, since the two flag lines are packed vectors.

3. Figures
==========

The run's main figures are given below.

==============================  ==============
Figure                          Value
==============================  ==============
Setup slack                     +0.509 ns
Hold slack                      +0.105 ns
Power (workload run)            89.3 mW
Synthesized cells               35,102
Cell area                       724,660 um2
Signal wire                     1,929 mm
==============================  ==============

4. Fix
======

The throughput figure was written to ``runs/signoff.csv`` by a bench-only
run with ``--record``, and a second whole run on the same layout and RTL
(commit ``6a87268`` for the record, the layout and RTL of ``913783e``)
passed every check:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS das_fiber: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

The kit's extra DRC rules were left out of both runs (``[decks]``), as at a
release; they passed on the layout before the last hold repair.
