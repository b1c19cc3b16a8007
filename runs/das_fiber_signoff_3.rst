..
   ---------------------------------------------------------------------------
   das_fiber_signoff_3.rst: whole sign-off with the test-mode test
   ---------------------------------------------------------------------------

=============================
das_fiber third sign-off
=============================

1. Run
======

The bench's twelfth run now also runs the test-mode test (Bixbyite-DAS
Verification Plan, section 5.2), which catches two mutants that survived
the second sign-off. The RTL and the layout are those of the second
sign-off. They were built again from a clean build folder at commit
``650203e``, and the final DEF, GDS and netlist and every partition view came
out byte-identical to those of the earlier build. The whole run, on eight
cores, took 17 minutes.

.. code-block:: text

   make fiber-gds views-fiber top
   signoff run signoff/das_fiber.toml -j 8 --out build/das_fiber/signoff

The kit's extra DRC rules were left out (``[decks]``), as in the second
sign-off.

2. Verdict
==========

Every check passed. The lines of the run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 340 s
   PASS  slack        39 of 39 items passed, 372 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  power        4 of 4 items passed, 737 s
   PASS  ir           2 of 2 items passed, 821 s
   PASS  gatesim      24 of 24 items passed, 855 s
   PASS  lvs          10 of 10 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 1010 s
           note: survivor 90 (control): rtl/sync_2ff.sv:18: u_regs.u_request_sync.sync_meta is never reset
           note: survivor 91 (control): rtl/spatial_avg.sv:84: u_average.slot stuck at 0 in 'slot == 1'(lane)', ...
           note: survivor 92 (control): rtl/fiber_regs.sv:115: u_regs.start stuck at 1 as the condition of 'hold <= ...
   PASS  rtl          7 of 7 items passed, 1026 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS das_fiber: 30 passed; not applicable: frozen, rebuilt, levels, faults

The three survivors are those of the Bixbyite-DAS Verification Plan,
section 9.2, each with the reason that no run can catch it.

3. Figures
==========

The table compares the run's figures with those of the second sign-off.

==============================  ==============  ==============
Figure                          Second          Third
==============================  ==============  ==============
Setup slack                     +0.509 ns       +0.509 ns
Hold slack                      +0.105 ns       +0.105 ns
Power (workload run)            89.3 mW         89.3 mW
Static IR drop                  passed          0.060%
Lines / branches                100% / 99.4%    100% / 100%
Mutants caught, all             29 of 30        30 of 30
Mutants caught, control         15 of 20        17 of 20
Port skew                       72 ps           72 ps
==============================  ==============  ==============

The second sign-off's control draw was given as 15 of 20 in its own
record. The draw of the earlier revision of the bench, run alone with
``--only mutants`` just before the change, caught 16.
