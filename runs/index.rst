============================
Goshenite-RFN flow runs
============================

.. sectnum::

Runs
====

The runs that decided something are listed in the following table, each
with its own record. Setup figures are at the slow corner and hold at the
fast corner, from placement parasitics with ideal clocks. The figures in
parentheses are from a trial global route of the placed database.
Overflow counts congested gcells of that route. Area is cells and macros.

================ ================= ================ ================ ========= ======== ==== ============
Run              Stage reached     WNS (ns)         TNS (ns)         Hold (ns) Overflow DRC  Area (um2)
================ ================= ================ ================ ========= ======== ==== ============
synth-first      synthesis         --               --               --        --       --   --
fp-grid-m5       floorplan, failed
place-1          placement         0.048 (-2.993)   0.000 (-203.14)  -0.174    0        --   1,104,816
place-2          placement         0.070 (-2.372)   0.000 (-95.54)   -0.172    0        --   1,102,922
place-hier-fence global placement,
                 failed
place-3          placement         -0.117 (-0.808)  -0.124 (-11.72)  -0.225    0        --   957,077
place-4          placement         0.172 (-0.838)   0.000 (-14.22)   -0.228    0        --   959,813
route-1          global route      0.003            0.000            0.050     0        --   1,013,487
route-2          GDS, sign-off     -0.347           -4.846           -0.027    0        0    1,032,520
route-3          GDS, sign-off     -0.490           -2.066           -0.014    0        0    1,035,582
route-3 repaired GDS, sign-off     0.064            0.000            0.099     0        0     1,037,466
route-4          GDS, sign-off     0.013            0.000            0.032     0        0    1,039,850
cts-c1 to c10    clock tree        0.153            0.000            0.100     --       --   --
c10              GDS, sign-off     0.113            0.000            0.100     0        0    1,027,374
route-5          GDS, sign-off     0.113            0.000            0.100     0        0    1,027,374
route-6          GDS, sign-off     0.113            0.000            0.100     0        0    1,027,374
route-7          GDS, sign-off     0.229            0.000            0.095     0        0    1,016,201
route-8          GDS, sign-off     0.211            0.000            0.091     0        0    1,016,304
r8eco            GDS, sign-off     0.211            0.000            0.092     0        0    1,016,314
route-9          GDS, sign-off     0.211            0.000            0.091     0        0    1,016,319
route-10         GDS, sign-off     0.211            0.000            0.091     0        0    1,016,319
route-11         GDS, sign-off     0.211            0.000            0.091     0        0    1,016,319
route-12         GDS, sign-off     0.211            0.000            0.091     0        0    1,016,319
route-13         GDS, sign-off     0.211            0.000            0.091     0        0    1,016,319
route-14         GDS, sign-off     0.211            0.000            0.091     0        0    1,016,319
route-15         GDS, sign-off     0.194            0.000            0.095     0        0    1,016,756
route-16         GDS, sign-off     0.194            0.000            0.095     0        0    1,016,756
================ ================= ================ ================ ========= ======== ==== ============

The route-1 figures are from its global route, after repair, with the
clocks propagated through the built tree. Its hold figure is the worst of
both corners, and its area is that of the clock tree stage before hold
repair.

The route-2 and route-3 figures are from whole sign-off runs on the routed
layout, with extracted parasitics, setup at the slow corner and hold at the
fast one. Their DRC column counts markers of the kit's main rules. The
repaired route-3 layout is the output of ``make eco`` on route-3. route-4
is ``make signoff`` from a clean checkout of commit 66f7c36, the first run
signed off (SIGNOFF PASS).

The clock tree trials c1 to c10 ran the tree stage alone on route-4's
placement; their row gives the last trial's slack at the tree, with
placement parasitics and the flow's constraints. c10 took that tree
through routing, the repair stage and sign-off. route-5 and route-6, the
clean ``make signoff`` of commits db354b9 and 6bbbeb7, rebuilt the same
layout bit for bit, and route-6 ended SIGNOFF PASS. All are recorded in
route-5.

route-7 is ``make signoff`` from a clean checkout of commit 00baea6, the
first layout without the RANK 2 state and with setup repaired to 0.2 ns. It
failed three checks, and its die was smaller than the frozen outline
(record route-7).
route-8 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of commit 1da19c3, on the frozen outline. It failed the electrical check
by 0.7 fF on one pin and the record check (record route-8).
r8eco is one round of the repair stage of commit e48f39c on a copy of
route-8's database, signed off in the checkout (record route-8).
route-9 is the same command on commit f53d48c, with the repair stage that
reads the worst pins. It failed only the record check, whose figures were
then recorded from its layout (record route-9).
route-10 is the same command on commit 54f5ec6, which holds those figures.
It rebuilt route-9's layout bit for bit and ended SIGNOFF PASS. It is
release 1.0 (record route-10).
route-11 is the same command on commit de8f00a, which adds the clock-pin
slew check in both modes and corners, the preload hazard proof and the
integration figures to the flow. It rebuilt route-10's layout with the
same checksums, and ended SIGNOFF PASS with every final report passing.
It is release 1.0.1 (record route-11). route-12 is the same clean run of
commit 2af14da, the flow of release 1.1, and rebuilt route-11's layout
with the same checksums (record route-12).

The runs of the derivative ``goshenite_r2`` are listed in the following
table, on the same terms.

================ ================= ================ ================ ========= ======== ==== ============
Run              Stage reached     WNS (ns)         TNS (ns)         Hold (ns) Overflow DRC  Area (um2)
================ ================= ================ ================ ========= ======== ==== ============
r2-place-1       placement         0.084 (-0.467)   0.000 (-11.85)   -0.188    0        --   1,113,562
r2-place-2       placement         -0.179 (-0.982)  -1.197 (-111.68) -0.199    0        --   1,102,913
r2-route-1       repair, stopped   0.139            0.000            0.096     0        --   --
r2-v3            global route,     0.09             0.000            --        0        --   1,101,614
                 stopped
r2-route-2       GDS, sign-off     0.103            0.000            0.097     0        0    1,203,763
r2-route-3       GDS, sign-off     0.243            0.000            0.100     0        0    1,202,810
r2-eco-3         GDS, sign-off     0.243            0.000            0.101     0        0    1,202,830
r2-route-4       GDS, sign-off     -0.283           -0.283           0.101     0        0    --
r4eco-1          GDS, sign-off     0.107            0.000            0.101     --       0    --
r2-trial-5       repair, partial   0.011            0.000            0.100     --       --   --
r2-trial-5, t5b  repair, partial   0.114            0.000            0.100     --       --   --
r2-route-5       GDS, sign-off     0.037            0.000            0.101     0        0    --
r2-cts-1         global route,     -0.633 (-0.846)  --               0.100     0        --   --
                 stopped
r2-cts-2         global route,     -0.633 (-0.879)  --               0.100     0        --   --
                 stopped
r2-cts-3         global route      0.163 (-0.354)   0.000 (-1.364)   0.100     0        --   --
r2-trial-6       GDS, sign-off     0.241            0.000            0.075     0        0    --
r2-cts-4         clock tree        0.163            0.000            0.102     --       --   --
r2-trial-7       GDS, sign-off     0.277            0.000            0.100     0        0    --
r2-trial-8       GDS, sign-off     0.252            0.000            0.098     0        0    --
r2-route-6       GDS, sign-off     0.252            0.000            0.098     0        0    --
r2-route-7       GDS, sign-off     0.375            0.000            0.101     0        0    --
r2-route-8       GDS, sign-off     0.375            0.000            0.101     0        0    --
================ ================= ================ ================ ========= ======== ==== ============

r2-place-1 and r2-place-2 are the placements of the derivative's RTL
without and with the one-hot read selects (record r2-synth-place).
r2-route-1 took r2-place-1 through routing and one repair round, and its
figures are those the repair stage read with sign-off's parasitics before
a second round. r2-v3 is a variant of the selects placed and routed
globally, whose row gives the slack after repair at global routing.
r2-route-2 is the first full pass of commit 0a18abf: routing, one repair
round, the views and the whole sign-off, which failed the electrical and
record checks (record r2-route). r2-route-3 is the clean ``make
LEVEL=goshenite_r2 signoff`` of commit 2af14da with the closure's flow and
four repair rounds, which failed one SRAM address pin's slew and the
record, and r2-eco-3 is one further round of the repair stage on its routed
database, in the checkout (record r2-route-3). r2-route-4 is the same clean
command on commit 66ac4d6, whose repair stage gives a load over its slew
limit a buffer beside it. It failed setup on one row-gate enable, because
the repair stage timed the nets it created with no wire. r4eco-1 is one
round of the changed repair stage of commit 77d8d93 on a copy of its
routed database, in the checkout, which passed sign-off with the release
bars (record r2-route-4). r2-trial-5 is the whole repair stage of commit
ab64590 on another copy of that database, read by sign-off's slack,
electrical and clocks checks. Its rounds converged, and it failed only the
slew of one row-gate enable whose weak driver two load buffers could not
help. t5b is one round of the stage of commit dcef92b, which buffers such
a driver, on its result (record r2-trial-5). r2-cts-1 to r2-cts-3 are
trials of release 1.3's clock tree on r2-route-5's placed database,
through the clock tree stage and global route (records r2-cts-1 to
r2-cts-3). Their figures are after the tree's repair, with global route's
in parentheses, both estimated with the fitted wire values, so they are
not comparable with the rows above. r2-cts-1 and r2-cts-2 were stopped
in global route's repair. r2-trial-6 is r2-cts-3's flow at 7 threads
through routing, the repair stage, the views and sign-off with the release
bars, which failed only the record of release 1.2, and the final reports,
which failed only the clock spread (record r2-trial-6). r2-cts-4 is the
clock tree stage with a spine for each half of a register-file row
(record r2-cts-4). r2-trial-7 is the whole flow with that spine split, at 7
threads in the checkout, which passed sign-off with the release bars and
failed the final report of the spread, 0.476 ns (record r2-trial-7).
r2-trial-8 is the whole flow of commit e3e1867, with a root
and a spine for each half of a row, at 7 threads from r2-route-5's placed
database in a clone, which passed sign-off with the release bars and every
final report (record r2-trial-8).

The runs of the ECO level ``goshenite_eco1`` are listed in the following
table, with sign-off's figures over both modes and the changes that the
frozen check counts against ``goshenite``'s routed database.

========== ========================== ======== ========= ===== ======= ===== ======
Run        Stage reached              WNS (ns) Hold (ns) Added Removed Moved Nets
========== ========================== ======== ========= ===== ======= ===== ======
eco1-try1  ECO, partial sign-off      0.211    0.092     125   64      0     369
eco1-1     ECO, sign-off              0.211    0.092     56    44      0     224
eco1-2     clean rebuild, sign-off    0.211    0.092     56    44      0     224
eco1-3     clean rebuild, sign-off    0.211    0.092     56    44      0     224
eco1-4     clean rebuild, sign-off    0.211    0.092     56    44      0     224
========== ========================== ======== ========= ===== ======= ===== ======

eco1-try1 carried the whole cone and failed the fanout limit and the goal
on rerouted nets. eco1-1 is the ECO stage with nets of the layout reused
where a SAT run proved them equal, in the checkout, and eco1-2 is the
clean ``make LEVEL=goshenite_eco1 signoff`` of commit 8e2635a, which
rebuilt ``goshenite`` with route-11's checksums and eco1-1's layout bit for
bit (record eco1).

route-13, eco1-3 and r2-route-5 are one ``make signoff
SIGNOFF_FLAGS=--release`` of commit dcef92b in a fresh clone, which builds
every level. route-13 and eco1-3 rebuilt route-11's and eco1-2's layouts
with the same checksums and signed off. r2-route-5 failed only the record,
which was then written from its layout, and passed in the checkout on that
layout. They are release 1.2 (record release-1.2).

route-14, eco1-4 and r2-route-6 are the same command on commit 414cdc2 in
a fresh clone. route-14 and eco1-4 rebuilt route-13's and eco1-3's
databases with the same checksums, and r2-route-6 rebuilt r2-trial-8's,
from synthesis on. Every level ended SIGNOFF PASS with the release bars and
passed every final report. They are release 1.3 (record release-1.3).

route-15, eco1-5, r2-route-7 and s150-trial-9 are the same command on
commit dfbdee3 in a fresh clone, the first build of the repaired ingest and
host port. The sign-off of each failed only the record, which was then written from its
layout, and passed in the checkout on that layout, except eco1-5, whose
cone ECO failed its goal of rerouted nets. eco1-6 carried the change as
one gate on route-15's database (record eco1).

route-16, eco1-7, r2-route-8 and s150-trial-10 are ``make signoff
SIGNOFF_FLAGS=--release`` on commit f43179d in a fresh clone. They
repeated the databases of route-15, eco1-6, r2-route-7 and s150-trial-9
by MD5, and the first three ended SIGNOFF PASS and passed every final
report. They are release 1.4 (record release-1.4).

A repair with global-route parasitics, outside the flow, brought the
trial-route WNS to -0.001 ns in place-2 and to -0.172 ns in place-3.

The runs of the speed grade ``goshenite_s150`` are listed in the following
table. Figures of placement are at the slow corner with the fitted
placement estimate and ideal clocks, those of the clock tree after its
repair with propagated clocks, and those of sign-off over both modes.

================ ================= ================ ================ ========= ======== ==== ============
Run              Stage reached     WNS (ns)         TNS (ns)         Hold (ns) Overflow DRC  Area (um2)
================ ================= ================ ================ ========= ======== ==== ============
s150-measure-1   route-14 timed    -0.623           -26.853          0.091     --       --   --
s150-rcfit-1     wire fit          --               --               --        --       --   --
s150-place-1     placement         -0.555           --               --        --       --   --
s150-place-2     placement         -0.273           --               --        --       --   --
s150-place-3     placement         -0.022 (-1.030)  -0.022           --        0        --   974,887
s150-cts-1       global route      0.117            0.000            0.081     0        --   --
s150-trial-1     GDS, sign-off     0.087            0.000            0.094     0        0    1,027,369
s150-trial-2     routing, stopped  --               --               --        --       --   --
s150-trial-3     repair, failed    --               --               --        --       --   --
s150-trial-4     repair, failed    --               --               --        --       --   --
s150-trial-5     GDS, sign-off     0.096            0.000            0.100     0        0    1,027,450
s150-trial-6     repair, failed    --               --               --        --       --   --
s150-trial-7     repair, stopped   --               --               --        --       --   --
s150-trial-8     repair, stopped   --               --               --        0        --   --
s150-trial-9     GDS, sign-off     0.129            0.000            0.036     0        0    1,027,325
================ ================= ================ ================ ========= ======== ==== ============

s150-measure-1 timed release 1.3's routed ``goshenite`` with the speed
grade's constraints and sign-off's extraction before its RTL (record
s150-measure-1). s150-rcfit-1 fitted the wire values on route-14 and
compared them with r2-route-5's (record s150-rcfit-1). s150-place-1 to
s150-place-3 placed the speed grade's three RTL versions, and the third is
the frozen RTL of commit 4ec0204 (record s150-place-3). s150-cts-1 built
its clock tree and routed it globally, and its row gives the figures after
the tree's repair (record s150-cts-1). s150-trial-1 took that database
through routing, the repair stage and the whole sign-off in the checkout,
which failed one clock buffer's fanout and the record, and its final
reports the site check on 21 input pins' antenna figures (record
s150-trial-1).
s150-trial-2 to s150-trial-7 cleared the fanout and tried to give the
ports ``goshenite``'s cells in the repair stage, which did not converge.
s150-trial-5 is the layout of the committed flow without the port cells,
which failed only the record and the site check, and whose figures were
then recorded (record s150-trial-7).
s150-trial-8 gave the ports their cells at the end of the tree stage, and
its repair stage stopped short of setup (record s150-trial-8).
s150-trial-9 is the speed grade's layout of the repaired RTL, in the clean
build of commit dfbdee3 (record release-1.4).

Floorplan
=========

The outline follows from the synthesis of place-3 (RANK 1). Buffers from
ABC are left out because the floorplan removes them, every flop is
counted as its scan twin, and each tied pin gets one tie cell.

The area at the floorplan is derived in the following table.

=================================== ======== ============
Part                                Count    Area (um2)
=================================== ======== ============
logic cells                                  240,648
flops as scan twins                 4,066    258,207
tie cells                           4,760    34,546
cells at the floorplan                       533,401
SRAM macros                         7        394,114
core L at 46 % utilization                   2,016,337
=================================== ======== ============

The core lies 10.08 um (21 sites) inside the die in x and 11.34 um (3
rows) in y, and as far inside the notch's edges. With the plan's 3 : 2
outline the core L area is (W - 20.16)(H - 22.68) - W H / 4. Solving for
46 % and rounding both sides up to an even number of sites and rows gives
the outline in the following table.

=================================== ============================
Figure                              Value
=================================== ============================
die                                 2,044.80 x 1,368.36 um
notch (north-east)                  x 1,022.40 to 2,044.80 um,
                                    y 684.18 to 1,368.36 um
core L area                         2,025,012 um2
utilization over the L              45.80 %
=================================== ============================

The plan's estimate of 502,000 um2 of cells gave about 1,980 x 1,320 um.
The synthesized cells take 533,401 um2, so the outline is 3 % to 4 %
larger on each side. At RANK 2 (place-2) they took 663,727 um2 and the
die was 2,181.12 x 1,459.08 um.

The macros are placed as listed in the following table. Each pin edge is
on a row boundary, and the channels are 139.86 um between pin edges.

=========== ====== ==================== ===================================
Instance    Orient Lower left (um)      Pins face
=========== ====== ==================== ===================================
snap_ram0   R0     (10.08, 1,288.98)    down, channel 1
snap_ram1   MX     (10.08, 1,084.76)    up, channel 1
snap_ram2   R0     (10.08, 1,005.48)    down, channel 2
snap_ram3   MX     (10.08, 801.26)      up, channel 2
cov_ram0    R0     (10.08, 672.84)      down, the corner
cov_ram1    R0     (431.52, 672.84)     down, the corner
proj_ram    R0     (1,249.92, 551.88)   down, the south-east arm
=========== ====== ==================== ===================================

Hard placement blockages cover the gaps between the backs of the strips,
and soft ones the middle of each channel, leaving 26.46 um beside each
pin row. The pins are on Metal3 at the west edge (115) and on the notch's
east-facing edge (71), and on Metal2 at the south edge (75).

The grid has Metal1 rails and TopMetal1 straps (2.2 um wide, 75.6 um
pitch) in the core, and Metal5 stripes (2 um wide, 16 um pitch) over every
SRAM, joined to the SRAMs' Metal4 supply pins and to TopMetal1. The
block's supply pins are the TopMetal1 straps. Nothing is drawn on
TopMetal2, so the kit's TM2.bR spacing rule holds by construction. The
notch holds no row, cell, wire or grid shape.
