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

![Routed top of release 2.0: four partitions as rows, top logic in the west and east columns](runs/das_top_release_2_0.png)

**Status: release 2.0, layout of commit `ab01b6e`, signed off at both levels by the whole runs P and Q at `6ccff80` (SIGNOFF PASS, 29 and 30 checks).**
Release 2.0 is a full-layer revision of release 1.2 (commit `39905b2`).
The `FRAME_ERROR` flag of every ring node (Bixbyite-DAS Specification,
section 6.4), which release 1.2 made in metal on spare cells, is in the
RTL, and its flop is on a scan chain. Power is recovered at the same
function: every port of `das_top` is release 1.2's, cycle for cycle, and
the outline, every pin's place and layer at both levels, the pin order and
the supply grids are release 1.2's. A partition takes 79.83 mW (89.19 at
release 1.2) and the block 342.29 mW (383.28), of which the top's own
cells 22.96 mW, against this release's bars of 80.0, 345.0 and 25.0 mW.
The levers: the delay line written in place under a clock gate a row,
clock gates on the arctangent's tags and on registers that hold, synthesis
at 7 ns and a partition clock tree with a wider slew aim, and raw-bus
repeaters sized to the load and slew limits.

The partition's pins are placed from a table of release 1.2's pins stage
(`flow/fiber/pin_places.txt`) since `a74aae6`. Before it the pin placer
had moved 111 of the partition's 122 pins within their edge regions, and
379 of the top's 878 pins with them; runs H to M, `make signoff` at
`9690354` and CI up to `0bd6581` were on that layout, and their figures
stay in the run record (partition 79.01 mW, block 339.05 mW). On the final
layout, `make signoff` at `ab01b6e` passed 18 of its 20 steps: its four
sign-off runs met every check but `record`, since `runs/signoff.csv` still
held the earlier layout's figures, and the top's `levels`, which reads
that partition run. Runs N and O (`--record`) wrote the final figures, and
the whole runs P and Q at `6ccff80` gave SIGNOFF PASS at both levels. The
variants with the kit's extra rules passed `drc` on the final GDS at both
levels (`--only drc`). CI passed 45 of 45 checks at `3e707a2` in a fresh clone with an empty `HOME` (14 minutes). The run record is
`runs/release_2_0.rst`, section 11 for the final layout. What is open is
listed under Open items.

Earlier releases are rebuilt from their own commits: release 1.0 from
`c4aad59`, release 1.1 from `184dcb8` (tag `v1.1`) and release 1.2 from
`39905b2` (tag `v1.2`), each with `make signoff` in a clone of that commit.
Their run records stay in `runs/`.

## Targets and results

Every figure below comes from the final layout of release 2.0 (run record
`release_2_0`, section 11): the whole sign-off runs of both levels (runs N
and O, and P and Q with the same figures) and the project's own checks of
`make signoff` at `ab01b6e`, named in the last column.
The bar's source is the requirements unless the table says otherwise.
Records are in `runs/`, the run table in `runs/runs.csv`.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Partition power, typical corner, bench `workload` (release 2.0's bar) | at most 80.0 mW | 79.83 mW (release 1.2: 89.19) | sign-off runs N and P (`goals`) |
| Block power, the same (release 2.0's bar) | at most 345.0 mW; the top's own cells 25.0 | 342.29 mW, of which the top's own cells 22.96 mW (release 1.2: 383.28 and 26.51) | sign-off runs O and Q (`goals`), `make power-table-top` |
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.0 ns | partition +0.534 ns setup, top +1.173 ns | sign-off runs N and O |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | partition +0.120 ns, top +0.111 ns; flat, every stage across the partitions' edges positive; the input port stages at least +0.072 ns against the top's own mean arrival, and `samples_1` -0.010 ns at the slow corner against the flat session's own mean (Open items) | sign-off runs; `make flat-timing flat-reference` |
| Ring clock and scan shift | 40 ns | met in both modes at all three corners | sign-off runs |
| Function | release 1.2's at every port, cycle for cycle | the locked bench and all sixteen cases pass on the RTL, and every case but `spacing` on the netlists; every port equal to release 1.2's RTL at every clock edge in 18 of 18 runs | sign-off runs (`bench`, `gatesim`); `make port-trace` |
| Port registers against the mean clock arrival (bar of the sign-off command) | 500 ps | top 81 ps, partition 113 ps | sign-off runs |
| One set of partition port budgets in all four placed copies | every copy within budget | 48 of 48 within budget at both corners | `make port-budgets` |
| Result channels per cycle per fiber (M = 1) | at least 2.0 | 2.0, lowest of the four fibers | testbench `case=workload` |
| West port to sample input register, result register to east port | at most 4 cycles, equal | 2 cycles each, all fibers, flat final netlist | `make latency-sim` |
| Raw bus | exactly 2 cycles | 2 cycles, flat final netlist | `make latency-sim` |
| Outline | 3.5:1; die-area goals of the locked limits | 5,212.32 x 1,489.32 um (3.50); partition 5,016.96 x 332.64 um; both levels' pins at release 1.2's places, every one | sign-off runs (`goals`); `make check-floorplan-fiber check-floorplan-top` |
| Static IR drop | 3% per rail, 1.5% a level | partition 0.065% VDD, 0.055% VSS; top 0.275% VDD, 0.244% VSS with every TopMetal2 strap fed at both ends (optimistic, Bixbyite-DAS Integration Notes, section 4.3) | sign-off runs |
| Density, the kit's rules | Activ 35 to 55%, Metal1 to Metal5 35 to 60%, TopMetal1 and TopMetal2 25 to 70% | passed at both levels | sign-off runs (`drc`, `decks.density`) |
| Spare cells | about 1% of each level's cells | 44 clusters in each partition (1.11% of its logic cells), 12 at the top (1.60%), none in use | layout (spare stages) |
| Mutants caught, all / control (bars of the sign-off command) | 85% / 70% | partition 29 of 30 (97%) / 17 of 20 (85%); top 28 of 30 (93%) / 20 of 20, with the bench's frame-error test as an extra bench (27 of 30 without it, runs H and I); own mutants of the changed lines 56 of 56 | sign-off runs N and O; `make own-mutants` |
| Coverage, lines / branches (bars of the sign-off command) | 90% / 90% | partition 100% / 100%; top 99.8% / 99.6%, by the project's bench alone | sign-off runs |

## Building

The project needs the IHP SG13G2 PDK and OpenROAD flow platform where the
machine keeps them (`$PDK_ROOT`, `$FLOW_HOME`), the synthesis, layout,
simulation and equivalence tools listed with their versions and roles in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
whose SIGNOFF PASS alone counts as signed off. `build/` is the build folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, the bench, mutants and coverage at both levels, own mutants of the changed lines, the delay line beside release 1.2's, the port trace against release 1.2's RTL, both levels to GDS, early sign-off, floorplan checks, equivalence, netlist simulations, the flat bench, port budgets, the hand-off set and its read-back, router and slack gate, and the failing twin of each own check |
| `make fiber`, `make top` | the partition through placement; the top (with the partition's views) to GDS |
| `make fiber-gds views-fiber` | the partition to its filled GDS and its views |
| `make signoff` | both levels to GDS, each level's whole and release sign-off runs side by side, and every check of the project's own (20 steps) |
| `make power-table-fiber`, `make power-table-top` | power by group and by unit from the levels' whole runs |
| `make port-trace`, `make delay-line`, `make own-mutants` | every port against release 1.2's RTL at every clock edge; the delay line beside release 1.2's; the bench on mutants of the changed lines |
| `make drc-extra-top` | the kit's DRC runner with its extra rules, hierarchical and split over four processes, on the filled top GDS (over an hour; outside `make signoff`); it stood in for the sign-off variant at releases 1.1 and 1.2 |
| `make fill-timing-fiber fill-timing-top` | one more extraction with every fill shape as ground wire, and the worst paths with and without it |
| `make flat-timing bus-plan` | flat timing across both levels per bus, and the bus plan table |
| `make flat-reference` | the port budgets' reference in the flat session against the top's own mean arrival, with the input stages' hold against each |
| `make port-budgets` | the partition's port budgets against each of its four placed copies, at both corners |
| `make handoff` | release 2.0's hand-off set in `build/handoff/`: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, budgets, bus plan and manifest |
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

`signoff/pending` lists no item. The final whole runs P and Q passed
every check; the runs of `make signoff` at `ab01b6e` failed only `record`
and, at the top, `levels`, because they ran before the final figures were
recorded (run record, section 11).

- The kit's extra DRC rules, which the release configurations leave out
  over 10,000 cells, are judged by the sign-off command's variants
  `signoff/das_fiber_extra.toml` and `signoff/das_top_extra.toml`. On the
  final filled GDS, `signoff run ... --only drc` passed at both levels:
  the partition's 3 of 3 items in 2,344 s, the top's 3 of 3 in 1,415 s
  with the partitions as black boxes with their own run (run record,
  section 11). The variants' rows in `runs/signoff.csv` are from their
  whole runs L and M on the earlier layout, so a whole run of a variant
  fails `record` until it is run once with `--record`. The top's variant
  had given no verdict in two runs of release 1.1 (killed for memory, run
  record `release_1_1`, section 5), and its 'tool:' row is gone. The kit's
  own runner (`make drc-extra-top`), which stood in for it at releases
  1.1 and 1.2, was not run to its end on release 2.0.
- Flat timing across both levels (`make flat-timing`) reads hold on the
  top's input port stages against the SDC's reference, the mean clock
  arrival of the registers in the session. In the flat session that mean
  includes the partitions' own registers and lies 0.215 ns (slow) and
  0.058 ns (fast) before the mean of the top's own registers, which the
  sign-off command's top run and the top's hand-off views use. Against the
  flat mean, `samples_1` reads -0.010 ns at the slow corner; against the
  top's own mean every input stage is positive, the least +0.194 ns (slow)
  and +0.072 ns (fast) (`make flat-reference`, run record, sections 7 and
  11). Every stage across a partition's edge is positive against either
  reference.
- Gates on the top's result and sample registers were built and measured
  (1.65 mW less) but not taken, because the project's bus plan and latency
  checks do not follow a clock gate yet (run record, section 5).
- Own mutants that survive the bench and are not in the set: four on the
  cycle in which the register file's core copy is captured against a pulse
  start, an outcome that the specification does not fix to the cycle, and
  three on the output phase outside valid beats, which only `make
  port-trace` sees (Bixbyite-DAS Verification, section 9.4). The three on
  the input stage's reset values are caught by the case `core_alone`.
  Sign-off's own draws leave survivors that change no output or change
  only a configuration's arrival cycle, each with its reason in the run
  record, section 6.
- Fill is drawn into the GDS only, so the sign-off extraction does not see
  it. An extraction with every fill shape as ground wire bounds its cost:
  partition setup 0.437 to 0.297 ns, top 1.215 to 1.019 ns in the flow's
  timing, hold unchanged within 1 ps (`make fill-timing-fiber
  fill-timing-top`, run record `release_2_0`, section 11). Crosstalk
  through floating fill was not analysed.
- The kit's density deck judges no window of the partition at its own
  level, since every 800 um window reaches past its 333 um height; the
  top's run judges the windows of the merged die.
- The partition's TopMetal2 fill lies under the top's supply straps and
  relies on their places (Bixbyite-DAS Fiber Partition Layout, section 12.2).
- The unused spare flops have their clock tied low and are on no scan
  chain; a change that uses one must join its clock to the tree.
- The top's `drc` and `lvs` checks take the partitions as black boxes with
  the partition's own passing run.
- Antennas on nets across a partition's edge are not seen by the sign-off
  command. The kit's antenna deck, made stricter, found no marker in the
  filled top GDS of release 2.0's earlier layout (31 rule tables, 21
  minutes, run record `release_2_0`, section 8); it was not run again on
  the final layout, whose pins and port wires moved. That is the project's
  own run, not a sign-off check.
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
- `runs/signoff.csv` holds release 2.0's final figures (runs N and O), and the variants' figures of runs L and M on the earlier layout.
