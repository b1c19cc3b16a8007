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

**Status: the partition `das_fiber` is signed off (SIGNOFF PASS, 30 checks,
run record `das_fiber_signoff_3`, commit `650203e`); the assembled block
`das_top` is not yet.** Both levels are routed to GDS at full size on the
designed floorplan, with no router marker and positive slack in both modes
at both corners, and the RTL is frozen. The top's whole sign-off run,
started at commits `ed733fa` and `650203e`, passed 24 of its 31 checks in
both and failed none, but had not ended after more than five hours (run record
`das_top_signoff_2`). See Open items.

## Targets and results

The layout figures come from the flow at commit `9eba067` (partition final
layout, run records `das_fiber_first_route` and `das_fiber_signoff_1`) and
`7d7cd5e` (top route, `das_top_first_route`), the flat timing per bus and
the bus plan from the final views at commit `913783e`, and the function
figures from the testbench and netlist checks at commit `afa335b`. The same
layouts were built again from a clean build folder at commits `ed733fa` and
`650203e`, byte for byte, for the whole sign-off runs `das_top_signoff_2` and
`das_fiber_signoff_3`. Mutant and coverage figures are those of commit
`650203e`. Records are in `runs/`, the run table in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.0 ns | partition +0.509 ns setup, top +1.021 ns; flat across both levels, worst bus +0.925 ns (core reset trunk) | das_fiber_signoff_2, das_top_first_route, `make flat-timing` |
| Hold at the fast corner | 50 ps uncertainty | partition +0.105 ns, top +0.116 ns; flat, worst bus +0.034 ns (raw_in) | same |
| Ring clock and scan shift | 40 ns | met in both modes at both corners (partition shift +2.33 ns) | das_fiber_signoff_1 |
| Port registers against the mean clock arrival | 300 ps | top columns 105 ps, partition 70 ps | das_top_first_route |
| Result channels per cycle per fiber (M = 1) | at least 2.0 | 2.0, lowest of the four fibers | testbench `case=workload` |
| West port to sample input register | at most 4 cycles, equal | 2 cycles, all fibers, flat final netlist | `make latency-sim` |
| Result register to east port | at most 4 cycles, equal | 2 cycles, all fibers, flat final netlist | `make latency-sim` |
| Raw bus | exactly 2 cycles | 2 cycles, flat final netlist | `make latency-sim` |
| Outline | 3.5:1 | 5,212.32 x 1,489.32 um (3.50), 7.76 mm2 | das_top_first_route |
| Partition utilization (cells over core beside macros) | 63% | 62.9% at floorplan | das_fiber_signoff_1 |
| Channels between partitions | at most 40 um | 37.8 um | das_top_first_route |
| Static IR drop | 1.5% a level | partition 0.06%; top 0.05% on VDD from the drop analysis of the running top sign-off, not yet judged | das_fiber_signoff_3, das_top_signoff_2 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 28 / 20, partition 30 / 17 | das_fiber_signoff_3; top by `--only mutants`, verification document, section 9 |
| Coverage, lines / branches | 90% / 90% | top 99.8% / 99.5%, partition 100% / 100% | das_fiber_signoff_3; top by `--only coverage` |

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

Every sign-off miss is listed in `signoff/pending` with its figure. No
check has failed at either level. The two rows there are the top's `drc`
and `lvs` checks, which did not end (below).

- The top's whole `signoff run` has not finished here. Both runs
  of the run record `das_top_signoff_2` passed 24 checks and failed none,
  but `ir`, `lvs`, `drc`, `mutants`, `levels`, `goals` and `record` were
  still running after more than five hours, so the top is not signed off.
  A stack sample placed the one busy thread of each run in the `drc` and
  `lvs` checks' own reading of the flat die into merged regions.
  `signoff/pending` lists both with a reason that starts with 'tool:'.
  The kit's DRC deck, run directly on the top GDS as a stand-in, finished
  17 of its 29 rule tables in 55 minutes, all clean, but not those of
  Metal2 to Metal5 and the top vias, so the top's DRC is judged only in
  part, and its LVS not at all.
- The first of the two runs does not write its figures to
  `runs/signoff.csv`, so its `record` check would fail on the missing top
  rows. The second run, with `--record`, writes them.
- The kit's extra DRC rules are left out of both levels' runs (`[decks]`),
  since they run on one core and take over an hour at this size.
- The sign-off command times the partitions at the top by their Liberty
  views. Flat timing across both levels is the project's own
  (`make flat-timing`).
- Antennas on nets across a partition's edge are not seen by the sign-off
  command. The kit's antenna deck, made stricter, found none in the final
  top GDS (run record `das_top_signoff_2`, section 3).
