============================
Goshenite-RFN design review
============================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading added cases SR-1 to
SR-4. The derivative ``goshenite_r2`` (plan, section Derivative
goshenite_r2) was reviewed in the same way before its design work, which
added items DR-9 to DR-11. Each finding below has its failing case, its
severity, the fix that the specification now contains, and the test or run
that covers it. Runs are named as in ``design.json`` (for example
``case=workload``), and runs of the derivative as in
``designs/goshenite_r2.json``. Item EC-1 is the change of level
``goshenite_eco1`` (interface, section Level goshenite_eco1), whose runs are
named as in ``designs/goshenite_eco1.json``. Items CT-1 to CT-9 come from
a reading of the clock-tree plan of ``goshenite_r2`` for release 1.3 (plan,
section Clock tree at RANK 2) before its first trial. They are covered by
the trials at the clock tree stage (run records r2-cts-1 to r2-cts-4) and
the full trials r2-trial-6 to r2-trial-8. The layout of the repaired RTL,
run r2-route-7, keeps that tree, passed every final report and, once its
record was written, sign-off.

Items DR-12 to DR-17 are the faults found in the plan of the speed grade
``goshenite_s150`` (plan, section Speed grade goshenite_s150), and items
SG-1 to SG-8 come from one further reading of its specification against
the requirements and the plan before its RTL was committed. That reading
timed release 1.3's routed ``goshenite`` itself and ran scratch copies of
the RTL on the bench to make its cases concrete. Runs of the speed grade
are named as in ``designs/goshenite_s150.json``.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Beats back to back. Bank A was released when group 33 started on it, so the ingest overwrote snapshots that the lanes still read for entries 132 to 135.
     - serious
     - A bank is released after the last read of group 33, and both halves of a snapshot are written together after beat 1.
     - assertion in snap_banks; entries 132 to 135 checked in ``case=backtoback``
   * - DR-2
     - The last burst of a stream, or an enabled burst before a disabled one. Entries 132 to 135 waited for a next group that never came, or came 2,176 cycles late.
     - serious
     - Holding registers drain in the four cycles after every group, the tracker starts on "burst written", and the cov RAM ping-pong advances on enabled bursts only.
     - ``case=dr_edges`` parts (a) and (b)
   * - DR-3
     - Beats back to back. Burst n+1 was accepted long before the lanes could start it, so its latency was about 5,500 cycles.
     - serious
     - Beat 127 is accepted only once the lanes are idle or have at most ten groups (640 cycles) of their current burst left.
     - ``case=backtoback`` latency_cycles; ``enable_sample_tb``
   * - DR-4
     - A host write to the subspace of the channel in step waited for the store, which backpressure can delay without limit. A fabric reset in that wait let a stale acknowledge end the next access.
     - serious
     - Host subspace writes go to the RAM after at most one tracker window and cancel the step's store. A new request waits for the acknowledge to be seen low, after a fabric reset too.
     - ``test=host_race``; ``test=fabric_reset``
   * - DR-5
     - An all-zero or rank-1 burst gave rsqrt(0) and stored a zero subspace, so every later burst passed unprojected.
     - serious
     - rsqrt(0) is defined, and a column below the floor stores nothing and sets FLOOR (see also SR-1).
     - ``case=dr_edges`` parts (c) and (d)
   * - DR-6
     - A saturated -2,048 whose conjugate is +2,048, from element 0 at -8+7j for 36 snapshots, 1 for 27, 0 for one, and element 1 at j times element 0 (k = 3).
     - moderate
     - Every 12-bit result saturates to plus or minus 2,047.
     - ``case=dr_edges`` part (e)
   * - DR-7
     - A fabric reset while the core waited for the RAM changed the address and data of the access.
     - moderate
     - The core captures address, data and direction when the synchronized request rises, and the fabric side loads no new payload while its reset is asserted.
     - ``test=fabric_reset``; ``host_cut_tb``
   * - DR-8
     - The area budget left out ties, hold cells and growth.
     - moderate
     - Ties and scan flops are counted at the floorplan, and growth is carried separately.
     - first synthesis and floorplan run records
   * - SR-1
     - A single interferer (every element +5 or -5) gives a rank-1 covariance. Column 2 fell below the floor, so the step stored nothing and the interferer was never nulled.
     - serious
     - At RANK 2 a column below the floor is replaced by a unit vector orthogonal to the usable one (plan, section Gram-Schmidt and the floor, rules 6 and 7), so column 1 still tracks the interferer. At RANK 1, the built size, the single column is usable and is stored.
     - ``case=dr_edges`` part (g), at RANK 1
   * - SR-2
     - A fabric reset asserted while the core's synchronizer held the request cleared the payload under the core's capture, so a wrong word could be written.
     - serious
     - Address, data, direction and read data sit in flops without reset, loaded only at the start of an access. The payload is never loaded while the fabric side is in reset, so a transfer that the bus completes during the reset is ignored.
     - ``test=fabric_reset``; ``test=core_reset``; ``host_cut_tb``
   * - SR-3
     - Software could not tell when a disabled channel had drained, so a subspace replaced in pieces could meet a load.
     - moderate
     - BUSY counts each channel's bursts in flight from the acceptance of beat 0, and the interface specifies the update sequence.
     - ``case=host``; ``enable_sample_tb``
   * - SR-4
     - The default fill after core reset could overwrite a host write accepted during the fill.
     - moderate
     - Subspace accesses wait with hreadyout low until the fill ends (256 cycles, within the stated wait bound).
     - ``test=core_reset``
   * - DR-9
     - The derivative's outline estimate of 640,000 um2 of cells was below its own sizing rule. The release's floorplan had 17.2 um2 per logic cell (524,694 um2 for 30,467), and RANK 2 adds 768 scan flops and about 7,600 other cells, so its 38,813 logic cells take about 668,000 um2 at that rate.
     - moderate
     - About 690,000 um2 of cells, giving about 2,210 x 1,470 um at 46%. The outline is derived from the derivative's synthesized netlist and frozen at its RTL freeze.
     - the derivative's first synthesis and its outline at 46%, run record r2-synth-place
   * - DR-10
     - Beats back to back at RANK 2. RANK 1 measured 3,522 cycles (2,888 and 634 at the admission gate), and RANK 2 adds about 624 MAC cycles before the last entry (256 in W, 48 in G, 320 in the projection), an estimate of about 4,150. The RANK 2 run reported 4,021 over three bursts back to back, so a later change of 300 cycles could pass it and break 4,400.
     - serious
     - The specification states the bound as 700 + 2,176 + the tracker's cycles to its last entry + the egress, at most 4,400 (plan, section Latency at RANK 2). The derivative's back-to-back run holds s_snap_tvalid high over at least eight enabled bursts, reports the largest latency and fails any burst over 4,400.
     - ``case=backtoback`` of the derivative, FIGURE latency_cycles against the locked goal
   * - DR-11
     - A read-address decode change for RANK 2 in the shared sequencer and register file would rebuild ``goshenite`` with a new netlist, so a chip library could hold two different views named ``goshenite``.
     - serious
     - RANK 2 changes live in generate branches on RANK or in module files of their own. CI compares the synthesized netlist of ``goshenite`` with the checksum of its current layout (route-15), leaving out attribute lines, which hold the checkout path and line numbers. A functional change that ``goshenite`` would need is a separate ECO job.
     - CI step ``make netlist-check``, seen to fail once on a netlist with one cell changed
   * - EC-1
     - A host write to channel c that arrives while the store window of a step on c is open waits for it and is granted in the step's last cycle, after the store has been made. ``goshenite`` sets CANCEL bit c, as it has since release 1.0.1, so software that reads it takes the previous subspace to stand where the step's new one was stored.
     - moderate
     - In ``goshenite_eco1`` the tracker tells the host registers of its last cycle, and a write granted in that cycle sets no CANCEL, in a floored step too. The shared RTL and testbench are kept, and the change is a patch applied to a copy of them.
     - ``test=host_race,case=single`` of ``goshenite_eco1``, whose writes to both columns wait for the store window, and which failed on the RTL of release 1.0.1 (``make eco1-test-released``, which CI runs on the unpatched RTL); the same run with the read probe, which sees the write at the macro in the cycle after the store; run R4 at RANK 2 (``make eco1-rank2``)
   * - CT-1
     - A register-file row gate (``sg13g2_slgcp_1``) driving a ``sg13g2_buf_16`` directly reaches about 160 ps at the slow corner, as the release's own comment in the tree script records.
     - serious
     - The row gate drives a ``sg13g2_buf_4`` beside it, which drives the row's ``sg13g2_buf_16``.
     - r2-cts-2 onwards; every clock pin in ``make final-clock-slew`` of r2-trial-6 and r2-trial-8
   * - CT-2
     - The leaf buffer is not a setting of ``set_cts_config``. Left to the tree builder it was ``sg13g2_buf_16`` in release 1.2, and ``CTS_ARGS`` replaces the flow's own flags.
     - serious
     - ``CTS_ARGS`` of ``goshenite_r2`` names ``sg13g2_buf_4`` as the sink clustering buffer and repeats the flow's flags and the cluster settings.
     - log line CTS-0051 ``Sink buffer is sg13g2_buf_4`` in r2-cts-1 to r2-cts-3; 430 leaf ``sg13g2_buf_4``
   * - CT-3
     - The tree builder clusters the 78 row-gate clock pins and the SRAM drivers as macro sinks in fours up to 1,569 um across, which a ``sg13g2_buf_8`` branch cannot drive within 150 ps.
     - serious
     - Macro sinks are clustered in eights within 100 um (``CLOCK_MACRO_CLUSTERING``).
     - clock pin slew at the clock tree stage, r2-cts-2 and r2-cts-3; sign-off clocks and electrical of r2-trial-6 and r2-trial-8
   * - CT-4
     - Smaller delay buffers ahead of an SRAM driver would break the 150 ps limit over the 400 um that the delay-buffer skip allows.
     - moderate
     - The balance buffers stayed ``sg13g2_buf_16`` (79 in r2-cts-2), so the skip is unchanged.
     - cell count by class in r2-cts-2 and r2-cts-3; SRAM driver inputs in sign-off of r2-trial-6 and r2-trial-8
   * - CT-5
     - A regional buffer of the lane gate fed over 700 to 800 um round the cov strip by one wire would exceed 150 ps.
     - serious
     - The lane gate's regional buffers are reached by a chain with a buffer every 300 um at most, below the cov strip and up the arm's east column.
     - r2-cts-2 onwards; sign-off of r2-trial-6 and r2-trial-8
   * - CT-6
     - The tree builder's balancing may not see the hand-built row nets, which have no estimate before the tree, and may rebuild them.
     - moderate
     - The row nets are given to ``set_cts_config -skip_nets``. Latency by gate is read at the clock tree stage and after routing.
     - no CTS-0010 line for a row net in r2-cts-2; latency by gate in r2-cts-2, r2-cts-3, r2-trial-6 and r2-trial-8
   * - CT-7
     - Fitted wire values set in one stage would be lost in the next, and the repair margins were set on the flow's values.
     - moderate
     - The fitted values are read by the flow's own loader at every stage from the tree on (``LAYER_PARASITICS_FILE``), and each stage logs FLW-0940. The margins are unchanged and judged by sign-off.
     - FLW-0940 in the logs of r2-trial-6 and r2-trial-8; its estimate against extraction in each repair round
   * - CT-8
     - Less padding before the SRAMs leaves fewer delay buffers to skip, so SRAM read setup and input hold can move.
     - moderate
     - The skip is unchanged. The SRAM clock lead is read at the clock tree stage.
     - FLW-0963 lines of r2-cts-3; SRAM setup and hold in sign-off of r2-trial-6 and r2-trial-8
   * - CT-9
     - Shift mode is sound, because every gate is open with ``scan_en`` high, but chains cross between row subtrees and tree-built neighbours, whose arrivals change.
     - minor
     - No change. Shift hold at the fast corner is judged by sign-off.
     - sign-off slack in mode ``shift`` of r2-trial-6 and r2-trial-8
   * - DR-12
     - A speed grade built by parameters in the shared modules would move the lines that the patch of ``goshenite_eco1`` matches, since that level is built by applying the patch to a copy of the RTL. The patch would then fail or apply at an offset, and the released ECO database would no longer rebuild. The netlist guard of DR-11 covered ``goshenite`` alone, so CI would not see it, and ``make signoff`` would fail hours in.
     - serious
     - The speed grade changes no file that another level elaborates. Its modules are its own files in ``rtl/s150/``, and CI checks the files of every level against release 1.4 and the synthesized netlists of all four levels, ``goshenite_eco1``'s after its patch, against the checksums of their layouts of the repaired RTL.
     - CI steps ``make release-guard`` and ``make netlist-check-release``, each seen to fail on a changed input (verification plan, section Released levels against release 1.4)
   * - DR-13
     - The plan kept ``goshenite``'s outline but gave no starting utilization for the speed grade. ``goshenite`` started at 45.35% over the L with 524,694 um2 of cells, the speed grade's registers add about 14,000 um2, and mapping for 6.666 ns can add more, while the requirements fix the start at 46%.
     - moderate
     - The starting utilization is measured on the floorplan of the first synthesis and must round to 46%, at most 46.5%. Above that, area is recovered in the level's RTL or mapping before its RTL freeze, and the outline stays.
     - the level's first synthesis and floorplan in a run record; the placement check of the flow
   * - DR-14
     - ``goshenite``'s back-to-back run measured 3,522 cycles, 2,888 plus 634 at the admission, where the admission allows 700. The speed grade adds cycles before the last projected entry, so its worst case is 3,588 plus that delta, and a bench that only reuses the released run falls at least 66 cycles short of it.
     - moderate
     - The speed grade's bench has a back-to-back run in which every last beat waits at the admission, reports the largest latency and fails any burst over 4,400. The specification states delta.
     - ``case=backtoback`` of ``goshenite_s150`` and its FIGURE latency_cycles against the locked goal
   * - DR-15
     - With a partial-sum stage the accumulate is one cycle later. If the preload read were also issued one cycle earlier, a reduction's preload would reach the accumulator in the cycle of the previous reduction's last term, one cycle before its own first partial sum, and both results would be wrong.
     - minor
     - The specification gives one cycle table for the MAC, with the preload's issue cycle, and the preload reaches the accumulator's input with the partial sums of the term that carries it. The bench checks that alignment in every run.
     - assertion ``preload_with_its_term`` of the speed grade in every run, seen to fail on a copy whose preload enters one cycle early
   * - DR-16
     - The plan let the grid change if a run showed a cause, but the TopMetal1 straps are the block's supply pins, so moving one changes the abstract and the chip's connection at ``goshenite``'s site.
     - minor
     - The straps stay where ``goshenite`` has them. At 1.125 times the power the static drop of 0.09% becomes about 0.10%, far within 3%.
     - ``make views-site`` of the level against ``goshenite`` (LEF differing only in the cell name), which fails in s150-trial-9 on antenna figures and obstructions and is open (plan, section Size, outline and floorplan); sign-off's IR check
   * - DR-17
     - The plan stated that every port's internal budget falls by 0.834 ns, but the ``h*`` ports are timed on ``fabric_clk``, which stays at 15 ns.
     - minor
     - The budgets are given by interface: ``s_snap_*`` 3.466 ns, ``m_proj_*`` 2.366 ns, ``h*`` 7.8 ns unchanged.
     - sign-off's port budgets in mode ``func``
   * - SG-1
     - The planned stage relieved the accumulate loop, which passes at 6.666 ns on route-14 (+0.127 ns), and left the multiply failing (operand_a to the ii product at -0.306 ns), while costing a cycle of latency and a tracking stage.
     - serious
     - The stage is kept and the work moved. Each product is registered as two 12 x 6 halves at c + 2, and the halves are added into the partial sums at c + 3, so the loop keeps its three-input sum and the multiply is split.
     - placed timing of the product, partial-sum and accumulator endpoints in run s150-place-2
   * - SG-2
     - The cycle of a projected entry's scaled covariance word was not given. Its path from the cov RAM's bank select into the MAC fails at 6.666 ns (-0.524 ns), and a word registered one cycle later without a new alignment breaks every entry from the second on (a scratch bench run of the review failed at burst 0, beat 0).
     - serious
     - The MAC registers the covariance words on arrival. The scaled word's cycle is stated against the entry's first term, it enters the preload stage of the entry's second term directly and is held if that term stalls, and the W line is three cycles deep.
     - assertion ``preload_with_its_term`` in every run, seen to fail on a copy whose covariance word comes one cycle late; placed timing of the covariance class in run s150-place-2
   * - SG-3
     - The read addresses of ports 0 and 1 one cycle ahead would follow the issue decision, which settles about 4.2 ns after the clock on route-14 and already fails into the issue fields (-0.222 ns), and then feed a 35-row decode. Placement of the first RTL showed the store start, which also followed the decision, into port 2's selects at -0.077 ns.
     - moderate
     - The candidate's addresses are presented whenever a candidate is offered, the term's fields and the covariance address load on the candidate, and only ``s0_valid`` follows the decision. The store starts from the sequencer's state, and an assertion checks that a term issues with it.
     - assertions ``addresses_agree`` and ``store_starts_on_issue`` in every run; placed timing of the selects in run s150-place-2
   * - SG-4
     - The specification cited a measured list of failing classes that it did not contain, and five of the failing classes (lanes, covariance rounding, multiply, ingest, egress) lie in shared modules that no speed-grade file covered.
     - moderate
     - Section Measured starting point gives the classes of run record s150-measure-1 with the cure of each. Classes of -0.3 ns or worse get an RTL change in the level's own files, and the rest are left to placement and repair at 6.666 ns, judged at placement.
     - run record s150-measure-1; runs s150-place-1 and s150-place-2
   * - SG-5
     - RANK 2 content was carried into a RANK 1 level. In particular the RANK 2 form of port 3's early address, ``N_BASE + below_q[0]``, ported unmasked, would read row ``P_ADDR`` after any floored step, because nothing clears ``below_q[0]``, and the next step would store a saturated subspace with FLOOR clear.
     - moderate
     - The specification describes the RANK 1 step only. Port 3's early address keeps the RANK mask of the released address register, so it reads the norm row.
     - assertion ``addresses_agree`` in every run; runs with floored bursts followed by normal ones (``case=dr_edges``)
   * - SG-6
     - The preload was said to reach the accumulator with a reduction's first partial sum, which is false for every projected entry, whose preload comes with its second term, so a check written from the sentence would fire on all 136 entries or be loosened until it missed a preload one term early.
     - minor
     - The preload reaches the accumulator at c + 4 of the term that carries it: the first term for Y, the second term and never the first for a projected entry.
     - assertion ``preload_with_its_term`` in every run, seen to fail on a copy whose preload enters one cycle early
   * - SG-7
     - Several figures were overstated or unnamed: about 1 ns of SRAM read margin where route-14 has +0.384 ns, an area estimate without the new pipeline registers, two latency bounds for one requirement, a nominal latency without a run, and no step length.
     - minor
     - Each figure is corrected or named: the SRAM margin from run record s150-measure-1, the area from the first synthesis, 4,400 cycles as the only bound at the port, the latency from the bench runs and the step length of about 816 cycles.
     - run record s150-measure-1; bench runs of the level
   * - SG-8
     - The scan chains were said to be those of ``goshenite``, but the level has more core flops, so a test program written for ``goshenite``'s chain lengths would shift the wrong number of cycles.
     - minor
     - The level's chain lengths are its own and are given in the integration notes from its layout.
     - the level's scan shift of its placed and final databases

Budgets
=======

The tracker step, the latency, the pin counts on each edge, the SRAM read
path, the register-file read and bypass path and the routing plan were
recomputed and close. The figures that runs now give are in the README.
