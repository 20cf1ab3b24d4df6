=================================================================
route-14, eco1-4, r2-route-6: release 1.3, every level from clean
=================================================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 414cdc2 (``/var/cache/rel-13``) with an empty build folder,
nothing touched by hand. With no ``LEVEL`` the target runs two chains side
by side: ``goshenite`` and then ``goshenite_eco1`` at 8 threads (runs
route-14 and eco1-4), and ``goshenite_r2`` at 7 threads (run r2-route-6).
The run started at 15:43 UTC on 27 December and ended at 17:48 UTC
(125 min).

Commit 414cdc2 holds the flow of commit e3e1867, at which the trial
r2-trial-8 ran; the later commits change only documents and the record of
``goshenite_r2``, which was written from r2-trial-8's layout (record
r2-trial-8).

Summary
=======

Every level ended SIGNOFF PASS with the release bars and passed every
final report, and every database that the release must repeat has the
MD5 sum of the run it must repeat. The results are given in the following
table, setup at the slow corner and hold at the fast one, over both modes.

============== ======== ======== =========== ============================ ===================
Level          Setup    Hold     Clock slew  Sign-off                     Time (UTC)
============== ======== ======== =========== ============================ ===================
goshenite      +0.211   +0.091   138 ps      PASS, 29 checks              15:43 to 17:13
goshenite_eco1 +0.211   +0.092   138 ps      PASS, 30 checks              17:13 to 17:48
goshenite_r2   +0.252   +0.098   150 ps      PASS, 29 checks              15:43 to 17:29
============== ======== ======== =========== ============================ ===================

Lock is not applicable in a clone, since the locked files lie outside it.
``signoff lock`` in the checkout at commit 414cdc2 printed ``LOCK PASS``
(0 of 14 locked files missing or changed, 0 pending rows off the locked
list). ``signoff run signoff/NAME.toml --release`` was then run in the
checkout at that commit, whose working tree differed only in documents
being written, for each level, on the clean run's results (the
checkout's ``build`` link pointed at the clone's build folder, each run
with its own ``--out`` under ``/var/cache/co13``, at 4, 4 and 7 threads),
from 17:50 to 18:08 UTC:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS goshenite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS goshenite_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS goshenite_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Their figures equal the clean run's (setup 0.21059, 0.21057 and 0.25203
ns; hold 0.091451, 0.092055 and 0.097629 ns).

The make target ended with these lines:

.. code-block:: text

   goshenite: make exit 0; SIGNOFF PASS goshenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults; final reports PASS
   goshenite_eco1: make exit 0; SIGNOFF PASS goshenite_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults; final reports PASS
   goshenite_r2: make exit 0; SIGNOFF PASS goshenite_r2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults; final reports PASS

route-14: goshenite
===================

``goshenite`` ran from 15:43 to 17:13 UTC (90 min). Its repair stage
printed route-13's lines round for round (setup -0.275 ns before the first
round, +0.211 ns before the third, which found nothing to repair), and it
ended SIGNOFF PASS and passed every final report:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 724 s
   PASS  drc          3 of 3 items passed, 758 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS
   XPROP PASS
   final-integration PASS: 0 failures
   FINAL REPORTS PASS goshenite

The databases were compared with route-13's, from release 1.2's build
folder (``/var/cache/rel-12``) and runs/release-1.2.rst. The results are
given in the following table.

=============== ================================ =================================
Output          MD5 in route-14                  Against route-13
=============== ================================ =================================
2_floorplan.odb a038a1129e2829be4cca1f1ec24c21e8 equal
3_place.odb     3978f6ac374b4d874b4b9ad0440be0dd equal
4_cts.odb       18d0412beff54bb578ac667c726b1e1e equal
5_route.odb     5f85f995352b5c7a77e7016dbb8099de equal
6_final.odb     8ae8981dcf646c416b99155bcf8f7ed0 equal
6_final.def     96095c7ebe245b65d84c8a95a556cdb7 equal
6_final.v       0542f91a94e8149bc44de4f8e6d52a98 equal
6_final.gds     ad0f0ac8cada6a63b7560a61046906be same geometry in all 309 cells
                                                 (KLayout ``LayoutDiff``); the
                                                 file differs in its time stamps
=============== ================================ =================================

eco1-4: goshenite_eco1
======================

``goshenite_eco1`` started when ``goshenite``'s final reports had passed,
at 17:13 UTC, and ended at 17:48 UTC (35 min). ``eco1-base``
found goshenite's repair stage finished on its routed database and left
it. It ended SIGNOFF PASS with the release bars and passed every final
report:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 211 s
   PASS  lvs          12 of 12 items passed, 740 s
   PASS  drc          3 of 3 items passed, 768 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   views_models done: 0 failures
   final-integration PASS: 0 failures
   FINAL REPORTS PASS goshenite_eco1

The outputs are given in the following table.

=============== ================================ =================================
Output          MD5 in eco1-4                    Against eco1-3
=============== ================================ =================================
6_final.odb     bd7b79efb38dfa52f416a8564859f3a9 equal
6_final.def     3f8984213c1d064f7dd65ce25d22ae8a equal
6_final.v       8e52ac8df67f9c213bffddd63a0c9d63 equal
6_final.gds     4b27923d6cde6a895391cbd492046278 same geometry in all 309 cells;
                                                 the file differs in its time
                                                 stamps
=============== ================================ =================================

r2-route-6: goshenite_r2
========================

``goshenite_r2`` ran from 15:43 to 17:29 UTC (106 min), from synthesis
on. Its synthesized, placed, clock-tree and routed databases have the MD5
sums of r2-trial-8 and of the clone that repeated it (record r2-trial-8).
The repair stage printed r2-trial-8's lines: one round that gave row 14's
west root net one repeater (worst sink slew 0.151 ns, 830 um along the
wire) and 30 hold buffers and routed 199 nets again, with setup +0.253 ns
and hold +0.100 ns estimated, then a round that read +0.252 ns and
+0.098 ns from sign-off's extraction and found nothing to repair
(``FLW-0971``).

It ended SIGNOFF PASS with the release bars, this time on the clean run's
own layout and with no record-only exception, and passed every final
report:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 133 s
   PASS  clocks       16 of 16 items passed, 251 s
   PASS  power        4 of 4 items passed, 474 s
   PASS  lvs          12 of 12 items passed, 835 s
   PASS  drc          3 of 3 items passed, 899 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite_r2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   Bound: spread at most 0.450 ns, met
   Bound: total at most 15.700 mW, met
   FINAL REPORTS PASS goshenite_r2

Sign-off's figures in its ``report.json`` equal those of the record
written from r2-trial-8 (runs/signoff.csv): setup 0.252029 ns, hold
0.097629 ns, power 46.324 mW, cell area 783,042 um2 and wire
3,694,810 um. The release's targets are given in the following table.

=================================== ============ ============ ============
Figure                              r2-route-5   r2-route-6   Target
=================================== ============ ============ ============
Power on the workload               54.48 mW     46.32 mW     48.5 mW
Clock network power                 22.44 mW     14.39 mW     15.7 mW
Setup, slow corner                  +0.037 ns    +0.252 ns    +0.10 ns
``core_clk`` spread, slow, func     0.708 ns     0.316 ns     0.45 ns
Clock-pin slew, worst               147 ps       150 ps, 0 of 150 ps
                                                 9,260 over
Hold, fast corner                   +0.101 ns    +0.098 ns    0 ns
Repair rounds that changed the      4            1            2
layout
``core_clk`` mean insertion, slow   3.390 ns     3.491 ns     --
Cell area                           810,191 um2  783,042 um2  --
Die area                            3,160,365    3,160,365    3,161,000
=================================== ============ ============ ============

The clock spread report gives the ``core_clk`` flops between 3.335 and
3.651 ns (mean 3.491 ns). The clock power by class, from sign-off's power
by instance (``build/final-goshenite_r2/clock_power.rpt``), is 4.127 mW in
430 leaf buffers, 6.824 mW in 382 tree buffers, 1.853 mW in 78 balance
buffers and 1.588 mW in the other 1,118 cells (clock gates, dummy loads,
the root, trunks, SRAM drivers and the row subtrees), 14.392 mW in all,
31.1% of the block's 46.324 mW. The worst clock pin is the input of a
lane-gate tree buffer in the arm's east column
(``clkbuf_5_8__f_...arm_column_3_net_regs/A``), 0.150 ns at the slow
corner in both modes, which the report counts as not over the limit. The
scan shift passed in all eight chains (7 core chains of 737 to 738 flops,
1 fabric chain of 72).

The outputs are given in the following table.

=============== ================================ =================================
Output          MD5 in r2-route-6                Against r2-trial-8
=============== ================================ =================================
1_synth.odb     476bbd39a31f72658026fd87a2ebf856 equal (the clone that repeated it)
2_floorplan.odb e515a1ac11f1e9579daef55b974f5c79 equal
3_place.odb     63bfe7a0829a8fc795c2fbba38ae0c87 equal
4_cts.odb       361704d8459cb4c04a00743a43abd1dc equal
5_2_route.odb   fad846bb39b2820974ece2872a220108 equal
5_route.odb     d01819a7fefbba232b8f191a197f63a5 equal
6_final.odb     f09ceea7ad546f2a1c8bd53e95f378bf equal
6_final.def     2910b9a504d0c30e4bcb5d285558cd68 equal
6_final.v       6204fc2b2aebd7872f6d45c1552fc80a equal
6_final.gds     869f42395bca711356c181b14d7d2194 same geometry in all 310 cells
                                                 against r2-trial-8's GDS
                                                 (d2736b97...); the file
                                                 differs in its time stamps
=============== ================================ =================================

r2-trial-8's record listed its GDS's MD5 among the sums the release run
must give. A GDS holds the time of its writing in each structure, so that
sum cannot repeat; the two files have the same size and differ in 1,866
bytes, and KLayout's ``LayoutDiff`` found the same geometry in every cell,
as for the GDS of the other levels at release 1.2.

What was not checked
====================

- The GDS of every level was compared with the earlier run by geometry,
  not by checksum, because the files hold time stamps.
- ``5_1_grt.odb`` of ``goshenite_r2`` was not compared, since it differs
  between clones in bytes that hold no design change (record r2-trial-8).
- The hand-off views of this run were checked by their own targets and by
  ``make final-reports``, and not compared file by file with earlier runs.
- Lock is not applicable in the clone. It passed in ``signoff lock`` and
  in the sign-off runs in the checkout named above, which read the clean
  run's results through the checkout's build link; the final reports were
  not run again in the checkout.

Layout
======

The routed layout of ``goshenite_r2`` from r2-route-6 is drawn below, as
``make route-image`` wrote it in the run.

.. image:: r2-route-6.png
   :alt: Routed layout of goshenite_r2, run r2-route-6
