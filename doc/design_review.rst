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
     - A slot that reads one bank in two consecutive cycles cancels the beat
       of the earlier read (Specification, 4.4).
     - Model search of the write buffer; run ``back_to_back`` (625 and 33
       beat pulses); engine assertions on buffer overflow and on a read
       meeting its own pending write.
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
     - A beat is cancelled only when a slot reads the same bank in the very
       next cycle, which only a pulse start in that cycle can cause
       (Specification, 4.4). Spaced pulses lose nothing.
     - Run ``back_to_back`` (odd pulses followed by one idle cycle keep
       their last beat); model search.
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
