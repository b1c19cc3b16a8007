.. ===========================================================================
.. das_top_first_place.rst -- first floorplan and placement of das_top
.. ===========================================================================

=======================
das_top first placement
=======================

1. Run
======

The top was synthesized with the partitions as black boxes, taken through
the four layout stages (floorplan, pins, grid, placement) and timed at the
slow corner with ideal clocks and wires estimated from the placement.

.. code-block:: text

   make synth-top floorplan-top place-top top check-floorplan-top \
        FIBER_LEF=... FIBER_LIB=...

The partition had not yet written its hand-off views. The run therefore used
an abstract and slow, typical and fast timing models written from the
partition's placed database of the same day, before its clock tree. Every
figure here rests on those views and is an estimate.

The table lists the inputs.

============================ =================================================
Input                        State
============================ =================================================
RTL                          das_top and the files that design.json lists,
                             as of this run
Partition                    5016.96 x 332.64 um, placed, no clock tree
Top netlist                  5,115 cells, 1,418 registers
Constraints                  das_top.sdc, func mode
============================ =================================================

The floorplan stage reported the die below.

.. code-block:: text

   die            5212.32 x  1489.32 um, aspect 3.4998
   partition      5016.96 x   332.64 um
   west column      90.24 um
   east column     105.12 um
   channel          37.80 um
   margin           22.68 um

2. Raw bus and cross-die nets
=============================

Left to repair alone, the 232 raw-bus nets were buffered along Steiner trees
that cross the partitions, and the buffers were legalized into the nearest
free rows, often in a column or at the far end of a lane. Station A and
station B were placed anywhere in their columns, beside a partition for 229
of the 232 bits, so each such bit needs a detour around a partition that the
placement estimate does not see. The resets and the ring return fared the
same.

The fix gives each raw bit its own chain of ten sg13g2_buf_4 repeaters in
the lane of its pins, 456 um apart, placed by the placement script in a slot
of the lane's rows and held there through global placement. After global
placement, every net from one half of the die to the far column (the ring
return and both synchronized resets) gets the same chain along the channel
nearest its driver, and its last repeater drives the far loads. The lanes
carry a soft blockage, because a partial one also kept legalization out of
the lanes and threw every repeater to a lane end.

The 500 um length limit on repair was dropped at the same time. With it,
repair put sg13g2_buf_1 cells between the lane repeaters, which cost 2.5 ns
on the raw bus.

The table compares three placements of the same floorplan.

================================ ============= ============= =============
Figure                           repair only,  lane chains,  lane chains,
                                 500 um limit  500 um limit  no limit
================================ ============= ============= =============
Worst setup slack (ns)           0.666         0.481         0.900
Raw bus, station A to B (ns)     0.978         0.766         3.265
Bits with a station beside a     229           204           110
partition
Buffers                          6,551         8,882         3,786
Cell area (um2)                  195,135       228,921       153,625
East column density              66.8%         72.9%         59.6%
================================ ============= ============= =============

The last column is the placement that the flow now makes. Its 110 bits with
a station beside a partition reach their lane within the column, where the
first repeater stands.

3. Supply pins
==============

The floorplan target check failed on an earlier trial of this floorplan,
whose rows ran to the die edges.

.. code-block:: text

   FAIL supply pins on TopMetal2 only (VDD, VSS)

The grid builder had made pins of the Metal1 rails where they met the west
and east edges (378 Metal1 pin shapes on VDD). The core now stops 1.92 um
short of the west and east edges and one row short of the north and south
edges, and the supply pins are the 94 TopMetal2 straps of each net.

4. Results
==========

The placed die is shown below with the supply straps hidden.

.. figure:: das_top_first_place.png
   :width: 100%

   Placed das_top.

The report of the placement stage gave these lines.

.. code-block:: text

   summary stage 4_place wns_ns 0.900 tns_ns 0.000 hold_ns 0.009 cells 8905 buffers 3786
       cell_area 153625 west_density_pct 20.5 east_density_pct 59.6 lanes_density_pct 4.1
       samples_in 4.322 raw_in 3.509 raw_a_to_b 3.265 raw_out 3.001 results_out 4.016
       ring_in 23.187 ring_out 23.409
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The worst setup path (0.900 ns) is the core reset's recovery into the output
register of fiber 1, after the ten-repeater trunk along channel 1 and a
tree in the east column. The floorplan target check passed every item, and
it refuses the broken floorplan kept in ``tests/cases``. The sign-off
command's early run on the placed DEF, and its grid and placement checks,
gave these verdicts.

.. code-block:: text

   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL (early)
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed

5. Not checked
==============

The points below were not covered by this run.

- The shift mode, which was not placed or timed here, and the fast corner.
- Clock trees, scan chains 8 and 9, the test-control trunks and routing.
  No signal wire exists yet, so the TopMetal1 rule was checked on stripes
  only.
- Static IR drop, which needs the partitions' power.
- The partition's timing models come from a placement without a clock tree,
  so the budgets between the levels are not yet judged.
- Repair added one buffer behind each repeater of the core reset trunk,
  which suggests a stronger repeater for trunks with many loads.
