===========================================
route-5: the clock tree built right at CTS
===========================================

This record covers the clock tree trials on the placement of route-4, a
trial of the whole flow from that placement (variant c10), and the clean
``make signoff`` of commits db354b9 (route-5) and 6bbbeb7 (route-6),
whose layouts are that of c10. The placement is that of
route-4. The clock tree, the constraints and the repair are new.

Cause
=====

The tree builder puts branch points at the centres of its regions. In the
SRAM arm these lie inside the strips, and legalization moved the buffers
below the arm, so their wires ran round the strips' east end (run record
route-4). Read at the tree with parasitics from placement
(``flow/clock_report.tcl``), route-4's tree had 107 tree-buffer inputs, 5
SRAM clock pins and 6 flop clock pins over 150 ps at the slow corner.
The worst were the following.

.. code-block:: text

   tree      0.606  clkbuf_0_core_clk/A          port, 925 um away
   tree      0.541  clkbuf_0_tracker.mac.clk/A   tracker.step_gate (sg13g2_slgcp_1)
   sram      0.336  cov_ram0.macro/A_CLK         one buffer for five SRAMs across the arm
   flop      0.371  proj_ram.read_data[29]/CLK   a branch 400 to 700 um west of its leaves

The tree also gave the SRAMs late clocks. To match them to the flops, the
tree builder put 19 delay buffers ahead of the SRAMs, and after the repair
stage's repeaters ``cov_ram0``'s clock arrived 0.89 ns after its read
flops' at the slow corner. Its read then had +0.013 ns of setup slack,
while its writes had +1.73 ns.

Fix
===

The top of the tree is placed by script before the tree is built
(``flow/cts.tcl``, plan, section Clocks, resets and modes). Each arm
channel, the arm's east column and the south-east arm get a trunk buffer.
Every SRAM gets a driver beside its clock pin. The row gates of the
register file move to their flops' centroid with a sg13g2_buf_4 beside
them. The port and the step and lane gates get a buffer beside them and a
chain to the centre of their sinks. After the tree, ``flow/cts_repair.tcl``
skips the delay buffers ahead of an SRAM's driver while its read has
0.2 ns less setup slack than its write. That skipped 5 for ``cov_ram0``,
16 for ``cov_ram1`` and 2 for ``proj_ram``.

The constraints now hold every clock pin to 150 ps in both modes, and the
register-file group is formed in ``constraints/regfile.sdc``. A first form
of the group, through the file's 2,012 nets, made every netlist edit of
the flow slow (the floorplan stage took 8 min instead of 28 s), and a
form by pins read with the synthesis constraints was emptied when the
flops became scan flops. The flow now reads the group after scan
replacement.

Trials at the tree
==================

The trials ran the clock tree stage alone on route-4's placement, each with
the fix before it and one more step. The figures are the worst slew at
the slow corner and the number of pins over 150 ps, with parasitics from
placement, and the flop skew at the slow corner.

======= ================================ ========== ========== ========== ========
Trial   Added                            Tree (ns)  SRAM (ns)  Flop (ns)  Skew
======= ================================ ========== ========== ========== ========
route-4 tree builder alone               0.606, 107 0.336, 5   0.371, 6   0.493
c1      trunks of the arm                0.604, 13  0.336, 5   0.297, 1   0.428
c3      SRAM drivers                     0.537, 13  0.034, 0   0.297, 1   0.476
c4      port buffer, gate buffers,       0.351, 38  0.035, 0   0.098, 0   0.286
        south-east trunk
c5      chain from the port              0.330, 4   0.035, 0   0.098, 0   0.291
c6      chains from the gates, roots of  0.171, 9   0.036, 0   0.098, 0   0.268
        sg13g2_buf_8
c7      roots of sg13g2_buf_16 again,    0.143, 0   0.035, 0   0.098, 0   0.282
        row gates moved and buffered
c10     SRAM clock taps                  0.143, 0   0.035, 0   0.098, 0   0.262
======= ================================ ========== ========== ========== ========

In c4 the rows' gates stayed where global placement put them, up to 200 um
from their rows, and their own drive gave 0.35 ns at their subtrees'
roots. Roots of sg13g2_buf_8 (c6) eased the gates but put 0.16 ns on the
fan-out of ``fabric_clk``'s root, so c7 went back to sg13g2_buf_16 and gave
each row gate a sg13g2_buf_4. A first form of the taps (c8) skipped 8 delay
buffers for ``proj_ram``, whose chain runs 900 um round the arm's east
column, and its driver's input had 0.30 ns, so a tap stops at 400 um.

Trial of the whole flow
=======================

Variant c10 took the tree of the last trial through global and detailed
routing, the repair stage and a whole ``signoff run``, at 8 threads. The
repair stage's rounds reported the following.

.. code-block:: text

   round 1  before: setup WNS -0.242 TNS -1.562 slow, hold WNS -0.006 fast    0 clock pins over   0 buffers   502 nets routed again
   round 2  before: setup WNS  0.081 TNS  0.000 slow, hold WNS  0.097 fast    0 clock pins over   0 buffers    30 nets routed again
   round 3  before: setup WNS  0.113 TNS  0.000 slow, hold WNS  0.100 fast    0 clock pins over   Nothing to repair

No round gave a clock net a repeater. The sign-off run passed every check
but ``record``, whose figures were those of route-4's layout.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  goals        3 of 3 items passed
   FAIL  record       14 of 17 items passed
           fail excepted_endpoints: 1278, recorded as 1272 (within 0.02)
           fail power_mw: 46.722, recorded as 48.945 (within 0.979)
           fail wire_length_um: 2.0139e+06, recorded as 2.0585e+06 (within 4.12e+04)

A second whole run with ``--record`` in this checkout on the same layout
wrote ``runs/signoff.csv``.

Result
======

route-5 is ``make signoff`` in a fresh clone of commit db354b9, started
with an empty build folder at 7 threads. It took 164 min and ended with
exit status 2. Its final database and DEF are bit for bit those of trial
c10, although c10 routed at 8 threads, and so is every sign-off figure.
Its repair rounds printed the lines of c10 above.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   FAIL  record       14 of 17 items passed
   SIGNOFF FAIL goshenite (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS
   XPROP PASS
   views_models done: 0 failures

The record check failed on the three figures above, because the commit
still held route-4's record. The final reports' path classes failed on a
table row longer than Python's csv module reads, which commit ff7db64
fixed. The final reports gave 50.70% over the L, +0.147 ns setup (slow)
and +0.100 ns hold (fast) in the register-file group, and every scan
chain returned its pattern. The clean run of the commit that holds the
new record is route-6.

route-6 is ``make signoff`` in a fresh clone of commit 6bbbeb7, which
holds the record of c10 and the fixed path classes, with an empty build
folder at 8 threads. It took 139 min and ended with exit status 0. Its
final database is again bit for bit c10's.

.. code-block:: text

   SIGNOFF PASS goshenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS
   XPROP PASS
   views_models done: 0 failures

The lock check is not applicable in a clone. The record run of commit
6bbbeb7 in this checkout, on the same layout, ended SIGNOFF PASS with the
lock check passed.

Before and after
================

The figures of route-4 and of route-5 (and c10) are given in the
following table.
Slack is from sign-off's endpoint tables in function mode
(``scripts/path_classes.py``), the register-file group and the clock pins
from ``make final-reports`` on sign-off's parasitics, the rest from
sign-off's own items.

=================================== ================ ================
Figure                              route-4          route-5, c10
=================================== ================ ================
setup WNS, slow                     +0.013 ns        +0.113 ns
hold WNS, fast                      +0.032 ns        +0.100 ns
flop clock skew, slow / fast        0.813 / 0.398 ns 0.308 / 0.145 ns
flop insertion delay (mean), slow   2.422 ns         2.805 ns
flop insertion delay (mean), fast   1.093 ns         1.248 ns
clock pins over 150 ps, slow        49 (tree 48,     0
                                    SRAM 1)
worst tree-buffer input, slow       0.257 ns         0.141 ns
worst SRAM clock pin, slow          0.180 ns         0.034 ns
worst flop clock pin, slow          0.148 ns         0.089 ns
repair-stage clock repeaters        18 in 4 rounds   0 in 3 rounds
``cov_ram0`` lead over read flops   -0.887 ns        +0.397 ns
port registers from the mean, slow  0.414 ns         0.209 ns
setup, SRAM read class              +0.013 ns        +1.228 ns
setup, SRAM write class             +0.242 ns        +1.699 ns
setup, MAC loop class               +0.194 ns        +0.234 ns
setup, ports class                  +0.289 ns        +0.205 ns
setup, other paths                  +0.038 ns        +0.113 ns
hold, SRAM inputs                   +0.032 ns        +0.106 ns
register-file group, setup slow     +0.324 ns        +0.147 ns
register-file group, hold fast      +0.110 ns        +0.100 ns
power on the workload               48.9 mW          46.7 mW
standard cell area                  645,736 um2      633,260 um2
IR drop (worst rail)                0.20%            0.12%
=================================== ================ ================

The classes of ``scripts/path_classes.py`` go by the names at each end. A
read through the register file into the MAC's operands counts as MAC loop
there, and in the register-file group of the constraints.

What limits setup now
=====================

The worst setup paths at the slow corner are no longer SRAM reads. They
are, in order: a lane flop of ``cov_lanes`` (+0.113 ns), the ``s_snap``
input to ``ingest.input_slice.in_ready`` (+0.205 ns) and the MAC's operand
loads from ``cov_ram0``'s read flops (+0.234 ns). Each is a plain logic path
between flops on the same tree, which the repair stage repairs to its
margin of 0.1 ns and no further.

Not met or not checked
======================

- The register-file group lost setup margin, from +0.324 ns in route-4 to
  +0.147 ns. Its worst path runs from ``tracker.sequencer.read2_addr[2]``
  through the file's read multiplexers to ``proj_wdata[21]``. Its data
  path grew by 0.31 ns, through a fan-out of sg13g2_buf_1 cells that
  placement built for the address bit, and at +0.147 ns it lies above the
  repair stage's margin of 0.1 ns, so no round touched it. The group's
  hold went from +0.110 ns to +0.100 ns, the repair margin.
- The figures of this record come from OpenROAD on sign-off's parasitics,
  read by the project's own scripts. The clock pins are held to 150 ps by
  the constraints as well, and sign-off's electrical check passed.
- The rtl check still rests 2 of 14,117 compare points on random
  simulation, and the kit's extra DRC rules were left out, as in route-4.
