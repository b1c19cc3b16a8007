..
   ---------------------------------------------------------------------------
   floorplan.rst: fiber partition floorplan, pins, grid and budgets
   ---------------------------------------------------------------------------

===================================
Bixbyite-DAS Fiber Partition Layout
===================================

1. Partition in the Die
=======================

The partition ``das_fiber`` is hardened once and placed four times in
``das_top`` as rows stacked from south (``u_fiber0``) to north
(``u_fiber3``). Each row runs nearly the full width of the die, between the
top's west column (90 um) and east column (110 um). The rows are separated by
plain 40 um channels, and 20 um margins stand at the north and south die
edges. Samples, the ring and scan inputs enter at the partition's west edge,
and results and scan outputs leave at its east edge, so every copy sees the
same port context.

The figures in this document come from the first synthesis and placement of
the RTL at ``LANES = 2`` (run record "das_fiber first synthesis and
placement").

2. Outline
==========

2.1 Sizing rule
---------------

The die is 3.5 times as wide as it is high. With partition height h and width
w, the die height is 4h + 3 x 40 + 2 x 20 um and the die width 90 + w + 110 um,
so the aspect gives

    w = 14 h + 360 um.

The partition area follows from the standard-cell area A_cells at 63%
utilization, counted over the core area beside the macros, plus the four
banks of 150,102 um2:

    A_partition = A_cells / 0.63 + 4 x 150,102 um2 = w h.

A_cells counts every flop as the scan flop that replaces it in layout, so the
utilization holds for the netlist that is placed. The height is rounded to a
whole row (3.78 um) and the width then taken from the aspect, rounded to the
site (0.48 um), which keeps the die at 3.5:1 exactly and moves the
utilization slightly off 63%. The core is inset 1.92 um from the west and
east edges, so the Metal1 rails end inside the partition and give no supply
pins on those edges.

2.2 Figures
-----------

The first synthesis gives the outline below.

===========================================  ==================
Item                                         Value
===========================================  ==================
Synthesized cells (registers)                34,363 (6,248)
Synthesized standard-cell area               587,133 um2
Added by the scan flops (6,248 x 14.5 um2)   90,691 um2
A_cells                                      677,824 um2
Macro area (4 banks)                         600,410 um2
A_partition                                  1,676,321 um2
Height h (88 rows)                           332.64 um
Width w (10,452 sites)                       5,016.96 um
Utilization at the floorplan                 63.5%
Die (west column, partition, east column)    5,216.96 x 1,490.56 um
Die area                                     7.78 mm2
===========================================  ==================

At ``LANES = 1`` the same RTL synthesizes to 20,561 cells (4,592 registers)
and 383,410 um2. ``LANES = 2`` is the nearer to the planned 30,000 cells.

3. Bank Strip
=============

The four banks (``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um) form
one strip along the north edge in orientation R0, so their pins face south
into the logic band. Banks 0 to 3 are placed west to east with 10 um between
them, and the strip ends 40 um short of the east edge, which leaves a
full-height column for the result registers and the east pins.

==============  ====================  ==============
Bank            Lower left (um)       Orientation
==============  ====================  ==============
``u_bank0``     (1,808.64, 141.30)    R0
``u_bank1``     (2,603.12, 141.30)    R0
``u_bank2``     (3,397.60, 141.30)    R0
``u_bank3``     (4,192.08, 141.30)    R0
==============  ====================  ==============

Rows are cut 10 um around the banks, and a placement blockage covers the strip
and that halo, because global placement otherwise fills the rowless gap. The
band under the strip is 131.30 um high (34 rows), and the region west of the
strip is 1,798.6 um wide at full height.

The register that each ``A_DOUT`` bit loads is fixed in the two rows under
the strip, as close below its pin as packing allows, because the read path
has under 1 ns left after the access time. The core reset synchronizer is
fixed in the middle of the band, so its release reaches both ends of the
partition within one core period.

4. Pins
=======

All signal pins are on Metal3, on the west and east edges. The regions are
given as shares of the height and are the same in every copy. ``ring_in``
faces the partition below and ``ring_out`` the one above, so the ring runs up
the west side across the 40 um channels.

=========  ======  =======================  ===============================================
Group      Edge    Span (um from south)     Ports
=========  ======  =======================  ===============================================
ring_in    west    16.6 to 66.5             ``ring_in_data[7:0]``, ``ring_in_frame``
control    west    83.2 to 126.4            ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
                                            ``scan_en``, ``test_mode``, ``scan_in[1:0]``
samples    west    133.1 to 259.5           ``smp_valid``, ``smp_pulse``, ``smp_iq[55:0]``
ring_out   west    272.8 to 316.0           ``ring_out_data[7:0]``, ``ring_out_frame``
results    east    16.6 to 149.7            ``res_valid``, ``res_pulse``, ``res_phase[31:0]``
scan       east    159.7 to 173.0           ``scan_out[1:0]``
=========  ======  =======================  ===============================================

The supply pins are the TopMetal1 straps of section 5.

5. Power Grid
=============

Signals use Metal2 to Metal5. The grid uses Metal1, Metal5 and TopMetal1.

=========  ===========  ==========  ==========  ======================================
Layer      Direction    Width (um)  Pitch (um)  Use
=========  ===========  ==========  ==========  ======================================
Metal1     horizontal   0.44        3.78        rails on every row
Metal5     horizontal   2.0         20          straps over each bank, offset 5 um
TopMetal1  vertical     4.0         60          straps over the whole partition,
                                                offset 10 um, supply pins
=========  ===========  ==========  ==========  ======================================

The rails reach the TopMetal1 straps through stacked vias. The banks bring
``VDD!``, ``VDDARRAY!`` and ``VSS!`` up on Metal4 across their height, and
the Metal5 straps over them cross those pins and join the TopMetal1 straps.
``VDD!`` and ``VDDARRAY!`` join ``VDD``.

Metal5 runs parallel to the rails, so straps on it over the logic could not
feed them, and the grid builder refuses Metal5 core straps beside the strip
(PDN-0179). Metal5 straps are therefore laid over the banks only, and the
logic is fed from TopMetal1 directly.

The top's TopMetal2 straps run across the TopMetal1 straps and join them. Of
the 3% static drop per rail, 1.5% is the partition's share.

6. Port Budgets
===============

6.1 Rule
--------

Port delays count from the mean clock arrival at the partition's registers,
as the top's do. Every input is driven by ``sg13g2_buf_4`` and every output
loads 10 fF. The budgets hold in all four copies, since each copy sees the
same neighbours at the same distances.

6.2 Budgets
-----------

The table gives the delay outside the partition (the SDC's port delay) and
the time left inside it after 250 ps of uncertainty. The slack inside is that
of the placed partition at the slow corner with ideal clocks.

==========================  ==========  ========  ==============  ================
Ports                       Clock       Outside   Left inside     Slack at place
==========================  ==========  ========  ==============  ================
``smp_*``                   clk         4.0 ns    3.75 ns         3.38 ns
``res_*``                   clk         4.5 ns    3.25 ns         1.43 ns
``ring_in_*``               ring_clk    20 ns     19.75 ns        19.23 ns
``ring_out_*``              ring_clk    20 ns     19.75 ns        19.22 ns
``scan_in[0]``              clk         4.0 ns    3.75 ns         3.37 ns
``scan_out[0]``             clk         4.5 ns    3.25 ns         2.30 ns
``scan_in[1]``              ring_clk    20 ns     19.75 ns        n/a
``scan_out[1]``             ring_clk    20 ns     19.75 ns        n/a
==========================  ==========  ========  ==============  ================

6.3 Reasoning
-------------

Samples come from the top's sample input register in the west column, about
100 um from the partition's west edge. That side needs a clock-to-output
delay, a port buffer and a short wire, under 1.5 ns at the slow corner, so
4.0 ns leaves it more than half its budget spare. Inside, the partition's own
input register stands at the pins and needs under 0.5 ns of its 3.75 ns.

Results go to the top's capture register in the east column, which also
subtracts the reference phase (about 2 ns of logic). With the wire across the
column, a port buffer and the setup time, that side needs about 3 ns of its
4.5 ns. Inside, 3.25 ns covers the result register's clock-to-output delay
and the buffer to the pin.

The ring runs on ``ring_clk`` (40 ns) from one partition to the next across a
40 um channel, and from ``u_fiber3`` back to the top node in the east column,
about 4.7 mm, which repeaters cover in a few nanoseconds. Half the period on
each side leaves both far more than they need. The partition registers its
ring output, so the partition's own share is short too.

``rst_n`` and ``ring_rst_n`` are asynchronous and bounded by a 8 ns
``set_max_delay`` from the pin, with no hold check. Crossings between ``clk``
and ``ring_clk`` are bounded to 8 ns each way in the same manner.

In shift mode both clocks run at 40 ns, ``scan_en`` and ``test_mode`` are
held at 1, and the same port delays apply. In func mode both are held at 0.

7. Density Split
================

The review of the plan found that the region west of the strip would be far
denser than the band under it if the whole front end stayed west. The later
arctangent stages therefore run east along the band, and the stage at which
they cross is chosen by area.

Registers are grouped by name: the arctangent stage registers by their stage
number, and the band group by the ``u_engine``, ``u_output``,
``u_cordic.chan_*`` and ``u_core_reset_sync`` registers. Each group also takes
the logic cells in the fan-in of its registers up to the previous register.
The split stage is the one that brings the band's density nearest to that of
the rest, and the band becomes an exclusive region holding the chosen cells.

The table gives the estimate for the chosen split and for none.

=====================  ====================  ====================
Split                  Band                  West and east column
=====================  ====================  ====================
No stage in the band   30.2%                 91.0%
Stages 9 to 17         64.3%                 67.2%
=====================  ====================  ====================

After placement the region west of the strip holds cells at 70.9% and the
band at 67.5%, buffers from repair included. A placement without the region
(``density_split 0``) came out at 68.0% and 69.2% by the placer's density
target alone, with two thirds of the wire length and no congestion hot spot,
so the region is due for review (run record "das_fiber first synthesis and
placement", section 3.3).

8. Scan Chains
==============

Every flop of the netlist is swapped for its scan twin (``sg13g2_dfrbp*`` to
``sg13g2_sdfrbp*``) before the grid is built, with ``SCE`` on ``scan_en``.
After the first global placement the flops are stitched by location, in
20 um columns from west to east, snaking up and down each column. Chain 0
holds every flop on ``clk`` (6,156) from ``scan_in[0]`` to ``scan_out[0]``,
and chain 1 every flop on ``ring_clk`` (92) from ``scan_in[1]`` to
``scan_out[1]``. A chain never ends on the first stage of a synchronizer. The
RTL ties ``scan_out`` low through a port buffer, and the last flop of each
chain takes the tie's place at that buffer.
