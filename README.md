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

![Routed top: four partitions as rows, top logic in the west and east columns](runs/das_top_release_1_1.png)

**Status: release 1.1, commit `184dcb8`, signed off at both levels.** It
holds the layouts of release 1.0 (commit `c4aad59`, tag `v1.0`) with spare
cells at both levels, decap cells in the top's free sites and fill in the
GDS of both levels, and no change of function. Both levels pass the whole
sign-off run with the kit's density rules checked. In a fresh clone of the release commit with an empty
build folder and an empty `HOME`, `make signoff` passed all 17 of its steps
(on its second run: in the first, 16 of 17, the top's whole run was killed
for memory by the other runs on the machine), `signoff run --release` gave
SIGNOFF PASS at both levels, and CI passed 35 of 35. The run
record is `runs/release_1_1.rst`. The commit after it, `5c18cf4`, writes
the partition's filled GDS without time stamps, so that every build gives
the same file (same geometry as the release's); at that commit both levels
gave SIGNOFF PASS again in whole runs that also wrote their figures to
`runs/signoff.csv`, and the other 15 steps of `make signoff` passed (run
record, section 9). What is open is listed under Open items.

## Targets and results

Every figure below comes from the runs of release 1.1 at commit `184dcb8`
(run record `release_1_1`): the whole sign-off runs of both levels, and the
project's own steps of `make signoff` named in the last column. The bar's
source is the requirements unless the table says otherwise. Records are in
`runs/`, the run table in `runs/runs.csv`.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.0 ns | partition +0.467 ns setup, top +0.704 ns (core reset recovery); flat across both levels, worst bus +0.698 ns (core reset trunk) | sign-off runs; `make flat-timing` |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | partition +0.121 ns, top +0.139 ns; flat, worst bus +0.022 ns (samples_3) | sign-off runs; `make flat-timing` |
| Ring clock and scan shift | 40 ns | met in both modes at all three corners (shift setup: partition +6.80 ns, top +6.56 ns) | sign-off runs |
| Port registers against the mean clock arrival (bar of the sign-off command) | 500 ps | top 141 ps, partition 106 ps | sign-off runs |
| One set of partition port budgets in all four placed copies | every copy within budget | 48 of 48 figures within budget at both corners, smallest margin 38 ps | `make port-budgets` |
| Result channels per cycle per fiber (M = 1) | at least 2.0 | 2.0, lowest of the four fibers | testbench `case=workload` |
| West port to sample input register | at most 4 cycles, equal | 2 cycles, all fibers, flat final netlist | `make latency-sim` |
| Result register to east port | at most 4 cycles, equal | 2 cycles, all fibers, flat final netlist | `make latency-sim` |
| Raw bus | exactly 2 cycles | 2 cycles, flat final netlist | `make latency-sim` |
| Outline | 3.5:1; die-area goals of the locked limits, 7,763,000 um2 (top) and 1,669,000 um2 (partition) | 5,212.32 x 1,489.32 um (3.50), 7,762,812 um2; partition 1,668,842 um2 | sign-off runs (`goals`) |
| Partition utilization (cells over core beside macros) | 63% | 62.9% at floorplan | `make fiber` |
| Channels between partitions | at most 40 um | 37.8 um | `make top` |
| Static IR drop | 3% per rail, 1.5% a level | partition 0.056% VDD, 0.051% VSS; top 0.351% VDD, 0.326% VSS with every TopMetal2 strap fed at both ends (optimistic: the analysis joins a partition's supply inside it; hand bound over the straps alone 0.86%) | sign-off runs; Bixbyite-DAS Integration Notes, section 4.3 |
| Density, the kit's rules (global and 800 um windows) | Activ 35 to 55%, Metal1 to Metal5 35 to 60%, TopMetal1 and TopMetal2 25 to 70% | die after fill: Activ 36.8%, Metal1 to Metal5 39.2 to 43.7% (lowest window 30.3%), TopMetal1 29.1%, TopMetal2 52.1%; partition: lowest 29.8% (TopMetal2) | sign-off runs (`drc`, `decks.density`); fill step |
| Spare cells | about 1% of each level's cells | partition 43 clusters (1.11%), top 10 (1.09%); every logic cell within 291 um (partition) and 282 um (top's columns) of one | layout stages `8_1_spares`, `4_4_spares` |
| Mutants caught, all / control (bars of the sign-off command) | 85% / 70% | top 28 of 30 (93%) / 20 of 20; partition 30 of 30 / 17 of 20 (85%) | sign-off runs; survivors in Bixbyite-DAS Verification, section 9 |
| Coverage, lines / branches (bars of the sign-off command) | 90% / 90% | top 99.8% / 99.5%, partition 100% / 100%, by the project's bench alone | sign-off runs |

## Building

The project needs the IHP SG13G2 PDK and OpenROAD flow platform where the
machine keeps them (`$PDK_ROOT`, `$FLOW_HOME`), the synthesis, layout,
simulation and equivalence tools listed with their versions and roles in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
whose SIGNOFF PASS alone counts as signed off. `build/` is the build folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, testbench, mutants and coverage at both levels, both levels to GDS, early sign-off, floorplan checks, equivalence, netlist simulations, port budgets, the hand-off set and its read-back, router and slack gate, and the failing twin of each own check |
| `make fiber`, `make top` | the partition through placement; the top (with the partition's views) to GDS |
| `make signoff` | both levels to GDS with fill, the whole sign-off of each, and every check of the project's own (17 steps) |
| `make fill-timing-fiber fill-timing-top` | one more extraction with every fill shape as ground wire, and the worst paths with and without it |
| `make flat-timing bus-plan` | flat timing across both levels per bus, and the bus plan table |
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

`signoff/pending` lists no miss at either level, and no check of the
release configurations has failed. The top's run with the kit's extra
rules failed `drc`, since parts of its deck were killed for memory (first
item below).

- The kit's extra DRC rules, which the release configurations leave out
  over 10,000 cells, were run with `signoff/das_fiber_extra.toml` on the
  filled partition and passed (862 rules, no marker). The top's run with
  `signoff/das_top_extra.toml` did not complete in two tries (runs F and J
  of run record `release_1_1`, section 5). In run J, alone on the machine,
  the kernel killed KLayout for memory, and three of the extra deck's six
  parts gave no result; the parts that completed (the main deck, density, LU.a, LU.d, and the metal,
  via, slot and metal-fill rules) found no marker. The part that holds the
  remaining extra rules, the filler rules among them, runs flat in one
  thread and is estimated at 5 to 13 hours above 20 GB at the top. The
  extra rules are not judged at the top.
- Fill is drawn into the GDS only, so the sign-off extraction does not see
  it. An extraction with every fill shape as ground wire bounds its cost:
  partition setup 0.462 to 0.328 ns, top 0.698 to 0.515 ns in the flow's
  timing, hold no worse (`make fill-timing-fiber fill-timing-top`, run
  record `release_1_1`, section 4). Crosstalk through floating fill was not
  analysed.
- The kit's density deck judges no window of the partition at its own
  level, since every 800 um window reaches past its 333 um height; the
  top's run judges the windows of the merged die.
- The partition's TopMetal2 fill lies under the top's supply straps and
  relies on their places (Bixbyite-DAS Fiber Partition Layout, section 12.2).
- The spare flops have their clock tied low and are on no scan chain; a
  change that uses one must join its clock to the tree.
- The top's `drc` and `lvs` checks take the partitions as black boxes with
  the partition's own passing run.
- The sign-off command times the partitions at the top by their Liberty
  views. Flat timing across both levels is the project's own
  (`make flat-timing`); its worst hold is 22 ps on `samples_3`.
- Antennas on nets across a partition's edge are not seen by the sign-off
  command. The kit's antenna deck, made stricter, found none in the filled
  top GDS of release 1.1 (31 rule tables, run record `release_1_1`,
  section 9); that is the project's own run, not a sign-off check.
- The top's static drop is measured with every TopMetal2 strap fed at both
  ends, the hookup the ASIC can make, but the analysis joins each
  partition's supply pins inside it, so the figure is optimistic. A hand
  estimate over the straps alone bounds it at about 0.86%, and puts a
  hookup at one end only at about 3.4%, over the rail's 3%: every strap
  must be joined at both ends (Bixbyite-DAS Integration Notes, section 4.3).
- The Liberty views' clock-to-output arcs carry no derate, so the ASIC must
  time them with the block's 0.95 and 1.05 (Bixbyite-DAS Integration Notes,
  section 9.3).
- Two top mutants and three partition mutants survive, each with its reason
  in Bixbyite-DAS Verification, section 9.
- No test patterns were generated and no fault coverage was measured; the
  chains were shifted in simulation (`make scan-sim`).
- `runs/signoff.csv` holds the figures of runs K and L at `5c18cf4`, which
  equal those of release 1.1.
