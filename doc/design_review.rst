=============
Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Each fault below was shown
with a failing case, and the plan was fixed. Rows R1 to R11 come from the
review of the first plan, and rows S1 to S6 from the review of the fixed
plan. Rows M1 to M4 are the counterexamples that the protocol models found
in the channel state protocol before the scheduler was written. No
requirement was eased. The register file revision was reviewed in the same
way before its RTL was written (see Register file revision).

Tests are named by the testbench run's plusarg (for example ``+inject``), by
the protocol models in ``model/murphi`` (the message model and the pipeline
model), by the assertions in ``eng_sched``, and by flow runs recorded in
``runs/``. Coverage that is only partial says what is missing.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The lanes and the accumulators switched channel in the same cycle,
       although they are four stages apart. The last groups of one channel
       were added into the next channel's sums, and the residues followed
       them, so nothing was flagged.
     - high
     - The switch travels down the pipeline with the samples, and each stage
       switches when the next channel's first group reaches it.
     - ``+workload`` with all 32 channels at distinct Doppler, every record
       bit-exact against the model, and the assertion that each committed
       run accumulated exactly 1,024 / ``LANES`` cycles of its own samples.
       Pipeline model (stage ownership). Partial at the ports: no cycle by
       cycle check, a group added to the wrong channel is seen only through
       the records.
   * - R2
     - The residue correction used the carry-out alone. Accumulator 5 plus
       sum -1 gives 4 with carry-out 1, the residue path gives 0, and each
       negative addend or NCO step was a false mismatch.
     - high
     - The correction is the signed overflow (carry-out less the addend's
       sign) times 2\ :sup:`24` mod 3 or 2\ :sup:`32` mod 7. The steps and
       their residues are computed when a run takes its rates.
     - ``+workload`` with positive and negative Doppler and CNT_MISMATCH 0,
       ``+rates`` with negative rates. Sums cross zero in every run. Partial:
       sums crossing +-2\ :sup:`23` are not reached (about 700,000 samples).
   * - R3
     - A rate written between a run's take and its commit was lost when the
       commit cleared the pending flag, and a replay could take a newer rate
       than its run.
     - high
     - The take copies the rates into the run's held rates and clears the
       flag at once. A later write sets it again, and a replay uses the held
       rates.
     - ``+rates`` with writes during a run, during a replay and on either
       side of a take, records compared with the model. Message model.
   * - R4
     - Sixteen state words per copy could not be reloaded within 16 cycles
       (the last word was registered at edge 17) and did not fit 512 words
       above four lanes.
     - high
     - A copy is 7 words, lane words first and accumulators last, and the
       replay's first ring read follows the fourth lane word. The replay's
       first group enters L1 13 cycles after the registered mismatch at four
       lanes, 16 at eight.
     - Assertion of at most 16 cycles from the registered mismatch to the
       replay's first group in L1, in every run with a replay (``+inject``,
       ``+late``, ``+overrun``, ``+reset_hclk``). Pipeline model. Partial at
       the ports: ``+late`` measures the delay only approximately (19 cycles
       beyond the flip against 16 plus 8 of pipeline).
   * - R5
     - The engine's root clock gate also stopped the ring's port 0 and the
       segment tracking, so a channel enabled mid-segment correlated 480
       stale samples.
     - medium
     - ``ring_writer`` and the rings' port 0 stay on the ungated branch.
     - ``+idle`` with both engine clocks stopped, then one channel enabled
       mid-segment and its first record compared with the model.
   * - R6
     - A channel's first run after enable loads its configuration registers,
       but its replay loaded C, which the channel had not written (random
       contents or an old PRN's state).
     - high
     - A restarted channel keeps the configuration registers as its source
       until its first commit, and a replay or skip loads from its run's
       source.
     - ``+inject`` on a channel's first run after enable, on a fresh block
       and after a PRN change. ``+restart``. Message model (no load returns
       a copy that was never written).
   * - R7
     - With one staging slot, channel X's record still waiting for X's
       commit had nowhere to go when channel Y's epoch fell just after the
       switch, and one record was lost without being counted.
     - medium
     - ``dump_stage`` has two slots tagged by run, and an abort discards only
       the slot of the run it aborts.
     - ``+late`` with X's epoch at sample 1020 and Y's at sample 1, both
       records checked. ``+backpressure`` with received and dropped records
       adding up to those produced.
   * - R8
     - A reset of the sample domain alone made the core see a false toggle
       and write a stray word, and left a silent gap in the sample
       timeline. Handshake crossings had no rule for a reset of one side.
     - medium
     - The core sees the sample reset through a synchronizer, ignores the
       flag during it and re-references at the release. The segment in
       progress is lost, flagged, counted and raises the interrupt. The
       register handshake uses levels, and each crossing is re-referenced
       when either side leaves reset.
     - ``+reset_smp``, ``+reset_core`` and ``+reset_hclk`` in mid-traffic,
       each with an access in the first cycle after the release, and LOST
       in each enabled channel's next record. Partial: a stray ring write
       is detected only through the record data.
   * - R9
     - W was written before the last comparison. When the replay was refused
       because the ring had moved on, W held a failed or torn state with
       valid check bits.
     - medium
     - W and then C are written only after the last comparison and the
       write-back check of every word have passed. A failed run writes
       nothing.
     - ``+overrun`` with mismatches late in runs while the engine falls
       behind, and the records after the skips compared with the model.
       Message model.
   * - R10
     - The macro column did not fit the outline height with realistic
       channels, port 0's side pins faced the die edge with no gap, and the
       SRAM read registers had no room beside the ``dout1`` pins.
     - high
     - The column budget is three macros, two channels of at least 40 um and
       two edge strips of at least 30 um, 1,390 um in all, with 20 um side
       gaps and rows in the channels for the read registers. The arrangement
       is revisited if the 45% outline falls below the column.
     - ``scripts/check_floorplan.tcl`` on every placed database (keep-outs,
       gaps, pin sides, macro orientation), passing in place-3 with strips of
       84 and 101 um and channels of 87 and 108 um; the layout picture and the
       congestion map of place-3. The congestion map shows overflow at the
       port 1 pin edges of both ``u_state.u_lo`` macros. In place-5b the
       channels are 149 um with soft blockages and the worst tiles are still
       at their inner corners (runs/place-5.rst). The column was then given
       up: since place-10 the six macros stand in two rows of three, 5 to 9
       placement rows from the core's north and south edges, with each row's
       read data facing the band of logic between them and the pins over
       the rows' gaps (runs/place-10.rst). ``check_floorplan`` holds that
       arrangement on every placed database and fails on its bad inputs in
       ``make test``; route-7's global routes after the tree have no
       overflow (runs/route-7.rst).
   * - R11
     - The 45% utilization was undefined against the tool's figure (81% with
       the macros), and taps, buffers and repair would add 7 to 10 points
       after sizing on logic alone.
     - medium
     - Utilization is standard-cell area over the core less the macros, on
       the placed and repaired database before CTS, 45% at RTL freeze, and
       the die area is locked from it.
     - The floorplan check prints this figure on every placed database, and
       ``make metrics`` holds it to 44 to 46%. The first outlines were set
       by routing, not by this rule: 34.4% in place-5b, because 47.8%
       (place-3) and 39.5% (place-5a) overflowed. The 45% outline
       (2,391.48 x 1,708.52 um, locked as ``die_area_um2`` at most
       4,100,000 um2) routes since place-10; route-7 places at 45.61%
       (``make metrics`` in its sign-off steps) on the RTL frozen at
       f7381d3 with the later changes that the README lists.
   * - S1
     - A record gave only the epoch count, so software could not tell in
       which sample an epoch fell, nor relate records to time after a skip.
     - medium
     - Records carry the segment count and the epoch's sample index, and
       SEGMENT gives the current count.
     - ``+workload`` with the segment count and sample index of each record
       compared with the model. ``+reset_smp``.
   * - S2
     - ENABLE written to 0 and back to 1 within one segment was not seen
       by the scheduler, so the channel went on with its old state and PRN
       instead of restarting.
     - high
     - A write of ENABLE from 0 to 1 latches a restart, which the scheduler
       takes at the channel's next segment and loads the configuration
       registers. A write of 0 clears a restart not yet taken.
     - ``+restart`` with a disable and enable inside one segment and a PRN
       change, the FIRST record compared with the model. Message model.
   * - S3
     - A skipped segment left the channel's phases and epoch count where
       they were, so after an overrun the channel lagged the signal by 1,024
       samples and nothing in its records showed it.
     - high
     - A skip advances carrier phase, code phase, chip index and epoch count
       by 1,024 samples at the channel's rates without accumulating. An
       epoch in the skipped segment gives no record and clears the sums, and
       the next record carries LOST.
     - ``+overrun`` and ``+reset_smp`` with the records after each skip
       compared with the model, and ``+skip_at_epoch`` with an epoch at the
       skipped segment's first sample.
   * - S4
     - The next channel took its pending rates and cleared the flag, then a
       late mismatch of the previous channel aborted it. Its rerun loaded the
       old rates from W, and the update was lost.
     - high
     - Each run holds the rates it took until it commits, with separate
       storage for the finishing channel and the next one. A replay or
       rerun uses the held rates of the run it repeats.
     - ``+late`` with a rate taken by the next channel before a mismatch in
       the last run cycle, for each residue target. ``+rates``. Pipeline
       model.
   * - S5
     - An upset in the write-back buffer after the last comparison was
       encoded into W and C with valid check bits. The residues were
       recomputed from the loaded values, so no later comparison could see
       it.
     - high
     - The residues are stored with the state in W and C and carried through
       the load and write-back buffers. All seven write-back words are
       checked against them before W is written, and a difference aborts
       and replays the run.
     - ``+inject`` with target 7 (write-back IP value), and targets 3 to 6
       for the stored words. Message model.
   * - S6
     - The closing sum at an epoch that falls between two lanes of one
       cycle.
     - not graded
     - The specification compares the closed sums in C.
     - ``+closed_sum_epoch``, a bench run that injects an
       error into a closed sum at an epoch between lanes and shows the
       replay. Partial: the flip is placed by run cycle, and which residue
       register it reaches is not seen at the ports.
   * - M1
     - An overrun turned a channel's run into a skip whose W and C writes
       were still pending. The channel was dispatched again for the next
       segment, and its prefetch read a W that the skip had not yet written
       (or that had never been written).
     - high
     - No run is dispatched for a channel that has a run or a skip in
       flight, and its prefetch waits for that channel's W and C writes.
     - Message model, which fails with the interlock removed. ``+overrun``.
   * - M2
     - A rate was taken by a run that the overrun then aborted. The skip
       loaded the old rates from W and committed them, and the update was
       lost.
     - high
     - A skip uses the rates held by the channel's aborted run in that
       segment, or else the state's own rates, and never takes pending
       rates.
     - Message model. Partial: ``+overrun`` writes no rate during the
       overrun.
   * - M3
     - An uncorrectable W word found after the run's first sample had been
       issued reloaded the load buffer from C in place, and the first sample
       reached L1 without its state.
     - high
     - An uncorrectable W word found before the first sample is issued
       reloads from C and delays the run by up to about 9 cycles. One found
       later aborts the run like a mismatch. Either is one failure.
     - Pipeline model. ``+inject`` with targets 4 and 6. Partial: the bench
       flips only words read before the first sample, so the abort path is
       covered by the model alone.
   * - M4
     - The first ring read of a run was issued after 3 lane words, and the
       first sample reached L1 while the fourth was still being read.
     - high
     - The first ring read waits until 4 lane words are registered.
     - Pipeline model. Every replay in ``+inject``, ``+late`` and
       ``+overrun`` with its records bit-exact against the model.

Register file revision
======================

The revision places the channel registers in a bank beside each engine,
with a registered write strobe, read word and view (kaduna_corr
specification, section Register file). Rows V1 to V5 were found before the
revision was specified and are closed in it. Rows F1 to F6 come from a
review of the revised specification, in which each case below was worked
cycle by cycle from the take edge, and the specification was changed for
each of them. Cycle *T* is the take cycle, so the take edge is the end of
*T*, and a write lands at the end of its W1.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - With a registered bank output, a rate write that lands as the output
       register captures the old rate is lost when the take clears
       RATE_PENDING. A restart take loses a rate the same way.
     - high
     - The take is one event in the bank. It copies the live fields at the
       take edge and clears the pending flag unless a rate write lands in
       that edge.
     - ``+rate_take_window``, rate writes in every cycle from
       three before to three after a take, both engines, dumps against the
       model. Partial: the take edge is found from the ports, so each write's
       landing cycle is known only to within an ``hclk`` cycle. Message and
       pipeline models (no rate write is lost), which fail with the take
       copying from the view.
   * - V2
     - A disable clears ENABLE and RESTART_PENDING, but the registered output
       still shows them, so the restart is taken and committed for a
       disabled channel.
     - medium
     - The run and the restart are decided from the live bits at the take.
     - ``+disable_window``, a disable with a restart pending in
       each cycle around selection. Message and pipeline models with ENABLE
       writes in any step or cycle (no run or restart committed for a
       channel disabled at its take edge), which fail with the take decided
       from the view.
   * - V3
     - After a third failure stops the only enabled channel, the bank's
       FAULT reaches the scheduler late and the stopped channel is
       dispatched again from a stale W.
     - medium
     - A stopped bit per channel in the scheduler.
     - ``+stop_behind``, one enabled channel failing three times
       while the engine is a segment behind. Message and pipeline models (no
       stopped channel taken before a restart), which fail with a late FAULT
       copy in the bank.
   * - V4
     - At eight lanes the replay of a first run after restart waits for a
       bank read and starts 17 cycles after the mismatch.
     - medium
     - The run's start fields are kept for its channel.
     - ``+replay_first_run``, the replay-start assertion
       on an injected first run after restart, at four lanes, and at eight
       lanes in ``make bench-lanes8``, which builds the bench against a copy
       of the top with ``LANES`` = 8 and the model with ``KADUNA_LANES`` = 8.
       Partial: that is the only run at eight lanes, and it is not in
       ``make test``, because its build takes about 7 minutes.
   * - V5
     - Sign-off feeds each met5 strap along its whole length because the
       straps are pins, so 0.038% is not the end-fed drop.
     - low
     - ``[power]`` sources at the strap ends on the west and east edges.
     - Sign-off ir, before: 0.038% on route-2 fed over the whole straps
       (runs/route-2.rst); after: 0.159% (VDD) and 0.149% (VSS) on
       route-3 fed at the 122 strap-end points of each rail
       (runs/route-3.rst). These are different layouts, so the grid is not
       judged on one; both figures are estimates on the SRAMs'
       typical-only view. The grid was not resized, since the end-fed drop
       is far under 2.5%.
   * - F1
     - The kept start fields follow writes after the restart's take, so a
       later load from the configuration does not repeat the first run.
       Channel 3 is restarted with PRN index 7, and its first run starts.
       Software disables it by writing CH_CTRL = 0 in run cycle 40, which
       the specification allows to commit with any replay. A mismatch in
       run cycle 100 replays the run, which reads PRN index 0 from the kept
       fields and correlates PRN 1. The record (FIRST, REPLAYED) carries
       PRN 1's sums for channel 3, and W and C are committed with PRN index
       0. A write that lands at the take edge gives the same split without
       a disable, because the first load reads the take copy and a load cut
       short by the previous channel's replay reads the kept fields.
     - medium
     - The kept start fields of the run's tag are loaded at the restart's
       take edge with the values from before a write that lands there, and
       later writes never change them. Every load from the configuration,
       the first included, reads them, so the take copy holds only the
       outcome and the rates. PRN, CODE_INIT, CODE_PHASE and CARR_PHASE
       written after the take edge take effect at the next restart, and the
       rule that software must not change them before ACTIVE is removed.
     - ``+restart_replay_fields``, a restart with CH_CTRL = 0
       written during the first run and target 0 injected after it, and a
       CARR_PHASE write landing at the take edge while the previous
       channel's replay cuts the load short. Both records against the model.
   * - F2
     - Which dispatches are taken is not defined. The take table has run and
       skip only, and the rates section excludes replays, reruns and skips
       from the take of rates, as if they had take edges too. Channel X runs
       and Y is taken at *T* with ENABLE 1. Y starts in X's cycle 253, a
       disable of Y lands in cycle 254, and X's mismatch registered in cycle
       261 aborts both. If Y's rerun is taken, it sees ENABLE 0 and is
       dropped, so a run that had started before the disable gives no
       record and no skip. If a rate write had landed during Y's run
       instead, a taken rerun would take the new rate and differ from the
       run it repeats. The rerun of a restarted run is also said to load
       from W, which holds the state from before the restart.
     - medium
     - One take per channel and segment, made for the channel's first
       dispatch in the segment. A replay, a rerun, a load started again
       after an abort and the skip that follows the channel's aborted run in
       that segment use that take's outcome, tag, held rates and kept start
       fields, and are not taken again. Only a channel that reaches its skip
       with no take in the segment is taken as a skip. A rerun loads from
       its run's source.
     - ``+take_once_rerun``, a disable and, in a second run, a
       rate write landing during Y's run before X's mismatch in its last
       group, records and RATE_PENDING against the model. Partial: both
       writes land halfway through X's run, after Y's take and before Y's
       run starts, so none lands during Y's run. No
       overrun aborts a taken run of a disabled channel, so CNT_LOST and LOST
       are not checked here. ``+drop_at_abort``, Y dropped at its take edge
       with X aborted from that edge to two cycles after it and ENABLE
       written back to 1 before X's replay, RESTART_PENDING late in the
       segment and the restart's first record from the next segment.
   * - F3
     - CH_STATUS shows a state that is neither before nor after a restart.
       Channel 5 is stopped (FAULT 1), and software writes ENABLE 0 and then
       1. The restart is taken at the end of *T*, which clears
       RESTART_PENDING and ACTIVE, but the stopped bit is cleared only at the
       end of *T* + 1. A read whose W1 is *T* + 1 returns RESTART_PENDING 0,
       ACTIVE 0 and FAULT 1, so software that polls for the take sees the
       channel stopped after its restart.
     - low
     - The bank registers the restart outcome and its channel at the take
       edge and masks that channel's stopped bit with it in the read word,
       so FAULT reads 0 from the take edge on, together with
       RESTART_PENDING and ACTIVE.
     - ``+restart_status_read``, CH_STATUS read with W0 in each
       cycle from *T* - 2 to *T* + 2 of a stopped channel's restart, only
       the states before and after the take accepted.
   * - F4
     - The interface's table of requests that meet was not revised. Its row
       for a rate write shortly before the run still places the take at the
       start of the load, which is now two cycles later. A write and a take
       "in the same cycle" has no meaning when a write lands at the end of
       W1. There is no row for ENABLE written around the selection and the
       take. A disable that lands at the end of *T* lets the run go ahead,
       and an enable that lands after the view showed the channel disabled
       restarts it a segment later, and neither is stated. CH_STATUS read
       against a take, a commit or a stop in the same edge has no outcome.
     - low
     - The rows say "lands at the take edge", place the take two cycles
       before the load starts, add ENABLE writes around the selection and
       the take with their outcomes, and give a CH_STATUS read the bits as
       they are before the edge that ends its W1.
     - ``+enable_take_window``, ENABLE written to 0 and to 1
       landing in each cycle from *T* - 3 to *T* + 3, for a run,
       with records and CH_STATUS against the model. Partial: not for a
       skip, so CNT_LOST is not checked here.
   * - F5
     - The bridge is not stopped from taking the same request again in W1.
       The bridge takes a request while the synchronized request is high,
       the acknowledge is low and ``csr_req`` is low, which is all true in
       W1 once the acknowledge moves to the end of W1. A W1C write to
       IRQ_STATUS or a clear of CNT_MISMATCH is then performed twice, and a
       mismatch counted in the edge between the two is cleared, against the
       interface's outcome (the bit stays set, the counter reads 1).
     - low
     - The bridge takes no request in W0, W1 or W2, and ``csr_req`` is asserted
       exactly once for each rising edge of the request.
     - ``+csr_clear_event``, a clear of CNT_MISMATCH and a W1C
       of IRQ_STATUS.MISMATCH with an injected mismatch registered in each
       cycle from W0 to W1 + 1. The assertion ``bridge_request_check``
       (``tests/bench_checks``), bound into ``ahb_bridge`` in every run of
       ``make bench-checks`` and in ``make bench-lanes8``: one ``csr_req`` for
       each rising edge of the synchronized request, none without one, and no
       take in W0, W1 or W2. A second take forced in W1 failed the check
       when a transfer took W0 and W1. With three cycles, a scratch copy of
       the bridge that may take in W2 fails it at 984 ns of ``+idle``.
       Partial: the mismatch's cycle is not seen at the ports, and sign-off's
       bench check runs without the assertion, because that bench may not
       reach inside ``dut``.
   * - F6
     - The write data's stability through W1 rests on the acknowledge, but
       an ``hresetn`` returns the bridge to IDLE without it, and the next
       data phase loads ``held_wdata`` in every cycle whatever the
       acknowledge. A write whose request was seen just before the reset
       ends W1 at most four core cycles (50 ns) after it. The next data
       phase loads new data no earlier than four ``hclk`` edges (80 ns)
       after it, two to release the reset, one to raise ``hreadyout`` and
       one to accept. The margin of about 30 ns is a count of cycles of two
       asynchronous clocks and is proved nowhere. The unsynchronized data
       also fans out to
       about 4,700 flip-flops in two banks across the die under one
       qualified crossing.
     - low
     - The write data is copied into 32 core flip-flops at the take, with
       the address and direction and by the same gated clock, and the banks
       and ``csr`` write from that copy. The crossing then ends at the
       bridge, like the address.
     - ``+reset_hclk``, with ``hresetn`` asserted at 16 points 6.25 ns
       apart, from 2 ns to 96 ns after the ``hclk`` edge that raises the
       request of a CH_CARR_PHASE write, which spans its take, W0 and W1.
       The next transfer, a CH_CODE_PHASE write of other data to another
       channel, starts in the first cycle after the release. Both registers
       and CH_STATUS are read back against the model: the cut write is
       performed once or not at all (both occur), and never with the next
       transfer's data. Partial: the core cycle of each reset is placed from
       the ports only, and the next data phase comes at least four ``hclk``
       edges after the reset, so the margin of the old design would not fail
       here either.

Three-cycle register transfer
=============================

A register transfer in the core takes W0, W1 and W2 (kaduna_corr
specification, section Register transfers). Row T1 is the change itself.
Rows T2 to T4 come from a review of the change against the interface, in
which reads were placed against takes, writes and core resets, and the data
phase lengths were measured in the testbench at four lanes. Tests named with
a plusarg run in every run of ``make bench-checks``, with the assertions of
``tests/bench_checks`` bound in.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The path from ``u_bridge/csr_addr`` through the decode and a bank's
       16-to-1 select to its read word, all in W0, missed setup by 1.987 ns
       at ss on route-4's detailed route.
     - high
     - The bank registers a one-hot channel read strobe and the register
       index in W0 and loads its read word at the end of W1. The bridge
       loads the response at the end of W2 and takes no request in W0 to
       W2. Writes keep their cycles.
     - ``read_word_check``, bound into ``csr_bank``: the read word in W2
       equals the addressed register as it stands in W1, with FAULT masked
       after a restart's take. It fails at the first channel register read
       when a scratch copy of the bank loads its read word in W0.
       ``bridge_request_check`` (row F5). ``+reset_core``, each channel
       register of one channel per bank written and then read in the next
       transfer, back to back in mid-traffic, with CH_STATUS after the rate
       writes and unmapped reads between. It fails with 16 errors on the
       scratch bank that loads its read word in W0, and on a scratch bridge
       that loads the response in W1, where each read returns the word of
       the read before. ``+restart_status_read``
       in two rounds, with reads whose W0 falls 4, 2 and 1 cycles before
       the take, in the take cycle, and 1, 2 and 4 cycles after it, as
       ``read_word_check`` prints them. It fails with the FAULT mask
       removed from a scratch copy of the bank, at the read whose W0 is the
       take cycle. At eight lanes ``make bench-lanes8`` (``+replay_first_run``)
       passes, and so do ``+reset_core`` and ``+restart_status_read`` on the
       same build. Partial: no layout of this RTL has been timed, so the
       split path's slack is not known, and a global register read in W2 is
       checked only by value, with no assertion on its cycle. ``+reset_smp`` and ``+reset_hclk``
       fail at eight lanes on the bench's four-lane assumptions (STATUS
       expects both engine clocks running, and all 16 ``hresetn`` trials
       fall after the request's crossing), and are not in
       ``make bench-lanes8``.
   * - T2
     - The interface gave 8 ``hclk`` cycles for an OKAY transfer after an
       idle bus, 8 or 9 back to back and 9 for an unmapped address back to
       back. The testbench measures 8 or 9 after an idle bus (over 8,000
       transfers in ten runs), 9 or 10 back to back and 10 or 11 for an
       unmapped address back to back, because the next request waits until
       the acknowledge of the one before has returned to zero.
     - low
     - The table in the interface (section Register port) gives the
       measured figures.
     - Every bench run prints its data phase lengths by kind. ``+reset_core``
       gives the back-to-back and unmapped figures (33 OKAY and 18
       unmapped transfers). Partial: a synchronizer that resolves late is
       not simulated, and no transfer has an ERROR for size or alignment.
   * - T3
     - The integration notes set an interconnect time-out of 10 ``hclk``
       cycles, from a longest data phase of 9 and one cycle for a late
       synchronizer. An unmapped read back to back takes up to 11 cycles
       in the testbench and 12 with a late synchronizer, so a
       time-out of 10 reports a bus fault for a transfer that the block
       completes.
     - medium
     - The integration notes ask for a time-out of at least 12 cycles
       (kaduna_corr integration notes, section Register port).
     - ``+reset_core``, ten unmapped reads back to back after a write or
       another read (10 or 11 cycles). Partial: as for T2.
   * - T4
     - The interface says that a transfer in flight when ``rst_core_n``
       falls completes with ERROR. A read whose core reset falls 83 ns or
       more after the ``hclk`` edge that raises its request, once W2 has
       loaded the response and raised the acknowledge, completes with OKAY
       and the value from before the reset, although its data phase has
       not ended.
     - low
     - None in the RTL, because an acknowledge that has been raised cannot
       be recalled. The interface's reset table and the integration notes
       should give OKAY for a transfer whose acknowledge was raised before
       the reset, with the read data from before it, and both now do.
     - ``+reset_core``, a core reset at 18 points 6.25 ns apart from 2 ns to
       108 ns after the request edge of a channel register read, then a read
       of ID in the first cycle after the release. ERROR after 6 to 9
       cycles up to 77 ns, OKAY after 8 cycles with the written value from
       83 ns, and never OKAY before ERROR, at four and at eight lanes.
       Partial: writes are not cut this way, and the test accepts either
       outcome in that order, so it does not fail on the interface's
       present wording.
