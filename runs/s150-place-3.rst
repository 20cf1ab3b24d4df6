================================================================
s150-place-1 to s150-place-3: the speed grade placed, RTL frozen
================================================================

Runs s150-place-1 to s150-place-3 synthesized, floorplanned and placed
``goshenite_s150`` (``make LEVEL=goshenite_s150 synth floorplan place`` at
7 threads) on ``goshenite``'s frozen L, each with the RTL of its day, and
timed the placed database with the speed grade's function-mode
constraints at the slow corner, ideal clocks and the placement estimate
(``scripts/speed_grade_paths.tcl`` with ``SPEED_SPEF=placement``, the
classifier of run record s150-measure-1). Scan flops, clock gates, the 5%
OCV and the 0.2 ns uncertainty are in. The runs were made in the checkout
between 19:35 and 20:20 UTC on 27 December. The estimate of every row
below uses the wire values fitted on r2-route-5, read again for the
earlier databases after the runs, because the first reading of
s150-place-1 and s150-place-2 had been made with the platform's values by
mistake (the script named its copy of the database so that the fitted
values were not loaded). The placement steps of s150-place-1 and
s150-place-2 themselves ran with the platform's values, as the level's
settings then applied the fitted values from the placed database on, and
those of s150-place-3 with the fitted values.

The results are given in the following table.

=============== ============================ ============ ========== ========== ========
Run             RTL                          Logic cells  Over the L WNS (ns)   Failing
=============== ============================ ============ ========== ========== ========
s150-place-1    selects one cycle ahead,     29,994       45.99%     -0.555     114
                accumulate split
s150-place-2    products in halves, covar.   29,730       46.32%     -0.273     8
                words registered, issue
                fields and store off the
                decision, saturation beside
                the increment
s150-place-3    s150-place-2 with the        29,703       46.31%     -0.022     1
                pipeline checks (commit
                4ec0204), fitted estimate
                in every placement step,
                chains evened
=============== ============================ ============ ========== ========== ========

Logic cells are counted without buffers and ties (``scripts/synth_count.py``
on the synthesis report). The utilization is the floorplan's cell area,
every flop as its scan twin and one tie cell a tied pin, with the macros
over the core L (``flow/outline.tcl``). The first synthesis gave 45.99%
and the frozen RTL 46.31%, both rounding to 46% and within 46.5%.

Classes
=======

In s150-place-1 the failing endpoints were the MAC's rounding stage (29,
worst -0.555 ns from ``quotient_real`` to ``result``, the increment and
the saturation compare in series), port 2's selects behind the issue
decision (72, worst -0.358 ns, from ``sequencer.state`` through the store
start into ``g_read[2].select``), the covariance path into ``operand_a``
(12, -0.144 ns) and the covariance address (1, -0.010 ns). The lanes,
which failed at -0.428 ns on route-14, had no endpoint below +0.5 ns, so
that path was a matter of route-14's placement at 7.5 ns and got no RTL
change. The changes of s150-place-2 answer these classes (plan, section
MAC pipeline, and design review items SG-1 to SG-3), and left the
accumulate loop at -0.273 ns, with 8 endpoints failing in all.

In s150-place-3 one endpoint fails, the covariance word into its MAC
register at -0.022 ns, and the nearest classes are given in the following
table (slack below +0.5 ns).

====================================== ======= ===========================================
Class                                  Count   Worst (ns), start and end
====================================== ======= ===========================================
covariance rounding                    19      -0.022, ``read_ram_returned`` to
                                               ``mac.cov_rounded_q[6]``
other MAC stages                       41      +0.011, ``part_first`` to ``acc_imag[31]``
normalization unit                     3       +0.101
sequencer and control                  18      +0.126, ``state[2]`` to ``row_q[0]``
``s_snap_*`` and ingest                1       +0.146
lane accumulators                      32      +0.284
egress and ``m_proj_*``                55      +0.395
====================================== ======= ===========================================

The placed slack of -0.022 ns is within 5% of the period (-0.333 ns), so
the RTL of commit 4ec0204 is frozen. A trial global route of the placed
database (``flow/route_trial.tcl``, global-route parasitics, ideal clocks,
``flow.sdc`` with the scan controls free) read -1.030 ns with no
congested gcell, as such a route reads worse than the placement estimate.

Scan
====

The chains were stitched by location after global placement. In the
first attempt of s150-place-3 the trades of chain ends left 613 to 616
flops in the core chains, and the project's floorplan check failed for a
spread over two. ``SCAN_BALANCE`` (``flow/scan.tcl``, set only for the
speed grade) moves a flop between neighbouring chains after the trades,
and the run was made again from global placement: 614 or 615 flops in
each core chain and 72 in the fabric chain, 4,374 in all, and the check
passed.

The placed layout is shown below (runs/s150-place-3.png).

.. image:: s150-place-3.png
   :width: 600

Not checked
===========

Hold was not judged at placement, because it is repaired after the
tree. The placed timing is an estimate; route-14 itself read 0.10 ns from
sign-off on average over its 20 worst endpoints with these values (run
record s150-rcfit-1). Shift mode was not timed.
