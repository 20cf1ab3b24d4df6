===================================
route-11: release 1.0.1, signed off
===================================

Run route-11 is ``make signoff THREADS=8 FLOW_CORES=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit de8f00a. That commit
adds three checks to the release 1.0 flow and leaves its RTL, constraints
and flow settings as they were: the clock-pin slew in both modes and at
both corners (``make final-clock-slew``), the proof of the preload hazard
term (``make proof-preload``, in CI) and the integration figures
(``make final-integration``). The run started with an empty build folder
at 03:00 UTC and ended at 04:56 UTC (115 min) with exit status 0. This
commit and its layout are release 1.0.1.

A first clean run of commit 2874376, which held the clock slew check
alone, was stopped after detailed routing once the release commit was
ready. Its placed, clock-tree and routed databases had the MD5 sums of
route-10's.

Results
=======

Sign-off with the release bars passed every check that applies. The lock
is not applicable in a clone. Every final report passed, the two new ones
among them, and so did the checks of every hand-off view.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   check_lef PASS: 0 failures
   SCAN PASS
   PASS 0 flops of RANK 2 state among 4005 flops in .../6_final.v
   XPROP PASS
   views_models done: 0 failures
   final-integration PASS: 0 failures

The sign-off run ``signoff run signoff/goshenite.toml --release -j 8`` on
route-11's layout, in the checkout at commit de8f00a (04:56 to 05:12 UTC),
ended SIGNOFF PASS with 30 checks passed, the lock and the record among
them. No pending list exists.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The repair stage printed the lines of route-10, round for round, from
``setup WNS -0.275`` before its first round to nothing to repair in its
third.

Clock-pin slew
==============

``make final-clock-slew`` read 6,814 clock-tree pins in each mode and
corner, walked from the two clock ports. The worst pins of each class are
given in the following table, in ns, for ``func``. The ``shift`` reports
give the same figures, because the trees and the parasitics are the same
and only the clock gates' enables differ. No pin is over the 0.150 ns of
the constraints.

============= ====== =========== =========== =========================================
Pin class     Pins   Slow        Fast        Worst pin at the slow corner
============= ====== =========== =========== =========================================
clock port    2      0.096       0.039       ``fabric_clk``
tree input    1,358  0.138       0.081       ``clkgate_cov_lanes_lane_clock_gate_gate_cell/A``
tree output   1,358  0.092       0.039       ``clkbuf_5_10_0_clkroot_core_clk_4_net_regs/X``
gate input    42     0.046       0.020       ``tracker.operands.g_row[35]...row_gate.gate_cell/CLK``
gate output   42     0.138       0.062       ``cov_lanes.lane_clock_gate.gate_cell/GCLK``
SRAM clock    7      0.036       0.016       ``cov_ram0.macro/A_CLK``
flop clock    4,005  0.086       0.042       ``tracker.sequencer.step_channel[2]...CLK``
============= ====== =========== =========== =========================================

No clock passes through a multiplexer or other logic, so those classes
are empty. The check was then run on route-11's layout with
``CLOCK_SLEW_LIMIT=0.130``, below its worst pin, and failed as it should.

.. code-block:: text

   [ERROR FLW-0975] 4 clock pins over 0.130 ns in mode func at corner slow
   [ERROR FLW-0975] 4 clock pins over 0.130 ns in mode shift at corner slow
   make: *** [Makefile:125: final-clock-slew] Error 1

The four pins are the outputs of the clock gates of the covariance lanes
and of the tracker step (0.138 and 0.136 ns) and the inputs of the
buffers they drive. On route-10's layout, the check also failed in all
four sessions when the sign-off parasitics were missing
(``[ERROR FLW-0970] No parasitics for corner slow``).

Rebuild
=======

The outputs of route-11 were compared with those of route-10 as files. The
results are given in the following table.

=================================== ==============================================
Output                              Against route-10
=================================== ==============================================
``3_place.odb``, ``4_cts.odb``,     identical (MD5)
``5_route.odb``, ``6_final.odb``,
``6_final.def``, ``6_final.v``
Hand-off LEF, netlists, both        identical (``cmp``)
Liberty models, four SDC files
``6_final.spef``, both view SPEF    identical but for the ``*DATE`` line
files
``goshenite.gds``                   same geometry in all 309 cells (KLayout's
                                    ``LayoutDiff``)
``1_2_yosys.v``                     identical but for the clone's path in the
                                    source attributes
Utilization, path classes,          identical reports
register-file paths, RANK 2 flops
Integration figures                 identical to ``make final-integration`` run on
                                    route-10's layout, but for the input paths
Sign-off figures                    89 of the 90 figures in report.json equal,
                                    all but the bench's simulation time
=================================== ==============================================

Not checked
===========

The kit's extra DRC rules were not run, as the release bars leave them
out above 10,000 cells, and density is reported by ``make
final-integration`` without a bar, since the block has no fill. The SRAMs
are the kit's black boxes in DRC and LVS. The rtl check rests 26 of
13,972 compare points on 20,000 random cycles, for the causes that the
verification plan gives. Three mutants survive the draw (30, 102 and
104). Mutant 102 is now proved equivalent to the design in function mode,
and the other two are caught only at RANK 2 or by a further bench. The
comparison of the hand-off LEF with those of earlier runs has no make
target.
