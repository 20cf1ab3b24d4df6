==========================================================
place-4: registered operands in the normalization unit
==========================================================

This run placed the RTL at commit ac368c7, in which the normalization unit
registers the operands of its 12 x 12 multiplier. The flow, outline,
blockages and pins were those of place-3.

The normalization product no longer limits the clock. The worst setup
path at placement is now in the tracker's MAC, and the product register
of place-3 is off the list:

.. code-block:: text

   tracker.mac.product_ii[21]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.93    6.76    0.17 (MET)
   tracker.mac.result[27]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)     6.88    6.52    0.35 (MET)

The trial global route still fails by 0.84 ns, now on the lanes' sample
registers, which read the snapshot banks across the channels between the
SRAM strips:

.. code-block:: text

   Startpoint: snap_banks.read_bank_returned$_DFF_P_
   Endpoint: cov_lanes.lanes[0].mac.sample_row[1]$_DFF_P_
                                       -0.838   slack (VIOLATED)

These paths closed in place-3's repair at the trial route, and they close
in the flow's own repair at global route (run route-1), so the placement
was taken forward unchanged.

The table compares the run with place-3.

=============================== =========== ===========
Figure                          place-3     place-4
=============================== =========== ===========
RTL commit                      49b9db4     ac368c7
setup WNS, placement (ns)       -0.117      0.172
setup TNS, placement (ns)       -0.124      0.000
hold WNS, fast (ns)             -0.225      -0.228
register-file setup, slow (ns)  0.295       0.448
register-file hold, fast (ns)   0.170       0.170
trial route setup WNS (ns)      -0.808      -0.838
trial route setup TNS (ns)      -11.72      -14.22
trial route congested gcells    0           0
cells and macros (um2)          957,077     959,813
floorplan check                 pass        pass
=============================== =========== ===========

Hold is repaired only after the clock tree, so the hold figures at
placement, with ideal clocks, are not a target.
