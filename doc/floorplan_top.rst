.. ===========================================================================
.. floorplan_top.rst -- das_top die, pins, power grid and bus plan
.. ===========================================================================

================================
Bixbyite-DAS Top-Level Floorplan
================================

1. Design
=========

The top ``das_top`` is a rectangle of 3.5:1 with its long axis west to east.
The four partitions ``u_fiber0`` to ``u_fiber3`` are placed as rows from the
south edge to the north edge, all in orientation R0, so each one has the west
column at its west edge and the east column at its east edge. Between the
rows lie three plain channels, and two margins run along the south and north
edges. The top's own cells stand in the two columns, and the repeaters of
the long buses stand in the channels and margins, which are called lanes
below (lane 0 is the south margin, lanes 1 to 3 the channels, lane 4 the
north margin).

.. code-block:: text

   +--------+----------------------------------------------------+--------+
   |        |               north margin (lane 4)                |        |
   |  west  +----------------------------------------------------+  east  |
   | column |                  u_fiber3   (R0)                   | column |
   |        +----------------------------------------------------+        |
   | sample |                 channel 2 (lane 3)                 | result |
   | regs,  +----------------------------------------------------+ path,  |
   | raw    |                  u_fiber2   (R0)                   | raw    |
   | station+----------------------------------------------------+ station|
   | A,     |                 channel 1 (lane 2)                 | B,     |
   | reset  +----------------------------------------------------+ ring   |
   | syncs  |                  u_fiber1   (R0)                   | node,  |
   |        +----------------------------------------------------+ top    |
   |        |                 channel 0 (lane 1)                 | regs   |
   |        +----------------------------------------------------+        |
   |        |                  u_fiber0   (R0)                   |        |
   |        +----------------------------------------------------+        |
   |        |               south margin (lane 0)                |        |
   +--------+----------------------------------------------------+--------+

2. Die size
===========

The die is derived from the partition outline, w by h, as the layout flow
reads it from the partition's abstract. Channels may not exceed 40 um, so
they take 10 rows of 3.78 um. Margins take 6 rows, the whole number of rows
above 20 um. The west column takes 188 sites of 0.48 um.

.. code-block:: text

   channel      c = 10 x 3.78         = 37.80 um
   margin       m = 6 x 3.78          = 22.68 um
   west column  a = 188 x 0.48        = 90.24 um
   die height   H = 4 h + 3 c + 2 m   = 4 h + 158.76 um
   die width    W = 3.5 H, rounded down to a site
   east column  b = W - a - w

A partition of w = 14 h + 360 um, the width for which the plan's 90 um and
110 um columns, 40 um channels and 20 um margins give 3.5:1, leaves an east
column of about 105 um and the aspect within one site of 3.5. The east column
is never made narrower than 100 um, because it holds the result path, raw
station B, the ring node and the top registers. A wider partition makes the
die grow east by the difference, and the aspect then leaves 3.5 by that
much. The floorplan target check accepts 1%.

The die is larger than the outline of about 6.7 mm2 that the requirements
estimate, because a partition at 63% comes out at 1.67 mm2 against the 1.5
mm2 of the estimate.

The table gives the die for the partition outline of the first synthesis at
63% utilization, which is also the outline of the routed partition views
from which the first top route was built.

============================= ===================
Item                          Value
============================= ===================
Partition (w x h)             5016.96 x 332.64 um
Die (W x H)                   5212.32 x 1489.32 um
Aspect                        3.4998
West column                   90.24 um
East column                   105.12 um
Channels                      37.80 um
Margins                       22.68 um
Die area                      7.76 mm2
============================= ===================

3. Pins
=======

Every port lies on the west or the east edge, on a horizontal layer, at the
height of the partition or lane that it serves. Ports of a fiber sit level
with the partition pins that they feed or come from, so the sample, result
and partition scan wires run straight across the columns and each fiber's
ports lie within the height of its own partition. The remaining ports are
spread over the middle of a lane on Metal3 and Metal5 in turn, two tracks
apart on each layer.

The table gives each group of ports with its edge, layer and height.

.. list-table::
   :header-rows: 1
   :widths: 34 8 16 42

   * - Ports
     - Edge
     - Layer
     - Height
   * - smpN_valid, smpN_pulse, smpN_iq
     - west
     - Metal3
     - level with u_fiberN's smp_* pins
   * - scan_in[2N], scan_in[2N+1]
     - west
     - Metal3
     - level with u_fiberN's scan_in[0] and scan_in[1]
   * - ring_in_data, ring_in_frame
     - west
     - Metal3
     - level with u_fiber0's ring_in_* pins
   * - clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, scan_in[8],
       scan_in[9]
     - west
     - Metal3, Metal5
     - lane 2 (channel 1), the middle of the die
   * - raw_in[231:0]
     - west
     - Metal3, Metal5
     - 29, 58, 58, 58 and 29 bits in lanes 0 to 4, from bit 0
   * - resN_valid, resN_pulse, resN_phase
     - east
     - Metal3
     - level with u_fiberN's res_* pins
   * - scan_out[2N], scan_out[2N+1]
     - east
     - Metal3
     - level with u_fiberN's scan_out[0] and scan_out[1]
   * - scan_out[8], scan_out[9]
     - east
     - Metal3, Metal5
     - lane 2
   * - ring_out_data, ring_out_frame
     - east
     - Metal3, Metal5
     - lane 3 (channel 2), where the ring returns
   * - raw_out[231:0]
     - east
     - Metal3, Metal5
     - as raw_in, bit for bit, except bits 115, 116 and 169 to 177, which
       lie one track (0.42 um) lower beside scan_out[8], scan_out[9] and the
       ring outputs (final DEF)
   * - VDD, VSS
     - all
     - TopMetal2
     - every strap of the grid

4. Power grid
=============

The top's supply comes in on TopMetal2 straps, which run west to east over
the whole die and are the top's supply pins. They cross the partitions'
TopMetal1 straps at right angles and join them through TopVia2, which is all
that each partition needs from the top.

TopMetal2 runs parallel to the Metal1 rails of the top's own rows, and its
least pitch (4.0 um) is coarser than the row height (3.78 um), so it cannot
land on the rails. Vertical TopMetal1 stripes therefore join the rails to
the straps. They are laid only in the columns, channels and margins. A
routing obstruction on TopMetal1 over each partition keeps both the stripes
and the top's signal wires off the partitions, whose own straps use that
layer there.

The table gives the layers of the top's grid.

========== ================ ========= ======== ==========================================
Layer      Use              Width     Pitch    Extent
========== ================ ========= ======== ==========================================
Metal1     rails            0.44 um   3.78 um  the top's rows
TopMetal1  stripes          2.20 um   30.0 um  columns, channels and margins
TopMetal2  straps, pins     3.00 um   15.12 um whole die, VDD and VSS 7.56 um apart
========== ================ ========= ======== ==========================================

The strap pitch of four rows puts straps of both nets inside every channel
and margin, so each short stripe there lands on both. The grid is checked
for connection on VDD and VSS at the first placement. The static drop
allowed at the top is 1.5% of the supply; it is not measured before the
partition's power is known.

5. Placement
============

The top's cells are kept out of the partitions by a hard placement blockage
over each, 2 um wider at the west and east edges where the partition pins
are. The rows that touch a partition's north or south edge are removed,
because half of their rails would lie inside it. The lanes carry a soft
blockage, so that global placement leaves them to the repeaters, which are
put there by the layout scripts themselves.

Global placement fences the registers of each column, found by instance
name, with the gates of their data cones. The fences are then removed, so
that repair and clock buffers may stand beside the registers that they
serve. Every port gets a buffer of its own before repair.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Column
     - Registers
     - Found by
   * - west
     - sample registers, raw station A, reset synchronizers
     - ``u_sample*``, ``raw_station_a*``, and the registers that rst_n and
       ring_rst_n clear directly
   * - east
     - result path with the reference subtraction, raw station B, ring
       node, top registers
     - ``u_result*``, ``raw_station_b*``, ``u_ring_node.*``,
       ``u_top_regs.*``

Signals route on Metal2 to TopMetal1, and TopMetal1 only outside the
partitions. Metal1 holds only the rails and TopMetal2 only the straps.

6. Scan
=======

Every flop of the top is swapped for its scan twin after the power grid is
built, and the two chains are stitched by location after the first global
placement. Each chain snakes up and down strips of 45 um from the west
edge to the east edge, so it runs through the west column first and crosses
the die once, on a lane trunk like any other net between the columns. A
chain never ends on a synchronizer's first stage.

The table gives the chains of the first route.

======= ========== ======= ============================ ==========================
Chain   Clock      Flops   Crossing                     Trunk
======= ========== ======= ============================ ==========================
8       clk        1,258   from raw station A, bit 0    lane 1, 10 repeaters
9       ring_clk   161     from the ring reset          lane 2, 10 repeaters
                           synchronizer
======= ========== ======= ============================ ==========================

``scan_en`` reaches 951 scan flops in the east column over a trunk along
lane 2, and repair builds its tree in each column. Hold is repaired on the
scan paths in every stage behind placement, with ``scan_en`` left free.

7. Clock tree
=============

The tree builder reads each partition's insertion delay from its timing
view and drives the partition's clock pin early by that much, so the
partition's registers arrive with the top's. The top's registers of a clock
stand in both columns, and the east column is reached by a trunk that the
tree builder lays itself. After the tree the clock stage measures every
port register group against the mean of all of them, each partition
counted at its clock pin's arrival plus the latency that its view gives,
and puts buffers in front of a partition's clock pin that is still early by
more than 150 ps. The bound is 300 ps from the mean.

The table gives the tree of the first route at the slow corner, after
extraction.

=========== ========= ============= ============= ============ ================
Clock       Buffers   Partition     Inside the    Top port     Worst off mean
                      pins (ns)     partition     registers
                                    (ns)          (ns)
=========== ========= ============= ============= ============ ================
clk         240       0.380-0.395   2.130-2.133   2.386-2.592  0.105 ns
ring_clk    62        1.072-1.107   0.174-0.176   1.296-1.303  0.050 ns
=========== ========= ============= ============= ============ ================

At the fast corner the worst group lies 92 ps from the mean on ``clk`` and
26 ps on ``ring_clk``. No buffer had to go in front of a partition's clock
pin.

8. Bus plan
===========

Every net that runs between the columns takes a lane. The raw bus has a
whole cycle from station A to station B, so its repeaters are sized and
spaced to the slow corner's load and slew limits rather than for delay:
sg13g2_buf_2 at even steps as near 1,700 um apart as a whole number of
steps allows, three a bit, the first beside its driver's column. The wires
between them are kept from repair. The worst lane load is 0.514 pF against
the limit of 0.600 pF at the slow corner. The trunks (resets, scan enable,
windows) keep sg13g2_buf_4 as near 500 um apart as the steps allow, which
is 456 um for the present partition width, because weaker steps left the
core reset open to crosstalk from the raw bus. The last repeater of a
trunk drives all the far loads, and repair builds the tree behind it
within the column.

The table gives each bus that crosses the die in release 2.0.
Stations, layers, repeater counts and flat slack of every bus are listed in
the Bixbyite-DAS Bus Plan, which is generated from the final flat run.

.. list-table::
   :header-rows: 1
   :widths: 16 8 18 34 24

   * - Bus
     - Bits
     - Lane
     - Route
     - Repeaters
   * - raw bus
     - 232
     - 0 to 4 by bit (29, 58, 58, 58, 29)
     - station A to station B, on Metal3 (43% of the wire) and Metal5
       (56%)
     - 696, 3 a bit
   * - ring return
     - 9
     - 3 (channel 2)
     - u_fiber3's ring_out pins to the ring node
     - 90, 10 a bit
   * - core and ring resets
     - 2
     - 2 (channel 1)
     - west column to the east column
     - 10 each, then a tree in the column
   * - scan_en
     - 1
     - 2 (channel 1)
     - west edge to the east column's scan flops
     - 10, then a tree in the column
   * - scan chains 8 and 9
     - 2
     - 1 and 2
     - west column to east column
     - 10 each
   * - clock trunks
     - 2
     - laid by the tree builder
     - clk and ring_clk to the east column
     - part of the tree

Each partition input has an antenna diode (sg13g2_antennanp) just outside
the pin keep-out, and each gate that a partition drives has one beside it,
449 in the first route. Of the top's 1,612 mm of signal wire, 46% lies on
Metal3, 41% on Metal5, 7% on Metal4, 6% on Metal2 and 5.3 mm on TopMetal1.

9. Runs
=======

The first placement of the top is recorded in the run record "das_top first
placement" and the first route in "das_top first route", both in ``runs/``.
The figure below is the routed die of the first route, with the supply
straps hidden. The partitions are the four shaded rows, the top's cells fill
the two columns, and the raw bus fills the lanes.

.. figure:: ../runs/das_top_first_route.png
   :width: 100%

   Routed das_top, first route.

.. figure:: ../runs/das_top_first_place_west.png
   :width: 60%

   West end of channel 1 at the first placement: the west column with raw
   station A and the reset synchronizers, and the lane with its first
   repeaters.

The table gives the figures of the first route. The sign-off slack times
the partitions by their views, and the flat slack both levels by their
netlists and parasitics.

=============================== =========
Figure                          Value
=============================== =========
Cells (without the partitions)  10,165
Cell area                       188,984 um2
Worst setup slack, sign-off     1.021 ns
Worst hold slack, sign-off      0.116 ns
Worst setup slack, flat         1.226 ns
Worst hold slack, flat          0.049 ns
Raw bus, station A to B, flat   2.612 ns
Global route overflow           0
Detailed route violations       0
=============================== =========

10. Spare Cells
===============

The top holds spare clusters of the same contents as the partition's
(Fiber Partition Layout, section 11.1), in its west and east columns only.
A change at the top is most likely in the result logic (``u_result0`` to
``u_result3``), the sample registers (``u_sample0`` to ``u_sample3``), the
registers (``u_top_regs``) and the ring's top node (``u_ring_node``), so
clusters lie on a 350 um grid over those cells and on a 600 um grid over
the rest of the columns. In release 1.1 ten clusters (100 spare cells and
40 tie cells, 1.1% of 9,138 logic cells) gave a worst Manhattan distance of 260 um from a
cell of those units and 282 um from any cell in the columns. Release 2.1's
layout has 11 clusters (110 spare cells and 44 tie cells, 1.49% of 7,388
logic cells). The channels
hold only repeaters and get no spares, so a repeater in mid-channel can be
up to 2.7 mm from a cluster.

11. Decap Cells
===============

Every gap of four sites or more in the top's rows is filled with
``sg13g2_decap_8`` and ``sg13g2_decap_4`` ahead of the detailed route, and
the rest with ``sg13g2_fill_2`` and ``sg13g2_fill_1``. The kit's fill cells
hold too little diffusion, and with them alone the die's Activ density was
34.6% against the kit's minimum of 35%. With the decap cells it is 35.8%,
and Metal1 rises from 31.3% to 34.3%. Placed before routing, the decap
cells leave the kit's rule M1.b clean.

12. Fill
========

The top fills its own cell outside the four partitions, which carry their
own fill (Fiber Partition Layout, section 12). The fill is drawn into the
merged GDS only, after the final database, with the partition's rules and
distances to the wires, on Activ, Metal1 to Metal5 and TopMetal1.
TopMetal2 needs none, because the top's straps already cover 39.7% of the
die. The fill reads the partitions' shapes and fill, so nothing of it
comes nearer to them than the kit allows. The table gives the global
densities of the merged die before and after the top's own fill, with the
partitions filled in both columns, and the lowest 800 um window after it.

==========  ========  ========  ==============  ==========
Layer       Before    After     Lowest window   Kit range
==========  ========  ========  ==============  ==========
Activ       36.73%    36.80%    36.00%          35 to 55%
Metal1      40.83%    42.15%    41.41%          35 to 60%
Metal2      33.71%    41.47%    38.96%          35 to 60%
Metal3      35.75%    39.22%    37.14%          35 to 60%
Metal4      36.89%    43.69%    36.66%          35 to 60%
Metal5      37.20%    40.28%    30.34%          35 to 60%
TopMetal1   28.77%    29.05%    27.35%          25 to 70%
==========  ========  ========  ==============  ==========
