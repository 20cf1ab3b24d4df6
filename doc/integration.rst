================================
Goshenite-RFN integration notes
================================

.. sectnum::

Design
======

``goshenite`` is the Goshenite-RFN interference spatial nuller, hardened
flat in IHP SG13G2 and delivered to the chip as one hard macro. Its outline
is an L, a rectangle whose north-east quarter is left to the chip for the
channelizer's corner-turn memory. The block runs ``core_clk`` at 7.5 ns and
``fabric_clk`` at 15.0 ns, asynchronous to each other. It contains seven
SRAMs and 30,021 logic cells (run route-15), and every flop is on one of
eight scan chains. Signals use Metal1 to Metal5, the supply pins are
TopMetal1 straps, and TopMetal2 belongs to the chip.

The ports and their protocols are specified in the interface document
(Goshenite-RFN interface, sections Ports and Resets). The floorplan and the
clocking are derived in the specification (Goshenite-RFN interference
spatial nuller, sections Floorplan and Clocks, resets and modes).

The figures come from one ``make signoff`` with the release bars
(``SIGNOFF_FLAGS=--release``) on a clean clone of commit dfbdee3 (runs
route-15, r2-route-7 and s150-trial-9), and from the ECO layout eco1-6 at
commit a01eb29. Sign-off of route-15 and r2-route-7 failed only the record
check, whose recorded figures are those of the earlier layouts, and every
final report of those two runs passed. Each table names the report that
gave its figures. The figures that neither sign-off nor the other final
reports give are read from the final layout by ``make final-integration``
(section Integration report), which was run on the layout of route-15 in
the same build. The release run of release 1.4, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit f43179d, repeated
these databases by MD5 (runs route-16, eco1-7, r2-route-8 and
s150-trial-10, run record release-1.4) and made the final reports of
``goshenite_eco1``.

Outline and placement
=====================

Outline
-------

The corners of the L are listed in the following table, counterclockwise
from the origin, as given by the hand-off LEF of run route-15 and listed
by ``make final-integration``.

====== =========== ===========
Corner x (um)      y (um)
====== =========== ===========
1      0.00        0.00
2      2,045.76    0.00
3      2,045.76    684.18
4      1,022.88    684.18
5      1,022.88    1,368.36
6      0.00        1,368.36
====== =========== ===========

The LEF's ``SIZE`` is the bounding box, 2,045.76 x 1,368.36 um. The L is
one polygon on the ``OVERLAP`` layer with the corners above, and its area
is 2,099,502 um2.

The flow holds this outline as frozen (Goshenite-RFN interference spatial
nuller, section Floorplan), so a change of the RTL changes the utilization
and moves no pin, strap or macro.

Notch
-----

The notch spans x 1,022.88 to 2,045.76 um and y 684.18 to 1,368.36 um. The
block has no row, cell, wire, grid shape or obstruction in it, and the LEF
declares none there. ``make final-integration`` fails on any row or shape
of the final database or the GDS that reaches into the notch, and found
none in run route-15. The chip may place any cell or macro in the notch and
route through it on every layer. The chip's placer must honour the
``OVERLAP`` polygon, or the notch's contents must be placed as fixed,
because a tool that reads only ``SIZE`` treats the notch as part of the
block. The GDS marks the die area on the kit's ``prBoundary`` layer (189/4)
with the bounding rectangle, which covers the notch, so a tool that takes
the block's extent from that layer must be given the L as well.

The ``s_snap`` pins face into the notch from its west edge (section Signal
pins). Unless the channelizer's own pins meet them directly, the chip must
keep a routing channel along that edge for their 71 wires.

Edges and halo
--------------

The block keeps its cells 10.08 um inside every edge in x and 11.34 um in
y, along the notch's edges too, so the chip needs no placement halo around
the block. The chip's shapes must still keep the kit's spacing rules from
the block's shapes at the edges. The nearest distance from each edge to a
block shape on each layer is given in the following table, in um, leaving
out the signal pins, which reach their edges. The metal rows were read from
the GDS of run route-15 by ``make final-integration``, with the vias and
the shapes inside the cells and SRAMs, and the cell row from the outlines
in the final database. For a shape south-west of the notch, the larger of
its distances from the notch's corner in x and y is given, under the notch
west edge where it is the distance in x.

========= ======= ======= ======= ======= ========== ===========
Layer     West    South   East    North   Notch west Notch floor
========= ======= ======= ======= ======= ========== ===========
cells     10.08   11.34   10.08   11.34   10.08      11.34
Metal1    10.08   11.12   10.08   11.12   9.10       11.12
Metal2    0.85    0.70    10.46   11.20   0.38       10.78
Metal3    0.34    0.74    10.40   11.24   0.34       3.68
Metal4    0.38    11.20   14.66   11.20   0.38       3.64
Metal5    1.29    11.03   14.66   11.03   3.21       11.03
TopMetal1 22.58   10.71   49.18   10.71   9.10       1.64
========= ======= ======= ======= ======= ========== ===========

The east edge is that of the south-east arm and the north edge that of the
west half. The notch west edge is the east-facing edge at x = 1,022.88 um,
and the notch floor is the north edge of the south-east arm at
y = 684.18 um. The TopMetal1 straps of the south-east arm end 1.64 um below
the notch floor, which is exactly the kit's minimum TopMetal1 spacing
(TM1.b), so chip TopMetal1 in the notch may run along the floor itself.

Every wire and via within 1 um of the west, south or notch west edge
belongs to a port's net, and ``make final-integration`` fails on any other
net there. Most of them meet their pin there, but some run along the edge
away from it, for up to 329 um (``s_snap_tuser[0]`` on Metal4 along the
notch west edge). Along the south edge the Metal3 wires of
``m_proj_tdata[24]`` and ``m_proj_tuser[4]`` reach up to 73 um from their
pins and come within 0.74 um of the edge. No Metal4 or Metal5 shape lies
within 1 um of the south edge.

Routing over the block
----------------------

The LEF obstructs Metal1 to TopMetal1 over the whole L, so the chip routes
over the block on TopMetal2 only. The obstruction stops 10.08 um short of
the east edge and 10.71 um short of the north edge, and the block has no
shape in either band (section Edges and halo). These margins are read from
the hand-off LEF of run route-15 by ``make final-integration``.

Signal pins
===========

The 261 signal pins are listed by interface in the following table. The
positions are pin centres from the hand-off LEF of run route-15, as ``make
final-integration`` lists them. Bit 0 of every bus lies at its lowest
coordinate.

====================== ================= === ==== ===== ====== ======================
Port                   Interface         Dir Bits Edge  Layer  Centres (um)
====================== ================= === ==== ===== ====== ======================
``fabric_clk``         clocks and resets in  1    west  Metal3 y 538.02
``fabric_rst_n``                         in  1    west  Metal3 y 543.48
``core_rst_n``                           in  1    west  Metal3 y 548.94
``core_clk``                             in  1    west  Metal3 y 554.40
``hrdata[31:0]``       AHB-Lite          out 32   west  Metal3 y 31.08 to 200.34
``hresp``                                out 1    west  Metal3 y 205.38
``hreadyout``                            out 1    west  Metal3 y 210.84
``hwdata[31:0]``                         in  32   west  Metal3 y 216.30 to 385.56
``haddr[11:0]``                          in  12   west  Metal3 y 391.02 to 451.08
``htrans[1:0]``                          in  2    west  Metal3 y 456.54 to 462.00
``hwrite``                               in  1    west  Metal3 y 467.46
``hsize[2:0]``                           in  3    west  Metal3 y 472.92 to 483.42
``hburst[2:0]``                          in  3    west  Metal3 y 488.88 to 499.80
``hprot[3:0]``                           in  4    west  Metal3 y 505.26 to 521.64
``hsel``                                 in  1    west  Metal3 y 527.10
``hready``                               in  1    west  Metal3 y 532.56
``scan_mode``          scan              in  1    west  Metal3 y 559.86
``scan_en``                              in  1    west  Metal3 y 565.32
``scan_in[7:0]``                         in  8    west  Metal3 y 570.78 to 609.00
``scan_out[7:0]``                        out 8    west  Metal3 y 614.46 to 652.68
``m_proj_tvalid``      projected stream  out 1    south Metal2 x 311.04
``m_proj_tready``                        in  1    south Metal2 x 316.80
``m_proj_tdata[63:0]``                   out 64   south Metal2 x 322.08 to 662.40
``m_proj_tuser[7:0]``                    out 8    south Metal2 x 668.16 to 705.60
``m_proj_tlast``                         out 1    south Metal2 x 711.36
``s_snap_tvalid``      snapshot stream   in  1    notch Metal3 y 715.26
``s_snap_tready``                        out 1    notch Metal3 y 724.08
``s_snap_tdata[63:0]``                   in  64   notch Metal3 y 732.90 to 1,292.34
``s_snap_tuser[3:0]``                    in  4    notch Metal3 y 1,301.16 to 1,328.04
``s_snap_tlast``                         in  1    notch Metal3 y 1,336.86
====================== ================= === ==== ===== ====== ======================

Each pin is a rectangle 0.2 um wide that reaches 1.0 um in from its edge
(x 0 to 1 um on the west edge, y 0 to 1 um on the south edge and
x 1,021.88 to 1,022.88 um on the notch). The pins lie on the routing
tracks, 5.04 or 5.46 um apart on the west edge (115 pins), 5.28 or
5.76 um on the south edge (75) and 8.82 or 9.24 um on the notch (71).

Every pin carries the gate and diffusion area of the cell pins on its net
(``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``), so the chip's antenna check
sees what lies behind it. In run route-15 the 18 inputs that the slave
ignores (``hburst``, ``hprot``, ``haddr[1:0]``, ``htrans[0]`` and
``hwdata[31:24]``) reach no cell, and the constant bits 24, 26, 27, 29 and
31 of ``hrdata`` are driven by tie cells. Every other port meets a buffer
first, which on 32 inputs sits behind a hold delay cell
(``sg13g2_dlygate4sd3_1``). Each of ``s_snap_tuser[3:0]`` also has an
antenna diode beside its buffer, which its ``ANTENNADIFFAREA`` includes.
``make final-integration`` reads these cells from the final database and
from the hand-off netlist. It fails if the two differ, or if the unread inputs and
the outputs driven by tie cells are not those that the sign-off
configuration lists.

Power
=====

Supply pins
-----------

The supply pins ``VDD`` and ``VSS`` are the core grid's TopMetal1 straps,
which run north to south. They are listed in the following table, from the
hand-off LEF of run route-15, as ``make final-integration`` lists them.
Every strap is 2.20 um wide, the straps of one net repeat every 75.60 um,
and each ``VDD`` strap lies 4.00 um east of a ``VSS`` strap, edge to edge.

==== ====== ================ ======================== ===============================
Net  Straps Part of the L    Left edges, x (um)       Extent in y (um)
==== ====== ================ ======================== ===============================
VSS  14     west half        22.58 to 1,005.38        10.71 to 1,357.24 (three to
                                                      1,357.65)
VSS  13     south-east arm   1,080.98 to 1,988.18     10.71 to 682.54
VDD  14     west half        28.78 to 1,011.58        11.12 to 1,357.24
VDD  13     south-east arm   1,087.18 to 1,994.38     11.12 to 682.54
==== ====== ================ ======================== ===============================

Below the straps the block has Metal1 rails under the standard-cell rows
and Metal5 stripes over each SRAM, joined to the SRAM's Metal4 supply pins
and to TopMetal1. The nominal supply is 1.20 V. The slow corner is 1.08 V
and 125 C, and the fast corner 1.32 V and -40 C.

TopMetal2 over the block
------------------------

The block draws nothing on TopVia2 or TopMetal2. The GDS of run route-15
holds no shape of any datatype on either layer, and ``make
final-integration`` fails on one. It also measures TM2.bR on the block's
TopMetal2, which finds no line to measure. The chip's grid should land on
every strap from TopMetal2, with stripes that cross the straps and a
TopVia2 array at each crossing.

The chip's TopMetal2 must meet the kit's layout rules for that layer
(SG13G2 layout rules, section 5.25). The rules that a power grid meets
most often are given in the following table.

====== ============================================================= =======
Rule   Requirement                                                   Value
====== ============================================================= =======
TM2.a  minimum width                                                 2.00 um
TM2.b  minimum space                                                 2.00 um
TM2.bR minimum space between two lines that run side by side for     5.00 um
       more than 50.0 um, where at least one is wider than 5.0 um
====== ============================================================= =======

TM2.bR applies to power stripes and rings as to any other line. It is one
of the kit's recommended rules, which its KLayout deck checks only when
the recommended rules are switched on, so the chip's DRC run must switch
them on. Note that the deck writes the rule as a shielded separation
check. Run alone in KLayout on two TopMetal2 stripes 6 um wide and 4 um
apart over 100 um, that check gave no marker, and it gave two with
shielding switched off (``transparent``). The block's own measurement
switches shielding off for that reason, and the chip's check should do the
same.

Static IR drop
--------------

The specification limits static IR drop to 3% of the supply on each rail,
for the block and the chip's grid together. The block's share is its drop
from the TopMetal1 pins to the cells. It is given in the following table,
from sign-off's ir check of run route-15, with the workload's power at
1.20 V and every TopMetal1 pin held at the ideal supply.

==== ======= ===== ================================================= =============== ================
Rail Drop    Share Worst point                                       At (um)         Left to the chip
==== ======= ===== ================================================= =============== ================
VDD  0.99 mV 0.08% ``clkbuf_5_7__f_clktrunk_arm_channel_1_net_regs`` (314.6, 1171.3) 2.92%, 35.0 mV
VSS  1.30 mV 0.11% ``wire19254``                                     (907.2, 1024.1) 2.89%, 34.7 mV
==== ======= ===== ================================================= =============== ================

The analysis holds each strap at the supply over its whole length. The
drop along the TopMetal1 straps between the chip's TopVia2 landings, and
in TopVia2 itself, is therefore part of the chip's share.

Power on the workload
---------------------

The power on the testbench's workload run (``case=workload``, 229.7 us at
the function periods) is given in the following table, from sign-off's
power check of run route-15. It is the mean over the run, in function mode
at the typical corner (1.20 V, 25 C). The activity comes from a simulation
without cell delays, so glitch power is left out.

=============================== ===========
Group                           Power (mW)
=============================== ===========
clock network                   18.75
flops                           13.22
combinational logic             4.63
SRAM macros                     10.35
total                           46.95
of which leakage                0.01
=============================== ===========

The total draws a mean current of 39.1 mA from the 1.20 V supply.

Metal density
-------------

The block carries no metal fill. Its drawn density over the L is given in
the following table beside the kit's minimum global density. The densities
were read from the GDS of run route-15 by ``make final-integration``,
which reports a layer below the minimum without failing, and sign-off did
not check density.

========= ================== ===================
Layer     Density over the L Kit minimum (rule)
========= ================== ===================
Metal1    25.0%              35% (M1.j)
Metal2    12.2%              35% (M2.j)
Metal3    15.2%              35% (M3.j)
Metal4    11.4%              35% (M4.j)
Metal5    8.9%               35% (M5.j)
TopMetal1 5.8%               25% (TM1.c)
========= ================== ===================

Every layer lies below the kit's minimum, so the chip's fill must cover
the block. A fill step that reads only the LEF will find Metal1 to
TopMetal1 obstructed over the L and must be run on the merged layout
instead.

Clocks
======

Periods and uncertainty
-----------------------

The clocks are listed in the following table. They are asynchronous, and
the block needs no phase relation between them.

============ ================ ============= ================= ================
Clock port   Function period  Shift period  Setup uncertainty Hold uncertainty
============ ================ ============= ================= ================
core_clk     7.5 ns           40 ns         0.20 ns           0.05 ns
fabric_clk   15.0 ns          40 ns         0.40 ns           0.05 ns
============ ================ ============= ================= ================

The block was closed with these uncertainties. Run route-15 met setup with
+0.194 ns at the slow corner and hold with +0.095 ns at the fast corner.
The setup slack leaves little beyond the uncertainty, so the jitter of the
chip's ``core_clk`` must stay within the 0.20 ns setup uncertainty.

Insertion delay
---------------

The top of each clock tree is placed by script before the tree is built,
with a trunk buffer for each region of the arms, a driver beside each
SRAM, a buffer beside each large clock gate and a chain of buffers from
the port's own buffer to the root (Goshenite-RFN interference spatial
nuller, section Clocks, resets and modes). On the layout of run route-15,
``make final-clock-slew`` found all 6,732 clock-tree pins within 150 ps in
``func`` and ``shift`` at both corners. The worst is 140 ps at the slow
corner, at the output of the clock gate ahead of the covariance lanes and
the input of the buffer that it drives, and 76 ps at the fast corner. The
skew over the ``core_clk`` flops is 0.377 ns at the slow corner and
0.179 ns at the fast corner.

The insertion delay from each clock port to the block's clock pins is
given in the following table, in ns, from the final clock tree report of
run route-15 (``make final-clocks``), which times the routed database with
sign-off's parasitics. Every value lies midway between the early and the
late arrival, with the constraints' ``sg13g2_buf_4`` driving the clock
port. The mean over the flops equals sign-off's clock arrival, from which
every port budget counts (section Port timing).

========== ===== ===== ======== ========= ======== ======== ========= ========
Clock      Sinks Count Slow min Slow mean Slow max Fast min Fast mean Fast max
========== ===== ===== ======== ========= ======== ======== ========= ========
core_clk   flops 3,935 2.511    2.778     2.889    1.121    1.241     1.301
core_clk   SRAMs 7     1.614    2.403     2.598    0.718    1.082     1.175
fabric_clk flops 72    0.499    0.502     0.505    0.208    0.211     0.215
========== ===== ===== ======== ========= ======== ======== ========= ========

An SRAM's clock may lead its read flops, so the SRAMs' minimum lies well
below the flops'. The driver's own delay is part of these figures. Read in
the same way without it by ``make final-integration`` (run route-15), the
mean is 0.076 ns lower for ``core_clk`` and 0.131 ns lower for
``fabric_clk`` at the slow corner, and 0.028 ns and 0.043 ns lower at the
fast corner. The chip's tree should deliver each clock to the block's pin
earlier than to its own registers at the block's ports by the mean
insertion delay, so that both ends of every port path are clocked at the
same time.

Resets
======

The resets are listed in the following table. The minimum low times are
those of the interface document (Goshenite-RFN interface, section Resets),
which also gives the effect of each reset at the ports.

============== ========== ================ ===========================================
Reset          Domain     Minimum low time Ports after release
============== ========== ================ ===========================================
core_rst_n     core_clk   60 ns            ``s_snap_tready`` low until two core cycles
                                           after release, AHB accesses end with ERROR
                                           until the fabric side has seen the release,
                                           and subspace accesses wait for the
                                           256-cycle fill
fabric_rst_n   fabric_clk 30 ns            AHB slave listens from the third rising edge
                                           of ``fabric_clk`` after release
============== ========== ================ ===========================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain, so its release may come at any
time. The block needs no reset order. Either reset can be asserted and
released alone, and at power-up the chip asserts both for at least 60 ns
and releases them in either order. Both clocks must run while a reset is
asserted, because the minimum lengths count ``fabric_clk`` cycles and the
testbench applies every reset with both clocks running. A low pulse
shorter than the minimum is not allowed, so the reset source must be free
of glitches. The testbench covers each reset alone, in traffic and at each
cycle of a transfer between the clocks, and both together from a random
start state (Goshenite-RFN verification plan, section Sequences).

With ``scan_mode`` high the synchronizers are bypassed and the reset pins
drive the flops directly. Both resets must then be held high while the
chains shift.

Port timing
===========

The budgets of the block's constraints are given in the following table,
in ns. Both kinds of delay count from the mean clock arrival at the
block's flops (section Insertion delay), not from the clock port. An
input delay is the time that the chip may take from the clock edge at its
launching register, clocked at that mean arrival, to the block's pin. An
output delay is the time that the chip needs from the pin to its capturing
register, setup included. Every minimum delay is 0, so the chip must hold
its inputs to the block until the mean arrival, and the block's outputs
change no earlier than that. The reasons for the budgets are given in the
specification (Goshenite-RFN interference spatial nuller, section
Budgets).

================== =================================== ========== ==== =====
Interface          Ports                               Clock      func shift
================== =================================== ========== ==== =====
snapshot stream    ``s_snap_*``                        core_clk   3.0  3.0
projected stream   ``m_proj_*``                        core_clk   4.1  4.1
AHB-Lite           ``h*``                              fabric_clk 6.8  6.8
scan chains 0 to 6 ``scan_in[6:0]``, ``scan_out[6:0]`` core_clk   3.0  10.0
scan chain 7       ``scan_in[7]``, ``scan_out[7]``     fabric_clk 3.0  10.0
================== =================================== ========== ==== =====

Each budget applies to the inputs and to the outputs of its interface
alike. The constraints drive every input with ``sg13g2_buf_4`` and load
every port with 10 fF. The resets have no clock relation and are bounded
inside the block by a 7.5 ns maximum delay from the pin. ``scan_mode`` and
``scan_en`` are constant in each mode and are not timed.

The registers behind the ports lie close to the mean arrival, so the
budgets hold at each of them. The largest distance of a port register from
the mean is given in the following table, from sign-off's clocks check of
run route-15, against sign-off's window of 0.5 ns.

============ ============== ============ ============ ============
Clock        Port registers Slow (ns)    Typical (ns) Fast (ns)
============ ============== ============ ============ ============
core_clk     247            0.266        0.176        0.119
fabric_clk   64             0.003        0.003        0.004
============ ============== ============ ============ ============

With these budgets the worst output path had +2.37 ns of setup slack at
the slow corner (``m_proj_tuser[5]``) and +0.17 ns of hold slack at the
fast corner (``m_proj_tdata[15]``) in run route-15.

Scan
====

The block has the two modes given in the following table. The chip must
hold ``scan_mode`` and ``scan_en`` low in function mode.

====== =========== ========= ========== ============ ===============================
Mode   scan_mode   scan_en   core_clk   fabric_clk   Use
====== =========== ========= ========== ============ ===============================
func   0           0         7.5 ns     15.0 ns      normal operation
shift  1           1         40 ns      40 ns        loading and unloading chains
====== =========== ========= ========== ============ ===============================

``scan_en`` selects the scan input of every scan flop and opens every
clock gate through its test input. ``scan_mode`` bypasses the reset
synchronizers (section Resets).

The chains are listed in the following table, from the scan shift
simulation of the final reports of run route-15, which shifted a pattern
through every chain of the routed database.

===== ================= ================== ========== =====
Chain Input             Output             Clock      Flops
===== ================= ================== ========== =====
0     ``scan_in[0]``    ``scan_out[0]``    core_clk   562
1     ``scan_in[1]``    ``scan_out[1]``    core_clk   562
2     ``scan_in[2]``    ``scan_out[2]``    core_clk   562
3     ``scan_in[3]``    ``scan_out[3]``    core_clk   562
4     ``scan_in[4]``    ``scan_out[4]``    core_clk   562
5     ``scan_in[5]``    ``scan_out[5]``    core_clk   562
6     ``scan_in[6]``    ``scan_out[6]``    core_clk   563
7     ``scan_in[7]``    ``scan_out[7]``    fabric_clk 72
===== ================= ================== ========== =====

A full load takes 563 shift cycles (22.52 us at 40 ns), and the pattern of
chain 7 is padded to that length. No chain inverts, so ``scan_out[n]``
shows the bit that entered ``scan_in[n]`` one chain length earlier. No
chain crosses between the clocks, so both clocks can shift together. Each
scan port has its own buffer at the pin, and ``scan_in[4:2]`` and
``scan_in[0]`` pass a hold delay cell before it.

Timing models and constraints
=============================

Constraints
-----------

``make views`` writes the hand-off constraints from the sign-off
constraints of each mode, one file for each mode and corner
(``func_slow.sdc``, ``func_fast.sdc``, ``shift_slow.sdc`` and
``shift_fast.sdc``). Each reads in a plain STA session on ``goshenite.v``
with the corner's Liberty and SPEF, and needs neither the sign-off tool nor
the layout database.

The sign-off constraints count every port delay from a reference register
that the sign-off tool picks on the built tree. In the hand-off files the
clocks are propagated and every port delay is a number that counts from the
clock port. The mean clock arrival at the block's registers is added to
every input delay and taken from every output delay, so each budget still
counts from the mean arrival. That arrival differs by 1.5 ns between the
corners, and an SDC file holds one delay for each port and clock, so each
corner has a file of its own. The mean arrivals of run route-15 are given in
the following table. They are the same in both modes, and each file states
its own in a comment.

========== ========= =========
Clock      Slow (ns) Fast (ns)
========== ========= =========
core_clk   2.778     1.241
fabric_clk 0.502     0.211
========== ========= =========

For example, ``func_slow.sdc`` gives the ``s_snap`` inputs a maximum input
delay of 5.778 ns (the 3.0 ns budget after 2.778 ns) and ``s_snap_tready``
a maximum output delay of 0.222 ns. The minimum delays are the mean arrival
itself for inputs and its negative for outputs. The uncertainties, derates,
clock slew limit, case analysis, driving cells, loads, crossing and reset
exceptions and the ``regfile`` path group are those of the sign-off
constraints, copied with their comments.

The resets have no input delay in the sign-off constraints, because only
their 7.5 ns bound times them, and OpenSTA's ``check_setup`` reports such
an input as missing its input delay. The hand-off files give each reset an input
delay of 0 on the clock of most of the registers that it reaches
(``core_rst_n`` on ``core_clk``, ``fabric_rst_n`` on ``fabric_clk``). The
bound and the hold exception still decide every path from a reset.

Each file is read alone in a fresh OpenSTA session before ``make views``
keeps it (``scripts/check_views_sdc.py``). The check fails on any warning
while the Liberty, netlist, SPEF or constraints are read, so on every name
that matches nothing, and on any line of ``check_setup -verbose``. It then
measures the mean arrival again in that session and fails where a port
delay, counted back from it, lies more than 5 ps from the budget that
OpenSTA reads from the sign-off constraints. Every other command must equal
the sign-off constraints as OpenSTA reads them. On the database of run
route-15 the four files passed, with at most 1.0 ps between a budget and
the sign-off constraints' budget. A copy of ``func_slow.sdc`` with a
misspelt port, the ``m_proj_tready`` budget counted from the clock port and
``fabric_clk`` left ideal fails the check (``tests/cases/views_sdc_bad``).

Sign-off counts each budget from its reference register's arrival, derated
like every clock path, and not from the mean itself. On the same layout its
``core_clk`` input paths therefore have 0.14 ns less slack and its output
paths 0.14 ns more than the hand-off constraints give at the slow corner,
and 0.06 ns at the fast corner (section Models against sign-off). For
``fabric_clk`` the difference is 0.03 ns at the slow corner. The hand-off
constraints keep the budgets as specified.

Parasitics
----------

The platform's extraction rules are nominal. The slow SPEF has every
capacitance of the nominal extraction scaled by 1.12 and the fast SPEF by
0.88, which is how sign-off derives its corners from the same rules. The
views' parasitics of run route-15 equal sign-off's to within one unit of
the last digit written, value by value on all 41,531 nets at each corner,
as compared by ``make final-integration``. The target fails on a net, pin,
node or value that differs.

Timing models
-------------

``goshenite_slow.lib`` and ``goshenite_fast.lib`` are written by
``write_timing_model`` from the routed database with the corner's SPEF and
``func_<corner>.sdc``, one corner in each OpenROAD session. They describe
function mode only. The driving cell is left out while a model is written,
because the chip's timing adds its own driver, and the clock arcs carry the
tree's insertion delay from the clock pin inward.

``write_timing_model`` sets the derates aside, and a chip's derates never
reach a setup or hold arc. Written as they are, the input arcs leave out
the block's 5% on-chip variation. In run route-15 they were up to 0.290 ns
optimistic on ``s_snap`` at the slow corner and 0.120 ns at the fast
corner, as ``make final-integration`` reads them from a model written
without the correction. Every setup and hold arc is therefore measured
again on the derated block, in the way the tool measures it (data delay
less the capture clock's delay plus the library's margin), and written into
the model. The chip must not derate these check arcs again. The
clock-to-output arcs are delays, which the chip derates like those of any
cell.

The arcs of each model are given in the following table. A model is kept
only once every port of ``goshenite.v`` is one of its pins with its
direction and these arcs (``scripts/check_views_lib.py``). The unread
inputs and constant outputs are those listed in the sign-off configuration.

================================== ===== =========================================
Ports                              Count Arcs
================================== ===== =========================================
``core_clk``, ``fabric_clk``       2     clock, minimum and maximum tree path
data inputs                        120   setup and hold to their clock
``core_rst_n``, ``fabric_rst_n``   2     setup to each clock that they reach
outputs                            112   clock to output, tables on load
``scan_mode``, ``scan_en``         2     none, constant in function mode
unread inputs, constant outputs    23    none
``VDD``, ``VSS``                   2     ``pg_pin``
================================== ===== =========================================

Models against sign-off
-----------------------

The models' worst port paths are compared with sign-off of the same layout
in the following two tables, for run route-15. Each model is timed as the
only cell of a top level with the block's ports, under the commands of
``func_<corner>.sdc`` that name ports and clocks only. The flat column is
``goshenite.v`` with the corner's SPEF and the whole hand-off file in
OpenSTA. The sign-off column is the worst slack that sign-off recorded at
each interface. The model figures are estimates, because the model is an
abstract of the block. The tables come from ``make views-models``
(``scripts/views_models.py``) and all slacks are in ns.

The slow corner is given in the following table.

================== === ===== ======== ===== ===== ================ ============
Interface          Dir Check Sign-off Flat  Model Model - sign-off Model - flat
================== === ===== ======== ===== ===== ================ ============
channelizer stream in  setup 0.557    0.696 0.687 +0.130           -0.009
channelizer stream in  hold  0.375    0.514 0.524 +0.150           +0.010
channelizer stream out setup 3.295    3.157 3.198 -0.097           +0.041
channelizer stream out hold  0.812    0.673 0.636 -0.176           -0.037
projected stream   in  setup 0.328    0.467 0.453 +0.125           -0.014
projected stream   in  hold  0.843    0.982 0.997 +0.153           +0.014
projected stream   out setup 2.372    2.234 2.275 -0.097           +0.042
projected stream   out hold  0.491    0.352 0.314 -0.176           -0.037
AHB-Lite           in  setup 5.372    5.398 5.374 +0.002           -0.024
AHB-Lite           in  hold  0.426    0.451 0.478 +0.052           +0.027
AHB-Lite           out setup 6.923    6.897 6.958 +0.035           +0.061
AHB-Lite           out hold  0.549    0.524 0.469 -0.079           -0.055
scan               in  setup 2.218    2.357 2.346 +0.128           -0.011
scan               in  hold  0.574    0.598 0.639 +0.065           +0.041
scan               out setup 2.441    2.302 2.344 -0.097           +0.041
scan               out hold  0.679    0.655 0.600 -0.079           -0.054
resets             in  setup 6.922    6.922 6.961 +0.039           +0.039
================== === ===== ======== ===== ===== ================ ============

The fast corner is given in the following table.

================== === ===== ======== ===== ===== ================ ============
Interface          Dir Check Sign-off Flat  Model Model - sign-off Model - flat
================== === ===== ======== ===== ===== ================ ============
channelizer stream in  setup 2.877    2.939 2.935 +0.058           -0.003
channelizer stream in  hold  0.101    0.164 0.168 +0.067           +0.005
channelizer stream out setup 3.909    3.848 3.860 -0.050           +0.012
channelizer stream out hold  0.287    0.225 0.214 -0.073           -0.011
projected stream   in  setup 2.044    2.106 2.104 +0.059           -0.002
projected stream   in  hold  0.298    0.360 0.364 +0.066           +0.004
projected stream   out setup 2.875    2.813 2.825 -0.050           +0.012
projected stream   out hold  0.171    0.108 0.098 -0.073           -0.011
AHB-Lite           in  setup 6.847    6.858 6.853 +0.006           -0.005
AHB-Lite           in  hold  0.139    0.149 0.155 +0.017           +0.007
AHB-Lite           out setup 7.470    7.459 7.474 +0.004           +0.015
AHB-Lite           out hold  0.184    0.174 0.161 -0.024           -0.014
scan               in  setup 3.522    3.584 3.580 +0.058           -0.004
scan               in  hold  0.137    0.174 0.183 +0.046           +0.009
scan               out setup 3.628    3.567 3.579 -0.050           +0.012
scan               out hold  0.228    0.218 0.205 -0.023           -0.013
resets             in  setup 7.280    7.280 7.290 +0.009           +0.009
================== === ===== ======== ===== ===== ================ ============

Against the flat netlist the models are within 0.041 ns on every input at
the slow corner and within 0.015 ns on every port at the fast corner. At
the slow corner the clock-to-output arcs are up to 0.061 ns optimistic for
setup and 0.055 ns pessimistic for hold, because a model is written with an
ideal edge on its clock pin, where the first clock buffer behind a driver
like ``sg13g2_buf_4`` is about 0.04 ns slower. The differences against
sign-off also hold the offset between the mean arrival and sign-off's
reference register (section Constraints). The largest optimism against
sign-off, 0.153 ns on the hold of the ``m_proj_tready`` input at the slow
corner, comes mostly from that offset (0.14 ns), and 0.014 ns from the
model against the flat netlist.

The following is not covered by the views.

* Scan shift mode has no model, and ``scan_mode`` and ``scan_en`` carry
  no arcs. A chip that times shift mode times the block flat with
  ``shift_<corner>.sdc``.
* The kit characterizes its fast SRAM views at -55 C, against -40 C for
  the standard cells, so the fast model and fast constraints rest on that
  mismatch.
* The comparison above is made by ``make views-models``, with
  ``VIEWS_SIGNOFF`` naming a sign-off output of the same layout. ``make
  views`` does not run it, because sign-off runs after the views.

Hand-off views
==============

The views are listed in the following table. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``goshenite.gds``
     - layout, with the standard cells and SRAMs merged
   * - ``goshenite.lef``
     - abstract with the L, the pins and the obstructions
   * - ``goshenite_slow.lib``, ``goshenite_fast.lib``
     - timing models (section Timing models and constraints)
   * - ``goshenite_slow.spef``, ``goshenite_fast.spef``
     - parasitics of every routed net
   * - ``goshenite.v``
     - netlist without supply pins or fill cells
   * - ``goshenite_power.v``
     - netlist with ``VDD`` and ``VSS`` on every instance, for LVS
   * - ``*.sdc``
     - constraints of the modes ``func`` and ``shift``

``make views`` writes them from the flow's final database and GDS
(``6_final.odb`` and ``6_final.gds``), with the logs of its sessions in
``logs/`` beside them, and ``make signoff`` runs it after the repair
stage. A single view is rebuilt by naming its file, for
example ``make build/views/goshenite.lef``. The LEF is kept only once it
has passed its check against the database (``scripts/check_lef.py``),
which compares the outline, the notch, the pins and the supply layer.

The make variables of the target are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Variable
     - Default
     - Use
   * - ``VIEWS_RESULTS``
     - results folder of ``FLOW_VARIANT`` (``base``)
     - folder that holds the final database and GDS
   * - ``VIEWS_DB``
     - ``$(VIEWS_RESULTS)/6_final.odb``
     - database that the views are written from
   * - ``VIEWS_GDS``
     - ``$(VIEWS_RESULTS)/6_final.gds``
     - layout that is copied
   * - ``VIEWS_DIR``
     - ``build/views``
     - output folder
   * - ``VIEWS_THREADS``
     - 2
     - threads of each OpenROAD session
   * - ``VIEWS_PARASITICS``
     - ``extract``
     - ``placement`` for a trial on a database that is not routed yet

The views of another build are written into a folder of their own, for
example with
``make views VIEWS_RESULTS=/path/to/results VIEWS_DIR=build/views-trial``.

Integration report
==================

``make final-integration`` reads from the final layout the figures of these
notes that neither sign-off nor the other final reports give, and writes
them to ``build/final/integration.rpt``. ``make final-reports`` runs it
after sign-off. Each step keeps its report, log and exit status in
``build/final/integration/``, and the scripts are in
``scripts/integration/``. The steps are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 24 32 30

   * - Step
     - Reads
     - Figures
     - Fails on
   * - ``lef``
     - hand-off LEF
     - outline, obstruction margins, signal pins by port and edge, supply
       straps
     - a statement it cannot read, a pin off its edge, an obstruction on
       TopMetal2
   * - ``layout``
     - final database
     - cell outlines at the edges, wires and vias along the pin edges,
       cells behind the ports
     - a row or shape in the notch, another net within 1 um of a pin edge
   * - ``netlist``
     - hand-off netlist, linked against the kit's LEFs
     - cells behind the ports
     - a port classed otherwise than in the database, unread inputs or
       tie-driven outputs other than those of the sign-off configuration
   * - ``gds``
     - final GDS, with the L from the hand-off LEF
     - metal density over the L, edge distances, TopVia2 and TopMetal2
       shapes, TM2.bR
     - a shape in the notch, any TopVia2 or TopMetal2 shape, a TM2.bR pair
   * - ``clocks``, each corner
     - final database, sign-off's parasitics, function constraints
     - insertion delay with and without the port driver
     - a clock or sink class with no clock pin
   * - ``arcs``, each corner
     - hand-off constraints, parasitics and model
     - check arcs of a model written without the correction, against the
       hand-off model
     - arcs missing from one model, a corrected arc below the uncorrected
       one
   * - ``spef``, each corner
     - hand-off and sign-off parasitics
     - nets, pins, nodes and values compared
     - any net, pin, node or value that differs

Every input is checked before any step runs, and a missing or empty one
fails the target. A step that crashes, times out (``INTEGRATION_TIMEOUT``,
900 s) or leaves a report without its verdict fails it as well. On the
layout of run route-15 the target took 194 s, with KLayout on four threads
(``INTEGRATION_THREADS``) and every other step on one. The figures of
another build are read into a folder of their own, for example with
``make final-integration FLOW_RESULTS=/path/to/results VIEWS_DIR=/path/to/views
SIGNOFF_OUT=/path/to/signoff/goshenite FINAL_REPORTS=build/final-trial``.

Level goshenite_r2
==================

``goshenite_r2`` is the same block at RANK 2, built from the same RTL
with the tracker's rank raised (Goshenite-RFN interface, section Level
goshenite_r2 at RANK 2). Its ports, clocks, resets, modes and port budgets
are those of ``goshenite``, and the sections above hold for it where this
section gives no other figure. Its views carry the name ``goshenite_r2``
and are written by ``make LEVEL=goshenite_r2 views`` into
``build/views-goshenite_r2``, and ``make LEVEL=goshenite_r2
final-integration`` writes its report to
``build/final-goshenite_r2/integration.rpt``. The figures of this section
come from the layout of run r2-route-7, as read by that target in that run
unless the text names another source.

Outline and pins
----------------

The outline is the L of ``goshenite`` scaled to the larger netlist. Its
corners are given in the following table, counterclockwise from the
origin, from the hand-off LEF.

======= =========== ===========
Corner  x (um)      y (um)
======= =========== ===========
1       0.00        0.00
2       2,177.28    0.00
3       2,177.28    725.76
4       1,088.64    725.76
5       1,088.64    1,451.52
6       0.00        1,451.52
======= =========== ===========

The bounding box is 2,177.28 x 1,451.52 um (3,160,365 um2) and the L
covers 2,370,274 um2. The notch spans x 1,088.64 to 2,177.28 um and y
725.76 to 1,451.52 um, and holds no row, cell, wire, grid shape or
obstruction. The LEF obstructs Metal1 to TopMetal1 over the whole L, up to
the east and north edges, although the block has no shape within 10.08 um
of the east edge or 10.71 um of the north edge (section Keep-outs). Unlike
``goshenite``'s, this abstract therefore leaves the chip no routing on
those layers along the two edges.

The 261 signal pins keep the edges, layers, order and size of
``goshenite`` (section Signal pins), spread over the longer edges. Their
positions are given in the following table, as pin centres from the
hand-off LEF.

=================== ===== ====== ============================ ==================
Interface           Edge  Layer  Centres (um)                 Pitch (um)
=================== ===== ====== ============================ ==================
AHB-Lite            west  Metal3 y 31.08 to 566.16            5.46 or 5.88
clocks and resets   west  Metal3 y 572.04 to 589.68           5.46 or 5.88
scan                west  Metal3 y 595.14 to 694.26           5.46 or 5.88
projected stream    south Metal2 x 344.16 to 744.00           5.28 or 5.76
snapshot stream     notch Metal3 y 756.84 to 1,420.02         9.24 or 9.66
=================== ===== ====== ============================ ==================

The order within each edge is that of ``goshenite``, with ``core_clk`` at
y 589.68 um, ``fabric_clk`` at y 572.04 um and bit 0 of every bus at its
lowest coordinate.

Keep-outs
---------

The cells lie 10.08 um inside every edge in x and 11.34 um in y, along the
notch's edges too, so the chip needs no placement halo. Along the west,
south and notch west edges the block obstructs Metal2 to Metal5 in a band
1.5 um deep, but for a window that reaches 0.6 um either side of each pin,
so that only a pin's own wire may come nearer than 1.5 um to those edges.
The nearest block shape to each edge, signal pins left out, is given in
the following table, in um, from the final GDS.

========= ======= ======= ======= ======= ========== ===========
Layer     West    South   East    North   Notch west Notch floor
========= ======= ======= ======= ======= ========== ===========
cells     10.08   11.34   10.08   11.34   10.08      11.34
Metal1    10.08   11.12   10.08   11.12   10.08      11.12
Metal2    1.81    0.84    10.51   11.20   8.54       2.38
Metal3    0.96    2.00    10.40   11.24   0.96       2.42
Metal4    1.82    1.96    14.66   11.20   12.38      11.20
Metal5    2.25    9.98    14.66   11.03   19.54      11.03
TopMetal1 22.58   10.71   29.50   10.71   5.46       1.64
========= ======= ======= ======= ======= ========== ===========


The shapes nearer than 1.5 um to the west, south and notch west edges are
the wires of the pins' own nets inside their windows, which reach 0.84 um
from the south edge on Metal2 and 0.96 um from the vertical edges on
Metal3. No other net comes within 1 um of those edges: ``make
final-integration`` found 97, 75 and 71 shapes there, each on its pin's
net, and no wire that runs along an edge away from its pin. In
``goshenite`` such wires run up to 329 um along the notch edge (section
Edges and halo). The TopMetal1 straps of the south-east arm end 1.64 um
below the notch floor, as in ``goshenite``.

Supply grid
-----------

The supply pins are the core grid's TopMetal1 straps, 2.20 um wide, with
the straps of one net every 75.60 um and each ``VDD`` strap 4.00 um east
of a ``VSS`` strap, edge to edge. They are listed in the following table,
from the hand-off LEF.

==== ================ ====== ======================== ======================
Net  Part of the L    Straps Left edges, x (um)       Extent in y (um)
==== ================ ====== ======================== ======================
VSS  west half        15     22.58 to 1,080.98        10.71 to 1,440.40
                                                      (three to 1,440.81)
VSS  south-east arm   14     1,156.58 to 2,139.38     10.71 to 724.12
VDD  west half        14     28.78 to 1,011.58        11.12 to 1,440.40
VDD  south-east arm   14     1,162.78 to 2,145.58     11.12 to 724.12
==== ================ ====== ======================== ======================

Metal5 stripes over each SRAM join its Metal4 supply pins to the straps,
as in ``goshenite``. The block draws nothing on TopMetal2, which stays the
chip's.

Clocks
------

The tree is built from its loads (Goshenite-RFN plan,
section Clock tree at RANK 2): ``sg13g2_buf_4`` leaf buffers and
``sg13g2_buf_8`` branches under ``sg13g2_buf_16`` trunks, regional
buffers for the lane gate's sinks in the arm's east column and the
channel, and register-file rows built by script with a root, a spine and
two leaves for each half of a row. The insertion delay from each clock
port is given in the following table, in ns, with sign-off's parasitics,
the constraints' ``sg13g2_buf_4`` driving the port, and the driver's own
delay at the slow corner in the last column.

========== ===== ===== ======== ========= ======== ======== ========= ======== ===========
Clock      Sinks Count Slow min Slow mean Slow max Fast min Fast mean Fast max Driver slow
========== ===== ===== ======== ========= ======== ======== ========= ======== ===========
core_clk   flops 5,165 3.318    3.514     3.685    1.436    1.528     1.594    0.075
core_clk   SRAMs 7     2.419    3.201     3.524    1.061    1.417     1.554    0.075
fabric_clk flops 72    0.488    0.494     0.498    0.203    0.209     0.213    0.116
========== ===== ===== ======== ========= ======== ======== ========= ======== ===========

The mean over the ``core_clk`` flops is 0.74 ns later than in
``goshenite`` at the slow corner (2.778 ns), because the tree crosses a
larger die and the register-file rows hang behind their gates. The spread
over the flops is 0.366 ns between the earliest and the latest flop, within
the level's bound of 0.45 ns (``make final-clock-spread``), against
0.377 ns in ``goshenite``. The chip's tree should still deliver each clock
to the block's pin earlier than to its own port registers by the mean
insertion delay. ``make final-clock-slew`` found all 9,145 clock-tree pins
within 150 ps in both modes and at both corners. The worst, a lane-gate
tree buffer's input in the arm's east column, reads 0.145 ns at the slow
corner, and the worst clock gate output 0.128 ns.

Timing models
-------------

The hand-off models ``goshenite_r2_slow.lib`` and ``goshenite_r2_fast.lib``
are written as those of ``goshenite`` (section Timing models and
constraints), with the constraints of both modes for each corner.
``make LEVEL=goshenite_r2 views-models`` found 0 failures against the
flat netlist and sign-off at both corners. Without the on-chip variation
correction the setup arcs of the snapshot stream would be up to 0.323 ns
more optimistic at the slow corner (``s_snap_tvalid``), and the
correction is kept in the hand-off model.

Power
-----

The power on the testbench's workload run (``case=workload``), in
function mode at the typical corner, is given in the following table, from
sign-off's power check. The same terms as for ``goshenite`` apply (section
Power on the workload).

=============================== ===========
Group                           Power (mW)
=============================== ===========
clock network                   13.75
flops                           15.51
combinational logic             5.49
SRAM macros                     10.71
total                           45.46
of which leakage                0.01
=============================== ===========

The static IR drop at the typical corner's power is 1.48 mV (0.12%) on
``VDD`` and 1.50 mV (0.12%) on ``VSS``, with every TopMetal1 pin held at
the ideal supply. The clock network takes 30.2% of the power, within the
level's bound of 15.7 mW (``make final-clock-power``). The block carries
no metal fill, and its drawn density over the L lies between 12.4%
(Metal4) and 25.4% (Metal1) on Metal1 to Metal5 and is 5.8% on TopMetal1,
below the kit's minimum on every layer, as in ``goshenite``.

Level goshenite_s150
====================

``goshenite_s150`` is ``goshenite`` at RANK 1 with a core clock of 150 MHz
(Goshenite-RFN interface, section Level goshenite_s150), hardened on
``goshenite``'s outline with its pins at the same positions, so that the
chip can place it at ``goshenite``'s site. Its ports, resets, modes and
register map are those of ``goshenite``, and the sections above hold for it
where this section gives no other figure. Its views carry the name
``goshenite_s150`` and are written by ``make LEVEL=goshenite_s150 views``
into ``build/views-goshenite_s150``. The level is not released yet. The
figures of this section come from trial s150-trial-9, as read by ``make
LEVEL=goshenite_s150 final-integration`` and sign-off in that run. Its
sign-off failed only the record check, and its final reports failed on two
counts, the site check (section Site) and the clock spread (section
Clocks).

Site
----

The outline, the notch, the cell keep-outs, the pins and the TopMetal1
supply straps are those of ``goshenite`` (sections Outline and placement,
Signal pins and Supply pins), and the hand-off LEF gives the same shapes
and positions for all 263 pins. The abstract is not ``goshenite``'s,
though. ``make LEVEL=goshenite_s150 views-site`` fails with
``COMPARE-SITE FAIL 88 lines differ beyond the cell name``, and its report
prints 20 of those lines. A diff of the two LEFs, made outside the flow,
sorts the 88 lines into two groups:

* 64 lines are antenna figures. ``ANTENNAGATEAREA`` differs on 31 input
  pins (``m_proj_tready``, ``scan_in[4:2]``, ``s_snap_tuser[0]``,
  ``s_snap_tuser[3]`` and 25 bits of ``s_snap_tdata``) and
  ``ANTENNADIFFAREA`` on ``s_snap_tuser[0]``. The pins' antenna figures
  follow the cells on each port's net inside the block, and the speed
  grade's repair chose other cells than ``goshenite``'s. A hold delay cell
  sits in front of the buffer on 47 inputs against 32, and
  ``s_snap_tuser[0]`` and ``s_snap_tuser[3]`` meet an ``sg13g2_buf_4`` and
  an ``sg13g2_buf_2``.
* 24 lines are obstructions. The abstract obstructs Metal1 to TopMetal1 up
  to the east and north edges, where ``goshenite``'s stops 10.08 um and
  10.71 um short of them.

The flow that puts ``goshenite``'s cell beside each pin is given in the
plan (section Size, outline and floorplan) and is still on trial. An
abstract of this level must therefore not be taken for ``goshenite``'s in
the chip's antenna check. A chip router that reads this abstract will
leave Metal1 to TopMetal1 unused along its east and north edges.

Clocks
------

The tree is built by the method of ``goshenite_r2`` (Goshenite-RFN plan,
section Clock tree and power). The insertion delay from each clock port is
given in the following table, in ns, with sign-off's parasitics, the
constraints' ``sg13g2_buf_4`` driving the port, and the driver's own delay
in the last column.

========== ===== ===== ======== ========= ======== ======== ========= ======== ===========
Clock      Sinks Count Slow min Slow mean Slow max Fast min Fast mean Fast max Driver slow
========== ===== ===== ======== ========= ======== ======== ========= ======== ===========
core_clk   flops 4,304 2.729    2.997     3.166    1.187    1.308     1.388    0.078
core_clk   SRAMs 7     1.658    2.744     3.042    0.731    1.218     1.353    0.078
fabric_clk flops 72    0.461    0.465     0.468    0.193    0.197     0.200    0.113
========== ===== ===== ======== ========= ======== ======== ========= ======== ===========

The mean over the ``core_clk`` flops is 0.22 ns later than in ``goshenite``
at the slow corner (2.778 ns). The spread over them is 0.437 ns, which is
over the level's bound of 0.40 ns by 0.037 ns, so ``make
LEVEL=goshenite_s150 final-clock-spread`` fails. Sign-off still met setup
with +0.129 ns at the slow corner and hold with +0.036 ns at the fast
corner with this tree. ``make final-clock-slew`` found all 7,443
clock-tree pins within 150 ps in both modes and at both corners. The
worst, a register-file row gate's clock input and a leaf buffer's output,
read 0.112 ns at the slow corner.

Timing models
-------------

The hand-off models ``goshenite_s150_slow.lib`` and
``goshenite_s150_fast.lib`` are written from the constraints of
``constraints/s150``, so their clock is 6.666 ns and their port arcs are
those of the speed grade's budgets. ``make LEVEL=goshenite_s150
views-models`` found 0 failures against the flat netlist and sign-off at
both corners. Without the on-chip variation correction the setup arcs of
the snapshot stream would be up to 0.258 ns more optimistic at the slow
corner (``s_snap_tlast``), and the correction is kept in the hand-off
model.

Power
-----

The power on the testbench's workload run (``case=workload``), in function
mode at the typical corner, is given in the following table, from
sign-off's power check.

=============================== ===========
Group                           Power (mW)
=============================== ===========
clock network                   14.44
flops                           15.74
combinational logic             5.01
SRAM macros                     11.63
total                           46.82
of which leakage                0.01
=============================== ===========

The total is within the level's bound of 52.6 mW and below ``goshenite``'s
46.95 mW scaled by the clock, because the sized tree takes 14.44 mW where
``goshenite``'s would take about 21 mW at 150 MHz. The static IR drop is
2.03 mV (0.169%) on ``VSS`` and 1.30 mV (0.108%) on ``VDD``, with every
TopMetal1 pin held at the ideal supply.

Scan
----

The eight chains hold 4,376 flops: 614 or 615 in each of chains 0 to 6 on
``core_clk`` and 72 in chain 7 on ``fabric_clk``, 14,482 shift cycles in
all for the scan shift check of ``make final-scan``, which every chain
passed.

Level goshenite_eco1
====================

``goshenite_eco1`` replaces ``goshenite`` in place. It is ``goshenite``'s
routed block of run route-15 with one functional change carried in as an
ECO: a host write granted in the last cycle of a step no longer sets CANCEL
(Goshenite-RFN interface, section Level goshenite_eco1). Its views keep the
cell and module name ``goshenite``, and are written by ``make
LEVEL=goshenite_eco1 views`` into ``build/views-goshenite_eco1``. ``make
LEVEL=goshenite_eco1 views-compare`` sets them against the views of
``goshenite``. The figures of this section come from the ECO layout eco1-6
and its sign-off, which was run without the release bars and ended
SIGNOFF PASS with 29 checks. No views or final reports have been written
from eco1-6 yet, so ``views-compare``, ``make final-integration`` and the
other final reports have not been run on it.

What changes
------------

Software sees the CANCEL bit stay clear after a write that waited for the
store window of a step on its channel, and after a write in the last cycle
of a floored step. Every other register, port and cycle count is that of
``goshenite``.

Inside the block, one cell was added, an ``sg13g2_nor2b_1`` that gates one
net in front of the 16 CANCEL bits and the step's cancel flag with the
tracker's ``step_last``. No cell was removed, moved or resized. The ECO
stage routed 3 nets again, and sign-off counts 98 nets whose wires
changed. The changes that an integrator will see in the views are given in the
following table, as ``make LEVEL=goshenite_eco1 views-compare`` printed
them for the views of the release run (eco1-7 against route-16).

=================== =================================================================================
View                Change against ``goshenite`` (route-16)
=================== =================================================================================
LEF                 identical apart from comments; 263 pins, none changed
Netlist             one cell added, none removed, 41,351 to 41,352 cells, ports equal
Liberty, slow       939 tables, 486 with other values, largest change 5.4 ps
Liberty, fast       939 tables, 483 with other values, largest change 5.0 ps
SPEF                one net added, 346.09 to 346.14 pF of capacitance at the slow corner
Constraints         12 lines of each of the four files differ; the mean ``core_clk`` arrival is 2.777 ns against 2.778 ns (slow)
GDS                 the ECO's cell and the wires that were routed again
=================== =================================================================================

What stays
----------

The outline, pins, keep-outs, supply pins and grid, clock tree, scan
chains, modes and port budgets are those of ``goshenite``, and the
sections above hold for this level. The figures that moved are given in
the following table.

=============================== ============= ==================
Figure                          ``goshenite`` ``goshenite_eco1``
=============================== ============= ==================
Setup slack, slow corner        +0.194 ns     +0.199 ns
Hold slack, fast corner         +0.0950 ns    +0.0958 ns
Mean ``core_clk`` arrival, slow 2.778 ns      2.777 ns
``core_clk`` spread, slow       0.377 ns      0.376 ns
Power on the workload           46.95 mW      46.95 mW
Static IR drop                  0.11%         0.11%
=============================== ============= ==================

The figures of ``goshenite_eco1`` are sign-off's, including the spread,
which for ``goshenite`` equals that of ``make final-clock-spread``. The
metal density of eco1-6 was not measured, but sign-off's routed wire length
differs from route-15's by less than 0.05% on every layer. A chip that was
built round ``goshenite`` takes the views of this level without a change of
floorplan or grid, and its timing should be run again with the new models
and parasitics.

Open points
===========

The following points were not established, or were found short, for the
figures of these notes.

* No make target compares the hand-off LEF with those of earlier layouts,
  because they are not inputs of the build. A chip floorplan must take the
  LEF of route-15, whose pins' antenna figures follow its own port cells
  (section Signal pins).
* The block carries no metal fill, every metal layer lies below the kit's
  minimum global density over the L, and sign-off did not check density.
* The block draws no TopMetal2, so it cannot break TM2.bR, but the rule is
  not checked by default and must be checked on the chip's grid, with
  shielding switched off (section TopMetal2 over the block).
* The static IR drop assumes ideal straps along their whole length and the
  typical corner's power. No power or IR figure exists at the fast corner.
* Power leaves out glitches, because the activity comes from a simulation
  without cell delays.
* No capture mode is constrained. ``scan_en`` is constant in both modes,
  so its fan-out to every scan flop and clock gate is not timed, and a
  test that switches it must allow for that.
* The kit's extra DRC rules were not run on the block, and the SRAMs are
  the kit's black boxes in the block's DRC and LVS.
* Every level has a new layout (section Design), so a chip built round the
  views of an earlier layout must take the new abstracts, models,
  parasitics and constraints. The outlines, pin centres and supply straps
  given here were checked against the ``make final-integration`` reports
  of route-15 and r2-route-7.
* ``goshenite_r2``'s abstract obstructs Metal1 to TopMetal1 up to its east
  and north edges (section Outline and pins).
* ``goshenite_s150`` fails two of its final reports, the site check and
  the clock spread (section Level goshenite_s150).
* No views or final reports of ``goshenite_eco1`` have been written from
  eco1-6 (section Level goshenite_eco1).
