..
   ---------------------------------------------------------------------------
   das_fiber_first_route.rst: first clock tree, route and GDS of das_fiber
   ---------------------------------------------------------------------------

=========================================
das_fiber first clock tree, route and GDS
=========================================

1. Run
======

The partition at ``LANES = 2`` was taken from synthesis through the clock
tree, global and detailed routing to its GDS, its views for the top and its
extracted timing at both corners. The whole flow ran from a clean build
folder in 2 min 56 s on 8 threads and gave the same DEF twice.

.. code-block:: text

   make fiber-gds views-fiber picture-route-fiber
   make FIBER_BUILD=build/das_fiber/fresh fiber-gds views-fiber

2. Synthesis margin
===================

Synthesized for the SDC's 8 ns, the netlist placed at +0.54 ns with ideal
clocks, and every CORDIC stage and the product spent about 7 ns on ripple
adders. Synthesis now builds for a 6 ns period that it alone sees
(``FIBER_SYNTH_PERIOD``), and the reports still time against the SDC. The
table compares the two netlists, each through placement.

==================================  ===============  ===============
Figure                              8 ns             6 ns
==================================  ===============  ===============
Cells (registers)                   34,363 (6,248)   35,966 (6,249)
Cell area                           587,133 um2      596,945 um2
Cells after placement               38,068           39,588
Cell area after placement           702,313 um2      711,049 um2
Setup WNS at placement, ideal       +0.540 ns        +0.533 ns
Worst path at placement             bank read        bank read
Arctangent stages at placement      +0.890 ns        +1.399 ns
Worst path other than the banks     +0.89 ns         +1.23 ns
==================================  ===============  ===============

The faster netlist costs 5% more cells and 1.7% more cell area. The bank
read path (6.45 ns access) is the same in both and is left to the clock
tree, which clocks the banks earlier than the registers at their pins. The
extra register is ``u_ring_node.line_frame``, added to the RTL between the
two runs.

3. Clock tree
=============

The tree is built with leaf clusters of 8 sinks, the cells' fanout limit,
and a skew bound of 0.20 ns. ``ring_clk`` got a tree of its own, so no
buffer had to be added by hand.

.. code-block:: text

   Clock net "clk"       Sinks 6160  Latency 1451.6 - 1648.6 ps, skew 197.0 ps, wire 116965 um
   Clock net "ring_clk"  Sinks 93    Latency 395.0 - 398.7 ps, skew 3.8 ps, wire 1813 um

The SDC is then read again with the tree marked as built, so the port delays
count from the mean arrival, and ``scan_en`` is left free for the repairs.
Setup repair found no violation. Hold repair at a margin of 0.10 ns found
315 endpoints under it and added 444 buffers. The margin is there for the
banks' ``A_DIN`` and ``A_ADDR`` pins, whose hold time is 0.94 ns at the
slow corner.

The port registers lie close to the tree's mean on the extracted layout,
which the table gives for the slow and fast corners.

==================  =========  ===========  ============  ==============
Registers           Corner     Latency      Tree mean     Worst off mean
==================  =========  ===========  ============  ==============
samples (58)        slow       1.542 ns     1.562 ns      0.020 ns
results (34)        slow       1.518 ns     1.562 ns      0.044 ns
samples (58)        fast       0.656 ns     0.678 ns      0.022 ns
results (34)        fast       0.685 ns     0.678 ns      0.027 ns
==================  =========  ===========  ============  ==============

The banks' clock pins arrive about 0.3 ns ahead of the registers
(1.32 ns against 1.56 ns), which adds that much to the bank read path and
takes it from the worst path.

4. Routing
==========

Global routing used capacity adjustments of 0.65 on Metal2, 0.50 on Metal3
and 0.15 above. It ended with no overflow:

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   [INFO GRT-0015] Inserted 1 diodes.

Repair on the global routes added 322 buffers for slew and 67 for hold.
Detailed routing ran in 7.5 s and ended clean. Its own antenna cure laid 30
metal jumpers, and the final check found no antenna violation and no wiring
fault.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1985115 um.
   Total number of vias = 319617.

Filler cells (``sg13g2_fill_*`` only) were placed ahead of the detailed
route. The picture ``das_fiber_first_route.png`` shows the routed
partition with the supply nets hidden, and ``das_fiber_first_route_bank0.png``
the west end of bank 0 with the read registers under its pins.

5. Figures
==========

The table gives the figures of each stage. The final rows time the
extracted layout one corner at a time, with the nominal capacitance scaled
by 1.12 at the slow corner and 0.88 at the fast one, as sign-off scales it.

====================  ==========  ==========  ===========  =========  =====  ==========
Stage                 WNS (ns)    TNS (ns)    Hold (ns)    Overflow   DRC    Area (um2)
====================  ==========  ==========  ===========  =========  =====  ==========
Placement             +0.533      0           -0.678       n/a        n/a    711,049
Clock tree            +0.530      0           +0.100       n/a        n/a    735,035
Global route          +0.520      0           +0.080       0          n/a    738,190
Detailed route        +0.550      0           +0.080       0          0      738,190
Final, func, slow     +0.402      0           +0.152       0          0      738,190
Final, func, fast     +2.968      0           +0.057       0          0      738,190
Final, shift, slow    +0.243      0           +0.152       0          0      738,190
Final, shift, fast    +5.038      0           +0.066       0          0      738,190
====================  ==========  ==========  ===========  =========  =====  ==========

The worst setup path at the slow corner runs from the delay line into the
product, and the worst hold path at the fast corner into a bank address pin.
In shift mode the worst setup is the ``rst_n`` bound of 8 ns, which the pin
then drives straight to every register past the synchronizer.

.. code-block:: text

   u_delay.delay_old[38]                  -> u_product.lane_product[1].term_ii[26]   +0.402
   u_engine.slot[0].bank[0].address[8]    -> u_bank0.u_sram (fast)                   +0.057
   rst_n (shift)                          -> reset pins                              +0.243

6. Views and GDS
================

The GDS was written by the router from the kit's cell GDS and the bank GDS,
and holds 211 cells. The bank GDS holds eight empty cells of its bit kit,
which are let through. Each of the 120 signal ports has a pin shape on
Metal3's pin purpose (30/2) over drawn Metal3 (30/0) and a label on 30/25,
and VDD and VSS have labels on TopMetal1 (126/25), as the sign-off LVS reads
them. This was checked once by hand with KLayout, not by a committed check.

Each timing view was written in a session of its own from the SDC without
its ``set_driving_cell`` line. The clock-to-output of ``res_valid`` at the
smallest load is 1.98 ns in the slow view, 1.27 ns in the typical and
0.87 ns in the fast one, so the fast view does not take the slow corner's
delays.

7. Not checked
==============

- No equivalence check of the routed netlist was run outside sign-off.
- The partition outline of this run grew by 52.8 um in width and one row
  in height against the first placement. The smaller write buffer of the
  phase engine, which came next, brought it back to 5,016.96 x 332.64 um
  (run record "das_fiber first sign-off").
- The bank Liberty of the flow platform gives ``A_DOUT`` a capacitance limit
  of 6.4e-14 pF, which the router reports on all 256 pins and cannot meet.
  Sign-off reads the kit's 0.064 pF.
- IR drop was left to sign-off.
