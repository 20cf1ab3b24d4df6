==============================================================
r2-trial-8: a root buffer for each half of a register-file row
==============================================================

Trial r2-trial-8 is the whole flow of ``goshenite_r2`` from its placed
database to sign-off with release 1.3's clock tree, in which each
register-file row has a spine for each of its halves (``CLOCK_ROW_SPINES=2``)
and a root buffer for each half beside the row gate
(``CLOCK_ROW_ROOTS=2``). It is the third attempt at the ``core_clk``
spread target, after r2-trial-6 (one spine for the whole row) and
r2-trial-7 (a spine for each half, one root). It ran at 7 threads, the
thread count of the level's release runs, in a clone of commit e3e1867 in
``/var/cache`` with a build folder of its own, from a copy of r2-route-5's
placed database (``3_place.odb`` MD5 63bfe7a0829a8fc795c2fbba38ae0c87),
09:30 to 12:32 UTC on 27 December, beside r2-trial-7:

.. code-block:: text

   make LEVEL=goshenite_r2 FLOW_VARIANT=t31g THREADS=7 FLOW_CORES=7 \
     signoff-level SIGNOFF_FLAGS=--release

Commit e3e1867 is the flow of the head of main once this trial ended: the
later commits change only documents and the record.

Why a root for each half
========================

In r2-trial-6 the repair stage gave the rows' spine nets 113 clock
buffers, and those buffers made the block's spread. A spine net there
carried 1,066 um of wire in the placement estimate, 0.128 ns of slew, and
read up to 0.250 ns once routed and extracted. The routed nets show why.
After the repair, the spine net of row 13 had 408 um of wire and 480 ohm
of resistance in sign-off's extraction: 15 vias of about 20 ohm each
(the fit of ``flow/layer_rc.tcl`` gives 20.1 ohm a via) and 0.44 ohm/um of
wire. The placement estimate counts the wire and no via, so it reads such
a net's resistance at less than half.

A spine for each half (r2-trial-7) shortens the leaves' nets, but the
row's root still drives both spines, over 785 um of estimated wire in
row 13. With a root for each half, beside the gate, each root drives one
spine on a net of its own, so no row net carries both halves' wire, and
the depth from the gate to a flop is unchanged: gate, ``sg13g2_buf_4``,
root, spine, leaf (all ``sg13g2_buf_16`` after the gate's buffer). The
option is in ``flow/cts.tcl``; without it the tree script writes the same
database as before (MD5 a0ddbb90 of the script's output on the placed
database, with and without the change of commit 0a4c018).

Stages
======

============================ ====================================================
Stage                        Result
============================ ====================================================
Clock tree (09:30 to 09:42)  ``4_cts.odb`` MD5 361704d8459cb4c04a00743a43abd1dc;
                             702 row nets built by script (78 rows)
Global route (to 10:00)      no overflow; setup -0.306 ns after global route's
                             repair, hold +0.100 ns, fitted estimate
Detailed route (to 10:40)    40 minutes, 0 violations
Repair stage (10:41 to       one round of repair and a second that found
11:17)                       nothing (table below)
Views, sign-off, final       to 12:32
reports
============================ ====================================================

The figures of the clock tree stage, from ``make clock-estimate`` with the
fitted wire values and the activity of release 1.2's sign-off, are those
of r2-cts-4 with the rows' roots split: clock power 14.863 mW (r2-cts-4
14.86), spread 0.293 ns (3.370 to 3.663 ns, mean 3.523), row flops 3.417
to 3.568 ns, and one pin over 150 ps in the estimate, the arm column
trunk's input at 0.154 ns. Once routed and extracted that pin was under
the limit.

Estimate against extraction
===========================

Global route's estimate and the first extraction for the worst
endpoints of either are given in the following table, in ns
(``scripts/clock_paths.tcl`` on global route's database with the fitted
values and on the routed database with the first round's SPEF, compared
by ``scripts/clock_paths.py``).

=============================================== ====== ======= ====== ======
Endpoint                                        Global First   Cells  Cells
                                                route  extr.   grt    extr.
=============================================== ====== ======= ====== ======
``tracker.mac.acc_imag[31]``                    -0.359 +0.290  7.076  6.452
``tracker.mac.acc_imag[30]``                    -0.261 +0.313  6.996  6.412
``tracker.mac.acc_imag[27]``                    -0.276 +0.330  7.016  6.425
``tracker.mac.product_rr[23]``                  -0.010 +0.554  6.882  6.317
``g_row[59]`` row gate enable                   +0.342 +0.253  5.779  5.873
``g_row[18]`` row gate enable                   +0.395 +0.256  5.459  5.614
=============================================== ====== ======= ====== ======

On the 327 nets of global route's worst paths the load fell from
4,151.7 fF estimated to 3,520.7 fF extracted (ratio 0.85; 0.86 on nets
mostly on Metal5), and the wire from 9,065 to 8,910 um. As in r2-trial-6,
global route's estimate put 0.55 to 0.65 ns more cell delay on the MAC
paths than extraction gave and 0.1 to 0.15 ns less on the row-gate
enables, and the clock arrivals 0.14 to 0.18 ns later. The row-gate
endpoints were read at global route in a second run that was given the
first extraction's worst endpoints.

The repair rounds are given in the following table. A round's figure
before repair is sign-off's extraction of the layout that the round before
routed, and its figure after repair is the stage's own estimate.

===== ======= ======= ============ ========= ======= ======== ========= ======
Round Setup   Hold    Clock pins   Setup     Hold    Clock    Hold      Nets
      before  before  over 150 ps  after     after   buffers  buffers   routed
===== ======= ======= ============ ========= ======= ======== ========= ======
1     +0.253  +0.015  1            +0.253    +0.100  1        30        199
2     +0.252  +0.098  0            --        --      0        0         0
===== ======= ======= ============ ========= ======= ======== ========= ======

The stage converged in one round of repair, inside the target of two. Its
estimate after that round was within 0.001 ns of the next extraction for
setup and 0.002 ns for hold. The one clock pin over 150 ps after routing
was row 14's west spine input (0.151 ns), on its root's net, which the
router laid over 830 um; the stage gave that net one repeater.

Sign-off
========

Sign-off with the release bars, in the clone:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 449 s
   PASS  clocks       16 of 16 items passed, 653 s
   PASS  power        4 of 4 items passed, 764 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite_r2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed against r2-trial-6's figures, which lie within its
bounds of this layout's. The record of ``goshenite_r2`` was then written
from this layout (``signoff run --record`` with the checks that carry its
figures, in the checkout on the clone's results). Every final report
passed (``FINAL REPORTS PASS goshenite_r2``), the spread and clock power
among them.

=================================== ============ ============ ============
Figure                              r2-route-5   r2-trial-8   Target
=================================== ============ ============ ============
Power on the workload               54.48 mW     46.32 mW     48.5 mW
Clock network power                 22.44 mW     14.39 mW     15.7 mW
Setup, slow corner                  +0.037 ns    +0.252 ns    +0.10 ns
``core_clk`` spread, slow, func     0.708 ns     0.316 ns     0.45 ns
Clock-pin slew, worst               147 ps       150 ps, 0 of 150 ps
                                                 9,260 over
Hold, fast corner                   +0.101 ns    +0.098 ns    0 ns
``core_clk`` mean insertion, slow   3.390 ns     3.491 ns     --
Cell area                           810,191 um2  783,042 um2  --
Die area                            3,160,365    3,160,365    3,161,000
=================================== ============ ============ ============

The worst clock pin is the input of a lane-gate tree buffer in the arm's
east column (``clkbuf_5_8__f_...arm_column_3_net_regs/A``), which the
report gives as 0.150 ns in both modes at the slow corner and counts as
not over the limit.

The clock power by class is given in the following table, from sign-off's
power by instance (``make final-clock-power``).

The cell counts are r2-trial-8's.

=============== ====== ============ ============ ============
Class           Cells  r2-route-5   r2-trial-6   r2-trial-8
=============== ====== ============ ============ ============
leaf buffers    430    9.66 mW      4.13 mW      4.13 mW
tree buffers    382    9.69 mW      6.83 mW      6.82 mW
balance buffers 78     1.64 mW      1.86 mW      1.85 mW
other           1,118  1.45 mW      1.58 mW      1.59 mW
total           2,008  22.44 mW     14.41 mW     14.39 mW
=============== ====== ============ ============ ============

The row subtrees' added buffers cost almost nothing, since row gates
toggle about 2e5 times per second: the class of gate buffers and row
subtrees has 715 cells and 0.295 mW, against 403 cells and 0.285 mW in
r2-trial-6.

Spread
======

The ``core_clk`` flops lie between 3.335 and 3.651 ns. The rows' flops lie
between 3.391 and 3.651 ns, against 3.363 to 3.946 ns in r2-trial-6. The
latest is row 14's west half, behind the repair stage's one repeater
(0.132 ns). The earliest are the root's flops near the port, as in
r2-trial-6.

.. image:: r2-trial-8.png
   :width: 100%

Databases
=========

These are the MD5 sums that the release run must give for
``goshenite_r2``.

=============== ================================
File            MD5
=============== ================================
2_floorplan.odb e515a1ac11f1e9579daef55b974f5c79
3_place.odb     63bfe7a0829a8fc795c2fbba38ae0c87
4_cts.odb       361704d8459cb4c04a00743a43abd1dc
5_2_route.odb   fad846bb39b2820974ece2872a220108
5_route.odb     d01819a7fefbba232b8f191a197f63a5
6_final.odb     f09ceea7ad546f2a1c8bd53e95f378bf
6_final.gds     d2736b970811a3362dd0f96b5d77a3a3
6_final.v       6204fc2b2aebd7872f6d45c1552fc80a
=============== ================================

Reproduction
============

The trial started from a copy of r2-route-5's placed database, not from
synthesis. ``make LEVEL=goshenite_r2 THREADS=7 FLOW_CORES=7 place`` in a
fresh clone of commit 3b83549 with an empty build folder (13:45 to 14:03
UTC) made that database again with the same MD5, and ``1_synth.odb``
(476bbd39a31f72658026fd87a2ebf856) and ``2_floorplan.odb`` with those of
the trial's copies. The same clone then ran the clock tree stage
(``4_cts.odb`` 361704d8, the trial's), global route and detailed routing
at 7 threads, to 15:15 UTC. Its ``5_1_grt.odb`` differs from the
trial's in 104 bytes of the file, but not in its instances, their IDs,
nets, connections, guides (``route.guide`` MD5 equal), congestion grid or
log, and its ``5_2_route.odb`` has the trial's MD5
(fad846bb39b2820974ece2872a220108); what those bytes hold was not found.
Global route's database is therefore left out of the table of
databases above.

Not checked: the repair stage, the views and sign-off were not repeated
in that clone, and no release run of this flow has been made.
