.. ===========================================================================
.. netlist_checks.rst -- scan, reset, latency and equivalence of the netlists
.. ===========================================================================

============================
Bixbyite-DAS Netlist Checks
============================

1. Design
=========

The sign-off command does not trace scan chains, does not simulate a reset
from an unknown state and does not measure the fixed latencies of the top.
Three scripts of the project cover these on the gate netlists of both levels,
and an equivalence proof ties the last netlist of each level's flow to its
RTL. The scripts read a netlist as plain structural Verilog and run the
simulator on it with the PDK's own cell models, the SRAM's behavioral model
among them, with every specify block off. Each cell then switches in zero
time and every register and SRAM word starts as X. No model of the project's
own was needed: the clock gate ``sg13g2_slgcp_1`` and the scan flops shift
correctly behind the routed clock trees.

The commands, options and job files of the simulator and the equivalence
checker stand in ``tools/sim.mk``, ``tools/equivalence.mk`` and
``tools/equivalence_job.yaml``. The scripts take the simulator command as an
argument, so they name no tool. Every result is written below
``build/netlist_checks``.

The figures of sections 2 to 5 were measured when the checks were brought
in, on the netlists of release 1.0's design. Release 2.0 changes the flop
count of the partition and puts the ``FRAME_ERROR`` flops on the chains, so
its own figures are given in the Run Record Release 2.0, sections 7 and
10.

The netlists of each stage are listed below. A placed netlist is written from
the stage's database, since the flows write netlists only at synthesis and at
their final stage.

=========== ======================================== ==============================================
Stage       das_fiber                                das_top (flat with four partitions)
=========== ======================================== ==============================================
synthesis   ``build/das_fiber/synth/das_fiber.v``    ``build/das_top/synth/das_top.v``, partition's
placed      written from ``8_place.odb``             written from ``4_place.odb``, partition's
final       ``build/das_fiber/12_final.v``           ``build/das_top/8_final.v`` and the partition
                                                     netlist of its views
=========== ======================================== ==============================================

2. Scan shift
=============

2.1 Chain trace
---------------

``scripts/scan_shift.py`` follows each ``scan_out`` bit back to its driver,
through buffers, delay cells and inverters (whose number sets the chain's
parity), to the Q pin of a scan flop, then from that flop's SCD pin to the
next, until it reaches ``scan_in``. At the top a chain enters a partition
instance at its ``scan_out`` pin and leaves it at the matching ``scan_in``,
with the partition's own chain counted in between. The trace fails a chain
that ends on a constant, an undriven net, a loop or another port, that
starts at another chain's ``scan_in``, or that holds flops of the wrong
clock. It also fails a flop that lies on no chain or on two, any flop that
is not a scan flop, and a spare flop on a chain. The clock of a flop is
found by following its CLK pin back through the tree and the clock gates to
a port. Every flop of the design, the ``FRAME_ERROR`` flop of each ring node
included, is a scan flop on the ring_clk or clk chain of its level, and
only the unused spares stay off the chains.

2.2 Shift
---------

The testbench holds ``scan_en`` and ``test_mode`` high and both resets
released, and runs ``clk`` and ``ring_clk`` in phase at 25 MHz. Every chain
takes the pattern 0011 for the length of the longest chain plus 8 cycles,
then random bits for as long again plus 64. Once a chain of length L has
shifted L times, each bit at its output must be the bit that entered L
shifts earlier (inverted for an odd parity), and never X. The script also
searches for the number of shifts after which the random part first matches
at the output, and that number must be exactly L.

2.3 Results
-----------

The chains of release 1.0's final netlists are listed below (``make
scan-sim``). Both simulations passed with no wrong or unknown bit, and the
measured delay of every chain equalled its traced length.

=========== ========= ======== ========= =========================================
Chain       Clock     Length   Measured  Flops
=========== ========= ======== ========= =========================================
0           clk       6,006    6,006     das_fiber, also top chains 2, 4 and 6
1           ring_clk  93       93        das_fiber, also top chains 3, 5 and 7
8           clk       1,258    1,258     the top's own
9           ring_clk  161      161       the top's own
=========== ========= ======== ========= =========================================

The partition holds 6,099 flops and the flat top 25,815, all of them scan
flops on exactly one chain. Top chains 2N and 2N + 1 run through
``u_fiberN`` alone, and chains 8 and 9 through no partition, as the script
checks. The partition's simulation of 12,084 cycles took about 10 s, and the
flat top's about 40 s.

``make scan-sim-fails`` ties the SCD pin of ``u_output.res_valid`` low in a
copy of the final partition (``tests/cases/das_fiber_scan_cut.sed``). The
trace then ends chain 0 on the constant after 33 flops, 5,973 scan flops lie
on no chain, and the simulation reads 118 wrong bits of 226 with no delay
that matches, so the check fails as it must.

3. Reset from an unknown state
==============================

3.1 Sequence
------------

``scripts/reset_sim.py`` starts the netlist with every register and SRAM
word at X and all data inputs at 0. The control outputs
(``res_valid``, ``res_pulse`` and ``ring_out_frame``, or ``resN_valid``,
``resN_pulse`` and ``ring_out_frame`` at the top) are checked every
nanosecond from 3.5 ns until the shift starts. The steps of the run are
listed below.

=================== ============== ===========================================================
Step                Time           Inputs
=================== ============== ===========================================================
Reset, no clocks    0 to 23 ns     ``rst_n`` and ``ring_rst_n`` low, clocks stopped
Reset, clocks       23 to 226 ns   clk at 8 ns and ring_clk at 40 ns
Release             226 ns         ``rst_n`` high, then ``ring_rst_n`` 17 ns later
Idle                4 us           no samples, no ring frame
Shift               longest + 8    ``scan_en`` and ``test_mode`` high, both clocks at 40 ns,
                    cycles         every ``scan_in`` toggling, then ``scan_out`` checked once
=================== ============== ===========================================================

The first step checks that the asynchronous reset alone clears the outputs,
because a flop whose reset is lost would otherwise be hidden by its first
clock. When an output turns X, the testbench prints the nets and registers
of its fan-in back to the first flops, with each flop's D, RESET_B and CLK,
and the script names the flops that hold X as the source.

3.2 Results
-----------

The runs below (``make reset-sim`` and ``make reset-sim-placed``) made 4,240
checks each and found no unknown control output.

=============================== ========================= =========== ========
Netlist                         Shift flush (cycles)      Unknown     Result
=============================== ========================= =========== ========
das_fiber, synthesis            8 (no chains yet)         0           pass
das_fiber, placed               6,014                     0           pass
das_fiber, final                6,014                     0           pass
das_top flat, synthesis         8 (no chains yet)         0           pass
das_top flat, placed            6,014                     0           pass
das_top flat, final             6,014                     0           pass
=============================== ========================= =========== ========

``make reset-sim-fails`` ties the RESET_B pin of ``u_output.res_valid`` high
in a copy of the synthesized partition
(``tests/cases/das_fiber_reset_tied.sed``). ``res_valid`` was X in 21 checks
until the first clock edge, and the script named the source as
``u_output.res_valid`` holding X with ``RESET_B=1``, ``D=0`` and ``CLK=0``.

4. Fixed latencies
==================

4.1 Method
----------

``scripts/latency_sim.py`` runs the flat top and probes the partition
registers by name inside each instance ``u_fiberN``. After reset and 10 idle
cycles, each fiber gets random I/Q samples every cycle, with a random
``smpN_valid`` for 200 cycles and then a valid stream with accepted pulse
starts at cycles 200, 1,224 and 2,248. The reset configuration (M = 1, 1,024
pairs) makes each pulse 1,024 beats long, so the second and third pulses
give 2,048 result beats a fiber. ``raw_in`` takes a random word every cycle.

A path has latency d when every value sampled after edge n + d at its end
equals the value present at its start after edge n. The script tries d from
0 to 12 and requires exactly one d. The paths and their required latencies
(Bixbyite-DAS Specification, section 8) are listed below.

======================================== ======================================================= ========
Path                                     Compared                                                Required
======================================== ======================================================= ========
``smpN_*`` to ``u_fiberN``               ``{smpN_valid, smpN_iq}`` against the registers          2
                                         ``u_input.sample_valid`` and ``u_input.sample_iq``
``u_fiberN`` to ``resN_*``               registers ``u_output.res_valid``, ``res_pulse``,         2
                                         ``res_phase`` against the port, phase only on valid
``raw_in`` to ``raw_out``                port to port, all 232 bits                               2
======================================== ======================================================= ========

4.2 Results
-----------

Both runs found a latency of exactly 2 on every path of every fiber, with
2,048 result beats a fiber (``make latency-sim-synth`` on the synthesized top
with synthesized partitions, and ``make latency-sim`` on the final top with
the partition netlist of its views). The final run took about 20 s.

``make latency-sim-fails`` connects station B of ``raw_in[0]`` straight to
the port in a copy of the synthesized top
(``tests/cases/das_top_raw_bypass.sed``). No single delay then fits the raw
bus, and the check fails on that path alone.

5. Equivalence with the RTL
===========================

``make equivalence-fiber`` and ``make equivalence-top`` prove the netlist of the last
stage that CI builds at each level equal to the RTL (``12_final`` of the
partition, which the top's flow builds for its views, and ``8_final`` of the
top). The netlist is written from the stage's database. Synthesis is run
again with its intermediate stages kept, because they guide the search and
the flow does not keep them. Its netlist was identical to the flow's. The
reference is written from the RTL, and ``scan_out`` is taken off both sides
with ``scan_en`` held at 0 and both resets named. The top's partitions are
black boxes compared at their pins. Only a proof is a pass: a proof that
runs out of its 40-minute budget or ends undecided fails.

The runs are listed below. The failing runs are described after the table.

=================== ======================= =========================== ========
Netlist             Result                  Note                        Time
=================== ======================= =========================== ========
das_fiber 8_place   equivalent              certificate checked         55 s
das_fiber 12_final  equivalent              certificate checked         66 s
das_top 4_place     equivalent              4 boxes compared at pins    3 s
das_top 8_final     equivalent              4 boxes compared at pins    3 s
=================== ======================= =========================== ========

The first proof of the placed partition was run without the synthesis stages
and ended undecided after 24 minutes, with about 236 register bits (among
them the write buffer's) left without a partner. With the stages it took
under a minute.

``make equivalence-fiber-fails`` and ``make equivalence-top-fails`` turn the first
two-input NAND of the netlist into a NOR (``tests/cases/netlist_gate_change.sed``).
Every such run ended not equivalent (exit 1) and named the changed cell as
the suspect: the placed partition after 3.5 minutes, the final partition
after 3.7 minutes and the final top after 25 s.

6. Running the checks
=====================

The targets build nothing: each checks that its netlists exist and fails if
one is missing. CI runs them after the flows, because its top flow takes
both levels to their final netlists. The reset simulation runs there on the
placed netlists, and every other check on the final ones, each followed by
its failing copy.

The targets are listed below.

=============================== ==========================================================
Target                          Checks
=============================== ==========================================================
``scan-sim``                    chains of the final partition and the flat final top
``reset-sim``                   synthesized and final netlists of both levels
``reset-sim-placed``            placed netlists of both levels (CI)
``latency-sim``                 flat final top
``latency-sim-synth``           flat synthesized top
``equivalence-fiber``           partition netlist against the RTL (``EQ_FIBER_STAGE``)
``equivalence-top``             top netlist against the RTL (``EQ_TOP_STAGE``)
``bench-flat``                  the testbench's ring, test-mode and frame error tests on
                                the flat final netlists, every partition as its routed
                                netlist
``cases-flat``                  the cases ``gauge_sweep``, ``window_start``,
                                ``core_alone``, ``odd_pulses`` and ``lone_channel``
                                on the same flat final netlists
``*-fails``                     the same checks on the broken copies of sections 2 to 5
=============================== ==========================================================

``make signoff`` builds release 2.0 at both levels and runs the sign-off
command and the project's own checks on it, 20 steps in all. Every step
runs even after one has failed, and ``make signoff`` prints one line a step
with its result, its time and its log. The steps are listed below in order.

=========================== ===================================================================
Step                        What it does or checks
=========================== ===================================================================
``fiber-gds``               partition layout to the filled GDS, with its extracted timing
``views-fiber``             partition views for the top: abstract, GDS, netlist, timing views
                            and parasitics at three corners
``top``                     top layout with the partition's views, to the filled GDS
``signoff-fiber-runs``      the partition's whole sign-off run and its release run, side by
                            side with four jobs each, both with the power goal of 80.0 mW
``signoff-top-runs``        the top's whole and release runs in the same way, with the block's
                            power goal of 345.0 mW, reading the partition's whole run
``check-floorplan-fiber``   partition floorplan against its targets
``check-floorplan-top``     top floorplan against its targets
``equivalence-fiber``       partition final netlist proved equal to the RTL (section 5)
``equivalence-top``         top final netlist proved equal to the RTL, partitions as boxes
``scan-sim``                chain trace and shift of both levels' final netlists (section 2)
``reset-sim``               four-state reset of the synthesized and final netlists (section 3)
``latency-sim``             fixed latencies of the flat final top (section 4)
``bench-flat``              the testbench's own tests on the flat final netlists
``cases-flat``              the cases ``gauge_sweep``, ``window_start``, ``core_alone``,
                            ``odd_pulses`` and ``lone_channel`` on the flat final netlists
``own-mutants``             the testbench on one-line mutants of the lines that release 2.0
                            changed and of the ``FRAME_ERROR`` logic, each of which must fail
                            (Bixbyite-DAS Verification, section 9.4)
``flat-timing``             timing across both levels, bus by bus, at both corners, against
                            the hand-off reference; any negative figure fails
``bus-plan``                the bus plan table from the flat run
``port-budgets``            the partition's port budgets against each of its four placed
                            copies, at both corners
``handoff``                 the hand-off set of both levels with its file list and sums
``handoff-readback``        the top's abstract and timing views read back against a flat run
=========================== ===================================================================

The sign-off runs at the top need the partition's whole run, so the steps
run one after the other. Release 1.2's eight mutants of its ECO logic, its
metal-only comparison and its checks on the ECO's design left with ECO 1's
scripts. Release 1.2 is rebuilt from its own commit.

7. Limits
=========

- Every simulation is at zero delay. Hold, skew and the timing of the scan
  path are left to static timing.
- The shift test runs both clocks in phase, so it does not show whether a
  chain would need a lockup latch between clocks. None does, since every
  chain holds flops of one clock only.
- The reset run checks only the control outputs. Data outputs
  (``res_phase`` and ``ring_out_data``) may be X after reset and are not
  checked. SRAM contents stay X, as the engine primes every channel before
  it reads one.
- The latency run covers one configuration (M = 1, reference disabled). The
  reference subtraction is never enabled, so its arithmetic on the result
  path is not exercised here.
- The equivalence proofs hold under ``scan_en`` at 0, with glitches on clocks
  and resets unchecked. Scan mode is covered by the shift simulation alone.
- The scan trace counts each chain's length from the netlist. A chain broken
  by a swap that keeps every flop on some chain would be found by the
  simulation, not by the count.
