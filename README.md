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

![Release 1.2: the wires that ECO 1 added in a partition, around its ring node (180 x 80 um)](runs/das_fiber_release_1_2_eco.png)

**Status: release 1.2, commit `39905b2`, signed off at both levels.**
Release 1.2 is release 1.1 (commit `184dcb8`, tag `v1.1`) with one
functional change made in metal on its spare cells: a sticky
`FRAME_ERROR` flag in bit 2 of `STATUS` at every ring node (Bixbyite-DAS
Specification, section 6.4). Only Metal1 to Metal4 and Via1 to Via3
differ from release 1.1 at either level; the base layers, pins, outline,
abstract and port budgets are release 1.1's. The RTL and bench change is a
pair of patches in `eco/`, applied by `make` to a copy, and the change
itself is a script on release 1.1's routed databases (`flow/fiber/eco1.tcl`,
`flow/top/eco1.tcl`). Release 1.1 still builds from the same checkout, and
its configurations still pass. The ECO configurations
`signoff/das_fiber_eco1.toml` and `signoff/das_top_eco1.toml` gave SIGNOFF
PASS in whole runs and with `--release`, with their `[frozen]` tables and
no cell added, removed, moved or resized. In a fresh clone of that commit with an empty build folder and an empty `HOME`, `make signoff` passed all 24 of its steps in 88 minutes (release 1.1 rebuilt to its recorded checksums and both its configurations, ECO 1 and both its configurations, and 15 checks of the project's own), and CI passed 49 of 49 at `2662c59`. The commits after `39905b2` move repeated lines of the ECO scripts into procs (final DEF, GDS and netlists byte for byte the same), add a picture and write the documents. The run record
is `runs/release_1_2.rst`. What is open is listed under Open items.

## Targets and results

Every figure below comes from the runs of release 1.2 (run record
`release_1_2`): the whole sign-off runs of both ECO configurations, and
the project's own steps of `make signoff`, named in the last column. The
bar's source is the requirements unless the table says otherwise. Records
are in `runs/`, the run table in `runs/runs.csv`.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.0 ns | partition +0.467 ns setup, top +0.705 ns (core reset recovery); flat across both levels, worst bus +0.698 ns (core reset trunk) | sign-off runs; `make flat-timing` |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | partition +0.121 ns, top +0.139 ns; flat, worst bus +0.022 ns (samples_3) | sign-off runs; `make flat-timing` |
| Ring clock and scan shift | 40 ns | met in both modes at all three corners | sign-off runs |
| No loss of setup or hold over 50 ps against release 1.1 (ECO bar) | 50 ps | partition 0 ps; top setup +1 ps, hold -0.4 ps; flat, at most 27 ps on the buses (ring_return, slow setup), and 221 ps on the static `test_mode` settle path, whose slack is 30.49 ns (run record, section 6) | sign-off runs; `make flat-timing` on both releases |
| Metal-only change (ECO bar) | no cell added, removed, moved or resized; no change below Metal1 or from Via4 up | 0, 0, 0, 0 at both levels; `frozen` 12 of 12; filled GDS differ on Metal1 to Metal4 and Via1 to Via3 alone | sign-off runs; `make eco-metal-only` |
| Port registers against the mean clock arrival (bar of the sign-off command) | 500 ps | top 142 ps, partition 106 ps | sign-off runs |
| One set of partition port budgets in all four placed copies | every copy within budget | 48 of 48 figures within budget at both corners, smallest margin 37 ps (release 1.1: 38 ps) | `make port-budgets` on release 1.2 |
| Result channels per cycle per fiber (M = 1) | at least 2.0 | 2.0, lowest of the four fibers | testbench `case=workload` |
| West port to sample input register, result register to east port | at most 4 cycles, equal | 2 cycles each, all fibers, flat final netlist | `make latency-sim` on release 1.2 |
| Raw bus | exactly 2 cycles | 2 cycles, flat final netlist | `make latency-sim` on release 1.2 |
| FRAME_ERROR at every node | Specification, section 6.4 | bench test `frame_error` passes on the RTL, on the partition's netlist, and on the flat final netlists of both levels; all 8 mutants of the new logic caught | sign-off runs (`bench`, `gatesim`); `make bench-flat`, `make eco-mutants` |
| Outline | 3.5:1; die-area goals of the locked limits | 5,212.32 x 1,489.32 um (3.50), 7,762,812 um2; partition 1,668,842 um2 (release 1.1's) | sign-off runs (`goals`) |
| Static IR drop | 3% per rail, 1.5% a level | partition 0.056% VDD, 0.051% VSS; top 0.351% VDD, 0.326% VSS with every TopMetal2 strap fed at both ends (optimistic, Bixbyite-DAS Integration Notes, section 4.3) | sign-off runs |
| Density, the kit's rules | Activ 35 to 55%, Metal1 to Metal5 35 to 60%, TopMetal1 and TopMetal2 25 to 70% | passed at both levels, fill redrawn only in the tiles around the changed wires | sign-off runs (`drc`, `decks.density`) |
| Spare cells left | about 1% of each level's cells, before the change | partition 41 of 43 clusters whole (11 cells used), top 7 of 10 (14 cells used) | ECO stage reports |
| Mutants caught, all / control (bars of the sign-off command) | 85% / 70% | partition 30 of 30 / 17 of 20 (85%); top 28 of 30 (93%) / 20 of 20 | sign-off runs |
| Coverage, lines / branches (bars of the sign-off command) | 90% / 90% | partition 100% / 100%; top 99.8% / 99.5%, by the project's bench alone | sign-off runs |

## Building

The project needs the IHP SG13G2 PDK and OpenROAD flow platform where the
machine keeps them (`$PDK_ROOT`, `$FLOW_HOME`), the synthesis, layout,
simulation and equivalence tools listed with their versions and roles in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
whose SIGNOFF PASS alone counts as signed off. `build/` is the build folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, testbench, mutants and coverage at both levels and of both ECO configurations, both levels of release 1.1 to GDS, the ECO routed at both levels and proved equal to the patched RTL, early sign-off, floorplan checks, equivalence, netlist simulations, mutants of the new logic, the metal-only comparison, port budgets, the hand-off set and its read-back, router and slack gate, and the failing twin of each own check |
| `make fiber`, `make top` | release 1.1: the partition through placement; the top (with the partition's views) to GDS |
| `make eco-fiber`, `make eco-top` | release 1.2: the patches of `eco/` applied to a copy in `build/eco1/src`, its RTL synthesized, and ECO 1 made on release 1.1's routed databases at each level, with fill, views and GDS in `build/das_fiber_eco1` and `build/das_top_eco1` |
| `make signoff` | release 1.1 at both levels to GDS with its whole sign-off, ECO 1 with the whole sign-off of both ECO configurations, and every check of the project's own on the ECO's design (24 steps) |
| `make eco-metal-only`, `make eco-mutants`, `make eco-rerouted` | the filled GDS of both releases compared layer by layer; the bench's `frame_error` test on eight mutants of the new logic; the nets that the change rerouted |
| `make drc-extra-top` | the kit's DRC runner with its extra rules, hierarchical and split over four processes, on release 1.2's filled top GDS (hours; outside `make signoff`) |
| `make fill-timing-fiber fill-timing-top` | one more extraction with every fill shape as ground wire, and the worst paths with and without it |
| `make flat-timing bus-plan` | flat timing across both levels per bus, and the bus plan table |
| `make port-budgets` | the partition's port budgets against each of its four placed copies, at both corners |
| `make handoff` | release 1.2's hand-off set in `build/handoff/`: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, budgets, bus plan and manifest |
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

`signoff/pending` lists one item, `das_top-extra:drc`, the top's run with
the kit's extra DRC rules (first item below). No check of the release or
ECO configurations has failed.

- The kit's extra DRC rules, which the release configurations leave out
  over 10,000 cells, passed at the partition (862 rules, run record
  `release_1_1`, section 5). The sign-off command's variant at the top,
  `signoff/das_top_extra.toml` (`das_top-extra`), gave no verdict in two
  runs of release 1.1: it runs the extra deck flat, one thread to a part,
  and three parts were killed for memory or would need 5 to 13 hours. Its
  `drc` stands in `signoff/pending` with a 'tool:' reason. The kit's own
  runner, hierarchical and split over four processes, stands in on
  release 1.2's filled top GDS (`make drc-extra-top`): it ran 869 rules in 69 minutes (peak 6.8 GB) and found no marker outside the kit's SRAMs, and 1,024 `metal1_pin_Offgrid` markers in the SRAM cell itself, the kit's own layout (run record `release_1_2`, section 7). That is the project's own run, not a sign-off check.
- Release 1.2's own change: the `FRAME_ERROR` flop of each node is on no
  scan chain, and production test must use the ring pattern of Bixbyite-DAS
  Specification, section 7.3. Its undefined state after scan shift is not
  tested. The ECO used 11 spare cells in each partition and 14 at the top
  (clusters 00 and 01 of each partition, 07 to 09 of the top); the rest are
  listed in Bixbyite-DAS Integration Notes, section 10.
- The router moved the wires of a few nets that the change did not touch
  (one at the partition, four at the top), all on Metal1 to Metal4; they
  are named in the run record, section 3, and passed every check.
- Fill is drawn into the GDS only, so the sign-off extraction does not see
  it. An extraction with every fill shape as ground wire bounds its cost:
  partition setup 0.462 to 0.328 ns, top 0.698 to 0.515 ns in the flow's
  timing, hold no worse (`make fill-timing-fiber fill-timing-top`, run
  record `release_1_1`, section 4); that extraction was not run again on
  release 1.2. Crosstalk through floating fill was not analysed.
- The kit's density deck judges no window of the partition at its own
  level, since every 800 um window reaches past its 333 um height; the
  top's run judges the windows of the merged die.
- The partition's TopMetal2 fill lies under the top's supply straps and
  relies on their places (Bixbyite-DAS Fiber Partition Layout, section 12.2).
- The unused spare flops have their clock tied low and are on no scan
  chain; a change that uses one must join its clock to the tree, as ECO 1
  did.
- The top's `drc` and `lvs` checks take the partitions as black boxes with
  the partition's own passing run.
- The sign-off command times the partitions at the top by their Liberty
  views. Flat timing across both levels is the project's own
  (`make flat-timing`); its worst hold is 22 ps on `samples_3`.
- Antennas on nets across a partition's edge are not seen by the sign-off
  command. The kit's antenna deck, made stricter, found none in the filled
  top GDS of release 1.1 (31 rule tables, run record `release_1_1`,
  section 9); that is the project's own run, not a sign-off check, and it
  was not run again on release 1.2, whose new wires stay inside one level.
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
- `runs/signoff.csv` holds release 1.1's figures (runs K and L at
  `5c18cf4`) and release 1.2's (runs P2 and Q at `5a93689`).
