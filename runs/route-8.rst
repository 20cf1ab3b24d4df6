===========================================================
route-8: the frozen outline, with the release bars applied
===========================================================

Run route-8 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 1da19c3, at 8 threads, from 17:34 to 19:25 UTC. It holds the
changes of run route-7 and their fixes: the outline frozen in the flow,
the weakest row read through a constant at RANK 1, and a buffer for the
drivers of nets whose loads are over their slew limit in the repair stage.
Its sign-off run applied the release bars, so the further benches did not
count for coverage and mutants.

Results
=======

Sign-off ended SIGNOFF FAIL with 27 checks passed and two failed. The
final reports passed (scan shift through every chain, four-state
simulation, no flop of RANK 2 state in either netlist, models against
sign-off with 0 failures).

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 149 s
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _47323_/Y 300.7 fF (at most 300)
     fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _47323_/Y 300.7 fF (at most 300)
   FAIL  record       16 of 17 items passed, 0 s
     fail excepted_endpoints: 1210, recorded as 1202 (within 0.02)
   PASS  rtl          7 of 7 items passed, 840 s
     note: not a full proof: 26 of 13972 compare points rest on 20000 random cycles

The repair stage took three rounds, as given in its log.

.. code-block:: text

   [INFO FLW-0961] before: setup WNS -0.275 TNS -0.275 slow, hold WNS -0.026 fast, 5 slew, 8 capacitance
   [INFO FLW-0964] 2 drivers given a buffer for their capacitance or their loads' slew
   [INFO FLW-0961] before: setup WNS 0.210 TNS 0.000 slow, hold WNS 0.101 fast, 2 slew, 0 capacitance
   [INFO FLW-0961] before: setup WNS 0.211 TNS 0.000 slow, hold WNS 0.100 fast, 0 slew, 0 capacitance
   [INFO FLW-0971] Nothing to repair

The figures are compared with route-6 and route-7 in the following table.
The register-file figures are from ``make final-regfile`` and the classes
from ``make final-paths``, both on sign-off's parasitics.

============================================ ============ ============ ============
Figure                                       route-6      route-7      route-8
============================================ ============ ============ ============
Die (um)                                     2,045.76 x   2,035.20 x   2,045.76 x
                                             1,368.36     1,360.80     1,368.36
Utilization over the L, floorplan            45.81%       --           45.35%
Utilization over the L, routed               50.70%       50.70%       50.15%
Logic cells                                  30,602       29,896       29,812
Setup at slow, sign-off (ns)                 +0.113       +0.229       +0.211
Hold at fast, sign-off (ns)                  +0.100       +0.095       +0.091
Register-file group, setup slow (ns)         +0.147       +0.229       +0.211
Register-file group, hold fast (ns)          +0.100       +0.101       +0.100
Power on the workload (mW)                   46.72        46.64        46.77
Wire length (um)                             2,013,926    1,946,525    1,954,874
Mutants at a release, all and control        30/30, 17/20 --           29/30, 18/20
============================================ ============ ============ ============

The worst setup path of route-8 is in the MAC loop (+0.211 ns). The
register-file group's worst path, again from ``read2_addr[2]``, has the
same slack, and the group's other classes are above +1.2 ns.

Causes
======

**Capacitance.** ``_47323_`` is an sg13g2_inv_1 whose net of 0.292 pF of
wire runs about 620 um to three gate inputs. Read in OpenSTA with
sign-off's parasitics, ``report_check_types -max_capacitance`` gives it
-0.0007 pF of slack, but the violator list and
``sta::max_capacitance_violation_count``, which the repair stage used, leave
it out. The stage's third round therefore found nothing to repair. The
stage now also reads the worst pin of each check from the full report,
buffers its driver when the slack is negative and does not end a round as
clean while it is (``flow/eco.tcl``). One round on a copy of route-8's
database (variant r8eco) was run to check it; its figures are given in
section Check of the repair.

**Record.** The count of excepted endpoints moved from 1,202 (route-7) to
1,210, and the record allows none to move, so the figures must be recorded
from the layout that the release rebuilds. They cannot be recorded ahead of
the run that builds it.

**Mutants.** The draw of commit 1da19c3 is that of commit 00baea6 (29 of 30
and 19 of 20 with the further benches). A draw on the same RTL with a
comment of two lines in place of three had drawn 30 of 30 and 19 of 20,
because the draw follows the place of each expression's text. That count is
not the commit's, and the verification plan gives route-8's.

Release bars on route-6
=======================

``signoff run signoff/goshenite.toml --release -j 4`` was run on the
layout of route-6 in its clone of commit 6bbbeb7, before the changes of
route-7. It ended SIGNOFF PASS with 29 checks passed (lock, frozen,
rebuilt, levels and faults not applicable), with mutants at 30 of 30 and
17 of 20 by the design's own runs and coverage at 96.8% and 93.0%.

.. code-block:: text

   SIGNOFF PASS goshenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Check of the repair
===================

One round of the new repair stage was run on a copy of route-8's database
(variant r8eco, ``make eco-round``), then the report and GDS stages. It
buffered the inverter's driver and routed 3 nets again, with no routing
violation left.

.. code-block:: text

   [INFO FLW-0961] before: setup WNS 0.211 TNS 0.000 slow, hold WNS 0.100 fast, 0 slew, 0 capacitance
   [INFO FLW-0964] 1 drivers given a buffer for their capacitance or their loads' slew
   [INFO FLW-0962] 3 nets to route again
   [INFO FLW-0961] after repair, global-route parasitics: setup WNS 0.211 TNS 0.000 slow, hold WNS 0.100 fast, 0 slew, 0 capacitance

``signoff run --release`` on that layout in the checkout, at commit
14090b8 whose pending list still held the two capacitance rows, ended
SIGNOFF FAIL with 28 checks passed, the lock among them. The electrical
check failed only because nothing failed under those rows any more, and
the record check on the excepted endpoints (1,210), as in route-8. Setup
was +0.211 ns and hold +0.092 ns.

.. code-block:: text

   fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row goshenite:electrical:capacitance/func/slow_1p08V_125C: remove the row
   fail excepted_endpoints: 1210, recorded as 1202 (within 0.02) [open: ...]
   SIGNOFF FAIL goshenite (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

The capacitance rows were then removed from the pending list. A clean run
of commit e48f39c does not rebuild this layout exactly, because its repair
stage also reads the worst pins in the rounds before, so no figures were
recorded from it.
