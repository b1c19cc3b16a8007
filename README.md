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

![Placed top: four partitions as rows, top logic in the west and east columns](runs/das_top_first_place.png)

**Status: not signed off.** Both levels are placed at full size on the
designed floorplan. The partition is routed. The top's routing, the whole
sign-off runs and flat timing are open (see Open items).

## Targets and results

The figures come from commit `cf7c26b` unless the row says otherwise, and
from the runs named in the last column (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.0 ns | partition placed +0.54 ns WNS (ideal clocks); top placed +0.90 ns (estimated partition views) | das_fiber_first_place, das_top_first_place |
| Ring clock, scan shift | 40 ns | timed in the partition's routed run, see its record | das_fiber_first_route |
| Result channels per cycle per fiber (M = 1) | at least 2.0 | 2.0, lowest of the four fibers | testbench run `case=workload` |
| West port to sample input register | at most 4 cycles, equal | 2 cycles, all fibers (RTL) | testbench, all runs |
| Result register to east port | at most 4 cycles, equal | 2 cycles, all fibers (RTL) | testbench, all runs |
| Raw bus | exactly 2 cycles | 2 cycles (RTL) | testbench, all runs |
| Outline | 3.5:1 | 5,212 x 1,489 um (3.50), 7.76 mm2 | das_top_first_place |
| Partition utilization (cells over core beside macros) | 63% | 63.5% at floorplan, 65.8% placed | das_fiber_first_place |
| Channels between partitions | at most 40 um | 37.8 um | das_top_first_place |
| Static IR drop | 3% per rail (1.5% a level) | not yet measured | |
| Partition cells | 60,000 (lock) | 34,363 synthesized (LANES = 2) | das_fiber_first_place |

## Building

The project needs the IHP SG13G2 PDK and OpenROAD flow platform where the
machine keeps them (`$PDK_ROOT`, `$FLOW_HOME`), the synthesis, layout,
simulation and equivalence tools listed with their versions and roles in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
whose SIGNOFF PASS alone counts as signed off. `build/` is the build folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, testbench and mutants at both levels, both levels through placement, early sign-off, floorplan checks |
| `make fiber`, `make top` | synthesis, floorplan, grid, scan and placement of a level |
| `python3 model/generate_cases.py --latency 34` | regenerates the test cases from the reference model |

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: review findings, fixes and the runs that cover them
- `doc/floorplan.rst`, `doc/floorplan_top.rst`: size derivation, pins, grid
- `doc/model.rst`, `doc/verification.rst`: reference model and test plan

## Open items

Every miss is listed in `signoff/pending` with its figure.

- Clock tree, routing and GDS of the top; views of the routed partition.
- Whole `signoff run` at both levels; flat timing across both levels per
  bus and the bus plan table.
- Scan shift, four-state reset and flat-netlist latency simulations;
  equivalence of the flow's netlists with the RTL.
- Mutants at the top: 24 of 30 caught against 26 required at the last run.
