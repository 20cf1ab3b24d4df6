# Goshenite-RFN

Goshenite-RFN is the interference spatial nuller of a radio-array tile
front end. It forms the 16 x 16 covariance of each burst of 64 snapshots
from sixteen antenna elements, projects it off the interference subspace
that a tracker keeps for each frequency channel, and sends the 136
projected entries with a block exponent. It is hardened flat in IHP SG13G2
with a 133 MHz core clock, a 66.7 MHz AHB-Lite host port, seven SRAMs, an
L-shaped outline and full scan.

<img src="runs/route.png" width="480" alt="Routed layout of goshenite (runs route-11 to route-14, one layout)">

## Levels

The repository builds four levels, each a flat block with its own
sign-off configuration in `signoff/`. Their state is given below.

| Level | What it is | State |
|---|---|---|
| `goshenite` | the design at RANK 1 in an L of 2,045.76 x 1,368.36 um | release 1.3 (run route-14), signed off; the layout of releases 1.0 to 1.2 |
| `goshenite_eco1` | `goshenite`'s routed block with one functional change carried in as an ECO: a host write granted in the last cycle of a step no longer sets CANCEL (`eco/`) | release 1.3 (run eco1-4), signed off; the layout of release 1.2 |
| `goshenite_r2` | the same RTL at RANK 2 in an L of 2,177.28 x 1,451.52 um | release 1.3 (run r2-route-6), signed off; a new, lower-power clock tree (below) |
| `goshenite_s150` | the speed grade: `goshenite` at a 150 MHz core clock (6.666 ns) on `goshenite`'s L and pins, with its own module files in `rtl/s150/` | in progress for release 1.4: RTL frozen at commit 4ec0204; trial s150-trial-5 routed and **SIGNOFF PASS** (29 checks, without the release bars) once its record was written; the abstract's antenna figures of 19 input pins differ from `goshenite`'s; no release run yet (below) |

**Release 1.3 is commit 414cdc2.** Its layouts are those of one clean
`make signoff SIGNOFF_FLAGS=--release` of that commit in a fresh clone,
with an empty build folder and nothing touched by hand (15:43 to 17:48
UTC, 27 December; runs/release-1.3.rst). Every level ended SIGNOFF PASS
with the release bars in that run and passed every final report.
`goshenite` and `goshenite_eco1` rebuilt release 1.2's databases with the
same MD5 sums, and `goshenite_r2` rebuilt, from synthesis on, the
databases of trial r2-trial-8, whose figures its record holds. Lock does
not apply in a clone; in the checkout at 414cdc2, `signoff lock` printed
LOCK PASS, and `signoff run --release` on the clean run's results passed
each level with lock included (30, 31 and 30 checks). The figures of the
three released levels below come from that run. The commits after 414cdc2
add the speed grade and change shared flow scripts only through settings
that the released levels do not set; CI checks the released levels' files
and synthesized netlists against release 1.3, and their layouts are rebuilt
only by the next release run. The speed grade's figures come from the runs
that its section names, at the commits its run records give.

Releases 1.0 to 1.3, their runs, commits and changes are in
doc/releases.rst, and every run in runs/index.rst.

## Release 1.3 of `goshenite_r2`

Release 1.3 gives `goshenite_r2` a clock tree built from its loads in
place of `sg13g2_buf_16` throughout, regional buffers for the lane gate,
register-file rows built by script with a root and a spine for each half
of a row, and wire estimates fitted to sign-off's extraction from the tree
on (doc/plan.rst, section Clock tree at RANK 2). `goshenite` and
`goshenite_eco1` keep their released layouts. Its targets are sign-off
goals in `signoff/goshenite_r2.toml` and final reports of `make signoff`,
and every one is met in the release run r2-route-6.

| Target | r2-route-5 (release 1.2) | r2-trial-6 | r2-trial-8 | r2-route-6 (release 1.3) | Bound |
|---|---|---|---|---|---|
| Power on the workload | 54.48 mW | 46.33 mW | 46.32 mW | 46.32 mW | at most 48.5 mW |
| Clock network power | 22.44 mW | 14.41 mW | 14.39 mW | 14.39 mW | at most 15.7 mW |
| Setup, slow corner | +0.037 ns | +0.241 ns | +0.252 ns | +0.252 ns | at least +0.10 ns |
| `core_clk` spread, slow corner, `func` | 0.708 ns | 0.605 ns, missed | 0.316 ns | 0.316 ns | at most 0.45 ns |
| Clock-pin slew, every pin | 147 ps | 150 ps, none of 8,862 over | 150 ps, none of 9,260 over | 150 ps, none of 9,260 over | at most 150 ps |
| Hold, fast corner | +0.101 ns | +0.075 ns | +0.098 ns | +0.098 ns | at least 0 |
| Repair rounds that changed the layout | 4 | 4 | 1 | 1 | at most 2 |
| Sign-off, release bars | FAIL on the record alone, PASS in the checkout once written | 29 passed, record failed on release 1.2's figures | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks, clean clone | SIGNOFF PASS |

The spread target took three attempts. With one spine for a whole row
(r2-trial-6) the rows' long nets went over 150 ps once routed and the
repair stage's 113 clock buffers moved those rows' flops up to 0.33 ns
later. A spine for each half under one root (r2-trial-7, runs/r2-trial-7.rst)
still left the root's net over 150 ps in seven rows, and missed with
0.476 ns, because one row ended behind two repair repeaters. The cause is the
routed rows' vias, about 20 ohm each and 15 to 20 to a net, which the
placement estimate does not count. A root for each half beside the gate
(r2-trial-8) gives no row net both halves' wire.

## The speed grade `goshenite_s150`

`goshenite_s150` hardens `goshenite` at 150 MHz for the tile's
wider-band variant, on the same outline and pin positions, so that the
chip can place it at `goshenite`'s site (doc/plan.rst, section Speed grade
goshenite_s150; doc/interface.rst, section Level goshenite_s150). It
edits no file that a released level elaborates: `make release-guard` and
`make netlist-check-release` compare the released levels' files and
synthesized netlists with release 1.3 in CI. Its figures and the runs
that gave them:

| Item | Figure | Run |
|---|---|---|
| Release 1.3's `goshenite` at 6.666 ns, before any change | 140 endpoints failing, worst -0.623 ns | s150-measure-1 |
| First synthesis, starting utilization over the L | 29,994 logic cells, 45.99% (bound: rounds to 46%, at most 46.5%) | s150-place-1 |
| Frozen RTL (commit 4ec0204) | 29,703 logic cells, 46.31%; placed setup -0.022 ns (freeze bound -0.333 ns) | s150-place-3 |
| Setup, slow corner, 5% OCV, 0.2 ns uncertainty | +0.096 ns | s150-trial-5 |
| Hold, fast corner, both modes | +0.100 ns | s150-trial-5 |
| Register-file group, setup slow and hold fast | +0.176 / +0.100 ns | s150-trial-5 |
| Throughput, latency, bit-exact | 2,176 cycles a burst; 2,959 nominal, 3,593 back to back over 32 bursts; 12 of 12 runs, gatesim 24 of 24 | s150-trial-5 |
| Coverage, mutants | 96.6% lines, 93.0% branches; 28 of 30, control 18 of 20 by the design's runs; the three survivors each covered by a proof | s150-trial-5, `make proof-s150` |
| Power on the workload, clock network | 46.66 mW (bound 52.6), clock 14.41 mW | s150-trial-5 |
| `core_clk` spread, slow, `func` | 0.369 ns (bound 0.40) | s150-trial-5 |
| Clock-tree pin slew, both modes and corners | 0.150 ns worst of 7,541, none over | s150-trial-5 |
| Static IR drop | 0.107% | s150-trial-5 |
| Repair rounds that changed the layout | 1 (bound 2) | s150-trial-5 |
| Sign-off | in its own run, all 28 checks passed but the record, which had no row; `signoff run --record` in the checkout on its results then wrote the row and ended **SIGNOFF PASS**, 29 checks with lock, without the release bars | s150-trial-5 |
| Abstract against `goshenite`'s | same outline, pins, positions and obstructions; antenna figures of 19 input pins differ, so `make views-site` fails | s150-trial-5 |

## Targets and results

The figures come from the release run of commit 414cdc2, one `make
signoff SIGNOFF_FLAGS=--release` in a fresh clone: run route-14 for
`goshenite`, eco1-4 for `goshenite_eco1` and r2-route-6 for
`goshenite_r2` (runs/release-1.3.rst). The column of `goshenite_s150`
comes from trial s150-trial-5, not a release run, whose routing stages ran
at commit 56e50bb and whose repair stage and sign-off at the flow of
commit ba53cb8 (runs/s150-trial-7.rst). Setup is at the slow corner
(1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with
extracted parasitics and 5% OCV.

| Target | Specification | `goshenite` (route-14) | `goshenite_eco1` (eco1-4) | `goshenite_r2` (r2-route-6) | `goshenite_s150` (s150-trial-5, flow of commit ba53cb8) |
|---|---|---|---|---|---|
| Setup, `core_clk` 7.5 ns | WNS >= 0 | +0.211 ns | +0.211 ns | +0.252 ns | +0.096 ns at 6.666 ns |
| Hold, both modes | >= 0 | +0.091 ns | +0.092 ns | +0.098 ns | +0.100 ns |
| Register-file group, setup slow and hold fast | reported | +0.211 / +0.100 ns | +0.211 / +0.100 ns | +0.252 / +0.100 ns | +0.176 / +0.100 ns |
| `fabric_clk` 15 ns | met | met | met | met | met |
| Clock-pin slew, every tree pin, both modes and corners | at most 150 ps | 138 ps worst of 6,814 pins | 138 ps of 6,814 | 150 ps of 9,260, none over | 150 ps of 7,541, none over |
| Throughput | one burst per 2,176 cycles | 2,176 | 2,176 | 2,176 | 2,176 |
| Latency, last snapshot to last beat | at most 4,400 cycles | 2,888; 3,522 back to back | 2,888; 3,522 | 3,387; 4,021 | 2,959; 3,593 back to back |
| Bit-exact output, RTL and both netlists | every run | 12 of 12, gatesim 24 of 24 | 12 of 12, gatesim 24 of 24 | 12 of 12, gatesim 24 of 24 | 12 of 12, gatesim 24 of 24 |
| Coverage, lines and branches | 90% | 96.8% and 93.0% | 96.8% and 93.0% | 99.4% and 98.6% | 96.6% and 93.0% |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Logic cells | about 31,000 (RANK 2 at most 78,000) | 29,812 | 30,121 | 36,886 | 29,703 |
| Die area | at most 2,800,000 um2 (RANK 2 3,161,000 um2) | 2,799,336 um2 | 2,799,336 um2 | 3,160,365 um2 | 2,799,336 um2 |
| Scan | 8 chains, none across clocks | 7 core chains and 1 fabric, each shifts its pattern | as `goshenite`, no flop added | 7 core chains of 737 to 738 flops and 1 fabric of 72, each shifts its pattern | 7 core chains of 614 to 615 flops and 1 fabric of 72, each shifts its pattern |
| Power on the workload | reported | 46.8 mW | 46.8 mW | 46.3 mW, of which clock 14.4 mW (target at most 48.5 and 15.7) | 46.7 mW, of which clock 14.4 mW (target at most 52.6) |
| Static IR drop | 3% a rail | 0.09% | 0.09% | 0.12% | 0.11% |
| Routing, DRC, LVS, antennas | clean | 0 overflow, 0 router violations; all pass | all pass | 0 overflow, 0 router violations; all pass | 0 overflow, 0 router violations; all pass |
| ECO goals | cells added at most 140, moved 0, resized 0, nets rerouted at most 300 | | 56, 0, 0, 224 | |  |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, constraints | built and checked, models 0 failures, integration 0 failures | the same, cell name `goshenite` | built and checked, models 0 failures, integration 0 failures | built and checked, models 0 failures, integration 0 failures; abstract differs from `goshenite`'s in 19 pins' antenna figures |
| Sign-off, release bars | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks, in the checkout without the release bars |

The main rules of DRC run at a release; the kit's extra rules are left out
above 10,000 cells, and LVS takes the SRAMs as the kit's black boxes.

## Status

Closed:

- the specification, the bit-exact reference model and its cases, the review table, and the RTL frozen at both ranks
- the testbench's twelve runs, coverage and mutants at the release bars for every level, with four further runs, the RANK 2 runs and the four-state simulation, in CI
- constraints for `func` and `shift`, and a 150 ps limit on every clock-tree pin, checked in both modes at both corners
- the hand-off views of every level, each checked, and integration notes whose figures are read from the final layout (doc/integration.rst)
- formal proofs of the preload hazard term, of mutant 3 of `goshenite_r2`'s draw, and that mutant 5's bypass is never selected while its data is read, each with a planted case that must fail, in CI
- the CANCEL change of `goshenite_eco1`, specified, reviewed and tested on the patched RTL and netlists, the floored step's last cycle included, and carried into the routed block by a scripted ECO within its goals
- `goshenite_r2`'s release 1.3: a clock tree built from its loads that meets the power, clock power, setup, spread, clock-pin slew and repair-round targets in the clean release run r2-route-6, whose databases are those of trial r2-trial-8
- `goshenite_s150`'s specification and review, its RTL frozen at commit 4ec0204 with the pipeline assertions, its bench, coverage, mutants and the proofs for its three surviving mutants, in CI; the guard that keeps the released levels' files and netlists as in release 1.3, in CI; the level routed and signed off (s150-trial-5, SIGNOFF PASS in the checkout once its record was written) and every final report passed but the site check

Open:

- `goshenite_s150` (release 1.4): the abstract must differ from `goshenite`'s only in the cell name, and the antenna figures of 19 input pins differ, because repair at 6.666 ns leaves other cells on those ports' nets; giving each port `goshenite`'s cell in the repair stage (`ECO_PORT_CELLS`) matched all ports on one routed database but did not converge from a new route in s150-trial-3 to s150-trial-7, so it is off; the next attempt fixes the port cells before routing. Not yet made: a run of the committed flow from a clean clone that repeats s150-trial-5's databases, and the release run of four levels
- the speed grade's placement estimate uses r2-route-5's wire values, chosen over route-14's own fit, which read its worst paths 0.30 ns early (run record s150-rcfit-1); a fit on the level's own routed layout is not made
- the speed grade's port cells stage and the repair stage's freeing of held port nets are in `flow/eco.tcl` but not used by any level
- the repair stage's clock repeaters take a net's sinks by their distance along the wire from the driver, not by branch, so a repeater on one branch can be given sinks of another. Read with `odb` in the routed databases after the runs: in r2-trial-6 row 41's first repeater stands at x 1,149 um, west of its spine at 1,389 um, and drives a leaf at 1,847 um; in r2-trial-7 six of the seven first-round repeaters drive both spines of their row, and row 43's needed a second repeater, which took the spread to 0.476 ns. It did not act in r2-trial-8 or in the release run r2-route-6, whose one repaired net had one sink, and it is not changed in release 1.3's flow
- `goshenite` and `goshenite_eco1` keep the platform's wire estimate, whose Metal5 capacitance is 0.086 fF/um where sign-off extracts about 0.20 fF/um, because a change would move their layouts and the ECO built on them; `goshenite_r2` uses values fitted on r2-route-5 from the clock tree on (`flow/layer_rc.tcl`)
- the repair stage of `goshenite_r2` leaves out the resizer's buffer removal, which crashed (signal 11) in release 1.2's flow; with the fitted estimate it ran in four rounds of a trial without a crash but removed nothing, so it is still left out; no database of each round is kept
- the placement estimate counts no via resistance, so a long routed clock net reads up to twice the estimated slew; release 1.3's tree keeps the rows' nets short for that reason, and the estimate itself is unchanged
- the repair stage leaves a load buffer's input over its slew limit to its driver (FLW-0978); a slew that comes from the wire alone at such a pin would be caught only by sign-off
- `goshenite_r2` and `goshenite` keep release 1.0.1's CANCEL outcome for a write in a step's last cycle; only `goshenite_eco1` changes it
- the ECO test's weaknesses are listed in the verification plan: the stored-entry reference is the design's own store, the last-cycle grant is seen at the macro only in runs that do not count at a release, and the floored step is reached only with an all-zero burst and one clock ratio
- mutant 5 of `goshenite_r2`'s draw still counts as a survivor (its whole-mutant proof times out); three mutants survive `goshenite`'s draw, of which 102 is proved equivalent, 30 is caught by the RANK 2 runs and 104 by a further bench only
- sign-off's rtl check rests 26 of 13,972 compare points of `goshenite` on random simulation (verification plan, section Equivalence with the RTL)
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
release guard (the released levels' files and synthesized netlists
against release 1.3), the bench, coverage and mutants of every level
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
- doc/releases.rst: releases 1.0 to 1.3, their runs, commits and changes
- runs/index.rst: the run table, with a record for each run that decided something
