.. ===========================================================================
.. design_review.rst -- review findings on the plan and their cover
.. ===========================================================================

==========================
Bixbyite-DAS Design Review
==========================

1. Result
=========

The plan was read against the requirements by reviewers who had no part in
writing it, each working concrete cases through it. The table below lists
every fault that was shown with a failing case, its severity, the fix now in
the Bixbyite-DAS Specification, and the test or run that covers it. Runs
named here are the testbench runs of the Bixbyite-DAS Verification document
and the run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two lanes, M = 1, 1,024 pairs and a pulse every 625 cycles. Each slot
       reads bank 0 on both sides of every pulse start, so one write per
       pulse never finds a free cycle and its channel is read stale a pulse
       later.
     - serious
     - Pair 0 lives in a home register of each slot, so no bank has more
       accesses in a pulse than the pulse has cycles, and a write that finds
       its bank read waits in the one-entry buffer (Specification, 4.3 and
       4.4).
     - Model search of the write buffer; runs ``back_to_back`` (625 and 33
       beat pulses) and ``odd_pulses``; engine assertions on buffer overflow
       and on a read meeting its own pending write.
   * - 2
     - M = 2 and a pulse every 1,001 cycles: channel 1,000 has no partner,
       and pairing across the pulse start shifts every beat of the next
       pulse and the reference window.
     - serious
     - Pairing restarts at every pulse start and a lone channel gives no
       result (Specification, 3.6).
     - Run ``average`` (M = 2 and 8 with odd channel counts).
   * - 3
     - A reference pair at 0x7F00 and 0x8100: a modulo mean gives 0 instead
       of half a turn, so every later channel jumps by half a turn.
     - serious
     - Results are linear filter outputs, the mean is arithmetic, the
       subtraction saturates (Specification, 3.5 and 5.3).
     - Run ``reference``.
   * - 4
     - After reset, 1,024 pairs and a first pulse cut after 700 cycles:
       channels 1,400 to 2,047 are later read from SRAM content of before
       the reset.
     - serious
     - A priming mark primes each channel the first time a pulse reaches it
       after a reset or a configuration change (Specification, 4.5).
     - Run ``priming``; four-state reset simulation of the netlist.
   * - 5
     - The top's only supply layer, TopMetal2, runs parallel to the Metal1
       rails at a pitch it can't reach, so most top rows have no supply.
     - serious
     - Vertical TopMetal1 stripes inside the top's own regions join the
       rails to the TopMetal2 straps, never over a partition.
     - Grid check of the first placed top (run record of the top's first
       placement).
   * - 6
     - With the macros counted, a 1.5 mm2 partition at 63% leaves 11.5 um2 a
       cell, below what the flops alone need.
     - serious
     - Utilization is cell area over the core area left beside the macros,
       and the floorplan is sized from the first synthesis.
     - Floorplan-target check in CI; first synthesis and placement records.
   * - 7
     - West of the bank strip about 89% dense against 29% in the band under
       the banks at the first floorplan.
     - serious
     - The later arctangent stages run east along the band under banks 0
       and 1 so both regions have equal density. The placer does this on its
       own (68% west, 69% in the band), and a fixed region for the split
       cost half as much wire again, so none is drawn.
     - Partition's first placement record (density maps with and without
       the region, and picture).
   * - 8
     - Two lanes synthesizing to 37,000 cells would make one lane the nearer
       choice and cap throughput at 1.0 against the locked 2.0.
     - serious
     - The rule stands; a choice of one lane restates the throughput goal
       and cell ceilings before further work.
     - First synthesis record with the counts at both settings.
   * - 9
     - Reference registers in a west-column node would feed the east-column
       subtraction over 4.8 mm, and other buses cross the die unlisted.
     - minor
     - The top node is the last node of the ring, in the east column, and
       the bus plan lists every bus that crosses the die.
     - Bus plan table from the flat run.
   * - 10
     - G = 32 and M = 1: the first 32 channels of a pulse multiply by
       samples from before the pulse start, and an unreset delay line
       writes X into their state.
     - minor
     - The delay line is reset and the delayed copy of a sample within the
       first G samples of its pulse is zero (Specification, 3.1).
     - Run ``gauge`` (G = 1 and 32).
   * - 11
     - One pair per pulse and pulse starts 2,048 samples apart: each pulse
       has one beat, so cancelling every odd last beat would give no result
       at all, and with 1,023 pairs the last two channels would always be
       lost. The beat is long written by the time the next start arrives.
     - serious
     - No beat is cancelled (Specification, 4.3 and 4.4), so spaced pulses
       and pulses back to back lose nothing.
     - Runs ``spacing``, ``back_to_back`` and ``odd_pulses``; model search.
   * - 12
     - The high-pass equation was not stated. Filtering the unwrapped phase
       with priming to zero state gives a false quarter turn for a channel
       resting at 0x4000, and a 24-bit offset in phase units overflows after
       about 512 pulses of a quarter turn of drift.
     - serious
     - The equation and scaling are stated. The offset counts the unwrapped
       phase since priming, so priming with zero offset and state gives 0
       for a channel at rest, and the filter input and state are formed
       modulo 16 turns, so an overflow causes no step (Specification, 3.5).
     - Model tests (a channel at rest after priming, a quarter turn of drift
       for over 1,024 pulses); run ``priming``.

2. Release 1.2
==============

The plan of ECO 1, the ``FRAME_ERROR`` flag made on spare cells of release
1.1, was read once by a reviewer who had no part in it. The table lists its
findings in the same form. Run records are named by title.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``[frozen] layers`` names the layers that must not change. Listing
       the changed layers instead fails the first ECO wire on Metal2, and
       the partition's failure then fails the top's ``levels``.
     - serious
     - Both ECO configurations list Via4, Metal5, TopVia1, TopMetal1,
       TopVia2 and TopMetal2, and keep ports, placement, base layers, pins,
       pin order and outline.
     - ``frozen`` in both ECO runs (Run Record Release 1.2).
   * - E2
     - The spare flop's clock must join a ``ring_clk`` leaf with at most
       seven sinks. The partition's ring tree had 93 sinks on 12 leaves under
       the fanout limit of 8, and a ninth sink fails ``electrical`` in every
       mode and corner, which a metal-only change can't repair.
     - serious
     - The ECO stage takes the clock and reset nets of the ring node's own
       registers that can take one more load, nearest the node's output
       register, and the spare flop nearest that leaf. It reports the
       leaf's loads.
     - ``electrical`` and ``slack`` in both ECO runs; leaf loads and the
       flop's hold slack in the run record.
   * - E3
     - The logic is about 14 two-input cells a node, so a node takes about
       three clusters, at the top some beyond 260 um.
     - minor
     - Terms that the netlist already holds are found by function and used
       (the partition's STATUS decode and register write, parts of the top's
       decode), so the partition takes two clusters and the top three, the
       farthest cell 485 um from the node at 40 ns.
     - Run record: spares used, distances and clusters left.
   * - E4
     - The new flop is on no scan chain. A fault at its input is seen by no
       scan pattern, and its state shows in capture patterns that load
       address 0x05.
     - serious
     - The exception is stated (Specification, 7.3), with a functional ring
       pattern for production test: a frame of 2 bytes, a read, a clear and
       a read at each node.
     - Scan shift simulation with the new flops listed as unscanned; bench
       test ``frame_error``.
   * - E5
     - An unconstrained incremental route detours onto Metal5 near the bank
       strip and fails ``layer/Metal5``.
     - serious
     - The touched nets are routed on Metal2 to Metal4 only. The router
       also moved an untouched bus's Via4 at the top to make way, so every
       other net with wire above Metal4 near a used spare is held fixed for
       the route.
     - ``frozen`` layer items and the metal-only comparison of the filled
       GDS at both levels.

Release 2.0 builds ``FRAME_ERROR`` from the RTL, and its flop is on a scan
chain like every other flop. The scan exception of E4 and the ECO
configurations of E1, E2 and E5 are therefore gone. The rows stand as the
record of release 1.2, which is rebuilt from its own commit.

3. Release 2.0
==============

The findings below concern the plan of release 2.0, power recovery at the
same function, cycle for cycle at every port, worked through with release
1.2's power per instance from a whole sign-off run. The table lists them
in the same form as above. Runs are those of the Bixbyite-DAS Verification document
and of the Run Record Release 2.0, named by section.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top's own power is 383.28 - 4 x 89.19 = 26.51 mW. With every
       partition at exactly 80.0 mW the block draws 346.51 mW, over its bar
       of 345.0 mW, and the plan gave the top no lever.
     - serious
     - The top's own part gets a bar of 25.0 mW, so that 4 x 80.0 + 25.0 =
       345.0 mW (Integration Notes, section 4.4). Its levers are the raw
       bus repeaters, sized and spaced to the slew and load limits, and
       gates on the result and sample registers.
     - The top's whole sign-off run with its power goal of 345.0 mW, and the
       top's power table (``make power-table-top``), whose row for the top's
       own part is read against 25.0 mW (Run Record Release 2.0, sections 2
       and 5).
   * - P2
     - A row of the delay line whose clock is stopped still pays about
       2.45 uW a flop when its D inputs follow the sample register, 2.3 mW
       over 952 flops. Lever 1 then nets about 5.4 mW, and the levers
       together fall short of the 9.2 mW needed.
     - serious
     - The D inputs of the rows are held still except in the row being
       written. Each lever is budgeted from the power table, and registers
       clocked in idle cycles get a gate on the condition that loads them.
     - The partition's power tables by group and by unit after each lever,
       from its whole sign-off run (Run Record Release 2.0, sections 2 to 4).
   * - P3
     - At M = 4 the first beat of a pulse can close no window, so the
       averager passes a start with no valid lane. Under a gate that only a
       valid lane opens, the start is lost, the priming mark is not cleared
       after a ``FILTER`` write, and the pulse keeps the old filter shift. A
       valid bit under a gate that only it opens is never cleared.
     - serious
     - Valid, start and configuration bits advance on every clock, or under
       a gate that valid or start opens.
     - Locked cases ``average`` and ``config_midpulse`` on the RTL and the
       netlists, and the new case ``window_start`` (M = 4 and M = 8) on the
       RTL and on the flat final netlists (``make cases-flat``) (Verification,
       sections 4 and 9.4).
   * - P4
     - The plan placed the delayed copy (n - G) div 2 beats back. For n = 2
       and G = 1 that is lane 1 of the current beat (sample 3), not sample 1
       one beat back.
     - minor
     - The copy of sample n lies n div 2 - (n - G) div 2 beats back, in lane
       (n - G) mod 2 (Specification, section 3.1).
     - Case ``gauge_sweep`` and ``make delay-line`` (Verification, sections
       4 and 10.1).
   * - P5
     - The locked cases read G = 1 to 7, 9, 10, 13, 16, 17, 22 and 32, so the
       offsets of G = 23 to 31 are never read, and the sign-off proofs
       compare the netlists only with the new RTL. A wrong offset for those
       gauges passes every locked case.
     - minor
     - A case from the model reads every G from 1 to 32, and release 1.2's
       delay line runs beside the new one over every G with random gaps,
       starts, resets and gauge changes.
     - Case ``gauge_sweep`` on the RTL and on the flat final netlists
       (``make cases-flat``, with its failing twin), and ``make delay-line`` in CI with
       its failing twin ``delay-line-fails`` (Verification, sections 4 and
       10.1).

4. Release 2.1
==============

Release 2.1 mends the faults below, which were found in release 2.0. They
are listed in the same form as above. Runs are those of the Bixbyite-DAS
Verification document.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Two lanes, M = 1, 33 pairs and pulses of 33 beats back to back. With
       a fixed bank map bank 0 holds 17 channels of each slot and needs 34
       accesses in 33 cycles. The cancel rule of release 2.0 drops the last
       beat of every pulse, so channels 64 and 65 are never written and pair
       32 gives no beat.
     - serious
     - Pair 0 lives in a home register of each slot and no beat is
       cancelled (Specification, 4.1, 4.3 and 4.4).
     - Case ``odd_pulses``; model search of the write buffer with pair 0 in
       its home register and, as the failing twin, in bank 0.
   * - F2
     - Two lanes, M = 2, 40 pairs and pulses of 80 and 65 beats back to
       back. The lone channel 64 at the end of the 65-beat pulse is
       cancelled, so its next result is its change over two pulses.
     - serious
     - As F1.
     - Case ``lone_channel``.
   * - F3
     - ``das_top`` with LANES = 1 built its partitions at two lanes, so a
       one-lane sample was taken as lane 0 of a two-lane beat and a pulse
       flag 33 beats after a start was taken as a start.
     - serious
     - Both levels take their lane count from the define ``DAS_LANES``, since
       a hardened partition takes no parameter from the top; an assertion
       stops a top whose LANES differs, and the flow builds both levels at
       one LANES.
     - One-lane testbench (``make one-lane``, with its failing twin on
       release 2.0's RTL).
   * - F4
     - The flat timing step failed only on a missing or unreadable figure
       and never compared a slack with zero.
     - serious
     - Every bus and stage figure is judged at both corners against the
       hand-off constraints' reference (Integration Notes, section 6.1).
     - ``make flat-timing`` and its failing twin ``flat-timing-fails``.
