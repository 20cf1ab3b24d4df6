==================================================
fp-grid-m5: core Metal5 straps break the rail vias
==================================================

The first grid had Metal1 rails, horizontal Metal5 straps (1.6 um wide,
75.6 um pitch) and vertical TopMetal1 straps, with the rails joined to
TopMetal1 by via stacks and Metal5 joined to TopMetal1. The grid generator
stopped at the floorplan:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 33.8000) - (2171.0400, 49.3600) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (10.0800, 109.4000) - (2171.0400, 124.9600) on Metal1 for nets: VSS
   ... 19 channels, one at every Metal5 strap pair
   [ERROR PDN-0179] Unable to repair all channels.

Each channel is a band about 19 um high centred on a Metal5 strap pair and
running the width of the core. The rails in it get no via stack to
TopMetal1, and the generator cannot repair them because Metal5 runs
parallel to the rails. A second attempt put each strap exactly over a rail
of its own net (offset 25.66 um, spacing 2.18 um), so that no stack had to
pass a strap of the other net. The same 19 bands remained, now for both
nets. Neither the strap width (0.8 or 1.6 um) nor a Metal1 to Metal5
connection changed the bands.

The core grid was changed to Metal1 rails and TopMetal1 straps only, with
Metal5 straps kept in the SRAM grid, where no rails run. The grid then
generated without warnings, and check_power_grid found every shape of VDD
and VSS connected. Metal5 stays free for signals in the core.

The table compares the two grids on the same floorplan.

=================== ================== =====================
Figure              Metal5 straps      TopMetal1 straps only
=================== ================== =====================
PDN-0178 channels   19                 0
grid generated      no (PDN-0179)      yes
unconnected rails   all in the bands   none
=================== ================== =====================

Both attempts were repeated on the floorplan of the synthesized RTL
(2,181.12 x 1,459.08 um) with the same result. IR drop was not analysed
at this stage.
