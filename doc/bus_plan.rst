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
fast corners. Places are in um from the die's south-west corner. A bus is
followed from its start through buffers only, because an inverter on a
data net is logic rather than a repeater.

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

       u_sample0 (58 registers): x 6 to 68, y 151 to 284

       u_fiber0 pins (58): x 91 to 91, y 156 to 281
     - Metal2 11%, Metal3 85%, Metal4 4% of 6.1 mm
     - 58
     - setup 3.469 (slow), hold -0.039 (slow)
   * - results_0
     - u_fiber0 pins (34): x 5107 to 5107, y 50 to 113

       u_result0 capture (33 registers): x 5110 to 5129, y 34 to 132

       u_result0 output (34 registers): x 5168 to 5194, y 30 to 144

       ports (34 ports, east edge): x 5212 to 5212, y 50 to 113
     - Metal2 34%, Metal3 52%, Metal4 12%, Metal5 1% of 4.2 mm
     - 91
     - setup 3.064 (slow), hold 0.125 (fast)
   * - samples_1
     - ports (58 ports, west edge): x 0 to 0, y 527 to 652

       u_sample1 (58 registers): x 6 to 69, y 522 to 654

       u_fiber1 pins (58): x 91 to 91, y 527 to 652
     - Metal2 11%, Metal3 81%, Metal4 5%, Metal5 3% of 6.2 mm
     - 58
     - setup 3.502 (slow), hold -0.042 (slow)
   * - results_1
     - u_fiber1 pins (34): x 5107 to 5107, y 421 to 483

       u_result1 capture (33 registers): x 5110 to 5140, y 393 to 499

       u_result1 output (34 registers): x 5175 to 5194, y 291 to 499

       ports (34 ports, east edge): x 5212 to 5212, y 421 to 483
     - Metal2 32%, Metal3 47%, Metal4 21% of 4.3 mm
     - 91
     - setup 3.077 (slow), hold 0.134 (fast)
   * - samples_2
     - ports (58 ports, west edge): x 0 to 0, y 897 to 1022

       u_sample2 (58 registers): x 5 to 68, y 892 to 1024

       u_fiber2 pins (58): x 91 to 91, y 897 to 1022
     - Metal2 12%, Metal3 83%, Metal4 3%, Metal5 2% of 6.1 mm
     - 58
     - setup 3.480 (slow), hold -0.032 (slow)
   * - results_2
     - u_fiber2 pins (34): x 5107 to 5107, y 791 to 853

       u_result2 capture (33 registers): x 5110 to 5144, y 782 to 960

       u_result2 output (34 registers): x 5176 to 5194, y 794 to 949

       ports (34 ports, east edge): x 5212 to 5212, y 791 to 853
     - Metal2 25%, Metal3 26%, Metal4 49% of 6.9 mm
     - 76
     - setup 3.324 (slow), hold 0.126 (fast)
   * - samples_3
     - ports (58 ports, west edge): x 0 to 0, y 1268 to 1393

       u_sample3 (58 registers): x 6 to 67, y 1263 to 1395

       u_fiber3 pins (58): x 91 to 91, y 1268 to 1393
     - Metal2 11%, Metal3 83%, Metal4 5%, Metal5 2% of 6.1 mm
     - 58
     - setup 3.491 (slow), hold -0.038 (slow)
   * - results_3
     - u_fiber3 pins (34): x 5107 to 5107, y 1162 to 1224

       u_result3 capture (33 registers): x 5110 to 5130, y 1164 to 1297

       u_result3 output (34 registers): x 5133 to 5193, y 1191 to 1304

       ports (34 ports, east edge): x 5212 to 5212, y 1162 to 1224
     - Metal2 23%, Metal3 36%, Metal4 40%, Metal5 2% of 6.5 mm
     - 81
     - setup 3.321 (slow), hold 0.130 (fast)
   * - raw_in
     - ports (232 ports, west edge): x 0 to 0, y 5 to 1484

       station A (232 registers): x 2 to 71, y 4 to 1482
     - Metal2 20%, Metal3 41%, Metal4 25%, Metal5 13% of 15.7 mm
     - 232
     - setup 2.638 (slow), hold -0.051 (slow)
   * - raw_a_to_b
     - station A (232 registers): x 2 to 71, y 4 to 1482

       station B (232 registers): x 5101 to 5194, y 4 to 1482
     - Metal3 43%, Metal4 1%, Metal5 56% of 1202.4 mm
     - 708
     - setup 2.191 (slow), hold 0.699 (fast)
   * - raw_out
     - station B (232 registers): x 5101 to 5194, y 4 to 1482

       ports (232 ports, east edge): x 5212 to 5212, y 5 to 1484
     - Metal2 12%, Metal3 56%, Metal4 14%, Metal5 18% of 20.0 mm
     - 237
     - setup 2.180 (slow), hold 0.126 (fast)
   * - ring_in
     - ports (9 ports, west edge): x 0 to 0, y 82 to 89

       u_fiber0 pins (9): x 91 to 91, y 82 to 89
     - Metal2 5%, Metal3 95% of 0.9 mm
     - 17
     - setup 22.511 (slow), hold 0.174 (fast)
   * - ring_hop_1
     - u_fiber0 pins (9): x 91 to 91, y 308 to 339

       u_fiber1 pins (9): x 91 to 91, y 453 to 459
     - Metal2 41%, Metal3 8%, Metal4 51% of 1.2 mm
     - 0
     - setup 38.093 (slow), hold 0.410 (fast)
   * - ring_hop_2
     - u_fiber1 pins (9): x 91 to 91, y 679 to 709

       u_fiber2 pins (9): x 91 to 91, y 823 to 830
     - Metal2 37%, Metal3 7%, Metal4 56%, Metal5 1% of 1.2 mm
     - 0
     - setup 38.083 (slow), hold 0.394 (fast)
   * - ring_hop_3
     - u_fiber2 pins (9): x 91 to 91, y 1049 to 1079

       u_fiber3 pins (9): x 91 to 91, y 1194 to 1200
     - Metal2 37%, Metal3 6%, Metal4 56% of 1.2 mm
     - 0
     - setup 38.085 (slow), hold 0.411 (fast)
   * - ring_return
     - u_fiber3 pins (9): x 91 to 91, y 1420 to 1450

       u_ring_node (41 registers): x 5110 to 5192, y 775 to 1448
     - Metal2 2%, Metal3 81%, Metal4 10%, Metal5 8% of 51.4 mm
     - 108
     - setup 34.392 (slow), hold 1.275 (fast)
   * - ring_out
     - u_ring_node output (9 registers): x 5133 to 5192, y 1077 to 1149

       ports (9 ports, east edge): x 5212 to 5212, y 1113 to 1117
     - Metal2 16%, Metal3 27%, Metal4 42%, Metal5 16% of 0.9 mm
     - 9
     - setup 22.892 (slow), hold 0.121 (fast)
   * - clock_clk
     - port (1 ports, west edge): x 0 to 0, y 743 to 743
     - Metal2 20%, Metal3 14%, Metal4 20%, Metal5 30%, TopMetal1 16% of 30.3 mm
     - 253
     - slow mean 2.884, off mean 0.280 ns; fast mean 1.173, off mean 0.101 ns
   * - clock_ring_clk
     - port (1 ports, west edge): x 0 to 0, y 743 to 743
     - Metal2 6%, Metal3 6%, Metal4 14%, Metal5 61%, TopMetal1 13% of 13.1 mm
     - 67
     - slow mean 1.281, off mean 0.045 ns; fast mean 0.591, off mean 0.010 ns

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

       u_core_reset_sync (2 registers): x 54 to 71, y 782 to 786
     - 17.8
     - Metal2 21%, Metal3 32%, Metal4 30%, Metal5 17%
     - 145 (4 inverters)
     - 4 partition pins

       570 register resets (RESET_B), 10 west and 560 east

       3 register data (D, SCD), 3 west and 0 east
     - setup 1.022 (slow), hold 0.175 (fast)
   * - ring_rst_n
     - port (1 ports, west edge): x 0 to 0, y 744 to 744

       u_ring_reset_sync (2 registers): x 52 to 71, y 782 to 786
     - 14.2
     - Metal2 7%, Metal3 36%, Metal4 16%, Metal5 41%
     - 82 (4 inverters)
     - 4 partition pins

       105 register resets (RESET_B), 2 west and 103 east

       3 register data (D, SCD), 2 west and 1 east
     - setup 6.845 (slow), hold 0.167 (fast)
   * - scan_en
     - port (1 ports, west edge): x 0 to 0, y 745 to 745

       no registers
     - 26.3
     - Metal2 34%, Metal3 43%, Metal4 15%, Metal5 8%
     - 305 (65 inverters)
     - 4 partition pins

       1420 scan enables (SCE), 468 west and 952 east
     - setup 25.520 (slow), no hold check
   * - test_mode
     - port (1 ports, west edge): x 0 to 0, y 745 to 745

       no registers
     - 1.3
     - Metal2 14%, Metal3 6%, Metal4 72%, Metal5 8%
     - 2
     - 4 partition pins

       2 test multiplexer selects (S), 2 west and 0 east
     - setup 30.491 (slow), no hold check
