==================================================================
s150-rcfit-1: wire estimates of goshenite_s150 fitted on route-14
==================================================================

From placement on, ``goshenite_s150`` takes wire estimates with layer
values fitted to sign-off's extraction (``flow/layer_rc_s150.tcl``). Run
s150-rcfit-1 fitted them on route-14, release 1.3's routed ``goshenite``
(commit 414cdc2), whose floorplan and RANK 1 logic the speed grade keeps.
The method is that of ``goshenite_r2``'s values, fitted on r2-route-5
(``flow/layer_rc.tcl``, unchanged, so that ``goshenite_r2`` keeps its
results). The run also timed route-14's routed database with the
placement estimate under the platform's values and under each fit, against
sign-off's extraction, and ran the placement steps on copies of route-14's
databases to see the fitted values in force. It ran in the checkout at one
to four threads, 19:35 to 19:59 UTC on 27 December, with its output in
``build/s150-rcfit``. Nothing was written to the release run's build
folder, and no flow of ``goshenite_s150`` ran.

Inputs and commands
===================

The inputs are listed in the following table, all from the release run of
414cdc2 (``/var/cache/rel-13/build``).

=================== ========================================================
Input               File and MD5
=================== ========================================================
Routed database     ``flow/results/ihp-sg13g2/goshenite/base/6_final.odb``,
                    8ae8981dcf646c416b99155bcf8f7ed0
Sign-off SPEF       ``signoff/goshenite/parasitics/slow_1p08V_125C.spef``,
                    9dad05c154a2f0f9e6e8319481b636bd; ``typ_1p20V_25C.spef``,
                    fa9a684254117bfdd86455d497411442;
                    ``fast_1p32V_m40C.spef``, c5695027285adba2ad5870baa07cb400
Placed databases    ``2_floorplan.odb`` to ``3_4_place_resized.odb`` and
                    ``3_place.odb`` (3978f6ac374b4d874b4b9ad0440be0dd) of
                    the same folder, copied to variant ``rcfit``
=================== ========================================================

The fit and the comparison were made by the following commands, with
``REL`` for that folder and ``OUT`` for ``build/s150-rcfit``.

.. code-block:: text

   LAYER_DB=$REL/flow/results/ihp-sg13g2/goshenite/base/6_final.odb \
   LAYER_TABLE=$OUT/route-14_layers.tsv openroad -no_splash -threads 1 -exit scripts/layer_rc_fit.tcl
   python3 scripts/layer_rc_fit.py $OUT/route-14_layers.tsv \
     $REL/signoff/goshenite/parasitics/slow_1p08V_125C.spef \
     --setrc /opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl --label "route-14 slow" --flow \
     --out $OUT/route-14_slow.rpt                                  # and typ, fast

   export COMPARE_DB=$REL/flow/results/ihp-sg13g2/goshenite/base/6_final.odb \
     COMPARE_ENDPOINTS=$OUT/compare/extracted.tsv CONSTRAINTS_DIR=constraints \
     PLATFORM_DIR=/opt/orfs/flow/platforms/ihp-sg13g2 SRAM_LIB_DIR=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib
   COMPARE_PARASITICS=extracted COMPARE_COUNT=20 COMPARE_TABLE=$OUT/compare/extracted.tsv \
     COMPARE_SPEF=$REL/signoff/goshenite/parasitics/slow_1p08V_125C.spef \
     openroad -no_splash -no_init -threads 1 -exit scripts/layer_rc_compare.tcl
   COMPARE_PARASITICS=platform COMPARE_TABLE=$OUT/compare/platform.tsv openroad ... scripts/layer_rc_compare.tcl
   COMPARE_PARASITICS=fitted COMPARE_RC_TCL=flow/layer_rc_s150.tcl COMPARE_TABLE=$OUT/compare/route-14.tsv openroad ...
   COMPARE_PARASITICS=fitted COMPARE_RC_TCL=flow/layer_rc.tcl COMPARE_TABLE=$OUT/compare/r2-route-5.tsv openroad ...
   python3 scripts/layer_rc_compare.py platform=platform.tsv route-14=route-14.tsv r2-route-5=r2-route-5.tsv \
     --extracted extracted.tsv --out compare.rpt

Fit
===

``scripts/layer_rc_fit.py`` fits each routed net's extracted capacitance
and resistance to its length on each layer and its vias. Its new option
``--flow`` adds the values that the estimate takes: each layer's
capacitance times the fitted total over its wire part (a via has no
capacitance in the estimate), each layer's resistance, and the signal and
clock capacitance per um, length-weighted over the nets of each kind with
their vias. Without the option the script's report on r2-route-5's inputs
is byte for byte the report from which ``flow/layer_rc.tcl`` was fitted, at
each corner. With it, those inputs give ``flow/layer_rc.tcl``'s values
within 0.2% (at the slow corner, Metal5 2.314E-04 against 2.312E-04 and
signal 1.952E-04 against 1.95E-04), which were rounded from the report.

.. code-block:: text

   Layer RC fit route-14 slow
     nets         41333 routed, 1,954,877 um of wire
     *D_NET total 344.035 pF = ground 205.249 pF + coupling 138.785 pF, pin capacitance not included
   Metal5        0.1811      0.0857     2.11   0.0803    0.1008      0.440       0.684      428,496
   Capacitance residual  rms 3.885 fF, relative 0.182, R2 0.9610
   Resistance residual   rms 0.7 ohm, relative 0.003, R2 1.0000
   Flow values, kOhm and pF per um: layer capacitance times 1.1123, the fitted total over its wire part, ...

The fitted values are given in the following table, in pF per um. Every
layer takes 0.439 to 0.441 ohm/um (0.44 in the placement estimate) and
every via 20.0 ohm at each corner. The three SPEF files are one extraction
with a capacitance unit of 1.12, 1.00 and 0.88 pF, so the typical and fast
values are the slow ones scaled.

====== ========= ========= ========= ========= ========= =========
Corner Metal2    Metal3    Metal4    Metal5    Signal    Clock
====== ========= ========= ========= ========= ========= =========
slow   1.481E-04 1.829E-04 1.770E-04 2.014E-04 1.776E-04 1.727E-04
typ    1.323E-04 1.633E-04 1.580E-04 1.799E-04 1.585E-04 1.542E-04
fast   1.164E-04 1.437E-04 1.391E-04 1.583E-04 1.395E-04 1.357E-04
====== ========= ========= ========= ========= ========= =========

The fit is looser than r2-route-5's (R² 0.961 against 0.976), and two via
terms come out slightly negative (Via1 -0.009 fF, Via3 -0.002 fF), because
a net's vias grow with its length. Only the vias' total enters the layer
values.

Placement steps
===============

The placement steps of OpenROAD-flow-scripts ran on the copies with
``goshenite``'s settings and ``LAYER_PARASITICS_FILE=flow/layer_rc_s150.tcl``
(``make -C /opt/orfs/flow ... FLOW_VARIANT=rcfit NUM_CORES=4
do-3_1_place_gp_skip_io`` and so on to ``do-3_5_place_dp``, then
``run`` with ``scripts/regfile_paths.tcl`` and ``flow/route_trial.tcl``).
Each step that loads a placed database logged the fitted values:

.. code-block:: text

   3_1_place_gp_skip_io.log  read_db 2_floorplan.odb                 (no line: platform values)
   3_2_place_iop.log         [INFO FLW-0940] Wire estimates fitted on route-14 for 3_1_place_gp_skip_io.odb
   3_3_place_gp.log          [INFO FLW-0940] Wire estimates fitted on route-14 for 3_2_place_iop.odb
   3_4_place_resized.log     [INFO FLW-0940] Wire estimates fitted on route-14 for 3_3_place_gp.odb
   3_5_place_dp.log          [INFO FLW-0940] Wire estimates fitted on route-14 for 3_4_place_resized.odb
   3_5_place_dp.log          [INFO FLW-0940] Wire estimates fitted on route-14 for 3_4_place_resized.odb, again after setRC.tcl
   3_regfile_paths.log       [INFO FLW-0940] Wire estimates fitted on route-14 for 3_place.odb
   3_route_trial.log         [INFO FLW-0940] Wire estimates fitted on route-14 for 3_place.odb

Global placement ran in its timing-driven mode, and the resize step runs
``repair_design`` alone in this version of the flow. The detailed
placement step sources the platform's ``setRC.tcl`` after loading the
design, which put the platform's values back before its estimate and
report. The file sets its values again after that read (the second line
of ``3_5_place_dp.log``). A session that loaded each stage's name in turn
read 2.073 ohm/um and 0.1731 fF/um for signal wire at the floorplan's two
databases, and 0.440 ohm/um and 0.1776 fF/um at the slow corner for every
name from ``3_1_place_gp_skip_io.odb`` to ``6_final.odb``. A corner with
no fitted values stops the session (``[ERROR FLW-0941] No fitted wire
values for corner nominal``).

Estimate against extraction
===========================

``scripts/layer_rc_compare.tcl`` times route-14's routed database at the
slow corner alone, with ``constraints/func.sdc`` and
``constraints/regfile.sdc`` (``::clock_tree_built`` set, clocks propagated,
the constraints' 5% OCV), under one source of parasitics per session. Under
sign-off's SPEF it reads +0.2106 ns, sign-off's own +0.210593 ns for the
layout, and 344.035 pF, the SPEF's total. The whole block is given in the
following table.

=========================== ========== ========== ========== ==========
Figure                      Platform   route-14   r2-route-5 Extracted
=========================== ========== ========== ========== ==========
Wire capacitance (pF)       323.14     332.76     365.87     344.04
  against extraction        0.939      0.967      1.063      1
Clock net capacitance (pF)  20.64      22.35      25.04      21.27
  against extraction        0.970      1.050      1.177      1
Worst setup slack (ns)      +0.459     +0.395     +0.045     +0.211
  less extraction           +0.248     +0.184     -0.165     0
=========================== ========== ========== ========== ==========

The 20 worst setup endpoints under extraction are given in the following
table, with each endpoint's slack in ns and the wire capacitance of the
data nets on its worst path in fF.

== ============================================ ====== ====== ====== ====== ===== ===== ===== =====
\# Endpoint                                     Slack                       Data-path wire
-- -------------------------------------------- --------------------------- -----------------------
\  (``tracker.`` left out)                      Plat.  rt-14  r2-5   Extr.  Plat. rt-14 r2-5  Extr.
== ============================================ ====== ====== ====== ====== ===== ===== ===== =====
1  ``mac.preload_q[18]``                        0.673  0.594  0.368  0.211  393   403   443   464
2  ``mac.operand_a[18]``                        0.677  0.650  0.319  0.214  430   441   484   482
3  ``mac.operand_b[20]``                        0.529  0.491  0.196  0.260  531   545   598   563
4  ``mac.preload_q[23]``                        0.826  0.670  0.279  0.275  619   635   698   392
5  ``mac.operand_a[0]``                         0.756  0.673  0.416  0.310  244   250   322   281
6  ``mac.operand_b[3]``                         0.653  0.652  0.351  0.353  527   541   594   590
7  ``mac.preload_q[24]``                        0.858  0.802  0.505  0.372  352   361   396   670
8  ``sequencer.proj_wdata[14]``                 0.804  0.736  0.530  0.378  380   390   428   448
9  ``mac.preload_q[11]``                        0.711  0.676  0.352  0.382  386   396   743   443
10 ``mac.preload_q[25]``                        0.678  0.609  0.365  0.386  446   458   502   514
11 ``cov_lanes.lanes[3].mac.sample_row[3]``     0.740  0.914  0.663  0.406  677   695   763   906
12 ``mac.preload_q[14]``                        0.730  0.696  0.374  0.410  385   395   742   441
13 ``mac.preload_q[15]``                        0.778  0.744  0.428  0.433  382   392   738   440
14 ``mac.preload_q[22]``                        0.718  0.645  0.425  0.437  420   431   474   480
15 ``mac.operand_a[14]``                        0.818  0.721  0.414  0.438  466   478   525   530
16 ``mac.operand_a[17]``                        0.459  0.395  0.045  0.441  550   564   619   569
17 ``mac.operand_a[21]``                        0.687  0.613  0.270  0.454  440   452   496   464
18 ``mac.operand_b[19]``                        0.659  0.644  0.330  0.458  481   493   542   497
19 ``mac.preload_q[13]``                        0.795  0.764  0.450  0.459  381   391   737   438
20 ``mac.operand_a[8]``                         0.851  0.779  0.547  0.461  250   257   330   268
\  Mean less extraction, or sum against it      +0.343 +0.296 +0.004 0      0.884 0.908 1.131 1
== ============================================ ====== ====== ====== ====== ===== ===== ===== =====

Entry 11 is not in ``tracker.``. The mean absolute slack difference is
0.343, 0.301 and 0.096 ns. Split along the path, against extraction, the
means are given in the following table, in ns.

======================== ========== ========== ==========
Part of the path         Platform   route-14   r2-route-5
======================== ========== ========== ==========
Launch clock arrival     +0.120     +0.009     +0.071
Data path delay          -0.338     -0.298     -0.008
Capture clock delay      +0.114     +0.006     +0.064
======================== ========== ========== ==========

The fit brings the whole block's capacitance from 6.1% low to 3.3% low,
and the clock tree to within 0.01 ns of extraction at both ends of these
paths, where the platform's clock values put both ends 0.12 ns late and
cancel. The data paths stay 0.30 ns early on average, so the worst slack
still reads 0.184 ns above sign-off's (0.248 ns with the platform's
values). Their data nets carry 9% less wire capacitance in the estimate
than in extraction. The estimate takes the Steiner length between pins,
while the fit's values are per um of routed wire, and these nets run from
the sequencer through the register-file arm, where routed nets detour
round the SRAM strips. Via resistance is also left out of the placement
estimate (0.137 vias per um of signal wire at 20 ohm each, or 2.7 ohm/um
beside the wire's 0.44). A trial file with the signal nets at 3.18 ohm/um,
their extracted resistance per routed um with the vias, moved the data
paths by only 0.08 ns (to -0.220 ns), and the same for the clock nets
made the capture clock 0.28 ns late, so the file keeps the wire's
resistance alone, as ``flow/layer_rc.tcl`` does.

r2-route-5's values give these 20 endpoints' mean slack within 0.004 ns
(0.096 ns mean absolute difference), because their signal capacitance, 10% above route-14's fit, makes
up for the detours on these paths. On route-14 they read the whole block
6.3% high, the clock nets 17.7% high and the clocks 0.07 ns late, and the
worst slack 0.165 ns low.

On route-14's placed database (``3_place.odb``, ideal clocks,
``scripts/regfile_paths.tcl``), the fitted values read the slow corner's
setup WNS as -0.162 ns, against +0.018 ns with the platform's, because
those paths are cells that drive long wire, and the fit's signal
capacitance is 2.6% higher.

Fits of r2-route-5 and route-14
===============================

The two fits are compared at the slow corner in the following table, in
fF/um.

============== ========== ========== ======= ==========
Value          r2-route-5 route-14   Ratio   Platform
============== ========== ========== ======= ==========
Metal2         0.1600     0.1481     0.93    0.1691
Metal3         0.1980     0.1829     0.92    0.1828
Metal4         0.1615     0.1770     1.10    0.1665
Metal5         0.2312     0.2014     0.87    0.0857
Signal wire    0.195      0.1776     0.91    0.1731
Clock wire     0.200      0.1727     0.86    0.1448
============== ========== ========== ======= ==========

The layer resistances agree within 1%. route-14 has 41,333 routed nets
and 1.95 m of wire, 22% of it on Metal5, against 52,439 nets, 3.68 m and
31% on r2-route-5, and its Metal5 picks up less coupling (0.101 against
0.128 fF/um), so coupling is 40% of its capacitance against 47%. Its
vias add 11.2% to the wire's capacitance against 13.3%.

Not checked
===========

No flow of ``goshenite_s150`` ran. The placement steps ran on
``goshenite``'s databases and settings, and their results were not
compared with route-14's, because global placement placed the block anew.
At the time of this run ``flow/goshenite_s150.mk`` still named
``flow/layer_rc.tcl``.

The values come from a 7.5 ns layout with ``goshenite``'s
``sg13g2_buf_16`` tree, and the speed grade builds the sized tree of
``goshenite_r2`` and repairs at 6.666 ns, so its nets will differ. They
should be fitted again on the speed grade's first routed run. Only the
placement estimate was compared, at the slow corner in function mode. The
global-route estimate, which uses the layer and via values, the fast
corner and hold were not. The placement estimate stays about 0.3 ns early
on the worst data paths, and the speed grade's RTL freeze is judged on
placed timing with it.

The values are set again only where the platform's file is read under its
own path, ``$PLATFORM_DIR/setRC.tcl``. The message numbers are those of
``flow/layer_rc.tcl``, which ``flow/scan.tcl`` also uses (an error 940 and
an information 941), so a log search must match the text as well.

Values taken
============

``flow/layer_rc_s150.tcl`` holds both fits and applies the one that
``LAYER_RC_FIT`` names from placement on. ``flow/goshenite_s150.mk``
names r2-route-5, because on route-14's own layout its values read the 20
worst setup endpoints within 0.10 ns of sign-off on average, where
route-14's read them 0.30 ns early, and the RTL freeze and the repair at
the clock tree are judged on that estimate. The level is to be fitted
again on its own first routed run.
