..
   ---------------------------------------------------------------------------
   das_fiber_signoff_1.rst: first whole sign-off of the routed das_fiber
   ---------------------------------------------------------------------------

===========================
das_fiber first sign-off
===========================

1. Run
======

The routed partition was signed off with the command below. Four whole runs
were started while the RTL was still being changed. Runs 1 and 2 met RTL
that changed under them and were stopped, run 3 found one fault of the
layout and was stopped in its last DRC deck, and run 4 ran to its end on
the layout that mends it.

.. code-block:: text

   make fiber-gds views-fiber
   signoff run signoff/das_fiber.toml -j 4 --out build/das_fiber/signoff

The table gives the layout that each run judged. The flow gave the same DEF
whenever the same inputs were built twice.

=======  ======================================================  ======================
Run      Layout                                                  Sign-off
=======  ======================================================  ======================
1, 2     first route, two-entry write buffer                     stopped
3        one-entry write buffer, a buffer at every port          stopped in drc
4        as run 3, clock ports held to a fanout of 8, test       whole
         controls free in repair
final    as run 4, packed CORDIC lines, hold repaired on the     timing, layout and
         extracted routes                                        logic groups
=======  ======================================================  ======================

2. Verdict
==========

Run 4 ended after 111 minutes with every check passed but two:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 510 s
   PASS  slack        39 of 39 items passed, 514 s
   PASS  lvs          10 of 10 items passed, 1195 s
   PASS  routing      6 of 6 items passed, 1373 s
   PASS  bench        16 of 16 items passed, 1516 s
   PASS  ir           2 of 2 items passed, 1551 s
   PASS  gatesim      24 of 24 items passed, 3469 s
   PASS  mutants      2 of 2 items passed, 3731 s
   FAIL  rtl          5 of 6 items passed, 4141 s
   PASS  drc          3 of 3 items passed, 6674 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for das_fiber: run once with --record, and commit it
   SIGNOFF FAIL das_fiber (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults

The drc time is almost all the extra deck 0, which runs on one core
(about 85 minutes). ``record`` needs a first row in ``runs/signoff.csv``,
which only a whole run with ``--record`` writes. It stays in the pending
list until the final layout passes whole. ``rtl`` is the fault of the check
in section 3.3.

The layout that is handed to the top differs from run 4's by the two
changes of section 3.4. A run of the timing, layout and logic groups on it
passed all 16 checks it ran, ``rtl`` among them:

.. code-block:: text

   signoff run signoff/das_fiber.toml -j 4 --only timing,routing,placement,antenna,grid,equiv,rtl,crossings,structure
   PASS  slack        39 of 39 items passed, 368 s
   PASS  rtl          7 of 7 items passed, 748 s
   SIGNOFF PARTIAL das_fiber (not signed off): 16 passed

3. Failures and their causes
============================

3.1 Ports without a buffer (run 2)
----------------------------------

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 20 ports meet logic with no buffer or pad between:
                res_phase[10], res_phase[12], res_phase[14], res_phase[16], res_phase[17] and 15 more

Repair had put buffers on some ports for slew and left the rest on the
result registers. The placement stage now calls ``buffer_ports`` ahead of
its first repair, which added 70 input and 45 output buffers (``scan_en``
and ``test_mode`` are held by case analysis and get none). Run 3 passed
``port_buffers``.

3.2 Fanout of the ring_clk port (run 3)
---------------------------------------

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst ring_clk 13 (at most 8)
           (and the same at every corner of both modes)

The tree builder hung ``ring_clk``'s 13 leaf buffers straight on the port,
because the port has no fanout limit of its own (``Max level of the clock
tree: 1``). The first route had happened to build a level above them. The
clock tree stage now sets the cells' limit of 8 on the design before it
builds the trees, and ``ring_clk`` got two levels and 14 buffers.

The bound on the design also rebuilt the reset tree, and the timing report
of the rebuilt layout then showed shift mode missing by 0.79 ns on the
``rst_n`` bound, which ``test_mode`` routes straight to every reset pin. The
flow had left ``test_mode`` at 0 in its repairs, so this path was never
repaired and had passed before by margin alone. The repairs now leave both
``scan_en`` and ``test_mode`` free. A run of the timing, layout and logic
groups on this layout (``--only timing,routing,placement,antenna,grid,equiv,crossings``)
passed all 14 checks before run 4 began.

3.3 Registers against the RTL (runs 3 and 4)
--------------------------------------------

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
           fail registers: 36 of 6099 registers' next states differ from the RTL:
                u_cordic.chan_config, u_cordic.chan_start, u_cordic.stage_config[0],
                u_cordic.stage_config[10], u_cordic.stage_config[11] and 31 more

The 36 registers are exactly the two 1-bit pipeline lines
``stage_start [0:16]`` and ``stage_config [0:16]`` of the CORDIC and the two
registers that follow them. The lines beside them with wider elements
(``stage_valid``, ``stage_pair``, ``stage_filter``) pass. The check reads the
RTL with read_slang and Yosys, and the same reading of ``cordic_atan.sv``
alone turns each array into a vector with its indices reversed:

.. code-block:: text

   reg [16:0] stage_start;
   else stage_start[16] <= avg_start;          (RTL: stage_start[0] <= avg_start)
   else stage_start[15] <= stage_start[16];
   else chan_start <= stage_start[0];          (RTL: chan_start <= stage_start[LAST-1])

The netlist's ``u_cordic.stage_start[0]`` takes ``u_average.avg_start``, as
the RTL says, and so meets the reader's bit 16 under the name of bit 0. This
is a fault of the check, and it stays in the pending list as a ``tool:``
row. ``make equivalence-fiber`` stands in for it and proves the routed netlist
equal to the RTL in func mode (about 75 s). The same job refuses a netlist
in which ``stage_start[0]`` takes ``avg_config`` instead.

3.4 Hold into a bank after the RTL's packed lines
-------------------------------------------------

While run 4 was in its last DRC deck, ``cordic_atan.sv`` was changed to
declare both lines as packed vectors, which the check's reader keeps in
order. The flow ran again on it, and its own fast-corner report then showed
one hold miss into a bank's data pin:

.. code-block:: text

   u_engine.slot[1].bank[0].write_data[33] -> u_bank2.u_sram (A_DIN, fast, func)   -0.016

Hold had been repaired to 0.10 ns on the global routes, and the detailed
wires took that one pin past its margin. The detailed route stage now runs
``repair_routed_timing`` for hold on the extracted routes, which kept its
first round (hold +0.126 ns on nominal wires) and left the route clean. On
the final layout the fast corner holds by +0.124 ns in both modes.

4. Figures
==========

The table gives the figures of the layout of run 4 and of the final
layout, from sign-off and from the flow's own reports.

==================================  ===============  ===============  ===============
Figure                              Run 4            Final            Final, flow
==================================  ===============  ===============  ===============
Worst setup slack                   +0.467 ns        +0.509 ns        +0.526 ns
Worst hold slack                    +0.060 ns        +0.105 ns        +0.124 ns
Cell area, without fill             723,000 um2      724,660 um2      724,664 um2
Signal wire                         1,952 mm         1,929 mm         1,929 mm
Router violations                   0                0                0
Power at the workload               89.6 mW          not run          not computed
Static drop on VDD                  0.08%            not run          not computed
``clk`` mean latency, slow          n/a              n/a              1.929 ns
==================================  ===============  ===============  ===============

Sign-off's worst setup is over both modes and all three corners, and its
worst hold at the fast corner. The flow times one corner at a time as
sign-off does, and reads within 20 ps of it.

5. Not checked
==============

- The final layout has not been signed off whole. Its drc, lvs, bench,
  gatesim, mutants, power and ir were judged on run 4's layout only.
- Runs 2 and 3 were stopped before drc, gatesim and mutants ended.
- The port registers lie within 0.07 ns of the tree's mean, but the tree's
  insertion delay is 1.93 ns at the slow corner (1.56 ns on the first route,
  before the port buffers), which the top has to balance.
- With the earlier RTL the placement stage reported -0.132 ns with ideal
  clocks, on the release of the core reset into CORDIC registers, which the
  clock tree stage repaired. On the final RTL it reports +0.542 ns.
