# Goshenite-RFN

Goshenite-RFN is the interference spatial nuller of a radio-array tile
front end. It forms the 16 x 16 covariance of each burst of 64 snapshots
from sixteen antenna elements, projects it off the interference subspace
tracked for that frequency channel, and sends the 136 projected entries
with a block exponent. A tracker advances each channel's subspace once per
burst. The block is hardened flat in IHP SG13G2 as `goshenite`, with a
133 MHz core clock, a 66.7 MHz AHB-Lite host port, seven SRAMs, an L-shaped
outline and full scan.

![Routed layout of run route-6](runs/route.png)

## Targets and results

Figures come from the runs named, with records in `runs/`. The layout
figures are from run route-6: `make signoff` in a fresh clone of commit
6bbbeb7 (RTL frozen at commit cfc9a18), which built the layout, ran the
whole `signoff run` and the final reports in 139 min at 8 threads, and
ended **SIGNOFF PASS** (29 checks passed). A clone has no locked limits
beside it, so a whole `signoff run --record` in this checkout on the
same layout (that of trial c10) ended SIGNOFF PASS with the lock check
passed, and wrote the `runs/signoff.csv` of commit 6bbbeb7. The clean run
of the commit before it, db354b9 (route-5), built the same layout bit for
bit and failed only the record check, whose figures were still route-4's
(runs/route-5.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at slow corner (1.08 V, 125 C) with 5% OCV, extracted | 7.5 ns, WNS >= 0 | +0.113 ns (func, slow); -0.242 ns before the repair stage | route-6 |
| Fabric clock | 15.0 ns | met (slack check passes in all 39 items) | route-6 |
| Hold at fast corner, func and shift | >= 0 | +0.100 ns | route-6 |
| Register-file path group, worst slack | reported at both corners | +0.147 ns setup slow, +0.100 ns hold fast | route-6, `make final-reports` |
| Clock-pin slew | at most 150 ps (sign-off, typical); 150 ps on every clock pin (constraints) | every clock pin under 150 ps at the slow corner: tree buffers 141 ps, SRAMs 34 ps, flops 89 ps; sign-off 59 ps on flops at typical | route-6, `make final-reports`, sign-off |
| Port registers near the mean clock arrival | sign-off window of 0.5 ns | 0.209 ns (core_clk, slow) | route-6 |
| Uncertainty, I/O delays, derates, modes | as specified | sdc, constrained, exceptions pass in func and shift | route-6 |
| Throughput | one burst per 2,176 cycles | 2,176 cycles, bit-exact | bench `case=workload` |
| Latency, last snapshot to last projected beat | at most 4,400 cycles | 2,888 nominal, 3,522 back to back | bench `case=workload`, `case=backtoback` |
| Bit-exact output | every beat | 12 of 12 runs pass, and on both netlists (gatesim) | route-6 sign-off |
| Coverage | 90% of lines and branches | 96.8% and 93.2% with the further benches; 96.8% and 93.0% by the design's own twelve runs | route-6 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 (17 of 20 by the design's own runs) | route-6 sign-off |
| Cell count | about 31,000 | 30,602 logic cells | route-6 sign-off (size) |
| Outline | the L of 2,045.76 x 1,368.36 um, at most 2,800,000 um2 | 2,799,336 um2; 45.81% over the L at the floorplan, 50.70% routed | sign-off goals, `scripts/utilization.py` on route-6 |
| Full scan | 8 chains, no chain across domains | 7 chains of 570 to 571 core flops, 1 of 72 fabric flops; every chain returns its pattern in the routed database | route-6, `make final-scan` |
| Power on the workload | reported | 46.7 mW | route-6 sign-off (power) |
| Static IR drop | within 3% per rail, fed over the TopMetal1 pins | 0.12% | route-6 sign-off (ir) |
| Routing overflow | none | 0 on every layer | route-6 |
| DRC, LVS, antennas | clean | DRC passes (main rules; extra rules left out, see Open); LVS passes (SRAMs as the kit's black boxes); antenna passes | route-6 sign-off |
| Hand-off views | GDS, LEF with the L, Liberty slow and fast, netlist, SPEF, constraints that read alone | built by `make views`; the four constraint files read alone in OpenSTA with no unmatched name and a clean `check_setup`; models within 0.06 ns of the flat netlist | route-6 (`make views`, `views-models`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | route-6, 6bbbeb7 |

## Status

Closed:

- specification, bit-exact reference model and its cases, the review table
- full RTL at RANK 1, frozen at commit cfc9a18 (plan, section RTL freeze)
- testbench with twelve runs that reach the coverage bar alone, four further runs, RANK 2 runs (`make rank2`), mutants, the four-state simulation, coverage in CI
- constraints for `func` and `shift`, with a 150 ps limit on every clock pin and the register-file group in `constraints/regfile.sdc`
- the clock tree built right by CTS: trunks, SRAM drivers, gate buffers and root chains placed before the tree, SRAM clock taps after it; the repair stage gave no clock repeater (runs/route-5.rst)
- `make signoff` from a clean checkout to SIGNOFF PASS (route-6)
- hand-off views, with constraints per mode and corner that read alone in OpenSTA, and integration notes (doc/integration.rst)

Open:

- the register-file group has +0.147 ns of setup at the slow corner, down from +0.324 ns in route-4: its worst path, from an address flop through a fan-out of sg13g2_buf_1 cells, grew by 0.31 ns and lies above the repair stage's 0.1 ns margin (runs/route-5.rst)
- the RANK 1 netlist keeps 50 flops of RANK 2 state with their logic, because synthesis keeps the unreachable states decoded; removing them needs a change to the frozen RTL (verification plan, section Code of RANK 2 in the RANK 1 netlist)
- two control-logic mutants survive the RANK 1 draw: weakest-row tracking (caught at RANK 2) and the preload read-port hazard (a term that is never true at either rank); the `proj_en` mutant is caught by a further bench only
- sign-off's rtl check rests 2 of 14,117 compare points on random simulation rather than a proof (a note, the check passes)
- the kit's extra DRC rules are left out (`[decks] extra_rules = false`, as at a release above 10,000 cells)
- the block has no metal fill, so every metal layer is below the kit's minimum density (doc/integration.rst)
- the specification's Metal5 straps over the core are left out (plan, section Floorplan)
- release 1.0 and its clean `make signoff` are not made yet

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
the testbench at RANK 2 (`make rank2`), the four-state simulation, the
flow through global placement with its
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
| `make views` | the hand-off views in `build/views`, each checked |
| `make rank2` | the testbench on the RTL built at RANK 2 |
| `make final-reports` | utilization over the L, the register-file group, the clock tree, the worst paths by class, the scan shift, the four-state simulation and the models against sign-off, on the final layout |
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
