===========================================
route-1: clock tree and global route
===========================================

This run took the placement of place-4 (commit ac368c7) through the clock
tree and global routing. It stopped at global routing, because the
antenna checks there took about 12 minutes a round.

Clock tree
==========

The tree was built by the flow's tree builder with leaves of at most 8
sinks (the Liberty fanout limit) and buffers every 100 um. The builder
split each clock net at the gates into a register tree and a macro tree,
so the 7 SRAMs and the 42 clock gates (40 register-file rows, the MAC and
the tracker step) are clocked from their own branches. The tree's size
is given in the following table, from the builder's own lines.

============================== ======= ============ ==========
Net                            Sinks   Leaf buffers Depth
============================== ======= ============ ==========
core_clk, macros and gates     9       0            4
core_clk, registers            1,950   306          11 to 12
tracker.mac.clk, gates         41      10           3
tracker.mac.clk, registers     884     121          7 to 8
each register-file row         24      0            3
============================== ======= ============ ==========

The arrival at the clock pins, midway between early and late, with
parasitics from placement, is given in the following table.

============ ====== ====== ======= ======= ======= ======
Clock        Sinks  Corner Minimum Mean    Maximum Spread
============ ====== ====== ======= ======= ======= ======
core_clk     flops  slow   2.573   2.825   3.084   0.510
core_clk     SRAMs  slow   2.981   3.019   3.097   0.116
core_clk     flops  fast   1.209   1.391   1.610   0.401
core_clk     SRAMs  fast   1.509   1.530   1.564   0.055
fabric_clk   flops  slow   0.484   0.490   0.494   0.009
fabric_clk   flops  fast   0.216   0.221   0.224   0.008
============ ====== ====== ======= ======= ======= ======

report_clock_skew gives 1.99 ns of setup skew for core_clk, but its pair
is a register against the clock pin of tracker.step_gate, which is a gate
and not a register. The spread between registers is 0.51 ns.

The stage's own report is written before the hook reads the constraints
again, so its slack still counts the port budgets from the clock port:

.. code-block:: text

   "cts__timing__setup__ws": -0.464174
   "cts__timing__hold__ws": -2.51009

With the constraints read again against the built tree, the only misses
were hold, mostly at the SRAMs' data inputs, which are clocked about 0.2
ns after the mean flop:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 560 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.964 | -234.084 | proj_ram.macro/A_DIN[5]
       final |       0 |      17 |            0 |    +1.2% |   0.050 |   0.000 | egress.fifo[7][49]$_DFFE_PP_/SCD

Global route
============

The first global route had no overflow on any layer, with the Metal2 to
Metal5 adjustments of 0.65, 0.50, 0.15 and 0.15:

.. code-block:: text

   Metal2          151552         66807           44.08%             0 /  0 /  0
   Metal3          264249        110555           41.84%             0 /  0 /  0
   Metal4          376071         35952            9.56%             0 /  0 /  0
   Metal5          447003         66236           14.82%             0 /  0 /  0
   Total          1238875        279550           22.56%             0 /  0 /  0

The repair with global-route parasitics closed setup and hold:

.. code-block:: text

   [INFO RSZ-0094] Found 112 endpoints with setup violations.
       final |       0 |     100 |       62 |      0 |    46 |    +0.1% |    0.003 |     -132.0 |        0.0 |      0 | tracker.mac.operand_a\[1\]$_DFF_P_/D
   [INFO RSZ-0046] Found 84 endpoints with hold violations.
       final |       0 |      82 |            0 |    +0.1% |   0.050 |   0.000 | cov_ram0.macro/A_DIN[8]

Antenna repair then found 46 violations. It mended them with 29 jumpers
and 20 diodes over two rounds, and the fourth round found none:

.. code-block:: text

   [INFO GRT-0012] Found 46 antenna violations.
   [INFO GRT-0302] Inserted 29 jumpers for 28 nets.
   [INFO GRT-0015] Inserted 20 diodes.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
   [INFO GRT-0012] Found 0 antenna violations.

The stage was still in its closing antenna report when this record was
written, 77 minutes after it started, so 5_1_grt.odb did not exist yet.

Each round of the antenna check ran for about 12 minutes on one thread,
inside the check of a single net. The likely net is scan_en, which drives
4,136 pins with no buffer (GRT-0281). The flow leaves it unbuffered because
both modes hold it constant by case analysis, so repair_design skips it.

Results
=======

The figures of the run at each stage are given in the following table.
Setup is at the slow corner and hold the worst of both corners.

=============================== ============= ============= =============
Figure                          placement     clock tree    global route
=============================== ============= ============= =============
setup WNS (ns)                  0.172         0.001         0.003
setup TNS (ns)                  0.000         0.000         0.000
hold WNS (ns)                   -0.545        0.049         0.050
register-file setup, slow (ns)  0.448         0.333
register-file hold, fast (ns)   0.170         0.050
overflow                        0 (trial)                   0
cells and macros (um2)          959,813       1,013,487
=============================== ============= ============= =============

The global route figures are from the repair inside the stage. The
antenna rounds came after them and moved only the nets that they mended.

Open: scan_en needs a buffer tree, both for the fanout limit of 8 and for
the antenna check's run time. It can be built before the clock tree with
the case analysis lifted. Not run: detailed routing, fill, the GDS, DRC
and IR drop. The only picture is of the clock tree database
(4_cts.png), which has no routing.
