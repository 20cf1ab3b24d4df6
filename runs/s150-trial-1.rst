=====================================================
s150-trial-1: the speed grade routed and signed off
=====================================================

Run s150-trial-1 took ``goshenite_s150`` from the clock tree of run
s150-cts-1 through detailed routing, the repair stage, the views, the whole
sign-off and the final reports (``make LEVEL=goshenite_s150 signoff
THREADS=7 FLOW_CORES=7`` in the checkout at commit 618aa3d, without the
release bars, 20:34 to 21:36 UTC on 27 December). Release 1.3's views of
``goshenite`` were copied into the build folder as the reference of the
site check, because the checkout's own were from an older build.

Result
======

Sign-off passed 28 checks and failed two. Electrical failed on one clock
buffer over the fanout limit, and the record failed because
``runs/signoff.csv`` has no row for the level yet. Every final report
passed but the site check. The figures are given in the following table.

=============================================== ================== ==================
Figure                                          s150-trial-1       Target
=============================================== ================== ==================
setup, slow corner, ``func``                    +0.087 ns          >= 0
hold, fast corner, both modes                   +0.094 ns          >= 0
register-file group, setup slow and hold fast   +0.213 / +0.100 ns reported
``core_clk`` spread, slow corner, ``func``      0.372 ns           at most 0.40 ns
clock-tree pins, worst of both modes and        0.142 ns, none     at most 150 ps
corners                                         over
power on the workload                           46.63 mW           at most 52.6 mW
clock network power                             14.38 mW (30.8%)   reported
static IR drop                                  0.107%             within 3%
repair rounds that changed the layout           1                  at most 2
router and DRC violations                       0 and 0            0
LVS, antennas, gate-level runs                  pass               pass
bench, coverage, mutants (with further runs)    pass; 28 of 30,    release bars
                                                control 19 of 20
utilization over the L, final                   50.70%             reported
=============================================== ================== ==================

The first repair round read +0.214 ns of setup and -0.003 ns of hold with
sign-off's extraction, inserted hold buffers and routed 230 nets again.
The second found nothing to repair (+0.087 ns, +0.094 ns). The worst setup
paths by class are the SRAM reads of ``snap_ram1`` (+0.366 ns, a 5.5 ns
access), the register file (+0.213 ns), the ports (+0.424 ns) and the MAC
loop (+0.560 ns), and the block's worst, +0.087 ns, lies in other logic.

The routed layout is shown below (runs/s150-trial-1.png).

.. image:: s150-trial-1.png
   :width: 600

Failures and their causes
=========================

**Fanout.** ``clkbuf_0_clkgate_cov_lanes_lane_clock_gate_gate_cell_arm_column_3_net``
drives 16 leaf buffers, over the Liberty limit of 8, in both modes at every
corner. The lane gate's regional buffer for the arm's east column drives
81 flops in a box of about 150 x 110 um. The tree builder's H-tree for it
needed no buffer on its short segments at a buffer distance of 100 um, so
its root drove the 16 branches of the last level itself. The same settings
passed in ``goshenite_r2``, whose column held 115 flops over a taller box.
From commit 270cdb2 the flow clones such a buffer on its own input after
the tree and splits its loads by position between the clones
(``CLOCK_FANOUT_LIMIT``), so that no level is added.

**Site.** ``make views-site`` found the abstract equal to ``goshenite``'s in
every pin's shape and position and in every obstruction, and different in
the antenna figures of 21 input pins (63 lines). The figures follow the
cells on each port's net, which repair chooses anew at 6.666 ns:

===================== ================================= =================================
Port                  ``goshenite`` (route-14)          s150-trial-1
===================== ================================= =================================
``s_snap_tdata[0]``   ``sg13g2_buf_1``                  ``sg13g2_dlygate4sd3_1`` (hold)
``s_snap_tdata[1]``   ``sg13g2_dlygate4sd3_1``          ``sg13g2_buf_1``
``s_snap_tdata[5]``   ``sg13g2_buf_1``                  delay cell and two diodes
``s_snap_tuser[0]``   ``sg13g2_buf_8``                  ``sg13g2_buf_16``
``s_snap_tuser[3]``   ``sg13g2_buf_8`` and a diode      ``sg13g2_buf_1`` and a diode
``hwdata[1]``         ``sg13g2_buf_1``                  ``sg13g2_buf_1`` and a diode
===================== ================================= =================================

The requirement that the abstract differ only in the cell name is not met,
and the flow was not changed for it in this run. Meeting it needs the
speed grade's port nets to carry the cells and diodes of ``goshenite``'s,
port by port, which is open.

Not checked
===========

The record row was not written, because the layout was to change for the
fanout. The integration notes take their figures from a later run.
