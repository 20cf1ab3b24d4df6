================================================================
s150-trial-2 to s150-trial-7: fanout fixed, site figures open
================================================================

Runs s150-trial-2 to s150-trial-7 took ``goshenite_s150`` through the flow
again after s150-trial-1, to clear its two failures: one clock buffer over
the fanout limit and the antenna figures of 21 input pins of the abstract.
Each ran ``make LEVEL=goshenite_s150 signoff THREADS=7 FLOW_CORES=7`` in a
clone, with release 1.3's views of ``goshenite`` copied in as the
reference of the site check, between 21:36 UTC on 27 December and 00:05 on
28 December.

Runs
====

The runs are listed in the following table.

============= ======== ================================================ =============================
Run           Commit   What it ran                                      Outcome
============= ======== ================================================ =============================
s150-trial-2  270cdb2  whole flow from synthesis, clock buffers cloned  stopped during routing, for
                       over the fanout limit                            s150-trial-3
s150-trial-3  56e50bb  whole flow, and the port cells of                round 1 placed 42 port cells;
                       ``flow/goshenite_ports.tsv`` in the repair stage round 2 found 5 more ports
                                                                        with delay cells and stopped
                                                                        on a name clash (ODB-0440)
s150-trial-4  bd2b319  s150-trial-3's routed database, ports held       stopped in round 1's antenna
                       through each round's repair                      repair, which needed a diode
                                                                        on a held port net (ODB-0373)
s150-trial-5  bd2b319  s150-trial-3's routed database, no port cells    sign-off failed only the
                       (``ECO_PORT_CELLS`` empty)                       record; final reports failed
                                                                        only the site check
s150-trial-6  d154c73  s150-trial-3's routed database, held port nets   stopped in round 2, which
                       freed for the antenna repair                     could not move a diode off a
                                                                        held net (ODB-0372)
s150-trial-7  adf3112  s150-trial-3's routed database, far port cells   104, 4 and 5 ports in rounds
                       replaced too, held ports freed each round        1 to 3, setup estimated at
                                                                        -0.534 ns after round 3;
                                                                        stopped
============= ======== ================================================ =============================

The flow up to routing is the same at each of these commits, because only
the repair stage changed after 56e50bb, so the runs from s150-trial-3's
routed database stand for runs from synthesis at their commits.

Fanout
======

The clone of s150-trial-2 and later split the 16 loads of the lane gate's
arm-column buffer over two buffers after the tree (log FLW-0999), and
sign-off's electrical check passed in s150-trial-5, every pin within the
fanout limit in both modes at every corner.

Port cells
==========

The repair stage placed ``goshenite``'s cell beside each differing pin
(plan, section Size, outline and floorplan), and on s150-trial-1's routed
database one round matched all 261 ports with setup +0.212 ns and hold
+0.100 ns at sign-off. From a new route it did not converge. Each round's
hold repair, reroute and antenna repair left delay cells or diodes on a few
port nets that the round before had matched or not touched: five delay
cells in round 2 of s150-trial-3, a diode on the 100 um net from
``s_snap_tdata[6]`` to its delay cell in s150-trial-4 and s150-trial-6, and
4 and then 5 ports in rounds 2 and 3 of s150-trial-7, whose third round
read -0.534 ns of setup in its own estimate. The repair stage allows two
rounds that change the layout, so the setting is left off
(``flow/goshenite_s150.mk``) and the site figures stay open. A
``goshenite``-like port net needs its cell fixed before routing, so that
no later repair or reroute reaches it. That was not tried.

s150-trial-5
============

s150-trial-5 is the layout of the committed flow, and its figures are
recorded (``runs/signoff.csv``). They are given in the following table.

=============================================== ================== ==================
Figure                                          s150-trial-5       Target
=============================================== ================== ==================
setup, slow corner, ``func``                    +0.096 ns          >= 0
hold, fast corner, both modes                   +0.100 ns          >= 0
register-file group, setup slow and hold fast   +0.176 / +0.100 ns reported
``core_clk`` spread, slow corner, ``func``      0.369 ns           at most 0.40 ns
clock-tree pins, worst of 7,541, both modes     0.150 ns, none     at most 150 ps
and corners                                     over
power on the workload                           46.66 mW           at most 52.6 mW
clock network power                             14.41 mW (30.9%)   reported
static IR drop                                  0.107%             within 3%
repair rounds that changed the layout           1                  at most 2
router and DRC violations                       0 and 0            0
electrical, LVS, antennas, gate-level runs      pass               pass
abstract against ``goshenite``'s                19 input pins      only the cell name
                                                differ (antenna)
=============================================== ================== ==================

The first repair round read +0.219 ns of setup and -0.001 ns of hold,
inserted hold buffers and routed 231 nets again, and the second found
nothing to repair. Sign-off passed every check but the record, which had
no row for the level, and every final report passed but the site check,
on the antenna figures of 19 input pins (62 lines of the LEF; all pin
shapes and positions equal). The routed layout is shown below
(runs/s150-trial-5.png).

.. image:: s150-trial-5.png
   :width: 600

``signoff run signoff/goshenite_s150.toml --record`` in the checkout, on
s150-trial-5's results, started with commit adf3112 and the setting of the
port cells taken out (committed as ba53cb8, with documents only after it
during the run), wrote the level's 15 figures to
``runs/signoff.csv`` and ended SIGNOFF PASS with 29 checks, lock included,
at 8 threads (00:04 to 00:16 UTC on 28 December). The release bars were
not applied.

Not checked
===========

s150-trial-5's databases were not rebuilt from a clean clone of the
commit that records them, so their MD5 sums have not been repeated. No
run was made with the release bars.
