=============================
Goshenite-RFN releases
=============================

.. sectnum::

Releases
========

Each release is one commit of the main branch, and each level in it is
signed off by ``signoff`` with the release bars on a layout that ``make``
rebuilds from that commit. The releases are given in the following table.
The records of the runs named here are in ``runs/``.

======= ======== =========================================== ==============================
Release Commit   Levels                                      Sign-off runs
======= ======== =========================================== ==============================
1.0     54f5ec6  ``goshenite``                               route-9, route-10
1.0.1   de8f00a  ``goshenite``                               route-11
1.1     45e7130  ``goshenite``, ``goshenite_r2``             route-12, r2-route-3, r2-eco-3
1.2     3260ac2  ``goshenite``, ``goshenite_eco1``,          route-13, eco1-3, r2-route-5
                 ``goshenite_r2``
1.3     414cdc2  ``goshenite``, ``goshenite_eco1``,          route-14, eco1-4, r2-route-6
                 ``goshenite_r2``
1.4     f43179d  ``goshenite``, ``goshenite_eco1``,          route-16, eco1-7, r2-route-8
                 ``goshenite_r2``
======= ======== =========================================== ==============================

Release 1.0
===========

Release 1.0 is commit 54f5ec6, which holds the figures recorded from run
route-9 and an empty pending list. Run route-10 is ``make signoff
THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--release`` in a fresh clone of that
commit with an empty build folder (22:24 to 23:59 UTC, 96 min). It ended
SIGNOFF PASS with 29 checks, every final report passed, and the repair
stage printed the lines of route-9 round for round (runs/route-10.rst).

Release 1.0.1
=============

Release 1.0.1 is commit de8f00a. Its layout is that of release 1.0, and
every hand-off view is built by ``make signoff`` from a clean checkout.

Run route-11 is ``make signoff THREADS=8 FLOW_CORES=8
SIGNOFF_FLAGS=--release`` in a fresh clone of de8f00a with an empty build
folder (03:00 to 04:56 UTC, 115 min). It rebuilt route-10's layout. The
placed, clock-tree, routed and final databases, the DEF, netlists, LEF,
Liberty models and constraints have the same checksums, the SPEF files
differ only in their date line, and the GDS has the same geometry in every
cell. It ended SIGNOFF PASS with 29 checks passed, with lock, frozen,
rebuilt, levels and faults not applicable, because the lock compares only
in the checkout. Every final report passed, the clock slew check and the
integration figures among them. ``signoff run signoff/goshenite.toml
--release`` on route-11's layout in the checkout, at de8f00a, ended
SIGNOFF PASS with 30 checks passed, the lock and the record among them
(runs/route-11.rst).

The changes since release 1.0 move neither the layout, the RTL nor the
constraints' values:

- ``make final-clock-slew`` reads the worse of rise and fall slew at every
  clock-tree pin in ``func`` and ``shift`` at the slow and fast corners,
  with sign-off's parasitics, and fails ``make signoff`` where a pin is
  over the constraints' 150 ps. It was seen to fail on route-11's layout
  against a 130 ps limit.
- ``make proof-preload`` proves the tracker's preload hazard term never
  true at RANK 1 and RANK 2 (PDR and k-induction on Z3), so mutant 102 is
  equivalent to the design in function mode. It runs in CI, with a planted
  property that must fail.
- ``make final-integration`` reads the integration notes' figures from the
  final layout. The edge-distance table of the notes was corrected,
  because the figures given at release 1.0 left out vias and the SRAMs'
  own shapes.
- The verification plan names the 26 equivalence points that rest on
  random simulation, with the cause of each.

The figures of ``goshenite`` at release 1.0.1 are given in the following
table, from run route-11 unless another run is named.

======================================== ====================================================================
Target                                   Result
======================================== ====================================================================
Setup, slow corner, extracted, 5% OCV    +0.211 ns (-0.275 ns before the repair stage)
Hold, fast corner, both modes            +0.091 ns
Register-file group                      +0.211 ns setup (slow), +0.100 ns hold (fast)
Clock-pin slew                           6,814 clock-tree pins within 150 ps; worst 138 ps (slow), 81 ps (fast)
Port registers near the mean arrival     0.194 ns of the 0.5 ns window (``core_clk``, slow)
Throughput, latency                      2,176 cycles a burst; 2,888 nominal, 3,522 back to back
Coverage                                 96.8% of lines, 93.0% of branches
Mutants                                  29 of 30 and 18 of 20
Logic cells                              29,812
Die area                                 2,799,336 um2 (45.35% over the L at the floorplan, 50.15% routed)
Scan                                     7 chains of 561 to 562 core flops, 1 of 72 fabric flops
Power, IR drop                           46.8 mW on the workload; 0.09%
Slew, capacitance                        0.559 of 0.595 ns; 295.9 of 300 fF (slow)
======================================== ====================================================================

Release 1.1
===========

Release 1.1 is commit 45e7130. It holds ``goshenite`` with release
1.0.1's layout and ``goshenite_r2`` signed off for the first time, on the
layout of run r2-eco-3. Each level was built by its own command, with the
thread count of its layout:

.. code-block:: text

   make signoff THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--release
   make LEVEL=goshenite_r2 signoff THREADS=7 FLOW_CORES=7 SIGNOFF_FLAGS=--release

The runs of the release are given in the following table.

============================ =====================================================================================
Run                          Result
============================ =====================================================================================
route-12                     ``make signoff``, level ``goshenite``, fresh clone of 2af14da (11:23 to 13:15 UTC).
                             SIGNOFF PASS, 29 checks, every final report passed; the databases, DEF and netlist
                             with route-11's MD5 sums, the GDS with route-11's geometry (runs/route-12.rst)
r2-route-3                   ``make LEVEL=goshenite_r2 signoff``, fresh clone of 2af14da (11:23 to 15:08 UTC).
                             SIGNOFF FAIL, 27 checks passed: one SRAM address pin over its slew limit
                             (``snap_ram0.macro/A_ADDR[3]``, 0.664 of 0.595 ns), the record and a stale pending
                             row; every final report passed (runs/r2-route-3.rst)
checkout, ``goshenite``      ``signoff run signoff/goshenite.toml --release`` on route-12's layout at 610d89f.
                             SIGNOFF PASS, 30 checks, the lock and the record among them
r2-eco-3, in the checkout    ``make LEVEL=goshenite_r2 eco FLOW_VARIANT=r3eco ECO_ROUNDS=1`` on r2-route-3's
                             routed database, then the views, the sign-off and the final reports, at ac0ab59.
                             SIGNOFF PASS, 30 checks, every final report passed
============================ =====================================================================================

``goshenite_r2`` was therefore signed off on a repair round made in the
checkout, not on a clean rebuild. Its figures at release 1.1 are given in
the following table, from r2-eco-3.

======================================== ====================================================================
Target                                   Result
======================================== ====================================================================
Setup, slow corner                       +0.243 ns; register-file group +0.253 ns; fast corner +2.226 ns
Hold, fast corner                        +0.101 ns; register-file group +0.101 ns
Clock-pin slew                           9,548 pins within 150 ps; worst 137 ps (slow), 92 ps (fast)
Logic cells                              36,886
Die area                                 3,160,365 um2 of the goal of 3,161,000 um2; 52.45% routed
Throughput, latency                      2,176 cycles a burst; 3,387 nominal, 4,021 back to back
Coverage, mutants                        99.4% and 98.6%; 27 of 30 and 18 of 20
Scan                                     7 chains of 737 to 738 core flops, 1 of 72 fabric flops
Power, IR drop                           54.5 mW; 0.13%
======================================== ====================================================================

After release 1.1 came the clean rebuild r2-route-4 (``make
LEVEL=goshenite_r2 signoff`` in a fresh clone of 66ac4d6, 16:31 UTC, at
sign-off by 19:27). It failed setup by -0.283 ns on one register-file
row-gate enable, and the record on that figure, with the other 27 checks
passed. Its repair stage had timed the nets that it created with no wire
(EST-0027), so its last round read +0.203 ns where sign-off found -0.283
ns. Commit 77d8d93 makes the repair stage of ``goshenite_r2`` estimate
each net that it changes (``ECO_ESTIMATE``), and one round of it on a copy
of r2-route-4's routed database gave +0.107 ns and SIGNOFF PASS in the
checkout (run r4eco-1, runs/r2-route-4.rst).

The level ``goshenite_eco1`` was signed off from a clean checkout in run
eco1-2 (``make LEVEL=goshenite_eco1 signoff`` in a fresh clone of 8e2635a,
17:34 to 19:27 UTC, 112 min): SIGNOFF PASS with 30 checks and every final
report passed. That run rebuilt ``goshenite``'s databases with route-11's
MD5 sums, and its ECO gave eco1-1's database bit for bit (runs/eco1.rst).

Release 1.2
===========

Release 1.2 is commit 3260ac2. It holds the three levels on the layouts of
one clean run of commit dcef92b, and adds to that commit only the record of
``goshenite_r2``'s figures written from its layout. The run is ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone of dcef92b with an empty
build folder, from 23:05 UTC on 26 December. With no ``LEVEL``, the target
builds ``goshenite`` and then ``goshenite_eco1`` at 8 threads, beside
``goshenite_r2`` at 7, and ends with one line for each level
(runs/release-1.2.rst). The results are given in the following table.

================== ========== ================================================================
Level              Run        Result
================== ========== ================================================================
``goshenite``      route-13   SIGNOFF PASS, 29 checks, every final report passed; databases,
                              DEF and netlist with route-11's MD5 sums (23:05 to 01:12 UTC)
``goshenite_eco1`` eco1-3     SIGNOFF PASS, 30 checks, every final report passed; the layout
                              of eco1-2 bit for bit (01:12 to 02:09 UTC)
``goshenite_r2``   r2-route-5 SIGNOFF FAIL on the record alone, 28 checks passed, every final
                              report passed; its databases to ``5_route.odb`` with r2-route-4's
                              sums. With the record written from its layout (commit 3260ac2),
                              SIGNOFF PASS with 30 checks in the checkout on the same layout
================== ========== ================================================================

Its changes since release 1.1 are these:

- ``goshenite_eco1``, the CANCEL change carried into ``goshenite``'s routed
  block as a scripted ECO, with its test in the design's own run 12, which
  covers a write in the last cycle of a step and of a floored step;
- ``make signoff`` with no ``LEVEL``, which rebuilds and signs off every
  level, and a repair stage that ``goshenite_eco1`` does not repeat;
- in the repair stage of ``goshenite_r2``, an estimate for each changed net
  (``ECO_ESTIMATE``), a buffer for each driver over its slew limit before
  the round, no second load buffer, and up to six rounds (records
  r2-route-4 and r2-trial-5);
- the bypass proof of mutant 5 of ``goshenite_r2``'s draw, the clock-tree
  reading scripts and the layer fit of extracted capacitance.

``goshenite``'s layout is that of releases 1.0 to 1.1, and ``goshenite_r2``'s
layout is new, with setup at +0.037 ns against +0.243 ns at release 1.1.

Release 1.3
===========

Release 1.3 is commit 414cdc2. Its run is ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of that commit with an empty
build folder, nothing touched by hand, from 15:43 to 17:48 UTC on 27
December (runs route-14, eco1-4 and r2-route-6, runs/release-1.3.rst).
Every level ended SIGNOFF PASS with the release bars and passed every
final report, ``goshenite_r2`` this time on the clean run's own layout
with no record-only exception. The results are given in the following
table.

================== ========== ================================================================
Level              Run        Result
================== ========== ================================================================
``goshenite``      route-14   SIGNOFF PASS, 29 checks, every final report passed; databases,
                              DEF and netlist with route-13's MD5 sums (15:43 to 17:13 UTC)
``goshenite_eco1`` eco1-4     SIGNOFF PASS, 30 checks, every final report passed; eco1-3's
                              databases, DEF and netlist with the same MD5 sums (17:13 to
                              17:48 UTC)
``goshenite_r2``   r2-route-6 SIGNOFF PASS, 29 checks, every final report passed; every
                              database from synthesis to ``6_final.odb``, the DEF and the
                              netlist with the MD5 sums of trial r2-trial-8, whose figures
                              the record holds (15:43 to 17:29 UTC)
================== ========== ================================================================

The GDS of each level has the same geometry as the earlier run's in every
cell (KLayout ``LayoutDiff``); the files differ in their time stamps. Lock
does not apply in a clone; in the checkout, ``signoff lock`` printed LOCK
PASS at commit 414cdc2, and the sign-off runs there on the clean run's
layouts are given in the run record.

Release 1.3 changes ``goshenite_r2`` alone: a clock tree built from its
loads (``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` branches), regional
buffers for the lane gate, register-file rows built by script with a root
and a spine for each half of a row, wire estimates fitted to sign-off's
extraction from the tree on, and repair rounds that go on until the
level's setup goal is read (plan, section Clock tree at RANK 2). Its
targets are goals in ``signoff/goshenite_r2.toml`` (power at most
48.5 mW, clock power at most 15.7 mW, setup at least +0.10 ns) and final
reports of ``make signoff`` (``core_clk`` spread at most 0.45 ns, clock
power by class). The figures against release 1.2 are given in the
following table.

=================================== ============ ============ ============
Figure                              r2-route-5   r2-route-6   Target
=================================== ============ ============ ============
Power on the workload               54.48 mW     46.32 mW     48.5 mW
Clock network power                 22.44 mW     14.39 mW     15.7 mW
Setup, slow corner                  +0.037 ns    +0.252 ns    +0.10 ns
``core_clk`` spread, slow, func     0.708 ns     0.316 ns     0.45 ns
Clock-pin slew, worst               147 ps       150 ps       150 ps
Hold, fast corner                   +0.101 ns    +0.098 ns    0 ns
Repair rounds that changed the      4            1            2
layout
=================================== ============ ============ ============

The spread target took three attempts. Trial r2-trial-6 (one spine for
each row) met every target but the spread, 0.605 ns; trial r2-trial-7 (a
spine for each half under one root) reached 0.476 ns; trial r2-trial-8 (a
root and a spine for each half) met it at 0.316 ns, and the release run
repeated that trial's layout (runs/r2-trial-6.rst to runs/r2-trial-8.rst).
``goshenite`` and ``goshenite_eco1`` keep their layouts and the platform's
wire estimate. The resizer's buffer removal stays left out of the repair
stage of ``goshenite_r2``, and the repair stage's clock repeaters still
take sinks by distance rather than by branch (README, section Status).

Release 1.4
===========

Release 1.4 is commit f43179d. Its run is ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of that commit with an empty
build folder, nothing touched by hand, from 16:07 to 18:39 UTC on 28
December (runs route-16, eco1-7, r2-route-8 and s150-trial-10,
runs/release-1.4.rst). The results are given in the following table.

================== ============= ================================================================
Level              Run           Result
================== ============= ================================================================
``goshenite``      route-16      SIGNOFF PASS, 29 checks, every final report passed; databases,
                                 DEF and netlist with route-15's MD5 sums
``goshenite_eco1`` eco1-7        SIGNOFF PASS, 30 checks, every final report passed; eco1-6's
                                 database, DEF and netlist with the same MD5 sums
``goshenite_r2``   r2-route-8    SIGNOFF PASS, 29 checks, every final report passed; databases,
                                 DEF and netlist with r2-route-7's MD5 sums
``goshenite_s150`` s150-trial-10 SIGNOFF PASS, 29 checks; final reports failed
                                 on the ``core_clk`` spread (0.437 ns) and the site
                                 check; s150-trial-9's databases; not released
================== ============= ================================================================

Release 1.4 repairs two defects of the RTL that every level elaborates.
The ingest samples ENABLE once, as the port accepts beat 0, and that
sample decides the burst's hold at beat 127, its bank writes and BUSY,
which counts from the acceptance. Before, a second sample as beat 0 left
the input slice let a burst whose channel was disabled at acceptance be
projected, up to 4,935 cycles after its last snapshot. The host port
loads no payload while its slave is held in fabric reset, so a held
transfer can no longer replace the address of an access in flight. Two
further benches, ``enable_sample_tb`` and ``host_cut_tb``, fail on release
1.3's RTL and pass on release 1.4's, at every level (verification plan).

Every level was laid out again from synthesis, and the CANCEL change of
``goshenite_eco1`` is carried into route-15's database as one
``sg13g2_nor2b_1`` on one net, which the ECO script finds and proves by
SAT (run record eco1). The release guard and the netlist checksums follow
release 1.4. ``goshenite_s150`` is not in release 1.4, because two of its
targets are not met, the abstract against ``goshenite``'s and the
``core_clk`` spread (README, section Status).

