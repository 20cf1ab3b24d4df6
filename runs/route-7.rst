=======================================================
route-7: RANK 2 state removed, setup repaired to 0.2 ns
=======================================================

Run route-7 is ``make signoff`` in a fresh clone of commit 00baea6, at 8
threads, from 15:14 to 17:34 UTC. It is the first layout of two changes.
The updates of the RANK 2 state are tied to RANK = 2, so that the RANK 1
netlist keeps none of its 50 flops (verification plan, section Code of
RANK 2 in the RANK 1 netlist). The repair stages repair setup with 0.2 ns in
hand in place of 0.1 ns, because the register-file group's worst read path
had been left at +0.147 ns in route-6.

Results
=======

Sign-off ended SIGNOFF FAIL with 26 checks passed and three failed. The
final reports passed (scan shift, four-state simulation, models against
sign-off, no flop of RANK 2 state in either netlist).

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 378 s
     fail slew/func/slow_1p08V_125C: 2 pins over; worst cov_ram0.macro/A_DIN[3] 0.6734 ns (at most 0.5952), snap_ram1.macro/A_DIN[4] 0.6564 ns (at most 0.5952)
   FAIL  rtl          5 of 6 items passed, 570 s
     fail registers: 11 of 4127 registers' next states differ from the RTL: tracker.sequencer.write2_data[0], ...
   FAIL  record       14 of 17 items passed, 0 s
     fail excepted_endpoints: 1202, recorded as 1278 (within 0.02)
     fail synth_cells: 37907, recorded as 38843 (within 777)
     fail wire_length_um: 1.9465e+06, recorded as 2.0139e+06 (within 4.03e+04)

The figures are compared with route-6 in the following table.

============================================ ============ ============
Figure                                       route-6      route-7
============================================ ============ ============
Flops in the synthesized netlist             4,066        4,005
Synthesized cells                            38,843       37,907
Logic cells                                  30,602       29,896
Die (um)                                     2,045.76 x   2,035.20 x
                                             1,368.36     1,360.80
Setup at slow, before the repair stage (ns)  -0.242       -0.640
Setup at slow, sign-off (ns)                 +0.113       +0.229
Hold at fast, sign-off (ns)                  +0.100       +0.095
Register-file group, setup slow (ns)         +0.147       +0.229
Register-file group, hold fast (ns)          +0.100       +0.101
Power on the workload (mW)                   46.72        46.64
Wire length (um)                             2,013,926    1,946,525
============================================ ============ ============

Causes and fixes
================

**Outline.** ``flow/outline.tcl`` derived the outline from the synthesized
area at 46%, so the smaller netlist gave a smaller die, and every pin,
strap and macro moved with it. The outline had been frozen with the RTL.
Commit 1da19c3 sets the frozen L in ``flow/config.mk``
(``FLOORPLAN_DIE``). The script still derives the outline at 46% and
reports both, so an RTL change shows as a change of utilization, now
45.35% over the L at the floorplan.

**Slew at two SRAM data pins.** The repair stage's four rounds left two
nets over the SRAMs' slew limit at the slow corner, one behind an
sg13g2_inv_1 and one behind a hold delay cell. Both paths have over 3 ns of
setup slack, so timing repair did not touch them, and repair_design does
not buffer a net whose parasitics come from sign-off's extraction. The
stage's log showed the count but not the pins.

.. code-block:: text

   [INFO FLW-0961] before: setup WNS 0.229 TNS 0.000 slow, hold WNS 0.100 fast, 2 slew, 0 capacitance
   [INFO FLW-0961] after repair, global-route parasitics: setup WNS 0.229 TNS 0.000 slow, hold WNS 0.100 fast, 2 slew, 0 capacitance

Commit 7641436 gives the drivers of such nets the sg13g2_buf_4 that the
drivers over their capacitance limit already got. One more round on a copy
of route-7's database (variant r7eco) buffered the two drivers, routed 14
nets again and left no slew or capacitance violation at global-route
parasitics.

**Netlist against RTL.** Synthesis removed ``weak_row_q``, which only keeps
its reset value at RANK 1, and read row 0 in its place. Sign-off's model of
the RTL kept the register free, so bits 10 to 0 of ``write2_data``, which
compare the row with it, differed. Commit 1da19c3 reads the row through a
constant at RANK 1 in the RTL itself.

**Record.** The figures moved with the netlist. They were recorded from
route-7's layout by ``signoff run --record`` in the checkout
(build/signoff/route-7-record, which failed the same electrical and rtl
items) and committed in 1da19c3.

Not checked
===========

The r7eco round was not taken through sign-off. The frozen outline and the
constant row were first built together in run route-8.
