===============================================
route-9: the repair fix, and the record figures
===============================================

Run route-9 is ``make signoff THREADS=8 FLOW_CORES=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit f53d48c with an empty
build folder, from 20:33 to 22:22 UTC (109 min). The design, constraints
and flow up to detailed routing are those of route-8, and the repair stage
now reads the worst pin of each slew and capacitance check from OpenSTA's
full report (commit e48f39c).

Results
=======

The placed, clock-tree and routed databases (``3_place.odb``,
``4_cts.odb``, ``5_route.odb``) are bit for bit those of route-8. The
repair stage took three rounds and differs from route-8's from the second
round on.

.. code-block:: text

   [INFO FLW-0961] before: setup WNS -0.275 TNS -0.275 slow, hold WNS -0.026 fast, 5 slew, 8 capacitance
   [INFO FLW-0964] 2 drivers given a buffer for their capacitance or their loads' slew
   [INFO FLW-0961] before: setup WNS 0.210 TNS 0.000 slow, hold WNS 0.101 fast, 2 slew, 0 capacitance
   [INFO FLW-0964] 1 drivers given a buffer for their capacitance or their loads' slew
   [INFO FLW-0962] 8 nets to route again
   [INFO FLW-0961] before: setup WNS 0.211 TNS 0.000 slow, hold WNS 0.100 fast, 0 slew, 0 capacitance
   [INFO FLW-0971] Nothing to repair

Sign-off with the release bars passed every check but the record, whose
figures were those of route-7. The final reports passed (scan shift
through every chain, four-state simulation, no flop of RANK 2 state in
either netlist, models against sign-off with 0 failures).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 121 s
   FAIL  record       16 of 17 items passed, 0 s
     fail excepted_endpoints: 1210, recorded as 1202 (within 0.02)
   SIGNOFF FAIL goshenite (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Record
======

The final database of route-9 was copied into the checkout as variant
route9, and ``signoff run signoff/goshenite.toml --record -j 4`` was run on
it there, at commit f53d48c. It passed 29 checks, the lock among them, and
wrote the 15 figures of ``runs/signoff.csv`` (commit 54f5ec6). Its record
check failed only because nothing failed any more under the record's row
of the pending list, which was then removed.

.. code-block:: text

   figures: bench_burst_cycles=2176 bench_latency_cycles=2888 synth_cells=37830 die_area_um2=2.7993e+06 core_area_um2=2.7258e+06 cell_area_um2=6.222e+05 wire_length_um=1.9549e+06 power_mw=46.771 period_ns=7.5 setup_slack_ns=0.21059 hold_slack_ns=0.091451 timed_endpoints=18266 exceptions=16 excepted_endpoints=1210 max_delays_ns=7.5
   fail pending/*: nothing fails under the pending row goshenite:record: remove the row
   SIGNOFF FAIL goshenite (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The figures are compared with route-8 in the following table. The
register-file figures are from ``make final-regfile`` and the classes from
``make final-paths``, both on sign-off's parasitics.

============================================ ============ ============
Figure                                       route-8      route-9
============================================ ============ ============
Die (um)                                     2,045.76 x   2,045.76 x
                                             1,368.36     1,368.36
Utilization over the L, routed               50.15%       50.15%
Logic cells                                  29,812       29,812
Setup at slow, sign-off (ns)                 +0.211       +0.211
Hold at fast, sign-off (ns)                  +0.091       +0.091
Register-file group, setup slow (ns)         +0.211       +0.211
Register-file group, hold fast (ns)          +0.100       +0.100
Worst capacitance slack, slow (fF)           -0.7         met
Power on the workload (mW)                   46.77        46.77
Static IR drop, worst rail                   0.09%        0.09%
Wire length (um)                             1,954,874    1,954,877
Excepted endpoints                           1,210        1,210
Mutants at a release, all and control        29/30, 18/20 29/30, 18/20
Coverage, lines and branches                 96.8%, 93.0% 96.8%, 93.0%
============================================ ============ ============

What remains open after this run is given in the README. The release run
that must rebuild this layout is recorded in route-10.
