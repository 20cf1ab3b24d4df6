=====================================================
place-1: cells between the strips detour at routing
=====================================================

The first placement of the synthesized RTL (commit 445949c) ran the flow
through detailed placement with the scan chains stitched after global
placement. Timing from placement parasitics met setup at the slow corner.
A trial global route of the same database then found 0 congested gcells
but setup far worse:

.. code-block:: text

   placement parasitics   slow  setup WNS  0.048  TNS    0.000
   trial global route     slow  setup WNS -2.993  TNS -203.14

   place24016/X (sg13g2_buf_1)   fanout 7  cap 0.326  slew 2.060  delay 1.633
   _55913_/Y    (sg13g2_nand2_1) fanout 1  cap 0.196  slew 2.110  delay 2.937
   cov_lanes.cov_max_diag[0][9]$_DFFE_PP_/D              slack -2.993 (VIOLATED)

Every failing endpoint was in the lanes. The cells of the worst path sat
on both sides of the covariance RAMs and snapshot strip 3: the lanes'
drain counter below the RAMs (y 661 um), a buffer and an AND gate at y 839
um, and a NAND gate above snap_ram3's pins (y 915 um). Two faults caused
this.

1. One row survived in the 9.64 um gap between the backs of the
   covariance RAMs and snap_ram3, and two rows in the 14.92 um gap between
   snap_ram2 and snap_ram1, because the y halo of the row cut (1 um) only
   removes rows that touch a macro. Cells placed there reach the rest of
   the block only around the strips' east end.

2. The placer put lane logic in channel 2 and under the covariance RAMs.
   Only Metal5 crosses a strip and it runs east-west, so every net between
   the two sides detours around the strips' east end (x > 848 um). The
   placement parasitics assume a Steiner tree straight over the strips.

The fix for the next run put a hard placement blockage over both back
gaps and a soft blockage over the middle of each channel, leaving 26.5 um
beside each pin row for the capture flops and tie cells. The lanes then
have room only in the east column of the arm and under the covariance
RAMs. A trial global route with its own report (3_route_trial.rpt) became
part of every placement run, because placement parasitics hide these
detours.

The floorplan check failed its scan trace on this run: repair_design had
buffered chain hops and scan ports, and the checker followed only direct
connections. The checker now looks through buffers and found the eight
chains complete (705 or 706 core flops each, 74 fabric flops).

The figures of this run are given in the following table.

============================== ===================
Figure                         place-1
============================== ===================
die (um)                       2,181.12 x 1,459.08
utilization over the L         45.83 %
setup WNS, placement (ns)      0.048
hold WNS, placement (ns)       -0.419
register-file setup, slow (ns) 0.951
register-file hold, fast (ns)  0.169
trial route setup WNS (ns)     -2.993
trial route setup TNS (ns)     -203.14
trial route congested gcells   0
Metal2 / Metal3 route usage    45.8 % / 44.3 %
============================== ===================

Hold is reported with ideal clocks before the tree and is not repaired at
this stage. No detailed route or DRC was run.
