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

![Routed top: four partitions as rows, top logic in the west and east columns](runs/das_top_first_route.png)

**Status: both levels are signed off.** The partition `das_fiber` passed its
whole sign-off run (SIGNOFF PASS, 30 checks, run record `das_fiber_signoff_3`,
commit `650203e`), and the assembled block `das_top` passed its own (SIGNOFF
PASS, 31 checks, run record `das_top_signoff_3`, commit `3174569`). Both
levels are routed to GDS at full size on the designed floorplan, and the RTL
is frozen. The top's earlier whole runs never ended because its GDS held the
kit's cells many times over. The GDS merge was mended, and the layout is
otherwise unchanged. `make signoff` in a fresh clone at commit `ac8af94`
rebuilt both levels and passed all 14 of its steps, both whole sign-off runs
among them (`das_top_signoff_3`, section 6). See Open items for what remains.

## Targets and results

The sign-off figures come from the whole runs of the run records
`das_fiber_signoff_3` (commit `650203e`) and `das_top_signoff_3` (commit
`3174569`), which judged the same layouts that the flow built at commit
`9eba067` (partition) and `7d7cd5e` (top), byte for byte apart from the
top's GDS merge. The flat timing per bus and the bus plan come from the
final views at commit `913783e`, and the latencies from the netlist
simulations at commit `afa335b`. Records are in `runs/`, the run table in
`runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.0 ns | partition +0.509 ns setup, top +0.912 ns; flat across both levels, worst bus +0.925 ns (core reset trunk) | das_fiber_signoff_3, das_top_signoff_3, `make flat-timing` |
| Hold at the fast corner | 50 ps uncertainty | partition +0.105 ns, top +0.102 ns; flat, worst bus +0.034 ns (raw_in) | same |
| Ring clock and scan shift | 40 ns | met in both modes at both corners (partition shift +2.33 ns, top shift +6.61 ns) | das_fiber_signoff_1, das_top_signoff_3 |
| Port registers against the mean clock arrival | 300 ps | top columns 118 ps, partition 70 ps | das_top_signoff_3, das_fiber_signoff_1 |
| Result channels per cycle per fiber (M = 1) | at least 2.0 | 2.0, lowest of the four fibers | testbench `case=workload` |
| West port to sample input register | at most 4 cycles, equal | 2 cycles, all fibers, flat final netlist | `make latency-sim` |
| Result register to east port | at most 4 cycles, equal | 2 cycles, all fibers, flat final netlist | `make latency-sim` |
| Raw bus | exactly 2 cycles | 2 cycles, flat final netlist | `make latency-sim` |
| Outline | 3.5:1 | 5,212.32 x 1,489.32 um (3.50), 7.76 mm2 | das_top_first_route |
| Partition utilization (cells over core beside macros) | 63% | 62.9% at floorplan | das_fiber_signoff_1 |
| Channels between partitions | at most 40 um | 37.8 um | das_top_first_route |
| Static IR drop | 1.5% a level | partition 0.06%, top 0.053% | das_fiber_signoff_3, das_top_signoff_3 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 28 / 20, partition 30 / 17 | das_fiber_signoff_3, das_top_signoff_3; survivors in the verification document, section 9 |
| Coverage, lines / branches | 90% / 90% | top 99.8% / 99.5%, partition 100% / 100% | das_fiber_signoff_3, das_top_signoff_3 |

## Building

The project needs the IHP SG13G2 PDK and OpenROAD flow platform where the
machine keeps them (`$PDK_ROOT`, `$FLOW_HOME`), the synthesis, layout,
simulation and equivalence tools listed with their versions and roles in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
whose SIGNOFF PASS alone counts as signed off. `build/` is the build folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, testbench, mutants and coverage at both levels, both levels to GDS, early sign-off, floorplan checks, equivalence, netlist simulations, router and slack gate |
| `make fiber`, `make top` | the partition through placement; the top (with the partition's views) to GDS |
| `make signoff` | both levels to GDS, the whole sign-off of each, and every check of the project's own |
| `make flat-timing bus-plan` | flat timing across both levels per bus, and the bus plan table |
| `python3 model/generate_cases.py --latency 34` | regenerates the test cases from the reference model |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the RTL freeze
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: review findings, fixes and the runs that cover them
- `doc/floorplan.rst`, `doc/floorplan_top.rst`, `doc/bus_plan.rst`: sizes, pins, grid, buses
- `doc/model.rst`, `doc/verification.rst`, `doc/netlist_checks.rst`: model, test plan, netlist checks

## Open items

`signoff/pending` lists no miss at either level, and no check has failed.

- The kit's extra DRC rules and its density rules are left out of both
  levels' runs (`[decks]`), as at a release of this size.
- The top's `drc` and `lvs` checks take the partitions as black boxes with
  the partition's own passing run.
- The sign-off command times the partitions at the top by their Liberty
  views. Flat timing across both levels is the project's own
  (`make flat-timing`).
- Antennas on nets across a partition's edge are not seen by the sign-off
  command. The kit's antenna deck, made stricter, found none in the top GDS
  before the merge was mended (run record `das_top_signoff_2`, section 3),
  and the merge changed no shape.
- Three partition mutants and two top mutants survive, each with its reason
  in the verification document, section 9.
