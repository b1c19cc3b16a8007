.. ===========================================================================
.. das_top_first_route.rst -- first route of das_top on the partition views
.. ===========================================================================

===================
das_top first route
===================

1. Run
======

The top was synthesized against the partition's hand-off views and taken
through every layout stage to a merged GDS, then timed flat with both
levels' netlists and parasitics.

.. code-block:: text

   make top flat-timing bus-plan picture-route-top

The partition's views were those that its own flow wrote from its routed
database. Every figure below rests on this set, named by the first 16
digits of each file's SHA-256.

.. code-block:: text

   das_fiber.lef         2a61aa49f5b8d2c0    das_fiber_slow.lib    b3aa89a7c09247f4
   das_fiber.gds         56d4b7afddd66a14    das_fiber_typ.lib     1d0bdc667bd0e152
   das_fiber.v           a7be7369eea8d32b    das_fiber_fast.lib    32947e9df291ea81
   das_fiber_slow.spef   2e5a5f6d5a4a13fd    das_fiber_fast.spef   2237efbdb1d2fdb8

The table lists the inputs.

============================ =================================================
Input                        State
============================ =================================================
Partition                    5016.96 x 332.64 um, routed, views by corner
Top netlist                  4,956 cells, 1,419 registers
Die                          5212.32 x 1489.32 um (3.4998)
Constraints                  das_top.sdc, func and shift modes
============================ =================================================

2. Stages added
===============

Scan is swapped in after the grid, and both chains are stitched by location
after a first global placement, so that the crossing of each chain gets a
lane trunk like any other net between the columns. The log of the stitching
stage reads:

.. code-block:: text

   scan_swap: 1419 flops swapped, 0 sequential cells without a scan twin
   scan_stitch: chain 8 on clk: 1258 flops, scan_in[8] to scan_out[8], last raw_station_b\[5\]$_DFF_P_
   scan_stitch: chain 9 on ring_clk: 161 flops, scan_in[9] to scan_out[9], last u_top_regs.hold\[3\]$_DFFE_PP_

The first stitching ended chain 9 on ``u_top_regs.u_want_sync.sync_meta``.
The partition's test for a synchronizer's first stage looks at the register
that drives its D pin, and synthesis had put an inverter in between, because
``want`` is reset to one. The top's copy of the test now looks through up to
four buffers and inverters, and the chain now ends on ``u_top_regs.hold[3]``.

The clock tree builder read each partition's insertion delay from its
timing view and drove the partition's clock pin that much earlier than the
top's registers, with no help. The stage also checks the balance and would
put buffers in front of a partition's clock pin left early by more than
150 ps. None were needed in this run.

Every partition input got an antenna diode just outside the pin keep-out,
and every gate that a partition drives got one beside it, 449 in all,
before global routing. The kit's antenna deck, made stricter so that only a
diode on the net itself counts, found no marker in the merged GDS of the
whole die (35 minutes on three threads).

3. Sign-off findings
====================

The first timing and layout groups of sign-off failed three items, which
were fixed in the flow and the constraints before the figures below.

.. code-block:: text

   fail port_buffers: 33 ports meet logic with no buffer or pad between: raw_out[10], ...
   fail recovery/shift/slow_1p08V_125C: -1.1488 ns (at least 0), ring_rst_n to
        u_top_regs.ref_start[28]$_DFFE_PP0P_/RESET_B; 102 of 674 endpoints miss
   fail reset/rst_n: ring_rst_n reaches u_fiber0.ring_rst_n, which is no flip-flop, ...

Repair had put a buffer behind station B on 199 of the 232 raw-bus outputs
and none on the other 33, so the placement stage now buffers every port.
In shift mode ``test_mode`` takes both resets past the synchronizers to
every register of the die, about 9 ns from the pin, against the one core
period that the SDC gave them. The bound is now one core period of the
mode, 8 ns in func and 40 ns in shift. The raw resets into the partitions
are now a crossing of their own, since each partition synchronizes them
inside.

4. Results
==========

The routed die is shown below. The partitions are the four shaded rows,
and the raw bus fills the lanes between them.

.. figure:: das_top_first_route.png
   :width: 100%

   Routed das_top.

The table gives the figures by stage. Placement and the clock tree are
timed on estimated wires, global route on its routes, and detailed route
and the final database on extracted wires, all with the partitions by their
timing views. The flat figures count both levels.

==================== ========= ======== ========= ========== ===== ===========
Stage                WNS (ns)  TNS (ns) Hold (ns) Overflow   DRC   Area (um2)
==================== ========= ======== ========= ========== ===== ===========
Placement            1.003     0.000    0.281                      177,472
Clock tree           0.93      0.00     0.10                       182,783
Global route         0.96      0.00     0.10      0                188,984
Detailed route       1.04      0.00     0.09      0          0     188,984
Final (sign-off)     1.021     0.000    0.116     0          0     188,984
Flat, both levels    1.226              0.049
==================== ========= ======== ========= ========== ===== ===========

The global router reported its final congestion without overflow on any
layer. Its incremental pass after repair left one gcell edge one track over
the adjusted capacity, with free tracks under the real capacity. The
detailed router ended with no violation, and the final stage reads:

.. code-block:: text

   [INFO GRT-0096] Final congestion report: Total 781886 228093 29.17% 0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.
   final: 0 wiring faults, 0 antenna violations

The port registers of both clocks lie within 105 ps of their mean at the
slow corner after extraction, the partitions' registers counted at their
clock pin's arrival plus their own latency. The flat run, whose table is in
``build/flat``, gives 173 ps for ``clk`` and 45 ps for ``ring_clk``.

5. Not checked
==============

The points below were not covered by this run.

- The function groups of sign-off (bench, gatesim, mutants, coverage),
  equivalence, power and IR drop, which the whole sign-off run covers.
- A scan shift simulation through chains 8 and 9. The chains were only
  traced through the final netlists of both levels, which found all ten
  chains whole, each on its one clock, and every one of the 25,815 flops on
  a chain (chain 8: 1,258 flops on ``clk``, chain 9: 161 on ``ring_clk``).
- The kit's extra DRC rules, which are left out as at a release.
- The partition's internal ``scan_en`` tree, which the flat run times
  against one shift cycle only (30.9 ns of slack at the slow corner).
