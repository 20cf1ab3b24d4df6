================================
Goshenite-RFN integration notes
================================

.. sectnum::

Block views
===========

The block is delivered as one hard macro, ``goshenite``, with the views
listed below. Each is rebuilt by ``make`` from the committed sources and the
installed tools, and none is committed.

The views and their make targets are listed in the following table.

================ ===================================== ===================
View             File                                  Target
================ ===================================== ===================
GDS              ``build/views/goshenite.gds``         ``make views``
LEF              ``build/views/goshenite.lef``         ``make views``
Liberty, slow    ``build/views/goshenite_slow.lib``    ``make views``
Liberty, fast    ``build/views/goshenite_fast.lib``    ``make views``
netlist          ``build/views/goshenite.v``           ``make views``
SPEF             ``build/views/goshenite_CORNER.spef`` ``make views``
SDC              ``constraints/*.sdc``                 committed
================ ===================================== ===================

Outline and supplies
====================

The outline is an L. The north-east quarter of the bounding box is left
free for the channelizer's corner-turn memory and holds no rows, cells,
wires or grid. The LEF describes the L with an overlap obstruction. The
supplies ``VDD`` and ``VSS`` are pins on TopMetal1, and the block draws
nothing on TopMetal2, which stays with the chip. The chip's grid connects
to the TopMetal1 straps from TopMetal2.

Static IR drop is limited to 3% of the supply for the whole chip. The
block's own drop, from its TopMetal1 pins, must therefore leave room for
the drop of the chip's grid above it, and the block's figure is given in
the README.

Clocks and resets
=================

``core_clk`` and ``fabric_clk`` are asynchronous and need no phase
relation. Each reset is asserted asynchronously and may be released at any
time, because it is released through a synchronizer inside the block. The
minimum low times and the effect of each reset are given in the interface
document (Goshenite-RFN interface, section Resets).

Both streams register their outputs and land their inputs in flops, so the
block can abut the channelizer with the 3.0 ns budget on ``s_snap`` and
drive ``m_proj`` across the die with 4.1 ns.

Test
====

``scan_mode`` and ``scan_en`` are tied low in function. In ``shift`` mode
both clocks run at 40 ns. Chains 0 to 6 hold the ``core_clk`` flops and
chain 7 the ``fabric_clk`` flops.
