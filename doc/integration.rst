..
   ---------------------------------------------------------------------------
   integration.rst: das_top integration notes for the ASIC
   ---------------------------------------------------------------------------

==============================
Bixbyite-DAS Integration Notes
==============================

1. Design
=========

Bixbyite-DAS (``das_top``) is the four-fiber phase-sensitive OTDR
demodulator of the interrogator, in IHP SG13G2 with a 125 MHz core clock. It
takes one slot of the ASIC between the acquisition block to the west and the
band-energy block to the east. Samples, the register ring and every control
enter at the west edge, and results and the ring leave at the east edge. A
232-bit raw-sample bus that belongs to the acquisition block passes through
from west to east.

The block is a hard macro of 5,212.32 x 1,489.32 um (7.76 mm2, 3.50:1) with
its long axis west to east. It was laid out, timed and checked in
orientation R0, with its origin at the south-west corner, and every
coordinate in this document is in um from that corner. The four partitions
``u_fiber0`` to ``u_fiber3`` (``das_fiber``, one fiber each) are rows from
south to north, and the top's own cells stand in a west column and an east
column. The channels between the rows and the margins along the south and
north edges carry the long buses and are called lanes (lane 0 is the south
margin, lanes 1 to 3 the channels, lane 4 the north margin).

.. code-block:: text

           +---------+--------------------------------------------+---------+
           |         |  lane 4 (north margin)                     |         |
           |         +--------------------------------------------+         |
   samples |  west   |  u_fiber3                                  |  east   | results
   raw_in  | column  +--------------------------------------------+ column  | raw_out
   ring_in |         |  lane 3                                    |         | ring_out
   clocks, |  sample |       ...                                  | result  | scan_out
   resets, |  regs,  +--------------------------------------------+ path,   |
   test,   |  raw    |  u_fiber0                                  | raw     |
   scan_in |  station+--------------------------------------------+ station |
           |  A      |  lane 0 (south margin)                     | B       |
           +---------+--------------------------------------------+---------+
           VDD and VSS: TopMetal2 straps, west to east over the whole die

The partitions are placed as given below, each 5,016.96 x 332.64 um in
orientation R0 (final DEF, ``make top``).

============ ====================== ======================== =============
Instance     Lower left (um)        Lanes below and above    Orientation
============ ====================== ======================== =============
u_fiber0     (90.24, 22.68)         0 and 1                  R0
u_fiber1     (90.24, 393.12)        1 and 2                  R0
u_fiber2     (90.24, 763.56)        2 and 3                  R0
u_fiber3     (90.24, 1,134.00)      3 and 4                  R0
============ ====================== ======================== =============

The regions of the die are listed below. Sizes are derived in the
Bixbyite-DAS Top-Level Floorplan, section 2.

======================= ================================ ======================
Region                  Extent (um)                      Size
======================= ================================ ======================
West column             x 0 to 90.24                     90.24 um wide
East column             x 5,107.20 to 5,212.32           105.12 um wide
South margin (lane 0)   y 0 to 22.68                     22.68 um high
Channel 0 (lane 1)      y 355.32 to 393.12               37.80 um high
Channel 1 (lane 2)      y 725.76 to 763.56               37.80 um high
Channel 2 (lane 3)      y 1,096.20 to 1,134.00           37.80 um high
North margin (lane 4)   y 1,466.64 to 1,489.32           22.68 um high
======================= ================================ ======================

Each partition holds one fiber's datapath, four 512x64 single-port SRAMs
(``RM_IHPSG13_1P_512x64_c2_bm_bist``) and its scan flops. The west column
holds the sample input registers of every fiber, raw station A and the reset
synchronizers. The east column holds the result path with the reference
subtraction, raw station B, the last node of the register ring and the top
registers. The lanes hold the repeaters of the raw bus, the ring return,
the resets, ``scan_en`` and the top's two scan chains.

1.1 Changes from Release 1.2
----------------------------

Release 2.0 is a full-layer revision of release 1.2 that lowers the
block's power. The ``FRAME_ERROR`` flag of every ring node (Bixbyite-DAS
Specification, section 6.4) is now part of the RTL and is no longer built
on spare cells. The table lists what changes for the ASIC.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 2.0 against release 1.2
   * - Function
     - No change. Every port behaves as in release 1.2, cycle for cycle,
       with the same registers and latencies.
   * - Abstract
     - No change. The outline, the pins and their order, the obstructions
       and the supply straps of the block are those of release 1.2, and so
       are the partition's abstract, the power hookup and the port budgets.
   * - Power
     - 79.83 mW a partition, 22.96 mW for the top's own part and 342.29
       mW for the block, against bars of 80.0, 25.0 and 345.0 mW, and
       89.19, 26.51 and 383.28 mW in release 1.2 (section 4.4).
   * - Scan
     - The ``FRAME_ERROR`` flop of each node is a scan flop on its level's
       ``ring_clk`` chain, and production test needs no functional ring
       pattern for it. Chain lengths: see section 7.
   * - Spare cells
     - Fresh clusters at both levels, none of them in use (section 10).
   * - Hand-off set
     - Every layer is drawn again at both levels, so the GDS, the netlists,
       the parasitics and the timing views are new (section 9).

1.2 Changes in Release 2.1
--------------------------

Release 2.1 is a full-layer revision of release 2.0 that updates every
channel in every pulse. Release 2.0 lost the update of the last pair of a
pulse of an odd number of beats that the next start followed at once, and
of a lone last channel at M = 2 (Bixbyite-DAS Specification, sections 3.6,
4.3 and 4.4). The table lists what changes for the ASIC.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 2.1 against release 2.0
   * - Function
     - Every channel that reaches a partition's engine is updated. Results
       differ from release 2.0's only where a dropped beat changed them:
       the last beat of such pulses is now given, and later results of the
       channels concerned follow the new updates. Every other port behaves
       as in release 1.2, cycle for cycle.
   * - Lanes
     - A one-lane build defines ``DAS_LANES`` as 1 for both levels; the
       top's LANES must equal it, or simulation stops on an assertion. The
       two-lane block is unchanged.
   * - Abstract
     - No change: outline, pins, pin order, obstructions, supply straps and
       port budgets are release 2.0's.
   * - Power
     - 77.27 mW a partition, 22.94 mW for the top's own part and 332.02
       mW for the block, against bars of 80.0, 25.0 and 345.0 mW
       (section 4.4).
   * - Hand-off set
     - Every layer is drawn again at both levels, so the GDS, the netlists,
       the parasitics and the timing views are new (section 9). Flat timing
       of both levels now judges every bus against the hand-off reference
       of section 6.1.

2. Pins
=======

The block has 876 signal pins, 489 on the west edge and 387 on the east
edge, and the two supply pins of section 4. Every signal pin is a rectangle
on Metal3 or Metal5, 0.72 um deep from the die edge (x 0 to 0.72 on the
west, x 5,211.60 to 5,212.32 on the east) and 0.20 um high, centred on the
horizontal track grid of those layers (0.42 um pitch). The north and south
edges carry no pin.

The ports of one fiber lie within the height of their own partition, level
with the partition pins that they feed or come from, and repeat 370.44 um
(one partition and one channel) higher for each fiber. The table gives
every group of pins with the centres of its lowest and highest pin for
fiber 0. Port functions are listed in the Bixbyite-DAS Interface, section
1.1.

.. list-table::
   :header-rows: 1
   :widths: 32 8 16 44

   * - Ports
     - Edge
     - Layer
     - Centres, y (um)
   * - smpN_valid, smpN_pulse, smpN_iq[55:0]
     - west
     - Metal3
     - 156.24 to 281.40, plus 370.44 N
   * - scan_in[2N], scan_in[2N+1]
     - west
     - Metal3
     - 108.36 to 109.20, plus 370.44 N
   * - ring_in_data[7:0], ring_in_frame
     - west
     - Metal3
     - 82.32 to 89.04
   * - clk, rst_n, scan_en, scan_in[8]
     - west
     - Metal3
     - 743.40, 744.24, 745.08, 745.92 (lane 2)
   * - ring_clk, ring_rst_n, test_mode, scan_in[9]
     - west
     - Metal5
     - 743.40, 744.24, 745.08, 745.92 (lane 2)
   * - raw_in[231:0]
     - west
     - Metal3, Metal5
     - in the five lanes, see below
   * - resN_valid, resN_pulse, resN_phase[31:0]
     - east
     - Metal3
     - 54.60 to 125.16, plus 370.44 N
   * - scan_out[2N], scan_out[2N+1]
     - east
     - Metal3
     - 183.12 to 183.96, plus 370.44 N
   * - scan_out[8], scan_out[9]
     - east
     - Metal3, Metal5
     - 744.66 (lane 2)
   * - ring_out_data[7:0], ring_out_frame
     - east
     - Metal3 (even data bits and frame), Metal5 (odd data bits)
     - 1,113.42 to 1,116.78 (lane 3)
   * - raw_out[231:0]
     - east
     - Metal3, Metal5
     - in the five lanes, see below

Each lane takes its raw bits in pairs from its lowest bit upward, the first
bit of a pair on Metal3 and the second on Metal5 at the same height. Lanes 0
and 4 hold 29 bits, so their last bits (28 and 231) lie alone on Metal3.
The table gives the bits of each lane. ``raw_out`` takes the heights of
``raw_in`` bit for bit, except bits 115, 116 and 169 to 177, which lie one
track (0.42 um) lower beside ``scan_out[8]``, ``scan_out[9]`` and the ring
outputs.

====== ============= ======================== ==========
Lane   Bits          Centres, y (um)          Pins
====== ============= ======================== ==========
0      0 to 28       5.46 to 17.22            29
1      29 to 86      362.46 to 385.98         58
2      87 to 144     732.90 to 756.42         58
3      145 to 202    1,103.34 to 1,126.86     58
4      203 to 231    1,472.10 to 1,483.86     29
====== ============= ======================== ==========

Pins of the fiber groups lie at least two tracks (0.84 um) apart on their
layer. In the lanes each pair of raw bits is two tracks from the next, and
the clock, reset, test, scan and ring pins take the track between two pairs.
Neighbouring pins on one layer are therefore one track (0.42 um) apart
there, with 0.22 um of space between them. The pin positions above are
those of the final DEF (``make top``), and the abstract of the hand-off
set holds the same shapes (section 9).

3. Routing over the Block
=========================

The block uses every metal layer across the whole die. Metal1 holds the
supply rails. Metal2 to Metal5 carry the signals of the partitions and of
the top everywhere, including the raw bus and the ring return along the
full length of the lanes. TopMetal1 holds the partitions' own straps over
each partition and the top's signal wires and supply stripes over the
columns and lanes. TopMetal2 holds the supply straps over the whole die.
The routing limits of the sign-off command hold the top's signals to
TopMetal1 and below and its supply to TopMetal2. A routing obstruction on
TopMetal1 over each partition keeps the top's wires off the partitions'
straps (Bixbyite-DAS Top-Level Floorplan, section 4).

The ASIC therefore may not route over the block on any layer, and the
abstract closes Metal1 to TopMetal2 over the whole outline. Nets between
the ASIC's other blocks must go around it.

The block asks for no keep-out of its own at the die edge. Its signal pins
reach the edge, its rows and rails stop 1.92 um inside the west and east
edges, and its TopMetal2 straps end 1.92 um inside them. The ASIC's own
shapes must keep the kit's spacing of each layer from the outline, as they
would from any obstruction.

The block's GDS is filled inside its outline, and the ASIC's fill step
must add nothing inside it. Each partition carries its own fill, and the
top fills its columns, channels and margins around them (Fiber Partition
Layout, section 12, and Top-Level Floorplan, section 12). The fill is on
the kit's filler purpose (datatype 22) of Activ, Metal1 to Metal5,
TopMetal1 and, in the partitions under the top's straps, TopMetal2. It
lies in the GDS only: the abstract, the netlist and the parasitics of the
hand-off set are those of the unfilled database. Its shapes stay 1 um
inside each outline, so the ASIC's fill outside the block must keep the
kit's filler spacing from the block's outline and may come no nearer.

The fill step reports the density of each layer of the whole block over
its outline before and after fill, and the sign-off command runs the kit's
density deck on the filled GDS at both levels (``decks.density``). The
kit's ranges for the whole block are given below.

==========  ============
Layer       Kit range
==========  ============
Activ       35 to 55%
GatPoly     at least 15%
Metal1      35 to 60%
Metal2      35 to 60%
Metal3      35 to 60%
Metal4      35 to 60%
Metal5      35 to 60%
TopMetal1   25 to 70%
TopMetal2   25 to 70%
==========  ============

The extraction of the flow and of the sign-off command reads the database
and so does not see the fill. Its cost is bounded by an extraction that
takes every fill shape as wire of the ground net, which gives more
capacitance than floating fill (``make fill-timing-fiber`` and
``make fill-timing-top``). The block's timing figures are those without
fill.

4. Power
========

4.1 Hookup
----------

``VDD`` and ``VSS`` are the block's only supplies, at 1.2 V nominal. Their
pins are the TopMetal2 straps themselves, which run west to east over the
whole die. Below them the top's TopMetal1 stripes in the columns and lanes
join its Metal1 rails, and TopVia2 joins the straps to each partition's
TopMetal1 straps (Bixbyite-DAS Fiber Partition Layout, section 5). The
SRAM supplies ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the
partition.

TopMetal2 is the highest routing layer of the kit, and the abstract closes
it over the whole die. The ASIC can therefore reach the straps only on
TopMetal2 at their west and east ends. The ends lie 1.92 um inside the
outline, under the obstruction, so each hookup wire must reach 1.92 um into
the outline to meet its strap. The ASIC's power grid step must draw these
joins, because a signal router will not enter the obstruction. Every strap
must be joined at both ends, 196 joins a net (section 4.3). A hookup of
this kind has not been tried on the abstract.

4.2 Straps
----------

The layers of the top's grid are given below (final DEF, ``make top``).

========== ========= ============= ======================== ======================================
Layer      Width     Pitch, a net  First centre             Extent
========== ========= ============= ======================== ======================================
TopMetal2  3.00 um   15.12 um      VSS y 5.78, VDD y 13.34  x 1.92 to 5,210.40, 98 straps a net
TopMetal1  2.20 um   30.0 um       VSS x 6.92, VDD x 21.92  columns, channels and margins only
Metal1     0.44 um   3.78 um       the top's rows           the top's rows
========== ========= ============= ======================== ======================================

The last straps are VSS at y 1,472.42 and VDD at y 1,479.98, and every VDD
strap lies 7.56 um above a VSS strap. A strap is 5,208.48 um long.

4.3 Static drop
---------------

The static drop allowed is 3% of the supply on each rail, of which 1.5% is
the top's share and 1.5% the partition's. The top's sign-off configuration
feeds each net at the hookup of section 4.1: at both ends of each of its 98
TopMetal2 straps, 1.08 um inside the strap's end (x 3.00 and x 5,209.32 um,
196 points a net). The partition is fed over its TopMetal1 straps, which
the top's TopMetal2 straps cross every 7.56 um. The drop of each net is
measured at both levels at the typical corner and at the power of the
workload of section 4.4: 0.041% on VDD and 0.039% on VSS in a partition,
and 0.258% on VDD and 0.231% on VSS at the top (Run Record Release 2.1,
runs R and S).

The top's figure is optimistic. The sign-off command times the partitions
at the top as blocks, and its drop analysis joins the supply pins of a block
inside it, as if each partition carried its supply from end to end without
loss. A run fed at the west ends alone showed it: the drop was largest in
the middle of the die (0.635% on VDD, 0.609% on VSS, at x 3,540 um and
3,620 um) and smaller towards the unfed east end, and of the 320 mA that
the block drew, the VDD straps carried only 23 mA along TopMetal2 past
x 750 um. The rest passed through the partitions (run record release_1_0,
section 6). Inside a partition that path is its own Metal5 straps, which
the top's analysis does not see.

A hand estimate from the final DEF bounds the top's share from above by
the TopMetal2 straps alone. With the resistance of TopMetal2 that the
sign-off command uses (0.0145 ohm a square), a strap of 3.00 x 5,208.48 um
has 25.2 ohm from end to end. The block's bar of 345.0 mW at 1.2 V is
288 mA, or 2.93 mA a strap. Spread evenly along a strap fed at both ends,
that gives about 9.2 mV (0.77%) in the middle of the strap, which is within
the top's 1.5%. The partitions' Metal5 straps lie in parallel and only
lower it. A strap fed at one end only would see four times as much, about
3.1%, above the 3% of the rail. The ASIC must therefore join every strap at
both ends.

4.4 Power
---------

A partition may draw at most 80.0 mW and the block at most 345.0 mW, of
which the top's own part takes at most 25.0 mW. These bars belong to the
release and are goals of both levels' sign-off. The sign-off command
computes the power at the typical corner (1.20 V, 25 C) from the switching
activity of the testbench's workload case at 125 MHz, in which every fiber
streams channels at M = 1 in back-to-back pulses of 1,024 beats after a
priming pulse. Glitch power is not included, because the activity comes
from a simulation without cell delays.

The release's whole runs give the figures below (Run Record Release 2.1,
runs R and S).

================================ ========== ==========
Part                             Power      Bar
================================ ========== ==========
One partition                    77.27 mW   80.0 mW
The top's own cells              22.94 mW   25.0 mW
The block, four partitions       332.02 mW  345.0 mW
================================ ========== ==========

Of a partition's power the four banks take 21.10 mW, the flops 33.84 mW,
the clock tree 9.37 mW and the other logic 12.96 mW.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

Both clocks enter at the west edge in lane 2 and are distributed inside the
block by its own trees. Their mean arrival at the block's registers, at
the slow and fast corners, is taken from the flat run of both levels
(``make flat-timing``). The clocks are listed below.

========= ========= ========== ============
Clock     Function  Scan shift Pin
========= ========= ========== ============
clk       125 MHz   25 MHz     Metal3, west
ring_clk  25 MHz    25 MHz     Metal5, west
========= ========= ========== ============

``clk`` and ``ring_clk`` are asynchronous to each other. Every crossing
between them inside the block uses a two-stage synchronizer on a level,
with the data held stable until acknowledged (Bixbyite-DAS Specification,
section 6.3). The ASIC needs no synchronizer of its own for the block,
provided that each port changes only with its own clock as listed in the
Bixbyite-DAS Interface, section 1.1.

5.2 Resets
----------

``rst_n`` resets the core domain (``clk``) and ``ring_rst_n`` the ring
domain (``ring_clk``), as the Bixbyite-DAS Specification, section 7.2,
describes. Both are active low and may be asserted and released
asynchronously. The release passes a two-stage reset synchronizer in the
top's west column (``u_core_reset_sync``, ``u_ring_reset_sync``) and another
inside each partition. If k is the first edge at which the synchronizer
samples its reset high, the domain leaves reset after edge k + 1, and the
first sample or ring byte accepted is the one at the port at edge k + 2. A
core reset must last at least 2 ``clk`` cycles.

Either domain can be reset alone, with the effects below.

- A core reset empties the datapath and the phase engine and ignores the
  samples while it lasts, with ``resN_valid`` low. The core copy of the
  configuration returns to its reset values and a fresh copy of the
  ring-domain registers is requested, which is applied, and the channels
  primed again, at the first accepted pulse start after it arrives. The ring
  keeps running and keeps every register value.
- A ring reset returns every register to its reset value and drops the
  frame in progress, and no frame is accepted or forwarded while it lasts.
  The core domain keeps running under its present configuration, and
  results keep flowing until the reset values arrive and are applied at the
  next accepted pulse start.
- Neither reset touches the raw-bus stations, which have no reset and keep
  passing the bus.

The testbench covers each reset alone in mid-traffic (Bixbyite-DAS
Verification, section 4). The netlist reset simulation releases ``rst_n``
first and ``ring_rst_n`` 17 ns later, from an unknown state (Bixbyite-DAS
Netlist Checks, section 3).

5.3 Modes
---------

``scan_en`` and ``test_mode`` are static in each mode. The table gives the
settings.

=============== ========= =========== =========== ===========================================
Mode            scan_en   test_mode   Clocks      Behaviour
=============== ========= =========== =========== ===========================================
func            0         0           125, 25 MHz normal operation
shift           1         1           25, 25 MHz  chains shift, clock gates held open, banks
                                                  disabled, resets must stay released
test mode       0         1           as func     as func, with the reset synchronizers
                                                  bypassed and the banks parked
=============== ========= =========== =========== ===========================================

``scan_en`` high with ``test_mode`` low is not a mode of the block.

With ``test_mode`` high every reset synchronizer is bypassed, so a domain is
held in reset exactly while its pin is low and leaves reset at the release
of the pin. Every bank is parked, neither read nor written, and keeps its
contents. Results given while ``test_mode`` is high, and until the datapath
has drained after it falls, are not defined. The datapath drains 64
``clk`` cycles after its last sample, and ``test_mode`` must change only on
a drained datapath, because a bank write in flight at the change is lost or
stores an undefined state (Bixbyite-DAS Specification, section 7.3).

6. Port Budgets
===============

6.1 Port environment
--------------------

The block was timed with every input driven by ``sg13g2_buf_4`` (pin X) and
every output loaded with 10 fF. Clock uncertainty is 0.25 ns for setup and
0.05 ns for hold, and cell and net delays are derated by 5% early and late.

Every port delay counts from the mean clock arrival at the block's
registers, not from the clock pin. The hand-off SDCs name the register
nearest that mean over the three corners as the reference of each port
delay. The ASIC's tree should therefore clock the neighbouring registers at
the mean arrivals of section 5.1. A neighbour clocked earlier eats into the
block's hold margin at its inputs.

6.2 Budgets
-----------

The table gives the largest delay outside the block that the constraints
assume at each port group, in each mode, and the time then left inside the
block in function mode after the setup uncertainty. The smallest delay is
0.0 ns at every port.

=========================== ========== ===== =========== =========== =============
Ports                       Clock      Dir   func (ns)   shift (ns)  Inside, func
=========================== ========== ===== =========== =========== =============
smpN_*                      clk        in    3.2         3.2         4.55 ns
raw_in                      clk        in    4.0         4.0         3.75 ns
ring_in_*                   ring_clk   in    16.0        16.0        23.75 ns
scan_in[0, 2, 4, 6, 8]      clk        in    3.2         16.0        4.55 ns
scan_in[1, 3, 5, 7, 9]      ring_clk   in    16.0        16.0        23.75 ns
resN_*                      clk        out   3.2         3.2         4.55 ns
raw_out                     clk        out   4.4         4.4         3.35 ns
ring_out_*                  ring_clk   out   16.0        16.0        23.75 ns
scan_out[0, 2, 4, 6, 8]     clk        out   3.2         16.0        4.55 ns
scan_out[1, 3, 5, 7, 9]     ring_clk   out   16.0        16.0        23.75 ns
=========================== ========== ===== =========== =========== =============

The scan ports take 40% of their clock's period, as the sample and result
ports do, since no budget was set for them.

``rst_n`` and ``ring_rst_n`` have no port delay. Their path from the pin is
bounded to one core period (8 ns) in function mode, where they reach only
the reset synchronizers, and to one shift period (40 ns) in shift mode,
where ``test_mode`` takes them to every register. They have no hold check.
``scan_en`` and ``test_mode`` are held constant in each mode and have no
budget.

6.3 Measured at the ports
-------------------------

The port registers of the top's columns must lie within the sign-off
command's bound of 500 ps of the mean clock arrival, the bound for a block
with macros. Each partition's port registers count at its clock pin's
arrival plus the latency of its timing view (Bixbyite-DAS Top-Level
Floorplan, section 7). The sign-off runs of both levels give the worst
setup slack in each mode at the slow corner and the worst hold slack at the
fast corner.

``make flat-timing`` times both levels flat from their final netlists and
parasitics at the slow and fast corners, and gives the worst setup and hold
slack of every bus and of each stage along it. The port delays are read
from the hand-off SDCs, so they count from the reference register of
section 6.1 and not from the mean over every register of the flat session,
which includes the partitions'. Stages from register to register (at the
partition pins, raw bus A to B, ring hops) need no reference. Any negative
figure at either corner fails the step.

The latencies between the ports and the block's registers are fixed by the
design and are measured on the flat final netlist (``make latency-sim``,
Bixbyite-DAS Netlist Checks, section 4). They are given below.

========================================== =========== ==================
Path                                       Cycles      Required
========================================== =========== ==================
West port to partition sample register     2           at most 4, equal
Partition result register to east port     2           at most 4, equal
``raw_in`` to ``raw_out``                  2           exactly 2
========================================== =========== ==================

The budgets of the partition's own ports are tabled in the Bixbyite-DAS
Fiber Partition Layout, section 6. ``make port-budgets`` writes them, with
the times measured flat at the partition pins, into the hand-off set as
``build/handoff/port_budgets.tsv`` and ``.rst``.

7. Test
=======

Every flop of the block but the unused spare flops (section 10) is a scan
flop on exactly one of ten chains. Each
partition has one chain on ``clk`` and one on ``ring_clk``, and the top has
one of each for its own flops. A chain holds the flops of one clock only,
so no lockup latch is needed. The ``FRAME_ERROR`` flop of each ring node is
on the ``ring_clk`` chain of its level. The shift simulation measures the
length of every chain in the final netlists and compares it with the traced
one (``make scan-sim``, Bixbyite-DAS Netlist Checks, section 2.3). The
table gives the chains, with their lengths in the final netlists of
release 2.1 (Run Record Release 2.1, section 7).

========== ============== =============== ========== ============ ===================
Chain      Input          Output          Clock      Flops        Runs through
========== ============== =============== ========== ============ ===================
2N         scan_in[2N]    scan_out[2N]    clk        6,150        u_fiberN, chain 0
2N + 1     scan_in[2N+1]  scan_out[2N+1]  ring_clk   94           u_fiberN, chain 1
8          scan_in[8]     scan_out[8]     clk        1,258        the top's own flops
9          scan_in[9]     scan_out[9]     ring_clk   162          the top's own flops
========== ============== =============== ========== ============ ===================

N is the fiber, 0 to 3. Chains 8 and 9 cross the die on lanes 1 and 2. Both
clocks shift at 25 MHz, so a full load takes one 40 ns cycle for each flop
of the longest chain. The shift simulation runs both clocks in phase.

In shift mode ``scan_en`` and ``test_mode`` are both high and both resets
are released. ``scan_en`` selects the scan path and holds every clock gate
open. ``test_mode`` disables the banks and takes both resets past their
synchronizers, and the synchronizer flops shift like any other. The
raw-bus stations are on chain 8, and ``raw_out`` carries scan data while
the chains shift.

8. Raw Bus
==========

The raw-sample bus belongs to the acquisition block's owner and passes
through two stations of 232 plain flops each, without reset or enable.
``raw_out`` follows ``raw_in`` exactly 2 ``clk`` cycles later (``make
latency-sim``). The stations stand in the two columns over the full height
of the die, as given below (lower-left corners of the station flops, final
DEF).

=========== ============= ======================== ========================
Station     Column        x (um)                   y (um)
=========== ============= ======================== ========================
A           west          1.92 to 70.56            3.78 to 1,481.76
B           east          5,109.60 to 5,193.60     3.78 to 1,481.76
=========== ============= ======================== ========================

Between the stations each bit runs along its lane on Metal3 and Metal5,
about 5,040 um, through repeaters at even steps (Bixbyite-DAS Top-Level
Floorplan, section 8). The Bixbyite-DAS Bus Plan, section 1, gives the
three stretches of the bus (``raw_in``, ``raw_a_to_b`` and ``raw_out``)
with the layers and length of their wires, their buffers and their worst
slack over the slow and fast corners in the flat run of both levels
(``make flat-timing bus-plan``).

9. Hand-off Files
=================

9.1 Set
-------

``make handoff`` builds the hand-off set in ``build/handoff/`` from the
final databases of both levels, and builds no layout. The files are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Use
   * - ``das_top/das_top.gds``
     - layout of the whole block, the partitions and SRAMs merged in, for
       the ASIC's GDS merge, DRC and LVS
   * - ``das_top/das_top.lef``
     - abstract for placement and routing: size, signal pins as in the
       final DEF, the TopMetal2 straps as ``VDD`` and ``VSS``, and Metal1
       to TopMetal2 closed over the whole die
   * - ``das_top/das_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing view of the block at each corner, for timing the ASIC with
       the block as a cell
   * - ``das_top/das_top.v``
     - netlist of the top, with the four partitions as ``das_fiber``
       instances
   * - ``das_top/das_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the top's nets at each corner
   * - ``das_top/das_top_func.sdc``, ``das_top_shift.sdc``
     - the block's constraints in each mode, with every object and value
       resolved, valid at all three corners
   * - ``das_fiber/``
     - the same eleven files for the partition, which with the top's
       netlist and parasitics time the block flat
   * - ``port_budgets.tsv``, ``port_budgets.rst``
     - port budgets of the partitions, timed flat at their pins (``make
       port-budgets``)
   * - ``bus_plan.rst``
     - the Bixbyite-DAS Bus Plan as committed
   * - ``MANIFEST.tsv``
     - every file of the set with its level, view, corner or mode, size
       and SHA-256

The GDS holds the kit's standard cells and the SRAM under their kit names.
A merge into the ASIC's GDS meets them a second time and must take them as
equal to its own copies, without adding their shapes twice. The top's
``drc`` and ``lvs`` checks run on this GDS with the partitions as black
boxes, and each partition has its own.

Each SDC is read back in a session of its own and must give the same worst
slacks as the project's constraints, and the abstract is checked against
the final DEF, both within ``make handoff``.

9.2 Corners
-----------

The views and parasitics are given at three corners. The table lists the
kit's Liberty of each, and the scale on the kit's one set of extraction
rules.

======== ================================== ================================================== ============
Corner   Standard cells                     SRAM                                               Capacitance
======== ================================== ================================================== ============
slow     sg13g2_stdcell_slow_1p08V_125C     RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C    1.12
typ      sg13g2_stdcell_typ_1p20V_25C       RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C      1.00
fast     sg13g2_stdcell_fast_1p32V_m40C     RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C    0.88
======== ================================== ================================================== ============

The fast corner takes the cells at -40 C and the SRAM at -55 C, as the kit
provides them.

9.3 Timing views
----------------

The Liberty views are written one corner a session, because with several
corners loaded every view takes the slow corner's clock-to-output. They are
written from the function-mode constraints without the driving cell, so
the ASIC's own drivers apply. ``scan_en`` and ``test_mode`` are left free,
so the views keep the scan ports' checks and the arcs of both modes.

``scan_en`` reaches every scan flop of the block, and its setup time to
``clk`` in the views can exceed the core period, so it must be held at 0 by
case analysis whenever the block is timed in function mode. The setup time
of ``rst_n`` to ``clk`` in the views is that of the test-mode path past the
synchronizers. In function mode only the synchronizers see the pin. The
bounds of the crossings between ``clk`` and ``ring_clk`` (one core period
each way) are not in the views. They concern paths inside the block alone
and are checked in sign-off.

The clock-to-output arcs of the views are written without the block's
cell-delay derates, while the setup and hold arcs include them. The views
must therefore be timed with the block's derates of 0.95 early and 1.05
late. Read without them, every output figure comes out 5% short.

The hand-off SDCs name internal register clock pins as the reference of the
port delays. They therefore serve with ``das_top.v`` and the SPEF files,
which hold those pins, and not with the Liberty views and the abstract.

9.4 Read-back
-------------

``make handoff-readback`` reads the abstract and the three Liberty views
back, with the kit's own LEF and Liberty files, and compares every port
group at each corner (48 group figures) with a flat run of both levels from
their netlists and parasitics. A port figure may differ by at most 20 ps.
The ports see ideal edges, so the tables are read at their first index,
except the output load of 10 fF, which falls between the table points of
0.65 fF and 23.4 fF. The setup and hold figures are compared for inputs,
and the late and early clock-to-output figures for outputs.

The read-back compares port figures alone. It does not time paths inside
the block, which the flat run of ``make flat-timing`` covers.

10. Spare Cells
===============

Release 2.0 builds fresh spare clusters, about 1% of each level's cells, in
each partition and in the top's west and east columns. The flow places them
ahead of the clock tree, and none of them is in use. Each cluster contains
two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1`` and one
each of ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_1`` and
``sg13g2_dfrbp_1``, with three ``sg13g2_tielo`` and one ``sg13g2_tiehi``
holding every input. Outputs are open. The cells are named
``spare_NN_<cell>_<n>`` (ties ``spare_NN_tie_<n>``) in the netlists, so
``spare_*`` finds every one, and they are fixed and marked ``dont_touch``.
The flop's clock is tied low and it is on no scan chain.

The clusters stand at the points of a grid laid over the logic, so every
logic cell lies within about one grid pitch (Manhattan) of a cluster. In a
partition the pitch is 150 um over the phase engine, the spatial averager
and the configuration registers, and 300 um over the rest. At the top it
is 350 um over the result, sample and register logic and the ring's top
node, and 600 um over the rest of the columns. The channels hold repeaters
only and no spares (Fiber Partition Layout, section 11, and Top-Level
Floorplan, section 10).

A metal-only change disconnects a spare's inputs from their tie net, wires
them and its output to the logic in Metal1 to Metal4, and leaves the base
layers untouched. The spare flop needs its clock joined to a leaf of the
tree. The changed block must then pass the sign-off command again, with a
``[frozen]`` start of the released database that keeps the base layers.

11. Open Items
==============

The items below are not checked or not measured.

- The top's drop with the partitions' own grids in the path. The sign-off
  command joins a partition's supply pins inside it, so its figure with the
  straps fed at both ends is optimistic, and the bound of section 4.3 is a
  hand estimate (section 4.3).
- The drop at any corner or workload other than the typical corner with the
  workload case. Dynamic drop was not analysed.
- Glitch power (section 4.4).
- The fill's effect on crosstalk. Its capacitance is bounded with the fill
  grounded (section 3), which does not bound the coupling between signals
  through floating fill.
- The partition's 800 um density windows at the partition's level. The
  kit's deck drops every window that reaches past the die, and the
  partition is 333 um high, so only the top's run judges them, on the
  merged die.
- The partition's TopMetal2 fill lies under the top's straps and relies on
  their places (Fiber Partition Layout, section 12.2). Another parent must
  put its straps on the same lines or take the fill out.
- The partitions inside the top's ``drc`` and ``lvs`` checks, which take them
  as black boxes with the partition's own run.
- Antennas on nets that cross a partition's edge, which the sign-off command
  does not see.
- Flat timing across both levels by the sign-off command, which times the
  partitions at the top by their Liberty views. The flat timing of section
  6.3 is the project's own (``make flat-timing``).
- Timing with ``test_mode`` high and ``scan_en`` low, which is neither of the
  two modes of the constraints, and the changes of ``scan_en`` and
  ``test_mode``, which the constraints hold constant.
- Test patterns. The chains are shifted in simulation (section 7), but no
  pattern set is generated and no fault coverage is measured.
- Any orientation other than R0.
- The abstract and the views in the ASIC's own flow. They are read back
  with the kit's files only (section 9.4), and no hookup of the supply
  straps has been drawn against the abstract (section 4.1).
- The hand-off set itself is not committed. ``make handoff`` rebuilds it,
  manifest included, from the final databases of a build of the release
  commit.
