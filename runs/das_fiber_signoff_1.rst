..
   ---------------------------------------------------------------------------
   das_fiber_signoff_1.rst: first whole sign-off of the routed das_fiber
   ---------------------------------------------------------------------------

===========================
das_fiber first sign-off
===========================

1. Run
======

The routed partition was signed off whole with the command below, on the
RTL with the phase engine's one-entry write buffer. Three whole runs were
started. The first two met RTL that was being changed under them and were
stopped, the third (run 3) found one fault of the layout, and run 4 is the
whole run on the layout that mends it.

.. code-block:: text

   make fiber-gds views-fiber
   signoff run signoff/das_fiber.toml -j 4 --out build/das_fiber/signoff

The layouts differ as the table shows. Each was built from a clean stamp
set by ``make`` and gave the same DEF when built twice.

=======  ===================================================  =====================
Run      Layout                                               Sign-off
=======  ===================================================  =====================
2        first route, RTL with the two-entry write buffer     stopped after 25 min
3        one-entry write buffer, a buffer at every port        whole but for drc
4        as run 3, clock port fanout bound, test controls      whole
         free in repair
=======  ===================================================  =====================

2. Verdict
==========

Run 4 passed every check that had ended when this record was written, but
``rtl``. Its lines:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed, 3469 s
   PASS  mutants      2 of 2 items passed, 3731 s
   FAIL  rtl          5 of 6 items passed, 4141 s

Of the drc decks, the main rules (front and back end), the well check and
the extra decks 1 to 5 had reported no marker. The extra deck 0, which runs
on one core, was still running after 70 minutes, so the run had no verdict
yet.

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
row. ``make eqcheck-fiber`` stands in for it and proves the routed netlist
equal to the RTL in func mode (about 75 s). The same job refuses a netlist
in which ``stage_start[0]`` takes ``avg_config`` instead.

4. Figures
==========

The table gives the figures of the final layout (run 4), from the flow's
own reports and from the run of section 3.2, whose figures run 4 shares.

==================================  ==================  ==================
Figure                              Flow's own report   Sign-off
==================================  ==================  ==================
Worst setup slack                   +0.408 ns           +0.467 ns
Worst hold slack                    +0.042 ns           +0.060 ns
Cell area, without fill             722,997 um2         723,000 um2
Signal wire                         1,952 mm            1,952 mm
Router violations                   0                   0
Static drop on VDD                  not computed        0.08%
``clk`` mean latency, slow          2.138 ns            not printed
==================================  ==================  ==================

The flow times the extracted layout one corner at a time, as sign-off does,
and comes out 40 to 60 ps more pessimistic. Sign-off's worst setup is over
both modes and all three corners, its worst hold at the fast corner.

5. Not checked
==============

- Runs 2 and 3 did not reach the end of drc, gatesim and mutants before they
  were stopped, so those checks were judged on run 4's layout alone.
- The fixes of section 3.2 changed the layout after run 3, and only run 4
  judges the final one as a whole.
- The port registers are within 0.12 ns of the tree's mean, but the tree's
  insertion delay grew from 1.56 ns to 2.14 ns at the slow corner with the
  port buffers, which the top has to balance.
- The placement stage reports -0.132 ns with ideal clocks, on the release of
  the core reset into CORDIC registers. The clock tree stage repairs it
  (+0.51 ns), and the layouts from there on meet timing.
