# Bixbyite-DAS

Bixbyite-DAS is the four-fiber phase-sensitive OTDR demodulator of a
distributed acoustic sensing interrogator, in IHP SG13G2 at 125 MHz. For each
fiber it takes two coherent I/Q samples a cycle, forms the differential phase
over a gauge length, averages it over space, unwraps it per channel from
pulse to pulse in SRAM and high-pass filters it. The top removes each fiber's
reference-coil common mode and carries a 232-bit raw-sample bus of a
neighbouring block through two stations. The partition `das_fiber` (one fiber,
four 512x64 SRAMs) is hardened once and placed four times under the top
`das_top`.

![Routed top of release 2.1: four partitions as rows, top logic in the west and east columns](runs/das_top_release_2_1.png)

**Status: release 2.1, layout and sign-off at commit `a6a7985`: whole runs R and S (SIGNOFF PASS, 28 and 29 checks) and release runs T and U (SIGNOFF PASS, 29 and 30 checks, `record` passed).**
Release 2.1 is a full-layer revision of release 2.0 (layout of `ab01b6e`).
Every channel that reaches the phase engine is now updated in every pulse:
release 2.0 cancelled the last beat of a pulse of an odd number of beats
that the next start followed at once, and a lone last channel at M = 2
(Bixbyite-DAS Specification, sections 3.6, 4.3 and 4.4). Pair 0 now keeps
its state in a home register of each slot, so no bank needs more accesses
than a pulse has cycles. A one-lane top builds its partitions at one lane
(the define `DAS_LANES`, with an assertion that the top's LANES matches),
the flat timing step judges every bus and stage against the hand-off
reference and fails on any negative figure, and the bus plan is written
from the flat run of this layout. Every other port behaves as in release
1.2, cycle for cycle. The outline, pins, pin order and grids are release
2.0's. The run record is `runs/release_2_1.rst`; release 2.0's is
`runs/release_2_0.rst`. CI passed 49 of 49 checks at `3e6f639` in a fresh clone with an empty `HOME` (16 minutes). What is open is listed under Open items.

Earlier releases are rebuilt from their own commits: release 1.0 from
`c4aad59`, release 1.1 from `184dcb8` (tag `v1.1`), release 1.2 from
`39905b2` (tag `v1.2`) and release 2.0 from `893c0e5`, each with `make
signoff` in a clone of that commit. Their run records stay in `runs/`.

## Targets and results

Every figure below comes from the layout of release 2.1: the whole sign-off
runs R (partition) and S (top) at `a6a7985`, and the project's own
checks on the same layout, named in the last column (run record
`release_2_1`). The bar's source is the requirements unless the table says
otherwise. Records are in `runs/`, the run table in `runs/runs.csv`.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Partition power, typical corner, bench `workload` (release 2.0's bar) | at most 80.0 mW | 77.27 mW (release 2.0: 79.83) | sign-off run R (`goals`) |
| Block power, the same (release 2.0's bar) | at most 345.0 mW; the top's own cells 25.0 | 332.02 mW, of which the top's own cells 22.94 mW (release 2.0: 342.29 and 22.96) | sign-off run S (`goals`), `make power-table-top` |
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.0 ns | partition +0.427 ns setup, top +0.950 ns | sign-off runs R and S |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | partition +0.116 ns, top +0.099 ns | sign-off runs R and S |
| Flat timing across both levels, against the hand-off reference | no negative setup or hold figure on any bus or stage | every figure positive; least hold +0.068 ns (`raw_in`, fast), least setup +1.100 ns (core reset, slow) | `make flat-timing` |
| Ring clock and scan shift | 40 ns | met in both modes at all three corners | sign-off runs |
| Function | every channel updated in every pulse; release 1.2's at every other port, cycle for cycle | the locked bench, its eighteen cases and the one-lane testbench pass on the RTL; the cases but `spacing` pass on the netlists; every port equal to release 1.2's RTL at every clock edge in 20 of 20 runs, except 218 result beats that a dropped beat changed | sign-off runs (`bench`, `gatesim`); `make cases-flat one-lane port-trace` |
| Port registers against the mean clock arrival (bar of the sign-off command) | 500 ps | top 155 ps, partition 72 ps | sign-off runs |
| One set of partition port budgets in all four placed copies | every copy within budget | 48 of 48 within budget at both corners | `make port-budgets` |
| Result channels per cycle per fiber (M = 1) | at least 2.0 | 2.0, lowest of the four fibers | testbench `case=workload` |
| West port to sample input register, result register to east port | at most 4 cycles, equal | 2 cycles each, all fibers, flat final netlist | `make latency-sim` |
| Raw bus | exactly 2 cycles | 2 cycles, flat final netlist | `make latency-sim` |
| Outline | 3.5:1; die-area goals of the locked limits | 5,212.32 x 1,489.32 um (3.50); partition 5,016.96 x 332.64 um; both levels' pins at release 1.2's places | sign-off runs (`goals`); `make check-floorplan-fiber check-floorplan-top` |
| Static IR drop | 3% per rail, 1.5% a level | partition 0.041% VDD, 0.039% VSS; top 0.258% VDD, 0.231% VSS with every TopMetal2 strap fed at both ends (optimistic, Bixbyite-DAS Integration Notes, section 4.3) | sign-off runs |
| Density, the kit's rules | Activ 35 to 55%, Metal1 to Metal5 35 to 60%, TopMetal1 and TopMetal2 25 to 70% | passed at both levels | sign-off runs (`drc`, `decks.density`) |
| Spare cells | about 1% of each level's cells | 40 clusters in each partition (0.99% of its logic cells), 11 at the top (1.49%), none in use | layout (spare stages) |
| Mutants caught, all / control (bars of the sign-off command) | 85% / 70% | partition 29 of 30 (97%) / 17 of 20 (85%); top 27 of 30 (90%) / 19 of 20 (95%); own mutants of the changed lines 61 of 62, one listed as equivalent | sign-off runs R and S; `make own-mutants` |
| Coverage, lines / branches (bars of the sign-off command) | 90% / 90% | partition 100% / 100%; top 99.8% / 99.6%, by the project's bench alone | sign-off runs |

## Building

The project needs the IHP SG13G2 PDK and OpenROAD flow platform where the
machine keeps them (`$PDK_ROOT`, `$FLOW_HOME`), the synthesis, layout,
simulation and equivalence tools listed with their versions and roles in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
whose SIGNOFF PASS alone counts as signed off. `build/` is the build folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, the bench, mutants and coverage at both levels, own mutants of the changed lines, the delay line beside release 1.2's, the port trace against release 1.2's RTL, the one-lane testbench, both levels to GDS, early sign-off, floorplan checks, equivalence, netlist simulations, the flat bench, port budgets, the hand-off set and its read-back, router and slack gate, and the failing twin of each own check |
| `make fiber`, `make top` | the partition through placement; the top (with the partition's views) to GDS |
| `make fiber-gds views-fiber` | the partition to its filled GDS and its views |
| `make signoff` | both levels to GDS, each level's whole and release sign-off runs side by side, and every check of the project's own (20 steps) |
| `make power-table-fiber`, `make power-table-top` | power by group and by unit from the levels' whole runs |
| `make port-trace`, `make delay-line`, `make own-mutants`, `make one-lane` | every port against release 1.2's RTL at every clock edge, allowing only the results that a dropped beat changed; the delay line beside release 1.2's; the bench on mutants of the changed lines, with a monitor of the bank pins; the one-lane top (`LANES=1`) |
| `make drc-extra-top` | the kit's DRC runner with its extra rules, hierarchical and split over four processes, on the filled top GDS (over an hour; outside `make signoff`); it stood in for the sign-off variant at releases 1.1 and 1.2 |
| `make fill-timing-fiber fill-timing-top` | one more extraction with every fill shape as ground wire, and the worst paths with and without it |
| `make flat-timing bus-plan` | flat timing across both levels per bus and stage against the hand-off reference, failing on any negative figure, and the bus plan table |
| `make flat-reference` | the SDC's reference in the flat session (the mean over every register) against the hand-off reference, with the input stages' hold against each |
| `make port-budgets` | the partition's port budgets against each of its four placed copies, at both corners |
| `make handoff` | the hand-off set in `build/handoff/`: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, budgets, bus plan and manifest |
| `make handoff-readback` | the top's abstract and Liberty views read back against a flat run |
| `make sizes` | synthesized sizes per unit and level against the estimates |
| `python3 model/generate_cases.py --latency 34` | regenerates the test cases from the reference model |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, sizes and the RTL freeze
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: review findings, fixes and the runs that cover them
- `doc/floorplan.rst`, `doc/floorplan_top.rst`, `doc/bus_plan.rst`: sizes, pins, grid, port budgets, buses
- `doc/integration.rst`: integration notes for the ASIC: pins, routing, power hookup, clocks, resets, test, hand-off files
- `doc/model.rst`, `doc/verification.rst`, `doc/netlist_checks.rst`: model, test plan, netlist checks

## Open items

`signoff/pending` lists no item.

- `make signoff` runs the whole runs without `--record`, so after a layout
  change its `record` steps fail until each level is run once with
  `--record`, the partition before the top; runs R and S did that here.
- The kit's extra DRC rules, which the release configurations leave out,
  passed on this layout's filled GDS at both levels with the variants'
  `--only drc` (partition 3 of 3 in 4,598 s, top 3 of 3 in 1,926 s, run
  record `release_2_1`, section 8). The variants' rows in
  `runs/signoff.csv` are still from release 2.0's earlier layout (runs L
  and M), so their next whole run needs `--record`.
- Antennas on nets across a partition's edge are not seen by the sign-off
  command. The kit's antenna deck, made stricter, found no marker in the
  filled top GDS of this layout (31 rule tables, 22 minutes); that is the
  project's own run, not a sign-off check.
- The own mutant `buffer_on_every_write` survives and is listed as
  equivalent: with pair 0 in the home registers a buffered write always
  retires in the next cycle, which the model's search shows over every read
  pattern, so its extra loads are never read. The write buffer's keep path
  is therefore never used.
- No own mutant covers the test-mode terms of pair 0's read select; by
  reasoning they change only results in the test-mode window, which only
  the port trace judges.
- Own mutants that survive the bench and are not in the set: four on the
  cycle in which the register file's core copy is captured against a pulse
  start, an outcome that the specification does not fix to the cycle, and
  three on the output phase outside valid beats, which only `make
  port-trace` sees (Bixbyite-DAS Verification, section 9.4). Sign-off's
  own draws leave survivors that change no output or change only a
  configuration's arrival cycle (run record `release_2_0`, section 6).
- The reference model and the locked testbench are two-lane only; one lane
  is covered by the one-lane testbench alone.
- Gates on the top's result and sample registers were built and measured
  in release 2.0 (1.65 mW less) but not taken, because the project's bus
  plan and latency checks do not follow a clock gate.
- Fill is drawn into the GDS only, so the sign-off extraction does not see
  it. An extraction with every fill shape as ground wire bounds its cost in
  the flow's timing: partition setup 0.304 to 0.214 ns, top 0.851 to
  0.709 ns, hold within 5 ps (`make fill-timing-fiber fill-timing-top`).
  Crosstalk through floating fill was not analysed.
- The kit's density deck judges no window of the partition at its own
  level, since every 800 um window reaches past its 333 um height; the
  top's run judges the windows of the merged die.
- The partition's TopMetal2 fill lies under the top's supply straps and
  relies on their places (Bixbyite-DAS Fiber Partition Layout, section 12.2).
- The unused spare flops have their clock tied low and are on no scan
  chain; a change that uses one must join its clock to the tree.
- The top's `drc` and `lvs` checks take the partitions as black boxes with
  the partition's own passing run.
- The top's static drop is measured with every TopMetal2 strap fed at both
  ends, the hookup the ASIC can make, but the analysis joins each
  partition's supply pins inside it, so the figure is optimistic; every
  strap must be joined at both ends (Bixbyite-DAS Integration Notes,
  section 4.3).
- The Liberty views' clock-to-output arcs carry no derate, so the ASIC must
  time them with the block's 0.95 and 1.05 (Bixbyite-DAS Integration Notes,
  section 9.3).
- No test patterns were generated and no fault coverage was measured; the
  chains were shifted in simulation (`make scan-sim`).
- `runs/signoff.csv` holds release 2.1's figures (runs R and S) and the
  variants' figures of runs L and M on release 2.0's earlier layout.
