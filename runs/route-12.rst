=====================================================
route-12: goshenite rebuilt with the release 1.1 flow
=====================================================

Run route-12 is ``make signoff THREADS=8 FLOW_CORES=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 2af14da, which holds
the flow changes of the derivative's closure (run record r2-route-3). Two of
them act on both levels: the repair stage holds every clock pin to 150 ps,
tree buffer inputs among them, and buffers an SRAM output within 8% of its
capacitance limit. The others are set for ``goshenite_r2`` alone. The run
started with an empty build folder at 11:23 UTC and ended at 13:15 UTC
(112 min) with exit status 0, beside run r2-route-3 at seven threads.

Results
=======

Sign-off with the release bars passed every check that applies, and every
final report and view check passed.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS
   XPROP PASS
   views_models done: 0 failures
   final-integration PASS: 0 failures

The repair stage printed the lines of route-11, round for round: before
its first round setup -0.275 ns and hold -0.026 ns with 5 slew and 8
capacitance violations, 2 drivers buffered and 251 nets routed again, then
1 driver and 8 nets, then nothing to repair in the third round. Its new
lines gave the worst SRAM output at 56.08 fF of 64 fF (snap_ram1
``A_DOUT[41]``) before the first round, below the 58.88 fF at which it
would act, and no clock pin over 150 ps. ``make final-clock-slew`` found
the worst of the 6,814 clock-tree pins at 138 ps at the slow corner, the
clock gate of the covariance lanes and the buffer it drives, as in
route-11.

The sign-off run ``signoff run signoff/goshenite.toml --release -j 8`` on
route-12's layout, in the checkout at commit 610d89f (13:56 to 14:12 UTC),
ended SIGNOFF PASS with 30 checks passed, the lock and the record among
them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshenite: 30 passed; not applicable: frozen, rebuilt, levels, faults

Rebuild
=======

The outputs of route-12 were compared with those of route-11
(the clone of commit de8f00a that route-11 ran in, kept on the build machine) as files. The
results are given in the following table.

=================================== ================================ ==================================
Output                              MD5 of route-12                  Against route-11
=================================== ================================ ==================================
``2_floorplan.odb``                 a038a1129e2829be4cca1f1ec24c21e8 identical
``3_place.odb``                     3978f6ac374b4d874b4b9ad0440be0dd identical
``4_cts.odb``                       18d0412beff54bb578ac667c726b1e1e identical
``5_route.odb``                     5f85f995352b5c7a77e7016dbb8099de identical
``6_final.odb``                     8ae8981dcf646c416b99155bcf8f7ed0 identical
``6_final.def``                     96095c7ebe245b65d84c8a95a556cdb7 identical
``6_final.v``                       0542f91a94e8149bc44de4f8e6d52a98 identical
``goshenite.gds``                   e5863c5ba05e3ae9c2a40f8591673686 same geometry in all 309 cells
                                                                     (KLayout's ``LayoutDiff``); the
                                                                     file differs in its time stamps
Hand-off LEF, both netlists, the    --                               identical (``cmp``)
four SDC files
Liberty models, slow and fast       --                               the same lines; the two setup arcs
                                                                     of ``core_rst_n`` (to ``core_clk``
                                                                     and ``fabric_clk``) are written in
                                                                     the other order
SPEF of both corners                --                               identical but for the ``*DATE``
                                                                     line
=================================== ================================ ==================================

The layout of ``goshenite`` is therefore release 1.0.1's, built by the
flow of commit 2af14da.

Not checked
===========

As for route-11, the kit's extra DRC rules were not run, and the SRAMs
are the kit's black boxes in DRC and LVS. The order of the Liberty arcs is
not fixed by the writer, so a byte comparison of the models can differ
between builds of one layout.
