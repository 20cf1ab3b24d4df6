================================
First synthesis and RANK choice
================================

Runs
====

The full RTL (commit e6451d6, RANK 2) was synthesized with the flow's
settings (``flow/config.mk``, ABC area script, ``REMOVE_ABC_BUFFERS``), and
then again at RANK 1 and with the delay script, to set the sizing
parameter. Logic cells are every mapped cell except buffers, delay cells,
ties and the seven macros.

The flat counts are given in the following table.

=================== ======== ======== ======== ======== =================
Run                 RANK     Total    Buffers  Logic    Flops
=================== ======== ======== ======== ======== =================
area script         2        49,288   10,466   38,813   5,014
area script         1        38,713    8,237   30,467   4,066
delay script        2        40,994   12,044   28,941   5,014
delay script        1        33,079    9,753   23,317   4,066
=================== ======== ======== ======== ======== =================

Lines from the area-script report at RANK 2::

    49280 1.02E+06 cells
     5015 2.46E+05   sg13g2_dfrbpq_1
     9758 7.08E+04   sg13g2_buf_1
       80 2.47E+03   sg13g2_slgcp_1

Both scripts were placed at RANK 2 on the same floorplan. With ideal
clocks and estimated parasitics at the slow corner, the area script gave a
worst setup slack of +0.05 ns and the delay script -0.30 ns (TNS -1.57 ns,
all in the tracker's multiplier stage), with 626,000 and 656,000 um2 of
cells. The flow therefore keeps the area script.

Diagnosis
=========

Under the area script, ABC maps the register file's four 80-to-1 read
multiplexers into two-input gates, so the register file alone is about
19,000 cells at RANK 2, against about 10,300 under the delay script. RANK 2
is then 25% above the planned 31,000 cells, and RANK 1 is 2% below it.
RANK was set to 1, and the test cases were regenerated for it.

Cells by unit
=============

A hierarchical synthesis with the same settings gives the split by unit.
Its totals are 8% above the flat run, because logic is not shared across
module boundaries.

The logic cells by unit are given in the following table.

==================== ========= =========
Unit                    RANK 1    RANK 2
==================== ========= =========
tracker                 19,881    27,991
cov_lanes                6,382     6,382
egress                   3,280     3,280
ingest                   1,338     1,338
host_regs                1,260     1,293
snap_banks                 497       497
host_ahb                   222       222
SRAM read flops            391       391
reset synchronizers         12        12
total                   33,263    41,406
==================== ========= =========

Unchecked
=========

The counts come from synthesis only. Scan replacement, the clock tree and
repair add cells later, and are recorded with the placement runs.
