=================================
route-10: release 1.0, signed off
=================================

Run route-10 is ``make signoff THREADS=8 FLOW_CORES=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 54f5ec6, which holds
the figures recorded from route-9 and an empty pending list. It started
with an empty build folder at 22:24 UTC and ended at 23:59 UTC (96 min)
with exit status 0. This commit and its layout are release 1.0.

Results
=======

Sign-off with the release bars passed every check that applies. The lock
is not applicable in a clone. The final reports passed, and so did the
checks of every hand-off view.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   check_lef PASS: 0 failures
   SCAN PASS
   PASS 0 flops of RANK 2 state among 4005 flops in .../6_final.v
   XPROP PASS
   views_models done: 0 failures

The repair stage printed the lines of route-9, round for round, and ended
with nothing to repair in its third round.

Rebuild
=======

The outputs of route-10 were compared with those of route-9 as files. The
results are given in the following table.

=================================== ==============================================
Output                              Against route-9
=================================== ==============================================
``5_route.odb``, ``6_final.odb``,   identical (MD5)
``6_final.def``, ``6_final.v``
Hand-off LEF, netlists, both        identical (``cmp``)
Liberty models, four SDC files
``6_final.spef``, both view SPEF    identical but for the ``*DATE`` line
files
``goshenite.gds``                   same geometry in all 309 cells (KLayout's
                                    ``LayoutDiff``); the files differ in the time
                                    stamps of their records
Path classes, register-file paths   identical reports
Sign-off figures                    89 of the 90 figures in report.json equal,
                                    all but the rtl check's simulation time
=================================== ==============================================

The sign-off run ``signoff run signoff/goshenite.toml --release -j 4`` on
route-9's layout, in the checkout at commit 54f5ec6, ended SIGNOFF PASS
with 30 checks passed, the lock among them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures against the README
==========================

The README's table of targets gives the figures of route-10. They are set
against the run's reports in the following table.

============================================ ============ ===============================
Figure                                       README       route-10 report
============================================ ============ ===============================
Setup at slow, sign-off (ns)                 +0.211       0.210593 (report.json)
Hold at fast, sign-off (ns)                  +0.091       0.091451 (report.json)
Register-file group, setup slow, hold fast   +0.211,      0.211, 0.100
(ns)                                         +0.100       (``6_final_regfile_paths.rpt``)
Logic cells                                  29,812       29812 (size)
Die area (um2)                               2,799,336    2.7993e+06 (goals)
Utilization over the L, routed               50.15%       50.15 % (``utilization.rpt``)
Power on the workload (mW)                   46.8         46.77 (power)
Static IR drop, worst rail                   0.09%        0.093167 % (ir)
Coverage, lines and branches                 96.8%, 93.0% 96.831 %, 92.976 % (coverage)
Mutants, all and control                     29/30, 18/20 29 of 30, 18 of 20 (mutants)
Scan chains                                  7 x 561-562, 7 x 561-562, 1 x 72 (scan shift)
                                             1 x 72
============================================ ============ ===============================

Not checked
===========

The kit's extra DRC rules were not run, as the release bars leave them
out above 10,000 cells, and density was not checked. The SRAMs are the
kit's black boxes in DRC and LVS. The rtl check rests 26 of 13,972 compare
points on 20,000 random cycles. Three mutants survive the draw (30, 102
and 104), as the verification plan describes.
