==================================================================
s150-measure-1: route-14 timed against the 150 MHz constraints
==================================================================

Run s150-measure-1 times release 1.3's routed ``goshenite`` (run route-14,
commit 414cdc2) with the function-mode constraints of ``goshenite_s150``,
whose ``core_clk`` period is 6.666 ns, to give the size of the speed
grade's timing work. It is static timing analysis only. The layout, its
sign-off extraction and its clock tree are those of route-14, so the
figures show where that 7.5 ns layout stands at the new clock, before any
placement or repair at 6.666 ns.

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the fast
corner (1.32 V, -40 C), each in a session of its own, with sign-off's
parasitics, propagated clocks, the constraints' 5% OCV and recovery
checks. ``scripts/speed_grade_paths.tcl`` writes each endpoint's worst
slack with its start point as a table, and
``scripts/speed_grade_classes.py`` sorts that table into path classes. The
four sessions ran one after another at one thread each in the checkout,
19:40 to 19:42 UTC on 27 December, about 23 s each.

Inputs and command
==================

The inputs are listed in the following table. Nothing was written to the
release run's build folder.

=================== ======================================================
Input               File (release run of 414cdc2, ``/var/cache/rel-13``)
=================== ======================================================
Routed database     ``build/flow/results/ihp-sg13g2/goshenite/base/6_final.odb``
                    (MD5 8ae8981dcf646c416b99155bcf8f7ed0)
Slow parasitics     ``build/signoff/goshenite/parasitics/slow_1p08V_125C.spef``
                    (MD5 9dad05c154a2f0f9e6e8319481b636bd)
Fast parasitics     ``build/signoff/goshenite/parasitics/fast_1p32V_m40C.spef``
                    (MD5 c5695027285adba2ad5870baa07cb400)
Liberty             ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` of
                    ``flow/config.mk``: the kit's cells at each corner and
                    its SRAM models (slow 1.08 V 125 C, fast 1.32 V -55 C)
Constraints         ``constraints/func.sdc`` (7.5 ns) or
                    ``constraints/s150/func.sdc`` (6.666 ns), each with
                    ``constraints/regfile.sdc``
=================== ======================================================

The run is reproduced from the checkout by the following rule, run as
``make -f FILE s150-measure`` with the rule in ``FILE``. The tables and
path reports go to ``build/s150-measure/t750`` and
``build/s150-measure/s150``.

.. code-block:: make

   FLOW_HOME  ?= /opt/orfs/flow
   RELEASE_13  = /var/cache/rel-13/build
   MEASURE_OUT = $(CURDIR)/build/s150-measure
   MEASURE     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                   WORK_HOME=$(MEASURE_OUT)/flow NUM_CORES=1 run \
                   RUN_SCRIPT=$(CURDIR)/scripts/speed_grade_paths.tcl \
                   SPEED_DB=$(RELEASE_13)/flow/results/ihp-sg13g2/goshenite/base/6_final.odb
   SPEF_SLOW   = $(RELEASE_13)/signoff/goshenite/parasitics/slow_1p08V_125C.spef
   SPEF_FAST   = $(RELEASE_13)/signoff/goshenite/parasitics/fast_1p32V_m40C.spef
   SDC_750     = $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/regfile.sdc
   SDC_S150    = $(CURDIR)/constraints/s150/func.sdc $(CURDIR)/constraints/regfile.sdc

   s150-measure:
   	$(MEASURE) RUN_LOG_NAME_STEM=t750_slow SPEED_CORNER=slow SPEED_SPEF=$(SPEF_SLOW) \
   	  SPEED_SDC="$(SDC_750)" SPEED_OUT=$(MEASURE_OUT)/t750
   	$(MEASURE) RUN_LOG_NAME_STEM=t750_fast SPEED_CORNER=fast SPEED_SPEF=$(SPEF_FAST) \
   	  SPEED_SDC="$(SDC_750)" SPEED_OUT=$(MEASURE_OUT)/t750
   	$(MEASURE) RUN_LOG_NAME_STEM=s150_slow SPEED_CORNER=slow SPEED_SPEF=$(SPEF_SLOW) \
   	  SPEED_SDC="$(SDC_S150)" SPEED_OUT=$(MEASURE_OUT)/s150
   	$(MEASURE) RUN_LOG_NAME_STEM=s150_fast SPEED_CORNER=fast SPEED_SPEF=$(SPEF_FAST) \
   	  SPEED_SDC="$(SDC_S150)" SPEED_OUT=$(MEASURE_OUT)/s150

At the slow corner the timing script runs the classifier on its own table
and reports the full path, with its clock tree, to the worst endpoint of
each class that has one below +0.5 ns. The classifier also runs alone, as
``python3 scripts/speed_grade_classes.py build/s150-measure/s150/setup_slow.tsv``.

Agreement with sign-off at 7.5 ns
=================================

With ``constraints/func.sdc`` the script gives sign-off's tables of
route-14 (``timing/func/*/sta.tsv`` of the release run), endpoint for
endpoint, as given in the following table.

=================== ============== ============== =========================
Check               Sign-off       This run       Every endpoint
=================== ============== ============== =========================
Setup WNS, slow     +0.210593 ns   +0.2106 ns     9,132 of 9,132 within
                                                  0.05 ps
Hold WNS, fast      +0.091451 ns   +0.0915 ns     9,122 of 9,122 within
                                                  0.05 ps
=================== ============== ============== =========================

The 0.05 ps is the rounding of the table to 0.1 ps. Two settings decide
the match, both because the port budgets count from the register nearest
the mean clock arrival, which ``at_mean_arrival`` picks while the
constraints are read. Each corner is timed in a session of its own. With
both corners in one session, one register served both, and the fast
corner's hold WNS became +0.0935 ns. The parasitics are read before the
constraints. Read after them, they moved 315 port paths by 45 ps at the
slow corner and 126 by 11 ps at the fast one, and the hold WNS became
+0.100 ns.

Setup at 6.666 ns
=================

The slow corner ends at WNS -0.623 ns and TNS -26.853 ns, with 140 of
9,132 endpoints failing, every one of them in ``core_clk``. Against the
7.5 ns run, 8,978 endpoints lost exactly 0.834 ns (0.1 ps rounding aside),
and the 154 in ``fabric_clk`` alone did not move. Crossings keep +5.333 ns
and reset release +2.266 ns. The register-file group ends at -0.623 ns
with 48 failing endpoints.

.. code-block:: text

   [INFO FLW-0943] setup at the slow corner: WNS -0.6234 ns, TNS -26.8530 ns, 140 of 9132 endpoints failing

The failing endpoints are sorted into classes in the following table. A
path counts in the first class that it matches, in the order of the
table, and each class is given with its worst path.

================================ ===== ======== ============================================================
Class                            Fail  Worst    Start, end of the worst path
================================ ===== ======== ============================================================
Register-file read               24    -0.620   ``tracker.sequencer.read0_addr[0]``, ``tracker.mac.operand_a[18]``
Covariance rounding              18    -0.524   ``cov_lanes.read_ram_returned``, ``tracker.mac.operand_a[0]``
Preload                          18    -0.623   ``tracker.sequencer.read2_addr[2]``, ``tracker.mac.preload_q[18]``
Accumulate loop                  0     --
Other MAC stages                 14    -0.306   ``tracker.mac.operand_a[12]``, ``tracker.mac.product_ii[22]``
Lane accumulators                10    -0.428   ``snap_banks.read_bank_returned``, ``cov_lanes.lanes[3].mac.sample_row[3]``
Normalization unit               0     --
Egress and ``m_proj_*``          20    -0.099   ``m_proj_tready``, ``egress.output_slice.out_data[28]``
``s_snap_*`` and ingest          9     -0.180   ``ingest.beat_index[3]``, ``ingest.snap_write_high[29]``
SRAM outputs into their flops    0     --
Flops into SRAM inputs           0     --
Crossings                        0     --
Host port                        0     --
Tracker sequencer and control    27    -0.457   ``tracker.sequencer.read2_addr[2]``, ``tracker.sequencer.proj_wdata[14]``
Reset release                    0     --
Other                            0     --
================================ ===== ======== ============================================================

The classes are read from the names of the start and end registers. The
register-file read class holds reads from a row or a read-address register
into ``tracker.mac.operand_a`` or ``operand_b``, and all 24 start at a
read-address register. Covariance rounding holds the paths from the
covariance RAMs' read flops, their select ``cov_lanes.read_ram_returned``
and ``tracker.sequencer.cov_shift`` into the MAC. The six reads of port 2
into the projector write data ``tracker.sequencer.proj_wdata`` count with
the sequencer, because they do not end at the MAC. The other 21 sequencer
endpoints start at ``tracker.sequencer.state`` (worst -0.265 ns, into
``cov_rd_addr``). All 20 egress endpoints are the ``m_proj_tready`` input
into the output slice, and the ingest class holds eight ``s_snap_tvalid``
input paths (worst -0.144 ns).

Near misses
===========

The endpoints below +0.5 ns, failing ones included, are given in the
following table. These are the ones that placement and repair at the new
clock can tip either way.

================================ ===== ======== ============================================================
Class                            Below Worst    Start, end of the worst path
                                 +0.5
================================ ===== ======== ============================================================
Register-file read               29    -0.620   as above
Covariance rounding              19    -0.524   as above
Preload                          31    -0.623   as above
Accumulate loop                  0     --
Other MAC stages                 66    -0.306   as above
Lane accumulators                62    -0.428   as above
Normalization unit               3     +0.052   ``tracker.root.operand_a[6]``, ``tracker.root.product_q[22]``
Egress and ``m_proj_*``          72    -0.099   as above
``s_snap_*`` and ingest          58    -0.180   as above
SRAM outputs into their flops    75    +0.384   ``snap_ram1.macro/A_DOUT[41]``, ``snap_ram1.read_data[41]``
Flops into SRAM inputs           0     --
Crossings                        0     --
Host port                        9     +0.244   ``host_regs.filling``, ``host_regs.cancel_status[3]``
Tracker sequencer and control    81    -0.457   as above
Reset release                    0     --
Other                            1     +0.377   ``tracker.sequencer.track_dst[0][40]``, the enable of
                                                ``tracker.operands.g_row[28]``'s row clock gate
Total                            506
================================ ===== ======== ============================================================

The ten worst paths
===================

Nine of the ten worst endpoints are register-file reads (into the MAC's
operand and preload registers and the projector write data), and one is
the covariance rounding path. Their stages are given in the following
table, in ns. Repeaters are the buffers and inverters on the path, and
logic is every other gate. The start register's clock arrives at 2.89 to
3.02 ns and the end register's at 2.63 to 2.64 ns in every row, and each
path pays 0.33 to 0.40 ns of setup and 0.2 ns of uncertainty, with 0.06
to 0.23 ns of reconvergence credit.

==== ======= ========================================== ===== =========== =========== =====
Rank Slack   Start, end                                 Clock Repeaters   Logic       Wire
                                                        to Q
==== ======= ========================================== ===== =========== =========== =====
1    -0.623  ``read2_addr[2]``, ``preload_q[18]``       0.412 11, 4.219   11, 1.978   0.086
2    -0.620  ``read0_addr[0]``, ``operand_a[18]``       0.388 7, 2.956    9, 3.222    0.090
3    -0.574  ``read1_addr[2]``, ``operand_b[20]``       0.598 10, 3.957   8, 1.953    0.114
4    -0.559  ``read2_addr[0]``, ``preload_q[23]``       0.449 5, 2.494    11, 3.590   0.072
5    -0.524  ``read_ram_returned``, ``operand_a[0]``    0.515 4, 1.153    20, 4.611   0.039
6    -0.481  ``read1_addr[0]``, ``operand_b[3]``        0.677 9, 3.773    9, 1.887    0.134
7    -0.462  ``read2_addr[4]``, ``preload_q[24]``       0.859 4, 2.108    8, 3.445    0.103
8    -0.457  ``read2_addr[2]``, ``proj_wdata[14]``      0.412 11, 4.219   10, 1.807   0.086
9    -0.452  ``read2_addr[0]``, ``preload_q[11]``       0.449 7, 3.366    11, 2.606   0.079
10   -0.448  ``read2_addr[2]``, ``preload_q[25]``       0.412 10, 3.676   11, 2.332   0.096
==== ======= ========================================== ===== =========== =========== =====

The read paths spend 2.1 to 4.2 ns in repeaters, most of them between the
read-address register and the first gate of the read selection. The
address nets reach the rows' multiplexers through chains of
``sg13g2_buf_1`` repeaters that placement inserted (``place*``), each
loaded with 25 to 101 fF, with slews up to 0.64 ns. The read selection and
the gates after it take 1.8 to 3.6 ns in 8 to 11 gates. Where one select
gate drives a large load it takes over 1 ns alone (a ``nand3_1`` on 95 fF,
1.13 ns, and a ``nand3b_1`` on 126 fF, 1.45 ns). The MAC's registers are
clocked 0.26 ns ahead of the read-address registers (late arrival against
early), and the reconvergence credit gives 0.20 ns of that back.

Worst path of each class
========================

The lines below are taken from the full reports in
``build/s150-measure/s150/setup_slow_paths.rpt`` (fields cap, slew, delay,
time). Clock lines and most repeaters are left out.

Preload, read port 2 into ``preload_q[18]``: the chain of ten repeaters
(seven left out below) takes 3.86 ns before the read selection starts at
7.18 ns.

.. code-block:: text

    21.502  0.161  0.412  3.317 ^ tracker.sequencer.read2_addr[2]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   187.956  0.311  0.391  3.709 ^ place17133/X (sg13g2_buf_4)
    66.781  0.428  0.463  4.872 ^ place17073/X (sg13g2_buf_1)
    36.894  0.242  0.361  7.181 ^ place17066/X (sg13g2_buf_1)
    23.467  0.360  0.416  8.297 v _53785_/Y (sg13g2_nand3_1)
    58.407  0.376  0.426  9.143 ^ place14746/X (sg13g2_buf_1)
     3.777  0.083  0.117  9.599 ^ _53795_/Y (sg13g2_nand2_1)
                                8.976   data required time
                               -0.623   slack (VIOLATED)

Register-file read, read port 0 into ``operand_a[18]``: six repeaters take
2.66 ns, and one select gate driving 95 fF takes 1.13 ns.

.. code-block:: text

    17.809  0.138  0.388  3.281 ^ tracker.sequencer.read0_addr[0]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   139.468  0.448  0.555  4.251 ^ place17328/X (sg13g2_buf_2)
    40.189  0.262  0.342  5.937 ^ place17323/X (sg13g2_buf_1)
    95.099  1.307  1.130  7.676 v _40773_/Y (sg13g2_nand3_1)
    38.600  0.569  0.592  9.265 ^ _40784_/Y (sg13g2_a21oi_1)
     4.221  0.149  0.279  9.550 v _40788_/Y (sg13g2_a22oi_1)
                               -0.620   slack (VIOLATED)

Covariance rounding, the RAM select into ``operand_a[0]``: the RAM
multiplexer and the rounding logic behind it take 20 gates and 4.61 ns.

.. code-block:: text

    59.873  0.218  0.515  3.535 ^ cov_lanes.read_ram_returned$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    33.580  0.064  0.181  4.494 v rebuffer19026/X (sg13g2_buf_4)
    44.999  0.449  0.501  5.478 v _41317_/Y (sg13g2_a21oi_1)
    48.066  0.663  0.605  8.430 ^ _41541_/Y (sg13g2_xnor2_1)
     3.571  0.125  0.166  9.342 ^ _42077_/Y (sg13g2_nor2_1)
                               -0.524   slack (VIOLATED)

Other MAC stages, the 12 x 12 multiplier into ``product_ii[22]``: 30 gates
take 5.18 ns after the operand register.

.. code-block:: text

    58.158  0.213  0.512  3.434 ^ tracker.mac.operand_a[12]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    87.126  0.163  0.328  3.766 ^ fanout18945/X (sg13g2_buf_4)
    15.430  0.251  0.272  5.809 ^ _37985_/Y (sg13g2_xnor2_1)
    15.037  0.276  0.287  8.149 ^ _38071_/Y (sg13g2_o21ai_1)
     4.545  0.135  0.172  9.243 v _38182_/Y (sg13g2_xnor2_1)
                               -0.306   slack (VIOLATED)

Lane accumulators, the snapshot bank select into a lane's sample register:
12 repeaters take 3.94 ns, among them a ``buf_8`` on a 252 fF wire and six
``buf_1`` in a chain.

.. code-block:: text

    99.699  0.336  0.600  3.631 ^ snap_banks.read_bank_returned$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   252.373  0.209  0.336  3.992 ^ wire19499/X (sg13g2_buf_8)
    30.182  0.200  0.273  6.208 ^ place18108/X (sg13g2_buf_1)
    74.638  0.991  0.809  8.735 ^ _45964_/Y (sg13g2_a22oi_1)
   153.263  0.178  0.438  9.191 ^ place14879/X (sg13g2_buf_8)
                               -0.428   slack (VIOLATED)

Egress, ``m_proj_tready`` into the output slice: the 4.1 ns input budget
counts from the mean clock arrival of 2.947 ns, which leaves 1.77 ns from
the port to the flop against the 1.87 ns taken. The ready selects the data
of all 73 output flops.

.. code-block:: text

    13.637  0.039  0.016  7.047 v m_proj_tready (in)
    73.941  0.466  0.438  7.769 ^ _48066_/Y (sg13g2_inv_1)
    50.902  0.329  0.381  8.548 ^ place15274/X (sg13g2_buf_1)
     3.887  0.061  0.361  8.914 v _50894_/X (sg13g2_mux2_1)
                               -0.099   slack (VIOLATED)

Ingest, the beat count into the upper snapshot write data: the decode
takes 1.84 ns, and the enable reaches its flops through ``buf_1`` cells
loaded with 166 and 185 fF, with slews over 1 ns.

.. code-block:: text

    23.638  0.140  0.422  3.423 v ingest.beat_index[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   193.112  0.618  0.564  5.830 ^ place14818/X (sg13g2_buf_2)
   166.535  1.052  0.893  7.146 ^ place14797/X (sg13g2_buf_1)
   185.050  1.169  1.142  8.292 ^ fanout19603/X (sg13g2_buf_1)
     5.953  0.300  0.384  8.746 v _47302_/Y (sg13g2_a21oi_1)
                               -0.180   slack (VIOLATED)

Tracker sequencer, read port 2 into ``proj_wdata[14]``: the address chain
and read selection of the worst preload path, then a ``mux2_1``.

.. code-block:: text

    36.894  0.242  0.361  7.181 ^ place17066/X (sg13g2_buf_1)
    58.407  0.376  0.426  9.143 ^ place14746/X (sg13g2_buf_1)
     3.180  0.054  0.276  9.428 ^ _57138_/X (sg13g2_mux2_1)
                               -0.457   slack (VIOLATED)

SRAM outputs, the closest near miss: the 64 x 64 macro's access at the
slow corner takes 5.550 ns from its clock pin, so that path needs about
6.28 ns on this clock tree.

.. code-block:: text

    55.452  0.195  5.550  8.369 ^ snap_ram1.macro/A_DOUT[41] (RM_IHPSG13_1P_64x64_c2_bm_bist)
                                0.384   slack (MET)

Hold
====

Hold does not depend on the core period here, since every hold check is
between edges of one clock and the crossings are not checked for hold. The fast-corner tables of the two periods are the same
file (MD5 002891a334841ab4d4b21bd7cb927fc1), as the following table
shows. At both periods the worst hold path runs from ``s_snap_tdata[5]``
into ``ingest.input_slice.skid_data[5]``.

==================== ============ ============
Figure               7.5 ns       6.666 ns
==================== ============ ============
Hold WNS             +0.0915 ns   +0.0915 ns
Hold TNS             0            0
Endpoints            9,122        9,122
Register-file group  +0.100 ns    +0.100 ns
==================== ============ ============

Not checked
===========

Shift mode (40 ns), the typical corner, setup at the fast corner and hold
at the slow one were not timed. The figures belong to route-14's layout,
which was placed, sized and repaired for 7.5 ns. Repair at 6.666 ns will
change the repeaters and cell sizes, so the class counts give the size of
the work and not the outcome.

At 6.666 ns and 15 ns the timer warns that ``core_clk`` and ``fabric_clk``
have no common period (STA-1010, seven times). Every path between the
clocks is bounded by ``set_max_delay -ignore_clock_latency`` and has no
hold check, so no slack here rests on the alignment of their edges.

The classes come from register and port names, matched against the RTL
hierarchy and the netlist of route-14. A path that no pattern matches
falls into "other" and is listed there by the classifier, so a change of
names would show up as a longer list rather than a smaller class.

The project's register-file report (``make final-regfile``) reads the
constraints before the parasitics, and times both corners in one session.
For route-14 it gives a fast-corner hold WNS of +0.100 ns and a fast
setup WNS of +2.210 ns against sign-off's +0.091 ns and +2.222 ns. Its
register-file figures do not depend on the port budgets and agree with
this run.

Checks of the scripts
=====================

Each script was run once on bad input, and each stopped with a non-zero
exit status. The classifier refused a missing table, an empty one, a
table cut short before its end line, a changed header, a row of five
fields and an unreadable slack.

.. code-block:: text

   speed_grade_classes: build/s150-measure/bad/cut.tsv has no end line, so it was cut short
   speed_grade_classes: build/s150-measure/bad/slack.tsv:5: unreadable slack '-0.55x1'
   speed_grade_classes: build/s150-measure/bad/short.tsv:7: 5 fields, expected 7: ...

The timing script stopped on a corner name other than slow or fast and on
a missing parasitics file (make exit status 2 both times).

.. code-block:: text

   [ERROR FLW-0937] SPEED_CORNER must be slow or fast, not typical
   [ERROR FLW-0938] No file /work/main/build/s150-measure/bad/missing.spef
