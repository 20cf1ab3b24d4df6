==========================================================
s150-cts-1: the speed grade's clock tree and global route
==========================================================

Run s150-cts-1 built the clock tree of ``goshenite_s150`` on the placed
database of run s150-place-3 (RTL of commit 4ec0204), repaired setup and
hold after it, and routed the block globally with the repair of that
stage (``make LEVEL=goshenite_s150 cts grt`` at 7 threads, in the checkout,
20:20 to 20:34 UTC on 27 December). The tree is built by release 1.3's
method for ``goshenite_r2``, with its settings repeated in
``flow/goshenite_s150.mk``: buffers sized to their loads, regional buffers
for the lane gate, and each register-file row built by script with a root
and a spine for each half of the row. The wire estimates are the values
fitted on r2-route-5, applied from placement on.

Tree
====

The clock network at the tree stage is given in the following table, with
the clock power estimated at the typical corner (``make clock-estimate``,
the placement estimate with the fitted values). The estimate needs a
reference activity. The speed grade has no sign-off of its own yet, so the
activity of release 1.3's ``goshenite`` (route-14) was taken with every
``core_clk`` rate scaled by 7.5 / 6.666, in a file made for this run and
not kept in the repository, so the figure is a trial reading only.

=================== ===== ======================================================
Class               Cells Masters
=================== ===== ======================================================
port buffer, root   5     ``sg13g2_buf_16``
chain
trunk               4     ``sg13g2_buf_16``
SRAM driver         7     ``sg13g2_buf_16``
gate buffer and     369   329 ``sg13g2_buf_16``, 40 ``sg13g2_buf_4``
row subtree
balance buffer      57    ``sg13g2_buf_16``
leaf buffer         428   ``sg13g2_buf_4``
tree buffer         356   216 ``sg13g2_buf_8``, 140 ``sg13g2_buf_16``
clock gate          42    ``sg13g2_slgcp_1``
=================== ===== ======================================================

The figures at the tree stage are given in the following table.

========================================== ============ ==================
Figure                                     s150-cts-1   Target
========================================== ============ ==================
``core_clk`` spread, slow corner, ``func`` 0.355 ns     at most 0.40 ns
mean insertion delay                       3.061 ns
clock-pin slew, worst of 7,539 pins        0.142 ns     at most 0.150 ns
clock network power (trial estimate)       14.77 mW     (total at most
                                                        52.6 mW)
setup after repair, slow corner            +0.117 ns    >= 0
hold after repair, fast corner             +0.081 ns    >= 0
register-file group, setup and hold        +0.497 and
                                           +0.104 ns
========================================== ============ ==================

The repair after the tree inserted 10 buffers, resized 26 cells and
swapped pins on 12 for setup (76 endpoints under the 0.2 ns margin at the
start), and inserted 437 hold buffers (419 endpoints). The spread at this
stage does not include what routing adds; release 1.3's tree of
``goshenite_r2`` read 0.324 ns here and 0.316 ns routed, while release
1.2's read 0.324 ns and 0.708 ns routed (verification plan, section Checks
beside sign-off).

The tree's buffers are drawn in runs/s150-cts-1.png
(``scripts/clock_image.py`` on ``4_cts.odb``).

.. image:: s150-cts-1.png
   :width: 600

Global route
============

Global routing found no overflow on any layer (Metal2 44%, Metal3 43%,
Metal4 12% and Metal5 18% used, 2.91 m of wire for 41,422 nets). The
repair at global route started from -0.807 ns under its 0.2 ns margin
(``cov_lanes.lanes[0].mac.sample_row``) and ended at -0.214 ns under the
margin, so with about 0 ns of real slack, after resizing 25 cells and
inserting 8 buffers, and inserted 16 hold buffers. The flow's report of
the stage reads a worst setup slack of +0.14 ns and no negative slack.
With no overflow and setup at about zero under the global-route
estimate, detailed routing was started.

Not checked
===========

The power figure rests on a scaled activity, and the tree's spread,
slew and power are judged again on the routed layout with sign-off's
extraction. Shift mode was not timed at this stage.
