=================================================================
route-13, eco1-3, r2-route-5: release 1.2, every level from clean
=================================================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit dcef92b with an empty build folder, nothing touched by
hand. With no ``LEVEL`` the target runs two chains side by side:
``goshenite`` and then ``goshenite_eco1`` at 8 threads (runs route-13 and
eco1-3), and ``goshenite_r2`` at 7 threads (run r2-route-5). Its order was
read with ``make -n signoff`` before the run, in the checkout: the finish
and repair stages, the views, the sign-off and the final reports of
``goshenite``, then ``goshenite_eco1``'s ECO layout with ``eco1-base``
testing for goshenite's finished repair stage, then its views, sign-off
and final reports, and beside them the same steps of ``goshenite_r2``. The
run started at 23:05 UTC on 26 December and ended at 02:57 UTC (232 min).

Commit dcef92b differs from commit ab64590, at which the trial r2-trial-5
ran, in the target itself, the repair-stage change that the trial led to
(record r2-trial-5) and the test of a write in a floored step's last cycle
in ``goshenite_eco1``'s bench (verification plan, section Floored step).

Summary
=======

The results are given in the following table, setup at the slow corner and
hold at the fast one, over both modes, with the register-file group in
parentheses.

============== ================= ================= =========== ===========================
Level          Setup (group)     Hold (group)      Clock slew  Sign-off
============== ================= ================= =========== ===========================
goshenite      +0.211 (+0.211)   +0.091 (+0.100)   138 ps      PASS, 29 checks
goshenite_eco1 +0.211 (+0.211)   +0.092 (+0.100)   138 ps      PASS, 30 checks
goshenite_r2   +0.037 (+0.037)   +0.101 (+0.101)   147 ps      FAIL on the record alone;
                                                               PASS, 30 checks, in the
                                                               checkout with its record
============== ================= ================= =========== ===========================

The fast-corner setup is +2.210 ns for ``goshenite`` (group +4.632 ns),
+2.211 ns for ``goshenite_eco1`` (+4.632 ns) and +2.226 ns for
``goshenite_r2`` (+4.629 ns). The slow-corner hold is +0.298, +0.300 and
+0.318 ns (groups +0.351, +0.351 and +0.340 ns). Every final report of
every level passed. The die areas are 2,799,336, 2,799,336 and 3,160,365
um2.

route-13: goshenite
===================

``goshenite`` ran from 23:05 to 01:12 UTC (127 min) and ended SIGNOFF PASS
with the release bars and every final report passed:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 1197 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS
   XPROP PASS
   PASS 0 flops of RANK 2 state among 4005 flops in .../goshenite/base/6_final.v
   check_lef PASS: 0 failures
   views_models done: 0 failures
   final-integration PASS: 0 failures
   FINAL REPORTS PASS goshenite

The 29 checks passed are design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals and record. The repair
stage printed route-11's lines round for round (setup -0.275 ns before the
first round, nothing to repair in the third).

The databases were compared with those of route-11 and route-12, whose
sums the records give. The results are given in the following table.

=============== ================================ ===========================
Output          MD5 in route-13                  Against route-11
=============== ================================ ===========================
2_floorplan.odb a038a1129e2829be4cca1f1ec24c21e8 equal
3_place.odb     3978f6ac374b4d874b4b9ad0440be0dd equal
4_cts.odb       18d0412beff54bb578ac667c726b1e1e equal
5_route.odb     5f85f995352b5c7a77e7016dbb8099de equal
6_final.odb     8ae8981dcf646c416b99155bcf8f7ed0 equal
6_final.def     96095c7ebe245b65d84c8a95a556cdb7 equal
6_final.v       0542f91a94e8149bc44de4f8e6d52a98 equal
6_final.gds     96fe7fad7b2ef9966f26467b96c9e76f same geometry in all 309 cells
                                                 against route-12's GDS
                                                 (KLayout ``LayoutDiff``);
                                                 the file differs in its
                                                 time stamps
=============== ================================ ===========================

eco1-3: goshenite_eco1
======================

``goshenite_eco1`` started when ``goshenite``'s final reports had passed,
at 01:12 UTC, and ended at 02:09 UTC (57 min). ``eco1-base`` found
goshenite's repair stage finished on its routed database and left it:

.. code-block:: text

   eco1-base: goshenite's repair stage has finished on its routed database

It ended SIGNOFF PASS with the release bars and every final report passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 340 s
   PASS  lvs          12 of 12 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 1206 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   views_models done: 0 failures
   final-integration PASS: 0 failures
   FINAL REPORTS PASS goshenite_eco1

Its bench held the new floored-step phase in run 12, on the RTL and on
both netlists (bench 16 of 16, gatesim 24 of 24). The ECO's figures are
those of eco1-2: 56 cells added, 44 removed, none moved or resized and
224 nets rerouted. The outputs are given in the following table.

=============== ================================ ===========================
Output          MD5 in eco1-3                    Against eco1-2
=============== ================================ ===========================
6_final.odb     bd7b79efb38dfa52f416a8564859f3a9 equal
6_final.def     3f8984213c1d064f7dd65ce25d22ae8a equal
6_final.v       8e52ac8df67f9c213bffddd63a0c9d63 equal
6_final.gds     83d7e5c1173ce341ce9098aac3e25129 same geometry in all 309 cells;
                                                 the file differs in its time
                                                 stamps
=============== ================================ ===========================

r2-route-5: goshenite_r2
========================

``goshenite_r2`` ran from 23:05 UTC. Its databases up to the routed one
have r2-route-4's MD5 sums, so its repair stage started from the database
of trial r2-trial-5, and took the changed stage of commit dcef92b from its
first round. The rounds are given in the following table, read as in the
trial.

===== ============= ============ ===== ============== =========== =====================
Round Setup before  Hold before  Slew  Drivers, loads Nets routed Setup after, estimated
===== ============= ============ ===== ============== =========== =====================
1     -1.218 ns     -0.020 ns    71    36, 42         1,871       +0.206 ns
2     -0.246 ns     +0.081 ns    0     1, 0           74          +0.215 ns
3     -0.174 ns     +0.101 ns    0     0, 0           20          +0.216 ns
4     +0.037 ns     +0.101 ns    0     --             --          nothing to repair
===== ============= ============ ===== ============== =========== =====================

Round 1 gave 36 drivers a buffer against 7 in the trial, because the
drivers over their slew limit before the round were kept. The fourth round
found nothing to repair and ended the stage at 02:03 UTC. The estimate
after each round was still 0.18 to 0.45 ns more optimistic than the next
extraction, on the row-gate enables that run on Metal5.

Sign-off with the release bars failed only the record, whose setup figure
had been written from r2-eco-3's layout:

.. code-block:: text

   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1278 s
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.037191, recorded as 0.24342 (within 0.15)
   SIGNOFF FAIL goshenite_r2 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The worst setup path, +0.037 ns, runs from ``track_file[5]`` to the clock
gate enable of register-file row 27, and the worst hold, +0.101 ns, ends
at a scan input of ``sequencer.write2_data[2]``.

The record was then written from this layout in the checkout (``signoff
run signoff/goshenite_r2.toml -D results=<the run's results> --record
--only design,size,bench,placement,routing,parasitics,power,slack,corners,clocks,sdc,constrained,exceptions``,
commit 3260ac2), which moved setup to 0.037191 ns, hold to 0.101454 ns,
the cell area to 810,191 um2, the power to 54.48 mW and the wire length to
3,682,692 um. ``signoff run signoff/goshenite_r2.toml --release`` in the
checkout at that commit, on the same layout, ran from 02:21 to 02:43 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          12 of 12 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 1282 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every final report passed in the clean run: all 9,546 clock-tree pins
within 150 ps in both modes and corners (worst 147 ps at the slow corner,
a leaf buffer input under the lane clock gate, and 103 ps at the fast
one), the scan shift through 7 core chains of 737 to 738 flops and one
fabric chain of 72, the four-state run, the models against sign-off (0
failures) and the integration figures (0 failures). The register-file
report gives the slack at both corners with sign-off's parasitics, in ns,
in the following table.

====== ====== ============ ====== ===========
Corner Setup  Setup, group Hold   Hold, group
====== ====== ============ ====== ===========
slow   +0.037 +0.037       +0.318 +0.340
fast   +2.226 +4.629       +0.101 +0.101
====== ====== ============ ====== ===========

The die area is 3,160,365 um2, within the goal of 3,161,000 um2, 52.52%
routed over the L, and the power 54.48 mW, of which 22.44 mW is the clock
network. The make target ended with these lines at 02:57 UTC (232 min):

.. code-block:: text

   goshenite: make exit 0; SIGNOFF PASS goshenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults; final reports PASS
   goshenite_eco1: make exit 0; SIGNOFF PASS goshenite_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults; final reports PASS
   goshenite_r2: make exit 2; SIGNOFF FAIL goshenite_r2 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults; final reports PASS

The outputs are given in the following table.

=============== ================================ ===========================
Output          MD5 in r2-route-5                Against r2-route-4
=============== ================================ ===========================
2_floorplan.odb e515a1ac11f1e9579daef55b974f5c79 equal
3_place.odb     63bfe7a0829a8fc795c2fbba38ae0c87 equal
4_cts.odb       8a5b5f12798362161234fe3877a6ac1d equal
5_route.odb     d4b612b5deb1c9b0248abb9b65bde6e7 equal
6_final.odb     c708857b76a2955cbd0e8e80948f5782 differs: the changed repair stage
6_final.gds     37538d77f2fcbedcc10ef47940b7b547 differs: the changed repair stage
=============== ================================ ===========================

What was not checked
====================

- The clean run's verdict for ``goshenite_r2`` is SIGNOFF FAIL on the
  record alone. Its layout is signed off by the checkout run on the same
  database, as the release procedure allows.
- The GDS of ``goshenite`` and ``goshenite_eco1`` were compared with the
  earlier runs by geometry, not by checksum, because the files hold time
  stamps.
- The hand-off views of this run were checked by their own targets and by
  ``make final-reports``, and not compared file by file with earlier runs.

Layout
======

The routed layout of ``goshenite_r2`` from r2-route-5 is drawn below, as
``make route-image`` wrote it in the run.

.. image:: r2-route-5.png
   :alt: Routed layout of goshenite_r2, run r2-route-5
