# Goshenite-RFN

Goshenite-RFN is the interference spatial nuller of a radio-array tile
front end. It forms the 16 x 16 covariance of each burst of 64 snapshots
from sixteen antenna elements, projects it off the interference subspace
tracked for that frequency channel, and sends the 136 projected entries
with a block exponent. A tracker advances each channel's subspace once per
burst. The block is hardened flat in IHP SG13G2 as `goshenite`, with a
133 MHz core clock, a 66.7 MHz AHB-Lite host port, seven SRAMs, an L-shaped
outline and full scan.

![Placed layout of run place-4](runs/place.png)

## Targets and results

Figures come from the runs named, at the commit given. The design is not
signed off: no run has given SIGNOFF PASS yet.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner (1.08 V, 125 C) with 5% OCV | 7.5 ns, WNS >= 0 | +0.003 ns after the clock tree and global route with repair (+0.172 ns at placement); not detailed-routed or extracted | route-1 and place-4, ac368c7 |
| Fabric clock | 15.0 ns | met at placement | place-4, ac368c7 |
| Hold at fast corner | >= 0 | +0.050 ns after the clock tree and global route with repair | route-1, ac368c7 |
| Register-file path group, worst slack | reported at both corners | +0.333 ns setup slow, +0.050 ns hold fast after the clock tree (+0.448 and +0.170 at placement) | route-1, place-4, ac368c7 |
| Uncertainty, I/O delays, derates, modes | as specified | `signoff --early` sdc, constrained, exceptions pass in func and shift | CI early run |
| Throughput | one burst per 2,176 cycles | 2,176 cycles, bit-exact | bench `case=workload` |
| Latency, last snapshot to last projected beat | at most 4,400 cycles | 2,888 nominal, 3,522 back to back | bench `case=workload`, `case=backtoback` |
| Bit-exact output | every beat | 12 of 12 runs pass | `signoff --only bench` |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 16 of 20 | CI `signoff --only mutants` |
| Cell count | about 31,000 | 30,467 logic cells at RANK 1 | runs/synth-first.rst |
| Outline and utilization | L, 46% at the floorplan | 2,044.80 x 1,368.36 um, 45.80% over the L | place-3 |
| Pin edges, macro orientation, notch, layers | as specified | floorplan check passes | place-3, CI |
| Full scan | 8 chains, no chain across domains | 7 chains of 570 to 571 core flops, 1 of 74 fabric flops, stitched at placement; the scan shift simulation returns every chain's pattern | place-3, `make scan-shift` |
| Static IR drop | within 3% per rail | not measured | |
| Routing overflow | none | 0 on every layer at global route | route-1 |
| DRC, LVS, antennas | clean | 46 antenna violations mended at global route; DRC and LVS not run, no detailed routing yet | route-1 |
| Sign-off | SIGNOFF PASS | not run in full | |

## Status

Closed:

- specification, bit-exact reference model and its cases, the review table
- full RTL at RANK 1, testbench with twelve runs, mutants, the four-state simulation
- constraints for `func` and `shift`, the flow through placement on the L floorplan, CI

Open:

- detailed routing, GDS and a whole `signoff run`; no figure above comes from a routed and extracted layout
- `scan_en` drives 4,136 pins with no buffer tree, which breaks the fanout limit of 8 and slows antenna repair (route-1)
- branch coverage (83.7% of 90%) and the hand-off views (LEF, Liberty, SPEF)
- four control-logic mutants survive (listed in the verification plan, section Runs)
- the specification's Metal5 straps over the core are left out (plan, section Floorplan)

## Tools

The project needs these installed tools, and copies none of their files:

- `signoff`, the sign-off command; only its SIGNOFF PASS signs the design off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 PDK (`$PDK_ROOT`)
- Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout
- Python 3 with NumPy, and pytest, which `.ci/run` installs

## Build and test

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model's tests, checks that the committed cases match their
generator, runs `signoff run signoff/goshenite.toml --only lock,design,bench,mutants`,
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

`build/` holds every result and is not committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the tracker's step, the floorplan and clocking
- `doc/interface.rst`: ports, registers, ordering rules and resets
- `doc/verification.rst`: the model, the cases and the testbench's runs
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the records of runs that decided something
