===========================================================
r2-trial-7: a spine for each half of a register-file row
===========================================================

Trial r2-trial-7 is the whole flow of ``goshenite_r2`` from its placed
database to sign-off with each register-file row's spine split in two
under one root (``CLOCK_ROW_SPINES=2``, commit 71d358d), the second
attempt at the ``core_clk`` spread target. The row gate drives a
``sg13g2_buf_4``, which drives one ``sg13g2_buf_16`` root beside it, and
the root drives a ``sg13g2_buf_16`` spine at the centroid of each half of
the row, each driving two leaves of six flops. It ran at 7 threads in
variant ``t31f`` of the checkout from a copy of r2-route-5's placed
database (``3_place.odb`` MD5 63bfe7a0829a8fc795c2fbba38ae0c87), 09:28 to
13:41 UTC on 27 December, beside r2-trial-8:

.. code-block:: text

   make LEVEL=goshenite_r2 FLOW_VARIANT=t31f THREADS=7 FLOW_CORES=7 \
     signoff-level SIGNOFF_FLAGS=--release

The checkout's flow files changed twice during the run: commit 0a4c018
added an option to the tree script after the clock tree stage had run
(without the option the script writes the same database, MD5 compared),
and commit e3e1867 set that option for the level, which no later stage
reads.

Stages
======

The clock tree stage gave ``4_cts.odb`` with the same MD5 as trial
r2-cts-4 at 8 threads (407f897a1d54f550c2147ddc2e28f113). Global route:
no overflow, setup -0.306 ns after its repair, hold +0.100 ns, with the
fitted estimate. Detailed routing took 39 minutes with no violation.

The repair rounds are given in the following table, read as in
r2-trial-6.

===== ======= ======= ============ ========= ======= ======== ========= ======
Round Setup   Hold    Clock pins   Setup     Hold    Clock    Hold      Nets
      before  before  over 150 ps  after     after   buffers  buffers   routed
===== ======= ======= ============ ========= ======= ======== ========= ======
1     +0.063  +0.050  11           +0.296    +0.100  7        31        213
2     +0.278  +0.067  1            +0.278    +0.100  1        6         51
3     +0.077  +0.056  0            +0.256    +0.100  0        76        212
4     +0.254  +0.100  0            --        --      0        0         0
===== ======= ======= ============ ========= ======= ======== ========= ======

The first extraction found seven rows' root nets over 150 ps (0.151 to
0.166 ns), each reaching both spines over up to 828 um of routed wire.
The stage gave each of them one repeater half way along the wire to the
farthest slow sink, and took for that repeater every sink at least that
far from the root along the wire, on either side. The routed database
(read with ``odb`` after the run) shows six of the seven repeaters on one
side of their root, driving both spines: row 41's stands at x 1,225 um,
west of its root at 1,389 um, and drives the spines at 1,014 and
1,749 um. Row 43's stood east of its root and drove the west spine over
757 um, so the second round put a second repeater in series there. This
is a weakness of the stage's clock repeaters, listed in the README. The
stage took three rounds
of repair against the target of two. Its setup estimate was within
0.02 ns of the next extraction in rounds 1 and 3, but 0.20 ns optimistic
in round 2, where the next extraction's worst path ended at
``ingest.input_slice.out_data[20]``; that path was not read further.

Sign-off and final reports
==========================

Sign-off with the release bars in the checkout ended ``SIGNOFF PASS
goshenite_r2: 30 passed``, the record check against r2-trial-8's figures
among them. The final reports failed on the spread alone
(``FINAL REPORTS FAIL goshenite_r2``).

=================================== ============ ============ ============
Figure                              r2-route-5   r2-trial-7   Target
=================================== ============ ============ ============
Power on the workload               54.48 mW     46.33 mW     48.5 mW
Clock network power                 22.44 mW     14.40 mW     15.7 mW
Setup, slow corner                  +0.037 ns    +0.277 ns    +0.10 ns
``core_clk`` spread, slow, func     0.708 ns     **0.476 ns** 0.45 ns
Clock-pin slew, worst               147 ps       150 ps, 0 of 150 ps
                                                 9,118 over
Hold, fast corner                   +0.101 ns    +0.100 ns    0 ns
``core_clk`` mean insertion, slow   3.390 ns     3.510 ns     --
Cell area                           810,191 um2  781,103 um2  --
=================================== ============ ============ ============

The flops lie between 3.341 and 3.817 ns. The rows' flops lie between
3.387 and 3.817 ns; the latest, in row 43, sit behind the two repair
repeaters in series (0.284 ns). The next latest are rows 50, 56 and 62
at 3.736 to 3.755 ns, behind one repeater each, which is 0.414 ns after
the earliest flop; the second repeater of row 43 alone took the spread
over the bound. The target was missed by 0.026 ns, which led to
the third attempt, a root for each half of the row (run record
r2-trial-8).

.. image:: r2-trial-7.png
   :width: 100%

Not checked
===========

The round-2 estimate error on the ingest path was not traced. This trial's
layout is not the release's: its databases are kept in the checkout's
build folder only.
