..
   ---------------------------------------------------------------------------
   release_1_2.rst: ECO 1 and the sign-off of release 1.2
   ---------------------------------------------------------------------------

=====================
Release 1.2 sign-off
=====================

1. Scope
========

Release 1.2 is release 1.1 with one functional change, ECO 1: a sticky
``FRAME_ERROR`` flag in bit 2 of ``STATUS`` at every ring node
(Specification, section 6.4). It was made in metal and via layers only, on
the spare cells of release 1.1, by a script on the routed databases of both
levels. The RTL and bench change is a pair of patches in ``eco/``, which
``make`` applies to a copy in ``build/eco1/src``. Release 1.1's files and
scripts stay as they were, and ``make`` with no ECO named still builds it.

The runs, in order:

===== ========== ========================================================== ====================================
Run   Tree       Command                                                    Result
===== ========== ========================================================== ====================================
A     checkout   ECO stage at both levels, first form                       top ``frozen`` fails: a Via4 of an
                                                                            untouched net moved (section 3)
B     checkout   ``signoff run ... --only`` on both ECO configurations      every group passed, goals aside
P1    checkout   ``signoff run signoff/das_fiber_eco1.toml --record -j 4``  SIGNOFF FAIL: goals alone,
                                                                            ``cells_removed`` 3 (section 3)
P2    checkout   ``signoff run signoff/das_fiber_eco1.toml --record -j 4``  SIGNOFF PASS, 30 checks, 17 minutes
Q     checkout   ``signoff run signoff/das_top_eco1.toml --record -j 4``    SIGNOFF PASS, 31 checks, 25 minutes
R     checkout   ``signoff run signoff/das_fiber_eco1.toml --release -j 4`` SIGNOFF PASS, 31 checks, 14 minutes
S     checkout   ``signoff run signoff/das_top_eco1.toml --release -j 4``   SIGNOFF PASS, 32 checks, 28 minutes
T     39905b2    ``make signoff`` in a fresh clone                          24 of 24 steps, 88 minutes
U     checkout   ``make drc-extra-top``, the kit's runner with extra rules  869 rules, no marker outside the
                                                                            SRAMs, 69 minutes (section 7)
===== ========== ========================================================== ====================================

Runs P2 to S were made in the working checkout, on layouts and sources
equal to those of commit ``39905b2``: the commits between ``5a93689`` and
``39905b2`` changed make files, documents and ``runs/signoff.csv`` only.
Commit ``2662c59`` then moved repeated lines of both ECO stage scripts into
procs; the stages gave byte-identical final DEF, GDS and netlists at both
levels before and after it. Run T was made in a fresh clone with an empty
build folder and an empty ``HOME``.

2. The change
=============

The RTL patch adds the flag to ``ring_node``, so every node gets it. The
flag is set in the first idle cycle after a frame whose ``byte_count`` ends
at 1, 2 or 4 (four or more bytes), cleared by a completed three-byte write
to address 0x05 with data bit 2 high, and ORed into bit 2 of a read reply
from address 0x05, where both register blocks read 0. As logic:

.. code-block:: text

   length_error = ~in_frame & (byte_count[2] | (byte_count[1] ^ byte_count[0]))
   next         = frame_error ? ~(register_write & status_address & write_data[2]) : length_error
   reply[2]     = old_reply[2] | (read_reply & status_address & frame_error)

The select form of ``next`` equals the RTL's ``length_error | (frame_error
& ~clear)``, because a set needs a frame of the wrong length and a clear a
frame of three bytes, so the two terms are never high together.

``scripts/eco_nets.py`` computes the function of every net whose cone
holds only the ring node's registers, from the cells' Liberty functions, and
lists the nets that carry a term of the change in either polarity. The
partition's netlist held the whole terms ``register_write``,
``status_address`` and ``read_reply``. The top's held none of the first two,
but parts of its register block's decode (``write_end``, ``count_three``,
the address pairs 6 to 4, 3 and 2, 1 and 0, and ``read_reply`` with
address bits 3 and 2), from which the stage builds the same terms. The
stage script takes the net of each term with the fewest loads that stays
within the fanout limit of 8 and whose wire lies on Metal1 to Metal4.

The spare flop joins the clock and reset nets of the ring node's own
output register, which had room (review finding E2):

============ ============================ ======= =========== ======= =============================
Level        Clock leaf                   Loads   Reset net   Loads   Flop, hold and setup slack
============ ============================ ======= =========== ======= =============================
das_fiber    ``clknet_leaf_3_ring_clk``   6 to 7  ``net2594`` 6 to 7  ``spare_00_dfrbp_0``, 0.454
                                                                      and 37.780 ns
das_top      ``clknet_leaf_25_ring_clk``  7 to 8  ``net6263`` 7 to 8  ``spare_08_dfrbp_0``, 0.464
                                                                      and 37.638 ns
============ ============================ ======= =========== ======= =============================

The slacks are those of the stage's own session at the slow corner; the
sign-off runs time every corner (section 6). The flop's output net is named
``u_ring_node.frame_error``, the RTL register's output, so the equivalence
checks pair it with no renaming.

The spares used, nearest the node's output register first (review
finding E3):

=========== ================================================================ ====================
Level       Cells, cluster and distance from the anchor                      Clusters left whole
=========== ================================================================ ====================
das_fiber   cluster 00: dfrbp, xor2, 2 nor2, 2 nand2, inv, mux2 (63 to 95    41 of 43
            um); cluster 01: nand2, nor2, mux2 (164 to 174 um); 11 cells
das_top     cluster 08: dfrbp, xor2, 2 nor2, 2 nand2, mux2 (218 to 255 um);  7 of 10
            cluster 07: 2 nor2, 2 nand2, mux2 (269 to 296 um); cluster 09:
            2 nor2 (465 and 485 um); 14 cells
=========== ================================================================ ====================

The ring clock's period of 40 ns leaves the far cells of the top no
concern. The stage prints the spares left by cell, and the Integration
Notes, section 10, list them.

3. Route
========

The stage opens ``global_route -start_incremental`` on release 1.1's final
database, rewires the spares with ``odb``, gives every touched net
``set_net_routing -layers Metal2-Metal4``, and routes with
``global_route -end_incremental`` and ``detailed_route``. The design's own
layer range stays, since a lower top layer had the router route anew every
net with wire on Metal5 (3,280 nets at the partition in a first trial).

In run A the top's ``frozen`` check failed:

.. code-block:: text

   fail layer/Via4: 1 changes: u_result3.capture_phase[18] (Via4_YX new at 5127.36 1231.44)
   fail layer/Metal5: 1 changes: u_result3.capture_phase[18] (Via4_YX new at 5127.36 1231.44)

That bus runs on Metal5 over cluster 08 and drops through a via stack next
to the cluster's multiplexer. The router moved the stack by 0.84 um to make
room for the new wires, although the net was not touched, and it did so
again with every untouched net under ``dont_touch``. The stage now marks
every other net with wire above Metal4 within 20 um of a used spare as
``FIXED`` for the route (22 nets at the partition, 46 at the top) and returns it to ``ROUTED``
after. With that, ``frozen`` passed at both levels.

A tie net whose every load was taken is left with its driver alone and no
wire. Flat timing first counted 16 such drivers as unannotated, and its
count of annotation now leaves them out with the open outputs of spares.
A form of the stage that removed those nets instead was refused by the
sign-off command's goals (run P1: ``cells_removed`` 3 at the partition,
for three ties left with no connection), and was dropped.

The nets that differ between release 1.1's and 1.2's final DEF
(``make eco-rerouted``), against the sign-off command's ``nets_rerouted``:

=========== ============ =========================================================================
Level       Nets         Names
=========== ============ =========================================================================
das_fiber   31           11 new ``eco1_*`` nets and ``u_ring_node.frame_error``; terms
                         ``_00401_``, ``_00431_``, ``_00549_``, ``u_ring_node.byte_count[0..2]``,
                         ``u_ring_node.in_frame``, ``u_ring_node.write_data[2]``; the reply input
                         ``_00473_``; ``clknet_leaf_3_ring_clk`` and ``net2594``; the 7 tie nets
                         of clusters 00 and 01, 3 of them left without a load; and
                         ``u_delay.line[26][7]``, which the router moved on Metal2 to Metal4
                         without being touched
das_top     40           12 new ``eco1_*`` nets and ``u_ring_node.frame_error``; terms ``_00204_``,
                         ``_00215_``, ``_00241_``, ``_00249_``, ``_00311_``, ``_00313_``,
                         ``u_ring_node.byte_count[0..2]``, ``u_ring_node.in_frame``,
                         ``u_ring_node.write_data[2]``; the reply input ``_00259_``;
                         ``clknet_leaf_25_ring_clk`` and ``net6263``; the 9 tie nets of clusters
                         07 to 09, 4 of them left without a load; and ``_00019_``, ``_03446_``,
                         ``u_result3.capture_phase[23]`` and ``u_ring_node.in_data[0]``, moved
                         on Metal1 to Metal4 without being touched
=========== ============ =========================================================================

The picture shows the wires that the change added in the partition
(``make picture-eco-fiber``, window 20 to 200 um by 45 to 125 um): cluster
00 in the middle left, cluster 01 at the right, and the ring node's
registers at the left edge.

.. image:: das_fiber_release_1_2_eco.png

Both stages routed to zero violations, with no wiring fault and no antenna
violation (``check_wiring``, ``check_antennas``).

4. Fill and the metal-only comparison
=====================================

``flow/common/eco_fill.py`` keeps release 1.1's fill in every tile whose
halo holds no changed shape and draws the tiles around the changed wires
again with the fill step's own tile function. At the partition six 100 um
tiles were drawn again; the result equals a full new fill of the changed
layout, box for box. Release 1.1's fill left in place would have come
within the fill spacing of the new wires 72, 216 and 58 times on Metal2 to
Metal4.

``scripts/gds_metal_only.py`` compares the filled GDS of both releases at
each level, layer by layer over the whole hierarchy, labels included
(``make eco-metal-only``). It failed once on a copy with a box on Metal5
and one on Activ, naming both (``make eco-metal-only-fails``).

.. code-block:: text

   gds_metal_only: das_fiber, 41 layers, 22 of them may change
   gds_metal_only: PASS, changes on allowed layers only (9 of them)
   gds_metal_only: das_top, 48 layers, 22 of them may change
   10/0     Metal2.drawing        allowed        111.482        406.622       0
   10/22    Metal2.filler         allowed       1391.186        315.895       0
   19/0     Via1.drawing          allowed          1.547          3.207       0
   29/0     Via2.drawing          allowed          7.368         14.155       0
   30/0     Metal3.drawing        allowed        162.871        973.222       0
   30/22    Metal3.filler         allowed       3099.754        342.559       0
   49/0     Via3.drawing          allowed          1.264          8.953       0
   50/0     Metal4.drawing        allowed         52.492       1184.449       0
   50/22    Metal4.filler         allowed       3849.056        117.462       0
   gds_metal_only: 48 layers compared in 425 s, peak 1459 MB
   gds_metal_only: PASS, changes on allowed layers only (9 of them)

The top's figures (areas removed and added, in um2) hold the four
partitions' changes too, since the top's GDS holds the partition's. No
layer below Metal1 and none from Via4 up differs, the fill of Activ,
GatPoly, Metal5 and the top metals included. The windows that changed lie
around the partition's ring node (x 25 to 190 um, y 52 to 118 um in each
copy) and around clusters 07 to 09 and the top's ring node in the east
column.

5. Verification
===============

The bench patch was written from the specification of the change by an
author other than the RTL patch's. Its own test ``frame_error`` (Bixbyite-DAS
Verification, section 5.3) runs at a partition node and at the top node
alike, since it reads and clears every node. It failed on release 1.1's
RTL and on release 1.1's flat final netlists at its first read of a flag:

.. code-block:: text

   BENCH FAIL: 5 errors, the first: ring frame 7 (read node 0 address 05): expected fb 05 04, got fb 05 00

Every run of release 1.1's bench passes on the patched copy, and the ECO
configurations' plusargs add ``frame_error`` to the own tests. Run P2, the
partition's whole run:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed          lines 463 of 463, branches 166 of 166
   PASS  mutants      2 of 2 items passed          30 of 30 caught, control 17 of 20
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed

The sign-off command draws its mutants over the whole design, and none of
its draws fell in the new lines. ``make eco-mutants`` therefore runs the
``frame_error`` test on eight one-line mutants of the new logic (no set on
frames of four bytes or more, none on one-byte frames, a set at the target
alone, a clear that ignores data bit 2, one that decodes only the low
address bits, one that ignores the node's hop count, a ring reset that
sets the flag, the flag read in bit 1). Each was caught, and the unchanged
copy passed. The bench's author also caught a core reset that clears the
flag, by hand, which needs a port and is not among the scripts.

On the final netlists: ``make bench-flat`` with the patched bench runs
``ring``, ``test_mode`` and ``frame_error`` on the top's and the
partition's final netlists together (BENCH PASS, 1,656 frames); the
four-state reset simulation finds no unknown control output at either
level with the new flops in; the scan shift simulation passes every chain
and lists the flag flops as spares in use, off the chains:

.. code-block:: text

   unscanned spare_08_dfrbp_0, a spare in use on clknet_leaf_25_ring_clk
   unscanned u_fiber0/spare_00_dfrbp_0, a spare in use on clknet_leaf_3_ring_clk
   ...
   scan shift: PASS

The fixed latencies of the flat final netlist are those of release 1.1
(``make latency-sim``), and the last netlist of each level is proved equal
to the patched RTL by the equivalence tool (``make
eco-check-equivalence-fiber``, ``-top``) and by the sign-off command's
``equiv`` and ``rtl``.


6. Timing, release 1.1 against 1.2
==================================

The table sets the figures of release 1.1's recorded runs (K and L of
run record ``release_1_1``) beside those of release 1.2's runs P2 and Q.

====================================== ============== ============== ============== ==============
Figure                                 das_fiber 1.1  das_fiber 1.2  das_top 1.1    das_top 1.2
====================================== ============== ============== ============== ==============
Setup slack, worst over modes (ns)     0.467          0.467          0.704          0.705
Hold slack, worst over modes (ns)      0.121          0.121          0.139          0.139
Power, typical, workload (mW)          89.19          89.20          383.28         383.30
Port registers off the mean (ps)       106            106            141            142
IR drop VDD / VSS (%)                  0.056 / 0.051  0.056 / 0.051  0.351 / 0.326  0.351 / 0.326
Nets rerouted                          0              31             0              40
====================================== ============== ============== ============== ==============

No level lost more than 1 ps of setup or hold. In flat timing across both
levels (``make flat-timing`` on each release) no bus lost more than 27 ps
(``ring_return``, slow setup, 34.614 to 34.587 ns), and hold on the ring
buses rose by up to 23 ps. One path lost more: the settle path of
``test_mode``, which flat timing frees from its case analysis and times
against one shift cycle, lost 221 ps at the slow corner (30.711 to 30.490
ns) and 65 ps at the fast one. Its worst path now ends at the top's ring
reset net ``net6263``, whose last driver (``load_slew6262``, a
``sg13g2_buf_1``) took the flag flop's reset as its eighth load, 0.575 ns
for that stage. The path has 30.49 ns of slack, ``test_mode`` is static,
and the sign-off runs hold it by case analysis.


7. The kit's extra rules at the top
===================================

The sign-off command's variant ``das_top-extra`` runs the kit's extra
deck flat, one thread to a part, and gave no verdict at the top in release
1.1 (run record ``release_1_1``, section 5). Its ``drc`` now stands in
``signoff/pending`` under the variant's own name, with a reason that
starts with 'tool:', so the row covers neither ``das_top`` nor
``das_top-eco1``.

The kit's own runner stands in (``make drc-extra-top``, run U):
``run_drc.py`` in deep mode with the extra rules on, on release 1.2's
filled top GDS (MD5 ``221ca865...``), split into 39 parts (37 tables of the
main deck, density and the extra deck) with four processes at a time.
``scripts/drc_extra_summary.py`` checks that every part's log ended and
that the merged report reads, and counts markers inside the kit's SRAM
instances apart from the rest. It refused a planted report with one marker
outside the SRAMs (``make drc-extra-fails``).

.. code-block:: text

   Rules run    869
   Rule                               In SRAM      Rest
   metal1_pin_Offgrid                    1024         0
   Markers      1024 inside SRAMs, 0 elsewhere
   PASS  no marker outside the SRAMs, every part complete
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:09:01

The extra deck, one process, took 4,138 s; the longest main-deck tables
took 1,093 s and 708 s. The whole run peaked at 6.8 GB, against more than
20 GB for single parts of the sign-off command's flat run. The 869 rules are
the 862 that the sign-off command ran at the partition with extra rules
(run E of release 1.1) and 7 density rules; they are listed in
``runs/release_1_2_extra_rules_top.txt``. The 1,024 markers lie in the
SRAM's own cell, which the runner reports once for all 16 instances; the
same count was found on the partition alone. A first start of this run,
at 06:25 on the GDS before the last ECO stage, was stopped after an hour
when that GDS was replaced.


8. make signoff and release bars
================================

Run T is ``make signoff`` at ``39905b2`` in a fresh clone with an empty
build folder and an empty ``HOME``. It rebuilt release 1.1 at both levels,
ran both release configurations, made ECO 1 at both levels, ran both ECO
configurations and then the project's own checks on the ECO's design. It
took 88 minutes, and every step passed:

.. code-block:: text

   PASS  fiber-gds                134 s
   PASS  views-fiber               10 s
   PASS  top                      266 s
   PASS  signoff-fiber            460 s
   PASS  signoff-top             1550 s
   PASS  eco-fiber                 69 s
   PASS  eco-top                   90 s
   PASS  signoff-fiber-eco1       538 s
   PASS  signoff-top-eco1        1452 s
   PASS  check-floorplan-fiber      4 s
   PASS  check-floorplan-top        5 s
   PASS  eco-check-equivalence-fiber    21 s
   PASS  eco-check-equivalence-top     7 s
   PASS  eco-check-scan-sim        18 s
   PASS  eco-check-reset-sim       15 s
   PASS  eco-check-latency-sim     10 s
   PASS  eco-check-bench-flat      10 s
   PASS  eco-mutants                4 s
   PASS  eco-check-flat-timing     18 s
   PASS  eco-check-bus-plan         8 s
   PASS  eco-check-port-budgets    21 s
   PASS  eco-metal-only           537 s
   PASS  handoff                   26 s
   PASS  handoff-readback          14 s
   24 passed, 0 failed

The four sign-off runs in it:

.. code-block:: text

   SIGNOFF PASS das_fiber: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS das_fiber-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS das_top-eco1: 31 passed; not applicable: lock, rebuilt, faults

``lock`` has nothing to compare in a clone outside the workspace; it
passed in runs P2 to S. The clone's release 1.1 build gave the final DEFs
and filled GDS of release 1.1's recorded runs byte for byte (MD5
``761fcbf1...`` partition DEF, ``5755ad69...`` top DEF, ``1bb39faf...``
partition fill GDS, ``06ddd598...`` top fill GDS; the partition's hand-off
GDS SHA-256 ``7e6394ac2422896d...``), so ``make`` with no ECO named still
builds release 1.1. The clone's ECO gave the same final DEF and filled
GDS as the checkout (partition DEF ``bcb2d052...``, partition fill
``69aac2a4...``, top fill ``221ca865...``), and its regenerated bus plan
equals the committed one. Its hand-off set of release 1.2 (``make
handoff``, 25 files) holds ``das_top.gds`` with SHA-256
``b9179dbea38f3954...`` and ``das_fiber.gds`` with ``bd846dc59adb7dd0...``,
the same as the checkout's, and its read-back passed.

The release bars: runs R and S, ``signoff run ... --release -j 4`` on both
ECO configurations, gave SIGNOFF PASS with 31 and 32 checks, ``record``
included.

CI, ``bash .ci/run`` in a fresh clone of ``2662c59`` with an empty
``HOME``: 49 of 49 passed in 1,817 s, about 30 minutes, of which the
metal-only comparison at both levels took 575 s.


9. Not run
==========

- The sign-off command's ``das_top-extra`` variant was not run again. Its
  ``drc`` stands in ``signoff/pending`` with a 'tool:' reason (section 7).
- The extraction with every fill shape as ground wire (``make
  fill-timing-fiber fill-timing-top``) and the stricter antenna deck of
  release 1.1 were not run on release 1.2.
- The flag's undefined state after scan shift is not tested, as the bench
  never shifts. The mutant of a core reset that clears the flag was caught
  by hand once and is not among the scripted mutants, since it needs a new
  port.
- No test pattern exercises the flag flops' inputs, which are on no chain;
  the ring pattern of Specification, section 7.3, is written down but was
  not generated as tester vectors.
- The sign-off command's own mutant draw put no mutant in the new lines
  (section 5); the project's scripted mutants stand in for it there.
