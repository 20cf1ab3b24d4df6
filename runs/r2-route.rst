=====================================================
goshenite_r2: first full pass
=====================================================

Runs
====

Three runs took the derivative beyond placement, each from a placed
database of run record r2-synth-place.

- r2-route-1 took r2-place-1 (the read multiplexer of release 1.0.1 at
  RANK 2) through the clock tree, routing and two repair rounds in a copy
  of the checkout, and was stopped there. It gave the comparison of the two
  reads after repair.
- r2-route-2 took r2-place-2 (commit 0a18abf, the one-hot read selects)
  through the clock tree, routing, one repair round, the hand-off views,
  the whole ``signoff run`` and the final reports. This is the first full
  pass: ``make LEVEL=goshenite_r2 place cts finish`` and then
  ``make LEVEL=goshenite_r2 signoff ECO_ROUNDS=1``, at ``FLOW_CORES=8``
  and ``THREADS=8``. Its repair round and the rest were made as two make
  calls, the second with ``ECO_ROUNDS=0`` on the database of the first
  round, which is what ``ECO_ROUNDS=1`` does in one.
- r2-v3 placed a variant of 0a18abf whose ports 0 and 1 take their
  addresses without waiting for the issue decision (plan, section
  Register-file timing at RANK 2), at ``FLOW_CORES=7``, and was stopped at
  global routing once the comparison was made.

Clock tree and global route
===========================

The flow's clock tree and repair stage, then global routing with repair,
give the following figures at the slow corner, with placement and then
global-route parasitics.

=================================== =============== =============== ===============
Figure                              r2-route-1      r2-route-2      r2-v3
=================================== =============== =============== ===============
clock tree, whole block             -0.012 ns       +0.206 ns       +0.209 ns
clock tree, register-file group     -0.012 ns       +0.223 ns       +0.387 ns
clock tree, hold, fast corner       +0.050 ns       +0.100 ns       +0.005 ns
global route, before repair         --              -0.472 ns       --
global route, after repair          +0.20 ns        +0.06 ns        +0.09 ns
global route wire length            3,670,833 um    4,611,823 um    --
routing resources used              26.3%           35.1%           --
overflow                            0               0               --
=================================== =============== =============== ===============

The one-hot read adds a quarter to the wire length, because every row now
drives an AND-OR tree of 24 bits for each port that reaches it, and the
register file's area carries the densest routing of the block (the
congestion map of the final database, ``final_congestion.webp.png``, shows
it in the middle of the south-east arm). No gcell overflows. After repair
at global routing the worst paths of r2-route-2 are in the MAC's
accumulator (``tracker.mac.acc_imag[31]``), not in the register file::

    Iter | ... |  WNS   |  StTNS  | EnTNS | Viol | Worst
       0 | ... | -0.472 | -151.6  | -55.4 |  371 | tracker.operands.g_one_hot.g_read\[0\].select\[34\]$_DFF_P_/D
   final | ... |  0.101 | -133.1  |   0.0 |    5 | tracker.mac.acc_imag\[31\]$_DFFE_PP_/D

(repair_timing with 0.2 ns of setup margin, so its WNS column counts the
margin.)

Detailed routing
================

Detailed routing of r2-route-2 started with 15,795 violations and ended
with none after its optimization iterations. The antenna repair added
diodes and jumpers, and the routed database has no antenna violation in
the flow's own check.

Repair round
============

The repair stage (``flow/eco.tcl``) times the routed block with the
parasitics that sign-off extracts. Its figures are given in the following
table.

=============================== ============================= =============================
Figure, sign-off parasitics     r2-route-1                    r2-route-2
=============================== ============================= =============================
before round 1, setup slow      -0.495 ns (TNS -4.190 ns)     -1.038 ns (TNS -34.797 ns)
before round 1, hold fast       -0.013 ns                     -0.024 ns
before round 1, slew, capacit.  3, 5                          45, 4
before round 2, setup slow      +0.139 ns                     +0.102 ns
before round 2, hold fast       +0.096 ns                     +0.097 ns
before round 2, slew, capacit.  1, 0                          0, 0
=============================== ============================= =============================

In r2-route-2 the leaf clock net of one lane clock gate reached a flop
907 um along its wire, with 196 ps at that pin, over the 150 ps limit::

    [INFO FLW-0968] clock net clknet_4_9_0_clkgate_cov_lanes_lane_clock_gate_gate_cell_1_net:
      worst sink slew 0.196 ns, farthest slow sink 907 um along the wire, tree buffer drives, 1 repeaters

The round gave it one repeater, as the repair stage does for every clock
pin over the limit, and repaired the data paths, which left +0.102 ns of
setup and +0.097 ns of hold with sign-off's parasitics, and no slew or
capacitance violation. A second round had started and was stopped there,
because each round's rerouting and antenna passes took about 40 minutes.

Sign-off
========

``signoff run signoff/goshenite_r2.toml`` on the repaired layout, in both
modes at both corners with its own extracted parasitics, ended::

    FAIL  electrical   17 of 19 items passed, 191 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst snap_ram1.macro/A_DOUT[30] 64.76 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst snap_ram1.macro/A_DOUT[30] 64.76 fF (at most 64)
    PASS  slack        39 of 39 items passed, 196 s
    PASS  lvs          12 of 12 items passed, 1180 s
    PASS  drc          3 of 3 items passed, 1253 s
    SIGNOFF FAIL goshenite_r2 (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

The checks are given in the following table.

================================== ======= =============================================
Check                              Verdict Figure or cause
================================== ======= =============================================
lock, design, size, structure      pass    36,886 of 78,000 cells
bench, coverage, mutants, gatesim  pass    lines 99.4%, branches 98.8% over all runs;
                                           27 of 30 and 19 of 20 mutants
equiv, rtl, crossings              pass    4 of 17,713 points on random cycles
placement, macros, grid, routing   pass    0 router violations
antenna, ir, power                 pass    IR 0.13%, 54.6 mW
parasitics, corners, slack, clocks pass    setup +0.103 ns, hold +0.097 ns
sdc, constrained, exceptions       pass    in func and shift
drc, lvs                           pass    main rules, as for ``goshenite``
goals                              pass    2,176 cycles a burst, latency 4,021 at most
electrical                         fail    one SRAM output at 64.76 fF of 64 fF
record                             fail    no figures of ``goshenite_r2`` recorded
================================== ======= =============================================

The worst setup path of the routed block, with sign-off's parasitics at
the slow corner, is a row write of the register file: the file's copy of
write port 0's address, decoded into the enable of one row's clock gate::

    Startpoint: tracker.operands.g_address.write0_addr_q[2]$_DFF_P_
    Endpoint: tracker.operands.g_row[8].g_built.row_gate.gate_cell
                                         0.103   slack (MET)

The global route's congestion report of r2-route-2::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          175785         95720           54.45%             0 /  0 /  0
    Metal3          306643        173313           56.52%             0 /  0 /  0
    Metal4          433536         73688           17.00%             0 /  0 /  0
    Metal5          519381        161556           31.11%             0 /  0 /  0
    Total          1435345        504277           35.13%             0 /  0 /  0

The final reports of ``make LEVEL=goshenite_r2 signoff`` gave the
following.

- Register-file group, sign-off parasitics: setup +0.103 ns slow and
  +4.660 ns fast, hold +0.097 ns fast and +0.343 ns slow. The group holds
  the block's worst setup and hold paths.
- Utilization over the L: 52.52% (809,649 um2 of cells, 394,114 um2 of
  SRAMs).
- Scan shift: the 8 chains (737 or 738 core flops each, 72 fabric flops)
  return their patterns in the routed database.
- Four-state simulation: passes.
- Clock-pin slew, 9,626 pins in each mode: 2 pins over 150 ps at the slow
  corner in ``func`` and ``shift``, the step clock gate's output and the
  input of the tree buffer it drives, at 159 ps. The fast corner is within
  the limit. ``make final-clock-slew`` therefore failed, and with it
  ``make signoff``.
- Hand-off views: built under ``goshenite_r2`` and checked, and the
  models against the flat netlist and sign-off gave 0 failures at both
  corners.
- Integration figures: ``make final-integration`` failed on one inner net,
  ``net21784``, which has a Metal2 and a Metal3 shape within 1 um of the
  notch's west edge, where the ``s_snap`` pins are. No other net comes
  within 1 um of a pin edge, and the other sections pass.

::

    tree input      2111    0.159      1  clkgate_tracker_step_gate_gate_cell/A
    gate output       80    0.159      1  tracker.step_gate.gate_cell/GCLK
    flop            5235    0.134      0  tracker.operands.g_row[44].g_built.row_value[23]$_DFF_P_/CLK

The repair stage holds register clock pins to 150 ps but tree buffer inputs
only to 300 ps, so it did not act on these two pins. In ``goshenite`` the
same kind of pin, a clock gate's output and the buffer after it, is the
worst of the tree at 138 ps (run route-11). The capacitance pin, the clock
slew, the net at the notch edge and the record stand in
``signoff/pending`` for the derivative's closure.

.. image:: r2-route.png

Routed layout of run r2-route-2.

Unchecked
=========

Only one repair round ran. The kit's extra DRC rules were not run, as for
``goshenite``. r2-route-1 and r2-v3 were stopped before sign-off, and their
figures come from the flow's own timing.
