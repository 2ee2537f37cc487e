=============
Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Each fault below was shown
with a failing case, and the plan was fixed. Rows R1 to R11 come from the
review of the first plan, and rows S1 to S5 from the review of the fixed
plan. No requirement was eased.

Tests are named by the testbench run's plusarg (for example ``+inject``), by
the protocol models in ``model/murphi`` (the message model and the pipeline
model), and by flow runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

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
     - ``+workload`` with all channels enabled at distinct Doppler,
       compared with the reference model, and a testbench assertion that no
       group is lost or shared at a switch. Pipeline model.
   * - R2
     - The residue correction used the carry-out alone. Accumulator 5 plus
       sum -1 gives 4 with carry-out 1, the residue path gives 0, and each
       negative addend or NCO step was a false mismatch.
     - high
     - The correction is the signed overflow (carry-out less the addend's
       sign) times 2\ :sup:`24` mod 3 or 2\ :sup:`32` mod 7. The steps and
       their residues are computed when a run takes its rates.
     - ``+workload`` with positive and negative Doppler runs with no
       mismatch. ``+rates`` with negative rates and sums crossing zero.
   * - R3
     - A rate written between a run's take and its commit was lost when the
       commit cleared the pending flag, and a replay could take a newer rate
       than its run.
     - high
     - The take copies the rates into the run's held rates and clears the
       flag at once. A later write sets it again, and a replay uses the held
       rates.
     - ``+rates`` with writes during a run, during a replay and in the cycle
       of a take, records compared with the model. Message model.
   * - R4
     - Sixteen state words per copy could not be reloaded within 16 cycles
       (the last word was registered at edge 17) and did not fit 512 words
       above four lanes.
     - high
     - A copy is at most 8 words, lane words first and accumulators last.
       The replay starts after about 10 cycles.
     - ``+inject`` with an assertion of at most 16 cycles from the
       registered mismatch to the replay's first group. Pipeline model.
   * - R5
     - The engine's root clock gate also stopped the ring's port 0 and the
       segment tracking, so a channel enabled mid-segment correlated 480
       stale samples.
     - medium
     - ``ring_writer`` and the rings' port 0 stay on the ungated branch.
     - ``+idle`` followed by an enable mid-segment, with the first record
       compared with the model.
   * - R6
     - A channel's first run after enable loads its configuration registers,
       but its replay loaded C, which the channel had not written (random
       contents or an old PRN's state).
     - high
     - A restarted channel keeps the configuration registers as its source
       until its first commit, and a replay loads from its run's source.
     - ``+inject`` on a channel's first run after enable, on a fresh block
       and after a PRN change. ``+restart``.
   * - R7
     - With one staging slot, channel X's record still waiting for X's
       commit had nowhere to go when channel Y's epoch fell just after the
       switch, and one record was lost without being counted.
     - medium
     - ``dump_stage`` has two slots tagged by run, and an abort discards only
       the slot of the run it aborts.
     - ``+workload`` with code phases that put X's epoch in its last cycles
       and Y's in its first, both records checked. ``+backpressure`` with
       each dropped record counted.
   * - R8
     - A reset of the sample domain alone made the core see a false toggle
       and write a stray word, and left a silent gap in the sample
       timeline. Handshake crossings had no rule for a reset of one side.
     - medium
     - The core sees the sample reset through a synchronizer, ignores the
       flag during it and re-references at the release. The segment in
       progress is lost, flagged, counted and raises the interrupt. Each
       crossing is re-referenced when either side leaves reset.
     - ``+reset_smp``, ``+reset_core`` and ``+reset_hclk`` in mid-traffic,
       each followed by an access in the first cycle after the release. No
       stray ring write, and LOST in each enabled channel's next record.
   * - R9
     - W was written before the last comparison. When the replay was refused
       because the ring had moved on, W held a failed or torn state with
       valid check bits.
     - medium
     - W and then C are written only after the last comparison has passed.
       A failed run writes nothing.
     - ``+overrun`` with errors injected in the last cycles of a run while
       the engine is three segments behind. Message model.
   * - R10
     - The macro column did not fit the outline height with realistic
       channels, port 0's side pins faced the die edge with no gap, and the
       SRAM read registers had no room beside the ``dout1`` pins.
     - high
     - The column budget is three macros, two channels of at least 40 um and
       two edge strips of at least 30 um, 1,390 um in all, with 20 um side
       gaps and rows in the channels for the read registers. The arrangement
       is revisited if the 45% outline falls below the column.
     - First floorplan and placement in ``runs/``, with the floorplan check
       (keep-outs, gaps, pin sides), the congestion map and the layout
       picture.
   * - R11
     - The 45% utilization was undefined against the tool's figure (81% with
       the macros), and taps, buffers and repair would add 7 to 10 points
       after sizing on logic alone.
     - medium
     - Utilization is standard-cell area over the core less the macros, on
       the placed and repaired database before CTS, 45% at RTL freeze, and
       the die area is locked from it.
     - Utilization figure of the placed database at RTL freeze in
       ``runs/``.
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
       registers.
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
     - ``+late`` with a rate write taken by the next channel just before the
       mismatch. ``+rates``. Pipeline model.
   * - S5
     - An upset in the write-back buffer after the last comparison was
       encoded into W and C with valid check bits. The residues were
       recomputed from the loaded values, so no later comparison could see
       it.
     - high
     - The residues are stored with the state in W and C and carried through
       the load and write-back buffers. The write-back values are checked
       against them as they are encoded, and a difference aborts and replays
       the run.
     - ``+inject`` with target 7 (write-back IP value), and targets 3 to 6
       for the stored words. Message model.
