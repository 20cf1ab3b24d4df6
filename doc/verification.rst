===============================
Goshenite-RFN verification plan
===============================

.. sectnum::

Method
======

The reference model (``model/goshenite_model.py``) is a transaction model of
the whole block, written from the plan and the interface document. It is
bit-exact for every projected entry, the block exponent, the subspaces and
the status registers. ``model/gen_cases.py`` writes each test case into
``tests/cases/NAME/`` by driving the model with the same command stream that
it writes for the testbench. The files are generated, say so in their first
line, and are committed with the generator.

The testbench (``tb/goshenite_tb.sv``) replays a case, checks every output
beat and register read against it, and adds what the model cannot give:
timing bounds, backpressure, resets and races between the clocks.

Case files
==========

Each case has two files, read with ``$readmemh``. Every line of
``stim.hex`` is one command of 24 hex digits (96 bits), run in order. The
commands are listed in the following table.

== ================ ==================================================================
Op Name             Fields
== ================ ==================================================================
0  end              end of the case
1  beat             [91:76] idle cycles before the beat is offered, [68] tlast,
                    [67:64] tuser, [63:0] tdata; the next command waits for acceptance
2  host write       [75:64] address, [31:0] data; waits for an OKAY response
3  host read        [75:64] address, [63:32] mask, [31:0] expected value under the mask
4  wait bursts      [31:0] number of output bursts that must have ended
5  wait cycles      [31:0] core cycles
6  host poll        [75:64] address, [63:32] mask, [31:0] value; reads until equal
7  host error       [79:77] hsize, [76] write, [75:64] address; expects ERROR
== ================ ==================================================================

The op is in bits 95 to 92. Bits not named are 0. In op 7 the size and
direction fields lie inside the address field, so an ERROR case uses an
address whose bits 7 to 4 equal {hsize, write}.

Every line of ``expect.hex`` is one output beat of 20 hex digits (80 bits),
[72] tlast, [71:64] tuser and [63:0] tdata, in order. The first line of each
file is a comment that names the generator.

A host write to a subspace appears in a case only while no burst of that
channel is in flight, after a poll of BUSY, so that the model knows which
burst first uses it.

Runs
====

The testbench is built by Verilator and runs once for each entry of the
bench plusargs in ``design.json``, with ``+period_ns=7.5`` added last. Each
run replays one case and may wrap it in a reset or race sequence. The
options are listed in the following table.

============== ============================================== ========== =======================================
Plusarg        Values                                         Default    Function
============== ============================================== ========== =======================================
``+case``      workload, backtoback, single, dr_edges,        workload   case replayed from ``tests/cases/``
               malformed, host
``+test``      replay, core_reset, fabric_reset, both_resets, replay     sequence around the case
               host_race, scan_reset
``+access``    write, read, both                              write      accesses swept by ``fabric_reset``
``+ready``     high, random, held                             high       ``m_proj_tready`` pattern
``+seed``      integer                                        1          seed of the bench's own generators
``+fabric_ns`` real                                           15.0       ``fabric_clk`` period in ns
``+period_ns`` real                                           7.5        ``core_clk`` period in ns
============== ============================================== ========== =======================================

Checks in every run
-------------------

Every run makes the following checks, and a run that fails one prints
``BENCH FAIL`` and never ends with ``BENCH PASS``.

* Every output beat equals the next line of ``expect.hex``. After the last
  expected beat the run waits until 4,500 cycles after the last input beat,
  so that an extra burst is seen.
* Every host read, and every poll, reaches its expected value under its
  mask, and every op 7 access ends with a two-cycle ERROR.
* ``m_proj_tvalid`` never falls while a beat waits and the beat is held
  until it is taken. The bench's own ``s_snap`` source is held to the same
  rule.
* The AHB-Lite slave inserts wait states and ERROR responses only in the
  data phase of a served transfer, and every ERROR lasts exactly two cycles.
  The master inserts IDLE and BUSY cycles with ``hsel`` high at random,
  which the slave must ignore.
* ``s_snap_tready`` and ``m_proj_tvalid`` are low from the assertion of
  ``core_rst_n`` until two core cycles after its release. ``hreadyout`` is
  high and ``hresp`` OKAY from the assertion of ``fabric_rst_n`` until two
  fabric cycles after its release.
* Each output burst belongs to the next enabled and well-formed input burst,
  by channel. While ``m_proj_tready`` is held high, its last beat leaves at
  most 4,400 cycles after that input burst's beat 127 is accepted.
* A watchdog fails a run that makes no progress for 40,000 core cycles.

The replay runs of ``workload`` and ``backtoback`` with ``+ready=high``
print ``FIGURE burst_cycles N`` and ``FIGURE latency_cycles N``. The burst
figure is the mean interval between the last beats of output bursts 2 to
the last, and the latency figure is the largest latency of the run. In
``workload`` the burst figure must not exceed 2,176 cycles, and
``s_snap_tready`` must never hold back a beat, because the case offers
beats at the nominal rate.

Sequences
---------

The ``+test`` sequences add the following checks to the replay.

``host_race``
  The case's burst is held in mid-output by ``m_proj_tready`` low, so its
  step is between load and store. A write to that channel's subspace must
  end within the wait of the same write with the tracker idle, plus 16 core
  cycles rounded up to fabric cycles, plus one fabric cycle. After the step,
  CANCEL is set for the channel, the written entry reads back, and an entry
  that was not written keeps its previous value. Case reads of that
  channel's window and of CANCEL are skipped, because the race changes them.

``fabric_reset``
  While the case streams, ``fabric_rst_n`` is asserted for 30 ns at each
  core cycle of a write, in turn, until the write ends before the reset. The
  writes go to ENABLE, on channels that the case never uses, and to a
  subspace entry of such a channel. During the reset and the two cycles
  after it a stray write is presented, which must not land. The first
  access after release is taken at the third rising edge of ``fabric_clk``
  after release, the first at which the slave listens again, and must
  return ID. A read then finds either the old or the new value. With
  ``+access=read`` the swept access is a read of a subspace entry written
  beforehand, and every read that ends, and every read after the reset,
  must return that entry. ``+access=both`` runs the write sweep and then
  the read sweep.

``core_reset``
  With input and output bursts in flight, ``core_rst_n`` is asserted for
  60 ns at each core cycle of an access, in turn, with a source of random
  bursts running between resets. An access in flight ends with OKAY or
  ERROR, and an OKAY read returns the right value. After each reset every
  register and the subspaces read their reset values once the fill has
  ended. Accesses may end with ERROR after a core reset until one ends with
  OKAY. During a long reset every access ends with ERROR. The last reset is
  followed in its first cycles by beat 0 of ``single``, replayed from the
  start, and by a write to channel 15 row 15 (or the highest channel that
  ``single`` does not use), retried until it ends with OKAY. That entry must
  hold the written value after the fill.

``both_resets``
  Both resets are asserted together at their minimum lengths, first at
  time zero from a random state and then at several cycles of a write to
  ENABLE, in traffic. The case is then replayed from the start.

``scan_reset``
  ``scan_mode`` is held high and ``scan_en`` low. ``core_rst_n`` is released
  between two core edges, and ``s_snap_tready`` must be low before the next
  edge and high after it. ``fabric_rst_n`` is released between two fabric
  edges with an ID read already presented, and the slave must take it at
  the first edge and return ID. In function mode both checks fail, because
  the synchronizers add two edges. The port rules of every run then hold
  only up to the first edge after each release. The case is then replayed
  in scan mode.

Run list
--------

The runs of ``design.json`` are listed in the following table, with the
findings of the design review that each covers.

== ===================================================== ========================================= ======================
#  Plusargs                                              Adds                                      Covers
== ===================================================== ========================================= ======================
1  ``+case=workload``                                    nominal rate, figures, activity for power DR-1, DR-2
2  ``+case=backtoback``                                  source ahead of the lanes, figures        DR-1, DR-3
3  ``+case=single``                                      one burst followed by silence             DR-2
4  ``+case=dr_edges``                                    edge bursts and enable changes            DR-2, DR-5, DR-6, SR-1
5  ``+case=malformed +ready=random +seed=5               malformed bursts under random             ingest rules
   +fabric_ns=15.013``                                   backpressure
6  ``+case=host +fabric_ns=14.993``                      registers, sizes, safe update             SR-3
7  ``+case=workload +ready=random +seed=7                random backpressure                       output stalls
   +fabric_ns=15.007``
8  ``+case=dr_edges +ready=held +fabric_ns=15.029``      2,500-cycle stalls in every output burst  stalls through the
                                                                                                   pipeline
9  ``+test=core_reset +case=workload +fabric_ns=15.011`` core reset sweep and early access         SR-2, SR-4
10 ``+test=fabric_reset +access=both                     fabric reset sweep of writes, then reads  DR-4, DR-7, SR-2
   +case=workload +fabric_ns=15.017``
11 ``+test=both_resets +case=host +seed=11               random start, both resets                 SR-2, reset values
   +verilator+rand+reset+2 +verilator+seed+11``
12 ``+test=host_race +case=single``                      subspace write racing the tracker         DR-4
== ===================================================== ========================================= ======================

The ``fabric_clk`` periods other than 15.0 ns stay within 1% of it and let
the phase between the clocks drift through the reset sweeps. DR-8 is
covered by synthesis, not by the testbench.

The four-state simulation (``scripts/xprop.sh``) runs ``tb/xprop_tb.sv`` on
Icarus with the kit's cell and SRAM models. Both resets are applied, then
300 idle cycles and one burst pass, and the run fails if ``s_snap_tready``,
``m_proj_tvalid``, ``m_proj_tlast``, ``m_proj_tuser``, ``hreadyout`` or
``hresp`` is unknown at any rising edge from the second in reset onwards.

Further runs are made by the coverage and mutant checks only, because the
design's own bench holds its limit of twelve runs. They are listed in the
following table.

== ============================================================ =========================================
#  Bench and plusargs                                           Adds
== ============================================================ =========================================
13 ``rsqrt_tb``, ``+seed=1``                                    every seed index at every exponent
14 ``goshenite_tb``, ``+test=scan_reset +case=host``             reset release in scan mode
15 ``goshenite_tb``, ``+test=fabric_reset +access=read          fabric reset in each core cycle of a
   +case=workload +fabric_ns=15.023``                           window read
== ============================================================ =========================================

The normalization unit testbench (``tb/rsqrt_tb.sv``) drives the unit alone.
It computes the expected mantissa and exponent from the rule of the plan
(section Normalization unit), with each seed taken from its formula rather
than from a typed table. It checks zero, the ends of the input range, the
lowest, highest and a random norm of every seed index from 16 to 63 at
every exponent from 0 to 11, and 2,000 random norms, 3,734 calls in all.
Each result must arrive exactly 9 cycles after ``start``, with ``done``
high for one cycle.

Mutants and known weaknesses
============================

The mutant draw of ``signoff`` catches 30 of 30 mutants over all modules
and 16 of 20 in control logic (CI run of commit 49b9db4). Two earlier
survivors led to tests that now catch them: five bursts offered back to
back under held backpressure in ``case=dr_edges``, and a disabled burst at
the start of ``case=backtoback``, which shows a wrong beat-127 hold as
latency.

The survivors that remain are listed in the following table. No test
written from the specification at RANK 1 can see them.

========================================== ==============================================
Survivor                                   Why no run sees it
========================================== ==============================================
tracker weakest-row tracking (rule 7)      used only at RANK 2
tracker hazard on the preload read port    read port 2 carries no preload at RANK 1
tracker ``proj_en`` stuck at 1             extra projector reads inside the tracker's own
                                           window, invisible at the ports
``hrdata`` loaded during writes            AHB-Lite leaves read data undefined in a write
========================================== ==============================================

Code coverage
=============

The coverage check of ``signoff`` counts the lines and branches of the RTL
reached by all runs together, including those of the further benches, and
needs 90% of each. Points that no input can reach in the built
configuration are excluded in the sign-off configuration, each with its
reason. The exclusions are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Module
     - Points
     - Reason
   * - tracker_seq
     - ``ST_P``, ``ST_V``, ``ST_NV``, ``ST_NV_END`` and ``ST_QS`` items of
       both state cases, and the ``TAG_NV`` item
     - At RANK 1 ``ST_QF`` goes to ``ST_STORE``. ``ST_P`` is entered only
       from ``ST_QF`` at RANK 2 or from ``ST_QS``, and the other four states
       follow only from ``ST_P``. ``TAG_NV`` is set only by ``ST_NV`` terms.
   * - cmac
     - ``SHIFT8`` item of the preload shift
     - Only ``ST_V`` terms issue it. The issue flops have no reset, but no
       valid term uses a power-up value.
   * - host_regs
     - ``default`` item of the access state
     - The state takes six codes, and codes 6 and 7 are never assigned.

Some points that are unreachable at RANK 1 stay in the count, because an
exclusion matches source text, and their lines either carry a reachable
arm as well or repeat the text of reachable lines. They are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Module
     - Points
     - Why no run reaches them
   * - tracker_seq
     - branches nested in ``ST_P`` to ``ST_QS``, and the ``ST_NV_END``
       select of read port 3
     - states never entered at RANK 1
   * - tracker_seq
     - false arms of the comparisons with ``RANK - 1`` in ``ST_W``,
       ``ST_G``, ``ST_PROJ`` and ``ST_NORM``
     - ``part_q``, ``term_q`` and ``y_col_q`` are 0 wherever they are
       compared at RANK 1
   * - tracker_seq
     - hazards on read ports 1 and 2
     - at RANK 1 no reduction in flight writes an entry that these ports read
   * - tracker_seq
     - ``ST_NORM`` without an issue
     - its terms read only W, written long before
   * - tracker_seq
     - ``ST_IDLE`` without ``start``
     - the step clock opens in ``ST_IDLE`` only with ``start``, unless
       ``scan_en`` is high
   * - tracker_seq
     - ``default`` item of the step state
     - code 15 is never assigned
   * - host_regs
     - read of column 2 with ``column_exists`` high
     - at RANK 1 column 2 does not exist

At a release only the design's own twelve runs count. They missed most
seed indices of the normalization unit at first, so ``case=dr_edges`` ends
with 48 bursts on channel 6 whose amplitudes step from 4 to 4 x 2^0.25.
The column norm follows the fourth power of the amplitude and the block
shift takes out whole octaves, so these bursts give every seed index from
16 to 63. The case generator draws the noise again until the model gives
the wanted index, and checks that each burst after the first still nulls
the interferer. The figures are given in the following table, from
``--only coverage`` runs with and without the further benches, on the
cases, tests and exclusions of this section.

=============================== ============ ============
Runs                            Lines        Branches
=============================== ============ ============
all runs                        96.8%        93.2%
                                (1,103 of    (504 of
                                1,139)       541)
the design's own runs alone     96.8%        93.0%
                                (1,103 of    (503 of
                                1,139)       541)
=============================== ============ ============

Checks beside sign-off
======================

The sign-off command leaves some figures of the specification to the
project. ``make signoff`` runs the following checks after it, and fails if
any of them fails or cannot run.

=========================== ============================================== ==========================
Check                       Method                                         Target
=========================== ============================================== ==========================
utilization over the L      ``scripts/utilization.py`` on the final         reported
                            database, fill and diodes left out
register-file path group    ``scripts/regfile_paths.tcl`` on the final      reported at slow and fast
                            database with sign-off's parasitics
scan shift                  ``scripts/scan_shift.py`` on the final          every chain returns its
                            database, 40 ns in ``shift`` mode               pattern
four-state simulation       ``scripts/xprop.sh``                            no unknown output
=========================== ============================================== ==========================

The block is hardened flat, so its whole-block timing is the flat timing,
and sign-off's slack check already runs it in both modes at every corner.
The constraints set no clock-path slew limit, so no own clock slew check is
made. Sign-off's clocks check holds every clock pin to 150 ps at the typical
corner.

The register-file figures are read in a session with both corners loaded,
so the port budgets there take one mean clock arrival for both. The
group's own paths start and end at registers, and its worst hold path
gave the same slack as sign-off in route-2 (-0.027 ns). The results on the
repaired layout of route-3 (commit e4c9103) are given in the following
table.

=============================== ==============================
Check                           Result
=============================== ==============================
utilization over the L          51.21% (643,352 um2 of cells,
                                394,114 um2 of SRAMs)
register-file group, setup slow +0.295 ns
register-file group, hold fast  +0.111 ns
scan shift                      all 8 chains return their
                                pattern (13,466 shift cycles)
four-state simulation           passes
=============================== ==============================
