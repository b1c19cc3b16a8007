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
top's west column (90.24 um) and east column (105.12 um). The rows are
separated by plain channels of 37.80 um, and margins of 22.68 um stand at
the north and south die edges, all whole rows of the top. Samples, the ring and scan inputs enter at the partition's west edge,
and results and scan outputs leave at its east edge, so every copy sees the
same port context.

The figures in this document come from the routed partition at
``LANES = 2``, synthesized for a 6 ns period, as it was first signed off (run
records "das_fiber first clock tree, route and GDS" and "das_fiber first
sign-off").

2. Outline
==========

2.1 Sizing rule
---------------

The die is 3.5 times as wide as it is high. With partition height h and width
w, the plan's die height is 4h + 3 x 40 + 2 x 20 um and its width
90 + w + 110 um, so the aspect gives

    w = 14 h + 360 um.

The top snaps these to its own rows and sites: channels of 37.80 um,
margins of 22.68 um and a west column of 90.24 um, with the width 3.5 times
the height rounded down to a site. A partition sized by the rule above then
leaves an east column of about 105 um, and the die stays within one site of
3.5:1 (Bixbyite-DAS Top-Level Floorplan, section 2).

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

The synthesis at 6 ns gives the outline below, and the top builds the die
from it.

===========================================  ==================
Item                                         Value
===========================================  ==================
Synthesized cells (registers)                35,106 (6,099)
Synthesized standard-cell area               583,063 um2
Added by the scan flops                      88,528 um2
A_cells                                      671,591 um2
Macro area (4 banks)                         600,410 um2
A_partition                                  1,666,427 um2
Height h (88 rows)                           332.64 um
Width w (10,452 sites)                       5,016.96 um
Utilization at the floorplan                 62.9%
Die height, 4 h + 3 x 37.80 + 2 x 22.68      1,489.32 um
Die width, 3.5 x height to a site            5,212.32 um
East column                                  105.12 um
Die area                                     7.76 mm2
===========================================  ==================

At ``LANES = 1`` the RTL synthesized for 8 ns gave 20,561 cells (4,592
registers) and 383,410 um2. ``LANES = 2`` is the nearer to the planned
30,000 cells.

The outline was fixed at the RTL freeze and is kept since: release 2.0
builds these 88 rows and 10,452 sites from settings, whatever the netlist's
area, so that the abstract, the pins and the top's floorplan stay as
signed off, and utilization moves instead. Release 2.0's netlist,
synthesized for 7 ns with the power changes, gives 595,101 um2 of synthesized cells, 683,891 um2 with the scan
flops, and 64.1% utilization at the floorplan, within the floorplan
check's window of 62 to 73%.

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
band under the strip is 131.30 um high (34 whole rows), and the region west
of the strip is 1,798.6 um wide at full height.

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

Within its region each pin stands where release 1.2 placed it. The flow
takes every pin's place from a table of release 1.2's pins stage, and
refuses a pin that lies outside its group's region, so the pin order and
the top's floorplan do not follow the netlist.

The supply pins are the TopMetal1 straps of section 5.

5. Power Grid
=============

Signals use Metal2 to Metal5. The grid as built uses Metal1 rails on every
row, TopMetal1 straps over the whole partition and Metal5 straps over the
banks only. The table gives its layers.

=========  ===========  ==========  ==========  ======================================
Layer      Direction    Width (um)  Pitch (um)  Use
=========  ===========  ==========  ==========  ======================================
Metal1     horizontal   0.44        3.78        rails on every row
Metal5     horizontal   2.0         20          straps over each bank, offset 5 um
TopMetal1  vertical     4.0         60          straps over the whole partition,
                                                offset 10 um, supply pins
=========  ===========  ==========  ==========  ======================================

The rails reach the TopMetal1 straps through stacked vias from Metal1, and
no Metal5 strap lies over the logic. The 5,016.96 um width holds 168
TopMetal1 straps, which are the partition's VDD and VSS pins. The banks bring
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
loads 10 fF. One set of budgets serves all four copies, and section 6.4 gives
each copy's figures against it.

6.2 Budgets
-----------

The table gives each budget of the partition's sign-off configuration, the
port delays that the partition's SDC applies, and the time left inside the
partition after 250 ps of setup uncertainty. The sign-off requires the SDC's
maximum delay to be at least the budget's and its minimum delay at most the
budget's, so the SDC may only tighten the partition. A budget without a mode
holds in both modes.

==========================  ==========  =====  ==============  ==============  ==============
Ports                       Clock       Mode   Budget          SDC delay       Left inside
==========================  ==========  =====  ==============  ==============  ==============
``smp_*``                   clk         both   0.0 to 4.0 ns   0.0 to 4.0 ns   3.75 ns
``res_*``                   clk         both   -0.1 to 4.5 ns  -0.1 to 4.5 ns  3.25 ns
``ring_in_*``               ring_clk    both   0.0 to 20 ns    0.0 to 20 ns    19.75 ns
``ring_out_*``              ring_clk    both   0.0 to 20 ns    0.0 to 20 ns    19.75 ns
``scan_in[0]``              clk         func   0.0 to 4.0 ns   -0.1 to 4.0 ns  3.75 ns
``scan_out[0]``             clk         func   0.0 to 4.5 ns   0.0 to 4.5 ns   3.25 ns
``scan_in[0]``              clk         shift  -0.1 to 20 ns   -0.1 to 20 ns   19.75 ns
``scan_out[0]``             clk         shift  0.0 to 20 ns    0.0 to 20 ns    19.75 ns
``scan_in[1]``              ring_clk    func   0.0 to 4.0 ns   -0.1 to 20 ns   19.75 ns
``scan_out[1]``             ring_clk    func   0.0 to 4.5 ns   0.0 to 20 ns    19.75 ns
``scan_in[1]``              ring_clk    shift  -0.1 to 20 ns   -0.1 to 20 ns   19.75 ns
``scan_out[1]``             ring_clk    shift  0.0 to 20 ns    0.0 to 20 ns    19.75 ns
==========================  ==========  =====  ==============  ==============  ==============

The scan budgets of func mode only bound the SDC, since the chains do not
shift there. The SDC times chain 1 with the ring ports at 20 ns in both
modes, which meets them.

6.3 Derivation
--------------

The budgets were first sized from the floorplan, before the top was laid
out, with 0.0 ns on the hold side of every port and the scan ports at the
budgets of the samples and results in both modes. The measurement of
section 6.4 then found two kinds of miss in the placed copies, and the
budgets and the partition's SDC were derived again from it, as below. The
other budgets stand as first sized.

Samples come from the top's sample input register in the west column, about
100 um from the partition's west edge. That side was estimated at under
1.5 ns at the slow corner for a clock-to-output delay, a port buffer and a
short wire, so 4.0 ns leaves more than half the budget spare. Inside, the
partition's own input register stands at the pins and needs under 0.5 ns of
its 3.75 ns.

Results go to the top's capture register in the east column, which also
subtracts the reference phase (about 2 ns of logic). With the wire across
the column, a port buffer and the setup time, that side was estimated at
about 3 ns of its 4.5 ns. Inside, 3.25 ns covers the result register's
clock-to-output delay and the buffer to the pin. On the hold side, the top's
capture registers are clocked up to about 0.12 ns after the copy's mean
arrival and stand close to the pins, so the outside needs a result held up
to 17 ps past the mean (section 6.4, first measurement). The partition now
holds its results 0.1 ns longer: the budget's hold side is -0.1 ns, and the
SDC's minimum output delay of -0.1 ns makes the partition's hold repair
give it.

The ring runs on ``ring_clk`` (40 ns) from one partition to the next across a
40 um channel, and from ``u_fiber3`` back to the top node in the east column,
about 4.7 mm, which repeaters cover in a few nanoseconds. Each side was given
half the period, far more than either needs. The partition registers its
ring output, so the partition's own share is short too.

The scan chains shift at 40 ns on both clocks. The top's SDC gives each of
the die's scan pins 40% of the shift period, 16 ns, and the die's scan pins
reach the partitions through buffers alone, so 4.0 ns and 4.5 ns, the
budgets of the samples and results at the 8 ns core period, cannot hold in
shift mode (section 6.4, first measurement, 16.27 ns to 17.11 ns). Both
chains now have half the shift period on each side in shift mode, as the
ring ports. On the hold side the same buffers bring a scan input to the
partition about as early as the clock tree brings the mean arrival, within
a few picoseconds either way, so a scan input may change 0.1 ns before the
mean. The SDC sets that minimum input delay on both scan inputs in both
modes, so that the partition's hold repair, which runs in func mode, covers
the scan data pins too. In func mode the scan ports keep the budgets of the
samples and results, and ``scan_en`` and ``test_mode`` are held at 0.

``rst_n`` and ``ring_rst_n`` are asynchronous and bounded by a 8 ns
``set_max_delay`` from the pin, with no hold check. Crossings between ``clk``
and ``ring_clk`` are bounded to 8 ns each way in the same manner.

6.4 Placed Copies
-----------------

Each copy was timed flat, with the top's final netlist and parasitics and
the partition's netlist and parasitics read under each instance, in one
session for each mode (func and shift) and each of the slow and fast
corners. ``make port-budgets`` runs the four sessions and compares every
copy with the budgets of the sign-off configuration, and fails when a figure
is outside its budget or can't be measured. ``make port-budgets-fails``
shows that a sample budget below the measured figure, and a sample pin
without a timed path, are refused.

The figures count from the mean clock arrival at the copy's own registers
of the port's clock, midway between early and late, as the budgets do. The
banks and the clock gates are left out, as in the partition's SDC. The table
gives these means from the sessions of ``make port-budgets``, which are the
same in both modes.

============  ==============  ==============  ===================  ===================
Copy          clk slow (ns)   clk fast (ns)   ring_clk slow (ns)   ring_clk fast (ns)
============  ==============  ==============  ===================  ===================
``u_fiber0``  2.441           1.006           1.285                0.566
``u_fiber1``  2.440           1.006           1.280                0.566
``u_fiber2``  2.459           1.009           1.261                0.559
``u_fiber3``  2.460           1.009           1.262                0.560
============  ==============  ==============  ===================  ===================

From its clock pin to that mean, ``clk`` takes 2.127 ns to 2.129 ns at the
slow corner and 0.874 ns to 0.874 ns at the fast corner, slightly less than
in the partition alone (section 9).

The delay outside a pin is taken as follows, the latest at the slow corner
and the earliest at the fast corner:

* input: the arrival at the pin less the mean;
* output, latest: the clock period plus the mean, less the setup required
  time at the pin;
* output, earliest: the mean less the hold required time at the pin.

The sessions set the clock uncertainty to zero, because the budgets of
section 6.2 keep the 250 ps setup and 50 ps hold uncertainty inside the
partition. The figures therefore carry none, and they stand directly against
the budgets. A partition pin is no point of the timing graph, so its times
are read at the leaf pins beside it, on the side that makes each figure
worse: arrivals at the partition's input buffer (latest) and at the driver
outside (earliest), required times at the partition's output buffer (setup)
and at the loads outside (hold).

The sample, result and ring ports are measured in func mode, and the scan
ports in shift mode. In shift mode ``scan_en`` is held at 1, so every
register takes its scan input and the functional paths carry no data. In
func mode it is held at 0, so the chains do not shift, although the timer
still checks the scan data pins. Each group is reported as untimed by design
in its other mode, and a group without a timed path in its own mode fails
the comparison.

The table, made by ``make port-budgets`` on the layouts of release 1.0
(run record ``release_1_0``), gives each copy and port group against its
budget. The margin is the distance inside the budget, and a negative margin
lies outside it.

============  =============  =====  ============  =================  ===========  ===================  ===========  ======
Instance      Ports          Mode   Budget (ns)   Latest, slow (ns)  Margin (ns)  Earliest, fast (ns)  Margin (ns)  Result
============  =============  =====  ============  =================  ===========  ===================  ===========  ======
``u_fiber0``  ``smp*``       func   0.0 to 4.0    0.605              3.395        0.077                0.077        pass
``u_fiber0``  ``res*``       func   -0.1 to 4.5   1.610              2.890        -0.029               0.071        pass
``u_fiber0``  ``ring_in*``   func   0.0 to 20.0   16.317             3.683        0.038                0.038        pass
``u_fiber0``  ``ring_out*``  func   0.0 to 20.0   0.726              19.274       0.215                0.215        pass
``u_fiber0``  ``scan_in*``   shift  -0.1 to 20.0  16.291             3.709        0.005                0.105        pass
``u_fiber0``  ``scan_out*``  shift  0.0 to 20.0   16.951             3.049        0.041                0.041        pass
``u_fiber1``  ``smp*``       func   0.0 to 4.0    0.653              3.347        0.084                0.084        pass
``u_fiber1``  ``res*``       func   -0.1 to 4.5   2.254              2.246        -0.029               0.071        pass
``u_fiber1``  ``ring_in*``   func   0.0 to 20.0   0.892              19.108       0.213                0.213        pass
``u_fiber1``  ``ring_out*``  func   0.0 to 20.0   0.771              19.229       0.214                0.214        pass
``u_fiber1``  ``scan_in*``   shift  -0.1 to 20.0  16.295             3.705        0.006                0.106        pass
``u_fiber1``  ``scan_out*``  shift  0.0 to 20.0   17.113             2.887        0.040                0.040        pass
``u_fiber2``  ``smp*``       func   0.0 to 4.0    0.646              3.354        0.077                0.077        pass
``u_fiber2``  ``res*``       func   -0.1 to 4.5   2.075              2.425        -0.029               0.071        pass
``u_fiber2``  ``ring_in*``   func   0.0 to 20.0   0.911              19.089       0.220                0.220        pass
``u_fiber2``  ``ring_out*``  func   0.0 to 20.0   0.719              19.281       0.216                0.216        pass
``u_fiber2``  ``scan_in*``   shift  -0.1 to 20.0  16.295             3.705        0.002                0.102        pass
``u_fiber2``  ``scan_out*``  shift  0.0 to 20.0   17.160             2.840        0.040                0.040        pass
``u_fiber3``  ``smp*``       func   0.0 to 4.0    0.675              3.325        0.078                0.078        pass
``u_fiber3``  ``res*``       func   -0.1 to 4.5   1.925              2.575        -0.023               0.077        pass
``u_fiber3``  ``ring_in*``   func   0.0 to 20.0   0.898              19.102       0.218                0.218        pass
``u_fiber3``  ``ring_out*``  func   0.0 to 20.0   4.333              15.667       1.026                1.026        pass
``u_fiber3``  ``scan_in*``   shift  -0.1 to 20.0  16.303             3.697        0.006                0.106        pass
``u_fiber3``  ``scan_out*``  shift  0.0 to 20.0   17.152             2.848        0.042                0.042        pass
============  =============  =====  ============  =================  ===========  ===================  ===========  ======

``smp*``, ``res*``, ``ring_in*`` and ``ring_out*`` are not measured in shift
mode, because scan_en is held at 1 in shift mode, so every register takes its
scan input and the functional paths carry no data.

``scan_in*`` and ``scan_out*`` are not measured in func mode, because scan_en
is held at 0 in func mode, so the chains do not shift and the timer's checks
at the scan data pins have no meaning.

Every copy is within every budget at both corners, and ``make port-budgets``
passes (48 figures, 48 more untimed by design). The smallest margins are on
the hold side: 38 ps on ``ring_in`` of ``u_fiber0``, 40 ps on ``scan_out``
of ``u_fiber1`` and ``u_fiber2``, and 71 ps on the results. On the setup
side the smallest is 2.25 ns, on the results of ``u_fiber1``. These are the
figures of release 1.1 (run record release_1_1).

The first measurement, on the layouts signed off before the budgets were
derived again, failed 10 of 48 figures. The scan ports of every copy were
about 12 ns outside the 4.0 ns and 4.5 ns that then held in shift mode too
(16.27 ns to 16.38 ns on ``scan_in``, 17.08 ns to 17.11 ns on
``scan_out``), and the results of ``u_fiber2`` and ``u_fiber3`` were
outside the hold side of 0.0 ns by 17 ps (``res_phase[12]``) and 9 ps
(``res_phase[15]``) at the fast corner. The flat hold slack of those result
buses was still 0.104 ns and 0.102 ns, because the partition's
clock-to-output path is longer than its own hold check at the pin needs.
After the budgets and the SDC were changed as section 6.3 gives, the first
rebuild put ``scan_in[0]`` of ``u_fiber0`` less than 1 ps outside a hold
side of 0.0 ns in shift mode, which led to the -0.1 ns on the scan inputs. The
table above is from the rebuild after that.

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
holds every flop on ``clk`` (6,006) from ``scan_in[0]`` to ``scan_out[0]``,
and chain 1 every flop on ``ring_clk`` (93) from ``scan_in[1]`` to
``scan_out[1]``. A chain never ends on the first stage of a synchronizer. The
RTL ties ``scan_out`` low through a port buffer, and the last flop of each
chain takes the tie's place at that buffer.

9. Clock Tree
=============

Each clock gets a tree of its own, built to a skew bound of 0.20 ns so
that the port registers stay near the tree's mean. Leaf clusters hold at
most 8 sinks, the cells' fanout limit, and the same limit is set on the
design, so that no clock port drives more than 8 cells either. The top
balances its own registers against that mean, which the partition's timing
views carry as its insertion delay. The table gives the extracted figures
of the routed partition.

==================================  ================  ================
Latency                             Slow corner (ns)  Fast corner (ns)
==================================  ================  ================
``clk``, mean over the registers    1.929             0.814
Sample input registers              1.863 to 1.884    0.786 to 0.795
Result registers                    1.883 to 1.958    0.807 to 0.820
Bank clock pins                     1.69              not reported
``ring_clk``                        0.35 to 0.40      not reported
==================================  ================  ================

After the tree the SDC is read again with the tree marked as built, so the
port delays count from the mean arrival. The flow leaves ``scan_en`` and
``test_mode`` free from then on, so that the scan paths and the reset pins
that ``rst_n`` drives directly in shift mode are repaired too.
Hold is repaired to a margin of 0.10 ns at the slow and fast corners
together, which the banks' ``A_DIN`` and ``A_ADDR`` pins need, after the
tree, on the global routes and once more on the extracted detailed routes.

10. Routing
===========

Signals route on Metal2 to Metal5. Global routing keeps back 65% of Metal2,
50% of Metal3 and 15% of Metal4 and Metal5 for the detailed router. Over the
banks only Metal5 is free, and no signal needs to cross the strip, since
every bank pin faces the band. Antennas are repaired with
``sg13g2_antennanp`` diodes after global routing, at a margin of 30%, and by
metal jumpers in detailed routing. Filler cells are ``sg13g2_fill_*`` only,
placed ahead of the detailed route, because the decap cells break the kit's
rule M1.b.

The routed partition has no overflow, no router violation and no antenna
violation, with 1,929 mm of signal wire and 313,373 vias. Every port that
switches has a buffer of its own between the pin and the logic.


11. Spare Cells
===============

11.1 Cluster
------------

Spare cells allow a logic change after tape-out to be made in the metal
layers alone. They are placed in clusters, and each cluster contains the
cells below, as the kit gives them. Every input is held by a tie cell, and
every output is left open.

==================  =====  ==============================================
Cell                Count  Use
==================  =====  ==============================================
``sg13g2_nand2_1``  2      gating, inversion with a tied input
``sg13g2_nor2_1``   2      gating, inversion with a tied input
``sg13g2_inv_1``    2      polarity fixes
``sg13g2_mux2_1``   1      select between two sources
``sg13g2_xor2_1``   1      compare, toggle
``sg13g2_buf_1``    1      delay or isolation
``sg13g2_dfrbp_1``  1      a register with asynchronous reset
``sg13g2_tielo``    3      inputs held low, at most 8 pins each
``sg13g2_tiehi``    1      the flop's ``RESET_B`` held inactive
==================  =====  ==============================================

The flop is a plain flop, its clock is tied low, and it is on no scan
chain. A change that uses it must connect its clock to a leaf of the tree
and accept that it is not scan tested. The cells are named
``spare_NN_<cell>_<n>`` and ``spare_NN_tie_<n>``, and they are fixed and
marked ``dont_touch``, so that repair, the tree and routing leave them
alone.

11.2 Number and spacing
-----------------------

The spares total about 1% of the partition's logic cells. Release 2.1's
layout has 40 clusters, or 400 spare cells and 160 tie cells against
40,413 logic cells (0.99%); release 2.0's had 44 against 39,711. A change is
most likely in the phase engine (``u_engine``), the spatial averager
(``u_average``) and the configuration registers (``u_regs``), so clusters
are laid over those units on a 150 um grid, one in each grid square that
holds their cells, and over the rest of the partition on a 300 um grid
where no cluster is nearer. The stage that places them reports the worst
Manhattan distance from a cell to its nearest cluster: 151 um for the
cells of the three units and 296 um for every logic cell (release 2.1).

The clusters are placed after detailed placement and before the clock
tree, on free sites found by query, so that no placed cell moves. The
fixed clusters take sites that the tree builder would otherwise use, and
the clock's mean latency rose from 1.92 to 2.14 ns at the slow corner with
them.

12. Fill
========

12.1 Layers
-----------

The partition carries its own fill, so that it meets the kit's density
rules alone and the top needs no fill inside it. The fill is drawn into
the partition's GDS only, on the kit's filler purpose (datatype 22), after
the final database is written, so the database, the abstract and the
parasitics of the routed partition are those of the unfilled layout.

The fill keeps the kit's filler rules against every shape of the
hierarchy, the banks' own layout and the pins included, and stays 1 um
inside the outline. Activ fill goes only where no cell with devices lies,
and no metal fill goes over a bank on a layer that the bank uses. Metal
fill keeps further from the signal wires than the kit's 0.42 um where the
density allows it, because each extra tenth of a micron lowers the
coupling to the wires. The table gives the distances.

==========  ================  ===============  ==============================
Layer       Shapes            Space to wires   Pattern
==========  ================  ===============  ==============================
Activ       3 and 1.5 um      0.42 um          squares, off every cell
Metal1      3 um squares      0.60 um          then 1 um wide cells of 5 um
Metal2      3 um squares      0.50 um          then 1 um wide cells of 5 um
Metal3      3 um squares      0.42 um          then 1 um wide cells of 5 um
Metal4      3 um squares      1.20 um          then 1 um wide cells of 5 um
Metal5      3 um squares      1.20 um          then 1 um wide cells of 5 um
TopMetal1   7 and 5 um        3.0 um           squares
TopMetal2   5.9 x 10 um       3.1 um           under the top's straps
==========  ================  ===============  ==============================

12.2 TopMetal2
--------------

TopMetal2 over the partition belongs to the top's supply straps, which are
3 um wide on lines 7.56 um apart, at 5.78 um + 7.56 um k above the
partition's lower edge in every copy. The gaps between them are too narrow
for the kit's 5 um filler with 3 um of space on both sides, so the
partition's TopMetal2 fill lies on every second strap line, 5.9 um wide and
10 um long with 3 um between pieces. The top's strap covers each piece and
joins it, and the next strap stays 3.1 um away. The pieces give the
partition alone 29.8% of TopMetal2 against the kit's 25%.

12.3 Densities
--------------

The table gives the global densities over the partition's bounding box
before and after fill, and the lowest window of 800 um (clipped to the
partition's height) after fill, as the fill step reports them.

==========  ========  ========  ==============  ==========
Layer       Before    After     Lowest window   Kit range
==========  ========  ========  ==============  ==========
Activ       35.86%    36.88%    36.27%          35 to 55%
GatPoly     19.73%    19.73%    19.08%          at least 15%
Metal1      33.86%    41.30%    40.46%          35 to 60%
Metal2      19.36%    38.68%    35.89%          35 to 60%
Metal3      23.98%    39.14%    37.73%          35 to 60%
Metal4      20.26%    42.33%    34.18%          35 to 60%
Metal5      14.73%    40.97%    30.70%          35 to 60%
TopMetal1   13.34%    31.40%    30.99%          25 to 70%
TopMetal2   0%        29.83%    not judged      25 to 70%
==========  ========  ========  ==============  ==========
