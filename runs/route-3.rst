=======================================================
route-3: repair margins, scan ends and the repair stage
=======================================================

This run took the floorplan of route-2 (RTL of commit cfc9a18) through
placement, the clock tree and routing again with the fixes that route-2's
sign-off called for (flow of commit 4bf8fbb). Its routed block was then
repaired against sign-off's own parasitics by ``make eco`` (commit
e4c9103), and the whole ``signoff run`` was made on the result.

Flow
====

Each chain now starts and ends on an ungated flop below the SRAM arm, and
each scan port has its own buffer. repair_design kept 20% of each limit in
hand, and setup and hold were repaired to 0.1 ns. Placement, the tree and
global routing took 26 minutes on 8 threads, detailed routing 28 and the
finishing steps 6. Global routing had no overflow, and the router ended
with no violation and no antenna fault.

Sign-off before the repair
==========================

The whole run on the routed block passed 25 checks and failed these:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
         fail undriven: 8 undriven nets and pins ...: scan_in_0_buffer.A, ...
         fail drivers: 8 nets with drivers that can fight ...: scan_in[0], ...
   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 12 pins over; worst _50955_/Y 367.4 fF (at most 300)
   FAIL  slack        36 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.48971 ns (at least 0), snap_banks.read_bank_returned$_DFF_P_/Q to cov_lanes.lanes[2].mac.sample_column[1]$_DFF_P_/D; 16 of 8673 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.013675 ns (at least 0) ...; 4 of 8669 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 224.32 ps (at most 150), snap_ram0.read_data[44]$_DFF_P_/CLK; 3 of 4066 pins over

The port buffers and the chain ends worked: port_buffers and port_skew
passed. The margins did not close timing. Setup at sign-off was 0.49 ns
short against +0.15 ns after the tree, because the routed nets to the SRAM
strips carry more capacitance than the flow estimates.

The structure failure came from net names. The netlist writer joins a port
only to the net of the port's own name, and the scan input buffer left the
port on a new net while the old net kept the port's name.

Repair stage
============

``make eco`` extracts with ``signoff --only parasitics``, reads those
parasitics for the slow and fast corners, and repairs the routed database
(``flow/eco.tcl``). It logged the following:

.. code-block:: text

   [INFO FLW-0961] before: setup WNS -0.490 TNS -2.067 slow, hold WNS -0.014 fast, 0 slew, 12 capacitance
   [INFO FLW-0964] 4 drivers given a buffer for their capacitance
   [INFO RSZ-0032] Inserted 113 hold buffers.
   [INFO FLW-0962] 785 nets to route again
   [INFO FLW-0970] 16 port nets renamed after their ports

The stage took 28 minutes on 6 threads, most of it in detailed routing of
the 785 touched nets and one round of antenna repair.

A first repair without the port-net step and the driver buffers (variant
r3eco) passed slack in all 39 items but kept the structure failure and 4
capacitance misses.

Results
=======

The figures are given in the following table. Slack is from sign-off, at
the slow corner for setup and the fast corner for hold.

=============================== ================= =================
Figure                          route-3 routed    route-3 repaired
=============================== ================= =================
setup WNS, func, slow           -0.490 ns         +0.064 ns
setup TNS, func, slow           -2.066 ns         0.000 ns
hold WNS, fast                  -0.014 ns         +0.099 ns
global-route overflow           0                 --
router violations               0                 0
DRC, main rules                 passed            passed
LVS                             passed            passed
capacitance misses, slow        12 pins           0
clock-pin slew, typical         224.32 ps         223.2 ps
standard cell area              641,468 um2       643,352 um2
utilization over the L          --                51.21%
=============================== ================= =================

The whole run on the repaired layout took 20 minutes on 10 threads and
ended as follows:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 285 s
         fail slew/func/typ_1p20V_25C: 223.2 ps (at most 150), snap_ram0.read_data[44]$_DFF_P_/CLK; 3 of 4066 pins over
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=48.511 period_ns=7.5 setup_slack_ns=0.064006 hold_slack_ns=0.09868 ...
   SIGNOFF FAIL goshenite (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The checks of the project's own ran on the same layout (``make
final-reports``): utilization over the L 51.21%, register-file group
+0.295 ns setup at the slow corner and +0.111 ns hold at the fast one,
every scan chain returned its pattern, and the four-state simulation
passed. The hand-off views were built from it, and the LEF check passed.

Clock slew attempt
==================

The clock slew miss comes from the tree. The tree builder places the
branch buffer for the sinks in channel 1 below the SRAM arm (clkbuf_6_55_0
at y = 665 um), and its sinks lie 610 um higher, so the branch wire runs
round the strips' east end. With sign-off's parasitics, three flop clock
pins beside the strips see 0.24 to 0.26 ns of slew at the slow corner, and
the next worst 0.16 ns.

A trial of the repair stage (variant r3eco3, not committed) gave each
register clock pin with over 0.2 ns of slow-corner slew its own buffer
beside the pin, ahead of the timing repair. It buffered 8 pins, and the
whole run on its result passed the clock slew items. It failed others, so
it was not kept:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place18243/X 302.1 fF (at most 300)
   FAIL  slack        35 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.055746 ns (at least 0), cov_lanes.hold[0][13]$_DFFE_PP_/Q to cov_ram0.macro/A_DIN[13]; 31 of 8669 endpoints miss

The run was stopped before drc, lvs, ir, rtl and the goals had reported.
The hold misses are at SRAM data inputs, which the repair stage saw at
+0.1 ns with global-route parasitics on the rerouted nets. A second
extraction and hold repair after the stage's routing, or a larger hold
margin at the SRAM inputs, is the next step, together with a clock buffer
at each channel's east mouth built with the tree.

Rebuild from a clean checkout
=============================

``make signoff`` was run once in a fresh clone of commit 8467fa4, with an
empty build folder and the default 8 threads. It took 107 min 48 s
(synthesis to the finished GDS 53 min, the repair stage, the views, the
whole sign-off run and the final reports) and ended with exit status 0.
The finished database before the repair stage, its DEF and its netlist
are bit for bit those of route-3, and every figure of the sign-off run
equals the one above. The two GDS files differ only in the date stamps
of 309 library and structure header records, compared record by record.

.. code-block:: text

   [INFO FLW-0961] before: setup WNS -0.490 TNS -2.067 slow, hold WNS -0.014 fast, 0 slew, 12 capacitance
   [INFO FLW-0962] 785 nets to route again
   figures: ... power_mw=48.511 period_ns=7.5 setup_slack_ns=0.064006 hold_slack_ns=0.09868 ...
   SIGNOFF OPEN goshenite (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS
   XPROP PASS

The lock check is not applicable in the clone, because the locked limits
are compared only where the project's checkout has them beside it. The
clock slew items were open under their pending rows.
