# Goshenite-RFN

Goshenite-RFN is the interference spatial nuller of a radio-array tile
front end. It forms the 16 x 16 covariance of each burst of 64 snapshots
from sixteen antenna elements, projects it off the interference subspace
tracked for that frequency channel, and sends the 136 projected entries
with a block exponent. A tracker advances each channel's subspace once per
burst. The block is hardened flat in IHP SG13G2 as `goshenite`, with a
133 MHz core clock, a 66.7 MHz AHB-Lite host port, seven SRAMs, an L-shaped
outline and full scan. A second level, `goshenite_r2`, hardens the same RTL
at RANK 2, the customer's planned rank, and a third, `goshenite_eco1`, is
`goshenite` with one functional change carried into its routed layout as an
ECO. Release 1.1 holds the first two levels (section Release 1.1).
`goshenite_eco1` is signed off from a clean checkout at commit 8e2635a (run
eco1-2), and is named release 1.2 only once release 1.1 has a clean rebuild
of `goshenite_r2` that signs off, which run r2-route-4 missed (section
Status).

![Routed layout of goshenite, release 1.0.1 and 1.1 (runs route-10 to route-12, one layout)](runs/route.png)

![Routed layout of goshenite_r2, release 1.1 (run r2-eco-3)](runs/r2-route-3.png)

![Cells added by the ECO of goshenite_eco1, in red round the host registers (runs eco1-1 and eco1-2, one layout)](runs/eco1-cells.png)

## Release 1.1

**Release 1.1 is commit 45e7130.** It holds `goshenite` with release 1.0.1's
layout and `goshenite_r2` signed off for the first time, on the layout of
run r2-eco-3. The commands that build and sign off each level from a clean
checkout are these:

    make signoff THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--release
    make LEVEL=goshenite_r2 signoff THREADS=7 FLOW_CORES=7 SIGNOFF_FLAGS=--release

The runs of the release are these.

| Run | Command and commit | Result |
|---|---|---|
| route-12 | `make signoff`, level `goshenite`, fresh clone of 2af14da, 8 threads (11:23 to 13:15 UTC, 26 December) | SIGNOFF PASS, 29 checks, every final report passed; floorplan, placed, clock-tree, routed and final databases, DEF and netlist with route-11's MD5 sums, GDS with route-11's geometry (runs/route-12.rst) |
| r2-route-3 | `make LEVEL=goshenite_r2 signoff`, fresh clone of 2af14da, 7 threads (11:23 to 15:08 UTC, 225 min) | SIGNOFF FAIL, 27 checks passed: one SRAM address pin over its slew limit (`snap_ram0.macro/A_ADDR[3]`, 0.664 of 0.595 ns, slow corner), the record (no figures of the level at that commit) and a stale pending row; every final report passed (runs/r2-route-3.rst) |
| checkout, `goshenite` | `signoff run signoff/goshenite.toml --release` on route-12's layout at commit 610d89f (13:56 to 14:12 UTC) | SIGNOFF PASS, 30 checks, the lock and the record among them |
| checkout, `goshenite_r2` | `make LEVEL=goshenite_r2 eco FLOW_VARIANT=r3eco ECO_ROUNDS=1` on r2-route-3's routed database (run r2-eco-3), then the views, `make LEVEL=goshenite_r2 signoff-run FLOW_VARIANT=r3eco SIGNOFF_FLAGS=--release` and `make final-reports`, at commit ac0ab59 | SIGNOFF PASS, 30 checks, the lock and the record among them, with the views and every final report passed (runs/r2-route-3.rst); its record held the figures first written from r2-route-3, and the committed ones, written again from r2-eco-3, differ from them by less than 0.2% |

A clean rebuild of `goshenite_r2` with the load buffer, run r2-route-4
(`make LEVEL=goshenite_r2 signoff THREADS=7 FLOW_CORES=7
SIGNOFF_FLAGS=--release` in a fresh clone of commit 66ac4d6, 16:31 to 19:27
UTC on 26 December until sign-off), failed setup by -0.283 ns on one
register-file row-gate enable, and the record on that figure, with the
other 27 checks passed (runs/r2-route-4.rst). Its repair stage timed the
nets that it created with no wire (EST-0027), so its last round read +0.203
ns where sign-off found -0.283 ns. The repair stage of `goshenite_r2` now
estimates each net that it changes (`ECO_ESTIMATE`, commit 77d8d93). One
round of it on a copy of r2-route-4's routed database gave +0.107 ns of
setup and SIGNOFF PASS with the release bars in the checkout (run
r4eco-1), but it has not yet been through a clean run, so `goshenite_r2`
stays signed off on r2-eco-3's layout.

Commit ac0ab59 adds the load buffer of the repair stage, which only
`goshenite_r2` sets (`ECO_LOAD_BUFFER`), so route-12 holds for it. The
other commits after 2af14da add the formal proofs of the derivative's
mutants, the records, the sign-off figures of `goshenite_r2` in
`runs/signoff.csv` and the documents. `goshenite_r2` is signed off on the
layout of r2-eco-3, not on a clean rebuild (section Status, Open). After
45e7130 the commits add the ECO level `goshenite_eco1` and its records,
the lock copy of its limits, the bypass proof of mutant 5, the clock-tree
reading scripts, and the repair-stage change of `goshenite_r2` (commit
77d8d93), which no clean run has yet taken. None of them changes
`goshenite`'s RTL, scripts or layout, which run eco1-2 rebuilt with
route-11's checksums. The figures of this README come from the runs that
each table names, and the README itself is at the head of main.

## goshenite: targets and results

Figures come from run route-11, the clean sign-off of release 1.0.1, unless
another run is named, with records in `runs/`. Route-11 rebuilt the layout
of runs route-9 and route-10 with the same checksums, and route-12 rebuilt
it again with the flow of release 1.1, so the figures that the notes give
for those runs hold for it.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at slow corner (1.08 V, 125 C) with 5% OCV, extracted | 7.5 ns, WNS >= 0 | +0.211 ns (func, slow); -0.275 ns before the repair stage | route-11 |
| Fabric clock | 15.0 ns | met (slack check passes in all 39 items) | route-11 |
| Hold at fast corner, func and shift | >= 0 | +0.091 ns | route-11 |
| Register-file path group, worst slack | reported at both corners | +0.211 ns setup slow, +0.100 ns hold fast | route-11, `make final-reports` |
| Clock-pin slew | at most 150 ps (sign-off, typical); 150 ps on every clock-tree pin in both modes (constraints) | all 6,814 clock-tree pins within 150 ps in `func` and `shift` at slow and fast; worst at slow: tree buffer input 138 ps, clock gate output 138 ps, SRAM clock 36 ps, flop clock 86 ps; worst at fast 81 ps; sign-off 58 ps at typical | route-11, `make final-clock-slew`, sign-off |
| Port registers near the mean clock arrival | sign-off window of 0.5 ns | 0.194 ns (core_clk, slow) | route-11 |
| Uncertainty, I/O delays, derates, modes | as specified | sdc, constrained, exceptions pass in func and shift | route-11 |
| Throughput | one burst per 2,176 cycles | 2,176 cycles, bit-exact | bench `case=workload` |
| Latency, last snapshot to last projected beat | at most 4,400 cycles | 2,888 nominal, 3,522 back to back | bench `case=workload`, `case=backtoback` |
| Bit-exact output | every beat | 12 of 12 runs pass, and on both netlists (gatesim) | route-11 sign-off |
| Coverage | 90% of lines and branches | 96.8% and 93.0% by the design's own twelve runs (release bars) | route-11 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 by the design's own runs (release bars) | route-11 sign-off |
| Cell count | about 31,000 | 29,812 logic cells | route-11 sign-off (size) |
| Outline | the L of 2,045.76 x 1,368.36 um, at most 2,800,000 um2 | 2,799,336 um2; 45.35% over the L at the floorplan, 50.15% routed | sign-off goals, `scripts/utilization.py` on route-11 |
| Full scan | 8 chains, no chain across domains | 7 chains of 561 to 562 core flops, 1 of 72 fabric flops; every chain returns its pattern in the routed database | route-11, `make final-scan` |
| Power on the workload | reported | 46.8 mW | route-11 sign-off (power) |
| Static IR drop | within 3% per rail, fed over the TopMetal1 pins | 0.09% | route-11 sign-off (ir) |
| Routing overflow | none | 0 on every layer | route-11 |
| DRC, LVS, antennas | clean | DRC passes (main rules; the release bars leave the extra rules out above 10,000 cells); LVS passes (SRAMs as the kit's black boxes); antenna passes | route-11 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | met; at the slow corner the worst slew is 0.559 of 0.595 ns (an SRAM data pin) and the worst capacitance 295.9 of 300 fF | route-11 sign-off (electrical) |
| Hand-off views | GDS, LEF with the L, Liberty slow and fast, netlist, SPEF, constraints that read alone | built by `make views`; the four constraint files read alone in OpenSTA with no unmatched name and a clean `check_setup`; models checked against the flat netlist and sign-off with 0 failures | route-11 (`make views`, `views-models`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars, nothing pending | route-11 (clean), and the checkout run on its layout |

## Release 1.0.1

**Release 1.0.1 is commit de8f00a, signed off (SIGNOFF PASS).** Its layout
is that of release 1.0, and every hand-off view is built by `make signoff`
from a clean checkout.

- Run route-11 is `make signoff THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--release`
  in a fresh clone of de8f00a with an empty build folder (03:00 to 04:56
  UTC, 115 min). It rebuilt route-10's layout: the placed, clock-tree,
  routed and final databases, the DEF, netlists, LEF, Liberty models and
  constraints have the same checksums, the SPEF files differ only in their
  date line, and the GDS has the same geometry in every cell. It ended
  **SIGNOFF PASS** with 29 checks passed, and lock, frozen, rebuilt,
  levels and faults not applicable (the lock compares only in the
  checkout). Every final report passed, the clock slew check and the
  integration figures among them (runs/route-11.rst).
- `signoff run signoff/goshenite.toml --release` on route-11's layout in
  the checkout, at commit de8f00a, ended **SIGNOFF PASS** with 30 checks
  passed, the lock and the record among them, and nothing pending
  (runs/route-11.rst).

Changes since release 1.0 (commit 54f5ec6), none of which moves the
layout, the RTL or the constraints' values:

- `make final-clock-slew` reads the worse of rise and fall slew at every
  clock-tree pin, found by walking each clock from its port, in `func` and
  `shift` at the slow and fast corners with sign-off's parasitics, and
  fails `make signoff` where a pin is over the constraints' 150 ps. It was
  seen to fail on route-11's layout against a 130 ps limit.
- `make proof-preload` proves the tracker's preload hazard term never true
  at RANK 1 and RANK 2 (PDR and k-induction on Z3), so mutant 102 is
  equivalent to the design in function mode. It runs in CI, with a planted
  property that must fail.
- `make final-integration` reads the integration notes' figures from the
  final layout, and the notes name it for each. The edge-distance table of
  the notes is corrected: the figures given at release 1.0 left out vias
  and the SRAMs' own shapes.
- The verification plan names the 26 equivalence points that rest on
  random simulation, with the cause of each.

The commits after de8f00a and before release 1.1 changed only documents
and run records.

## goshenite_r2: targets and results

`goshenite_r2` is the same RTL built at RANK 2 as a second level, with its
own top module, outline, views and sign-off configuration
(`signoff/goshenite_r2.toml`). Its ports, clocks, modes, budgets, macros
and register map are those of `goshenite`. Its RTL (commit 0a18abf) and
outline are frozen (plan, section RTL freeze at RANK 2). The first full
pass, run r2-route-2, left four misses, whose causes and fixes are given in
the plan (section Closure at RANK 2) and in runs/r2-route-3.rst. The
figures below come from run r2-eco-3, the closing layout, unless another
run is named.

| Target | Specification | Result | Run |
|---|---|---|---|
| Logic cells | estimate 39,000, at most 78,000 | 36,886 (46,983 cells with tie cells) | r2-eco-3 sign-off (size) |
| Outline | the frozen L of 2,177.28 x 1,451.52 um, die area at most 3,161,000 um2 | 3,160,365 um2 (goal met); 52.45% routed over the L | r2-eco-3 sign-off (goals), `make final-reports` |
| Setup, slow corner, extracted, 5% OCV | WNS >= 0 | +0.243 ns; register-file group +0.253 ns; fast corner +2.226 ns (group +4.702 ns) | r2-eco-3 sign-off, `make final-reports` |
| Hold, fast corner | >= 0 | +0.101 ns; register-file group +0.101 ns; slow corner +0.268 ns (group +0.338 ns) | r2-eco-3 sign-off, `make final-reports` |
| Clock-pin slew | 150 ps on every clock-tree pin, both modes and corners | all 9,548 clock-tree pins within 150 ps in `func` and `shift` at slow and fast; worst at slow: tree buffer input 137 ps, clock gate output 108 ps (the step gate's own output is no longer the worst), flop clock 126 ps, SRAM clock 36 ps; worst at fast 92 ps | r2-eco-3, `make final-clock-slew` |
| Capacitance, slew, fanout | the kit's limits | met; at the slow corner the worst slew is 0.572 of 0.595 ns (`cov_ram1.macro/A_DIN[30]`), the worst capacitance 57.69 of 64 fF (`snap_ram1.macro/A_DOUT[40]`), and every SRAM output is at most 57.69 fF (runs/r2-route-3.rst) | r2-eco-3 sign-off (electrical) |
| Throughput and latency | 2,176 cycles a burst; at most 4,400 | 2,176; 3,387 nominal, 4,021 over 32 bursts back to back (bound 4,084) | r2-eco-3 sign-off (bench) |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.4% and 98.6%; 27 of 30 and 18 of 20 by the design's own runs (release bars); mutant 3 proved equivalent; mutant 5 shown to change no used value (`make proof-bypass`), still a survivor of the draw | r2-eco-3 sign-off, `make proof-mutants` |
| Scan | 8 chains, no chain across domains | 7 chains of 737 to 738 core flops, 1 of 72 fabric flops, each returns its pattern in the routed database | r2-eco-3, `make final-scan` |
| Power, IR drop | reported; 3% per rail | 54.5 mW on the workload; 0.13% | r2-eco-3 sign-off |
| Routing | no overflow, clean | 0 overflow on every layer (35.55% of resources), 0 router violations | r2-route-3, r2-eco-3 sign-off (routing) |
| DRC, LVS, antennas | clean | pass (main rules, as for `goshenite`; SRAMs as the kit's black boxes) | r2-eco-3 sign-off |
| Pin edges | no inner net within 1 um of a pin edge | `make final-integration` passes: only the pins' own wires come within 1 um of the west, south and notch west edges, inside the 1.5 um keep-out's windows | r2-eco-3, `make final-integration` |
| Hand-off views | as for `goshenite` | built under `goshenite_r2` and checked; models against the flat netlist and sign-off with 0 failures | r2-eco-3, `make views`, `views-models` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** with the release bars in the checkout on r2-eco-3's layout (30 checks); the clean run r2-route-3 before that round failed electrical and record | r2-route-3 and the checkout |

## goshenite_eco1: targets and results

`goshenite_eco1` is `goshenite` with one functional change: a host write
granted in the last cycle of a step no longer sets CANCEL (interface
document, section Level goshenite_eco1). The change is a patch of a copy
of the released RTL and bench (`eco/`), and `rtl/` and `tb/` stay as
released. `make LEVEL=goshenite_eco1 signoff` rebuilds `goshenite`'s routed
database with its own flow, synthesizes the patched copy, carries the
fan-in cones of the 17 changed registers into the routed database with
every other cell held, and routes only what changed (runs/eco1.rst). Its
views keep the cell name `goshenite`, and its limits are those of
`goshenite` (`signoff/goshenite_eco1.limits.toml`). The figures below come
from run eco1-2, unless another run is named. Run eco1-2 is `make
LEVEL=goshenite_eco1 signoff THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--release`
in a fresh clone of commit 8e2635a (17:34 to 19:27 UTC, 112 min). It
rebuilt `goshenite`'s floorplan, placed, clock-tree, routed and final
databases with route-11's MD5 sums and its GDS with route-11's geometry,
and its ECO gave the layout of the checkout run eco1-1 bit for bit
(runs/eco1.rst). The layout is the candidate for release 1.2, which is not
named yet (section Status).

| Target | Specification or goal | Result | Run |
|---|---|---|---|
| New test of the change | fails on release 1.0.1, passes patched | fails on the released RTL with `CANCEL after a write to column 0 granted in the step's last cycle: read of 010 gave 00002000` (`make eco1-test-released`); passes on the patched RTL, on the patched synthesis and on the ECO's netlist | CI, eco1-2 sign-off (bench, gatesim) |
| Bench, coverage, mutants of the patched RTL | as for `goshenite` | 12 of 12 runs; 96.8% lines, 93.0% branches; 29 of 30 and 18 of 20 by the design's own runs | eco1-2 sign-off; CI (`make eco1-verify`) |
| RANK 2 runs of the patched RTL | pass | 4 of 4 (`make eco1-rank2`) | CI |
| Equivalence with the patched RTL | proved | `equiv` passes, final netlist against the patched synthesis | eco1-2 sign-off |
| Cells added | at most 140 (the full cone of 125 and 15 diodes) | 56 (55 of the cone, 1 fanout buffer) | eco1-2 sign-off (frozen, goals) |
| Cells moved, resized | 0 | 0 and 0; 44 dead gates removed, listed under `[frozen] except` | eco1-2 sign-off (frozen, goals) |
| Nets rerouted | at most 300 | 224 | eco1-2 sign-off (goals) |
| Ports, pins, pin order, outline, clock tree | kept | unchanged (frozen); the hand-off LEF has release 1.0.1's MD5 sum, and every pin, port and model arc is unchanged (`scripts/compare_views.py`, `make views-compare` on eco1-1) | eco1-2 |
| Setup, slow corner | WNS >= 0 | +0.211 ns, register-file group +0.211 ns (+0.211 and +0.211 ns before); fast +2.211 ns | eco1-2, `make final-reports` |
| Hold, fast corner | >= 0 | +0.092 ns over both modes; register-file group +0.100 ns (+0.100 before); slow +0.300 ns | eco1-2, `make final-reports` |
| Clock-pin slew, electrical, IR, DRC, LVS, antennas | as for `goshenite` | all pass; every clock-tree pin within 150 ps in both modes and corners | eco1-2 sign-off, `make final-clock-slew` |
| Scan | every chain | no flop added; `make final-scan` shifts every chain of the final database | eco1-2 |
| Hand-off views | as for `goshenite`, changes listed | built and checked as for `goshenite`; Liberty tables differ by at most 11 ps, the mean `core_clk` arrival by 1 ps (doc/integration.rst, section Level goshenite_eco1) | eco1-2, `make views`, `views-models`, `views-compare` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** with the release bars, 30 checks, every final report and view check passed; in the checkout at commit 19df78c on the same layout, 31 checks with the lock | eco1-2 |

## Status

Closed for every level:

- specification, bit-exact reference model and its cases, the review table
- full RTL at RANK 1, frozen at commit cfc9a18, with two changes listed in the plan (section RTL freeze): RANK 2 state tied to RANK 2, and the weakest row read as a constant at RANK 1
- no flop of RANK 2 state in the RANK 1 netlists (`scripts/rank2_registers.py`, in CI and `make final-reports`; it fails on trial c10's netlist with 50)
- testbench with twelve runs that reach the coverage bar alone, four further runs, RANK 2 runs (`make rank2`), mutants, the four-state simulation, coverage in CI
- constraints for `func` and `shift`, with a 150 ps limit on every clock pin and the register-file group in `constraints/regfile.sdc`
- the outlines frozen in the flow (`FLOORPLAN_DIE`)
- hand-off views with constraints per mode and corner that read alone in OpenSTA, and integration notes whose figures `make final-integration` reads from the final layout (doc/integration.rst)
- the slew at every clock-tree pin in both modes and at both corners, checked by `make final-clock-slew` in `make signoff`
- the preload hazard term proved never true at both ranks (`make proof-preload`, in CI)
- the repair stage holds every clock pin to the check's 150 ps and buffers every SRAM output within 8% of its capacitance limit, with sign-off's parasitics, and logs each SRAM's worst output (plan, section Closure at RANK 2)

Closed for `goshenite`: sign-off with the release bars in releases 1.0 (runs route-9 and route-10), 1.0.1 (route-11) and 1.1 (route-12, with route-11's checksums), and its layout rebuilt again with route-11's checksums inside run eco1-2.

Closed for `goshenite_eco1`:

- the CANCEL change, specified beside the old outcome (interface document, section Level goshenite_eco1), with a review row and a test that fails on release 1.0.1 and passes on the patched RTL and on the ECO's netlist
- the patched copy's bench, coverage, mutants and RANK 2 runs, in CI
- the ECO as a scripted stage from a clean checkout: 56 cells added, 44 removed, none moved or resized, 224 nets rerouted, against goals set from the full cone before the first ECO ran
- sign-off with the release bars from a clean checkout (run eco1-2, commit 8e2635a), every final report passed, the views checked and compared with release 1.0.1's, and the integration notes (doc/integration.rst, section Level goshenite_eco1)

Closed for `goshenite_r2`:

- its names in every view, the generated top level and bench, its cases and twelve runs, coverage and mutants in CI
- the register-file read at RANK 2 with its assertions, and the netlist of `goshenite` held to release 1.0.1's checksum in CI
- the RTL and outline freeze, and the die area as a locked goal
- the four misses of its first pass, each at its cause (plan, section Closure at RANK 2): the SRAM output capacitance, the step gate's slew (a `sg13g2_buf_4` after each large clock gate), inner nets along the pin edges (a 1.5 um routing keep-out with a window at each pin) and the record
- mutant 3 of its draw, proved equivalent to the design (`make proof-mutants`, in CI, with a planted twin that must time out and one that must give a counterexample)
- mutant 5 of its draw, shown to change no value that is used: `make proof-bypass` proves that write port 2's bypass on read port 2 is never selected while a preload or the store reads port 2, with five schedule invariants (8 properties by PDR, in CI, with a planted property that fails at step 6). The draw still counts it as a survivor, and the miter of the whole mutant (`make proof-mutant-5`) still times out
- sign-off with the release bars on the layout of run r2-eco-3 (SIGNOFF PASS, 30 checks), every final report passed, the record written from that layout

Open:

- `goshenite_r2` has no clean rebuild that signs off. The clean run of commit 2af14da (r2-route-3) failed one SRAM address pin's slew, and that of commit 66ac4d6 (r2-route-4) failed setup by -0.283 ns on one row-gate enable and the record on that figure. The layout of release 1.1 is r2-route-3's routed database after one more repair round in the checkout (r2-eco-3). The cause of r2-route-4's miss is that the repair stage timed the nets it created with no wire (EST-0027); the fix (`ECO_ESTIMATE`, commit 77d8d93) estimates each net that a round changes, and one round of it on a copy of r2-route-4's routed database gave +0.107 ns setup and +0.101 ns hold, and SIGNOFF PASS with the release bars in the checkout (run r4eco-1, runs/r2-route-4.rst). A clean run of the fix takes about three hours at seven threads and has not been made
- release 1.2 (`goshenite_eco1`) is not named, because it waits for that clean rebuild of release 1.1
- the test of `goshenite_eco1` shows the grant in the step's last cycle by the write's wait alone in run 12; the cycle is seen at the projector RAM macro only in run 16 and the RANK 2 run R4, which do not count at a release. A write in the last cycle of a floored step is specified but not tested, and the stored-entry reference is the design's own store of the same burst
- the repair stage of `goshenite_r2` leaves out the resizer's buffer removal, which crashed (signal 11 in `rsz::Resizer::stitchTrees`) once the resizer estimated changed nets
- the flow's wire estimate of Metal5 is 0.086 fF/um where sign-off extracts about 0.20 fF/um, mostly coupling (`scripts/layer_rc_fit.py` on r2-route-4 and route-12); no layer value was changed
- the repair stage keeps no database of each round, only the one it continues from (`6_final.odb`) and each round's sign-off parasitics
- `goshenite_r2`'s clock tree spreads 0.78 ns over its `core_clk` flops at the slow corner (0.795 ns in r2-route-4), against 0.37 ns in r2-route-2. Eight flops of lane 3 hang on a leaf net routed round the SRAM strips, with three repair repeaters on it; without them the spread is 0.380 ns (runs/r2-route-4.rst, section Clock tree). A regional buffer for the large gates' sinks is the change to try
- CI runs the derivative's synthesis and early sign-off but not its placement, for time
- the repair stage's violator lists miss a pin less than 1 fF over its capacitance limit; SRAM outputs are covered by the 8% margin, and a logic cell output is caught as the worst pin of the next round only (300.4 fF of 300 fF in the trial round on r2-route-2's layout)
- in `goshenite_r2` and release 1.0.1 of `goshenite`, a host write granted in the last cycle of a step sets CANCEL although the store was made (interface document, section Host writes during a step at RANK 2); `goshenite_eco1` changes it for `goshenite` only
- three mutants survive the release draw of `goshenite`. The preload hazard mutant (102) is proved equivalent to the design in function mode, so no test can catch it. `retry_q` inverted (30) is caught by all four RANK 2 runs, and the `proj_en` mutant (104) by a further bench only, which does not count at a release
- sign-off's rtl check rests 26 of 13,972 compare points of `goshenite` on 20,000 random cycles rather than a proof (a note; the check passes). Their causes are named in the verification plan (section Equivalence with the RTL)
- the comparison of `goshenite`'s hand-off LEF with those of its runs before route-9 was made outside the flow; `make LEVEL=goshenite_eco1 views-compare` compares the ECO level's views with `goshenite`'s
- the decode of the RANK 2 states (`ST_P` to `ST_QS`) stays in the RANK 1 netlist, as logic without registers of its own
- the kit's extra DRC rules are left out (`[decks] extra_rules = false`, as the release bars do above 10,000 cells)
- no level has metal fill, so every metal layer is below the kit's minimum density (doc/integration.rst)
- the specification's Metal5 straps over the core are left out (plan, section Floorplan)

## Tools

The project needs these installed tools, and copies none of their files:

- `signoff`, the sign-off command; only its SIGNOFF PASS signs the design off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 PDK (`$PDK_ROOT`)
- Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout
- SBY with ABC and Z3, for the formal proofs
- Python 3 with NumPy, and pytest, which `.ci/run` installs
- ImageMagick (`convert`), for the routed layout picture

## Build and test

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model's tests, checks that the committed cases match their
generator and that the derivative's top level and bench match their
sources (`make check-derived`), runs
`signoff run signoff/goshenite.toml --only lock,design,bench,coverage,mutants`
and the same for `signoff/goshenite_r2.toml`, the testbench at RANK 2 on the
released cases (`make rank2`), the four-state simulation, the preload hazard
proof (`make proof-preload`), the proof of the derivative's mutant 3 with
its planted twins and the bypass proof of mutant 5 with its planted
property (`make proof-mutants`), the bench, coverage and mutants of the
ECO level's patched copy (`make eco1-verify`), its RANK 2 runs (`make
eco1-rank2`), the new test failing on the released RTL (`make
eco1-test-released`), the flow of `goshenite` through global
placement with its constraint, macro, supply and floorplan checks, the
search for RANK 2 flops in its synthesized netlist, `signoff run --early` on
its placed database, and the comparison of its synthesized netlist with
release 1.0.1's checksum (`make netlist-check`). For the derivative it
runs synthesis and `signoff run --early` on the synthesized netlist, not its
placement: with `make LEVEL=goshenite_r2 ci-place` CI took 28 minutes
(23 minutes of steps) in a fresh clone, against an aim of 20. Without it
CI took 21 minutes in a fresh clone with an empty HOME (commit 77d8d93,
24 steps passed, beside other runs on the machine). The
derivative's floorplan, pin and scan checks run in `make LEVEL=goshenite_r2
place` and `make LEVEL=goshenite_r2 signoff`.

The main make targets are listed below.

| Target | Does |
|---|---|
| `make cases` | regenerate `tests/cases/` from the reference model, for both levels |
| `make derive`, `make check-derived` | write, or compare, `rtl/goshenite_r2.sv` and `tb/goshenite_r2_tb.sv` from the released top level and bench |
| `make netlist-check` | the synthesized netlist of `goshenite` against release 1.0.1's checksum, attribute lines left out |
| `make bench` | the testbench's twelve runs under `signoff` |
| `make mutants` | the mutant draw under `signoff` |
| `make xprop` | the four-state simulation in Icarus |
| `make coverage` | line and branch coverage under `signoff` |
| `make scan-shift` | the scan shift simulation through every chain of a placed or routed database |
| `make synth`, `make floorplan`, `make place` | the flow's stages, each saved as a database under `build/flow` |
| `make ci-place` | synthesis through global placement with the CI checks |
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree, routing and the GDS |
| `make eco` | the repair stage: up to four rounds (`ECO_ROUNDS`) of sign-off's parasitics, clock repeaters, buffers for SRAM outputs near their capacitance limit and, in `goshenite_r2`, for loads over their slew limit, then repair and routing, then the GDS again; it continues from the saved `6_final.odb` |
| `make views` | the hand-off views in `build/views`, each checked |
| `make rank2` | the testbench on the RTL built at RANK 2 |
| `make proof-preload` | the proof that the tracker's preload hazard term is never true, at RANK 1 and RANK 2, with a planted property that must fail |
| `make proof-mutants` | the proof that mutant 3 of the derivative's draw equals the design, with a planted twin that must not pass and one that must give a counterexample, and `make proof-bypass`: write port 2's bypass on read port 2 is never taken while port 2's data is read, with five schedule invariants and a planted property that must fail; `make proof-mutant-5` is the undecided proof of mutant 5 as a whole |
| `make eco1-src` | the patched copy of `rtl/` and `tb/` for `goshenite_eco1` in `build/eco1/src` |
| `make eco1-verify`, `make eco1-rank2`, `make eco1-test-released` | the patched copy's bench, coverage and mutants, its RANK 2 runs, and the new test on the released RTL, which must fail with the CANCEL message |
| `make LEVEL=goshenite_eco1 eco1-layout` | `goshenite`'s routed database, the patched synthesis, the cones (`scripts/eco_cone.py`) and the ECO on the routed database (`flow/functional_eco.tcl`), then the GDS and a picture of the new cells |
| `make LEVEL=goshenite_eco1 views-compare` | the ECO level's views against `goshenite`'s (`VIEWS_BASE_DIR`), failing if the abstract, a port or a model pin changed |
| `make final-clock-slew` | the slew at every clock-tree pin in `func` and `shift` at the slow and fast corners, failing where a pin is over the constraints' limit |
| `make final-integration` | the figures of the integration notes read from the final layout, its GDS, views and sign-off parasitics |
| `make final-reports` | utilization over the L, the register-file group, the clock tree and its slew, the worst paths by class, the scan shift, the four-state simulation, the search for RANK 2 flops, the models against sign-off and the integration figures, on the final layout |
| `make signoff` | all of the above from a clean checkout, then the whole `signoff run` and the final reports; `SIGNOFF_FLAGS=--release` applies the release bars |

Every target takes the level with `LEVEL=goshenite` (the default),
`LEVEL=goshenite_r2` or `LEVEL=goshenite_eco1`, which selects
`signoff/LEVEL.toml`, the flow settings (`flow/config.mk` or
`flow/LEVEL.mk`), `build/flow/.../LEVEL`, `build/signoff/LEVEL`, and
`build/views-LEVEL` and `build/final-LEVEL` for the other levels. A stage can be run in a
variant of its own with `FLOW_VARIANT=name`, and the flow's thread count is
pinned by `FLOW_CORES` (8 by default).

`build/` holds every result and is not committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the tracker's step, the floorplan and clocking
- `doc/interface.rst`: ports, registers, ordering rules and resets
- `doc/verification.rst`: the model, the cases and the testbench's runs
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `eco/`: the patch of `goshenite_eco1` and the patch of its test, applied to a copy of `rtl/` and `tb/`
- `runs/`: the run table and the records of runs that decided something
