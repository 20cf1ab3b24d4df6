=============================================================
eco1: the CANCEL change carried into goshenite's routed block
=============================================================

Level ``goshenite_eco1`` is ``goshenite`` with one functional change: a
host write granted in the last cycle of a step no longer sets CANCEL
(interface document, section Level goshenite_eco1). It is made as an ECO
on the routed database of release 1.0.1, so that every other cell, wire,
pin and the clock tree stay where that release put them.

Patch
=====

The RTL change is ``eco/cancel_last_cycle.patch``, which ``make eco1-src``
applies to a copy of ``rtl/`` in ``build/eco1/src``, with the test patch
``eco/cancel_last_cycle_tb.patch`` for ``tb/``. The tracker gives its last
cycle (state ``ST_FINISH``) to the host registers as ``step_last``, and the
cancel term of the host registers is qualified by it:

.. code-block:: text

   assign cancel_set = host_go && access_write && column_exists
                     && step_active && !step_done && !step_last
                     && access_addr[10:7] == step_channel;

The changed registers are the 16 CANCEL bits
(``host_regs.cancel_status[15:0]``) and the step's cancel flag
(``host_regs.step_cancel``). ``make eco1-test-released`` runs the patched
bench on the released RTL and passes only when it fails with this line:

.. code-block:: text

   BENCH FAIL 129971.8 ns (core cycle 17330): CANCEL after a write to column 0 granted in the step's last cycle: read of 010 gave 00002000, expected 00000000 under mask ffffffff

Method
======

``make eco1-layout`` rebuilds ``goshenite``'s routed database with its own
flow, synthesizes the patched copy with ``goshenite``'s settings, and
carries the patch into a copy of the routed database.

1. ``scripts/eco_cone.py`` first looks for one net of the layout in front
   of the 17 registers that, gated by the patched design's ``step_last``,
   gives every register its patched next state. A candidate must reach
   only the registers' D pins, and every load of it must lie in front of
   them. Candidates are tried with the fewest loads first, and each is
   proved by SAT in Yosys with both gate polarities. Where a net passes,
   the patch is that one gate and the new signal's cone, which ends at
   ``step_last`` where the layout has that net.
2. Where no net passes, the script walks back from the D pin of each
   changed register in the patched synthesis to flops, macros and ports.
   Where a net of the cone has the same value as a net of the routed
   netlist on 4,096 random vectors of every register and port, a SAT run
   over both fan-in cones decides whether the two are equal, and an equal
   net of the layout ends the cone. Buffers of the synthesis are left out.
   ``flow/functional_eco.tcl`` creates the patch's cells, joins the
   registers' D pins or the gated net's loads to them, and removes every
   gate of the released cones that is left without a load, with its
   antenna diodes. A net with more loads than the fanout limit of 8 moves
   the new cells' loads to a ``sg13g2_buf_2``.
3. The new cells start at the mean of the pins that they join and are
   legalized with every other cell held (status FIRM) and one free site
   either side. The stage stops if any cell of the start database moved.
4. Only the nets whose pins changed lose their wires. Global routing runs
   incrementally, then detailed routing, antenna repair and fill, and the
   GDS is written by the flow's own final steps.

Trial eco1-try1
===============

The first trial carried the whole cone, because no net of the layout was
matched yet. It added 125 cells and removed 64, and sign-off (``--only
frozen,parasitics,slack,corners,electrical,goals``) failed two checks
besides the list of removed cells, which was not yet written:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 8 pins over; worst eco1__51831_/Y 16 (at most 8), host_regs.access_addr[7]$_DFFE_PP_/Q 10 (at most 8)
   fail nets_rerouted: 369 (at most 300)

The synthesized cone has no repair buffers, so one inverter drove 16
loads. The count of rerouted nets includes the 125 new and 64 removed
nets, which the goal's derivation had left out. The matching of step 1 and
the fanout buffer of step 2 were added in answer. The goals were not
changed.

Run eco1-1
==========

Run eco1-1 is the ECO stage in the checkout at commit bd6983b, at four
threads, on ``goshenite``'s routed database of run route-12 (route-11's
checksums). The cone step printed this:

.. code-block:: text

   ECO-CONE simulated 40980 layout nets and 38279 patched nets on 4096 random vectors
   ECO-CONE 17 registers, 55 cells, 34 boundary points {"net": 34}
   ECO-CONE 86 candidate nets of the layout tried, 33 refuted by SAT: _01871_=_01871_ ...

The 33 refuted candidates were the released D nets of the 17 registers and
their outputs, which agree with the patched ones on every random vector
because the changed case needs about fifteen terms true at once. The SAT
run told them apart, which shows the check failing on unequal nets. The
34 nets reused are the address decode, ``step_active``, ``step_done`` and
the clear and hold term of each CANCEL bit, so the new cells form only the
set term. The stage then printed this:

.. code-block:: text

   [INFO FLW-0990] 55 cells added, 17 register inputs joined to them
   [INFO FLW-0991] 44 dead cells removed: _51129_ _51132_ ... _51205_ _57335_
   [INFO FLW-0998] 1 buffers added for fanout
   [INFO FLW-0994] 103 nets to route

Detailed routing went from 355 violations to 0 in five iterations (6 min
at four threads), and the whole stage took 15 min. The new cells are given
by master in the following table.

=================== =====
Master              Cells
=================== =====
sg13g2_nand2_1      36
sg13g2_nor2_1       6
sg13g2_inv_1        3
sg13g2_o21ai_1      2
eight others        8
sg13g2_buf_2        1 (fanout)
=================== =====

Sign-off (``make LEVEL=goshenite_eco1 signoff-run``, without the release
bars) ended SIGNOFF PASS with 31 checks passed, and the frozen figures and
goals are given in the following table.

================ ======== =====================================================
Figure           eco1-1   Goal
================ ======== =====================================================
cells_added      56       at most 140 (the full cone of 125 and 15 diodes)
cells_removed    44       listed under ``[frozen] except``
cells_moved      0        0
cells_resized    0        0
nets_rerouted    224      at most 300
================ ======== =====================================================

The ports, clock tree, pins, pin order and outline are unchanged, and
``equiv`` proved the final netlist equal to the patched synthesis. The
stage's own estimate from global routing read hold at -0.19 ns, as it does
on the unchanged database, where sign-off's extraction gives +0.092 ns.

Timing before and after the ECO, with sign-off's parasitics, is given in
the following table (``make final-reports``, register-file report).

=========== ============ ============ ============= =============
Corner      Setup before Setup after  Hold before   Hold after
=========== ============ ============ ============= =============
slow        +0.211       +0.211       +0.298        +0.300
fast        +2.210       +2.211       +0.100        +0.099
=========== ============ ============ ============= =============

The register-file group is unchanged at +0.211 ns setup (slow) and +0.100
ns hold (fast). Sign-off's slack check gives +0.2106 ns setup and +0.0921 ns
hold over both modes, against +0.2106 and +0.0915 ns in route-12.

The record was then written from this layout (commit 8e2635a).

Run eco1-2
==========

Run eco1-2 is ``make LEVEL=goshenite_eco1 signoff THREADS=8 FLOW_CORES=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 8e2635a with an empty
build folder. It started at 17:34 UTC and ended at 19:27 UTC (112 min) with
exit status 0, beside run r2-route-4 at seven threads.

It first rebuilt ``goshenite``'s routed database with that level's flow.
The repair stage printed route-11's lines round for round (setup -0.275 ns
before the first round, 251 nets routed again, then 8, then nothing to
repair). The outputs of ``goshenite`` are set against route-12's, which
has route-11's checksums, in the following table.

=================== ================================== ===============
Output              MD5 in eco1-2                      Against route-12
=================== ================================== ===============
2_floorplan.odb     a038a1129e2829be4cca1f1ec24c21e8   equal
3_place.odb         3978f6ac374b4d874b4b9ad0440be0dd   equal
4_cts.odb           18d0412beff54bb578ac667c726b1e1e   equal
5_route.odb         5f85f995352b5c7a77e7016dbb8099de   equal
6_final.odb         8ae8981dcf646c416b99155bcf8f7ed0   equal
6_final.def         96095c7ebe245b65d84c8a95a556cdb7   equal
6_final.v           0542f91a94e8149bc44de4f8e6d52a98   equal
6_final.gds         b08f72ea519172cdd0f319a841cb94a2   same geometry in all 309 cells (KLayout LayoutDiff); the file differs in its date
=================== ================================== ===============

The ECO stage printed the lines of eco1-1, and its final database, DEF and
netlist have eco1-1's MD5 sums, so the ECO at eight threads gave the
layout that it gave at four. The GDS has the same geometry in all 309
cells.

=================== ==================================
Output of the ECO   MD5 in eco1-2 and eco1-1
=================== ==================================
6_0_cones.json      9479e81a120f1f839607107ab95111ee
6_final.odb         bd7b79efb38dfa52f416a8564859f3a9
6_final.def         3f8984213c1d064f7dd65ce25d22ae8a
6_final.v           8e52ac8df67f9c213bffddd63a0c9d63
6_final.gds         4b47f005721890fdac9cb8003cf17f84 (eco1-2)
=================== ==================================

Sign-off with the release bars passed every check that applies, and every
final report and view check passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 244 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SCAN PASS
   XPROP PASS
   views_models done: 0 failures
   final-integration PASS: 0 failures

The frozen figures and the slack are those of eco1-1 (56 cells added, 44
removed, none moved or resized, 224 nets rerouted; setup +0.2106 ns, hold
+0.0921 ns). The lock is not applicable in a clone, so ``signoff run
signoff/goshenite_eco1.toml --release`` was run on eco1-2's layout in the
checkout at commit 19df78c, whose sign-off inputs are those of 8e2635a:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite_eco1: 31 passed; not applicable: rebuilt, levels, faults

Views
=====

``make LEVEL=goshenite_eco1 views-compare`` sets the views of eco1-1
against those of route-12, which are release 1.0.1's, and
``scripts/compare_views.py`` printed the same lines for the views of
eco1-2. The LEF of both runs has the MD5 sum of route-12's
(76982ba723d729bcc80869a02d4bafbc). The LEF is
identical apart from comments, every one of the 263 pins is unchanged,
and so are the module's ports and the models' pins and arcs.

.. code-block:: text

   lef: identical apart from comments; 263 pins, 0 changed, 0 added
   netlist: module goshenite -> goshenite, ports equal; 41175 -> 41187 cells, 56 added, 44 removed, 0 of other master
   liberty goshenite_slow.lib: 939 tables, 0 missing, 0 added, 540 with other values, largest change 0.0112 ns (pin s_snap_tuser[2], related core_clk, hold_rising, rise_constraint)
   spef goshenite_slow.spef: 41333 -> 41345 nets, 55 added, 43 removed, 1101 of the rest with other capacitance; total 344.03 -> 344.35
   sdc func_slow.sdc: 64 -> 64 lines, 12 differ

The mean ``core_clk`` arrival at the slow corner moved from 2.791 to 2.792
ns, and the port delays of the constraints moved with it. The model tables
changed by at most 11 ps. The target was seen to fail on a copy of the LEF
with one pin moved by 0.5 um.

Runs eco1-5 and eco1-6 on the repaired RTL
==========================================

The ingest and host port repairs of commit dfbdee3 gave ``goshenite`` a
new layout (route-15), so the ECO was carried again. In run eco1-5, the
ECO level of the clean build at that commit (8 threads, 08:20 to 09:02 UTC
on 28 December), the cone method added 86 cells, removed 51 and routed 158
nets again. Sign-off counted 325 rerouted nets against the goal of 300, and
its frozen check failed on the 51 removals, which the list of release 1.3
did not name:

.. code-block:: text

   fail nets_rerouted: 325 (at most 300)

One free site more either side of each new cell gave 326. The change adds
one term to the cancel condition, so the single-net rewire of step 1 was
added (commits a710c8e and a01eb29). Its first candidate, ``_24724_``,
passed the SAT run on the 17 registers but also reached the access state,
and ``equiv`` failed on ``host_ack`` and ``state[1:2]``. A candidate must
since reach only the registers' D pins.

Run eco1-6 is ``make LEVEL=goshenite_eco1 eco1-layout`` at commit a01eb29
and 8 threads on route-15's final database, in a clone of the clean build.
The cone step and the stage printed these lines:

.. code-block:: text

   ECO-CONE simulated 41180 layout nets and 38091 patched nets on 4096 random vectors
   ECO-CONE _24938_ gated (and) by host_regs.step_last gives all 17 registers their patched next state, 52 candidates, 36 proofs
   ECO-CONE 1 cells, 1 loads moved, 2 boundary points
   [INFO FLW-0990] 1 cells added, 0 register inputs and 1 other loads joined to them
   [INFO FLW-0991] 0 dead cells removed:
   [INFO FLW-0994] 3 nets to route
   [INFO DRT-0199]   Number of violations = 0.

The patch is one ``sg13g2_nor2b_1`` (``eco1_gate``) whose inputs are the
layout's net ``_24938_`` and ``step_last`` (layout net ``_21566_``), and
which takes the one load of ``_24938_``. The frozen figures and goals of
the two runs are given in the following table.

================ ======== ======== =====================================================
Figure           eco1-5   eco1-6   Goal
================ ======== ======== =====================================================
cells_added      88       1        at most 140
cells_removed    51       0        none listed under ``[frozen] except``
cells_moved      0        0        0
cells_resized    0        0        0
nets_rerouted    325      98       at most 300
setup, slow      +0.199   +0.199   WNS >= 0
hold, fast       +0.096   +0.096   >= 0
================ ======== ======== =====================================================

Sign-off counts 98 rerouted nets where the stage released the wires of 3.
Detailed routing reported 198 violations after its first pass, 191 after
the next two and none after the fourth, and it reroutes neighbouring nets
to clear them, which is the likely source of the other 95. The rerouted
nets were not listed, so this was not checked. Sign-off of eco1-6 in
its clone (``signoff run signoff/goshenite_eco1.toml --record -j 4``, after
``make eco1-src`` had copied the new benches into the patched tree) ended
as follows, and wrote the level's record:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS goshenite_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Lock does not apply in a clone. The first sign-off of eco1-6 in that clone
ended with coverage and mutants in error, because its patched tree had been
copied before the two benches of the repairs were added. No final report
was run on eco1-6; the release run makes them.

Layout
======

The new cell lies beside the host registers, in red in
``runs/eco1-cells.png`` (a box of 2.4 x 4.2 um, eco1-6).

.. image:: eco1-cells.png
   :alt: Routed layout of goshenite_eco1 around the cell added by the ECO, in red
