.. ===========================================================================
.. bus_plan.rst -- bus plan of das_top from the final flat run
.. ===========================================================================

======================
Bixbyite-DAS Bus Plan
======================

1. Buses
========

The buses of ``das_top`` run west to east between the two columns, in the
lanes beside the four partitions, or through a partition's ports. This
document is written by ``make bus-plan`` (``scripts/bus_plan.py``) from the
final DEF of the top, the partition abstract and the flat timing table of
``make flat-timing``, and is not edited by hand. It was made from these
files:

- ``build/flat/flat_timing.tsv``
- ``build/das_top/8_final.def``
- ``build/das_fiber/views/das_fiber.lef``

Each bus that crosses the die is listed with its stations, the layers of
its wires at the top (as a share of their length), the repeaters and other
buffers on its nets at the top, and its worst flat slack over the slow and
fast corners. A port's delay counts from the reference register of the
hand-off SDCs (Bixbyite-DAS Integration Notes, section 6.1). Places are in
um from the die's south-west corner. A bus is followed from its start
through buffers only, because an inverter on a data net is logic rather
than a repeater.

The table gives every bus.

.. list-table::
   :header-rows: 1
   :widths: 12 40 22 8 18

   * - Bus
     - Stations
     - Layers
     - Repeaters
     - Worst slack (ns)
   * - samples_0
     - ports (58 ports, west edge): x 0 to 0, y 156 to 281

       u_sample0 (58 registers): x 3 to 68, y 151 to 284

       u_fiber0 pins (58): x 91 to 91, y 156 to 281
     - Metal2 11%, Metal3 84%, Metal4 4%, Metal5 1% of 6.1 mm
     - 58
     - setup 3.084 (slow), hold 0.123 (fast)
   * - results_0
     - u_fiber0 pins (34): x 5107 to 5107, y 55 to 125

       u_result0 capture (33 registers): x 5110 to 5131, y 34 to 132

       u_result0 output (34 registers): x 5164 to 5194, y 30 to 140

       ports (34 ports, east edge): x 5212 to 5212, y 55 to 125
     - Metal2 40%, Metal3 55%, Metal4 3%, Metal5 2% of 2.8 mm
     - 73
     - setup 3.818 (slow), hold 0.118 (fast)
   * - samples_1
     - ports (58 ports, west edge): x 0 to 0, y 527 to 652

       u_sample1 (58 registers): x 5 to 71, y 525 to 654

       u_fiber1 pins (58): x 91 to 91, y 527 to 652
     - Metal2 12%, Metal3 84%, Metal4 4% of 6.2 mm
     - 58
     - setup 3.147 (slow), hold 0.120 (fast)
   * - results_1
     - u_fiber1 pins (34): x 5107 to 5107, y 425 to 496

       u_result1 capture (33 registers): x 5110 to 5135, y 393 to 503

       u_result1 output (34 registers): x 5175 to 5194, y 389 to 507

       ports (34 ports, east edge): x 5212 to 5212, y 425 to 496
     - Metal2 32%, Metal3 46%, Metal4 22% of 3.2 mm
     - 65
     - setup 3.885 (slow), hold 0.136 (fast)
   * - samples_2
     - ports (58 ports, west edge): x 0 to 0, y 897 to 1022

       u_sample2 (58 registers): x 4 to 68, y 892 to 1021

       u_fiber2 pins (58): x 91 to 91, y 897 to 1022
     - Metal2 10%, Metal3 82%, Metal4 4%, Metal5 3% of 6.1 mm
     - 58
     - setup 3.178 (slow), hold 0.103 (fast)
   * - results_2
     - u_fiber2 pins (34): x 5107 to 5107, y 795 to 866

       u_result2 capture (33 registers): x 5110 to 5159, y 828 to 953

       u_result2 output (34 registers): x 5154 to 5194, y 824 to 1009

       ports (34 ports, east edge): x 5212 to 5212, y 795 to 866
     - Metal2 26%, Metal3 26%, Metal4 48% of 7.3 mm
     - 63
     - setup 3.676 (slow), hold 0.145 (fast)
   * - samples_3
     - ports (58 ports, west edge): x 0 to 0, y 1268 to 1393

       u_sample3 (58 registers): x 2 to 68, y 1263 to 1395

       u_fiber3 pins (58): x 91 to 91, y 1268 to 1393
     - Metal2 11%, Metal3 84%, Metal4 4%, Metal5 1% of 6.1 mm
     - 61
     - setup 3.144 (slow), hold 0.087 (fast)
   * - results_3
     - u_fiber3 pins (34): x 5107 to 5107, y 1166 to 1236

       u_result3 capture (33 registers): x 5110 to 5144, y 1172 to 1263

       u_result3 output (34 registers): x 5146 to 5193, y 1194 to 1312

       ports (34 ports, east edge): x 5212 to 5212, y 1166 to 1236
     - Metal2 32%, Metal3 41%, Metal4 27% of 5.1 mm
     - 70
     - setup 3.691 (slow), hold 0.113 (fast)
   * - raw_in
     - ports (232 ports, west edge): x 0 to 0, y 5 to 1484

       station A (232 registers): x 4 to 71, y 4 to 1482
     - Metal2 23%, Metal3 41%, Metal4 25%, Metal5 11% of 16.6 mm
     - 241
     - setup 2.290 (slow), hold 0.068 (fast)
   * - raw_a_to_b
     - station A (232 registers): x 4 to 71, y 4 to 1482

       station B (232 registers): x 5100 to 5194, y 4 to 1482
     - Metal3 41%, Metal4 1%, Metal5 58% of 1202.8 mm
     - 708
     - setup 2.056 (slow), hold 0.702 (fast)
   * - raw_out
     - station B (232 registers): x 5100 to 5194, y 4 to 1482

       ports (232 ports, east edge): x 5212 to 5212, y 5 to 1484
     - Metal2 12%, Metal3 57%, Metal4 15%, Metal5 16% of 21.0 mm
     - 246
     - setup 2.538 (slow), hold 0.108 (fast)
   * - ring_in
     - ports (9 ports, west edge): x 0 to 0, y 82 to 89

       u_fiber0 pins (9): x 91 to 91, y 82 to 89
     - Metal2 2%, Metal3 92%, Metal4 1%, Metal5 5% of 0.8 mm
     - 9
     - setup 22.575 (slow), hold 0.197 (fast)
   * - ring_hop_1
     - u_fiber0 pins (9): x 91 to 91, y 296 to 302

       u_fiber1 pins (9): x 91 to 91, y 453 to 459
     - Metal2 45%, Metal3 5%, Metal4 49% of 1.5 mm
     - 0
     - setup 37.674 (slow), hold 0.409 (fast)
   * - ring_hop_2
     - u_fiber1 pins (9): x 91 to 91, y 666 to 673

       u_fiber2 pins (9): x 91 to 91, y 823 to 830
     - Metal2 46%, Metal3 6%, Metal4 48% of 1.5 mm
     - 0
     - setup 37.717 (slow), hold 0.375 (fast)
   * - ring_hop_3
     - u_fiber2 pins (9): x 91 to 91, y 1037 to 1043

       u_fiber3 pins (9): x 91 to 91, y 1194 to 1200
     - Metal2 38%, Metal3 7%, Metal4 53%, Metal5 1% of 1.6 mm
     - 0
     - setup 37.622 (slow), hold 0.408 (fast)
   * - ring_return
     - u_fiber3 pins (9): x 91 to 91, y 1407 to 1414

       u_ring_node (41 registers): x 5110 to 5186, y 782 to 1312
     - Metal2 1%, Metal3 84%, Metal4 8%, Metal5 7% of 50.0 mm
     - 106
     - setup 34.037 (slow), hold 1.183 (fast)
   * - ring_out
     - u_ring_node output (9 registers): x 5139 to 5186, y 1096 to 1160

       ports (9 ports, east edge): x 5212 to 5212, y 1113 to 1117
     - Metal2 20%, Metal3 42%, Metal4 37%, Metal5 2% of 0.8 mm
     - 9
     - setup 22.832 (slow), hold 0.120 (fast)
   * - clock_clk
     - port (1 ports, west edge): x 0 to 0, y 743 to 743
     - Metal2 19%, Metal3 14%, Metal4 23%, Metal5 29%, TopMetal1 16% of 31.5 mm
     - 257
     - slow mean 2.778, off mean 0.229 ns; fast mean 1.124, off mean 0.108 ns
   * - clock_ring_clk
     - port (1 ports, west edge): x 0 to 0, y 743 to 743
     - Metal2 7%, Metal3 6%, Metal4 11%, Metal5 63%, TopMetal1 13% of 11.9 mm
     - 61
     - slow mean 1.331, off mean 0.061 ns; fast mean 0.581, off mean 0.034 ns

2. Control Nets
===============

The two resets and the two test pins enter on the west edge and reach
all four partitions. ``rst_n``, ``ring_rst_n`` and ``scan_en`` also reach
registers in both columns, and ``test_mode`` reaches the test multiplexer
of both reset synchronizers in the west column. Each pin is followed
through every buffer and inverter to its loads. A reset is also followed
through its synchronizer, whose two registers are its only stations, and
through the synchronizer's test multiplexer, which passes the pin straight
to the domain in test mode.

The length sums every routed piece of the buffered net at the top and
leaves out the wiring inside the partitions. The repeaters are the buffers
and inverters on the net, with the inverters also given apart. Loads of
the top's own cells are split west and east at the middle of the die. The
antenna diodes that the router placed at the partition pins are not
counted as loads. The outputs of a synchronizer also feed its own second
register and the scan chain, which the reset rows give as register data.

The plan is refused (exit 1, with the net named) when a control net
misses a load that the design gives it, reaches one inverted, or has no
routed wire. These loads are taken from the cells of the DEF and the
partition abstract, never from the trace:

- every net: the pin of the same name on each of ``u_fiber0`` to ``u_fiber3``
- ``scan_en``: the SCE pin of every scan flop of the top
- ``test_mode``: the select of the test multiplexer of both synchronizers
- ``rst_n`` and ``ring_rst_n``: the RESET_B pin of every register of the
  domain (by its clock tree) whose reset is not tied off

``make bus-plan-fails`` removes the driver of ``u_fiber1/scan_en`` from a
copy of the DEF and passes only when the plan is refused.

``scan_en`` and ``test_mode`` are held by case analysis in both modes of
the constraints, so no mode times them. Their slack is that of the flat
run's settle check, which frees each pin in shift mode and times it from
the pin against one 40 ns shift cycle with no hold check. The reset slack
covers the pin (bounded to one core period, no hold check) and the
synchronized reset (recovery and removal).

The table gives every control net.

.. list-table::
   :header-rows: 1
   :widths: 9 25 7 18 7 20 14

   * - Net
     - Stations
     - Length (mm)
     - Layers
     - Repeaters
     - Loads
     - Worst slack (ns)
   * - rst_n
     - port (1 ports, west edge): x 0 to 0, y 744 to 744

       u_core_reset_sync (2 registers): x 55 to 71, y 699 to 703
     - 18.4
     - Metal2 23%, Metal3 40%, Metal4 25%, Metal5 11%
     - 147
     - 4 partition pins

       570 register resets (RESET_B), 10 west and 560 east

       3 register data (D, SCD), 3 west and 0 east
     - setup 1.100 (slow), hold 0.176 (fast)
   * - ring_rst_n
     - port (1 ports, west edge): x 0 to 0, y 744 to 744

       u_ring_reset_sync (2 registers): x 52 to 71, y 703 to 707
     - 14.8
     - Metal2 6%, Metal3 33%, Metal4 18%, Metal5 43%
     - 101
     - 4 partition pins

       105 register resets (RESET_B), 2 west and 103 east

       3 register data (D, SCD), 2 west and 1 east
     - setup 7.108 (slow), hold 0.193 (fast)
   * - scan_en
     - port (1 ports, west edge): x 0 to 0, y 745 to 745

       no registers
     - 25.1
     - Metal2 37%, Metal3 46%, Metal4 14%, Metal5 3%
     - 293
     - 4 partition pins

       1420 scan enables (SCE), 468 west and 952 east
     - setup 24.024 (slow), no hold check
   * - test_mode
     - port (1 ports, west edge): x 0 to 0, y 745 to 745

       no registers
     - 1.3
     - Metal2 31%, Metal3 5%, Metal4 55%, Metal5 8%
     - 2
     - 4 partition pins

       2 test multiplexer selects (S), 2 west and 0 east
     - setup 30.511 (slow), no hold check
