=====================================================
goshenite_r2: first synthesis, outline and placement
=====================================================

Runs
====

The derivative was synthesized and placed twice with the flow of
``goshenite`` (``make LEVEL=goshenite_r2 place FLOW_CORES=8``), with the
outline sized by ``flow/outline.tcl`` from the synthesized cells and no
frozen outline.

- r2-place-1 is the RTL of release 1.0.1 at RANK 2 (commit 422a11c, whose
  only RTL change is the generated top level).
- r2-place-2 adds the registered one-hot read selects of commit 0a18abf.

First synthesis
===============

``scripts/synth_count.py`` counts the logic cells as RANK was set: every
mapped cell except buffers, delay cells, ties and the SRAM macros. The
counts are given in the following table.

===================== ============ ============
Cells                 r2-place-1   r2-place-2
===================== ============ ============
total                 49,500       46,990
buffers               10,486       10,095
delay cells           3            0
ties                  2            2
logic                 39,002       36,886
flops                 5,014        5,235
clock gates           80           80
===================== ============ ============

The first synthesis gives 39,002 logic cells, on the plan's estimate of
39,000 and half the ceiling of 78,000. The read selects add 221 flops but
remove the address decode of the read trees, so the second synthesis is
2,116 logic cells smaller.

Outline
=======

``flow/outline.tcl`` sizes the L at 46% over the core L from the cells at
the floorplan (every flop as its scan twin, one tie cell per tied pin) and
the macros, and rounds both sides up to an even number of sites and rows.
Lines from ``2_outline.rpt`` of r2-place-2::

    logic cells, ABC buffers removed                      283801
    flops as scan twins                        5235       332443
    tie cells, one per tied pin                5939        43103
    cells at the floorplan                                659348
    SRAM macros                                   7       394114
    die at the target (um)                  2177.28 x 1451.52
    utilization over the core L (%)           45.96

The outlines of both runs are given in the following table.

=============================== ===================== =====================
Figure                          r2-place-1            r2-place-2
=============================== ===================== =====================
cells at the floorplan          665,740 um2           659,348 um2
tie cells                       5,718                 5,939
die                             2,183.04 x 1,459.08   2,177.28 x 1,451.52
die area, bounding box          3,185,230 um2         3,160,365 um2
area of the L                   2,388,923 um2         2,370,274 um2
utilization over the core L     45.87%                45.96%
=============================== ===================== =====================

The plan estimated about 690,000 um2 of cells and 2,210 x 1,470 um, with
20,000 um2 for the selects. The selects cost less than the decode they
replace, so the derived die is 1.5% narrower and 1.3% lower than the
estimate.

Placement
=========

``scripts/regfile_paths.tcl`` times the placed database with placement
parasitics and ideal clocks, and ``flow/route_trial.tcl`` routes a copy
globally without repair. Figures at the slow corner:

=============================== ============================ ============================
Figure                          r2-place-1                   r2-place-2
=============================== ============================ ============================
setup WNS, placement            +0.084 ns                    -0.179 ns
register-file group             +0.093 ns                    -0.179 ns
setup WNS, trial route          -0.467 ns (TNS -11.85 ns)    -0.982 ns (TNS -111.68 ns)
congested gcells, trial route   0                            0
cells and macros                1,113,562 um2                1,102,913 um2
=============================== ============================ ============================

Both placements are within the 0.375 ns (5% of the period) asked of the
placed timing. In r2-place-1 the worst path runs from
``tracker.sequencer.read0_addr[2]`` through a tree of seven ``sg13g2_buf_1``
buffers (3.5 ns) that carries each address bit to the 72 rows that port 0
reaches, then through the read multiplexer into ``tracker.mac.operand_a``.
With the selects the read itself is short, and the worst path moves to the
cycle before, from the sequencer's state through the issue decision and
the address decode into ``operands.g_one_hot.g_read[2].select[52]``::

    tracker.sequencer.state[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)    0.447
    _44035_/Y (sg13g2_nand2_1)                                      4.171
    _69430_/Y (sg13g2_nor2_1)                                       6.506
    tracker.operands.g_one_hot.g_read[2].select[52]$_DFF_P_/D       7.122
    slack (VIOLATED)                                               -0.179

Many more endpoints now share that path, so the trial route's TNS is
larger. The flow's repair closes both, as the clock tree stage shows
(runs r2-route-1 and r2-route-2).

Unchecked
=========

The placed databases were not checked beyond the flow's own reports and
``scripts/check_floorplan.py``, which passed for both. Sign-off was not run
on them.
