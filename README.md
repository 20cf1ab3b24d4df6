# Goshenite-RFN

Goshenite-RFN is the interference spatial nuller of a radio-array tile
front end. It forms the 16 x 16 covariance of each burst of 64 snapshots
from sixteen antenna elements, projects it off the interference subspace
tracked for that frequency channel, and sends the 136 projected entries
with a block exponent. A tracker advances each channel's subspace once per
burst. The block is hardened flat in IHP SG13G2 as `goshenite`, with a
133 MHz core clock, a 66.7 MHz AHB-Lite host port, seven SRAMs, an L-shaped
outline and full scan.

![Routed layout of run route-4](runs/route.png)

## Targets and results

Figures come from the runs named, with records in `runs/`. The layout
figures are from run route-4: `make signoff` from a clean checkout of
commit 66f7c36 (RTL frozen at commit cfc9a18), which built the layout,
ran the whole `signoff run` and the final reports, and ended
**SIGNOFF PASS** (29 checks passed). A clone has no locked limits beside
it to compare, so a second whole `signoff run --record` of commit 66f7c36
was made in this checkout on the same layout. It also ended SIGNOFF PASS,
with the lock check passed, and wrote `runs/signoff.csv`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner (1.08 V, 125 C) with 5% OCV, extracted | 7.5 ns, WNS >= 0 | +0.013 ns (func, slow); -0.490 ns before the repair stage | route-4, 66f7c36 |
| Fabric clock | 15.0 ns | met (slack check passes in all 39 items) | route-4, 66f7c36 |
| Hold at fast corner, func and shift | >= 0 | +0.032 ns | route-4, 66f7c36 |
| Register-file path group, worst slack | reported at both corners | +0.324 ns setup slow, +0.110 ns hold fast | route-4, `make final-reports` |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 114.0 ps, 0 of 4,066 flop clock pins over | route-4, 66f7c36 |
| Port registers near the mean clock arrival | sign-off window of 0.5 ns | 0.414 ns (core_clk, slow) | route-4, 66f7c36 |
| Uncertainty, I/O delays, derates, modes | as specified | sdc, constrained, exceptions pass in func and shift | route-4 |
| Throughput | one burst per 2,176 cycles | 2,176 cycles, bit-exact | bench `case=workload` |
| Latency, last snapshot to last projected beat | at most 4,400 cycles | 2,888 nominal, 3,522 back to back | bench `case=workload`, `case=backtoback` |
| Bit-exact output | every beat | 12 of 12 runs pass, and on both netlists (gatesim) | route-4 sign-off |
| Coverage | 90% of lines and branches | 96.8% and 93.2% with the further benches; 96.8% and 93.0% by the design's own twelve runs | route-4 sign-off; twelve runs alone from `--only coverage` on the bench of commit b540082 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 16 of 20 | route-4 sign-off, CI |
| Cell count | about 31,000 | 30,602 logic cells | route-4 sign-off (size) |
| Outline and utilization | L, 46% at the floorplan | 2,045.76 x 1,368.36 um, 45.81% over the L at the floorplan, 51.33% routed | route-2 floorplan (reused since), `scripts/utilization.py` on route-4 |
| Full scan | 8 chains, no chain across domains | 7 chains of 570 to 571 core flops, 1 of 72 fabric flops; every chain returns its pattern in the routed database | route-4, `make final-reports` |
| Power on the workload | reported | 48.9 mW | route-4 sign-off (power) |
| Static IR drop | within 3% per rail, fed over the TopMetal1 pins | 0.20% | route-4 sign-off (ir) |
| Routing overflow | none | 0 on every layer | route-4 |
| DRC, LVS, antennas | clean | DRC passes (main rules; extra rules left out, see Open); LVS passes (SRAMs as the kit's black boxes); antenna passes | route-4 sign-off |
| Hand-off views | GDS, LEF with the L, Liberty slow and fast, netlist, SPEF, SDC | built by `make views` | route-4 |
| Rebuild | `make signoff` from a clean checkout | 129 min at 8 threads, exit status 0; the same for route-3 (commit 8467fa4, 108 min), whose figures it reproduced exactly | route-4, route-3 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | route-4, 66f7c36 |

## Status

Closed:

- specification, bit-exact reference model and its cases, the review table
- full RTL at RANK 1, frozen at commit cfc9a18 (plan, section RTL freeze)
- testbench with twelve runs that reach the coverage bar alone, three further coverage runs, mutants, the four-state simulation, coverage in CI
- constraints for `func` and `shift`, and a flow constraint set with the scan controls free
- the flow to GDS on the L floorplan, the repair stage in rounds with clock repeaters (`make eco`), the hand-off views (`make views`) and `make signoff`
- `make signoff` from a clean checkout to SIGNOFF PASS (route-4)

Open:

- the setup margin is small: +0.013 ns at the slow corner, on an SRAM read from `cov_ram0` to its read flop (runs/route-4.rst)
- after the repeaters, tree buffer inputs keep up to 0.262 ns of slew at the slow corner, and `cov_ram0`'s clock pin 0.181 ns, though every clock pin is under 150 ps at the typical corner where sign-off reads it; the constraints set no clock-path slew limit (runs/route-4.rst)
- sign-off's rtl check rests 2 of 14,117 compare points on random simulation rather than a proof (a note, the check passes)
- the kit's extra DRC rules are left out (`[decks] extra_rules = false`, as at a release above 10,000 cells); in route-2 four of their six groups gave no marker and two had not finished after two hours
- four control-logic mutants survive (listed in the verification plan)
- the specification's Metal5 straps over the core are left out (plan, section Floorplan)
- `signoff/pending` keeps one row: the locked cell limit of 62,000 is twice what the specification implies

## Tools

The project needs these installed tools, and copies none of their files:

- `signoff`, the sign-off command; only its SIGNOFF PASS signs the design off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 PDK (`$PDK_ROOT`)
- Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout
- Python 3 with NumPy, and pytest, which `.ci/run` installs
- ImageMagick (`convert`), for the routed layout picture

## Build and test

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model's tests, checks that the committed cases match their
generator, runs `signoff run signoff/goshenite.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation, the flow through global placement with its
constraint, macro, supply and floorplan checks, and `signoff run --early`
on the placed database.

The main make targets are listed below.

| Target | Does |
|---|---|
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make bench` | the testbench's twelve runs under `signoff` |
| `make mutants` | the mutant draw under `signoff` |
| `make xprop` | the four-state simulation in Icarus |
| `make coverage` | line and branch coverage under `signoff` |
| `make scan-shift` | the scan shift simulation through every chain of a placed or routed database |
| `make synth`, `make floorplan`, `make place` | the flow's stages, each saved as a database under `build/flow` |
| `make ci-place` | synthesis through global placement with the CI checks |
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree, routing and the GDS |
| `make eco` | the repair stage: up to four rounds of sign-off's parasitics, clock repeaters, repair and routing, then the GDS again |
| `make views` | the hand-off views in `build/views` |
| `make final-reports` | utilization over the L, the register-file group, the scan shift and the four-state simulation on the final layout |
| `make signoff` | all of the above from a clean checkout, then the whole `signoff run` and the final reports |

A stage can be run in a variant of its own with `FLOW_VARIANT=name`, and
the flow's thread count is pinned by `FLOW_CORES` (8 by default).

`build/` holds every result and is not committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the tracker's step, the floorplan and clocking
- `doc/interface.rst`: ports, registers, ordering rules and resets
- `doc/verification.rst`: the model, the cases and the testbench's runs
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the records of runs that decided something
