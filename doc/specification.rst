=========================
kaduna_corr specification
=========================

Design
======

kaduna_corr is the tracking correlator bank of a radiation-tolerant GPS L1
receiver SoC for small satellites. There is one bank per chip. It takes the
front end's 2-bit I and Q samples at 16.368 Msps and correlates them against
the C/A codes of up to 32 satellites. At each 1 ms epoch it delivers the
early, prompt and late sums of each channel to the SoC's DMA. The tracking
loops run in software on the SoC's RV32 controller, which sets up the
channels and writes their carrier and code rates over an AHB-Lite register
port.

The channel structure follows the usual tracking architecture: a carrier NCO
wipes off the Doppler, a code NCO drives a Gold code generator, and early,
prompt and late replicas are correlated and integrated over the 1 ms code
period (RELIASIC project proposal, section 1.3, GPS receivers at a glance).
Faults are handled by detection and recomputation rather than by
replication. Each accumulator and NCO phase carries a modulo residue that a
separate datapath updates and compares in each cycle (RELIASIC project
proposal, section 2.2.1, Error detection technique). A failed comparison,
or an uncorrectable state word, makes the engine run that channel's segment
again from a checked copy of its state, in the way that a detected
transmission error leads to a retransmission (A Parity-Based Dual Modular
Redundancy Approach for the Reliability of Data Transmission in
Nanosatellite's Onboard Processing, section III).

The bank has two correlator engines. Each engine has a copy of the
sample ring and a state store, and processes one channel at a time
over a 1,024-sample segment. With four lanes an engine finishes a channel
segment in 256 core cycles, so its 16 channels take 4,096 of the 5,005 core
cycles in which a segment arrives. The remaining cycles are the budget for
replays.

The block is implemented flat as one level, ``kaduna_corr``, on sky130hd
with the product's approved cell list and six
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 20 15 65

   * - name
     - value
     - meaning
   * - ``LANES``
     - 4
     - lanes per engine, 2, 4 or 8
   * - ``CPE``
     - 16
     - channels per engine, 4 x ``LANES``
   * - ``NCH``
     - 32
     - channels in the bank, 2 x ``CPE``
   * - ``CH_BITS``
     - 4
     - width of a local channel index, log2 of ``CPE``

``LANES`` must divide the eight samples of a ring word and the 1,024 samples
of a segment, so only 2, 4 and 8 are legal. ``LANES`` is set after the first
synthesis to the value whose cell count comes nearest to the 35,000-cell
estimate. All figures in this document are for ``LANES`` = 4.

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 12 16 44

   * - clock port
     - frequency
     - period
     - setup uncertainty
     - logic
   * - ``clk_core``
     - 80 MHz
     - 12.5 ns
     - 0.375 ns
     - engines, ring writes, registers, dump stream
   * - ``hclk``
     - 50 MHz
     - 20 ns
     - 0.6 ns
     - AHB-Lite front end, interrupt output
   * - ``smp_clk``
     - 16.368 MHz
     - 61.095 ns
     - 1.833 ns
     - sample capture and packing

The three clocks are mutually asynchronous. Setup uncertainty is 3% of each
period and hold uncertainty is 0.05 ns on all clocks. ``smp_clk`` is
forwarded by the front end with the samples, so the sample inputs are timed
against the clock at its pin.

Each crossing goes through a two-flop synchronizer (``sync_2ff``) or a
handshake built on them. The crossings are the sample word flag (smp to
core), the register request and response (hclk to core and back), the
interrupt level (core to hclk), and the synchronized resets that one domain
observes of another.

Resets
------

Each domain has a low-active reset port (``rst_core_n``, ``hresetn``,
``smp_rst_n``). A reset is asserted asynchronously and released through a
``reset_sync`` in its domain. A reset of one domain alone leaves the other
two working, and no port accepts a transfer while the logic behind it is in
reset. Each handshake crossing is re-referenced when either side leaves
reset, so that a reset of one side never creates, repeats or loses a
transfer. What each port does during and after a reset is given in the
interface specification (kaduna_corr interface, sections Register port and
Dump stream).

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``rst_core_n``
     - All core registers return to their reset values. All channels are
       disabled, the counters are cleared, the segment count and the ring
       write pointer return to 0 and both engine clocks stop. ``dump_valid``
       falls at once, and a record that was leaving is cut short. The bridge
       answers all register transfers with ERROR until it has seen the
       release. Samples keep arriving but are not written. At the release
       ``ring_writer`` takes the level of the word flag as its reference,
       so the first word that completes afterwards holds samples 0 to 7 of
       segment 0 and is written at address 0.
   * - ``hresetn``
     - The bridge and ``irq_out`` are reset. ``irq`` is low and
       ``hreadyout`` is low during the reset and for two cycles after it.
       No core state is lost. A write whose request had crossed to the core
       before the reset is performed once, and one that had not is not
       performed.
   * - ``smp_rst_n``
     - ``smp_capture`` is reset. The core sees the reset through a
       synchronizer as a level (STATUS bit 2), ignores the word flag while it
       is asserted and takes the flag's synchronized level as the new
       reference at the release. The flag path has more stages than the
       reset path, so the flag's reset edge is never taken for a toggle. The
       segment being written when the reset arrives is lost. The writer
       moves its pointer to the start of the next slot, increments the
       segment count and marks the slot lost. All enabled channels skip
       the lost segment (see Overrun and skip).

Modes
-----

There are two modes, ``func`` and ``shift``. In ``func``, ``test_mode`` and
``scan_en`` are 0. In ``shift``, both are 1 and the tester drives all three
clock ports with one 20 MHz clock (50 ns period, 1.5 ns setup
uncertainty). The shift constraints keep the functional clock names, so the
clocks are ``clk_core``, ``hclk`` and ``smp_clk`` in both modes.

Data flow and units
===================

``smp_capture`` registers the samples at the rising edge of ``smp_clk`` and
packs eight of them into a 32-bit word. When a word is full it is held in a
register and a flag toggles. ``ring_writer`` synchronizes the flag into the
core domain, takes the held word at each change and writes it to both rings
at the same address. A ring holds four segments of 128 words. Each engine
reads its ring, correlates one channel at a time and writes each
finished record into a staging slot. ``dump_out`` merges both engines'
records into one stream.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 12 70

   * - unit
     - domain
     - function
   * - ``smp_capture``
     - smp
     - registers ``smp_i`` and ``smp_q``, packs eight samples per word,
       toggles a flag per word
   * - ``ring_writer``
     - core
     - synchronizes the flag, writes the held word to both rings, keeps the
       write pointer and the segment count, marks lost segments
   * - ``corr_engine`` (x2)
     - core
     - one engine: scheduler, lanes, accumulator bank, state store, dump
       staging, ring and root clock gate
   * - ``eng_sched``
     - core
     - channel order, state load and commit, prefetch, replay, rerun, retry
       limit, skips, ring segment tracking
   * - ``corr_lane`` (x ``LANES``)
     - core
     - carrier NCO and wipe-off, code NCO, Gold code generator, early,
       prompt and late chips, six products, phase residues
   * - ``acc_bank``
     - core
     - six 24-bit accumulators (IE, QE, IP, QP, IL, QL), adder trees, mod-3
       residue datapath and comparison
   * - ``state_store``
     - core
     - two 512x32 SRAMs used as 64-bit words, SEC-DED encoder and decoder
       (57 data bits, 7 check bits)
   * - ``dump_stage``
     - core
     - two record slots tagged by run, each held until its run commits
   * - ``dump_out``
     - core
     - stream buffer, merges both engines' records, drives ``dump_valid``
       and ``dump_data``
   * - ``ahb_bridge``
     - hclk, core
     - AHB-Lite slave, one transfer in flight, request and response cross
       by handshake
   * - ``csr``
     - core
     - control, per-channel configuration and pending rates, error counters,
       error injection, interrupt status
   * - ``irq_out``
     - hclk
     - synchronizes the interrupt level and drives ``irq``

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the
wrappers ``sram_512x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

The ring and the segment count
------------------------------

A segment is 1,024 samples (128 ring words). Ring word address *a* holds
samples 8 (*a* mod 128) to 8 (*a* mod 128) + 7 of the segment in slot
*a*\ [8:7]. The segment count is 16 bits wide, is 0 after a core reset and
names the segment being written. Segment *n* is in slot *n* mod 4. A segment
is complete when its 128th word has been written, once in
1,024 / 16.368 MHz = 62.56 us, or 5,004.9 core cycles.

Engine pipeline
===============

The lanes take consecutive samples of one channel. In run cycle *n*, lane
*k* takes sample ``LANES`` *n* + *k* of the segment, so a channel segment
takes 1,024 / ``LANES`` cycles (256 at four lanes). The ``LANES`` samples
of one cycle form a group. A ring word holds two groups at four lanes, so
ring port 1 is read every second cycle.

.. list-table:: Stages, for group *n* of a run
   :header-rows: 1
   :widths: 8 12 80

   * - stage
     - cycle
     - work
   * - R0
     - *n* - 2
     - ring read address on port 1, for even *n* (one word holds groups
       *n* and *n* + 1)
   * - R1
     - *n* - 1
     - SRAM read, data after the falling edge, registered at the next
       rising edge with no logic between
   * - L1
     - *n*
     - sample select, carrier phase to the sine and cosine table, code chips
       for the three taps, epoch detection, lane phases and their mod-7
       residues stepped
   * - L2
     - *n* + 1
     - carrier wipe-off
   * - L3
     - *n* + 2
     - six products per lane and their residues mod 3
   * - T
     - *n* + 3
     - adder trees, one sum of ``LANES`` products per accumulator, and the
       residue sums
   * - A
     - *n* + 4
     - accumulate with carry-out and the mod-3 residue update, in one cycle
   * - C
     - *n* + 5
     - compare each accumulator mod 3 and each lane phase mod 7 with its
       residue, mismatch registered

The mismatch of group *n* reaches the scheduler in cycle *n* + 6. The last
group of a four-lane run is group 255, so the run's last comparison is made
in cycle 260.

In a group that holds an epoch, T forms two sums per accumulator, one of the
lanes before the epoch and one of the lanes from the epoch on. A adds the
first to the accumulator to close the old sums and starts the new sums with
the second. The closed sums and their residues are registered for the record
slot and compared in C like the accumulators.

Channel switch
--------------

Channel switches have no idle cycle. The next channel's state is prefetched
into a load buffer on port 1 of the state store during the current run. The
switch then travels down the pipeline with the samples. Each stage loads the
next channel's part of the state when that channel's first group reaches
it, and hands the finishing channel's final part to the write-back buffer
when that channel's last group leaves it. The held rates, the residues and
the record slot switch in the same way.

.. list-table:: Switch from channel X to channel Y, four lanes, X's group 0 in L1 at cycle 0
   :header-rows: 1
   :widths: 10 20 70

   * - stage
     - first cycle of Y
     - hand-over
   * - R0
     - 254
     - address of word 0 again, for Y
   * - L1
     - 256
     - lanes load Y's phases, chip index, code generator and steps from the
       load buffer, X's phases after its last group go to the write-back
       buffer
   * - L2, L3, T
     - 257, 258, 259
     - no channel state, only the run tag changes
   * - A
     - 260
     - accumulators load Y's sums and residues with Y's first tree sum, X's
       final sums go to the write-back buffer
   * - C
     - 261
     - X's last comparison is made in cycle 260

A mismatch in one of X's last six groups (250 to 255) reaches the
scheduler in or after the cycle in which Y's first group enters L1. It then
aborts Y's run as well as X's.

Channel arithmetic
==================

The reference model and the RTL agree bit for bit on the arithmetic below.

NCOs
----

At the first sample of a segment a channel has a carrier phase TH (32-bit
unsigned), a chip index J (0 to 1022) and a code fraction F (32-bit
unsigned). Together J and F form the code phase X = J 2\ :sup:`32` + F. The
carrier rate W is a 32-bit two's complement value and the code rate R a
32-bit unsigned value, both in units of 2\ :sup:`-32` cycle or chip per
sample. The nominal code rate is 1.023 MHz / 16.368 MHz x 2\ :sup:`32` =
0x1000_0000. Software keeps ``LANES`` x R below 2\ :sup:`32`, so the chip
index of a lane advances by at most one per cycle and at most one epoch
falls in a channel segment.

For sample *s* of the channel's timeline, counted from its first sample after
a restart and continuing across segments:

* TH(*s*) = TH(0) + *s* W mod 2\ :sup:`32`
* X(*s*) = X(0) + *s* R, J(*s*) = floor(X(*s*) / 2\ :sup:`32`) mod 1023,
  F(*s*) = X(*s*) mod 2\ :sup:`32`

Lane *k* keeps its own TH and X, starting at TH + *k* W and X + *k* R at the
load and stepped by ``LANES`` W and ``LANES`` R per cycle. The steps
(``LANES`` x rate mod 2\ :sup:`32`) and their residues are computed once,
when a run takes its rates.

Carrier wipe-off
----------------

The carrier table is indexed by p = TH(*s*)[31:29].

.. list-table:: Carrier table
   :header-rows: 1

   * - p
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - +2
     - +1
     - -1
     - -2
     - -2
     - -1
     - +1
     - +2
   * - sin
     - +1
     - +2
     - +2
     - +1
     - -1
     - -2
     - -2
     - -1

The wiped-off sample is I' = I cos + Q sin and Q' = Q cos - I sin, each in
the range -12 to +12.

Code taps
---------

The C/A code of the channel's PRN is generated with G1 = 1 + x\ :sup:`3` +
x\ :sup:`10` and G2 = 1 + x\ :sup:`2` + x\ :sup:`3` + x\ :sup:`6` +
x\ :sup:`8` + x\ :sup:`9` + x\ :sup:`10`, both all ones at chip 0. Chip *j*
is c(*j*) = G1[10] xor G2[a] xor G2[b] with the IS-GPS-200 phase selector
taps (a, b) of the PRN. The first ten chips of PRN 1 are 1100100000
(octal 1440). A chip value of 0 is taken as +1 and a value of 1 as -1.

.. list-table:: Phase selector taps
   :header-rows: 1

   * - PRN
     - taps
     - PRN
     - taps
     - PRN
     - taps
     - PRN
     - taps
   * - 1
     - 2, 6
     - 9
     - 3, 10
     - 17
     - 1, 4
     - 25
     - 5, 7
   * - 2
     - 3, 7
     - 10
     - 2, 3
     - 18
     - 2, 5
     - 26
     - 6, 8
   * - 3
     - 4, 8
     - 11
     - 3, 4
     - 19
     - 3, 6
     - 27
     - 7, 9
   * - 4
     - 5, 9
     - 12
     - 5, 6
     - 20
     - 4, 7
     - 28
     - 8, 10
   * - 5
     - 1, 9
     - 13
     - 6, 7
     - 21
     - 5, 8
     - 29
     - 1, 6
   * - 6
     - 2, 10
     - 14
     - 7, 8
     - 22
     - 6, 9
     - 30
     - 2, 7
   * - 7
     - 1, 8
     - 15
     - 8, 9
     - 23
     - 1, 3
     - 31
     - 3, 8
   * - 8
     - 2, 9
     - 16
     - 9, 10
     - 24
     - 4, 6
     - 32
     - 4, 9

The taps are half a chip apart. With chip indices taken mod 1023, the
prompt chip is P = c(J). When F[31] is 1 the early chip is E = c(J + 1) and
the late chip is L = c(J). When F[31] is 0, E = c(J) and L = c(J - 1).

Products, accumulators and epochs
---------------------------------

Each sample gives six products, IE = I' E, QE = Q' E, IP = I' P, QP = Q' P,
IL = I' L and QL = Q' L. Each is summed into a 24-bit two's complement
accumulator that wraps. Over one epoch at the nominal code rate a sum is at
most 16,368 x 12 = 196,416 in magnitude, so the signed value does not wrap,
but the unsigned carry-out is set whenever a sum crosses zero.

Sample *s* (*s* >= 1) starts a new epoch when J(*s*) = 0 and J(*s* - 1) =
1022. The first sample after a restart never starts an epoch. At an epoch the
accumulators, which hold the sums over the samples since the previous epoch
or since the restart, are dumped in a record, and they restart with sample
*s*'s products. The 8-bit epoch count wraps, is 0 after a restart and
increments at each epoch. The record carries the new value, so the first
epoch after a restart gives an epoch count of 1. The record's phases are
F(*s*) and TH(*s*) of the epoch's first sample. An epoch can fall between two
lanes of one cycle. The lanes before it close the old sums and the lanes
after it start the new ones.

Residues
--------

Each accumulator A has a 2-bit residue A mod 3, with A taken as its
unsigned 24-bit value. Each lane phase (TH and F) has a 3-bit residue mod 7.
A separate datapath updates them from the lane products, not from the tree
sums, and from the steps:

* accumulator: r' = (r + (a mod 3) - k (2\ :sup:`24` mod 3)) mod 3, with
  2\ :sup:`24` mod 3 = 1
* phase: r' = (r + (d mod 7) - k (2\ :sup:`32` mod 7)) mod 7, with
  2\ :sup:`32` mod 7 = 4

Here *a* is the signed addend and *d* the signed step, and their residues
are the non-negative remainders of the signed values. The correction factor
is the signed overflow, k = carry-out - sign, where sign is the addend's or
step's sign bit. The code fraction's step is unsigned, so for F the factor
is the carry-out alone. A correction by the carry-out alone would flag
all negative addends.

.. list-table:: Worked examples
   :header-rows: 1
   :widths: 30 14 10 8 8 30

   * - operation
     - result
     - carry-out
     - sign
     - k
     - residue path
   * - acc 5 plus sum -1
     - 4
     - 1
     - 1
     - 0
     - (2 + 2 - 0) mod 3 = 1 = 4 mod 3
   * - acc 0xFF_FFFF plus sum +1
     - 0
     - 1
     - 0
     - 1
     - (0 + 1 - 1) mod 3 = 0
   * - TH 5,000 plus step -1,000
     - 4,000
     - 1
     - 1
     - 0
     - (2 + 1 - 0) mod 7 = 3 = 4,000 mod 7
   * - TH 0xFFFF_FFFF plus step +2
     - 1
     - 1
     - 0
     - 1
     - (3 + 2 - 4) mod 7 = 1

In the first example a correction by the carry-out alone would give
(2 + 2 - 1) mod 3 = 0, a false mismatch.

Each value is compared with its residue in each cycle of a run, and any
difference is a mismatch. The chip index, code generator, PRN, rates, epoch
count and flags carry no residue. They are protected by SEC-DED in the state
store only.

Channel state protocol
======================

Each channel has a working copy W and a checked copy C of its state in the
engine's state store. After a commit both hold the channel's state at the
first sample of its next segment.

Normal operation
----------------

Each engine steps through its enabled channels in ascending local index, one
run per channel per segment, on complete segments only. A disabled channel
takes no time. An engine whose clock has been stopped starts at the segment
that completed last.

1. The scheduler selects the channel's run for the segment and reads its
   ENABLE, RESTART_PENDING and RATE_PENDING in that cycle. The run takes
   its rates, and the load of W starts on port 1. A correctable word is
   corrected and counted.
2. The run processes the segment. All residue comparisons must pass.
3. When the run's last comparison has passed, the write-back values are
   checked against their residues as they are encoded, W and then C are
   written on port 0, the run's record (if an epoch fell in it) is released
   to the stream, and the run commits. Nothing is written for a run that
   has not passed.

Runs commit in the order in which they started. The load of a channel starts
only after that channel's previous commit has written W. When a channel
follows itself (one enabled channel while the engine is behind the writer),
its next run therefore waits for the write-back.

Rates
-----

New carrier and code rates are written to CARR_RATE and CODE_RATE, and each
write sets RATE_PENDING. The first run of a channel in a segment (not a
replay or a rerun) that sees RATE_PENDING takes both registers into the
run's held rates and clears RATE_PENDING in the same cycle. A write in that
cycle is not taken and leaves RATE_PENDING set, so it is taken at the next
segment. Without a pending rate the run holds the rates from its loaded
state.

Each run keeps its held rates until it commits, and the engine has separate
held-rate storage for the finishing run and the next one. A replay or
rerun uses the held rates of the run it repeats, so it gives the same
result, and no write is lost. A commit stores the held rates with the state.

Abort, replay and rerun
-----------------------

A run fails on a residue mismatch, on a failed write-back check, or on an
uncorrectable word in W. A failure aborts the run. The engine reloads the
run's start state from C (or from the configuration registers, for a first
run after a restart that has not committed) and runs the same segment again
with the same held rates. A replay preempts any prefetch on port 1.

The replay's first group must enter L1 within 16 core cycles of the edge that
registers the mismatch. The lane words are read first, one per cycle, and the
eighth word is registered 9 cycles after the mismatch. The ring word for the
segment's first group is read on the ring's port 1 meanwhile.

A failure that is seen after the next channel's run has started aborts that
run too. It runs again after the replay, from W, and this rerun is neither
counted as a replay nor as a failure of its channel. The two record slots
are tagged by run, and an abort discards only the slots of the runs it
aborts.

The write-back check is made on each word at the encoder input, in the W
pass and in the C pass. A difference in the W pass aborts the run before C is
touched, and W of that channel may then hold a partly written state. The
channel's next load therefore reads C until a commit has written W again. A
difference in the C pass leaves no copy with the run's start state, so the
channel is stopped as for an uncorrectable word in C.

Retry limit
-----------

The third failure of the same channel segment, or an uncorrectable word in
C, stops the channel. FAULT is set, CNT_STOPPED is counted and
IRQ_STATUS.STOPPED is set. A stopped channel takes no further runs until it
is restarted.

Enable and restart
------------------

Enable and disable take effect at the channel's next segment, when the
scheduler next selects the channel. A disable lets the run in progress, and
any replay of it, commit. Writing ENABLE from 0 to 1 latches
RESTART_PENDING. At its next segment with ENABLE = 1 the scheduler takes the
restart, even if it did not see the channel disabled. The run loads PRN,
CODE_INIT, CODE_PHASE, CARR_PHASE, CARR_RATE and CODE_RATE from the
configuration registers, and clears RESTART_PENDING, RATE_PENDING, FAULT and
ACTIVE. The epoch count, the flags and the accumulators start at 0, and the
channel's timeline starts at the segment's first sample.

Until its first commit a restarted channel keeps the configuration registers
as the source for its replays. A replay of that first run reloads PRN,
CODE_INIT, CODE_PHASE and CARR_PHASE as they are at the replay, and uses the
run's held rates.

Overrun and skip
----------------

The ring holds four segments and the writer never stalls. A replay is
allowed only while its segment is still in the ring. When the writer starts
writing segment *k* + 4 while an engine has not finished segment *k*, the
engine abandons *k*. The run in progress aborts, and each enabled channel
not yet committed in *k* skips it. A segment lost to a sample reset is
skipped in the same way.

A skip loads the channel's state, advances it by 1,024 samples at its stored
rates without accumulating (TH + 1,024 W, X + 1,024 R, with the chip index
and the residues), and writes W and then C. A pending rate is not taken by a
skip. An epoch that falls in the skipped segment increments the epoch count
and clears the accumulators, and no record is made for it. Without an epoch
the accumulators keep their sums, which then lack the skipped samples. The
channel's next record carries LOST. CNT_LOST counts each skipped channel
segment and IRQ_STATUS.LOST is set.

A channel with a restart pending takes no part in an abandoned segment and
keeps its restart pending. A restarted channel that has not committed has no
state to advance, so its next run loads the configuration registers again.

Records and sample time
-----------------------

A record leaves only after the run that made it has committed. Each engine
has two record slots, because a channel's record can still wait for its
commit when the next channel's epoch arrives. A record carries the bank
channel, the epoch count, the flags, the six sums, the epoch's phases, the
segment count of the segment in which the epoch fell and the epoch's sample
index in that segment. The SEGMENT register gives the segment being
written, so software can place each epoch in time as segment x 1,024 +
index samples at 16.368 Msps. The 16-bit segment count wraps after 4.1 s,
and the count moves on by one at a sample reset without the full 1,024
samples.

State words
===========

A state word is 64 bits, 57 data bits and 7 SEC-DED check bits, stored
across the two SRAMs of a state store (``u_lo`` bits 31:0, ``u_hi`` bits
63:32). A copy is at most 8 words, so that 2 x 8 words for each of the
4 x ``LANES`` channels fit in 512 words for all values of ``LANES`` up to 8. The
lane words are stored first and the accumulator words last, so the lanes
can start before the accumulators are loaded.

.. list-table:: State fields
   :header-rows: 1
   :widths: 44 10 46

   * - field
     - bits
     - note
   * - carrier phase TH
     - 32
     - at the segment's first sample
   * - residue of TH mod 7
     - 3
     -
   * - code fraction F
     - 32
     -
   * - residue of F mod 7
     - 3
     -
   * - chip index J
     - 10
     - 0 to 1022
   * - code generator registers G1 and G2 at chip J
     - 20
     -
   * - PRN index
     - 5
     - 0 to 31 for PRN 1 to 32
   * - carrier rate W
     - 32
     - held rates of the last commit
   * - code rate R
     - 32
     -
   * - epoch count
     - 8
     -
   * - flags
     - 2
     - LOST and FIRST still to be reported
   * - IE, QE, IP, QP, IL, QL
     - 6 x 24
     - lane words end before these
   * - accumulator residues mod 3
     - 6 x 2
     -

The fields add up to 335 bits, which is 6 words of 57 bits when packed and
leaves room within the 8-word limit. The residues are stored with the state
in W and C and carried through the load and write-back buffers, so that the
write-back check compares each value with the residue that followed it
through the run.

Memories
========

All six macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.10 x 416.54
um). Port 0 (read-write) has its pins on the bottom and left edges, port 1
(read-only) on the top and right edges. Inputs are registered at the rising
edge. Read data appears after the falling edge and is registered at the next
rising edge with no logic between. One address is never read and written in
the same cycle.

.. list-table:: Macros
   :header-rows: 1
   :widths: 30 30 20 20

   * - instance
     - contents
     - port 0
     - port 1
   * - ``u_eng0.u_ring``, ``u_eng1.u_ring``
     - sample ring, four segments
     - sample writes
     - lane reads
   * - ``u_engN.u_state.u_lo``
     - state bits 31:0
     - W and C writes
     - loads
   * - ``u_engN.u_state.u_hi``
     - state bits 63:32
     - W and C writes
     - loads

The only timing view of the macro is the typical Liberty, in which read data
follows the falling edge by 0.38 to 0.53 ns. Figures that rest on it are
estimates, and timing carries a 10% derate on the macros.

Clock gating
============

The ``clk_core`` tree starts at the north center. Each engine has a clock
gate near the root that stops its whole subtree when the engine has no
channel with ENABLE or RESTART_PENDING set. Unit clock gates below it stop
the lanes, the accumulator bank and the buffers between runs. ``ring_writer``
and the rings' port 0 stay on the ungated branch, so the rings hold current
samples while the engines are stopped. The rings' port 1 and the state
stores are clocked behind the engine gate. SRAM clock pins are balanced
with the register tree.

The ``csr`` per-channel registers (about 4,700 flip-flops at 32 channels)
and the stream buffer (about 1,500) are more than half of all flip-flops.
They are clocked through gates opened by their write enables, which leaves
the synchronizers, ``smp_capture``, ``ring_writer``, the bridge and the
interrupt output ungated, a few hundred flip-flops against the 10% allowed.

Each gate is a ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``) whose test
enable is ``scan_en``.

Scan
====

Scan uses mux-D flip-flops in 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``)
balanced within 5% of length, about 1,060 flip-flops each. The chains are
inserted after synthesis. In the RTL ``scan_in`` is unread and ``scan_out``
is tied to 0. A chain that changes clock domain gets a lockup latch, and no
chain ends on a synchronizer's first stage. ``scan_en`` opens all clock
gates, and ``test_mode`` holds the synchronized resets inactive.

Floorplan
=========

The outline is a 1.4:1 rectangle, 1,965 x 1,405 um of core. The macros stand
in two columns of three, engine 0 at the west edge and engine 1 mirrored at
the east edge. From north to south each column holds ``u_state.u_hi``,
``u_state.u_lo`` and ``u_ring``. The west column is placed unrotated and the
east column mirrored about the vertical axis, so that port 1's side pins
face the center and the lanes. Port 0's side pins face a gap of at least
20 um at the die edge.

Between the macros of a column are two channels of at least 40 um, and at the
north and south edges two strips of at least 30 um. The channels and strips
carry placement rows. The ``dout1`` pins are on each macro's top edge, so the
registers that take the SRAM read data are placed in the channel or strip
above each macro. Each engine's logic is placed in the center beside its
column. The shared logic sits north of center beside its pins, and
``smp_capture`` sits beside the sample pins.

.. list-table:: Pins
   :header-rows: 1
   :widths: 10 10 80

   * - edge
     - count
     - pins
   * - west
     - 6
     - ``smp_clk``, ``smp_rst_n``, ``smp_i[1:0]``, ``smp_q[1:0]``, north of
       the west macro column
   * - north
     - 157
     - ``clk_core``, ``rst_core_n``, ``hclk``, ``hresetn``, ``hsel``,
       ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``, ``hrdata[31:0]``, ``hreadyout``,
       ``hresp``, ``irq``, ``dump_data[63:0]``, ``dump_valid``,
       ``dump_ready``
   * - south
     - 18
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

Signals route on met1 to met4. The power grid has met1 rails, met4 vertical
straps and met5 horizontal straps. Macro grids join the SRAMs' met4
``vccd1`` and ``vssd1`` to met5. The block's supply pins are its met5
straps, and static IR drop is analyzed with the straps fed at their west
and east ends, where the SoC grid joins them.

Sizes and margins
=================

Area and outline
----------------

Utilization is standard-cell area (logic, buffers and taps, without fill or
decap) over the core area less the macros' footprints. It is measured on the
placed and repaired database before clock tree synthesis, and the outline is
set so that it is 45% at RTL freeze. The die area is then locked. The clock
tree, hold repair and scan add a few points afterwards. The sign-off tool's
``utilisation_pct`` counts the macros and is a different figure.

.. list-table:: Outline
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - standard cells at synthesis (8,500 scan flip-flops at 27.5 um2,
       26,500 other cells at 7.5 um2)
     - about 432,000 um2
   * - standard cells after placement and repair
     - about 475,000 um2
   * - area for cells at 45%
     - 1,055,600 um2
   * - six macros, 6 x 683.10 x 416.54 um
     - 1,707,200 um2
   * - core area
     - 2.76 mm2
   * - core at 1.4:1
     - 1,965 x 1,405 um
   * - utilization of that outline
     - 45.1%

.. list-table:: Macro column
   :header-rows: 1
   :widths: 60 40

   * - item
     - height
   * - three macros, 3 x 416.54 um
     - 1,249.62 um
   * - two channels, 2 x 40 um
     - 80 um
   * - two edge strips, 2 x 30 um
     - 60 um
   * - column floor
     - 1,389.62 um
   * - outline height
     - 1,405 um
   * - margin
     - 15.4 um

The column sets a floor on the outline's height. At 1.4:1 that floor holds
a core of 2.70 mm2, which the 45% rule reaches with about 448,000 um2 of
placed cells. Below that figure the macro arrangement is revisited before
the outline is locked. The center between the columns is 1,965 - 2 x
(683.10 + 20) = 558.8 um wide. If it held all 475,000 um2 of cells, its local
density would be 60%, so it is judged at the first placement. The channels
and strips add about 0.2 mm2 of rows.

Timing
------

.. list-table:: Timing budgets
   :header-rows: 1
   :widths: 30 70

   * - path
     - budget
   * - accumulate and residue update
     - 12.5 ns less 0.375 ns uncertainty, 0.63 ns for 5% OCV, about 0.6 ns
       clock-to-Q, 0.2 ns setup and 0.2 ns for the scan mux, leaves about
       10.5 ns of logic
   * - SRAM read to first flip-flop
     - 6.25 ns (half a period) less 0.58 ns of read time with the 10%
       derate and 0.375 ns uncertainty leaves about 5 ns for the wire and
       the flip-flop's setup (estimate, typical SRAM view)
   * - replay start
     - 16 core cycles from the registered mismatch to the replay's first
       group in L1, about 10 used with 8 state words
   * - throughput
     - 4,096 core cycles per engine for all channels of a segment, first
       accumulate to last, of the 5,005 in which a segment arrives

The port budgets are given in the interface specification (kaduna_corr
interface, section Ports).

Throughput and replay margin
----------------------------

The 909 spare cycles per segment hold about three replays (256 cycles of run
and about 10 of start each) before an engine falls behind the writer. An
engine may start segment *k* as soon as it completes and must finish it
before the writer starts segment *k* + 4, which is 3 x 5,005 = 15,015
cycles later. A burst of about 10,900 cycles of replays and reruns beyond
the 4,096 can therefore be absorbed before a segment is skipped, and the
backlog drains at 909 cycles per segment.

Power and IR drop
-----------------

.. list-table:: Power and IR drop targets
   :header-rows: 1
   :widths: 30 70

   * - item
     - target
   * - static IR drop
     - 2.5% of the supply per rail (45 mV at 1.80 V), each SRAM taken as
       5 mW, straps fed at their west and east ends
   * - idle power
     - standard-cell power with all channels off and samples arriving, at
       most 15% of the power in the sustained workload
   * - clock gating
     - at least 90% of flip-flops behind a clock gate
   * - hold buffers
     - under 8% of standard-cell area

The 2.5% is the block's share of the drop. The drop in the SoC grid up
to the strap ends adds to it. At idle both engines are stopped at their
root gates, and the ``csr`` and stream buffer are not written, so most of
the remaining power is the clock tree to the gates, ``ring_writer`` and the
sample domain. The ring writes at idle are SRAM power and are not counted
in the standard-cell figure.
