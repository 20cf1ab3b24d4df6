=====================================================
r2-route-4: clean rebuild of goshenite_r2, one miss
=====================================================

Run r2-route-4 is ``make LEVEL=goshenite_r2 signoff THREADS=7
FLOW_CORES=7 SIGNOFF_FLAGS=--release`` in a fresh clone of commit 66ac4d6,
which holds the flow of release 1.1 (commit 45e7130) with the load buffer
of the repair stage, the lock copy of the ECO level's limits and documents.
It started with an empty build folder at 16:31 UTC, beside runs eco1-2 and
the checkout's work, and reached sign-off at 19:27 UTC.

Result
======

Sign-off with the release bars failed two checks, and passed 27:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 288 s
           fail setup/func/slow_1p08V_125C: -0.28343 ns (at least 0), tracker.sequencer.track_file[5]$_DFF_PN0_/Q to tracker.operands.g_row[35].g_built.row_gate.gate_cell/GATE; 1 of 11049 endpoints miss, by 0.2834 ns in all
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: -0.28343, recorded as 0.24342 (within 0.15)
   SIGNOFF FAIL goshenite_r2 (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults

Hold passed at +0.101 ns, and electrical, clocks, DRC, LVS and the rest
passed. The record failed only on the setup figure. Release 1.1 therefore
still rests on the layout of run r2-eco-3 (run record r2-route-3).

The final reports all ran, and those that check passed: every one of the
9,548 clock-tree pins within 150 ps in both modes and corners (worst 137
ps at the slow corner, a tree buffer input, and 92 ps at the fast one), the
scan shift, the four-state run, the models against sign-off (0 failures)
and the integration figures (0 failures). The register-file report gives
the slack at both corners with sign-off's parasitics, in ns, in the
following table.

====== ====== ============ ====== ===========
Corner Setup  Setup, group Hold   Hold, group
====== ====== ============ ====== ===========
slow   -0.283 -0.283       +0.318 +0.339
fast   +2.226 +4.544       +0.101 +0.101
====== ====== ============ ====== ===========

The die area is 3,160,365 um2, within the goal of 3,161,000 um2, and the
power 54.46 mW, of which 22.46 mW is the clock network.

The outputs are given in the following table. Up to the routed database
before the repair stage they are those of r2-route-3, because the load
buffer acts only in the repair rounds.

=================== ================================== ==================
Output              MD5 in r2-route-4                  Against r2-route-3
=================== ================================== ==================
2_floorplan.odb     e515a1ac11f1e9579daef55b974f5c79   equal
3_place.odb         63bfe7a0829a8fc795c2fbba38ae0c87   equal
4_cts.odb           8a5b5f12798362161234fe3877a6ac1d   equal
5_route.odb         d4b612b5deb1c9b0248abb9b65bde6e7   equal
6_final.odb         12ecd7d26cac18a0b2e918b6d083a583   differs
6_final.gds         ec21ffe488881e518353ce37d072cf91   differs
=================== ================================== ==================

Repair rounds
=============

The repair stage used all four of its rounds. Each round starts from
sign-off's extraction of the layout that the round before routed, so its
figure before repair is the true one, and the figure after repair is the
stage's own.

===== ============ ============ =========== ==========================================
Round Setup before Setup after  Nets routed Repairs
===== ============ ============ =========== ==========================================
1     -1.218 ns    +0.165 ns    1,638       1 clock repeater, 42 load buffers, 35 driver buffers, timing repair
2     -0.321 ns    +0.201 ns    76          2 clock repeaters, 2 driver buffers, timing repair
3     +0.203 ns    +0.203 ns    5           hold repair (hold -0.014 ns before)
4     -0.066 ns    +0.203 ns    8           1 fanout buffer, 2 cells resized
final -0.283 ns                             (sign-off)
===== ============ ============ =========== ==========================================

The first round read -1.218 ns as in r2-route-3, and the two runs part
there, since r2-route-4 gave 42 loads a buffer beside them.

Cause
=====

The figure after repair is labelled "global-route parasitics" in the log,
but the repair stage computed no estimate. It reads the round's SPEF and
repairs with it, and a net that the repair creates or changes has no
parasitics at all. The resizer said so at every call:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

Round 4 was repeated on its saved database with its SPEF at the slow corner
(``scripts/clock_paths.tcl``). ``repair_design`` split the net of
``fanout24765`` for its fanout and hung eight loads, spread from x 801 to
1,451 um, on a new ``sg13g2_buf_1`` (``fanout24767``), whose net was timed
with no wire:

.. code-block:: text

   Net net24764
    Pin capacitance: 0.0172-0.0180
    Wire capacitance: 0.0000

Routed, that net has 685 um of wire and 158.3 fF, and the buffer's slew went
from 0.108 to 0.813 ns and its delay from 0.282 to 0.818 ns. The clock
arrival on the path and every net that the round left alone stayed within
2% of round 4's figures, so the whole loss of 0.429 ns on ``g_row[35]`` is
on the new net. The row gate is clocked 1.17 ns before the sequencer flop
that launches its enable, so this path is the first to fail (section Clock
tree). The same cause explains the steps from +0.165 to -0.321 ns and from
+0.203 to -0.066 ns, though only round 4 was repeated. The 18 endpoints of
``ingest.input_slice.out_data`` lost 0.244 ns the same way and kept
+0.107 ns.

Fix
===

In ``goshenite_r2`` the repair stage now sets the resizer's source of
estimates to placement after it reads the SPEF (``ECO_ESTIMATE``,
``flow/eco.tcl`` and ``flow/goshenite_r2.mk``), so that each net that the
repair changes is estimated from its placement and every other net keeps
its extracted parasitics. ``goshenite`` and ``goshenite_eco1`` leave it
unset and keep release 1.0.1's layout.

A first form ran ``estimate_parasitics -placement`` before reading the
SPEF. In a round on r2-route-4's routed database it stopped at the first
``repair_design``:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

because the buffers that the stage places by hand before its repairs left
invalidated nets behind. Setting the source alone
(``::est::set_parasitics_src``) passed that point.

One round of the changed stage (run r4eco-1, ``make LEVEL=goshenite_r2
eco-round`` in the checkout at commit 77d8d93, on a copy of r2-route-4's
routed database) read the same -0.283 ns before repair, resized two cells,
routed six nets again and logged +0.203 ns after repair, with no EST-0027
warning. Sign-off's extraction of the result (``signoff run
signoff/goshenite_r2.toml --only parasitics,slack,electrical,clocks``)
then gave this:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 107 s
   PASS  slack        39 of 39 items passed, 107 s
   PASS  clocks       16 of 16 items passed, 211 s
   figures: period_ns=7.5 setup_slack_ns=0.10708 hold_slack_ns=0.10125

The worst setup endpoint is now an ``ingest.input_slice.out_data`` flop at
+0.107 ns, the path that round 4 had already cut to that figure. The
flow's final steps then wrote the GDS of that database, and the whole
sign-off with the release bars (``signoff run signoff/goshenite_r2.toml
--release``, in the checkout at commit ba802bc) passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          12 of 12 items passed, 893 s
   PASS  drc          3 of 3 items passed, 943 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is one round on a copy in the checkout, as r2-eco-3 was, and not a
clean run, so it does not sign the level off from a clean checkout. The
views and final reports were not run on it.

The flow's layer estimate is itself low on Metal5. A least-squares fit of
every routed net's extracted capacitance in r2-route-4 against its length
on each layer (``scripts/layer_rc_fit.py``, 52,409 nets, R² 0.976) gives
0.204 fF/um on Metal5 against the platform's 0.086 fF/um, the excess being
coupling, and 0.141 to 0.172 fF/um on Metal2 to Metal4 against 0.166 to
0.183 fF/um. route-12 of ``goshenite`` gives 0.181 fF/um on Metal5. The
placement estimate that the fix uses takes one wire value for every layer
(0.173 fF/um), so a Metal5-heavy net is still estimated low by about 15%,
and no layer value was changed.

Clock tree
==========

The reading was made on r2-route-4's final database and sign-off
parasitics, at the slow corner in function mode, with scripts that
reproduce the flow's clock-tree report and sign-off's sink latencies
exactly (``scripts/clock_network.tcl``, ``clock_spread.py``,
``clock_paths.tcl``, ``clock_paths.py``, ``clock_power.py``). r2-route-4
repeats r2-route-3 up to its first extraction to the picosecond.

**Spread.** The ``core_clk`` flops spread over 0.795 ns (3.160 to 3.955 ns;
r2-route-3 0.779 ns, r2-route-2 0.370 ns, ``goshenite`` 0.333 ns). The
spread comes from eight flops of lane 3 (``cov_lanes.lanes[3].mac.sample_row[1,3]``
and ``sample_column[0:4,7]``), which stand in the channel between snap_ram3
and snap_ram2 but hang on the lane gate's level-4 buffer at (237, 709) um,
below cov_ram0. Their leaf net was routed round the east end of the SRAM
strips, and the repair stage put three ``sg13g2_buf_16`` in series on it to
hold its slew to 150 ps:

.. code-block:: text

   6_eco_1.log [INFO FLW-0968] clock net clknet_4_5_0_clkgate_cov_lanes_lane_clock_gate_gate_cell_1_net: worst sink slew 0.437 ns, farthest slow sink 1677 um along the wire, tree buffer drives, 1 repeaters
   6_eco_2.log [INFO FLW-0968] clock net eco_clock_0_net24503: worst sink slew 0.168 ns, farthest slow sink 846 um along the wire, tree buffer drives, 1 repeaters
   6_eco_2.log [INFO FLW-0968] clock net clknet_4_5_0_clkgate_cov_lanes_lane_clock_gate_gate_cell_1_net: worst sink slew 0.216 ns, farthest slow sink 952 um along the wire, tree buffer drives, 1 repeaters

Before the repeaters the eight flops were at 3.801 ns, so the repeaters
added about 0.15 ns and the detour the rest. The latest of the other 5,155
flops is at 3.540 ns, a spread of 0.380 ns. The earliest flops are the
ungated snapshot read registers under ``clktrunk_arm_channel_1`` (3.160
ns). The gate drivers do not widen the spread: the step gate's clock pin to
its ``sg13g2_buf_16`` took 0.418 ns with the driver against 0.408 ns
without it in r2-route-2, and leaving out the drivers' delay moves the
spread by 0.032 ns.

**Mean insertion delay.** The mean of 3.390 ns (``goshenite`` 2.791 ns) is
set by the register-file rows, the one branch without balance buffers, to
which every other branch is padded. The arrival along that branch is given
in the following table, in ns.

=================================================== ========== ==========
Segment                                             r2-route-4 route-12
=================================================== ========== ==========
port to the step gate's clock pin                   1.170      1.103
step gate's clock pin to the row gates' clock pins  1.348      1.059
row gates' clock pins to their flops                0.855      0.620
total                                               3.373      2.782
=================================================== ========== ==========

At RANK 2 the step gate clocks 1,083 flops and 78 row gates (777 and 40 in
``goshenite``), and its path to a row gate has three more cells (the gate
driver, one more buffer and one more tree level). Each row's 24 flops span
1,279 um on average against 439 um, so a row subtree has 5.5 cells against
3.7.

**Setup at the first extraction.** Global routing ended at -0.16 ns on the
MAC accumulator, while the first extraction put the row-gate enables at
-1.218 ns. Over the 40 worst endpoints the clock arrival moved by at most
0.16 ns and the routed nets are 1.01 times their guides, but their load
grew 1.24 times, and 2.25 times on nets mostly on Metal5:

.. code-block:: text

     Slack   Slack        Launch       Capture         Setup         Cells         Wires  Endpoint
       grt  round1    grt round1    grt round1    grt round1    grt round1    grt round1
     0.858  -1.218  3.581  3.559  2.444  2.390  0.499  0.732  4.920  6.654  0.086  0.167  tracker.operands.g_row[33].g_built.row_gate.gate_cell/GATE
    -0.163   0.254  3.569  3.548  3.237  3.211  0.367  0.367  6.970  6.527  0.031  0.045  tracker.mac.acc_imag[30]$_DFFE_PP_/D

The enable of ``g_row[33]`` runs 1,002 um, 771 um of it on Metal5, and its
driver went from 106.6 fF to 231.1 fF. The difference is Metal5
capacitance, which the layer fit of section Fix puts at 2.4 times the
flow's estimate. A row gate is clocked about 1.17 ns before the flops that
launch its enable, which makes these paths the first to fail.

**Clock power.** Sign-off gives 22.46 mW of 54.46 mW to the clock network
(41.2%; ``goshenite`` 18.76 of 46.77 mW, 40.1%). In r2-route-3, read by
class, the leaf buffers take 9.66 mW (461 ``sg13g2_buf_16``), the other
tree buffers 9.68 mW, the balance buffers 1.64 mW, and the gate drivers and
repair repeaters 0.1 mW together. The share follows the clock pins (5,235
against 4,005), and the power per pin fell from 4.69 to 4.29 uW.

**First change to try.** A later change of the clock tree would give the
large gates' sinks regional buffers, as ``flow/cts.tcl`` already does for
the root's flops, so that no gated leaf net crosses an SRAM strip. It would
move the ``core_clk`` spread at the slow corner from 0.795 ns towards the
0.380 ns of the other flops and remove the three clock repeaters. The mean
insertion delay would need a change of the register-file row subtrees.

Not checked
===========

Only the slow corner in function mode was read, and only round 4 was
repeated. The source of Metal5's coupling (its neighbours, the grid's
straps or TopMetal1 above) was not separated. The clock power by class was
read on r2-route-3, whose sign-off figures r2-route-4 matches to 0.01 mW.
