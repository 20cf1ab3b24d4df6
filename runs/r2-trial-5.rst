=====================================================
r2-trial-5: repair stage of goshenite_r2, trial
=====================================================

Trial r2-trial-5 ran the whole repair stage of commit ab64590, every
round, on a copy of r2-route-4's routed database (``5_route.odb``, MD5
d4b612b5deb1c9b0248abb9b65bde6e7), to show ahead of the release run what
the clean rebuild of ``goshenite_r2`` would reach. The clean run starts
from a routed database with the same checksum, so it repeats these
rounds. It is a trial in the checkout, not a sign-off.

Commands
========

The database was copied into variant ``t5`` with its logs and objects,
and its files dated in stage order so that the flow took them as built.
The stage and the check were then run at 7 threads, from 21:10 to 22:57
UTC:

.. code-block:: text

   make LEVEL=goshenite_r2 FLOW_VARIANT=t5 FLOW_CORES=7 finish eco
   signoff run signoff/goshenite_r2.toml -D results=.../goshenite_r2/t5 \
     --only parasitics,slack,electrical,clocks -j 7 --out build/signoff/t5-check

Rounds
======

With ``ECO_ESTIMATE`` each round's changed nets were estimated, and no
round logged EST-0027. The rounds are given in the following table, setup
at the slow corner and hold at the fast one, read with sign-off's
extraction before each round and with the estimate after it.

===== ============= ============ ======= ============= =====================
Round Setup before  Hold before  Slew    Nets routed   Setup after, estimated
===== ============= ============ ======= ============= =====================
1     -1.218 ns     -0.020 ns    71      1,761         +0.206 ns
2     -0.369 ns     +0.086 ns    14      326           +0.206 ns
3     -0.029 ns     +0.100 ns    8       105           +0.211 ns
4     +0.085 ns     +0.100 ns    6       37            +0.211 ns
===== ============= ============ ======= ============= =====================

The rounds converged where those of r2-route-4 did not (-1.218, -0.321,
+0.203 and -0.066 ns before each round, then -0.283 ns at sign-off).

Result
======

The check passed slack and clocks and failed electrical:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 112 s
   PASS  slack        39 of 39 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 221 s
   figures: period_ns=7.5 setup_slack_ns=0.010507 hold_slack_ns=0.10012

   slew/func/slow_1p08V_125C: 2 pins over; worst eco_load_024796/A 2.549 ns (at most 2.507), _69162_/Y 2.546 ns (at most 2.507)

The worst setup path, +0.011 ns, ends at the same pin. ``6_final.odb`` of
the trial has MD5 95d4b11da10f00c62616345024d3b9c9.

Cause
=====

The enable of register-file row 0's clock gate
(``tracker.operands.g_row[0].g_built.row_gate.enable``) is driven by a
``sg13g2_o21ai_1`` at x = 715 um, and the gate stands at x = 1,408 um. In
the routed database the net had no buffer. One round gave the gate's pin a
``sg13g2_buf_4`` beside it (``ECO_LOAD_BUFFER``), and round 4 found that
buffer's input over its slew limit and gave it a second ``sg13g2_buf_4``
beside the first. Neither moves the slew, which comes from the driver.
The weak-driver step of the same round, which would buffer the
``sg13g2_o21ai_1``, reads its violators after the load buffers went in.
The driver's net had then changed and was timed with the placement
estimate, which found it within its limit, so the step left it.

Fix
===

Commit dcef92b changes the repair stage of ``goshenite_r2`` only, inside
the ``ECO_LOAD_BUFFER`` step:

- an output pin over its slew limit at the start of the round, with
  sign-off's extraction, is kept and given to the weak-driver step, which
  puts a ``sg13g2_buf_4`` beside it whatever the estimate reads afterwards;
- a load buffer's own input is not given a second load buffer, and is
  logged (FLW-0978);
- the level gets up to six rounds in place of four, because round 4 still
  changed 37 nets, and a round's changes are read with extraction only by
  the next round or by sign-off.

``goshenite`` and ``goshenite_eco1`` do not set ``ECO_LOAD_BUFFER``, and
keep four rounds, so their repair stage is unchanged.

A fifth round of the changed stage on a copy of the trial's result
(variant ``t5b``, ``make LEVEL=goshenite_r2 FLOW_VARIANT=t5b FLOW_CORES=7
eco-round ECO_ROUND=5``) logged these lines:

.. code-block:: text

   [INFO FLW-0961] before: setup WNS 0.011 TNS 0.000 slow, hold WNS 0.100 fast, 2 slew, 0 capacitance
   [WARNING FLW-0978] Load buffer input eco_load_024796/A over its slew limit, left to its driver
   [INFO FLW-0977] 0 loads over their slew limit given a buffer beside them
   [INFO FLW-0964] 1 drivers given a buffer for their capacitance or their loads' slew
   [INFO FLW-0962] 42 nets to route again

The same check on its result (``--out build/signoff/t5b-check``) then
passed, from 23:22 to 23:28 UTC:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 120 s
   PASS  slack        39 of 39 items passed, 120 s
   PASS  clocks       16 of 16 items passed, 236 s
   figures: period_ns=7.5 setup_slack_ns=0.11433 hold_slack_ns=0.10023

The release run r2-route-5 started from commit dcef92b before this round
had been read back, so it takes the changed stage from its first round,
and its rounds differ from the trial's.
