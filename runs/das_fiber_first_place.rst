..
   ---------------------------------------------------------------------------
   das_fiber_first_place.rst: first synthesis and placement of das_fiber
   ---------------------------------------------------------------------------

=============================================
das_fiber first synthesis and placement
=============================================

1. Run
======

The partition RTL at ``LANES = 2`` was synthesized, floorplanned from the
synthesized area and placed, then timed at the slow corner
(``slow_1p08V_125C``, max RC estimate from placement) with ideal clocks, 5%
derates early and late and 250 ps of setup uncertainty. Scan flops and the
clock gates are in the netlist that is timed.

.. code-block:: text

   make fiber check-floorplan-fiber check-floorplan-fiber-fails
   make FIBER_BUILD=build/das_fiber/lanes1 FIBER_LANES=1 synth-fiber
   signoff run signoff/das_fiber.toml --early build/das_fiber/8_place.def --out build/das_fiber/early

The RTL was taken from the working tree while its authors were still
editing it. Files outside the partition changed between runs, and the
partition's netlist stayed the same from run B on.

2. Synthesis
============

The synthesis gave these figures, with every register kept with its
polarity.

============  ========  ==========  ====================  ====================
LANES         Cells     Registers   Cell area (um2)       Slack by estimate
============  ========  ==========  ====================  ====================
2             34,363    6,248       587,133               +0.15 ns
1             20,561    4,592       383,410               +0.11 ns
============  ========  ==========  ====================  ====================

Going to one lane removes 40% of the cells. Two lanes are the nearer to the
planned 30,000 cells. Synthesis names the CORDIC stage as its latest path
(``u_cordic.lane_path[1].stage[4].rotate.y[33]`` to ``stage[5]``).

3. Placement
============

3.1 What changed
----------------

Run A was the first placement. ``signoff run --early`` could not read its
DEF (ODB-0421, the TopVia1 rule ``viaTop1Array`` of the kit's technology LEF),
so every view moved to the flow platform's copies, which the sign-off command
reads too. Run B then reported slews up to 1.92 ns at the banks' ``A_ADDR``
and ``A_DIN`` pins, which setup repair had left. A second ``repair_design``
after setup repair cleared them.

Run C sized the width from the die's aspect rather than from the area, so
that the die is exactly 3.5:1. Its worst path was the bank read:

.. code-block:: text

   6.870 ^ u_bank0.u_sram/A_DOUT[24] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   7.246 ^ rebuffer2212/X (sg13g2_buf_1)
   7.259 ^ u_engine.slot[0].read_word[0][24]$_DFF_P_/D (sg13g2_sdfrbpq_2)
   0.077   slack (MET)

The register stood about 600 um from its pin behind a repair buffer. Run D
fixed each of the 256 read registers in the two rows under its bank, below
its pin. The bank read slack rose to +0.54 ns, and the reset release became
the worst path: the core reset synchronizer sat at the west edge and its
output reached ``u_output`` at the east edge, 5 mm away, at 7.49 ns
(recovery, -0.004 ns). Run E fixed the two synchronizer flops in the middle
of the band.

============  ==========  ==========  ============  ===========  =================================
Run           WNS (ns)    TNS (ns)    Bank read     Hold (ns)    Worst path
============  ==========  ==========  ============  ===========  =================================
A             +0.547      0           +0.547        n/a          bank read
B             +0.413      0           +0.413        -0.690       bank read
C             +0.077      0           +0.077        -0.686       bank read, through a buffer
D             -0.004      -0.024      +0.544        -0.680       reset recovery at the east edge
E             +0.473      0           +0.550        -0.686       delay line into the product
============  ==========  ==========  ============  ===========  =================================

3.2 Final figures
-----------------

Run E gave the figures below (``build/das_fiber/reports/8_place.*``).

==================================  ====================================
Item                                Value
==================================  ====================================
Partition                           5,016.96 x 332.64 um
Cells after repair                  39,149
Cell area                           712,440 um2
Utilization (core beside macros)    66.8% (63.5% before repair)
Setup WNS / TNS                     +0.473 ns / 0
Bank read (A_DOUT to register)      +0.550 ns
Arctangent stages                   +0.48 ns (stage 3 to 4)
Port paths, inputs / outputs        +3.38 ns (samples) / +1.43 ns (results)
Hold (ideal clocks)                 -0.686 ns, into the banks' A_DIN
Scan chains                         6,156 flops on clk, 92 on ring_clk
Floorplan check                     0 failed
==================================  ====================================

The worst paths are about 0.5 ns inside the period, in three units:

.. code-block:: text

   u_delay.delay_old[17]            -> u_product.lane_product[0].term_iq[26]     +0.473
   u_cordic...stage[3].rotate.y[33] -> u_cordic...stage[4].rotate.x[32]         +0.480
   u_product.prod_average[0]        -> u_average.lane_sum[0].sum_y[30]           +0.496

Each CORDIC stage spends about 6.5 ns on one 34-bit add or subtract: the
previous stage's sign bit (``y[33]``) selects add or subtract for all 34
bits before the carry chain. The product stage does a 14x14 multiply in one
cycle behind a 32:1 select of the delay line. Neither misses, but both
leave about 0.5 ns for the clock tree's skew and the routed wires. The RTL
owners can buy margin by registering the sign select one stage earlier
(both the sign and its inverse), and by registering the delay-line select
before the multiplier.

The hold misses are all into the banks' data and address pins, whose hold
time is 0.94 ns at the slow corner. They are left to hold repair after the
clock tree, which puts the banks' clock at its real arrival.

3.3 Density split
-----------------

The band under the strip was made an exclusive region for the arctangent
stages from 9 on, both engines, the result registers and the reset
synchronizer, which the area estimate put at 64.3% against 67.2% west of the
strip. Leaving the front end all west would have given 91% against 30%.
Run F repeated run E with ``density_split 0`` (no region), to see what the
split buys.

============================  ================  ================
Figure                        E (split)         F (no region)
============================  ================  ================
West of the strip (placed)    70.9%             68.0%
Band under the strip          67.5%             69.2%
Wire length (global place)    2,341,706 um      1,591,948 um
Wire length (legalized)       2,692,907 um      1,745,492 um
Routing estimate, top 1%      8.69 x target     1.05 x target
Routing estimate, top 5%      1.61 H, 2.29 V    0.94 H, 0.80 V
Setup WNS                     +0.473 ns         +0.540 ns
Cells after repair            39,149            38,068
============================  ================  ================

The placer's own density target already keeps both regions near 70%, and
the region stretches the later arctangent stages along the 3.2 mm band,
which costs half as much wire again and makes local congestion that may not
route. The split was therefore dropped after this run (``density_split 0``
in the placement settings). Review finding 7 asked for equal density in the
two regions, and run F gives it without a region.

Pictures: ``das_fiber_place_density.png`` (run E) and
``das_fiber_place_density_unsplit.png`` (run F) show cell density in 10 um
bins from blue (empty) through green to red (full), with the banks in grey.
``das_fiber_place_east.png`` shows the east half of run E.

4. Early sign-off
=================

``signoff run --early`` on run E's DEF:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL das_fiber (not signed off)

5. Not checked
==============

- No clock tree, routing, hold repair, parasitic extraction or fast corner
  yet. Hold is timed with ideal clocks at the slow corner only.
- The reset release now reaches both ends in about 4 ns, but only with ideal
  clocks. The clock tree's latency at the far ends comes on top.
- The placer flags every ``A_DOUT`` net against a capacitance limit of 0.00 that
  the bank's Liberty does not state. Sign-off's electrical check may judge
  it otherwise.
- IR drop was not analysed. The grid's straps are sized by judgement.
- The density map and region densities come from the project's own script on
  the DEF, not from the placer.
