=================================
Goshenite-RFN interface
=================================

.. sectnum::

Overview
========

Goshenite-RFN has two AXI4-Stream ports on ``core_clk``, an AHB-Lite slave on
``fabric_clk``, two clocks, two resets and the scan ports. Every value that
a verification environment needs is given here or in the plan (Goshenite-RFN
interference spatial nuller, sections Number formats and rounding and
Tracker step). The level ``goshenite_r2`` differs only as given in section
Level goshenite_r2 at RANK 2, the level ``goshenite_eco1`` only as given
in section Level goshenite_eco1, and the level ``goshenite_s150`` only as
given in section Level goshenite_s150.

Ports
=====

The ports are listed in the following table. Directions are seen from the
block.

======================= === ===== ========== ==============================================
Port                    Dir Width Clock      Function
======================= === ===== ========== ==============================================
core_clk                in  1                core clock, 7.5 ns
core_rst_n              in  1                core reset, active low
fabric_clk              in  1                fabric clock, 15.0 ns
fabric_rst_n            in  1                fabric reset, active low
s_snap_tvalid           in  1     core_clk   snapshot beat valid
s_snap_tready           out 1     core_clk   snapshot beat accepted
s_snap_tdata            in  64    core_clk   eight elements, {imag[3:0], real[3:0]} each
s_snap_tuser            in  4     core_clk   channel
s_snap_tlast            in  1     core_clk   last beat of a burst
m_proj_tvalid           out 1     core_clk   projected beat valid
m_proj_tready           in  1     core_clk   projected beat accepted
m_proj_tdata            out 64    core_clk   two entries, {imag[15:0], real[15:0]} each
m_proj_tuser            out 8     core_clk   {channel[3:0], k[3:0]}
m_proj_tlast            out 1     core_clk   last beat of a burst (beat 67)
hsel                    in  1     fabric_clk AHB-Lite slave select
haddr                   in  12    fabric_clk byte address
htrans                  in  2     fabric_clk transfer type
hwrite                  in  1     fabric_clk write
hsize                   in  3     fabric_clk transfer size
hburst                  in  3     fabric_clk burst type (not used)
hprot                   in  4     fabric_clk protection (not used)
hwdata                  in  32    fabric_clk write data
hready                  in  1     fabric_clk previous transfer done
hreadyout               out 1     fabric_clk this slave's transfer done
hrdata                  out 32    fabric_clk read data
hresp                   out 1     fabric_clk 0 OKAY, 1 ERROR
scan_mode               in  1                scan test mode, 0 in function
scan_en                 in  1                scan shift enable, 0 in function
scan_in                 in  8                scan chain inputs
scan_out                out 8                scan chain outputs
======================= === ===== ========== ==============================================

A transfer on a stream takes place on a rising edge of ``core_clk`` where
valid and ready are both high. Both streams have a register slice at the
boundary, so ``s_snap_tready`` and every ``m_proj`` output come from flops,
and ``s_snap`` inputs and ``m_proj_tready`` land in flops.

Snapshot stream
===============

A burst is 128 beats of one channel. Beat 2 s holds elements 0 to 7 of
snapshot s and beat 2 s + 1 elements 8 to 15, element e of a beat in bits
8 e + 7 to 8 e. ``s_snap_tuser`` must be the same on every beat of a burst,
and ``s_snap_tlast`` must be high on beat 127 only. The block accepts a
burst in any of these cases:

* the channel is enabled, and the burst is projected and sent;
* the channel is disabled at beat 0, and the burst is accepted and discarded;
* the burst is malformed, and it is dropped (section Malformed bursts).

The stream may stall at any beat. ``s_snap_tready`` falls when both
snapshot banks are in use, and on beat 127 of a burst until the lanes are
idle or have at most ten groups (640 cycles) of their current burst left.

Malformed bursts
----------------

A burst is dropped when ``s_snap_tlast`` comes on a beat other than 127,
when beat 127 has no ``s_snap_tlast``, or when ``s_snap_tuser`` changes
within the burst. DROPS counts it. A drop is counted in DROPS, and ends
the burst's BUSY count, when the ingest takes the malformed beat, which
waits while both snapshot banks are in use. After a drop that was not
caused by an early ``s_snap_tlast``, beats are discarded up to and including
the next beat with ``s_snap_tlast``. A malformed beat that carries
``s_snap_tlast``, such as a change of ``s_snap_tuser`` on it, ends its burst
itself, so the next beat is beat 0. The next beat after a discard is beat 0
of a new burst. A dropped burst leaves no output, and its channel's
subspace is unchanged.

Projected stream
================

Each enabled burst gives 68 beats. Beat b carries entry 2 b in bits 31 to 0
and entry 2 b + 1 in bits 63 to 32. ``m_proj_tuser`` is {channel, k} on every
beat of the burst, and ``m_proj_tlast`` is high on beat 67. Bursts leave in
the order in which their last beats were accepted. ``m_proj_tvalid`` never
falls while a beat waits, and the beat's data is held until it is taken.

The value of every entry is defined in the plan (Goshenite-RFN interference
spatial nuller, section Tracker step). The last beat of a burst leaves at
most 4,400 cycles after that burst's last snapshot beat is accepted, while
``m_proj_tready`` is held high.

Host port
=========

The slave follows AHB-Lite. A transfer is taken on a rising edge of
``fabric_clk`` where ``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE
and BUSY transfers get a zero-wait OKAY. ``hburst`` and ``hprot`` are
ignored, so a burst is served as single transfers. Only word transfers
(``hsize`` = 2) are served. Any other size ends with a two-cycle ERROR
response, and nothing is written. ``haddr[1:0]`` is ignored.

Each served transfer crosses into the core domain and back, with
``hreadyout`` low until it ends. An access to a register takes about eight
fabric cycles. An access to the subspace window waits in addition for the
projector RAM, at most one 16-cycle tracker window, or the 256-cycle fill
after core reset.

Read data
---------

``hrdata`` takes the value of a read in the last cycle of its data phase,
where ``hreadyout`` is high and ``hresp`` is OKAY, and holds it until the
next read ends with OKAY. Writes, ERROR responses, IDLE and BUSY transfers
and the resets of both domains leave it unchanged, so after a write
``hrdata`` still shows the data of the last read. Its flops have no reset,
and its value is undefined until the first read after power-up ends.

Register map
------------

The registers are listed in the following table. Addresses are byte
addresses. Unlisted addresses below 0x800 read 0 and ignore writes.

======= ======= ====== ========== ==========================================================
Address Name    Access Reset      Function
======= ======= ====== ========== ==========================================================
0x000   ID      RO     0x52464E01 block identifier, bits 3 to 0 are RANK (1)
0x004   ENABLE  RW     0x0000FFFF bit c enables channel c
0x008   BUSY    RO     0          bit c is set while a burst of channel c is in flight
0x00C   FLOOR   RW1C   0          bit c set when a step on c found no usable column
0x010   CANCEL  RW1C   0          bit c set when a host write cancelled a store on c
0x014   DROPS   RW     0          bits 15 to 0 count dropped bursts, saturating at 65,535;
                                  any write clears the count
0x018   STATUS  RO     1          bit 0 is set while the projector RAM fill runs
======= ======= ====== ========== ==========================================================

Bits not named in the table read 0 and ignore writes.

Subspace window
---------------

Addresses 0x800 to 0xFFF give the subspaces of all channels. Address bits
10 to 2 are {channel[3:0], row[3:0], column}, where column 0 is the first
column and 1 the second. A read returns {8'b0, imag[11:0], real[11:0]} of
that entry. A write sets the entry from ``hwdata[23:0]`` and ignores bits 31
to 24. Every 12-bit part, -2,048 included, is used as written. At RANK = 1 the second column reads 0 and ignores writes.

A write takes effect on the projector RAM, and the tracker uses it from its
next load of that channel. After core reset, and once the fill has ended,
every channel's subspace reads as U = [e0, e1] (plan, section Subspace
format).

Busy and the safe update sequence
---------------------------------

BUSY bit c counts from the acceptance of beat 0 of an enabled burst of
channel c until that burst's step ends, or until it is dropped. To replace a
channel's subspace, software clears the channel's ENABLE bit, waits for its
BUSY bit to read 0, writes all entries, and sets the ENABLE bit again. The
written subspace is then used by the channel's next burst.

Outcomes where requests meet
============================

The outcome of every case in which two requests meet on one address or
resource is given in the following table. A register write acts in one core
cycle within its data phase, so its order against a core event in that time
is free, and the table gives the outcome where both fall in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ingest writes a bank while the lanes read it
     - never happens; a bank is written only after the lanes' last read of group 33 on it
   * - lanes write a cov RAM the tracker still reads
     - never happens; the lanes wait for the tracker's release
   * - tracker load or store window and a host access to the subspace window
     - the tracker goes first; the host waits for the window
   * - host write to channel c after the step on c started its load and before its store
     - the store of that step is cancelled, CANCEL bit c is set, and the host's entries and the rest of the previous subspace stand; the projected burst is still sent
   * - host write to channel c before the load, or after the step's last cycle
     - no cancel; a write before the load is used by the step, whose store then replaces it, and a later one stands
   * - host write to channel c in the step's last cycle, the first cycle after the store window
     - the store has been made and the write stands; a write that waited for the store window is granted in this cycle. CANCEL bit c is set in release 1.0.1 and in ``goshenite_r2``, and is not set in ``goshenite_eco1`` (section Level goshenite_eco1)
   * - host write to ENABLE in the cycle of beat 0
     - beat 0 sees the previous value
   * - FLOOR set in the cycle of a host clear of FLOOR
     - the bit is set
   * - CANCEL set in the cycle of a host clear of CANCEL
     - never happens. The set is made by a subspace window write in the cycle that it is granted, and the clear by a register write in the cycle that it is decoded, and host accesses never overlap. A clear after the write finds the bit set and clears it
   * - a drop in the cycle of a DROPS write
     - DROPS reads 1 afterwards
   * - BUSY increment and decrement of one channel in one cycle
     - BUSY count unchanged
   * - AHB access while the core is in reset
     - ERROR, nothing performed
   * - AHB access in flight when core reset asserts
     - OKAY if the acknowledge was seen first, else ERROR; any effect is cleared by the reset or the fill
   * - AHB access in flight when fabric reset asserts
     - no response; the core performs it completely or not at all, with the address and data that were sent
   * - two host accesses
     - never overlap; the next is taken only after the acknowledge of the last is seen low

Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain. No port accepts a transfer while the
logic behind it is in reset.

The effect of each reset is given in the following table.

============= ====================================================================================
Reset         Effect
============= ====================================================================================
core_rst_n    Bursts in flight are discarded, so a projected burst can end without its last beat.
              ``s_snap_tready`` and ``m_proj_tvalid`` are low from assertion until two core
              cycles after release. Registers return to their reset values, and the projector
              RAM is filled with the default subspaces in the 256 cycles after release, with
              STATUS bit 0 set. Host accesses end with ERROR while the core is in reset. The
              fabric side keeps running.
fabric_rst_n  The AHB slave returns to idle with ``hreadyout`` high and ``hresp`` OKAY, and
              ignores the bus, transfers completed during the reset included, until two
              fabric cycles after release. The core keeps running and
              keeps its registers. The first access after release waits until the acknowledge
              of any earlier access is seen low.
============= ====================================================================================

The minimum lengths are listed in the following table. Each covers its own
synchronizer and the far side of the handshake that it clears.

============= ================= =========================================================
Reset         Minimum low time  Covers
============= ================= =========================================================
core_rst_n    60 ns             four fabric cycles, so that the fabric side sees the
                                core in reset and drops any request before the core's
                                request synchronizer leaves reset
fabric_rst_n  30 ns             two fabric cycles, the fabric reset synchronizer
============= ================= =========================================================

Scan
====

In ``shift`` mode ``scan_mode`` and ``scan_en`` are high and both clocks run
at 40 ns. Chains 0 to 6 hold the ``core_clk`` flops and chain 7 the
``fabric_clk`` flops. In ``func`` mode both scan inputs are low. The chain
lengths are given in the integration notes.

Level goshenite_r2 at RANK 2
============================

The level ``goshenite_r2`` is the RTL of ``goshenite`` built with RANK = 2
(plan, section Derivative goshenite_r2). Its ports, port names, widths,
clocks, resets, modes, port timing and register map are those of
``goshenite``, and every section above holds for it except as given here.
The latency bound of 4,400 cycles is unchanged, and its parts at RANK 2 are
derived in the plan (section Latency at RANK 2).

The differences are listed in the following table.

=============================== ============================ ==============================
Item                            ``goshenite``                ``goshenite_r2``
=============================== ============================ ==============================
top module and cell name        ``goshenite``                ``goshenite_r2``
RANK                            1                            2
ID reset value                  0x52464E01                   0x52464E02
columns of a subspace           one (column 0)               two (columns 0 and 1)
window column 1                 reads 0, ignores writes      second column of the subspace
subspace after core reset       e0                           [e0, e1]
host write that cancels a store column 0 only                either column
=============================== ============================ ==============================

Subspace window at RANK 2
-------------------------

The entry of channel c, row r and column b is at byte address
0x800 + 0x80 c + 8 r + 4 b (channel 3, row 5, column 1 is at 0x9AC). Column
0 of the window is column 1 of U in the plan, and column 1 is column 2. Both
entries of a row are one projector word, at address 16 c + r, with column 0
in bits 23 to 0 and column 1 in bits 47 to 24.

The outcome of each access is given in the following table.

====== ====== ================================ ================================
Column Access RANK 1                           RANK 2
====== ====== ================================ ================================
0      read   {8'b0, word bits 23 to 0}        {8'b0, word bits 23 to 0}
0      write  word bits 23 to 0 from           word bits 23 to 0 from
              ``hwdata[23:0]``                 ``hwdata[23:0]``
1      read   0                                {8'b0, word bits 47 to 24}
1      write  nothing is written, and          word bits 47 to 24 from
              CANCEL is never set              ``hwdata[23:0]``
====== ====== ================================ ================================

A write changes its own column only, because the projector RAM's bit mask
is set to that column, so the other entry of the word keeps its value. At
RANK 1 an access to column 1 still waits for the projector RAM and ends with
OKAY.

After core reset, once STATUS bit 0 reads 0, the window of every channel c
reads as in the following table.

===================== ================= ==========
Address               Entry             Read value
===================== ================= ==========
0x800 + 0x80 c        row 0, column 0   0x000007FF
0x80C + 0x80 c        row 1, column 1   0x000007FF
any other             other entries     0
===================== ================= ==========

Host writes during a step at RANK 2
-----------------------------------

The tracker holds the projector RAM during the load of a step, from the
cycle after it takes the burst until it has read all 16 rows, and during
the store, from the cycle before its first write until its last write,
which writes both columns of all 16 rows. A host access waits
while the RAM is held, so no host write falls inside either window.

The outcome of a host write to either column of channel c, against a step
on channel c, is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Write granted
     - Outcome
   * - before the load window
     - the load reads the written entry, and the step uses it; no cancel
   * - after the load window, up to the cycle before the store window opens
     - the store of both columns is cancelled; CANCEL bit c is set; the written entry and every other entry of the previous subspace stand
   * - in the step's last cycle, the first after the store window
     - the store has been made and the write stands; CANCEL bit c is set as well
   * - after the step's last cycle
     - the write stands; no cancel
   * - to a channel other than the step's
     - the write stands, and the next load of that channel uses it; no cancel

A write after the load never changes the step's own projected burst, which
is sent in full. If the step is also floored, both FLOOR bit c and CANCEL
bit c are set, and nothing is stored. A write to channel c that arrives
while the store window is open is granted in the step's last cycle, so it
sets CANCEL bit c although no store was dropped.

A host read of channel c returns the previous entry when it is granted
before the store window, and the stored entry when it is granted after it.
A read never sees part of a store.

The order of a host write and a step on the same channel is free, because
software cannot see the cycle in which the tracker takes a burst. The write
is then used by the step, cancels its store, or stands after it, as the
table gives. The safe update sequence (section Busy and the safe update
sequence) avoids every one of these cases.

Floor and status at RANK 2
--------------------------

At RANK 2 every rule of the plan's section Gram-Schmidt and the floor
applies. The outcome of a step at the registers is given in the following
table, where n_1 and n_2 are the squared norms of the columns of W and F is
16.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Step
     - FLOOR c
     - Window of channel c after the step
   * - n_1 >= F, residual usable
     - unchanged
     - column 0 holds Q_f from W column 1, and column 1 Q_s from the residual of W column 2
   * - n_1 < F <= n_2 (rule 2)
     - unchanged
     - column 0 holds Q_f from W column 2, and column 1 Q_s from the residual of W column 1 or, if that is not usable, of the unit vector of rule 7
   * - residual not usable (rule 7)
     - unchanged
     - column 0 holds Q_f, and column 1 Q_s from the residual of 2,047 e_m
   * - n_1 < F and n_2 < F (rule 1), or the unit vector of rule 7 not usable either
     - set
     - nothing is stored, and both columns keep their previous values

No register shows that rule 2 or rule 7 was applied. It can be seen only in
the stored entries. A floored step still sends its projected burst, because
the projection comes before Gram-Schmidt, and its BUSY count ends with the
step as at RANK 1.

Level goshenite_eco1
====================

The level ``goshenite_eco1`` is ``goshenite`` at RANK 1 with one functional
change, made as an ECO on the released layout. Its ports, clocks, resets,
modes, port timing and register map are those of ``goshenite``, and every
section above holds for it except for a host write granted in the last
cycle of a step on the written channel.

The last cycle of a step is the cycle after the last store row is written,
or for a floored step the cycle in which the step ends without a store. The
tracker no longer holds the projector RAM in that cycle, so a window access
that waited for the store window is granted in it. A floored step has no
store window, and the tracker holds the RAM only for its load, so no access
waits into the last cycle of a floored step. A write is granted there only
when it reaches the RAM in that cycle. In ``goshenite_eco1`` a
write granted in that cycle never sets CANCEL, because the store has
already been made or, in a floored step, was never to be made.

The outcome of a host write to channel c against a step on channel c is
given for each level in the following table. Release 1.0.1 is that of
``goshenite``, and ``goshenite_r2`` keeps its outcomes at RANK 2.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Write granted
     - Release 1.0.1 and ``goshenite_r2``
     - ``goshenite_eco1``
   * - after the load window, up to the cycle before the store window opens
     - the store is cancelled, CANCEL bit c is set, and the written entry and the rest of the previous subspace stand
     - as in release 1.0.1
   * - in the step's last cycle, after waiting for the store window
     - the store has been made and the write stands; CANCEL bit c is set
     - the store has been made and the write stands; CANCEL bit c is not set
   * - in the last cycle of a floored step
     - nothing is stored and the write stands; FLOOR bit c and CANCEL bit c are set
     - nothing is stored and the write stands; FLOOR bit c is set, and CANCEL bit c is not
   * - after the step's last cycle
     - the write stands; no cancel
     - as in release 1.0.1
   * - to column 1, at any time
     - nothing is written and there is no cancel in release 1.0.1; in ``goshenite_r2`` column 1 is written and takes the outcome of column 0 above
     - nothing is written; no cancel

A write granted in a floored step before its last cycle still sets CANCEL
bit c at every level, although such a step stores nothing. The step's
projected burst is sent in full in every case.

Level goshenite_s150
====================

The level ``goshenite_s150`` is ``goshenite`` at RANK 1 with a core clock of
150 MHz. Its ports, port names, widths, directions, resets, modes and
register map, the ID value included, are those of ``goshenite``, and every
section above holds for it except for the figures given here. Host writes
during a step have the outcomes of release 1.0.1, as in ``goshenite``.
Nothing changes at the ports but the clock period and the port timing
that follows from it.

The changed figures are given in the following table.

=================================== ================= =====================
Figure                              ``goshenite``     ``goshenite_s150``
=================================== ================= =====================
``core_clk`` period in ``func``     7.5 ns            6.666 ns
``fabric_clk`` period in ``func``   15.0 ns           15.0 ns
``s_snap_*`` internal budget        4.3 ns            3.466 ns
``m_proj_*`` internal budget        3.2 ns            2.366 ns
``h*`` internal budget              7.8 ns            7.8 ns
burst period                        2,176 cycles,     2,176 cycles,
                                    16.3 us           14.5 us
latency at the nominal rate         2,888 cycles      2,959 cycles
latency, required                   4,400 cycles      4,400 cycles
=================================== ================= =====================

The input and output delays in ns are those of ``goshenite``, so a source
or sink on ``s_snap_*`` or ``m_proj_*`` sees the same 3.0 ns and 4.1 ns
windows within the shorter period. Both streams still have a register
slice at the boundary. The tracker presents its projected entries 71
cycles later in a step than ``goshenite`` does (plan, section Latency at
150 MHz), so a burst's projected beats leave 71 cycles later. The minimum
reset low times of section Resets hold unchanged, because they are set by
the fabric clock. The scan chains keep their ports and their split by
clock, but the level has more core flops, so its chain lengths are its
own (integration notes, section goshenite_s150).
