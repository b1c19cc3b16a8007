.. ===========================================================================
.. das_top_signoff_1.rst -- first sign-off runs of the routed das_top
.. ===========================================================================

=====================
das_top sign-off, 1
=====================

1. Run
======

The routed top of the run record "das_top first route" was given to the
sign-off command, first in groups while the partition's own whole run was
not yet at hand, then whole.

.. code-block:: text

   signoff run signoff/das_top.toml --only corners,parasitics,slack,clocks,electrical,sdc,\
       constrained,exceptions -j 3 --out build/das_top/signoff_timing
   signoff run signoff/das_top.toml --only placement,macros,grid,routing,antenna,structure,\
       crossings,size -j 3 --out build/das_top/signoff_layout
   signoff run signoff/das_top.toml -j 3 --out build/das_top/signoff

The configuration names the final DEF and GDS, the synthesized netlist, the
partition's views of its own flow and its own whole run's report. The kit's
extra DRC rules are left out, as at a release, because they run on one core
and take over an hour on a die of this size.

2. First findings
=================

The first group runs failed three items, each fixed in the flow, the
constraints or the configuration. The run record "das_top first route"
gives the cause of each.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 33 ports meet logic with no buffer or pad between: raw_out[10], ...
   FAIL  slack        44 of 45 items passed
           fail recovery/shift/slow_1p08V_125C: -1.1488 ns (at least 0), ring_rst_n to
                u_top_regs.ref_start[28]$_DFFE_PP0P_/RESET_B; 102 of 674 endpoints miss
   FAIL  crossings    7 of 8 items passed
           fail reset/rst_n: ring_rst_n reaches u_fiber0.ring_rst_n, which is no flip-flop, ...

The table gives the items before and after the fixes.

====================================== ================== ==================
Item                                   Before             After
====================================== ================== ==================
port_buffers                           33 ports           0
recovery, shift, slow                  -1.149 ns          met
reset crossing of rst_n, ring_rst_n    8 partition pins   listed as other
Worst setup slack (ns)                 -1.149             1.021
Worst hold slack (ns)                  0.110              0.116
====================================== ================== ==================

3. Groups after the fixes
=========================

The timing and layout groups then passed every item.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
           note: timed by the project's Liberty views as given, not flat: das_fiber
   PASS  corners      12 of 12 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=8 setup_slack_ns=1.0208 hold_slack_ns=0.11619 timed_endpoints=8378
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    9 of 9 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       7 of 7 items passed
   figures: die_area_um2=7.7628e+06 cell_area_um2=1.8898e+05 wire_length_um=1.6122e+06
            wire_length_TopMetal1_um=5322.66 router_violations=0

The sign-off command times the partitions by their views. The flat run of
both levels, in the Bixbyite-DAS Bus Plan, met every bus at both corners
(worst setup 1.226 ns, worst hold 0.049 ns).

4. Whole run
============

The whole run was started once the groups passed, while the partition's own
whole run was still going, and had not finished when this record was
written. Its first items passed, and the top-level bench's workload gave the
locked throughput.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   FIGURE fiber_channels_per_cycle 2.0000
   BENCH PASS

Holding the merged GDS to the database took about 50 minutes. The GDS
holds four copies of the partition and about 200,000 filler cells in the
lanes. DRC and LVS, equivalence, power, IR drop and the check of the
levels, which needs the partition's own whole run to have passed, were not
yet judged.
