=====================================================================
route-16, eco1-7, r2-route-8, s150-trial-10: release 1.4 from clean
=====================================================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit f43179d (``/var/cache/rel-15``) with an empty build folder,
nothing touched by hand. The target runs two chains side by side:
``goshenite`` and then ``goshenite_eco1`` at 8 threads (runs route-16 and
eco1-7), and ``goshenite_r2`` and then ``goshenite_s150`` at 7 threads
(runs r2-route-8 and s150-trial-10). The run started at 16:07 UTC on 28
December and ended at 18:39 UTC (152 min).

Its layouts repeat those of the first build of the repaired RTL, one
``make signoff SIGNOFF_FLAGS=--release`` of commit dfbdee3 in a fresh
clone (``/var/cache/rel-14``, 06:58 to 10:14 UTC): route-15, r2-route-7
and s150-trial-9, and of the ECO run eco1-6 at commit a01eb29. Between
dfbdee3 and f43179d the flow changed only in the ECO level's files
(``scripts/eco_cone.py``, ``flow/functional_eco.tcl``, ``flow/eco1.mk``)
and in a port cells step that no level sets, the sign-off configurations
gained the two benches of the repairs, and the record rows of commit f43179d were
written by ``signoff run --record`` on those layouts.

1. Summary
==========

The results are given in the following table, setup at the slow corner
and hold at the fast one, over both modes.

============== ======== ======== =========== ============================ ======================
Level          Setup    Hold     Clock slew  Sign-off, release bars       Final reports
============== ======== ======== =========== ============================ ======================
goshenite      +0.194   +0.095   140 ps      PASS, 29 checks              PASS (16:07 to 17:08)
goshenite_eco1 +0.199   +0.096   140 ps      PASS, 30 checks              PASS (17:08 to 17:38)
goshenite_r2   +0.375   +0.101   145 ps      PASS, 29 checks              PASS (16:07 to 17:38)
goshenite_s150 +0.129   +0.036   112 ps      PASS, 29 checks              FAIL (17:38 to 18:39)
============== ======== ======== =========== ============================ ======================

Every database, the DEF and the netlist of each level has the MD5 sum of
the run it repeats, and each GDS has the same geometry in every cell
(KLayout ``LayoutDiff``, 308, 308, 311 and 310 cells); the GDS files
differ in their time stamps. ``goshenite_s150`` failed two final reports,
its ``core_clk`` spread and the site check, which are open (README,
section Status), so it is not part of release 1.4. The make target ended with these lines:

.. code-block:: text

   goshenite: make exit 0; SIGNOFF PASS goshenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults; final reports PASS
   goshenite_eco1: make exit 0; SIGNOFF PASS goshenite_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults; final reports PASS
   goshenite_r2: make exit 0; SIGNOFF PASS goshenite_r2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults; final reports PASS
   goshenite_s150: make exit 2; SIGNOFF PASS goshenite_s150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults; final reports FAIL

Lock does not apply in a clone, since the locked files lie outside it.
``signoff run signoff/NAME.toml --release`` was then run for each level
on the release run's results, in checkouts at commit 4c227a5, whose
sign-off inputs are those of f43179d (the later commits change documents
only), with their ``build`` link on the clone's build folder and each run
with its own ``--out``, from 18:05 to 18:51 UTC:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS goshenite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS goshenite_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS goshenite_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS goshenite_s150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Their setup and hold figures equal the clean run's (0.19372, 0.19898,
0.37492 and 0.12943 ns; 0.095001, 0.095839, 0.1012 and 0.035898 ns).

2. route-16: goshenite
======================

``goshenite`` ran from 16:07 to 17:08 UTC (61 min). Its repair stage
printed route-15's lines: one round that routed 554 nets again, then
nothing to repair.

.. code-block:: text

   [INFO FLW-0961] before: setup WNS -0.127 TNS -0.360 slow, hold WNS -0.006 fast, 0 slew, 9 capacitance
   [INFO FLW-0962] 554 nets to route again
   [INFO FLW-0961] before: setup WNS 0.194 TNS 0.000 slow, hold WNS 0.095 fast, 0 slew, 0 capacitance
   [INFO FLW-0971] Nothing to repair
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FINAL REPORTS PASS goshenite

The outputs are set against route-15's in the following table.

=============== ================================ =================================
Output          MD5 in route-16                  Against route-15
=============== ================================ =================================
2_floorplan.odb 7b50383dc0008ddb76a5e2cc4de90c23 equal
3_place.odb     59a6fb033ebd8bc5f43026b1015e05e8 equal
4_cts.odb       584257f4b0ce9cca9bb6902b0b1d83ec equal
5_route.odb     e4c2f9bd5bac075141aad893d2d29999 equal
6_final.odb     e1b361a3683e6b8b2f3e115ef1cbd3e9 equal
6_final.def     f710045cbca15e2a302c78553b4aa510 equal
6_final.v       7ec7ca95f6198b44db6a8886fad6d81d equal
6_final.gds     7f4c6d6c406d468a0a43b6ecf553ab5e same geometry in all 308 cells
=============== ================================ =================================

Against route-14 of release 1.3, route-15 has 209 more logic cells
(30,021), setup +0.194 ns against +0.211 ns, hold +0.095 ns against
+0.091 ns, and 46.95 mW against 46.77 mW on the workload.

3. eco1-7: goshenite_eco1
=========================

``goshenite_eco1`` ran from 17:08 to 17:38 UTC (30 min). The cone step
found eco1-6's net and the stage added one cell:

.. code-block:: text

   ECO-CONE _24938_ gated (and) by host_regs.step_last gives all 17 registers their patched next state, 52 candidates, 36 proofs
   ECO-CONE 1 cells, 1 loads moved, 2 boundary points
   [INFO FLW-0990] 1 cells added, 0 register inputs and 1 other loads joined to them
   [INFO FLW-0994] 3 nets to route
   PASS  frozen       6 of 6 items passed, 181 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS goshenite_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   FINAL REPORTS PASS goshenite_eco1

=============== ================================ =================================
Output          MD5 in eco1-7                    Against eco1-6
=============== ================================ =================================
6_0_cones.json  2cec3e594d8a1956de8a2535f61d2393 equal
6_final.odb     9417c87c37396e1467700caaf03a6adb equal
6_final.def     64b62703d50b510b075dd63aff2d2616 equal
6_final.v       8c015d029837c92db46bee9b9d5897ae equal
6_final.gds     a3cc2182b170b1d6ce125be831b99e2c same geometry in all 308 cells
=============== ================================ =================================

The frozen figures are 1 cell added, none removed, moved or resized, and
98 nets rerouted. The register-file group reads +0.245 ns setup (slow)
and +0.100 ns hold (fast), the ``core_clk`` spread 0.376 ns, and the worst
of 6,732 clock pins 140 ps. The hand-off LEF equals route-16's apart from
comments.

4. r2-route-8: goshenite_r2
===========================

``goshenite_r2`` ran from 16:07 to 17:38 UTC (91 min). Its repair stage
printed r2-route-7's lines: two rounds that changed the layout (219 and 31
nets routed again), then nothing to repair.

.. code-block:: text

   [INFO FLW-0961] before: setup WNS 0.095 TNS 0.000 slow, hold WNS 0.052 fast, 0 slew, 0 capacitance
   [INFO FLW-0961] before: setup WNS 0.062 TNS 0.000 slow, hold WNS 0.097 fast, 0 slew, 0 capacitance
   [INFO FLW-0961] before: setup WNS 0.375 TNS 0.000 slow, hold WNS 0.101 fast, 0 slew, 0 capacitance
   [INFO FLW-0971] Nothing to repair
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS goshenite_r2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FINAL REPORTS PASS goshenite_r2

=============== ================================ =================================
Output          MD5 in r2-route-8                Against r2-route-7
=============== ================================ =================================
2_floorplan.odb 51017a7cfbc0bf14039fc246b89ce45b equal
3_place.odb     60fb370c249e43a57ea67a4fa824afa8 equal
4_cts.odb       78b6defd6db20b2a80cb5e31ceaab93b equal
5_route.odb     3be9cfcf3bdc5cb373cd5f0fd11283d0 equal
6_final.odb     f2ab180d6cb24123a19e75108cc46bd2 equal
6_final.def     b70186fd8cec224b88fee2962bbb54af equal
6_final.v       e3f15db5d719d30c7aa70cdb5b39e627 equal
6_final.gds     6cb8d5c511df208bf526c13829b2d530 same geometry in all 311 cells
=============== ================================ =================================

The level's targets are met: 45.46 mW on the workload (at most 48.5),
13.75 mW of clock power (at most 15.7), setup +0.375 ns (at least +0.10),
a ``core_clk`` spread of 0.366 ns (at most 0.45), the worst of 9,145
clock pins at 145 ps, and two repair rounds that changed the layout (at
most 2).

5. s150-trial-10: goshenite_s150
================================

``goshenite_s150`` ran from 17:38 to 18:39 UTC (61 min). Its repair stage
read setup +0.129 ns and hold +0.017 ns before the first round and found
nothing to repair, as in s150-trial-9. Sign-off passed with the release
bars, and two final reports failed:

.. code-block:: text

   SIGNOFF PASS goshenite_s150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock_spread: spread of core_clk is 0.437 ns, over the bound of 0.400 ns
   COMPARE-SITE FAIL 88 lines differ beyond the cell name
   FINAL REPORTS FAIL goshenite_s150

=============== ================================ =================================
Output          MD5 in s150-trial-10             Against s150-trial-9
=============== ================================ =================================
2_floorplan.odb f5489115107847367c4de892d7e2883d equal
3_place.odb     e20dfe688cf4880ae1d48de3b20e0dcb equal
4_cts.odb       11006b366d9c1a8bb0a1ef61184c27d2 equal
5_route.odb     052bde2472e7a203631edee7544c811d equal
6_final.odb     74b26992b685e6df2c2341aacdd81c54 equal
6_final.def     40a4f713100524bf814a78b372c8f535 equal
6_final.v       2553386e5372a6a5a465c5d7a94dd6b3 equal
6_final.gds     2799f80986ff6aaa0ff5db97a69059c8 same geometry in all 310 cells
=============== ================================ =================================

The spread comes from the tree's balance of its branches. The ungated
branch (1,732 flops) reaches its flops through about 12 balance buffers,
with a mean of 3.046 ns and a latest flop at 3.166 ns, while the step
gate's flops start at 2.729 ns:

.. code-block:: text

    Count  Minimum     Mean  Maximum  Gate
     1732    2.877    3.046    3.166  (none)
      960    2.930    3.010    3.117  register-file row gates (40)
      466    2.918    2.955    2.986  cov_lanes.lane_clock_gate.gate_cell
     1146    2.729    2.928    2.978  tracker.step_gate.gate_cell

In s150-trial-5, on the RTL before the repair and the same flow, the
spread was 0.369 ns. No change of the tree was tried on the repaired RTL.
The site check differs from ``goshenite``'s abstract of route-16 in the
antenna figures of 31 input pins and in obstructions that reach the east
and north edges, where ``goshenite``'s stop 10.08 and 10.71 um short;
the cause of the obstruction difference was not found. The level's record
row was written from s150-trial-9, and its other figures are in the
README.

6. Layouts
==========

The routed layouts of route-16 and r2-route-8 are ``runs/route.png`` and
``runs/r2-route-7.png``, and that of s150-trial-10 is
``runs/s150-trial-9.png``, each made by the flow's ``route-image`` step of
the run named in its file and equal in its databases to this run's.

.. image:: route.png
   :width: 600
   :alt: Routed layout of goshenite, runs route-15 and route-16
