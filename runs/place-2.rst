==========================================================
place-2: channel blockages, lanes east of the strips
==========================================================

This run placed the RTL at commit e6451d6 (final tracker) with the two
blockage fixes of place-1. The channels now hold only the capture flops
and ties beside the pin rows, and the lanes sit in the east column of the
north-west arm and under the covariance RAMs. No cell lies between the
backs of two strips.

The trial global route still finds the lanes' control paths long, because
the lanes drive the snapshot RAMs' address pins in the middle of each
strip (x about 400 um) and the covariance RAMs' pins on the far side:

.. code-block:: text

   cov_lanes.snap_read$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) fanout 8  cap 0.231  slew 1.453  delay 1.269
   _68437_/Y (sg13g2_nor2b_1)                           fanout 4  cap 0.169  slew 2.154  delay 1.680
   cov_lanes.group[5]$_DFFE_PN0P_/D                     slack -2.372 (VIOLATED)

These are weak drivers on nets of about 1 mm that the placement
parasitics took for short ones. To see whether the flow's own repair at
global routing closes them, the trial route was followed by repair_design
and repair_timing with global-route parasitics, in a copy outside the
flow:

.. code-block:: text

   before repair: wns -2.372 tns -95.543
   after repair_design: wns -2.557 tns -55.442
   after repair_timing: wns -0.001 tns -0.001

So the floorplan closes at global routing with ordinary buffering and
sizing, with ideal clocks. The remaining 1 ps is one path into the MAC's
product register.

The table compares the two runs. The RTL changed between them, so the
figures are comparable in size only.

============================== =========== ===========
Figure                         place-1     place-2
============================== =========== ===========
RTL commit                     445949c     e6451d6
setup WNS, placement (ns)      0.048       0.070
hold WNS, placement (ns)       -0.419      -0.415
register-file setup, slow (ns) 0.951       1.116
register-file hold, slow (ns)  0.482       0.482
register-file hold, fast (ns)  0.169       0.169
trial route setup WNS (ns)     -2.993      -2.372
trial route setup TNS (ns)     -203.14     -95.54
after repair at the route (ns) not run     -0.001
trial route congested gcells   0           0
cells and macros (um2)         1,104,816   1,102,922
scan chains traced             8 of 8      8 of 8
floorplan check                pass        pass
============================== =========== ===========

The placer put the register file's centroid at x 1,209 um, at the west end
of the south-east arm, with the MAC to its west (x 728 um) and the
normalization unit to its east (x 1,513 um). That keeps the plan's order
along the data flow, but the east third of the south-east arm is nearly
empty. The register file met its group's setup with 1.1 ns to spare, so
it was not moved.

Not run: the clock tree, detailed routing, DRC and IR drop. The repair at
the trial route was not written back to the placed database.
