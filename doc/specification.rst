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
of a segment, so only 2, 4 and 8 are legal. The sizing rule sets ``LANES``
after the first synthesis to the value whose cell count comes nearest to the
35,000-cell estimate. The first synthesis gave 107,310 cells at ``LANES`` = 4
and 77,878 at ``LANES`` = 2 (runs synth-1 and synth-1-l2), so the rule would
pick 2. That gives a bank of 16 channels, and the block is the 32-channel bank,
so ``LANES`` is 4. The planned size is therefore corrected to 100,000 cells at
``LANES`` = 4, and the size check allows 1.5 times that. All figures in this
document are for ``LANES`` = 4.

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
request echo (core to hclk), the interrupt level (core to hclk), and the
synchronized resets that one domain observes of another.

The register request and its acknowledge are levels (a four-phase
handshake), so a reset of either side only returns them to 0 and never
creates an edge. The ``hclk`` side raises the next request only after it has
seen the acknowledge low and the core's view of the request low. The core's
view returns to ``hclk`` through a synchronizer of its own (the request
echo), so that after an ``hresetn`` the next request is raised only once the
core has seen the one cut by the reset low. The request fields are copied
into core flip-flops before ``csr`` and the channel banks decode them, so no
clock gate enable is decoded from a signal of the other domain. The write data is copied into
core flip-flops with them (see Register transfers).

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
Dump stream), and the release order in the integration notes
(kaduna_corr integration notes, section Clocks and resets).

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
       ``ring_writer`` takes the level of the word flag as its reference.
       A word that completes before the first core edge after the internal
       release is dropped, and the first word that completes afterwards
       holds samples 0 to 7 of segment 0 and is written at address 0.
       ``irq`` falls two ``hclk`` cycles after the reset is asserted.
   * - ``hresetn``
     - The bridge and ``irq_out`` are reset. During the reset ``irq`` is
       low, ``hreadyout`` high and ``hresp`` low. No core state is lost. A
       transfer that the core had taken before the reset is performed once
       and not acknowledged, and one that it had not taken is not
       performed. The first transfer after the release waits until the
       core has seen the cut request low.
   * - ``smp_rst_n``
     - ``smp_capture`` is reset. The core sees the reset through a
       synchronizer as a level (STATUS bit 2), ignores the word flag while it
       is asserted and takes the flag's synchronized level as the new
       reference at the release. The flag path has more stages than the
       reset path, so the flag's reset edge is never taken for a toggle. The
       segment being written when the reset is asserted is lost. The writer
       moves its pointer to the start of the next slot, increments the
       segment count and marks the slot lost. All enabled channels skip
       the lost segment (see Overrun and skip). A reset asserted again less
       than four ``smp_clk`` cycles after its release may be taken as part
       of the first and then loses no further segment.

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
     - one engine: channel bank, scheduler, lanes, accumulator bank, state
       store, dump staging, ring and root clock gate
   * - ``eng_sched``
     - core
     - channel order, takes, state load and commit, prefetch, replay, rerun,
       retry limit and stopped channels, skips, ring segment tracking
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
     - global control and status, error counters, error injection, interrupt
       status, read data selection
   * - ``csr_bank`` (x2)
     - core
     - channel registers of one engine's channels and their pending flags,
       the write strobe, the registered view and take for the scheduler,
       the kept start fields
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

.. list-table:: Stages, for group *n* of a run in L1 in cycle *t*
   :header-rows: 1
   :widths: 8 10 82

   * - stage
     - cycle
     - work
   * - start
     - *t* - 3
     - run start decision, for the run's first group only, in the cycle in
       which its load completes
   * - R0
     - *t* - 2
     - ring read address on port 1, one word every 8 / ``LANES`` cycles
       (at four lanes one word holds groups *n* and *n* + 1, for even *n*)
   * - R1
     - *t* - 1
     - SRAM read, data after the falling edge, registered at the next
       rising edge with no logic between. For a run's first group the lanes
       take the run's start state from the load buffer at the same edge.
   * - L1
     - *t*
     - sample select, carrier phase to the table, early, prompt and late
       chips, epoch detection, lane phases and their mod-7 residues stepped,
       and the phase residue comparison registered
   * - L2
     - *t* + 1
     - carrier wipe-off and the residues of the wiped-off samples
   * - L3
     - *t* + 2
     - six products per lane and their residues mod 3
   * - T
     - *t* + 3
     - adder trees, split at the epoch, and the residue sums
   * - A
     - *t* + 4
     - accumulate with the signed overflow residue update. In a run's first
       cycle the loaded accumulators are the addends, and at an epoch the
       closed sums go to the record slot.
   * - C
     - *t* + 5
     - compare each accumulator mod 3 with its residue, or the closed sums
       in the record slot in the cycle after an epoch
   * - 
     - *t* + 6
     - mismatch registered and seen by the scheduler

The last group of a four-lane run is group 255, so the run's last
comparison is made in cycle 260 and its mismatch, if any, is registered in
cycle 261.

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

.. list-table:: Switch from channel X to channel Y, four lanes, X's group 0 in L1 in cycle 0
   :header-rows: 1
   :widths: 10 20 70

   * - stage
     - first cycle of Y
     - hand-over
   * - start
     - 253
     - Y's load is complete and its run starts
   * - R0
     - 254
     - address of word 0 again, for Y
   * - R1
     - 255
     - the lanes load Y's phases, chip index, code generator and steps from
       the load buffer at the end of the cycle, and X's phases after its
       last group go to the write-back buffer
   * - L1
     - 256
     - Y's group 0
   * - L2, L3, T
     - 257, 258, 259
     - no channel state, only the run tag changes
   * - A
     - 260
     - Y's first tree sum is added to Y's loaded sums and residues, and X's
       final sums go to the write-back buffer
   * - C
     - 261
     - X's last comparison is made in cycle 260

Y's run starts in cycle 253, and a failure of X that is seen after that
cycle aborts Y's run as well as X's (see Abort, replay and rerun). A
mismatch is seen after cycle 253 if it is an accumulator mismatch in one of
X's last eight groups (248 to 255 at four lanes) or a phase mismatch in one
of its last four (252 to 255).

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
being written when a channel is enabled.

1. The scheduler selects the channel for the segment from the bank's view
   of its ENABLE and RESTART_PENDING and from its own stopped bit, and then
   takes it. At the take edge the bank decides from the live bits whether
   the channel runs, restarts or takes new rates (see Register file). The
   scheduler records the outcome in the next cycle, and the load of W
   starts on port 1 in the cycle after that. This prefetch is normally made
   during the previous channel's run. A correctable word is corrected and
   counted.
2. The run starts when its load is complete and processes the segment. All
   residue comparisons must pass.
3. When the run's last comparison has passed, the run commits. The seven
   write-back words are checked against their residues as they will be
   encoded, one word per cycle. Each word is registered before its residue
   check, so the last check ends two cycles after the last word is selected.
   One more cycle decides, and then the seven
   words of W and the seven words of C are written on port 0, one per
   cycle. The run's record (if an epoch fell in it) is then released to the
   stream, and ACTIVE is set.

Nothing is written for a run that has not passed, and because every word is
checked before the first write, a failed check never leaves W partly
written.

Runs commit in the order in which they started. A run is never dispatched
for a channel that still has a run or a skip in flight, and its load waits
until that channel's W and C writes are done. When a channel follows itself
(one enabled channel while the engine is behind the writer), its next run
therefore waits for the write-back.

Rates
-----

New carrier and code rates are written to CARR_RATE and CODE_RATE, and each
write sets RATE_PENDING. If RATE_PENDING is set at the take edge of a
channel's run in a segment, the bank copies both registers into the take
copy at that edge and clears RATE_PENDING, and the scheduler loads the copy
into the run's held rates in the next cycle. A replay, a rerun and a skip
take no rates (see The take). A write that lands at the take edge is not
taken and leaves RATE_PENDING set, so it is taken at the next segment.
Without a pending rate the run holds the rates from its loaded state. The
take is made two cycles before the run's load starts, which can be during
the previous channel's run, so only the run that takes the rates is defined,
not the cycle.

Each run keeps its held rates until it commits, and the engine has separate
held-rate storage for the finishing run and the next one. A replay or rerun
uses the held rates of the run it repeats, so it gives the same result, and
no write is lost. A commit stores the held rates with the state. The
residues mod 7 of taken rates are computed by the loader. A run whose load
is aborted before both are computed keeps them due and computes them at its
next load.

Abort, replay and rerun
-----------------------

A run fails on a residue mismatch, on a failed write-back check, or on an
uncorrectable word in W. A failure aborts the run. The engine reloads the
run's start state from C (or from the kept start fields, for a first run
after a restart that has not committed) and runs the same segment again
with the same held rates. A replay preempts any prefetch on port 1. Each
failure counts toward the retry limit and each replay is counted in
CNT_REPLAY. A record closed by a replay carries REPLAYED.

The lane words are read first, one per cycle. The replay's first ring read
waits until 4 lane words are registered, so that words 0 to 3 are in the
load buffer when its first group reaches L1. At four lanes that group
enters L1 13 cycles after the edge that registers the mismatch (16 at eight
lanes), within the 16-cycle limit. A replay from the configuration reads
the kept start fields of its run tag in the cycle after the abort, as it
would read the bank's registers, so it is not later.

An uncorrectable word in W that is found before the run's first group has
been issued makes the loader read C instead. The run then starts up to
about 9 cycles late. One that is found later aborts the run like a
mismatch. Either way it counts as one failure and one replay.

A failure that is seen after the next channel's run has started aborts that
run too. It runs again after the replay from its run's source (W, or the
kept start fields for a first run after a restart), and this rerun is neither
counted as a replay nor as a failure of its channel. Its record carries
REPLAYED. The two record slots are tagged by run, and an abort discards only
the slots of the runs it aborts.

A failed write-back check aborts and replays the run as a mismatch does,
and it is counted in CNT_MISMATCH. W and C still hold the run's start state.
CNT_MISMATCH counts only the run whose own check failed, not a run aborted
with it.

Retry limit
-----------

The third failure of the same channel segment, or an uncorrectable word in
C, stops the channel. The scheduler sets the channel's stopped bit at the
edge of the stop, CNT_STOPPED is counted and IRQ_STATUS.STOPPED is set.
CH_STATUS.FAULT reads the stopped bit, so it is set in the same edge. The
scheduler uses the bit to select channels, and the bank uses it at the take,
so a stopped channel takes no further runs and no skips until a restart is
taken. The scheduler clears the bit in the cycle after the restart's take
edge. In that cycle the bank masks it in CH_STATUS with the restart
outcome that it registered at the take edge, so FAULT reads 0 from the take
edge on, together with RESTART_PENDING and ACTIVE. The mask lasts that one
cycle only, so a restarted channel that stops again shows FAULT. Two channels that stop in the same cycle
are both stopped and both show FAULT.

Enable and restart
------------------

Enable and disable take effect at the channel's next segment, at the take
edge of its next run. A disable lets the run in progress, and any replay of
it, commit. Because the engine can be behind the writer, a disabled channel
can still produce records for segments up to the one being written when the
disable write completes, and none for later segments.

Writing ENABLE from 0 to 1 latches RESTART_PENDING, and writing ENABLE = 0
clears it, so an engine with no channel enabled can stop its clock. If
ENABLE and RESTART_PENDING are set at the take edge of the channel's next
segment, the restart is taken there, even if the scheduler did not see the
channel disabled. The run takes CARR_RATE and CODE_RATE from the take copy
and PRN, CODE_INIT, CODE_PHASE and CARR_PHASE from the kept start fields,
both loaded at that edge. RESTART_PENDING, RATE_PENDING and ACTIVE are
cleared at the take edge, and FAULT reads 0 from that edge on. The epoch
count, the flags and the accumulators start at 0, and the channel's timeline
starts at the segment's first sample.

A channel whose ENABLE is 0 at its take edge is dropped. It has no run, no
event and no skip, and the scheduler goes on to the next channel. A stopped
channel without RESTART_PENDING is dropped in the same way. The bank's view
that the scheduler selects from can be one or two cycles old, so the
decision at the take edge is the one that counts. A write of CH_CTRL that
lands at the take edge is ordered after the take: a disable landing there
lets that run go ahead and commit, as a disable during the run does.

Until its first commit a restarted channel keeps the configuration as the
source for its replays, reruns and skips. Every load from that source, the
first included, reads PRN, CODE_INIT, CODE_PHASE and CARR_PHASE from the
kept start fields of the run's tag and uses the run's held rates, so a
replay repeats the first run exactly. A write to those registers after the
take edge takes effect at the next restart (see Kept start fields).

Overrun and skip
----------------

The ring holds four segments and the writer never stalls. A replay is
allowed only while its segment is still in the ring. When the writer starts
writing segment *k* + 4 while an engine has not finished segment *k*, the
engine abandons *k*. A run of *k* that is still reading the ring aborts. A
run whose lanes have read all its samples goes on to its last comparisons
and commits. If it fails, it cannot be replayed, and its channel skips the
segment. Each enabled channel not yet committed in *k* skips it. A segment
lost to a sample reset is skipped in the same way.

A skip is a pass of its own for each channel. It loads W (or C if a word of
W is uncorrectable, and the channel is stopped if C is uncorrectable too),
advances the state by 1,024 samples without accumulating (TH + 1,024 W,
X + 1,024 R, with the chip index and the residues), and writes W and then C.
It uses the rates held by the channel's aborted run in that segment, or the
state's own rates if the channel had no run there. It never takes pending
rates, because a rate that the aborted run had taken would otherwise be
lost. An epoch that falls in the skipped segment increments the epoch count
and clears the accumulators, and no record is made for it. Without an epoch
the accumulators keep their sums, which then lack the skipped samples.
CNT_LOST counts each skipped channel segment and IRQ_STATUS.LOST is set.

The skip that follows a channel's aborted run in the segment keeps that
run's take and is not taken again. A channel with no take in the segment is
taken for its skip like a run, but the bank clears nothing at that take
edge. A channel whose restart is pending at that edge is passed over. It
keeps RESTART_PENDING, takes the restart at its next run and is not counted
in CNT_LOST. A channel that is disabled or stopped there is dropped and not
counted either. A skip of a restarted channel that has not committed starts
from the kept start fields, and its write-back ends that source. A skip's
write-back is not a commit for ACTIVE or INJECT.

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
samples. The lost segment of a sample reset is the one being written when
the reset is asserted.

FIRST is set in the first record that the channel produces after a restart,
and LOST in the first record that it produces after a skipped segment. A
record is produced at its run's commit, so if it is then dropped at the
stream, no later record carries the flag.

Register file
=============

The registers are placed where they are used. ``csr`` holds the global
registers, the counters, the interrupt registers and INJECT, and is placed
beside ``ahb_bridge`` north of center. Each engine holds the registers of its
own channels in a ``csr_bank``: ``u_eng0.u_bank`` holds channels 0 to 15 and
``u_eng1.u_bank`` channels 16 to 31. A bank is placed beside its engine's
scheduler, so the configuration that the scheduler reads never crosses the
die. The request, the write data and one registered read word per bank are
the only signals between ``csr`` and a bank. The schedulers' counter events
(corrected, uncorrectable, mismatch, replay, stopped, lost and dropped) cross
the die into ``csr``, which registers them on the ungated clock before the
counters, IRQ_STATUS and the global gate's enable, so each counter and
interrupt bit is updated one core cycle after the edge of its event.

Register transfers
------------------

A transfer that reaches the core takes three core cycles, W0, W1 and W2.
The bridge copies the address, the direction and the write data into core
flip-flops at the edge that starts W0, raises ``csr_req`` for W0 and raises
the acknowledge at the end of W2. It takes no request in W0, W1 or W2, so
``csr_req`` is asserted exactly once for each rising edge of the request.
The copies do not change until the next request is taken, so they are
stable through W2, and no path needs more than one cycle.

The write data is copied with the address, so that ``csr`` and the banks
write from core flip-flops only and the crossing ends at the bridge's copy.

.. list-table:: Register transfer in the core
   :header-rows: 1
   :widths: 8 40 52

   * - cycle
     - ``csr``
     - bank
   * - W0
     - A write to a global register takes effect at the end of the cycle.
     - The address is decoded into a one-hot channel strobe and a one-hot
       register strobe for a write, or a one-hot channel read strobe and the
       register index for a read to this bank, which are registered.
   * - W1
     -
     - For a write, the two strobes are combined for each register and open
       its clock gate, and the register takes the write data at the end of
       the cycle. For a read, the addressed register is selected (16 to 1 by
       the channel read strobe, then by the register index) and registered
       as the bank's read word.
   * - W2
     - The read word is selected from the global registers or from the bank
       that holds the channel, and an unmapped address is flagged. The bridge
       registers the response and the acknowledge.
     - The read word holds.

The clock gate enables of the channel registers are thus one gate away from
flip-flops in the bank. The read word is selected in W1 from the bank's own
read strobes and not in W0 from the bridge's address, because ``u_eng1``'s
bank lies in a strip 1.3 mm long, far from the bridge. The address wires
and the decode then fill W0, and the selection from local flip-flops fills
W1. With the selection in W0 the path from ``u_bridge/csr_addr`` to the
read word missed setup by 1.987 ns at ss on route-4's detailed route. A
channel register write lands at the end of W1, and every transfer that
reaches the core takes two core cycles more than with a single register
file (kaduna_corr interface, section Register port).

Bank registers
--------------

.. list-table:: Registers of one bank, ``LANES`` = 4
   :header-rows: 1
   :widths: 40 12 24 24

   * - register
     - bits
     - clock
     - loaded
   * - channel registers: ENABLE, PRN, CODE_INIT, CODE_PHASE, CARR_PHASE,
       CARR_RATE, CODE_RATE
     - 16 x 144
     - ``clk_core``, one gate per register
     - at the end of W1 of a write
   * - RATE_PENDING, RESTART_PENDING, ACTIVE
     - 16 x 3
     - ``clk_core``, one gate per channel
     - write, take or commit of the channel
   * - write strobe, channel and register
     - 16 + 6
     - ``clk_core``, gated
     - W0 and W1 of a transfer
   * - read strobe, channel and register index
     - 16 + 3
     - ``clk_core``, gated with the write strobe
     - W0 and W1 of a transfer
   * - read word
     - 32
     - ``clk_core``, gated
     - at the end of W1 of a read to this bank
   * - any channel enabled
     - 1
     - ``clk_core``
     - every cycle
   * - view: channel, ENABLE, RESTART_PENDING
     - 4 + 2
     - engine clock
     - every engine cycle
   * - take copy: outcome, channel and rates
     - 3 + 4 + 64
     - engine clock, gated
     - take edge
   * - kept start fields, per run tag
     - 2 x 79
     - engine clock, one gate per tag
     - restart take

FAULT is not a bank register. The bank reads the scheduler's 16 stopped bits
for CH_STATUS and for the take.

The view
--------

The scheduler selects a channel with ``cfg_channel``, its cursor. In every
engine cycle the bank registers that channel's number, ENABLE and
RESTART_PENDING. The scheduler uses the view one cycle after it has moved
its cursor, and only while the view's channel equals the cursor. It
therefore passes over a channel that does not run in two cycles, and
allocates a run context to a channel that does in the second cycle after
the cursor reached it. The view serves only to select, because it can be a
cycle old. Whether the channel runs is decided at the take.

The take
--------

The take is one event in the bank. The scheduler asserts ``take`` for the
channel under its cursor for one cycle, with the run's tag and whether it
is a skip, and the bank acts at the end of that cycle, the take edge. At
that edge, from the live ENABLE, RESTART_PENDING and RATE_PENDING of the
channel and the scheduler's stopped bit, the bank:

* decides the outcome (table below) and registers it with the channel,
* copies CARR_RATE and CODE_RATE into the take copy,
* clears the flags that the outcome consumes,
* for a restart, copies PRN, CODE_INIT, CODE_PHASE and CARR_PHASE into the
  kept start fields of the run's tag.

A channel is taken once in a segment, for its first dispatch there. A
replay, a rerun, a load started again after an abort, and the skip that
follows the channel's aborted run in the segment keep the outcome, tag,
held rates and kept start fields of that take and assert no ``take``. Only
a channel that has no take in the segment when it is skipped is taken as a
skip.

In the cycle after the take edge the scheduler records the outcome in the
run context. It loads the held rates from the take copy if rates were taken
or a restart was, clears the channel's stopped bit for a restart, and frees
the context of a dropped channel. The load starts on port 1 in the cycle
after that.

.. list-table:: Take outcome
   :header-rows: 1
   :widths: 8 36 32 24

   * - take
     - live bits at the take edge
     - outcome
     - cleared at the take edge
   * - run
     - ENABLE 0, or stopped without RESTART_PENDING
     - dropped: no run, no event, no skip
     - nothing
   * - run
     - ENABLE 1 and RESTART_PENDING 1
     - restart from the kept start fields with the rates of the take copy
     - RESTART_PENDING, RATE_PENDING, ACTIVE
   * - run
     - ENABLE 1, not stopped, RESTART_PENDING 0, RATE_PENDING 1
     - run from W with the rates of the take copy
     - RATE_PENDING
   * - run
     - ENABLE 1, not stopped, RESTART_PENDING 0, RATE_PENDING 0
     - run from W with its own rates
     - nothing
   * - skip
     - ENABLE 0, RESTART_PENDING 1, or stopped
     - dropped (a pending restart is passed over)
     - nothing
   * - skip
     - ENABLE 1, not stopped, RESTART_PENDING 0
     - skip
     - nothing

A channel register write that lands at the take edge is ordered after the
take. The take copy and the kept start fields hold the values from before
the write, and the write takes effect at the same edge. A rate write there
leaves RATE_PENDING set, ENABLE written from 0 to 1 there latches a restart
for the next segment, and ENABLE written to 0 there lets the taken run go
ahead and clears RESTART_PENDING. A commit can reach the bank at a take
edge, because its channel is never the one taken.

Kept start fields
-----------------

Each run tag has its own kept start fields. At a restart's take edge the
bank loads them with the channel's PRN, CODE_INIT, CODE_PHASE and
CARR_PHASE as they are before that edge, and later writes never change
them. Every load from the configuration (the restart's first, a replay, a
rerun, a load started again after an abort, or a skip) reads them in its
first cycle, with no select and no register stage in between. Every load
of the restarted run therefore starts from the same fields, and a write
after the take edge takes effect at the next restart.

Timing against the scheduler
----------------------------

.. list-table:: Prefetch of channel Y during the run of X, four lanes, X's start decision in cycle s
   :header-rows: 1
   :widths: 12 48 40

   * - cycle
     - scheduler
     - bank
   * - *s*
     - X starts, the cursor moves to Y
     - the view takes X
   * - *s* + 1
     - the view shows X, the cursor waits
     - the view takes Y
   * - *s* + 2
     - the view shows Y, a run context is allocated
     -
   * - *s* + 3
     - ``take`` asserted
     - take edge at the end of the cycle
   * - *s* + 4
     - outcome recorded, held rates loaded
     -
   * - *s* + 5
     - first read of W on port 1
     -

The load then takes the seven words, the code generator's jump and the lane
spread, about 20 cycles, against the 256 cycles of X's run (128 at eight
lanes). A channel switch therefore still has no idle cycle, and 16 channels
take 4,096 cycles.

.. list-table:: Cycle counts that differ from a single register file
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - single ``csr``
     - banks
   * - transfer in the core, ``csr_req`` to acknowledge
     - 1 cycle
     - 3 cycles
   * - channel register write, after ``csr_req`` rises
     - end of that cycle
     - end of the next cycle
   * - channel passed over by the scheduler
     - 1 cycle
     - 2 cycles
   * - run context allocated to first read of W
     - 1 cycle
     - 3 cycles
   * - FAULT after the stop
     - 1 or more cycles, through the event port
     - the edge of the stop
   * - replay start after the registered mismatch, also from the
       configuration
     - 13 cycles (16 at eight lanes)
     - unchanged

State words
===========

A state word is 64 bits, stored across the two SRAMs of a state store
(``u_lo`` bits 31:0, ``u_hi`` bits 63:32). Bits 56:0 are data, bits 62:57
a Hamming check and bit 63 the overall parity, which together correct one
error and detect two. A copy is 7 words at the address {channel, copy,
word}, with copy 0 for W and 1 for C. A copy therefore takes at most 8
addresses, so that W and C of the 4 x ``LANES`` channels fit in 512 words for
all values of ``LANES`` up to 8. The lane words are stored first and the
accumulator words last, so the lanes can start before the accumulators are
loaded. Unlisted bits are 0.

.. list-table:: State word layout
   :header-rows: 1
   :widths: 10 14 76

   * - word
     - bits
     - field
   * - 0
     - 31:0
     - carrier phase TH at the segment's first sample
   * -
     - 34:32
     - TH mod 7
   * -
     - 44:35
     - chip index J, 0 to 1022
   * -
     - 49:45
     - PRN index
   * -
     - 50
     - the previous segment's last sample was at chip 1022, so the first
       sample starts an epoch if J is 0
   * - 1
     - 31:0
     - code fraction F
   * -
     - 34:32
     - F mod 7
   * -
     - 42:35
     - epoch count
   * -
     - 43
     - LOST still to be reported
   * -
     - 44
     - FIRST still to be reported
   * - 2
     - 31:0
     - carrier rate W, the held rate of the run that committed
   * -
     - 34:32
     - W mod 7
   * - 3
     - 31:0
     - code rate R
   * -
     - 34:32
     - R mod 7
   * - 4
     - 23:0, 25:24
     - IE and IE mod 3
   * -
     - 49:26, 51:50
     - QE and QE mod 3
   * - 5
     - 23:0, 25:24
     - IP and IP mod 3
   * -
     - 49:26, 51:50
     - QP and QP mod 3
   * - 6
     - 23:0, 25:24
     - IL and IL mod 3
   * -
     - 49:26, 51:50
     - QL and QL mod 3

The C/A generator state is not stored. At a load ``code_jump`` derives the
G1 and G2 registers at chip J - 1 from the chip index in 5 cycles, while the
other words are read. The residues are stored with the state in W and C and
carried through the load and write-back buffers, so that the write-back
check compares each value with the residue that followed it through the
run.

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

The channel registers in the two banks (about 4,700 flip-flops at 32
channels) and the stream buffer (about 1,500) are more than half of all
flip-flops. They are clocked through gates opened by their write enables,
which leaves the synchronizers, ``smp_capture``, ``ring_writer``, the bridge,
the counter events in ``csr`` and the interrupt output ungated, a few hundred flip-flops against the 10%
allowed. In a bank each channel has seven gates, one for each data register,
opened only by that register's strobe, and one for its status bits, opened
by a write, take or commit of the channel. The write and read strobes (one
gate for both), the read word, the take copy and the kept start fields of
each tag have a gate of their own, and the view sits behind the engine's
root gate. In ``csr`` one global
gate serves the counters, the interrupt registers, SEGCYC and INJECT.

Each gate is a ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``) whose test
enable is ``scan_en``.

Scan
====

Scan uses mux-D flip-flops in 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``)
balanced within 5% of length, about 1,634 flip-flops each (13,073 in all
at four lanes). The chains are
inserted after synthesis. In the RTL ``scan_in`` is unread and ``scan_out``
is tied to 0. A chain that changes clock domain gets a lockup latch, and no
chain ends on a synchronizer's first stage. ``scan_en`` opens all clock
gates, and ``test_mode`` holds the synchronized resets inactive.

Floorplan
=========

The die is 2,391.48 x 1,708.52 um (4,085,891 um2, 1.4:1), with a core of
2,350.60 x 1,664.64 um (5,110 sites by 612 rows) inside margins of 20.24 um at the west and east and
21.76 um at the south and north. The six macros stand in two rows of three
along the south and north core edges, and the logic fills the band between
the rows. Engine 0 holds the west half of the band and engine 1 the east
half.

.. list-table:: Macro rows, west to east
   :header-rows: 1
   :widths: 16 28 28 28

   * - row
     - west
     - middle
     - east
   * - north
     - ``u_eng0.u_ring``, R180
     - ``u_eng1.u_state.u_hi``, R180
     - ``u_eng1.u_state.u_lo``, MX
   * - south
     - ``u_eng0.u_state.u_lo``, MY
     - ``u_eng0.u_state.u_hi``, R0
     - ``u_eng1.u_ring``, R0

A macro's port 1 read data (``dout1``) lies along its north edge in R0, so in
every row it faces the band. Its other pins sit at two corners. Port 0 has
``din0``, ``wmask0`` and two address bits on the south edge at x 80 to
296 um and its other address bits, ``csb0``, ``web0`` and ``clk0`` on the
west edge at y 40 to 185 um. Port 1's address is on the east edge at y 68 to
97 um, with two bits on the south edge at x 616 um. Each macro is turned so
that its port 0 corner faces one of the two gaps of its row (150.88 and
150.42 um), and the outer edge's port 0 pins are reached from the gap along
the core margin. Both halves of a state store write from the same gap,
engine 0's ring from the north row's first gap and engine 1's ring from the
south row's second gap. The rows stand within three placement rows of the
core edge, on the row that puts the inner edge nearest 0.8 um above a
multiple of 6.9 um, the global router's tile. The band is 823.78 um high.
The band and the gaps carry placement rows, with no fence or blockage.

.. list-table:: Pins
   :header-rows: 1
   :widths: 10 10 80

   * - edge
     - count
     - pins
   * - west
     - 6
     - ``smp_clk``, ``smp_rst_n``, ``smp_i[1:0]``, ``smp_q[1:0]``, at the
       middle of the band
   * - north
     - 157
     - over the north row's first gap: ``hclk``, ``hresetn``, ``hsel``,
       ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``, ``hrdata[31:0]``, ``hreadyout``,
       ``hresp``, ``irq``, then ``clk_core`` and ``rst_core_n`` at its east
       end. Over the second gap: ``dump_data[63:0]``, ``dump_valid``,
       ``dump_ready``
   * - south
     - 18
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, over
       the south row's second gap

The north and south pins stand only over gaps, because the margin beside a
macro carries its port 0 wires.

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
set so that it is 45% at RTL freeze (44 to 46%). The die area is then
locked at most 4,100,000 um2. The clock tree, hold repair and scan add a few
points afterwards. The sign-off tool's ``utilisation_pct`` counts the macros
and is a different figure.

.. list-table:: Outline (place-10)
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - die
     - 2,391.48 x 1,708.52 um, 4,085,891 um2
   * - core
     - 2,350.60 x 1,664.64 um, 3,912,903 um2
   * - six macros, 6 x 683.10 x 416.54 um
     - 1,707,231 um2
   * - core less the macros
     - 2,205,672 um2
   * - standard cells after placement and repair
     - 975,866 um2
   * - utilization
     - 44.24%

.. list-table:: Macro row
   :header-rows: 1
   :widths: 60 40

   * - item
     - width
   * - three macros, 3 x 683.10 um
     - 2,049.30 um
   * - two gaps
     - 150.88 and 150.42 um
   * - core width
     - 2,350.60 um

Two columns of three macros at the west and east edges were used up to
place-9. Their pin edges faced channels that open only towards the centre,
the logic sat between the columns at about 58% local density, and global
routing overflowed by tens of thousands over and around the macros. The
rows took the overflow at placement from 22,870 to 0 and the placement's
wire from 8.53 to 6.60 m (runs/place-10.rst).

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
       group in L1, 13 used at four lanes and 16 at eight
   * - register file
     - one core cycle from the bridge's address to a bank's strobes, one
       from the strobes to a channel register or the bank's read word, and
       one from the read word to the bridge's response register. The write
       data is copied into core flip-flops at the take with the address and
       direction
   * - throughput
     - 4,096 core cycles per engine for all channels of a segment, first
       accumulate to last, of the 5,005 in which a segment arrives

The port budgets are given in the interface specification (kaduna_corr
interface, section Ports).

Throughput and replay margin
----------------------------

The 909 spare cycles per segment hold about three replays (256 cycles of run
and 13 of start each) before an engine falls behind the writer. An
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
root gates, and the registers and stream buffer are not written, so most of
the remaining power is the clock tree to the gates, ``ring_writer`` and the
sample domain. The ring writes at idle are SRAM power and are not counted
in the standard-cell figure.

Verification
============

RTL freeze
----------

The RTL is frozen at commit f7381d3, the register file revision, which
place-8 and every later run use. It was frozen before at commit 3d301bc,
which the runs from place-2 to place-7 used. A later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and that reason goes into the commit and the run
record that shows it.

One change has been made since: commit 2a10bcb gives ``res_target`` in
``eng_sched`` the attribute ``fsm_encoding = "none"``, because synthesis
recoded it as a state machine and sign-off's RTL comparison could not pair
56 registers (runs/route-1.rst). The function is unchanged; route-2's run of
the bench, coverage and mutants on the RTL passes as before.

Since the freeze at f7381d3, commit db9a46a has changed the cursor in
``eng_sched``, because the testbench's ``drop_at_abort`` test failed. After an abort the cursor went back to the
aborted channel and moved on from there when its replay started, so a
channel dropped at its take edge one or two cycles before the abort was
selected again and, with ENABLE written back to 1 in between, taken a second
time in the segment. The cursor now only moves forward. An abort hands the
loader to the aborted run, or to the run waiting behind it, without moving
the cursor, and a run leaves the cursor where it is unless the cursor is at
that run's channel and segment. No register is added, and no flow run has
used this RTL yet.

Commit d58789a (RTL at 51c1477, with its documents) makes a register
transfer take three core cycles, because the path from the bridge's address
copy through a bank's decode and 16-to-1 select to its read word missed
setup by 1.987 ns at ss on route-4's detailed route (runs/route-4.rst). Each
bank now registers its read strobes in W0 and its read word in W1 (Register
transfers, review row T1). The bench, its bound checks and the coverage
pass on it, and route-6 is its first layout (runs/route-6.rst).

The register file revision changes ``rtl/`` for three reasons. Route-2
(runs/route-2.rst) left most of its congestion, shorts, slow paths and slew
misses in ``csr``, whose combinational channel selects carried 2 x 148 wires
across the center and whose write decode drove about 220 clock gate enables
from the bridge's address. The review of the revision (Design review, rows
V1 to V4) gave the take, the live bits, the stopped bit and the kept start
fields, and the second review (rows F1 to F6) the fields kept from the take
edge, one take per channel and segment, FAULT masked from the take edge and
the write data copied into the core. Sign-off's rtl check of route-2 left
each lane's ``chip_cur_q`` and ``chip_prev_q`` unmatched, because synthesis
turned ``prn_taps`` on the load buffer's ``lb_prn`` into a ROM whose read
port absorbed that register and left eight unnamed registers in each
scheduler. The taps are now masks of a one-hot PRN (commit 1ce75e6), which
synthesis does not map to a ROM, and the synthesis of the frozen RTL has no
unnamed register (runs/synth-2.rst).

Testbench
---------

The testbench (``tb/kaduna_corr_tb.sv``) instantiates ``kaduna_corr`` once
and drives only its ports, with the three clocks mutually asynchronous. Its
interconnect model drives ``hready`` from ``hreadyout`` only in a data
phase to the block and high otherwise, reset included, as an AHB-Lite
interconnect does. It
compares every record bit for bit with a reference model
(``model/kaduna_ref_pkg.sv``) that implements the channel arithmetic and
the record rules of this specification, and it checks the counters,
IRQ_STATUS, ``irq`` and the register port's responses. Each run is selected
by a plusarg, which can name several tests in sequence, and passes when its
last line is ``BENCH PASS``. The twelve runs of ``design.json`` pass on the RTL
in the sign-off command's bench check, and the workload run reports
``FIGURE segment_cycles 4096``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - run
     - checks
   * - ``workload``
     - all 32 channels, distinct PRNs and Doppler of both signs, records
       against the model, no mismatch, SEGCYC at most 4,096
   * - ``idle``
     - no channel enabled, both engine clocks stopped and no record, then a
       channel enabled mid-segment and its first record
   * - ``inject``
     - every INJECT target, a channel's first run after enable on a fresh
       block and after a PRN change, the third failure, stopped channels and
       their restart, with the counters and IRQ_STATUS
   * - ``late``
     - a mismatch in a run's last cycle while the next channel has rates
       pending, epochs of two channels on either side of a switch, and the
       replay start seen at the stream
   * - ``overrun``
     - one engine held in replays until the writer overruns it, then LOST,
       CNT_LOST, IRQ_STATUS.LOST and the records after the skips
   * - ``backpressure``
     - ``dump_ready`` held low and toggled, received and dropped records
       adding up to those produced, no interleaving
   * - ``rates``
     - rate writes during runs and during a replay, and a pair of writes
       on either side of a take
   * - ``restart``
     - disable, PRN and phase change and enable within one segment, then
       FIRST and the epoch count from 1
   * - ``reload_in_spread``
     - an uncorrectable W word 4, 5 or 6 that ends a load during its lane
       spread (W words 4 and 5 with new rates whose residues the load
       computes), and an uncorrectable C word 4 whose stop starts the next
       channel's load, with every later record against the model and the
       counters, IRQ_STATUS and FAULT
   * - ``reset_smp,reset_hclk,reset_hclk_data_phase,reset_core,reset_hclk_slow_core``
     - a reset of one domain alone in mid-traffic, with an access in the
       first ``hclk`` cycle after it, the other domains working on, and for
       the sample reset the lost segment in every enabled channel's next
       record. ``reset_hclk`` also asserts ``hresetn`` at 16 points across
       the take, W0 and W1 of a channel register write (review row F6), and
       ``reset_hclk_data_phase`` asserts it 0 to 9 cycles into a write's
       data phase for 1 to 3 cycles, with a write or a read started in the
       first cycle after the release, which must be performed with its own
       address and data, then asserts it again in the cycle after a write
       taken in the first cycle after a release, with ``hreadyout`` high
       and the write not performed. ``reset_hclk_slow_core`` repeats the
       cut and the next transfer with ``clk_core`` at 300 ns, where the
       next request rises before the core has seen the cut one fall
   * - ``skip_at_epoch``
     - a segment lost to a sample reset that begins at one channel's epoch,
       with that channel's last sample before it at chip 1022 and its first
       at chip 0 (state word bit 50), so that only the skip counts the
       epoch and clears the sums; the channel's next record carries LOST
       and epoch count 3, and every enabled channel's next record is
       compared with the model, with CNT_LOST and IRQ_STATUS
   * - the review's tests
     - ``rate_take_window``, ``take_once_replay``, ``disable_window``,
       ``enable_take_window``, ``restart_replay_fields``,
       ``take_once_rerun``, ``replay_first_run``, ``closed_sum_epoch``,
       ``restart_status_read``, ``csr_clear_event``, ``drop_at_abort`` and
       ``stop_behind`` in one run (Design review, rows V1 to V4, S6, F1 to
       F5)

``make bench-checks`` builds the bench with two bound checks and runs every
run of ``design.json``. The one in ``ahb_bridge`` asserts ``csr_req`` once
for each request and no request taken in W0, W1 or W2. The one in
``csr_bank`` asserts that the read word in W2 equals the addressed register
as it stood in W1, with FAULT masked after a restart's take (review row
T1). ``make bench-lanes8`` builds it
with eight lanes and runs ``replay_first_run``, ``reload_in_spread`` and
``skip_at_epoch``. Neither is in sign-off's
bench check, whose bench reaches only the ports and is also run on
netlists.

Three assertions in ``eng_sched`` are checked in every simulation. Every
take must be made with the cursor at the channel and segment of the run
context taken, a replay's first group must reach L1 within 16 cycles of the
registered mismatch, and every committed run must have accumulated exactly
1,024 / ``LANES`` cycles of its own samples.

The testbench has these known gaps:

* Sums that cross +-2\ :sup:`23` are not reached, because they need about
  700,000 samples of one epoch. Crossings of zero (carry-out of the 24-bit
  sum) occur in every run.
* A channel switch is checked cycle by cycle only through the bit-exact
  records and the accumulate-count assertion.
* REPLAYED is not checked in runs with replays.
* A stray ring write is detected only through the record data.
* The replay start is measured at the ports only approximately (19 cycles
  beyond the flip, against a bound of 16 plus 8 cycles of pipeline). The
  exact bound is the RTL assertion.

Protocol models
---------------

Two explicit-state models in Murphi (``model/murphi``) check the channel
state protocol. The message model (``state_messages.m``) holds one engine as
units that exchange messages in any interleaving. The pipeline model
(``sched_pipeline.m``) steps the scheduler cycle by cycle. ``make model``
generates, compiles and runs both with Rumur on 4 threads and a 300 s limit
each, and fails on any error, violated invariant, deadlock, liveness failure
or time-out.

.. list-table:: Model results
   :header-rows: 1
   :widths: 24 16 18 42

   * - model
     - faults
     - states
     - run time
   * - ``state_messages.m``
     - 1
     - 9,714,922
     - about 150 s
   * - ``state_messages.m``
     - 1, with four software writes
     -
     - over 300 s (57 million states without finishing), so not the default
   * - ``sched_pipeline.m``
     - 1
     - 2,174,522
     - about 130 s
   * - ``sched_pipeline.m``
     - 2
     -
     - over 280 s (14 million states without finishing), so not the default

Four counterexamples found with the models (Design review, rows M1 to M4)
fixed the interlock, the rates of a skip, the uncorrectable W word after
the first sample and the first ring read of a run. The rules in Channel
state protocol are those under which both models pass. Both models follow
the register file revision: selection from the view, one take per channel
and segment decided from the live bits, ENABLE and rate writes at any time
(a write at the take edge after the take), the scheduler's stopped bits and
the kept start fields. Each has a self-check constant that puts back the
faults of rows V1 to V3 (and F1 in the message model), and each of those
fails.

The models leave out:

* in the message model, cycle timing and ring reads, a second overrun
  while the engine is still skipping, more than two rate generations and
  more than two software writes. Segments are counted modulo 4, and dump
  staging takes effect in the step that sends it.
* in the pipeline model, overrun, skips, start field writes and the port 0
  schedule (each copy is written in one cycle). A run is 18 cycles, a copy
  8 words, and segments are counted modulo 2. The load buffer has one
  owner, so a load waits for the previous run's first sample at A. No idle
  cycle at a switch is checked only for first runs whose prefetch was not
  delayed.
* in both, fairness in the liveness checks, the second engine, the stream
  buffer and dropped records, CH_STATUS reads, and a second fault.

Implementation results
----------------------

Gate-level simulation, static timing and the physical checks are recorded
with each flow run in ``runs/``.
