=============
Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Each fault below was shown
with a failing case, and the plan was fixed. Rows R1 to R11 come from the
review of the first plan, and rows S1 to S5 from the review of the fixed
plan. Rows M1 to M4 are the counterexamples that the protocol models found
in the channel state protocol before the scheduler was written. No
requirement was eased.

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
       at their inner corners (runs/place-5.rst), so the channels' width is
       still open.
   * - R11
     - The 45% utilization was undefined against the tool's figure (81% with
       the macros), and taps, buffers and repair would add 7 to 10 points
       after sizing on logic alone.
     - medium
     - Utilization is standard-cell area over the core less the macros, on
       the placed and repaired database before CTS, 45% at RTL freeze, and
       the die area is locked from it.
     - The floorplan check prints this figure on every placed database, and
       ``make metrics`` holds it to 44 to 46%. The RTL is frozen at 3d301bc.
       The outline was set by routing, not by this rule: 34.4% in place-5b,
       because 47.8% (place-3) and 39.5% (place-5a) overflow. Open, listed
       in signoff/pending.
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
       compared with the model.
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
