==========================================
route-4: clock repeaters and repair rounds
==========================================

This run is ``make signoff`` in a fresh clone of commit 66f7c36, with an
empty build folder and the default 8 threads. Up to the finished GDS the
flow is that of route-3, and so is its layout. The repair stage is new. It
gives the long clock wires of the SRAM arm repeaters and repairs in rounds
of extraction, repair and routing. Two trials on the route-3 layout led to
it, and are recorded first.

Cause
=====

The tree builder places the branch buffers of the SRAM arm inside the
strips, and legalization moves them below the arm. Their wires then run
round the strips' east end to leaf buffers in the channels. Read with the
sign-off parasitics of route-3 at the slow corner, 88 clock pins were over
150 ps. The worst were leaf buffer inputs on three branch nets.

.. code-block:: text

   0.571  clknet_6_51_0_core_clk_regs  clkbuf_leaf_108_core_clk_regs/A   driver (463.4, 629.4) um
   0.541  tracker.mac.clk              clkbuf_0_tracker.mac.clk/A        driven by a clock gate
   0.527  clknet_6_39_0_core_clk_regs  clkbuf_leaf_73_core_clk_regs/A    driver (92.4, 663.4) um
   0.347  core_clk                     clkbuf_0_core_clk/A               driven by the port

The branch net clknet_6_55_0 has 1,434 um of wire (620 um on Metal4 up the
east end, 522 um on Metal5, 282 um on Metal3) from (545, 667) um to five
sinks near y = 1,277 um. Sign-off counts the flop clock pins only, and
three of them were over at the typical corner.

Fix
===

The repair stage (``flow/eco.tcl``) reads each clock net's routed wire as
a graph, with each pin joined to the wire points on it, and measures the
way from the driver to every sink. A net with a register or SRAM clock pin
over 150 ps at the slow corner, or a tree buffer input over 300 ps, gets a
buffer of the tree's cell half way to its farthest slow sink, which takes
every sink beyond it. A port or clock gate driving such a net gets one
beside it. Timing is repaired after that, as before. ``make eco`` repeats
extraction and repair up to four times and stops once a round finds
nothing to repair, because each round's routing moves the slack that the
next extraction sees.

Trials
======

The first trial (variant r3eco5) ran one round on the repaired route-3
layout with a repeater for every 800 um of wire. It added 23 buffers on 20
nets. Clock pins over 150 ps at the typical corner fell from 66 to 3 (all
SRAM clock pins), and the clock slew items passed. Two repeaters on the
branch to the ``s_snap`` port registers delayed them too much:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.061172 ns (at least 0), cov_lanes.read_ram_returned$_DFF_P_/Q to tracker.mac.operand_a[2]$_DFF_P_/D
   fail hold/func/fast_1p32V_m40C: -0.004516 ns (at least 0), ingest.snap_write_low[62]$_DFFE_PP_/Q to snap_ram0.macro/A_DIN[62]
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.51762 ns (at most 0.5), ingest.input_slice.out_data[15]$_DFFE_PN0P_/CLK at 2.942, mean 2.424

The second trial (variant r3eco7) ran the stage as committed, but with
three rounds at 6 threads, on the route-3 layout before repair. Its rounds
reported:

.. code-block:: text

   round 1  before: setup WNS -0.490 TNS -2.067 slow, hold WNS -0.014 fast    28 clock pins over   11 nets, 12 buffers   744 nets routed again
   round 2  before: setup WNS -0.045 TNS -0.045 slow, hold WNS -0.011 fast     8 clock pins over    4 nets,  4 buffers   466 nets routed again
   round 3  before: setup WNS  0.056 TNS  0.000 slow, hold WNS -0.016 fast     1 clock pin over     1 net,   1 buffer    191 nets routed again

Its whole sign-off run passed 29 checks. The clocks check failed only on
the two slew rows still in ``signoff/pending``, whose items now passed
(104.5 ps worst flop clock pin, 0 of 4,066 over). Setup was +0.079 ns and
hold +0.036 ns, and the ``s_snap`` port registers were 0.412 ns after the
mean. The stage took 76 minutes. The rows were then taken out of
``signoff/pending``, and four rounds became the default.

Result
======

The clean build took 129 min 3 s and ended with exit status 0. Up to the
finished GDS its databases are those of route-3. Its four repair rounds
reported:

.. code-block:: text

   round 1  before: setup WNS -0.490 TNS -2.067 slow, hold WNS -0.014 fast    28 clock pins over   11 nets, 12 buffers   744 nets routed again
   round 2  before: setup WNS -0.045 TNS -0.045 slow, hold WNS -0.011 fast     8 clock pins over    4 nets,  4 buffers   466 nets routed again
   round 3  before: setup WNS  0.056 TNS  0.000 slow, hold WNS -0.016 fast     1 clock pin over     1 net,   1 buffer    191 nets routed again
   round 4  before: setup WNS  0.079 TNS  0.000 slow, hold WNS  0.036 fast     1 clock pin over     1 net,   1 buffer    229 nets routed again

The first three rounds match the second trial exactly, although that ran
at 6 threads. The fourth round was the last allowed, so its result was
judged only by the sign-off run that followed:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   figures: ... power_mw=48.945 period_ns=7.5 setup_slack_ns=0.01335 hold_slack_ns=0.031866 ...
   SIGNOFF PASS goshenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS
   XPROP PASS

The lock check is not applicable in a clone, as in the rebuild of
route-3. The final reports gave 51.33% over the L, and +0.324 ns setup
(slow) and +0.110 ns hold (fast) in the register-file group.

=============================== ================= =================
Figure                          route-3 repaired  route-4
=============================== ================= =================
setup WNS, slow                 +0.064 ns         +0.013 ns
hold WNS, fast                  +0.099 ns         +0.032 ns
worst flop clock pin, typical   223.2 ps          114.0 ps
flop clock pins over 150 ps     3 of 4,066        0 of 4,066
port registers from the mean    0.412 ns          0.414 ns
clock skew, slow                0.674 ns          0.813 ns
power on the workload           48.5 mW           48.9 mW
standard cell area              643,352 um2       645,736 um2
utilization over the L          51.21%            51.33%
sign-off verdict                FAIL (clocks)     PASS
=============================== ================= =================

The setup margin is small. The worst path is an SRAM read, from
``cov_ram0`` data out to its read flop. The fourth round added a repeater
on an SRAM clock branch after the tree had already met the sign-off limit,
because the stage also holds SRAM clock pins to 150 ps at the slow corner.

Not checked
===========

- The repeaters leave tree buffer inputs above 150 ps. Read with
  OpenROAD from sign-off's parasitics of this run, outside the flow, they
  reach 0.262 ns at the slow corner and 0.218 ns at the typical one,
  against the stage's own limit of 0.30 ns. The constraints set no slew
  limit on clock paths, and sign-off reads the flop clock pins only.
- The same reading finds two clock pins over 150 ps at the slow corner,
  although none at the typical corner: ``cov_ram0.macro/A_CLK`` at
  0.181 ns, on the branch that the fourth round split, and one flop at
  0.151 ns. The fourth round was not followed by another, so the stage's
  own aim of 150 ps at the slow corner is not met there.
- The rtl check of sign-off notes that 2 of 14,117 compare points rest on
  20,000 random cycles, not on a proof (``tracker.root.product_q[23]``,
  ``tracker.mac.round_sticky[14]``). The same note stood in route-3.
- The kit's extra DRC rules were left out, as in route-3.
