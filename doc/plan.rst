==========================================
Goshenite-RFN interference spatial nuller
==========================================

.. sectnum::

Design
======

Goshenite-RFN is the interference spatial nuller of the radio-array tile
front end. It receives snapshots of sixteen antenna elements from the
channelizer in bursts of 64, forms the 16 x 16 covariance of each burst,
projects it off the interference subspace tracked for that frequency channel,
and sends the 136 projected upper-triangle entries to gridding. Once per
burst a tracker advances the channel's subspace by one step of orthogonal
iteration.

The block is hardened flat in IHP SG13G2 as one level, ``goshenite``, with
top module ``goshenite``. The core runs at 133 MHz (``core_clk``, 7.5 ns)
and the AHB-Lite host port at 66.7 MHz (``fabric_clk``, 15.0 ns). The two
clocks are asynchronous. Ports, registers and ordering rules are specified
in the interface document (Goshenite-RFN interface, all sections). A second
level, ``goshenite_r2``, hardens the same RTL at RANK = 2 (section
Derivative goshenite_r2).

Burst pipeline
--------------

A burst passes four stages, each one burst period of 2,176 core cycles
long, so four bursts can be in flight at the nominal rate of one snapshot
every 34 cycles.

The stages are listed in the following table.

===== ============ ==================================================== =====================
Stage Unit         Work for one burst                                   Memory
===== ============ ==================================================== =====================
1     ingest       128 beats from ``s_snap`` into the free bank         snapshot bank A or B
2     lanes        34 groups of 64 cycles on 4 lanes, 8,704 MACs        bank, cov RAM
3     tracker      load, W = R U, G, projection, Gram-Schmidt, store    cov RAM, regfile, proj
4     egress       68 beats on ``m_proj``                               output FIFO
===== ============ ==================================================== =====================

Stages 3 and 4 overlap, because projected entries leave as the tracker
produces them. Bursts leave in arrival order.

Number formats and rounding
===========================

Every value is a two's complement integer. A complex value is stored with
its imaginary part in the upper half, {imag, real}. The operators below are
used throughout this document and in the reference model.

The operators are defined in the following table.

============== ==================================================================
Operator       Definition
============== ==================================================================
rne(x, s)      x / 2^s rounded to the nearest integer, ties to the even integer;
               rne(x, 0) = x
sat12(x)       x limited to the range -2,047 to +2,047
sat16(x)       x limited to the range -32,767 to +32,767
conj(a)        the complex conjugate of a
x >> s         floor(x / 2^s), used on non-negative values only
============== ==================================================================

Saturation is symmetric, so the conjugate or negation of a saturated 12-bit
value always fits 12 bits. A complex operator applies to the real and the
imaginary part separately.

Input samples
-------------

Each element sample is one byte, {imag[3:0], real[3:0]}, both parts in the
range -8 to +7. Beat 0 of a snapshot holds elements 0 to 7 (element e in
bits 8e+7 to 8e) and beat 1 holds elements 8 to 15.

Covariance
----------

Entry (i, j), i <= j, of burst n is

    R_ij = sum over s = 0..63 of x_i[s] conj(x_j[s])

computed exactly. Entries are numbered row by row, so entry e = 0 is
(0, 0), e = 15 is (0, 15), e = 16 is (1, 1) and e = 135 is (15, 15). One
product part lies between -128 and +128, so a sum lies between -8,192 and
+8,192 and fits 16 bits signed. The largest diagonal entry D = max R_ii lies
between 0 and 8,192.

Shift rule and block exponent
-----------------------------

The shift k is the largest integer from 0 to 15 for which D * 2^k <= 32,767
(k = 15 when D = 0). Because neither part of R_ij can exceed D in magnitude, the
shifted entry Rs_ij = R_ij * 2^k fits 16 bits signed. k is sent with every
output beat as the block exponent, so the receiver reads a projected entry
as out / 2^k in units of the exact covariance.

The tracker's 12-bit covariance is

    R12_ij = sat12(rne(Rs_ij, 4)),   R12_ji = conj(R12_ij)

Subspace format
---------------

The subspace U of a channel has 16 rows and RANK columns. Each entry is a
complex 12-bit value with 11 fraction bits (Q1.11), so 2,047 stands for
0.9995. The subspace of every channel after core reset is U = [e0, e1], with
entry (0, 1) and entry (1, 2) equal to 2,047 and every other entry 0 (column
2 exists at RANK = 2 only).

Tracker step
============

The tracker processes each enabled burst once, in arrival order, with the
subspace U that the previous step on the same channel left (or that the host
wrote). All sums are exact. The accumulator is 32 bits for each part, which
covers every sum below with at least 4 bits to spare. Row and column indices
run from 0; b and a name columns (1 to RANK).

The step is given by the following operations, in this order.

1.  Load U of channel c from the projector RAM (16 words).
2.  W_ib = sat12(rne(sum over j of R12_ij U_jb, 13)) for every row i and
    column b. W is held in units of 4 R12 units.
3.  G_ab = sat12(rne(sum over i of conj(U_ia) W_ib, 13)) for every a, b.
    G is held in units of 16 R12 units.
4.  For each row i = 0..15, first
    Y_ib = sat12(rne(W_ib 2^9 - sum over a of U_ia G_ab, 9)) for every b,
    then for each j = i..15 the output entry

        out_ij = sat16(rne(Rs_ij 2^5 - sum over a of (U_ia conj(W_ja) + Y_ia conj(U_ja)), 5))

    which is passed to the egress as entry e(i, j).
5.  Gram-Schmidt on the columns of W (section Gram-Schmidt and the floor).
6.  Store the new U of channel c in the projector RAM (16 words), unless the
    step is cancelled or floored.

A step reads the projector RAM exactly 16 times, once for each row of
channel c in step 1. It makes no other read, also not in a store window
whose writes a cancel has dropped.

Step 4 is R' = (I - U U^H) R (I - U U^H) rewritten as R - U W^H - Y U^H with
Y = W - U G, so no product matrix needs to be stored. The output is in Rs
units, and the corrections are in R12 units scaled by 2^-5 through the
shifts of steps 2 to 4.

Gram-Schmidt and the floor
--------------------------

The squared norms of the columns of W are

    n_b = rne(sum over i of (Re W_ib^2 + Im W_ib^2), 4)

a non-negative integer below 2^24, stored as one 24-bit register-file entry.
The absolute floor is F = 16. The rules below define U_new at RANK = 2.

1.  If n_1 < F and n_2 < F, no column is usable. Nothing is stored, the
    channel keeps its subspace, and the channel's FLOOR status bit is set.
2.  The first column f is column 1 if n_1 >= F, else column 2. The other
    column is s.
3.  (y_f, e_f) = rsqrt(n_f), and Q_f,i = sat12(rne(W_if y_f, 13 - e_f)).
4.  p = sat12(rne(sum over i of conj(Q_f,i) W_is, 14)), in units of 8 W units.
5.  V_i = sat12(rne(W_is 2^8 - Q_f,i p, 8)), and
    n_v = rne(sum over i of (Re V_i^2 + Im V_i^2), 4).
6.  Column s is usable if n_v >= F and n_v >= (n_f >> 8). Then
    (y_s, e_s) = rsqrt(n_v) and Q_s,i = sat12(rne(V_i y_s, 13 - e_s)).
7.  If column s is not usable, W_is is replaced by the unit vector
    2,047 e_m, where m is the lowest row index with the smallest
    sum of the magnitudes of the real and imaginary parts of Q_f,m, and
    steps 4 to 6 are done once more. A second failure is treated as rule 1
    (nothing stored, FLOOR set). It cannot occur with a normalized Q_f,
    because the squared magnitude of Q_f,m is then at most 1/8 and n_v is at
    least 200,000.
8.  U_new has column 1 equal to Q_f and column 2 equal to Q_s.

At RANK = 1 only rules 1 and 3 apply, with f = 1.

Rule 7 keeps a rank-1 covariance from freezing the subspace. With a single
interferer the two columns of W are parallel, the residual V is rounding
noise, and the step still stores the interferer's direction in column 1
together with a unit vector orthogonal to it.

Normalization unit
------------------

rsqrt(n) returns a 12-bit mantissa y and an exponent e such that
1 / sqrt(n) = y 2^(e - 22) approximately. It is computed as follows.

1.  e is the smallest integer from 0 to 11 for which m = n 4^e lies at or
    above 2^22. For n = 0, e = 11 and m = 0. A value n of 2^22 or more gives
    e = 0 and m = n.
2.  t = m >> 18 (6 bits), and y0 = T[t] from the seed table below.
3.  mt = m >> 12, a = (y0 y0) >> 11, h = (mt a) >> 11, c = 3,072 - h.
4.  y = min((y0 c) >> 11, 2,047).

Every product in steps 3 and 4 is 12 bits by 12 bits unsigned, so the unit
uses one small multiplier over several cycles. For t from 16 to 63 the seed
is T[t] = round(8,192 / sqrt(t + 0.5)), and for t below 16 it is 2,047.
Because rsqrt(0) is defined, no input stops the unit. The floor test comes
first, so rsqrt(0) never reaches a stored subspace.

The seed table is given below, eight entries a row.

====== ====== ====== ====== ====== ====== ====== ====== ======
t      +0     +1     +2     +3     +4     +5     +6     +7
====== ====== ====== ====== ====== ====== ====== ====== ======
16     2017   1958   1905   1855   1809   1767   1727   1690
24     1655   1622   1591   1562   1535   1508   1483   1460
32     1437   1415   1395   1375   1356   1338   1320   1303
40     1287   1272   1257   1242   1228   1214   1201   1189
48     1176   1164   1153   1142   1131   1120   1110   1100
56     1090   1080   1071   1062   1053   1045   1036   1028
====== ====== ====== ====== ====== ====== ====== ====== ======

The reference model computes the table from its formula and checks it
against these values.

Cycle budget
------------

The tracker's complex MAC takes one operand pair a cycle. At RANK = 2 the
step needs about 1,450 of the 2,176 cycles of a burst period.

The step's operations are counted in the following table.

========================================= ============= ====================
Operation                                 MAC cycles    Register-file use
========================================= ============= ====================
load U                                    16 loads      U, 32 entries
W = R U                                   512           W, 32 entries
G = U^H W                                 64            G, 4 entries
Y rows and projected entries              64 + 544      Y, 2 entries
norms, Gram-Schmidt, substitution         about 200     norms, p, V
rsqrt, three calls at most                about 30      mantissas
store U                                   16 writes
dependency bubbles, about 10 a reduction  about 120
total                                     about 1,560
========================================= ============= ====================

Tracker micro-architecture
--------------------------

The register file holds 32 RANK + 16 entries of 24 bits, each a complex
12-bit value or one unsigned 24-bit norm. It has four read ports and three
write ports. A read returns a write to the same entry in the same cycle
(bypass). Each read, bypass included, reaches the multiplier's operand
register in the cycle that the address is presented. Each row is clocked
through its own clock gate, enabled by that row's write.

The ports are assigned as follows.

======= ===================================================================
Port    Use
======= ===================================================================
read 0  MAC operand a
read 1  MAC operand b
read 2  MAC preload (W for Y and V), store data of column 1
read 3  normalization input, store data of column 2
write 0 MAC result
write 1 normalization result
write 2 subspace load from the projector RAM
======= ===================================================================

The complex MAC registers its operands, registers the four 12 x 12 partial
products, and then adds their sums to the accumulator, which closes on
itself every cycle. A reduction starts by loading its first sum, or its
preload shifted left by 5, 8 or 9, in place of adding it. Its result is
rounded, shifted right by the reduction's amount (0 to 14) and saturated to
12 bits, 16 bits or unsigned 24 bits before it is written. The conjugate of
either operand and the negation of the sum are set for each reduction.

The covariance rounding unit reads the cov RAM, registers the word beside
the macro, and forms Rs and R12 in the next stage. R12 feeds operand a
directly in step 2, and Rs feeds the preload in step 4.

Memories
========

Every macro sits behind a wrapper. A_DLY is tied to 1, the BIST inputs are
tied off, and A_BM is tied high except for host writes to one subspace
column. Read data is captured in a flop beside the macro's pins.

The macros are listed in the following table.

============== ================================ ================ ===============================
Instance       Macro                            Size (um)        Use
============== ================================ ================ ===============================
snap_ram0..3   RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36   snapshot banks A (0, 2), B (1, 3)
cov_ram0, 1    RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  covariance, ping-pong
proj_ram       RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  subspaces
============== ================================ ================ ===============================

A snapshot is written at one address of a bank, elements 0 to 7 to the
first macro and 8 to 15 to the second. The cov RAM holds entry e of a burst
at address e as {imag[15:0], real[15:0]}. The projector RAM holds row i of
channel c at address 16 c + i, column 1 in bits 23 to 0 and column 2 in bits
47 to 24; bits 63 to 48 are written as 0.

Sizing parameter
================

RANK (1 or 2) sets the tracked rank. The register file has 32 RANK + 16
entries and a projector word holds RANK entries. Throughput is the same at
either rank. RANK is 1.

RANK was set from the first synthesis of the full RTL, with the flow's own
settings, to bring the logic cell count (buffers, ties and macros left out)
nearest the planned 31,000. The counts at both ranks are given in the
following table.

============================== ============ ============
Synthesis                      RANK 1       RANK 2
============================== ============ ============
logic cells, area script       30,467       38,813
logic cells, delay script      23,317       28,941
flops                          4,066        5,014
============================== ============ ============

The flow maps with the area script, because it placed with +0.05 ns of
slack and 626,000 um2 of cells at RANK 2, where the delay script gave
-0.30 ns and 656,000 um2. Under that script the register file's read
multiplexers are mapped to two-input gates, which makes RANK 2 about 25%
larger than planned, and RANK 1 lies within 2% of the plan. At RANK 1 the
register file holds 48 entries, each channel's subspace is one column, and
the step of the tracker takes at most 745 cycles. The run
records give the synthesis runs (first synthesis, both scripts, both
ranks).

Units
=====

Ingest
------

The ingest takes ``s_snap`` through a register slice, so that
``s_snap_tready`` comes from a flop and every input lands in a flop. It holds
beat 0 of a snapshot and writes both halves at one address in the cycle
after beat 1. The channel is ``s_snap_tuser[3:0]`` of beat 0. The
channel's enable is sampled once, as the port accepts beat 0, and travels
with the beat through the slice. That sample decides whether the burst is
written, whether its beat 127 waits for the lanes, and its BUSY count, which
starts at the same acceptance. The ingest may take beat 0 from the slice
much later, while an odd beat ahead of it waits for a free bank.

A burst of an enabled channel is written into the free bank. A burst of a
disabled channel is accepted and written nowhere. A burst is dropped, counted
and flagged when ``s_snap_tlast`` arrives on a beat other than 127, when beat
127 has no ``s_snap_tlast``, or when the channel changes within it. After a
drop the ingest discards beats up to and including the next beat with
``s_snap_tlast``, and the beat after it is beat 0 of a new burst. A burst
dropped on its own early ``s_snap_tlast`` needs no discard.

The ingest accepts a burst's beat 127 only once the lanes are idle or have
at most ten groups (640 cycles) of their current burst left. At the nominal rate
this never holds a beat back. It bounds the latency when the source runs
ahead.

Lanes
-----

A bank is read by the lanes once the ingest has marked it full. Group g
(0 to 33) gives lane l entry 4 g + l, and the lanes read snapshots 0 to 63
in 64 consecutive cycles. Each lane's accumulator loads the first product of
a group in place of adding it. At the end of a group the four sums are
copied into holding registers, which are written to the cov RAM in the next
four cycles, whether or not another group follows. The lanes keep the
largest diagonal entry. The bank is released after the last read of group
33, and the burst is marked written once its last holding register is in
the cov RAM. The lanes start a burst only when its cov RAM has been
released by the tracker.

Tracker
-------

The tracker starts a burst when the lanes have marked it written and the
tracker is idle. It releases the cov RAM after its last read, and reports
the end of the step, and a floor, with the channel.

Egress
------

The egress packs two entries a beat into a FIFO of 8 beats and drives
``m_proj`` from a register slice. Beat b of a burst carries entry 2 b in bits
31 to 0 and entry 2 b + 1 in bits 63 to 32, with ``m_proj_tuser`` equal to
{channel, k} on every beat and ``m_proj_tlast`` on beat 67. The tracker
starts an entry only while the egress has room for four more, so a full
FIFO stalls the tracker, which stalls the lanes, which stall the ingest.

Host port
---------

The AHB-Lite slave runs on ``fabric_clk``. Registers and the subspace window
live in the core domain. Each host access crosses by a four-phase request
and acknowledge handshake. The fabric side holds address, direction and
write data in flops without reset, loaded only when it takes a new access
and never while it is in reset, and raises the request. The bus may complete
its next transfer while the slave is held in reset, and that transfer is
ignored, so a request cut by a fabric reset leaves the payload unchanged
until two fabric cycles after release, long after the core has captured
it. The core side captures them into its own registers on
the edge where the synchronized request rises, performs the access, holds
read data in flops without reset, and raises the acknowledge. The fabric
raises a new request only after it has seen the acknowledge low through its
synchronizer. That synchronizer resets to 1, so after a fabric reset the
fabric waits for the acknowledge to be seen low as well.

The tracker has priority on the projector RAM. The host waits at most for
one 16-cycle load or store window, or for the fill after core reset
(256 cycles). A host write to the subspace of channel c while the tracker's
step on c is between the start of its load and the start of its store
cancels that store.

Unit interfaces
---------------

Signals between units are in the core domain unless named otherwise. The
front end (ingest, snapshot banks, lanes, cov RAMs and egress), the tracker
and the host registers meet at the following signals.

==================== ======= ===== ==========================================================
Signal               From    Width Meaning
==================== ======= ===== ==========================================================
desc_valid           lanes   1     a written burst waits for the tracker
desc_ready           tracker 1     tracker takes the burst (one-cycle pulse with desc_valid)
desc_channel         lanes   4     channel of the burst
desc_max_diag        lanes   14    largest diagonal entry D
desc_ram             lanes   1     cov RAM that holds the burst
cov_rd_en            tracker 1     read the cov RAM desc_ram of the current burst
cov_rd_addr          tracker 8     entry index
cov_rd_data          lanes   32    {imag, real} of the entry, 2 cycles after cov_rd_en
cov_release          tracker 1     pulse, the tracker has made its last read of that cov RAM
ent_valid            tracker 1     one projected entry
ent_data             tracker 32    {imag[15:0], real[15:0]}
ent_user             tracker 8     {channel, k}
ent_last             tracker 1     entry 135
ent_room             egress  1     at least four entries of FIFO space are free
proj_req             tracker 1     tracker owns the projector RAM while high
proj_en              tracker 1     access in this cycle
proj_we              tracker 1     write
proj_addr            tracker 8     word address
proj_wdata           tracker 64    write data
proj_rdata           host    64    read data, 2 cycles after a read (flop beside the macro)
proj_ready           host    1     the fill after core reset has ended
step_active          tracker 1     from the start of the load to the end of the store
step_channel         tracker 4     channel of the step
step_cancel          host    1     the host has written step_channel's subspace in the step
step_done            tracker 1     pulse at the end of a step, with step_channel
step_floor           tracker 1     pulse with step_done, rule 1 applied
busy_inc             ingest  1     pulse, beat 0 of an enabled burst accepted
busy_inc_channel     ingest  4
busy_dec_drop        ingest  1     pulse, an enabled burst dropped
busy_dec_channel     ingest  4
drop_pulse           ingest  1     pulse, any burst dropped
enable               host    16    channel enables
==================== ======= ===== ==========================================================

Clocks, resets and modes
========================

The clocks are listed in the following table. They are asynchronous to each
other.

============ ============ =============== ============ ================
Clock        Port         Function period Shift period Uncertainty
============ ============ =============== ============ ================
core_clk     core_clk     7.5 ns          40 ns        0.2 setup, 0.05 hold
fabric_clk   fabric_clk   15.0 ns         40 ns        0.4 setup, 0.05 hold
============ ============ =============== ============ ================

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously
and released through a two-stage synchronizer in their own domain. In scan
mode (``scan_mode`` high) each synchronizer is bypassed, so the reset pin
drives the flops directly. A reset of one domain alone leaves the other
running. The effect of each reset, and its minimum length, are given in the
interface document (section Resets).

The modes are ``func`` and ``shift``. Scan is full, with eight chains from
``scan_in[7:0]`` to ``scan_out[7:0]``, enabled by ``scan_en``. Chains 0 to 6
hold core flops and chain 7 the fabric flops, so no chain crosses a domain,
and no chain ends on the first stage of a synchronizer. Every clock gate is
sg13g2_slgcp_1 behind one wrapper, with ``scan_en`` on its test input. The
lanes and the tracker are gated off when idle, which includes every burst
of a disabled channel, and each register-file row is written through its
own gate.

The chains are stitched by location after global placement. The first and
last flop of each chain lie on a port path, so each is an ungated flop
below the SRAM arm, whose clock arrives near the mean. A flop beside an
SRAM in the arm arrived 0.63 ns after the mean in run route-2, which is
outside the sign-off window of 0.5 ns. Each scan port has its own buffer.

The tree builder alone places branch points at the centres of its regions,
which in the SRAM arm lie inside the strips, and legalization moved those
buffers below the arm, so their wires ran up to 1,600 um round the strips'
east end. The top of each tree is therefore placed by script before the
tree is built, and the tree builder fills in the rest with clusters of at
most eight sinks, 50 um across, and a buffer at least every 100 um. The
script places the following buffers, all of the tree's cell except where
stated.

* A trunk buffer for each channel between facing strips, at its east
  mouth, for the flops in the channel, one at the foot of the arm's east
  column for its flops and the two channel trunks, and one at the centroid
  of the flops of the south-east arm.
* A driver for each SRAM one row beyond its pin band, fed from the trunk
  of the channel its pins face or from the root.
* A buffer beside the clock port, and a buffer beside each of the two
  gates that clock hundreds of flops (step and lanes). A chain with a
  buffer every 300 um at most takes each of them to the centre of its
  sinks, because the tree builder joins a tree's driver to its centred
  root by wire alone.
* Each register-file row gate is moved to the centroid of its 24 flops and
  drives a sg13g2_buf_4 beside it, because the gate's own drive is too weak
  for the root of its subtree.

After the tree, the delay buffers that the tree builder puts ahead of an
SRAM's driver to match its clock to the flops are skipped one by one while
the SRAM's read has at least 0.2 ns less setup slack than its write, and
the next buffer up stands within 400 um of the driver. The read spends
5.2 ns in the SRAM at the slow corner, so an SRAM's clock may lead its
read flops, which also moves the hold of its inputs further from failing.
Every clock pin, tree buffers and gates included, is held to 150 ps by the
constraints. The repair stage after routing still gives a clock net a
repeater where any clock pin, a tree buffer's input included, exceeds
150 ps at the slow corner, but only as a guard (run record
route-5). On the final layout ``make final-clock-slew`` reads the worse of
rise and fall slew at every pin of both trees, in each mode and at the slow
and fast corners with sign-off's parasitics, and fails ``make signoff``
where a pin is over the limit that the mode's constraints set.

Floorplan
=========

The outline is a rectangle with its north-east quarter removed for the
channelizer's corner-turn memory. The notch has no rows, cells, wires or
grid, and the hand-off LEF shows the L.

The outline keeps the 3 : 2 bounding box of the architecture and is sized
from the synthesized cells at 46% utilization over the L. The cells at the
floorplan are the logic cells with every flop counted as its scan twin
(64 um2) and one tie cell for each tied pin. The core lies 21 sites inside
the die in x and 3 rows in y, also along the notch's edges, so the core L
area is (W - 20.16)(H - 22.68) - W H / 4 in um2. W and H are rounded up to
whole sites and rows. The outline of the frozen RTL (section RTL freeze)
is given in the following table, from the floorplan of run route-2, which
run route-3 reused.

=================================== ===========================
Figure                              route-2 floorplan
=================================== ===========================
cells at the floorplan              534,056 um2
scan flops                          4,066
tie cells                           4,773
SRAM macros                         394,114 um2
die                                 2,045.76 x 1,368.36 um
die area of the L                   2,099,502 um2
notch                               x 1,022.88 to 2,045.76 um,
                                    y 684.18 to 1,368.36 um
core box                            2,025.60 x 1,345.68 um,
                                    from (10.08, 11.34) um
core L area                         2,025,975 um2
utilization over the L              45.81%
=================================== ===========================

The die is 3% larger on each side than the architecture's estimate of
1,980 x 1,320 um, because scan flops and tie cells were not in its cell
area.

The flow sets this outline as frozen (``FLOORPLAN_DIE`` in
``flow/config.mk``). ``flow/outline.tcl`` still derives the outline from the
synthesized cells at 46% and reports it beside the frozen one, so an RTL
change after the freeze shows as a change of utilization and moves no pin,
strap or macro. With the changes listed in section RTL freeze, the cells
at the floorplan are 524,694 um2 with 4,005 scan flops and 4,747 tie
cells, and the utilization over the L is 45.35% (floorplan of commit
1da19c3). Run route-7 was built before the outline was frozen in the flow
and had a die of 2,035.20 x 1,360.80 um (run record route-7).

The SRAMs block Metal1 to Metal4 and carry their supply pins upright on
Metal4, so they are placed R0 or MX as horizontal strips with their pins
facing the logic, and only Metal5 crosses them. Signals use Metal1 to Metal5.
Placement blockages cover the narrow gaps between the backs of facing
strips, and soft blockages the middle of each channel, because cells left
there made the lanes' nets detour around the strips' east end (run records
place-1 and place-2).

The grid is Metal1 rails and TopMetal1 straps (2.2 um wide, 75.6 um pitch)
over the core, and Metal5 stripes (2 um wide, 16 um pitch) over every
SRAM, joined to its Metal4 supply pins and to TopMetal1. The block's supply
pins are the TopMetal1 straps. The architecture also puts Metal5 straps over
the core. They were left out because the grid generator then leaves the
Metal1 rails within about 10 um of each strap pair without vias (PDN-0179,
run record fp-grid-m5), and TopMetal1 reaches the rails without them.
TopMetal2 is not used.

The regions are placed as follows.

================== =================================================================
Region             Contents
================== =================================================================
north-west arm     snapshot strips on the west side, in two facing pairs around two
                   channels; ingest and lanes at the east end next to ``s_snap``;
                   cov_ram0 and cov_ram1 at the bottom of the arm, pins down
corner             AHB slave, crossing and control registers at the west edge,
                   egress at the south edge, tracker MAC, rounding and sequencer
                   in the east half
south-east arm     register file between the MAC (west) and the normalization
                   unit (east), proj_ram along the notch edge, pins down
================== =================================================================

The ports are placed by edge as follows.

================================ ===========================================
Interface                        Edge
================================ ===========================================
``s_snap_*``                     the notch's east-facing inner edge
``m_proj_*``                     south
AHB-Lite, clocks, resets, scan   west
================================ ===========================================

Budgets
=======

At the slow corner a period of 7.5 ns leaves about 6.3 ns of logic after
0.2 ns of uncertainty, 5% OCV, clock-to-output and setup. An SRAM read takes
5.2 ns, so read data goes straight into a flop beside the pins. The
``s_snap`` inputs have 4.5 ns after their 3.0 ns input delay and the
``m_proj`` outputs 3.4 ns after their 4.1 ns output delay, so both land in
or leave from flops beside their pins. The AHB ports have 8.2 ns of their
15.0 ns period after the 6.8 ns delay.

The latency from a burst's last snapshot to its last projected beat is the
lanes' 2,176 cycles, about 12 cycles of pipeline and drain, and the
tracker's load, W, G and projection, about 700 cycles at RANK 1 (1,200 at
RANK 2). A source that runs ahead adds at most the 700-cycle admission
window. The testbench measures 2,888 cycles at the nominal rate and 3,522
with beats back to back, against the 4,400 required (bench run of commit
49b9db4).

Departures from the architecture
================================

The specification departs from the architecture where the following table
says, each for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Departure
     - Reason
   * - RANK is 1, not the planned 2
     - The first synthesis gave 38,813 logic cells at RANK 2 and 30,467 at
       RANK 1 (section Sizing parameter).
   * - A burst of a disabled channel is absorbed by the ingest and never
       enters a bank or the lanes
     - The outcome at the ports is the same, and the bank hand-off and the
       cov RAM ping-pong then see enabled bursts only.
   * - A column below the floor is replaced by a unit vector orthogonal to
       the usable one, with a floor relative to the usable column's norm
     - A single interferer gives a rank-1 covariance, which otherwise
       stores nothing and is never nulled (design review, item SR-1).
   * - BUSY register and the safe update sequence
     - Software otherwise cannot tell when a disabled channel has drained
       (design review, item SR-3).
   * - Subspace accesses wait for the fill after core reset
     - The fill would otherwise overwrite an accepted host write (design
       review, item SR-4).
   * - Payload and read-data flops of the host crossing have no reset, and
       the payload is not loaded while the fabric side is in reset
     - A reset asserted during an access cannot then change what the other
       side captures (design review, item SR-2).
   * - The subspace load uses write ports 1 and 2, one column each
     - A projector word carries both columns, and one write port takes one
       entry a cycle.
   * - No Metal5 straps over the core
     - The grid generator leaves rails without vias beside them (section
       Floorplan).
   * - The outline is 2,045.76 x 1,368.36 um
     - It is derived from the synthesized area at 46% (section Floorplan).

RTL freeze
==========

The RTL is frozen at commit cfc9a18, with RANK = 1 and the outline given in
section Floorplan. The last change before the freeze stored only the ten
low bits of the normalization unit's seed, because synthesis tied off the
constant bit 10 and the netlist-to-RTL proof of sign-off then found that
register without a partner. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and is listed in the
following table with that reason.

======== ============================== ======================================
Commit   Change                         Reason
======== ============================== ======================================
00baea6  Updates of the RANK 2 state    The RANK 1 netlist kept 50 flops that
         (rules 6 and 7, preload shift  only RANK 2 code uses (verification
         of 8, column 2 of a subspace   plan, section Code of RANK 2 in the
         load) are tied to RANK = 2     RANK 1 netlist)
1da19c3  The weakest row is read as     Sign-off's netlist-to-RTL check of run
         row 0 at RANK 1                route-7 found 11 bits of
                                        ``write2_data`` that differ, because
                                        synthesis removed the row's register
                                        and the RTL model kept it free
dfbdee3  The ingest samples ENABLE      The ingest sampled ENABLE twice, and
         once, as the port accepts      a write between the samples let a
         beat 0, and the host port      projected burst skip beat 127's hold
         loads no payload while the     (4,935 cycles of latency) or left
         fabric side is in reset        BUSY clear. A fabric reset let the
                                        core capture a new address with the
                                        old data. The benches
                                        ``enable_sample_tb`` and
                                        ``host_cut_tb`` fail without the
                                        change (verification plan, section
                                        Run list)
======== ============================== ======================================

Commit dfbdee3 changes two files that every level elaborates, so every
level was laid out again from synthesis in the clean build of that commit:
``goshenite`` in run route-15, ``goshenite_r2`` in r2-route-7 and
``goshenite_s150`` in s150-trial-9. The change of ``goshenite_eco1`` was
carried into route-15's routed database in run eco1-6 (run record eco1).

Verification
============

The specification and a bit-exact Python reference model come before the
RTL. The model writes the test cases into ``tests/cases/``, and the
SystemVerilog testbench replays them and checks every output beat and
register read. The workload run offers one snapshot every 34 cycles over at
least eight bursts of mixed channels and prints ``FIGURE burst_cycles N``,
the mean interval between the last beats of successive projected bursts in
steady state, and ``FIGURE latency_cycles N``, the largest interval from a
burst's last accepted beat to its last projected beat. The design review's
findings each have a test, listed in the design review table.

Derivative goshenite_r2
=======================

Names and function
------------------

The level ``goshenite_r2`` hardens the RTL of ``goshenite`` at RANK = 2.
Its top module is generated from the top of ``goshenite`` by
``scripts/derive_r2.py``, which changes only RANK, the module name and the
file's banner. Its sign-off configuration is
``signoff/goshenite_r2.toml``. The top module and the cell in every view
(netlist, GDS, LEF and Liberty) are named ``goshenite_r2``, so the two levels
never share a cell name in a chip library. Ports, port names, clocks, modes,
I/O budgets, macros and the host register map are those of ``goshenite``.
What differs at the ports and registers is given in the interface document
(Goshenite-RFN interface, section Level goshenite_r2 at RANK 2).

The units are shared. A change that RANK 2 needs is made in a generate
branch on RANK or in a module file of its own, so that RANK 1 still
elaborates to the released netlist. CI compares the synthesized netlist of
every level with the checksum of its current layout (verification plan,
section Released levels against release 1.4). A functional change that
``goshenite`` would need is made as an ECO on its routed database (design
review, item DR-11). A defect of the shared RTL is repaired in the shared
file, and every level is then laid out again (section RTL freeze).

The function is that of sections Tracker step and Memories at RANK = 2.
Each channel's subspace has two columns, and a projector word holds two
24-bit entries, column 1 in bits 23 to 0 and column 2 in bits 47 to 24. The
register file has 80 entries, of which U and W take 32 each, G and Y 4 each,
the two norms 2, p and n_v one each, and the two mantissas of the
normalization unit 2, so 78 are used. The step runs the program of section
Tracker step with all eight rules of section Gram-Schmidt and the floor.

The step's phases at RANK 2 are given in the following table, counted in
core cycles from the cycle in which the tracker takes the burst (cycle 0).

======================================= ========= ================================================
Phase                                   MAC terms Cycles
======================================= ========= ================================================
take, load request                                0 to 1
W = R U                                 512       2 to 513
cov RAM read latency                              514 to 515
G = U^H W                               64        516 to 579
Y rows and projected entries            64 + 544  580 to 1,189
last projected entry on ``ent_valid``             1,195
norms n_1 and n_2                       32        1,190 to 1,221
rsqrt of the first usable norm                    1,227 to 1,236
Q_f                                     16        1,236 to 1,251
p                                       16        1,252 to 1,267
V                                       16        1,272 to 1,287
n_v                                     16        1,288 to 1,303
rsqrt of n_v                                      1,309 to 1,318
Q_s                                     16        1,318 to 1,333
store, 16 rows of two columns                     RAM held from 1,324, rows written 1,325 to 1,340
last cycle of the step                            1,341
======================================= ========= ================================================

The load reads rows 0 to 15 in cycles 2 to 17, and each W term uses its row
in the cycle that the row is written to the register file. The projection
waits two cycles in all, one for G_22 before the first Y term that reads it
and one for Y of row 0, column 2 before entry (0, 0) reads it. V waits four
cycles for p. A reduction's result is written 6 cycles after its last term
issues. A step floored by rule 1 ends in cycle 1,237, when the
normalization unit returns. A step in which rule 7 replaces column s runs p, V, n_v, rsqrt and
Q_s once more, holds the RAM for its store from cycle 1,391 and ends in
cycle 1,408. Every case ends within the 2,176
cycles of a burst period, and the longest leaves 768 cycles. These counts
replace the estimate of section Cycle budget at RANK 2, and they agree with
a cycle trace of runs R1 and R2 (verification plan, section RANK 2 runs).

Latency at RANK 2
-----------------

The last projected beat of a burst must leave at most 4,400 cycles after
the burst's last snapshot beat is accepted, with ``m_proj_tready`` high. At
RANK 2 the latency is bounded by the sum 700 + 2,176 + the tracker's cycles
to its last output entry + the egress, and that sum must not exceed 4,400.

The parts are given in the following table.

============ ============================= ============================= ===========
Part         From                          To                            Cycles
============ ============================= ============================= ===========
admission    last beat accepted            the lanes start the burst     at most 700
lanes        start of the burst            last read of group 33         2,176
tracker      the lanes' last read          last entry on ``ent_valid``   1,206
egress       ``ent_valid`` of entry 135    ``m_proj_tlast`` accepted     2
total                                                                    at most 4,084
============ ============================= ============================= ===========

The ingest accepts beat 127 only once the lanes have at most ten groups
(640 cycles) of their current burst left, and the lanes start the next
burst in the cycle of their last read of the current one, so the admission
part is at most 640 cycles, within the 700 of the admission window. At the
nominal rate the lanes are idle, and the part is the ingest's 3 cycles.

The tracker's part is 11 cycles before its cycle 0 and 1,195 cycles of the
step. The 11 cycles are the lanes' read pipeline and the drain of group 33's
holding registers (9), and the hand-off of the burst to the tracker (2). The
egress writes the beat of entries 134 and 135 into its FIFO in the cycle
of ``ent_valid``, and the output slice presents it 2 cycles later, when the
sink takes it. With the sink ready the FIFO holds no earlier beat, because
the step gives one entry every 4 cycles.

The bound leaves 316 cycles. Without the admission part the latency is
3,384 cycles. Run R2 (verification plan, section RANK 2 runs) reports 3,387
cycles at the nominal rate, and run R1 reports 4,021 for its three bursts
offered back to back, each of which spent 637 cycles in the admission part
(runs of ``make rank2`` on commit 94c3f6c). The derivative's back-to-back run
(``+case=backtoback`` in ``designs/goshenite_r2.json``) measures the bound.
It holds ``s_snap_tvalid`` high over at least eight enabled bursts, so that
every beat 127 waits at the admission, reports the largest latency of any
burst as ``FIGURE latency_cycles``, and fails any burst over 4,400 cycles
(design review, item DR-10).

Outline and floorplan at RANK 2
-------------------------------

The outline follows the rule of section Floorplan: the same L with the
north-east quarter removed, a 3 : 2 bounding box, the core 21 sites and 3
rows inside the die, and 46% of the cells at the floorplan (every flop as
its scan twin, one tie cell per tied pin) and the macros over the core L,
rounded up to an even number of sites and rows. The figures from the
floorplan of the frozen RTL are given in the following table (run record
r2-synth-place, run r2-place-2).

=================================== ===========================
Figure                              r2-place-2 floorplan
=================================== ===========================
logic cells at first synthesis      39,002 (36,886 frozen)
cells at the floorplan              659,348 um2
scan flops                          5,235
tie cells                           5,939
SRAM macros                         394,114 um2
die                                 2,177.28 x 1,451.52 um
die area                            3,160,365 um2
area of the L                       2,370,274 um2
notch                               x 1,088.64 to 2,177.28 um,
                                    y 725.76 to 1,451.52 um
core L area                         2,292,088 um2
utilization over the L              45.96%
=================================== ===========================

The first synthesis of the derivative gave 39,002 logic cells, on the
estimate of 39,000. The estimate of the cells at the floorplan was about
690,000 um2 with 20,000 um2 for the read selects of section Register-file
timing at RANK 2. The selects replace the read trees' address decode and
cost less than it, so the frozen RTL has 659,348 um2 and the die is 1.5%
narrower and 1.3% lower than the estimate of 2,210 x 1,470 um.

The flow sets this outline as frozen (``FLOORPLAN_DIE`` in
``flow/goshenite_r2.mk``). The macros, pins, grid, blockages and clock
trunks are placed by the scripts of ``goshenite``, which find every object
by query and take every coordinate from the die, the notch and the macro
sizes, so no coordinate of ``goshenite`` is carried over. The arrangement
is that of section Floorplan. The snapshot strips leave channels of
162.54 um between their pin edges, and proj_ram lies along the notch edge
of the south-east arm, flush east, pins down.

No region is set for the register file. The placer puts its rows across
the south-east arm below proj_ram (x 749 to 2,062 um, y 30 to 454 um, the
5th to 95th percentile of the row flops), the normalization unit at the
arm's east end and the MAC's operand registers above the middle of the
file (x 1,048 to 1,344 um), where the four read trees end. The
architecture put the operand registers on the file's west side, so that
a read wire crosses the file once. With the operand registers in the
middle each read wire crosses half the file, which is shorter, so the
placement is kept (final database of run r2-route-2).

Register-file timing at RANK 2
------------------------------

At RANK 2 the file has 80 entries, and port 0 reaches 72 of them, port 1
67, port 2 48 and port 3 19. With the read of section Tracker
micro-architecture, each address bit fans out to every row that its port
reaches, and the read multiplexer and the bypass compare follow it in the
same cycle. In run r2-place-1 that path started at
``tracker.sequencer.read0_addr``, spent 3.5 ns in a tree of seven
``sg13g2_buf_1`` buffers, and ended at ``tracker.mac.operand_a`` with
-0.467 ns at a trial global route (run record r2-synth-place).

The read is therefore split across two cycles, at RANK 2 only:

- The sequencer drives each address port with the address that its
  address register loads at the next edge, and the write ports likewise.
  The enables and the write data stay those of the present cycle.
- The file registers, for each port, a one-hot select of the rows that the
  port reaches (206 flops) and the compare of the port's next address with
  each write port's next address (12 flops), and keeps its own copy of the
  seven addresses for the row writes.
- In the read cycle, the port's data is the AND-OR of the selected row and
  of the write data whose compare holds and whose write enable is set,
  with write port 0 first, then 1, then 2.

A read, including the bypass of a write in the same cycle, thus still
reaches the MAC's operand registers in the cycle after its address is
presented, and assertions check that in every run (verification plan,
section Read path checks). The RANK 1 branches keep the released code, so
the synthesized netlist of ``goshenite`` did not change with it.

The address decode then lies in the cycle before the read, behind the
sequencer's issue decision. The slack of the worst path at the slow corner
is given in the following table, from the runs of run records
r2-synth-place and r2-route-2.

====================================== ======================= =======================
Stage                                  read multiplexer        one-hot selects
                                       (r2-place-1)            (r2-place-2)
====================================== ======================= =======================
placement, register-file group         +0.093 ns               -0.179 ns
trial global route, no repair          -0.467 ns               -0.982 ns
clock tree, after repair, whole block  -0.012 ns               +0.206 ns
clock tree, register-file group        -0.012 ns               +0.223 ns
====================================== ======================= =======================

After repair at the clock tree stage the one-hot selects leave the
register-file group 0.235 ns better than the read multiplexer, and the
block's worst path moves to the MAC's accumulator. In the routed block of
run r2-route-2, with sign-off's parasitics, the group's worst setup path
is a row write, from the file's copy of write port 0's address into the
enable of one row's clock gate, at +0.103 ns at the slow corner, and its
worst hold path +0.097 ns at the fast corner. Both are the block's worst.

A further change was measured and not taken. Ports 0 and 1 feed only the
MAC's operand registers, whose products count only for an issued term, so
their next address need not wait for the issue decision, and the store's
first read of port 2 can start from the sequencer's state alone. In
synthesis this gave the select flops about 1.3 ns more slack. Placed and
built to the clock tree with the same flow (trial r2-v3), it raised the
register-file group from +0.223 to +0.387 ns but left the block's worst
path, in the MAC, at +0.209 ns, and at global routing after repair the
block's worst slack was +0.09 ns against +0.06 ns. It added 250 logic
cells, and its store address would have needed a proof of its own. The
register-file group closes after repair without it, so the RTL is frozen
without it.

RTL freeze at RANK 2
--------------------

The RTL of ``goshenite_r2`` is frozen at commit 0a18abf, with the
register-file read of section Register-file timing at RANK 2 and the
outline of section Outline and floorplan at RANK 2, which the flow sets as
frozen (``FLOORPLAN_DIE`` in ``flow/goshenite_r2.mk``). The freeze
changed no RTL of ``goshenite``, whose synthesized netlist kept its
checksum. From the freeze on, an RTL change of either level needs a reason
from a report, a review or a failing test. A functional change that
``goshenite`` needs is an ECO on its routed database, and a change of the
shared RTL made for ``goshenite_r2`` must leave the synthesized netlist of
``goshenite`` unchanged (``make netlist-check``).

Closure at RANK 2
-----------------

The first full pass, run r2-route-2, left four misses, each with a cause
in the flow and not in the RTL or the outline. The fixes are given in the
following table. Each applies to ``goshenite_r2`` alone where it would
change the layout of ``goshenite``, which was then frozen at release
1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Miss in r2-route-2
     - Cause
     - Fix
   * - SRAM output at 64.76 fF of 64 fF (snap_ram1 ``A_DOUT[30]``)
     - OpenSTA's violator list leaves out a pin less than 1 fF over its
       limit, and the repair stage added only the single worst pin to that
       list. The pin was at 64.76 fF before the repair round and after it.
     - Every SRAM output within 8% of its limit with sign-off's parasitics
       gets a buffer, and each macro's worst output is logged in every
       round (both levels).
   * - Clock gate output and the tree buffer after it at 159 ps
     - The step gate (``sg13g2_slgcp_1``) drove the tree's
       ``sg13g2_buf_16``, which legalization had put 31 um of wire away.
       The repair stage held tree buffer inputs to 300 ps, twice the
       check's limit.
     - The step and lane gates drive a ``sg13g2_buf_4``, which drives the
       ``sg13g2_buf_16`` (``goshenite_r2``). The repair stage holds every
       clock pin to 150 ps (both levels).
   * - Inner net within 1 um of the notch west edge
     - Rows stop 10 um short of every edge, and the router was free to use
       the band along the edge.
     - Metal2 to Metal5 are obstructed in a 1.5 um band along the three
       pin edges, but for a window 0.6 um either side of each pin
       (``goshenite_r2``).
   * - Record
     - No figures of ``goshenite_r2`` were recorded yet.
     - Recorded from the closing layout.

The SRAM outputs' margin covers the violator list's blind spot of 1 fF and
the change of up to 3.2 fF that a repair round's rerouting gave an SRAM
output in run r2-route-2 (cov_ram1), 5% of the limit. In the rounds of
run route-11 no SRAM output of ``goshenite`` was above 56.1 fF, 88% of its
limit, and no clock pin above 138 ps, so the two repair changes leave its
rounds as they were. The gate driver and the band change the clock tree
and the routing, so they are set in ``flow/goshenite_r2.mk`` only.

The clean run of these fixes, r2-route-3, met all four: every SRAM output
at most 57.69 fF, every clock pin within 150 ps (the worst gate output at
108 ps), no inner net within 1 um of a pin edge, and the record written.
It left one SRAM address input at 0.664 ns of its 0.595 ns slew limit
(``snap_ram0`` ``A_ADDR[3]``), which four repair rounds had not removed,
because each buffered the net's driver while the slew came from the wire.
In ``goshenite_r2`` the repair stage now gives such a load a
``sg13g2_buf_4`` beside it (``ECO_LOAD_BUFFER``), and one more round on
r2-route-3's routed database (r2-eco-3) closed the level: SIGNOFF PASS
with the release bars, setup +0.243 ns and hold +0.101 ns (run record
r2-route-3). The clean runs from r2-route-4 on hold that stage.

Clock tree at RANK 2
--------------------

Release 1.2's tree of ``goshenite_r2`` used ``sg13g2_buf_16`` for every
buffer. It took 22.44 of the 54.48 mW that sign-off gives on the workload
(run r2-route-5): 9.66 mW in 461 leaf buffers and 9.68 mW in 1,134 other
tree buffers, most of them in the register-file rows. From release 1.3
the tree of ``goshenite_r2`` is built from its loads as described here.
``goshenite`` and ``goshenite_eco1`` keep their released trees, because a
change would move their layouts and the ECO built on them, so every
setting below is made in ``flow/goshenite_r2.mk``.

The loads, read on r2-route-5's placed database, are given in the
following table.

============================== ====== ==========================================
Clock net                      Sinks  Where
============================== ====== ==========================================
``core_clk``, ungated          1,751  the whole L
step gate                      1,161  below the cov strip (y at most 648 um)
lane gate                        466  339 below the cov strip, 115 in the arm's
                                      east column, 12 in the channel between
                                      snap_ram3 and snap_ram2
each of 78 register-file rows     24  a stripe 1,000 to 1,360 um long and 20
                                      to 70 um tall
``fabric_clk``                    72  beside the west edge
============================== ====== ==========================================

The tree is built as follows.

1. Buffers are sized to what they drive. A leaf of eight register clock
   pins (23 fF) within 50 um adds about 12 fF of wire, and a
   ``sg13g2_buf_4`` drives that 35 fF in about 82 ps at the slow corner.
   Branches are ``sg13g2_buf_8``, which drive up to eight leaf inputs over
   100 um segments in 60 to 90 ps. The port buffer, the root chain,
   trunks, gate buffers and SRAM drivers stay ``sg13g2_buf_16``, because
   each drives 300 um of wire or more. Per transition a ``sg13g2_buf_4``
   takes 0.019 pJ against 0.077 pJ for a ``sg13g2_buf_16``.
2. Clusters stay at eight sinks, the Liberty fanout limit, and 50 um.
   The row-gate clock pins and SRAM drivers, which the tree builder
   clusters as macro sinks, are clustered in eights within 100 um, because
   its default groups of four spanned up to 1,569 um.
3. The lane gate's sinks in the arm's east column and in the channel get
   regional buffers, as the root's flops have. A chain with a buffer every
   300 um at most runs below the cov strip and up the free column between
   the strips' east end and the notch, and the channel's buffer stands at
   its east mouth. No gated leaf net then crosses a strip. In release 1.2
   the chain of all 466 flops ended inside the cov strip, and the leaf net
   of eight lane-3 flops ran 1,677 um round it.
4. Each register-file row is built by script and skipped by the tree
   builder. The row gate, at the centroid of its flops, drives a
   ``sg13g2_buf_4``, which drives two ``sg13g2_buf_16`` roots beside it,
   one for each half of the row. Each root drives a ``sg13g2_buf_16``
   spine at the centroid of its half, and each spine drives two
   ``sg13g2_buf_16`` leaves of six flops taken in order along the row
   (``CLOCK_ROW_SPINES=2`` and ``CLOCK_ROW_ROOTS=2``). The tree builder
   had made each row a four- to five-level tree of 50 um clusters with
   one or two flops each. A single spine for the whole row (trial
   r2-trial-6) and a spine for each half under one root (trial
   r2-trial-7) both left long row nets over 150 ps once routed, because a
   routed row net picks up 15 to 20 vias of about 20 ohm each, which the
   placement estimate does not count. With a root for each half no row net
   carries both halves' wire. Row gates toggle about 2e5 times per second,
   so the row buffers cost almost no dynamic power.
5. From the tree on, the flow's wire estimates take the values fitted on
   r2-route-5 against sign-off's extraction (``flow/layer_rc.tcl``). The
   fit puts Metal5 at 0.204 fF/um at the slow corner against the
   platform's 0.086 fF/um, and every layer at 0.44 ohm/um against 0.63 to
   2.54 ohm/um. Floorplan and placement keep the platform's values, so the
   placed database stays r2-route-5's (MD5 63bfe7a0).
6. With the fitted values the repair at the tree strung 40
   ``sg13g2_buf_1`` rebuffer cells in series on a side branch of a MAC
   accumulator input (run r2-cts-2). Chains of more than four rebuffer
   cells are removed after that repair, and the repair is run again.

At the clock tree stage, with the placement estimate and the same wire
values, the clock power on the workload falls from 22.84 mW for release
1.2's tree to 14.87 mW, and the ``core_clk`` spread at the slow corner
from 0.386 to 0.293 ns (run record r2-cts-3). On release 1.2's tree that
estimate read 1.8% above sign-off's figure for the routed layout.

Routed and signed off in trial r2-trial-6, with one spine for each row,
the tree took 14.41 mW of the block's 46.33 mW, and setup was +0.241 ns,
but the ``core_clk`` spread was 0.605 ns, over the target of 0.45 ns. Each
row's ``sg13g2_buf_16`` spine drove its three leaves over up to 977 um of
wire, which reached 0.25 ns of slew once routed, so the repair stage gave
those nets 113 clock buffers and moved their rows' flops up to 0.33 ns
later than the rest. A spine for each half of a row under one root (trial
r2-trial-7) still left the root's net, which reaches both spines, over
150 ps in seven rows once routed, and the repair stage's repeaters on
those nets left a spread of 0.476 ns. With a root for each half (trial
r2-trial-8, release 1.3's tree) the first extraction found one clock pin
over 150 ps (0.151 ns), the repair stage converged in one round, and the
figures at sign-off were 14.39 mW of clock power in 46.32 mW, setup
+0.252 ns, hold +0.098 ns, and a ``core_clk`` spread of 0.316 ns from
3.335 to 3.651 ns, with a mean of 3.491 ns (run records r2-trial-7 and
r2-trial-8). The release run r2-route-6, from a clean clone of commit
414cdc2, rebuilt that layout with the same MD5 sums and the same figures,
and it is release 1.3 of the level (run record release-1.3).

The layout of the repaired RTL (section RTL freeze), run r2-route-7, keeps
this tree. Its figures at sign-off are 13.75 mW of clock power in
45.46 mW, setup +0.375 ns, hold +0.101 ns, a ``core_clk`` spread of
0.366 ns from 3.318 to 3.685 ns with a mean of 3.514 ns, and a worst clock
pin of 145 ps of 9,145, none over 150 ps. Two repair rounds changed the
layout, the most that the target allows, and the third found nothing to
repair.

Speed grade goshenite_s150
==========================

Names and function
------------------

The level ``goshenite_s150`` hardens ``goshenite`` at RANK 1 with a core
clock of 150 MHz (``core_clk``, 6.666 ns) for the tile's wider-band variant.
It keeps the outline of ``goshenite`` and its pin positions, so that the
chip can place it at the site of ``goshenite``. Its top module and its
cell in every view are named ``goshenite_s150``. Function, ports, port
names, host register map (ID value included), macros, modes and clock names
are those of ``goshenite``, with release 1.0.1's CANCEL outcome. The
CANCEL change stays in ``goshenite_eco1`` alone. What differs at the ports
is given in the interface document (Goshenite-RFN interface, section Level
goshenite_s150).

Throughput and latency are counted in core cycles. A burst period stays
2,176 cycles, now 14.5 us, and the last projected beat of a burst must
leave at most 4,400 cycles after its last snapshot beat is accepted.

``goshenite_eco1`` is built by applying its patch to a copy of the RTL, so
a shared file that moved under the patch would stop that level from
rebuilding its database (design review, item DR-12). The speed grade
therefore edits no file that another level elaborates. Its modules live
in ``rtl/s150/``, one module per file, and every other module is shared
unchanged. Its constraints are in ``constraints/s150/``, its flow settings
in ``flow/goshenite_s150.mk`` and its sign-off configuration in
``signoff/goshenite_s150.toml``. Shared flow scripts change only through
settings by level. CI fails when a file that any level elaborates, the
speed grade's own included, differs from release 1.4 (``make
release-guard``), and compares the synthesized netlist of every level with
the checksum of its layout of the repaired RTL (``make
netlist-check-release``). Both are described in the verification plan,
section Released levels against release 1.4.

The level's own files are listed in the following table.

================================== ==========================================
File                               Content
================================== ==========================================
``rtl/s150/goshenite_s150.sv``     top, generated from ``rtl/goshenite.sv``
                                   by ``scripts/derive_s150.py``
``rtl/s150/tracker_s150.sv``       tracker with the read-path checks
``rtl/s150/tracker_seq_s150.sv``   sequencer with addresses one cycle ahead
                                   and one more tracking stage
``rtl/s150/regfile_s150.sv``       register file with registered selects
``rtl/s150/cmac_s150.sv``          MAC with split products, a partial-sum
                                   stage and registered covariance words
``tb/goshenite_s150_tb.sv``        bench top, generated from
                                   ``tb/goshenite_tb.sv`` by
                                   ``scripts/derive_s150.py``
================================== ==========================================

The speed grade is a RANK 1 design. Its step runs the load, W, G, the
projection, the norm of column 1, the normalization unit, Q_f and the
store, and the sequencer's states for p, V, n_v and Q_s are never entered,
as in ``goshenite``. Preloads are shifted by 9 (W for Y) or 5 (the scaled
covariance of a projected entry), and port 3 reads only the norm row.

Timing at 150 MHz
-----------------

The period falls by 0.834 ns, so every core path with less than 0.834 ns of
setup slack at 7.5 ns fails. The uncertainties (0.2 ns setup on
``core_clk``, 0.4 ns on ``fabric_clk``, 50 ps hold), the 5% derates and the
I/O delays in ns are unchanged. The budgets by interface are given in the
following table.

================== ============== ================= ========================
Interface          Clock          External delay    Internal budget
================== ============== ================= ========================
``s_snap_*``       ``core_clk``   3.0 ns            3.466 ns (was 4.3)
``m_proj_*``       ``core_clk``   4.1 ns            2.366 ns (was 3.2)
``h*``             ``fabric_clk`` 6.8 ns            7.8 ns, unchanged
crossings          both           none              6.666 ns, both modes
reset pins         both           none              6.666 ns
================== ============== ================= ========================

The crossings and the reset pins take the core period as their
``set_max_delay`` bound, as they took 7.5 ns before. The fabric-to-core
ratio becomes 2.25. The resets' minimum low times of the interface
document are set by the fabric clock and still cover every synchronizer,
the core synchronizer now taking 13.3 ns. Scan shift stays at 40 ns for
both clocks.

Measured starting point
-----------------------

Release 1.3's routed ``goshenite`` (run route-14) was timed with the speed
grade's constraints and sign-off's extraction before the RTL (run record
s150-measure-1). At the slow corner 140 of 9,132 endpoints fail, with a
worst slack of -0.623 ns and a total of -26.85 ns, all on ``core_clk``.
Hold does not depend on the period and stays +0.091 ns. The failing
endpoints by class are given in the following table, with the file that
takes each class.

=============================== ===== ========= ==============================
Class                           Fail  Worst     Cure
=============================== ===== ========= ==============================
register-file read              24    -0.620    selects one cycle ahead
                                                (``regfile_s150``,
                                                ``tracker_seq_s150``)
preload                         18    -0.623    the same, port 2
sequencer, port 2 store read    27    -0.457    the same, and the store
and issue fields                                started from the state
                                                (``tracker_seq_s150``)
covariance rounding             18    -0.524    covariance words registered
                                                in ``cmac_s150``
lane accumulators               10    -0.428    placement at 6.666 ns (none
                                                below +0.5 ns in s150-place-1)
other MAC stages (multiply)     14    -0.306    products in two halves
                                                (``cmac_s150``)
``s_snap_*`` and ingest         9     -0.180    placement and repair at
                                                6.666 ns
egress and ``m_proj_*``         20    -0.099    placement and repair at
                                                6.666 ns
=============================== ===== ========= ==============================

The accumulate loop passed at +0.127 ns, the crossings at +5.33 ns and the
SRAM reads into their flops at +0.384 ns (a 5.55 ns access), and no
endpoint of the normalization unit or the host port failed. The figures
belong to a layout built and repaired for 7.5 ns, so the classes of about
-0.2 ns and better were left to the flow, and each class of -0.3 ns or
worse got a change in the RTL. The first placement of the speed grade's
RTL (run s150-place-1) showed one further class, the MAC's rounding
stage, at -0.357 ns, from the rounding increment followed by the
saturation compare.

MAC pipeline
------------

At 7.5 ns the read of port 2 for a preload, with its address decode, read
multiplexer and bypass, set the worst path of ``goshenite``, and the
operand reads were within 0.1 ns of it. The speed grade moves the address
decode one cycle ahead, splits each product over two stages and registers
the covariance words, and the loop then holds only the accumulator's
first-term select and one three-input sum.

The MAC of the speed grade has these stages, for a term whose issue is
decided in cycle c:

- c, issue: the sequencer presents the candidate's read addresses for
  ports 0 and 1, whether or not it issues. The file registers a one-hot
  select of the rows that each port reaches and the compare of each read
  address with each write address.
- c + 1, read: each port's data is the AND-OR of the selected row and of
  the bypassed write data, into the operand registers. For a term with a
  preload from the file, the sequencer presents the preload's address on
  port 2 in this cycle.
- c + 2, multiply: each 12 x 12 product is registered as two 12 x 6 halves,
  the low half of the multiplier unsigned and the high half signed. Port
  2's read is registered in the preload register.
- c + 3, partial sum: the halves are added, subtracted products inverted,
  and the sums rr + ii and ri + ir, with the carries of the subtracted
  products, are registered. The preload word (the preload register, or the
  registered covariance word for a projected entry's second term) is
  sign-extended, shifted left by 9 or 5 and gated by the term's preload
  flag into the preload stage register.
- c + 4, accumulate: the accumulator takes its own value, or zero for a
  reduction's first term, plus the preload stage and the partial sums.
- c + 5, rounding: the quotient and the rounding bit are registered.
- c + 6, saturation: the bounds are compared against the quotient and its
  neighbours beside the increment, and the result is registered.
- c + 7, write: the result is written by write port 0, and a read in the
  same cycle takes it through the bypass.

The cycles of ``goshenite`` and of the speed grade are compared in the
following table, for a term decided in cycle c.

============================ ==================== ====================
Step                         ``goshenite``        ``goshenite_s150``
============================ ==================== ====================
read address presented       c + 1                c
select and compare flops     none                 loaded at the end of c
read into operand registers  c + 1                c + 1
preload address (port 2)     c + 2                c + 1
preload register             c + 2                c + 2
products registered          c + 2, whole         c + 2, in halves
partial sums registered      none                 c + 3
preload shifted              in the accumulate    c + 3
accumulate                   c + 3                c + 4
result register              c + 5                c + 6
write and bypass             c + 6                c + 7
============================ ==================== ====================

A read, with the bypass of a write in the same cycle, still reaches the
operand registers in the cycle after its address is presented, and the
accumulator still closes on itself every cycle. A preload reaches the
accumulator's input at c + 4 of the term that carries it, with that term's
partial sums: the first term for Y, and for a projected entry the second
term and never the first (design review, item DR-15). A term whose
address was presented but which did not issue leaves ``s0_valid`` low, so
its read is never used.

A projected entry's scaled covariance word is read with the entry's first
term. For a first term decided in cycle d, the word leaves the rounding
unit in cycle d + 3 and is registered in the MAC at the end of that cycle.
It is held there until the next word arrives, so the entry's second term,
decided in d + 1 or later, meets it at its own c + 3. A W term takes its
rounded covariance value from the same kind of register, so the W line is
three cycles deep, one more than at 7.5 ns.

The register file keeps its 48 entries, and its ports reach 35, 35, 32 and
2 rows. The selects take 104 flops and the compares 12. The file keeps its
own copies of the write addresses for the row writes, and copies of the
read addresses that only the checks read, which synthesis removes.

Sequencer
---------

The result is written one cycle later than at 7.5 ns, so the sequencer
tracks each reduction over six stages in place of five, and everything
timed from a result moves with it:

- A candidate that reads a destination in stages 0 to 4 waits, where
  stages 0 to 3 made it wait at 7.5 ns. A dependent reduction thus starts
  six cycles after the last term of the reduction that it reads, one cycle
  later than before.
- A projected entry counts against the window of two entries from its
  first term until its last term leaves stage 5, and is presented on
  ``ent_valid`` from stage 6.
- The normalization unit starts in the cycle that the norm is written, at
  stage 6.
- The store of the subspace starts with the seventh Q term in place of the
  sixth, so that each row is read in the cycle that its last column is
  written.

The issue decision settles late in the cycle, so only ``s0_valid``
follows it. The term's fields, the addresses of ports 0 and 1 and the
covariance address are loaded whenever a candidate is offered, and every
user of a field is qualified by ``s0_valid``. The store starts from the
sequencer's state alone, when the root has been seen and the seventh Q
term is the candidate. Once the root is seen, a Q term issues in every
cycle, so that term issues with it, and an assertion checks this in every
run.

Latency at 150 MHz
------------------

The window of two entries binds in the projection at RANK 1, because an
entry takes two terms and stays in the window about three times as long.
With one more stage a pair of entries takes seven cycles in place of six,
which adds 68 cycles over the 136 entries. One cycle more is added by the
W line, one ahead of the first Y term, which reads G, and one at
``ent_valid``, so the last projected entry comes delta = 71 cycles later
than at 7.5 ns. The Y rows' waits fall inside the window's waits. The step
takes at most about 816 cycles, far within the 2,176 of a burst period.

The latency at the nominal rate becomes 2,888 + 71 = 2,959 cycles. A
source that runs ahead adds at most the admission part, which the ingest
holds to 640 cycles (section Latency at RANK 2), so the worst case is
about 3,600 cycles. The bench of the RTL of commit 4ec0204 measured 2,959
cycles in its workload run and 3,593 in its back-to-back run (verification
plan, section Level goshenite_s150). The sum 3,588 + 71 = 3,659, which takes the whole
700-cycle admission window, bounds it from above and leaves 741 cycles to
the 4,400 required.

The bench of the speed grade replaces ``goshenite``'s back-to-back case
with one that holds ``s_snap_tvalid`` high over 32 enabled bursts, so
that every last beat waits at the admission, reports the largest latency
as ``FIGURE latency_cycles`` and fails any burst over 4,400 cycles (design
review, item DR-14). ``goshenite``'s case held each burst at most 634
cycles at the admission.

Read-path and pipeline checks
-----------------------------

Assertions in ``rtl/s150/tracker_s150.sv`` check in every run that each
port's read equals the indexed read of its registered address, bypass
included, that the file's registered addresses equal the sequencer's
address registers, that each operand register holds its port's read one
cycle after the address is presented, and that the preload register holds
port 2's read one cycle after the preload's address is presented. An
assertion in ``rtl/s150/tracker_seq_s150.sv`` checks that the store starts
only with an issued term.

Further assertions in ``rtl/s150/tracker_s150.sv`` follow every issued
term through the stages of section MAC pipeline with a shadow of the
register file, written from the file's write ports alone. Synthesis
removes them, because they drive nothing. In the
accumulate cycle of each term it requires the preload stage register to
hold that term's own preload, shifted (the file's value at the preload
address in the term's multiply cycle, bypass included, or the oldest
scaled covariance word not yet used), and zero for a term without one. In
every cycle after a valid term it requires the accumulator to equal its
previous value, or zero on a first term, plus the previous preload stage
and partial sums. A run in which no term reached the accumulator fails.

The speed grade has no multicycle or false path inside ``core_clk``.

Size, outline and floorplan
---------------------------

The outline is the frozen L of ``goshenite``, 2,045.76 x 1,368.36 um. The
pins are placed by the same queries at the same positions, and the
TopMetal1 straps, which are the block's supply pins, stay where
``goshenite`` has them, so ``make views-site`` must show the LEF
abstract differing from ``goshenite``'s only in the cell name (design
review, item DR-16). At 1.125 times the power, the static drop of 0.09%
becomes about 0.10%, within the 3% allowed. The regions and SRAM strips of
section Floorplan stay unless a run shows a cause to move one. Signals use
Metal1 to Metal5.

The abstract also carries each pin's antenna figures, the gate area and
diffusion on the pin's net inside the block. These follow the cells that
repair leaves on each port's net, and repair at 6.666 ns chose other cells
than at 7.5 ns: in run s150-trial-1, 21 input pins carried a delay cell
where ``goshenite`` has a buffer, or the reverse, a larger buffer, or a
diode. The flow can give each port whose net differs ``goshenite``'s cell
beside its pin, in front of the cells the net had, with ``goshenite``'s
diodes. The cells come from a table generated from ``goshenite``'s final
database (``flow/goshenite_ports.tsv``, written by
``scripts/port_cells.py``, now from route-15). Three ways of doing so were
tried, and each failed, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Where the cells are given
     - Runs
     - Outcome
   * - repair stage after routing (``ECO_PORT_CELLS``, ``flow/eco.tcl``),
       with the matched port nets held in later rounds from s150-trial-4 on
     - s150-trial-3, s150-trial-4
     - One round on s150-trial-1's routed database matched all 261 ports.
       From a new route the rounds did not converge: round 2 of
       s150-trial-3 found 5 more ports with delay cells, and s150-trial-4
       stopped when antenna repair needed a diode on a held port net.
   * - the same, with the held nets freed for antenna repair and far cells
       replaced
     - s150-trial-6, s150-trial-7
     - s150-trial-6 could not move a diode off a held net. s150-trial-7
       gave 104, 4 and 5 ports their cells in rounds 1 to 3 and read
       -0.534 ns of setup after round 3 (run record s150-trial-7).
   * - end of the clock tree stage, before routing, every port net held
       for the rest of the flow (``PORT_CELLS``, ``flow/port_cells.tcl``)
     - s150-trial-8
     - 93 of 261 ports were given cells. The setup repair after routing,
       which could no longer size the held cells, read -0.085 ns before
       its first round and -0.057 ns before its second, which stopped with
       RSZ-0074 (run record s150-trial-8).

Neither setting is set for any level. The layout of the repaired RTL, run
s150-trial-9, is built by the standard flow, and ``make views-site`` finds
88 LEF lines that differ from the abstract of ``goshenite`` in route-15.
They are the antenna figures of 31 input pins (``ANTENNAGATEAREA``, and
``ANTENNADIFFAREA`` on ``s_snap_tuser[0]``) and obstructions that reach
the east and north edges, where those of ``goshenite`` stop 10.08 and
10.71 um short. The best figure so far is that of s150-trial-5, on the RTL
before the repair, whose antenna figures of 19 input pins differed from
route-14's. The target is open after three attempts and is listed in
``signoff/pending``.

The starting utilization is measured on the floorplan of the first
synthesis and must round to 46%, at most 46.5% (design review, item
DR-13). Above that, area is recovered in the level's RTL or mapping before
its RTL freeze, and the outline is not changed. The estimate was 32,000
logic cells and about 46.0% over the L. The first synthesis of the level
gave 29,994 logic cells, 608 fewer than ``goshenite``'s 30,602 in the same
count, because the selects replace the address decode of the read trees,
and 45.99% over the L (run s150-place-1). The frozen RTL gives 29,703
logic cells and 46.31% (run s150-place-3).

The wire estimates take layer values fitted to sign-off's extraction from
placement on. The RTL is frozen once placed timing at the slow corner,
with scan flops, clock gates, OCV and the 0.2 ns uncertainty in, is within
5% of the period, a worst slack of -0.333 ns or better.

RTL freeze of the speed grade
-----------------------------

The RTL of ``goshenite_s150`` is frozen at commit 4ec0204. Placed with
the fitted wire values in every placement step, its worst setup slack at
the slow corner is -0.022 ns, one endpoint (the covariance word into its
MAC register), within the 5% of the period that the freeze allows (run
s150-place-3). The first placement of the first RTL read -0.555 ns and the
second -0.273 ns (runs s150-place-1 and s150-place-2, run record
s150-place-3). The frozen RTL has 29,703 logic cells and starts at 46.31%
over the L. From the freeze on, a change of the level's RTL needs a reason
from a report, a review or a failing test.

Clock tree and power
--------------------

The tree of ``goshenite`` is ``sg13g2_buf_16`` throughout and would draw
about 21 mW at 150 MHz (18.76 mW times 1.125). The speed grade builds its
tree by the method of section Clock tree at RANK 2 (buffers sized to their
loads, regional buffers for the large clock gates, a root for each half of
a register-file row) on its own placement. Where the tree builder leaves a
buffer driving more than the Liberty fanout limit of 8, as over the lane
gate's 81 sinks in the arm's east column in run s150-trial-1 (16 loads),
the buffer is cloned on its own input after the tree and its loads are
split by position, so that no level is added.

The level's targets are given in the following table.

================================================ =====================
Target                                           Bound
================================================ =====================
setup, slow corner, 5% OCV, 0.2 ns uncertainty   worst slack >= 0
hold, fast corner, both modes                    worst slack >= 0
power on the workload                            at most 52.6 mW
``core_clk`` spread, slow corner, ``func``       at most 0.40 ns
clock-tree pin slew, both modes and corners      at most 150 ps
starting utilization over the L                  rounds to 46%, at most
                                                 46.5%
repair rounds that change the layout             at most 2
================================================ =====================

The figures of the level's layout of the repaired RTL (run s150-trial-9,
in the clean build of commit dfbdee3) are given in the following table,
beside those of run s150-trial-5 on the RTL before the repair (run record
s150-trial-7), which holds the best site figure.

================================================ ===================== =====================
Figure                                           s150-trial-9          s150-trial-5
================================================ ===================== =====================
setup, slow corner                               +0.129 ns             +0.096 ns
hold, fast corner                                +0.036 ns             +0.100 ns
power on the workload                            46.82 mW              46.66 mW
clock network power                              14.44 mW              14.41 mW
``core_clk`` spread                              0.437 ns, over the    0.369 ns
                                                 bound by 0.037 ns
worst clock-tree pin                             0.112 ns, none over   0.150 ns, none over
static IR drop                                   0.169%                0.107%
repair rounds that changed the layout            0 (round 1 found      1
                                                 nothing to repair)
input pins with other antenna figures            31, against route-15  19, against route-14
================================================ ===================== =====================

The spread of s150-trial-9 misses its bound. The ungated branch of
``core_clk`` (1,732 flops) is balanced to the register-file rows by about
12 balance buffers on each path, and its flops arrive at a mean of
3.046 ns and at 3.166 ns for the latest, while the step gate's flops start
at 2.729 ns (``clock_spread.rpt`` of the run's final reports). The spread
target is open after one attempt on the repaired RTL and is listed in
``signoff/pending`` with the site check of section Size, outline and
floorplan. Until both are met the level is not released.

The power bound is ``goshenite``'s 46.77 mW of run route-9 scaled by
150 / 133.3, so a burst takes no more energy than in the release (763 nJ).
The spread of 0.40 ns is 6% of the period, as 0.45 ns was of 7.5 ns. The
final reports give the register-file path group's worst setup and hold
slack at both corners and the clock power by class.

Scan and verification
---------------------

Scan keeps eight chains, seven of core flops and one of fabric flops, and
shifts at 25 MHz. The level has more core flops than ``goshenite``, so
its chain lengths are its own and are given in the integration notes from
its layout. The bench of ``goshenite`` runs at ``+period_ns=6.666``
through the bench top ``goshenite_s150_tb``, with its twelve runs and the
back-to-back case of section Latency at 150 MHz, coverage and mutants at
the release bars, the gate-level runs on the synthesized and final
netlists, scan shift and the four-state run. The released bench files do
not change.
