# Goshenite-RFN

Goshenite-RFN is the interference spatial nuller of a radio-array tile
front end. It forms the 16 x 16 covariance of each burst of 64 snapshots
from sixteen antenna elements, projects it off the interference subspace
that a tracker keeps for each frequency channel, and sends the 136
projected entries with a block exponent. It is hardened flat in IHP SG13G2
with a 133 MHz core clock, a 66.7 MHz AHB-Lite host port, seven SRAMs, an
L-shaped outline and full scan.

<img src="runs/route.png" width="480" alt="Routed layout of goshenite (runs route-15 and route-16, one layout)">

## Levels

The repository builds four levels, each a flat block with its own
sign-off configuration in `signoff/`. Their state is given below.

| Level | What it is | State |
|---|---|---|
| `goshenite` | the design at RANK 1 in an L of 2,045.76 x 1,368.36 um | release 1.4 (run route-16, with route-15's databases), signed off; a new layout of the repaired RTL |
| `goshenite_eco1` | `goshenite`'s routed block with one functional change carried in as an ECO: a host write granted in the last cycle of a step no longer sets CANCEL (`eco/`) | release 1.4 (run eco1-7, with eco1-6's databases), signed off; one cell on route-15's layout |
| `goshenite_r2` | the same RTL at RANK 2 in an L of 2,177.28 x 1,451.52 um | release 1.4 (run r2-route-8, with r2-route-7's databases), signed off; a new layout of the repaired RTL with release 1.3's clock tree |
| `goshenite_s150` | the speed grade: `goshenite` at a 150 MHz core clock (6.666 ns) on `goshenite`'s L and pins, with its own module files in `rtl/s150/` | routed and **SIGNOFF PASS** (run s150-trial-9, 29 checks with lock, without the release bars); two final reports fail, the `core_clk` spread (0.437 ns, bound 0.40 ns) and the site check (below), so it is not released |

**Release 1.4 is commit f43179d**, for `goshenite`, `goshenite_eco1` and
`goshenite_r2`. Its layouts are those of one clean `make signoff
SIGNOFF_FLAGS=--release` of that commit in a fresh clone, with an empty
build folder and nothing touched by hand (16:07 to 18:39 UTC, 28 December;
runs/release-1.4.rst). `goshenite`, `goshenite_eco1` and `goshenite_r2`
ended SIGNOFF PASS with the release bars in that run (route-16, eco1-7,
r2-route-8) and passed every final report, and their databases have the
MD5 sums of route-15, eco1-6 and r2-route-7. In the same run `goshenite_s150` (s150-trial-10) repeated s150-trial-9's
databases, ended SIGNOFF PASS with the release bars and failed two final
reports, its spread and the site check, so it is not released. Lock does not
apply in a clone; in checkouts whose sign-off inputs are those of
f43179d, `signoff run --release` on the release run's results passed each
level with lock included (30, 31, 30 and 30 checks). The commits after
f43179d change documents only.

Releases 1.0 to 1.4, their runs, commits and changes are in
doc/releases.rst, and every run in runs/index.rst.

## The repairs of release 1.4

Two defects of the shared RTL were repaired at commit dfbdee3, in every
level that elaborates the two files:

- the ingest took a second sample of ENABLE when beat 0 left its input
  slice, which could be hundreds of cycles after the port accepted it. A
  burst could then be projected although its channel was disabled at
  acceptance, and leave up to 4,935 cycles after its last snapshot, over
  the bound of 4,400, and BUSY could miss it. The enable sampled at
  acceptance now travels with beat 0 and decides everything about the
  burst, and BUSY counts from that acceptance (`rtl/ingest.sv`).
- the host port loaded the next transfer's address into its payload
  registers while the slave was held in fabric reset, under the core's
  capture of the access in flight. The payload now loads only outside
  fabric reset (`rtl/host_ahb.sv`).

Each has a further bench that fails on the RTL of release 1.3 and passes
on the repaired one: `tb/enable_sample_tb.sv` (an ENABLE write swept
across beat 0's acceptance, with beat 0 taken at once and queued behind a
malformed beat) and `tb/host_cut_tb.sv` (a fabric reset swept across a
host request's crossing with the next write held), each with copies for
`goshenite_r2` and `goshenite_s150`, run by every level's sign-off
configuration (doc/verification.rst). The released layouts were rebuilt
from synthesis, and the ECO level's change is now one gate on one net of
the new layout (runs/eco1.rst).

## The clock tree of `goshenite_r2`

Since release 1.3, `goshenite_r2` has a clock tree built from its loads in
place of `sg13g2_buf_16` throughout, regional buffers for the lane gate,
register-file rows built by script with a root and a spine for each half
of a row, and wire estimates fitted to sign-off's extraction from the tree
on (doc/plan.rst, section Clock tree at RANK 2). Its targets are sign-off
goals in `signoff/goshenite_r2.toml` and final reports of `make signoff`.
They are set against the release runs of 1.2, 1.3 and the layout of the
repaired RTL in the following table.

| Target | r2-route-5 (release 1.2) | r2-route-6 (release 1.3) | r2-route-7 (repaired RTL) | Bound |
|---|---|---|---|---|
| Power on the workload | 54.48 mW | 46.32 mW | 45.46 mW | at most 48.5 mW |
| Clock network power | 22.44 mW | 14.39 mW | 13.75 mW | at most 15.7 mW |
| Setup, slow corner | +0.037 ns | +0.252 ns | +0.375 ns | at least +0.10 ns |
| `core_clk` spread, slow corner, `func` | 0.708 ns | 0.316 ns | 0.366 ns | at most 0.45 ns |
| Clock-pin slew, every pin | 147 ps | 150 ps, none of 9,260 over | 145 ps, none of 9,145 over | at most 150 ps |
| Hold, fast corner | +0.101 ns | +0.098 ns | +0.101 ns | at least 0 |
| Repair rounds that changed the layout | 4 | 1 | 2 | at most 2 |
| Sign-off | PASS once recorded | **SIGNOFF PASS**, 29 checks, clean clone | **SIGNOFF PASS**, 29 checks with lock | SIGNOFF PASS |

## The speed grade `goshenite_s150`

`goshenite_s150` hardens `goshenite` at 150 MHz for the tile's
wider-band variant, on the same outline and pin positions, so that the
chip can place it at `goshenite`'s site (doc/plan.rst, section Speed grade
goshenite_s150; doc/interface.rst, section Level goshenite_s150). It
edits no file that another level elaborates, and `make release-guard` and
`make netlist-check-release` compare every level's files and synthesized
netlists with release 1.4 in CI. Its figures are given below, for the
layout of the repaired RTL (s150-trial-9, the clean build of commit
dfbdee3) and for the layout before the repair (s150-trial-5).

| Item | s150-trial-9 (repaired RTL) | s150-trial-5 | Bound |
|---|---|---|---|
| Release 1.3's `goshenite` at 6.666 ns, before any change | | 140 endpoints failing, worst -0.623 ns (s150-measure-1) | |
| Logic cells, starting utilization over the L | 29,782 | 29,703, 46.31% (frozen RTL, s150-place-3) | rounds to 46%, at most 46.5% |
| Setup, slow corner, 5% OCV, 0.2 ns uncertainty | +0.129 ns | +0.096 ns | WNS >= 0 |
| Hold, fast corner, both modes | +0.036 ns | +0.100 ns | >= 0 |
| Register-file group, setup slow and hold fast | +0.129 / +0.082 ns | +0.176 / +0.100 ns | reported |
| Throughput, latency, bit-exact | 2,176; 2,959 nominal, 3,593 back to back; 12 of 12, gatesim 24 of 24 | the same | 2,176, at most 4,400 |
| Coverage, mutants, by the design's own runs | 96.6% lines, 92.8% branches; 28 of 30, control 18 of 20 | 96.6%, 93.0%; 28 of 30, 18 of 20 | 90%; 26 of 30, 14 of 20 |
| Power on the workload, clock network | 46.82 mW, clock 14.44 mW | 46.66 mW, clock 14.41 mW | at most 52.6 mW |
| `core_clk` spread, slow, `func` | **0.437 ns, missed** | 0.369 ns | at most 0.40 ns |
| Clock-tree pin slew, both modes and corners | 112 ps worst of 7,443, none over | 150 ps of 7,541, none over | at most 150 ps |
| Static IR drop | 0.169% | 0.107% | 3% a rail |
| Repair rounds that changed the layout | 0 | 1 | at most 2 |
| Sign-off | **SIGNOFF PASS**, 29 checks with lock, without the release bars (`signoff run --record` in the checkout) | **SIGNOFF PASS**, 29 checks, the same way | SIGNOFF PASS |
| Abstract against `goshenite`'s | **missed**: 88 LEF lines differ from route-15's, the antenna figures of 31 input pins and the obstructions at the east and north edges | antenna figures of 19 input pins differ from route-14's | only the cell name |

The spread is set by the ungated branch, which the tree balances to the
register-file rows and whose latest flops end 0.17 ns after the mean,
while the step gate's earliest flops start 0.27 ns before it
(`build/final-goshenite_s150/clock_spread.rpt`). It has had one attempt
on the repaired RTL. The site check needs every port net to carry
`goshenite`'s cells, and three ways of giving them were tried and failed
(doc/plan.rst, section Size, outline and floorplan of the speed grade; run
records s150-trial-7 and s150-trial-8). Both stay on `signoff/pending` as
the project's own rows.

## Targets and results

The figures come from the layouts of the repaired RTL: the clean build of
commit dfbdee3 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone;
runs route-15, r2-route-7 and s150-trial-9), the ECO run eco1-6 on
route-15's database at commit a01eb29, and `signoff run --record` on each
of them in the checkout (runs/release-1.4.rst).
The release run of commit f43179d repeated each of these layouts by MD5
(route-16, eco1-7, r2-route-8, s150-trial-10).
Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner
(1.32 V, -40 C), with extracted parasitics and 5% OCV.

| Target | Specification | `goshenite` (route-15) | `goshenite_eco1` (eco1-6) | `goshenite_r2` (r2-route-7) | `goshenite_s150` (s150-trial-9) |
|---|---|---|---|---|---|
| Setup, `core_clk` 7.5 ns | WNS >= 0 | +0.194 ns | +0.199 ns | +0.375 ns | +0.129 ns at 6.666 ns |
| Hold, both modes | >= 0 | +0.095 ns | +0.096 ns | +0.101 ns | +0.036 ns |
| Register-file group, setup slow and hold fast | reported | +0.245 / +0.100 ns | +0.245 / +0.100 ns | +0.375 / +0.101 ns | +0.129 / +0.082 ns |
| `fabric_clk` 15 ns | met | met | met | met | met |
| Clock-pin slew, every tree pin, both modes and corners | at most 150 ps | 140 ps worst of 6,732 pins | 140 ps of 6,732 | 145 ps of 9,145 | 112 ps of 7,443 |
| Throughput | one burst per 2,176 cycles | 2,176 | 2,176 | 2,176 | 2,176 |
| Latency, last snapshot to last beat | at most 4,400 cycles | 2,888; 3,522 back to back | 2,888; 3,522 | 3,387; 4,021 | 2,959; 3,593 |
| Bit-exact output, RTL and both netlists | every run | 12 of 12, gatesim 24 of 24 | 12 of 12, gatesim 24 of 24 | 12 of 12, gatesim 24 of 24 | 12 of 12, gatesim 24 of 24 |
| Coverage, lines and branches, by the design's own bench | 90% | 96.8% and 93.0% | 96.8% and 93.0% | 99.4% and 98.6% | 96.6% and 92.8% |
| Mutants, all and control, by the design's own runs | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Logic cells | about 31,000 (RANK 2 at most 78,000) | 30,021 | 30,027 | 36,994 | 29,782 |
| Die area | at most 2,800,000 um2 (RANK 2 3,161,000 um2) | 2,799,336 um2 | 2,799,336 um2 | 3,160,365 um2 | 2,799,336 um2 |
| Scan | 8 chains, none across clocks | 7 core chains of 562 to 563 flops and 1 fabric of 72, each shifts its pattern | as `goshenite`, no flop added | 7 core chains of 737 to 738 flops and 1 fabric of 72, each shifts its pattern | 7 core chains of 614 to 615 flops and 1 fabric of 72, each shifts its pattern |
| Power on the workload | reported | 46.95 mW, of which clock 18.75 mW | 46.95 mW | 45.46 mW, of which clock 13.75 mW (target at most 48.5 and 15.7) | 46.82 mW, of which clock 14.44 mW (target at most 52.6) |
| `core_clk` spread, slow, `func` | level's own bound | 0.377 ns | 0.376 ns | 0.366 ns (at most 0.45) | **0.437 ns (at most 0.40), missed** |
| Static IR drop | 3% a rail | 0.11% | 0.11% | 0.13% | 0.17% |
| Routing, DRC, LVS, antennas | clean | 0 overflow, 0 router violations; all pass | 0 router violations; all pass | 0 overflow, 0 router violations; all pass | 0 overflow, 0 router violations; all pass |
| ECO goals | cells added at most 140, moved 0, resized 0, nets rerouted at most 300 | | 1, 0, 0, 98 | |  |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, constraints | built and checked, models 0 failures, integration 0 failures | the same, cell name `goshenite`, LEF equal to route-15's apart from comments | built and checked, models 0 failures, integration 0 failures | built and checked, models 0 failures, integration 0 failures; **abstract differs from `goshenite`'s in 88 LEF lines, missed** |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks with lock | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks with lock | **SIGNOFF PASS**, 29 checks with lock |
| Sign-off, release bars, clean clone of the release commit | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks (route-16) | **SIGNOFF PASS**, 30 checks (eco1-7) | **SIGNOFF PASS**, 29 checks (r2-route-8) | **SIGNOFF PASS**, 29 checks (s150-trial-10); final reports FAIL, spread and site |

The main rules of DRC run at a release; the kit's extra rules are left out
above 10,000 cells, and LVS takes the SRAMs as the kit's black boxes.

## Status

The figures and states below are those of release 1.4's run of commit
f43179d and of the runs that it repeated; the later commits change
documents only.

Closed:

- the specification, the bit-exact reference model and its cases, the review table, and the RTL frozen at both ranks
- the repairs of the ingest's ENABLE sample and of the host payload in fabric reset, in every level, each with a further bench that fails on release 1.3's RTL, at every level's sign-off
- the testbench's twelve runs, coverage and mutants at the release bars for every level, with the further benches, the RANK 2 runs and the four-state simulation, in CI
- constraints for `func` and `shift`, and a 150 ps limit on every clock-tree pin, checked in both modes at both corners
- the hand-off views of every level, each checked, and integration notes whose figures are read from the final layouts (doc/integration.rst)
- formal proofs of the preload hazard term, of mutant 3 of `goshenite_r2`'s draw, and that mutant 5's bypass is never selected while its data is read, each with a planted case that must fail, in CI
- the CANCEL change of `goshenite_eco1`, specified, reviewed and tested on the patched RTL and netlists, and carried into the routed block of the repaired RTL as one gate on one net, found and proved by script, within its goals
- `goshenite`, `goshenite_eco1` and `goshenite_r2` laid out again on the repaired RTL and signed off (route-15, eco1-6, r2-route-7)
- `goshenite_s150`'s specification and review, its RTL frozen at commit 4ec0204 with the pipeline assertions, its bench, coverage, mutants and the proofs for its three surviving mutants, in CI; its layout of the repaired RTL signed off (s150-trial-9)
- the guard that keeps every level's files and synthesized netlists as in release 1.4, in CI

Open:

- `goshenite_s150`'s abstract must differ from `goshenite`'s only in the cell name. In s150-trial-9, 88 LEF lines differ from route-15's: the antenna figures of 31 input pins, because repair at 6.666 ns leaves other cells on those ports' nets, and the obstructions, which reach the east and north edges where `goshenite`'s stop 10.08 and 10.71 um short. The best figure is s150-trial-5's, 19 input pins against route-14. Three ways of giving each port `goshenite`'s cells failed: in the repair stage (s150-trial-3 and s150-trial-4, commits 56e50bb and bd2b319), with held nets freed or far cells replaced (s150-trial-6 and s150-trial-7, commits d154c73 and adf3112), and before routing (s150-trial-8, commit 57811d0, setup -0.057 ns before its second repair round, stopped with RSZ-0074). Their settings, `ECO_PORT_CELLS` in `flow/eco.tcl` and `PORT_CELLS` in `flow/port_cells.tcl`, stay in the tree and are set by no level. The cause of the obstruction difference, which `goshenite_r2`'s abstract shows too, has not been found
- `goshenite_s150`'s `core_clk` spread is 0.437 ns in s150-trial-9, over its bound of 0.40 ns, after one attempt on the repaired RTL; so the level is not released
- the speed grade's placement estimate uses r2-route-5's wire values, chosen over route-14's own fit, which read its worst paths 0.30 ns early (run record s150-rcfit-1); a fit on the level's own routed layout is not made
- the repair stage's clock repeaters take a net's sinks by their distance along the wire from the driver, not by branch, so a repeater on one branch can be given sinks of another (seen in r2-trial-6 and r2-trial-7, plan section Clock tree at RANK 2); it is not changed
- `goshenite` and `goshenite_eco1` keep the platform's wire estimate, whose Metal5 capacitance is 0.086 fF/um where sign-off extracts about 0.20 fF/um; `goshenite_r2` uses values fitted on r2-route-5 from the clock tree on (`flow/layer_rc.tcl`)
- the repair stage of `goshenite_r2` leaves out the resizer's buffer removal, which crashed (signal 11) in release 1.2's flow; no database of each round is kept
- the placement estimate counts no via resistance, so a long routed clock net reads up to twice the estimated slew; release 1.3's tree keeps the rows' nets short for that reason, and the estimate itself is unchanged
- the repair stage leaves a load buffer's input over its slew limit to its driver (FLW-0978); a slew that comes from the wire alone at such a pin would be caught only by sign-off
- `goshenite_r2` and `goshenite` keep release 1.0.1's CANCEL outcome for a write in a step's last cycle; only `goshenite_eco1` changes it
- the ECO test's weaknesses are listed in the verification plan: the stored-entry reference is the design's own store, the last-cycle grant is seen at the macro only in runs that do not count at a release, and the floored step is reached only with an all-zero burst and one clock ratio
- the two repair benches catch no mutant that the other runs miss, and they count toward coverage and mutants only outside a release (verification plan)
- mutant 5 of `goshenite_r2`'s draw still counts as a survivor (its whole-mutant proof times out); three mutants survive `goshenite`'s draw, of which 102 is proved equivalent, 30 is caught by the RANK 2 runs and 104 by a further bench only
- sign-off's rtl check rests some compare points of `goshenite` on random simulation (verification plan, section Equivalence with the RTL)
- the repair stage's violator lists miss a pin less than 1 fF over its capacitance limit; the worst pin of each check is read as well
- the kit's extra DRC rules are left out, as the release bars allow above 10,000 cells; no level has metal fill, so every metal layer is below the kit's minimum density; the specification's Metal5 straps over the core are left out (plan, section Floorplan)
- the decode of the RANK 2 states stays in the RANK 1 netlist as logic without registers of its own

## Tools

The build needs these installed tools and copies none of their files:

- `signoff`, the sign-off command; only its SIGNOFF PASS signs a level off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 PDK (`$PDK_ROOT`)
- Yosys with its built-in `read_slang`, Verilator, Icarus Verilog and KLayout
- SBY with ABC and Z3, for the formal proofs
- Python 3 with NumPy, and pytest, which `.ci/run` installs
- ImageMagick (`convert`), for the layout pictures

## Build, test and sign-off

The test command, which CI runs on every landing, takes about 26 minutes:

    bash .ci/run

It runs the model's tests, the case and derived-source checks, the
release guard (every level's files and synthesized netlists against
release 1.4), the bench, coverage and mutants of every level
under `signoff`, the RANK 2 runs, the four-state simulation, the formal
proofs, the ECO test on the released RTL (which must fail), and
`goshenite`'s flow through global placement with `signoff run --early`.
`goshenite_r2`, `goshenite_eco1`'s patched copy and `goshenite_s150` are
synthesized in CI but not placed, for time, and the first and last are
judged by `signoff run --early`.

Every level is rebuilt from a clean checkout and signed off by one
command:

    make signoff SIGNOFF_FLAGS=--release

It builds `goshenite` and then `goshenite_eco1` at 8 threads beside
`goshenite_r2` and then `goshenite_s150` at 7, the thread counts their
layouts were made with, and ends with one line for each level. The logs are in `build/signoff-logs/`.
One level alone is `make LEVEL=goshenite_r2 signoff THREADS=7
FLOW_CORES=7`. The flow's stages (`make synth`, `floorplan`, `place`,
`cts`, `route`, `finish`, `eco`), `make views` and `make final-reports`
take `LEVEL` the same way, and `build/` holds every result.

## Documents

- doc/plan.rst: the specification, with the arithmetic, the tracker, the floorplan and the clocks
- doc/interface.rst: ports, registers, ordering rules and resets
- doc/verification.rst: the model, the cases, the testbench and the proofs
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: notes for chip integration, for each level
- doc/releases.rst: releases 1.0 to 1.4, their runs, commits and changes
- runs/index.rst: the run table, with a record for each run that decided something
