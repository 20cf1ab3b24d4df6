===========================================
place-3: RANK 1 RTL, normalization product
===========================================

This run placed the RTL at commit 49b9db4, which sets RANK to 1. The
outline shrank with the synthesis to 2,044.80 x 1,368.36 um at 45.80 %
over the L, and the channels to 139.86 um between pin edges. The flow,
blockages and pins were those of place-2.

At placement one path missed setup at the slow corner, and the trial
global route found the same endpoint worst:

.. code-block:: text

   placement parasitics   tracker.root.product_q[23]$_DFFE_PP_/D   slack -0.12 (VIOLATED)
   trial global route     tracker.root.product_q[23]$_DFFE_PP_/D   slack -0.81 (VIOLATED)
   after repair at the trial route (copy outside the flow)
                          before repair: wns -0.808 tns -11.724
                          after repair_timing: wns -0.172 tns -0.172

The path runs from the normalization unit's stage register through its
operand selection and the 12 x 12 product into product_q, 30 cells deep,
with no long net on it. It misses at placement already, so it is a matter
of logic depth in the normalization unit and not of the floorplan. The
other paths that the trial route showed failing (the lanes' sample rows,
the MAC result) closed in the repair.

The table compares the last two runs.

=============================== =========== ===========
Figure                          place-2     place-3
=============================== =========== ===========
RTL commit                      e6451d6     49b9db4
die (um)                        2,181.12 x  2,044.80 x
                                1,459.08    1,368.36
utilization over the L          45.83 %     45.80 %
setup WNS, placement (ns)       0.070       -0.117
setup TNS, placement (ns)       0.000       -0.124
hold WNS, fast (ns)             -0.172      -0.225
register-file setup, slow (ns)  1.116       0.295
register-file hold, fast (ns)   0.169       0.170
trial route setup WNS (ns)      -2.372      -0.808
trial route setup TNS (ns)      -95.54      -11.72
after repair at the route (ns)  -0.001      -0.172
trial route congested gcells    0           0
cells and macros (um2)          1,102,922   957,077
scan chains (core, fabric)      7 x 705-706 7 x 570-571
                                1 x 74      1 x 74
floorplan check                 pass        pass
=============================== =========== ===========

The register-file group of this run also holds the paths through the
file's 92 input nets, so that reads through the address decode and the
bypass are counted. Its worst setup path is a read into the MAC's preload
register with 0.295 ns to spare.

Open: the normalization product path (-0.12 ns at placement) needs a
pipeline stage or a shorter operand selection in the RTL, or a repair
that the later stages bring. Not run: the clock tree, detailed routing,
DRC and IR drop.
