=====================================================
r2-route-3: goshenite_r2 closure and release 1.1
=====================================================

Run r2-route-3 is ``make LEVEL=goshenite_r2 signoff THREADS=7 FLOW_CORES=7
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 2af14da with an empty
build folder, started at 11:23 UTC beside run route-12 of ``goshenite``.
Commit 2af14da holds the frozen RTL and outline of the derivative and the
flow fixes of the plan's section Closure at RANK 2. Its figures are given
below, stage by stage.

Causes and fixes
================

Each of the four misses of run r2-route-2 was traced to the flow. The
figures of the cause come from r2-route-2's databases and logs, read again
with the sign-off parasitics of that run.

SRAM output capacitance
-----------------------

The repair stage times the routed block with sign-off's parasitics and
reads the same 64.76 fF on ``snap_ram1.macro/A_DOUT[30]`` as sign-off.
The pin was already at 64.8 fF before r2-route-2's repair round, yet the
round buffered 21 other drivers and not this one. OpenSTA's violator list
and count leave out a pin less than 1 fF over its limit, and the stage
added only the single worst pin of the full report, which was then a logic
cell 37.8 fF over. The stage now reads the load of every SRAM output
(``report_net`` at the slow corner) and buffers each one above 92% of the
limit in the SRAM's slow model. Between r2-route-2's first and second
extraction, cov_ram1's worst output moved by 3.2 fF with rerouting, which
the 8% (5.1 fF) margin covers.

Clock gate output slew
----------------------

The step gate (``sg13g2_slgcp_1``) drove the tree's ``sg13g2_buf_16``,
whose input takes 15.9 fF. The clock tree hook puts that buffer 2 um east
of the gate, but legalization moved it three rows down, and the routed
wire between them was 31 um long, against 14 um in ``goshenite``. The
gate's output reached 159 ps. The repair stage saw the buffer's input at
159 ps, but held tree buffer inputs to 300 ps. In ``goshenite_r2`` the
step and lane gates now drive a ``sg13g2_buf_4`` (3.5 fF input), which
drives the ``sg13g2_buf_16``, and the repair stage holds every clock pin to
the check's 150 ps, giving a clock gate a ``sg13g2_buf_4`` beside it where
its net is over.

Inner net at the notch edge
---------------------------

The rows end 10.08 um short of the notch's west edge, and nothing else
kept the router out of that channel, so it ran ``net21784`` along the edge
on Metal2 and Metal3. The pin script of ``goshenite_r2`` now obstructs
Metal2 to Metal5 in a band 1.5 um deep along the west, south and notch
west edges (264 pieces, 1,056 obstructions), leaving a window from 0.6 um
below to 0.6 um above each pin through the band.

Trial on r2-route-2's layout
----------------------------

Before the clean run, one repair round with the new repair stage was run
on r2-route-2's routed database with its sign-off parasitics (trial
r2-eco-trial). It buffered the four SRAM outputs within 8% of the limit and
gave the step gate a ``sg13g2_buf_4``. Extracted again, the SRAM outputs
were at most 57.1 fF and the step gate's buffer input below 140 ps, but
one logic cell output was at 300.4 fF of 300 fF. The violator list misses
such a pin as well, and the next round takes it as the worst pin of the
full report.

Clock tree and routing
======================

The figures of the clock tree and routing stages at the slow corner are
given in the following table beside those of r2-route-2, from the flow's
logs and reports. The rows after repair give the worst slack that
``repair_timing`` reports at the end, which it raises to the 0.2 ns margin
where it can, and the first row is the clock tree report's worst slack.

=================================== =============== ===============
Figure                              r2-route-2      r2-route-3
=================================== =============== ===============
clock tree, before repair           -1.18 ns        -1.16 ns
clock tree, after repair            +0.203 ns       +0.200 ns
global route, after repair          +0.101 ns       -0.170 ns
global route, routing resources     35.13%          35.55%
overflow                            0               0
detailed route, first iteration     15,795          16,346
detailed route, last iteration      0               0
routed wire length                  3,670,901 um    3,673,634 um
=================================== =============== ===============

After the clock tree the step and lane gates drive their ``sg13g2_buf_4``
as planned (``clkgate_tracker_step_gate_gate_cell_drive`` and
``clkgate_cov_lanes_lane_clock_gate_gate_cell_drive``), each with one
sink. Global routing left nine endpoints short of the repair margin, the
worst in the MAC's accumulator.

Repair rounds
=============

The repair stage ran all four rounds. Its figures with sign-off's
parasitics at the start of each round are given in the following table.

===== ============ ============ ===== ===== =========== ======================== ============
Round Setup, slow  Hold, fast   Slew  Cap.  Clock pins  Worst SRAM output        Nets routed
===== ============ ============ ===== ===== =========== ======================== ============
1     -1.218 ns    -0.020 ns    71    10    3           69.95 fF (snap_ram0)     1,240
2     -0.242 ns    +0.020 ns    3     0     3           57.85 fF (snap_ram1)     73
3     -0.218 ns    +0.005 ns    1     0     0           57.69 fF (snap_ram1)     20
4     +0.243 ns    +0.100 ns    1     0     0           57.69 fF (snap_ram1)     2
===== ============ ============ ===== ===== =========== ======================== ============

In round 1 one leaf net of the lane gate's tree ran 1,677 um along its
routed wire to a flop at 437 ps, and received a repeater, and round 2 gave
that net and the repeater's own net one more each. Round 1 buffered the
four SRAM outputs within 8% of their limit and 36 other drivers. The setup
miss before round 3 lay on the covariance lanes' read of ``snap_read``,
whose fan-out buffer (``sg13g2_buf_1``) drove 224 fF of routed wire at
1.15 ns of slew (a read of the database before round 3 with that round's
parasitics). The slew violation that remained before round 3 was
``snap_ram0.macro/A_ADDR[3]`` at 0.74 ns, and sign-off found the same pin
after round 4. Each round buffered its driver,
which leaves the wire's own slew at the SRAM pin, so the pin stayed over
its limit after the fourth round.

One detailed routing pass of round 1, after the antenna repair, spent 21
minutes on a single worker at 40% of its third iteration and then went on.
A second copy of the round at eight threads, started as a fallback, was
stopped once round 1 of this run had finished.

Sign-off of r2-route-3
======================

``signoff run signoff/goshenite_r2.toml --release`` in the clone ended::

    FAIL  electrical   17 of 20 items passed, 150 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst snap_ram0.macro/A_ADDR[3] 0.6637 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst snap_ram0.macro/A_ADDR[3] 0.6637 ns (at most 0.5952)
            fail pending/capacitance/*: nothing fails under the pending row goshenite_r2:electrical:capacitance/*: remove the row
    SIGNOFF FAIL goshenite_r2 (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, the capacitance items among them. The record
failed because commit 2af14da held no figures of ``goshenite_r2``, and the
pending row of the first pass failed because nothing failed under it any
more. Every final report passed: the clock-pin slew (9,548 pins in each
mode and corner, worst 137 ps at the slow corner on a tree buffer input,
108 ps on a clock gate output), the integration figures with no other net
within 1 um of a pin edge, the scan shift of all eight chains, the
four-state simulation and the models against sign-off with 0 failures.
The slack of the routed block with sign-off's parasitics is given in the
following table (``make final-reports``).

========== ============ ============== ============ ==============
Corner     Setup        Setup, group   Hold         Hold, group
========== ============ ============== ============ ==============
slow       +0.243 ns    +0.253 ns      +0.268 ns    +0.338 ns
fast       +2.226 ns    +4.702 ns      +0.100 ns    +0.100 ns
========== ============ ============== ============ ==============

The worst load of each SRAM's outputs with sign-off's parasitics at the
slow corner, as the repair stage logged it at the start of its fourth
round on the final routing, is given in the following table. The limit is
64 fF on every SRAM output.

============ ================== ============
SRAM         Worst output       Load (fF)
============ ================== ============
cov_ram0     ``A_DOUT[31]``     40.97
cov_ram1     ``A_DOUT[30]``     20.19
proj_ram     ``A_DOUT[33]``     40.51
snap_ram0    ``A_DOUT[37]``     43.58
snap_ram1    ``A_DOUT[40]``     57.69
snap_ram2    ``A_DOUT[30]``     26.99
snap_ram3    ``A_DOUT[34]``     21.12
============ ================== ============

The pending list of commit 2af14da still held the rows of the first pass,
and sign-off fails a row under which nothing fails, so the list was
removed in commit ac0ab59.

Repair of the routed database, r2-eco-3
=======================================

The slew that remained is made by the wire between the address driver and
the SRAM pin, so buffering the driver could not remove it. The repair stage
now gives such a load pin a ``sg13g2_buf_4`` beside it (``ECO_LOAD_BUFFER``
in ``flow/goshenite_r2.mk``, commit ac0ab59). r2-eco-3 is one round of that
stage on r2-route-3's routed database, in the checkout, at eight threads::

    make LEVEL=goshenite_r2 eco FLOW_VARIANT=r3eco ECO_ROUNDS=1 FLOW_CORES=8 THREADS=8

It read the same figures as r2-route-3's fourth round had left, buffered
the one load and routed 5 nets again::

    [INFO FLW-0961] before: setup WNS 0.243 TNS 0.000 slow, hold WNS 0.100 fast, 1 slew, 0 capacitance
    [INFO FLW-0977] 1 loads over their slew limit given a buffer beside them
    [INFO FLW-0962] 5 nets to route again

The views were then written with ``make LEVEL=goshenite_r2 views
FLOW_VARIANT=r3eco``, and sign-off ran in the checkout with the release
bars, ``make LEVEL=goshenite_r2 signoff-run FLOW_VARIANT=r3eco
SIGNOFF_FLAGS=--release`` (15:12 to 15:31 UTC)::

    PASS  electrical   19 of 19 items passed, 163 s
    PASS  slack        39 of 39 items passed, 167 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS goshenite_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record it compared with held the figures of r2-route-3, written by
``signoff run --record`` with the checks that give them. The figures were
then written again from r2-eco-3's layout, which moved them by less than
0.2% (hold +0.100556 against +0.100395 ns, cell area 808,716 against
808,696 um2). The sign-off figures are given in the following table.

=================================== =====================================
Figure                              r2-eco-3
=================================== =====================================
setup, slow corner                  +0.243 ns
hold, fast corner                   +0.101 ns
worst slew, slow corner             0.572 of 0.595 ns (cov_ram1
                                    ``A_DIN[30]``)
worst capacitance, slow corner      57.69 of 64 fF (snap_ram1
                                    ``A_DOUT[40]``)
worst fanout                        8 of 8
power on the workload               54.46 mW (clock network 22.46 mW)
static IR drop                      0.13% (VSS), 0.10% (VDD)
logic cells, cells                  36,886, 46,983
routed wire length                  3,675,114 um
DRC, LVS, antennas                  pass (main rules; SRAMs as the kit's
                                    black boxes)
coverage, own runs                  99.4% of lines, 98.6% of branches
mutants, own runs                   27 of 30, 18 of 20
=================================== =====================================

The final reports of ``make LEVEL=goshenite_r2 final-reports
FLOW_VARIANT=r3eco`` on r2-eco-3's layout passed, 12 minutes in all. Their
slack with sign-off's parasitics is that of r2-route-3 but for the fast
hold, which rose from +0.100 to +0.101 ns. The clock-pin slew found all
9,548 pins within 150 ps in both modes and at both corners, and the worst
pins of each class at the slow corner are given in the following table.

============= ====== =========== =========== ====================================================
Pin class     Pins   Slow        Fast        Worst pin at the slow corner
============= ====== =========== =========== ====================================================
clock port    2      0.096       0.039       ``fabric_clk``
tree input    2,072  0.137       0.092       ``clkbuf_leaf_93_clkroot_core_clk_4_net_regs/A``
tree output   2,072  0.104       0.037       ``clkbuf_5_31__f_clkroot_core_clk_4_net_regs/X``
gate input    80     0.045       0.021       ``tracker.step_gate.gate_cell/CLK``
gate output   80     0.108       0.041       ``tracker.operands.g_row[41]...row_gate.gate_cell/GCLK``
SRAM clock    7      0.036       0.016       ``proj_ram.macro/A_CLK``
flop clock    5,235  0.126       0.072       ``tracker.operands.g_row[44]...row_value[8]/CLK``
============= ====== =========== =========== ====================================================

The integration figures found every shape within 1 um of the west, south
and notch west edges on its own port's net (97, 75 and 71 shapes), and no
wire along an edge away from its pin. The scan shift passed on all eight
chains (737 or 738 core flops, 72 fabric flops), the four-state
simulation passed, and the models met the flat netlist and sign-off with 0
failures at both corners. The utilization over the L is 52.45%.

.. image:: r2-route-3.png

Routed layout of run r2-eco-3.

Unchecked and open
==================

- The release's layout of ``goshenite_r2`` comes from a repair round made
  in the checkout on a clean run's database. A clean ``make
  LEVEL=goshenite_r2 signoff`` of a commit with the load buffer has not
  been run, so it is not shown that the flow closes the level without
  that extra round.
- The repair stage's violator lists miss a pin less than 1 fF over its
  capacitance limit. SRAM outputs are covered by the 8% margin, and a logic
  cell output only by the next round's worst-pin read.
- The repair stage estimates the nets it touches with global-route
  parasitics, which put rounds 2 and 3 at +0.24 ns where the next
  extraction found -0.24 and -0.22 ns. The rounds converged in this run,
  and sign-off is the check.
- The databases of the single rounds are not kept, only the one each round
  continues from and the parasitics of each round.
- The kit's extra DRC rules were not run, and the SRAMs are the kit's black
  boxes in DRC and LVS, as for ``goshenite``.
