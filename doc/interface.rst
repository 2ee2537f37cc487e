=====================
kaduna_corr interface
=====================

The block has three interfaces in three clock domains. Samples enter on the
west edge with their forwarded clock, the AHB-Lite register port and the
interrupt are on ``hclk``, and records leave on a 64-bit valid/ready stream
on ``clk_core``. Everything here is given for ``LANES`` = 4, with 16
channels per engine and 32 in the bank. The top module is
``kaduna_corr #(parameter LANES = 4)``.

Ports
=====

Budgets are the time left inside the block after the external delay and
the setup uncertainty. Outputs are driven from flip-flops. The minimum
external delay is 0 ns on all timed ports.

.. list-table:: Ports
   :header-rows: 1
   :widths: 17 6 6 10 37 24

   * - name
     - dir
     - width
     - clock
     - description
     - timing budget
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 80 MHz
     -
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, low active
     - asynchronous
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz
     -
   * - ``hresetn``
     - in
     - 1
     -
     - fabric reset, low active
     - asynchronous
   * - ``smp_clk``
     - in
     - 1
     -
     - sample clock, 16.368 MHz, forwarded with the samples
     -
   * - ``smp_rst_n``
     - in
     - 1
     -
     - sample reset, low active
     - asynchronous
   * - ``smp_i``
     - in
     - 2
     - ``smp_clk``
     - in-phase sample, taken at the rising edge
     - 24 ns input delay against the clock pin, 35.3 ns inside
   * - ``smp_q``
     - in
     - 2
     - ``smp_clk``
     - quadrature sample
     - as ``smp_i``
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - slave select
     - 9 ns input delay, 10.4 ns inside
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address in the 4 KiB window
     - as ``hsel``
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
     - as ``hsel``
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - write when 1
     - as ``hsel``
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 3'b010 accepted
     - as ``hsel``
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
     - as ``hsel``
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - previous transfer complete on the bus
     - as ``hsel``
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
     - 9 ns output delay, 10.4 ns inside
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - transfer done when 1
     - as ``hrdata``
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 1 for ERROR
     - as ``hrdata``
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, level, high active
     - 9 ns output delay, 10.4 ns inside
   * - ``dump_data``
     - out
     - 64
     - ``clk_core``
     - record word
     - 6.2 ns output delay, 5.9 ns inside
   * - ``dump_valid``
     - out
     - 1
     - ``clk_core``
     - ``dump_data`` holds a word
     - as ``dump_data``
   * - ``dump_ready``
     - in
     - 1
     - ``clk_core``
     - the DMA takes the word
     - 6.2 ns input delay, 5.9 ns inside
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``
     - static
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``
     - static
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - scan chain inputs, unread in the RTL
     - 50 ns shift period, no external delay given
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - scan chain outputs, 0 in the RTL
     - as ``scan_in``

Sample port
===========

Each sample is two bits, taken at the rising edge of ``smp_clk``. Bit 1 is
the sign (1 for negative) and bit 0 the magnitude (1 for 3, 0 for 1).

.. list-table:: Sample code
   :header-rows: 1

   * - code
     - 2'b00
     - 2'b01
     - 2'b10
     - 2'b11
   * - value
     - +1
     - +3
     - -1
     - -3

Samples are packed in arrival order. Sample *j* (0 to 7) of a ring word is in
bits [4\ *j* + 3 : 4\ *j*] as {q[1:0], i[1:0]}, with i in bits
[4\ *j* + 1 : 4\ *j*] and q in bits [4\ *j* + 3 : 4\ *j* + 2]. The word is
written to both rings at the write pointer, which then increments and wraps
at 512. Word address *a* holds samples 8 (*a* mod 128) to 8 (*a* mod 128) + 7
of the segment in slot *a*\ [8:7]. Segment *n* is in slot *n* mod 4.

Samples are accepted only while both the sample and the core domain are out
of reset. After a core reset the first word written is the first whose
eighth sample is taken later than one ``smp_clk`` period before the third
rising ``clk_core`` edge after ``rst_core_n`` rises. A word near that point
may fall either way. The first word written holds samples 0 to 7 of
segment 0.

A sample reset loses the segment being written (specification, Overrun and
skip). A sample reset asserted again less than four ``smp_clk`` cycles after
its release may be taken as part of the first and then loses no further
segment.

Register port
=============

The register port is an AHB-Lite slave with a 4 KiB window (``haddr[11:0]``).
The registers live in the core domain behind the bridge, which has one
transfer in flight and takes several wait states (``hreadyout`` low) while
the request crosses to the core and the response crosses back. The number
of wait states is not fixed, because the two clocks are asynchronous.

.. list-table:: Data phase length in ``hclk`` cycles, including the last
   :header-rows: 1
   :widths: 60 40

   * - transfer
     - cycles
   * - OKAY read or write after an idle bus
     - 8 or 9
   * - OKAY read or write back to back
     - 9 or 10
   * - ERROR for size or alignment
     - 2
   * - ERROR for an unmapped address after an idle bus
     - 9 or 10
   * - ERROR for an unmapped address back to back
     - 10 or 11
   * - ERROR while the core is in reset
     - 3 (one wait cycle, then the two-cycle ERROR)
   * - transfer in flight when the core enters reset
     - 5 to 9 with ERROR, or 8 with OKAY for a read whose acknowledge was
       raised before the reset
   * - IDLE or BUSY
     - 1

The figures other than that for IDLE and BUSY are measured in the
testbench, with ``clk_core`` at 80 MHz and ``hclk`` at 50 MHz. A transfer
back to back with the one before waits until that transfer's acknowledge
has returned to zero. A synchronizer that resolves late adds one cycle to
any transfer that crosses to the core. After an ``hclk`` reset the bridge
waits for its reset synchronizer and then for its other synchronizers to
settle (see Resets). A transfer whose address phase is at the first rising
``hclk`` edge after ``hresetn`` rises therefore has a data phase three
cycles longer than after an idle bus, one at the second edge two cycles
longer, and one at the third edge one cycle longer. An ERROR for size or
alignment is two cycles longer at the first edge, one at the second, and not
longer at the third. In the core a transfer
takes three ``clk_core`` cycles, so that the channel registers, which sit
beside the engines, can register the decoded strobes and then the write
data or the read word (specification, Register transfers).

Transfers
---------

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are 1 (NONSEQ or
SEQ). IDLE and BUSY get a zero-wait OKAY. A transfer is performed only when
``hsize`` is 3'b010, ``haddr[1:0]`` is 0 and the address is listed in the
register map. It then completes with OKAY. Any other transfer gets a
two-cycle ERROR response (``hresp`` high with ``hreadyout`` low, then both
high) and has no effect. SEQ transfers are handled as single transfers.

ERROR is returned for:

* ``hsize`` other than 3'b010
* ``haddr[1:0]`` other than 0
* an unlisted address, including gaps in the map, offset 0x1C of a channel
  and channels at or beyond ``NCH``
* any transfer while the core domain is in reset as seen by the bridge.

Reserved bits read 0 and ignore writes. A write to an RO register is ignored
and completes with OKAY.

Resets
------

.. list-table:: Register port during and after a reset
   :header-rows: 1
   :widths: 30 70

   * - condition
     - outcome
   * - ``hresetn`` low
     - ``hreadyout`` is high and ``hresp`` low, as AHB-Lite requires of a
       slave in reset (AMBA 3 AHB-Lite Protocol Specification, section
       7.1.2). No transfer is taken.
   * - transfer whose address phase is in the first cycles after
       ``hresetn`` rises, the first rising ``hclk`` edge included
     - waits in its data phase (``hreadyout`` low) until the bridge's
       synchronizers have settled, two ``hclk`` cycles after its reset
       synchronizer has released it, and the core has seen any request cut
       by the reset low and dropped its acknowledge. It then crosses and
       completes normally with its own address and data.
   * - transfer in flight when ``hresetn`` falls
     - performed once if the core has taken its request, otherwise not at
       all. It is not acknowledged, and no acknowledge of it completes a
       later transfer. Software that must know whether a write was
       performed reads the register back.
   * - ``rst_core_n`` low, and a few ``hclk`` cycles after it rises
     - all transfers get ERROR. The bridge sees the core reset through a
       synchronizer, so a transfer started in the first ``hclk`` cycle after
       ``rst_core_n`` rises gets ERROR, and software retries (reading ID
       until it returns OKAY).
   * - transfer in flight when ``rst_core_n`` falls
     - completes with ERROR, unless its acknowledge was raised before the
       reset, in which case it completes with OKAY (a read returns the value
       from before the reset). The core registers are reset in any case.
   * - ``smp_rst_n`` low
     - no effect on the register port. STATUS bit 2 reads 1.

Register map
============

Access types are RW (read and write), RO (read only), W1C (write 1 to clear)
and RC (counter, any write clears it to 0 whatever the data). Reset values
are those after a core reset. Counters are 16 bits and saturate at 0xFFFF.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 20 10 52

   * - offset
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - lanes and channels
   * - 0x008
     - SEGMENT
     - RO
     - segment count and write pointer
   * - 0x00C
     - STATUS
     - RO
     - engine clocks and sample reset
   * - 0x010
     - SEGCYC0
     - RO
     - engine 0 cycles per segment
   * - 0x014
     - SEGCYC1
     - RO
     - engine 1 cycles per segment
   * - 0x020
     - IRQ_STATUS
     - W1C
     - interrupt status
   * - 0x024
     - IRQ_ENABLE
     - RW
     - interrupt enable
   * - 0x040
     - CNT_CORRECTED
     - RC
     - corrected state words
   * - 0x044
     - CNT_UNCORRECTABLE
     - RC
     - uncorrectable state words
   * - 0x048
     - CNT_MISMATCH
     - RC
     - runs aborted by a residue mismatch
   * - 0x04C
     - CNT_REPLAY
     - RC
     - replays started
   * - 0x050
     - CNT_STOPPED
     - RC
     - channels stopped
   * - 0x054
     - CNT_LOST
     - RC
     - channel segments skipped
   * - 0x058
     - CNT_DROPPED
     - RC
     - records dropped
   * - 0x060
     - INJECT
     - RW
     - error injection
   * - 0x400 + 0x20 *c*
     - CH_CTRL
     - RW
     - channel *c* enable and PRN
   * - 0x404 + 0x20 *c*
     - CH_CODE_INIT
     - RW
     - chip index at restart
   * - 0x408 + 0x20 *c*
     - CH_CODE_PHASE
     - RW
     - code fraction at restart
   * - 0x40C + 0x20 *c*
     - CH_CARR_PHASE
     - RW
     - carrier phase at restart
   * - 0x410 + 0x20 *c*
     - CH_CARR_RATE
     - RW
     - carrier rate
   * - 0x414 + 0x20 *c*
     - CH_CODE_RATE
     - RW
     - code rate
   * - 0x418 + 0x20 *c*
     - CH_STATUS
     - RO
     - channel status

*c* is the bank channel, engine x ``CPE`` + local channel, from 0 to
``NCH`` - 1. At four lanes the channel registers occupy 0x400 to 0x7FF.

Global registers
----------------

.. list-table:: ID (0x000)
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:0
     - ID
     - RO
     - 0x4B43_0001
     - block identifier

.. list-table:: CONFIG (0x004)
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - bits
     - field
     - access
     - reset
     - description
   * - 3:0
     - LANES
     - RO
     - 4
     - lanes per engine
   * - 11:4
     - NCH
     - RO
     - 32
     - channels in the bank

.. list-table:: SEGMENT (0x008)
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - bits
     - field
     - access
     - reset
     - description
   * - 15:0
     - COUNT
     - RO
     - 0
     - segment being written, wraps
   * - 24:16
     - POINTER
     - RO
     - 0
     - ring write pointer

Both fields are read from the same core cycle.

.. list-table:: STATUS (0x00C)
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - bits
     - field
     - access
     - reset
     - description
   * - 0
     - ENG0_CLOCK
     - RO
     - 0
     - engine 0 clock running
   * - 1
     - ENG1_CLOCK
     - RO
     - 0
     - engine 1 clock running
   * - 2
     - SMP_RESET
     - RO
     - follows ``smp_rst_n``
     - sample domain in reset (synchronized)

.. list-table:: SEGCYC0 (0x010) and SEGCYC1 (0x014)
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - bits
     - field
     - access
     - reset
     - description
   * - 15:0
     - CYCLES
     - RO
     - 0
     - core cycles from the first accumulate to the last accumulate,
       inclusive, of the engine's last complete pass over a segment with no
       replay, rerun or skip

CYCLES is updated only if the scheduler has passed the engine's last local
channel before the pass's last accumulate, which always holds with all
channels enabled. With all 16 channels of an engine enabled, CYCLES is
4,096. The workload run
prints this value as ``FIGURE segment_cycles``.

Interrupt registers
-------------------

.. list-table:: IRQ_STATUS (0x020) and IRQ_ENABLE (0x024)
   :header-rows: 1
   :widths: 8 18 44 30

   * - bit
     - field
     - set by
     - counter
   * - 0
     - STOPPED
     - a channel is stopped
     - CNT_STOPPED
   * - 1
     - LOST
     - a channel segment is skipped
     - CNT_LOST
   * - 2
     - DROPPED
     - a record is dropped at the stream
     - CNT_DROPPED
   * - 3
     - UNCORRECTABLE
     - an uncorrectable word at a load (W or C)
     - CNT_UNCORRECTABLE
   * - 4
     - MISMATCH
     - a run aborted by a residue mismatch or a failed write-back check
     - CNT_MISMATCH
   * - 5
     - CORRECTED
     - a state word corrected at a load
     - CNT_CORRECTED

IRQ_STATUS bits are W1C and IRQ_ENABLE bits are RW, both with reset 0. Each
IRQ_STATUS bit is set by the event that increments the counter of the same
name, also when that counter is saturated. Replays have a counter
(CNT_REPLAY) but no status bit.

Counters
--------

.. list-table:: Counters (0x040 to 0x058)
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - offset
     - name
     - bits
     - reset
     - counts
   * - 0x040
     - CNT_CORRECTED
     - 15:0
     - 0
     - state words corrected at a load. A corrected word is counted at
       each load that reads it, a load started again included.
   * - 0x044
     - CNT_UNCORRECTABLE
     - 15:0
     - 0
     - uncorrectable state words at a load, W or C
   * - 0x048
     - CNT_MISMATCH
     - 15:0
     - 0
     - runs aborted by a residue mismatch or a failed write-back check, one
       per failing run (a run aborted only because of another channel's
       failure is not counted)
   * - 0x04C
     - CNT_REPLAY
     - 15:0
     - 0
     - replays started, including a reload from C after an uncorrectable
       word of W, reruns not counted
   * - 0x050
     - CNT_STOPPED
     - 15:0
     - 0
     - channels stopped
   * - 0x054
     - CNT_LOST
     - 15:0
     - 0
     - channel segments skipped, one per channel per lost segment
   * - 0x058
     - CNT_DROPPED
     - 15:0
     - 0
     - records dropped at the stream

All counters are RC and saturate at 0xFFFF.

Channel registers
-----------------

A change to PRN, CODE_INIT, CODE_PHASE or CARR_PHASE takes effect at the
channel's next restart. A rate change takes effect at the channel's next
segment (see Requests that meet).

.. list-table:: CH_CTRL (0x400 + 0x20 c)
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - bits
     - field
     - access
     - reset
     - description
   * - 0
     - ENABLE
     - RW
     - 0
     - channel enabled. A write from 0 to 1 sets RESTART_PENDING, and a
       write of 0 clears it.
   * - 12:8
     - PRN
     - RW
     - 0
     - PRN index, 0 to 31 for PRN 1 to 32

.. list-table:: CH_CODE_INIT (0x404 + 0x20 c)
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - bits
     - field
     - access
     - reset
     - description
   * - 9:0
     - CHIP
     - RW
     - 0
     - chip index J at restart, 1023 taken as 0

.. list-table:: CH_CODE_PHASE (0x408 + 0x20 c)
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:0
     - FRACTION
     - RW
     - 0
     - code fraction F at restart

.. list-table:: CH_CARR_PHASE (0x40C + 0x20 c)
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:0
     - PHASE
     - RW
     - 0
     - carrier phase TH at restart

.. list-table:: CH_CARR_RATE (0x410 + 0x20 c)
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:0
     - RATE
     - RW
     - 0
     - carrier rate W, two's complement, 2\ :sup:`-32` cycle per sample. A
       write sets RATE_PENDING.

.. list-table:: CH_CODE_RATE (0x414 + 0x20 c)
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:0
     - RATE
     - RW
     - 0
     - code rate R, unsigned, 2\ :sup:`-32` chip per sample, ``LANES`` x R
       below 2\ :sup:`32`. A write sets RATE_PENDING.

.. list-table:: CH_STATUS (0x418 + 0x20 c)
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - bits
     - field
     - access
     - reset
     - description
   * - 0
     - RATE_PENDING
     - RO
     - 0
     - a rate written and not yet taken
   * - 1
     - RESTART_PENDING
     - RO
     - 0
     - a restart latched and not yet taken, cleared by the take or by a
       write of ENABLE = 0
   * - 2
     - FAULT
     - RO
     - 0
     - channel stopped, cleared when a restart is taken
   * - 3
     - ACTIVE
     - RO
     - 0
     - a run has committed since the last restart, cleared when a restart
       is taken. A skip's write-back is not a commit for ACTIVE.

Error injection
===============

INJECT makes the hardware corrupt one chosen residue or state word, so that
software and the testbench can exercise each check and the replay path
from the ports.

.. list-table:: INJECT (0x060)
   :header-rows: 1
   :widths: 12 12 10 10 56

   * - bits
     - field
     - access
     - reset
     - description
   * - 5:0
     - CHANNEL
     - RW
     - 0
     - bank channel
   * - 10:8
     - TARGET
     - RW
     - 0
     - what is flipped, below
   * - 13:11
     - WORD
     - RW
     - 0
     - state word 0 to 6 of a copy. Targets 3 to 6 with WORD = 7 fire at
       the next commit and change nothing, and the firing clears ARMED or
       decrements COUNT as any other does.
   * - 19:14
     - BIT
     - RW
     - 0
     - bit 0 to 63 of the coded word (targets 3 to 6, where the two-bit
       targets flip BIT and BIT xor 1), or bit 0 to 23 of the IP value
       (target 7)
   * - 27:20
     - CYCLE
     - RW
     - 0
     - run cycle *n* of the flip, targets 0 to 2, below 1,024 / ``LANES``
       and below 256
   * - 29:28
     - COUNT
     - RW
     - 0
     - fires on COUNT + 1 consecutive runs of the channel, of any kind. The
       hardware decrements COUNT at each firing while it is above 0, and the
       firing at COUNT = 0 clears ARMED. COUNT = 2 reads 0 after its three
       firings, and COUNT = 3 on a channel stopped after three firings reads
       0 with ARMED 1.
   * - 31
     - ARMED
     - RW
     - 0
     - set by software, cleared by the hardware after the last firing

.. list-table:: Targets and their outcome
   :header-rows: 1
   :widths: 8 40 52

   * - target
     - flip
     - outcome with COUNT = 0
   * - 0
     - bit 0 of the IP accumulator residue, in run cycle CYCLE
     - mismatch, the run aborts and is replayed (CNT_MISMATCH, CNT_REPLAY,
       the record of an epoch in that run carries REPLAYED). With CYCLE at
       or above 1,024 / ``LANES`` - 8 the next channel's run is aborted and
       rerun as well (REPLAYED in the record of an epoch in the rerun).
   * - 1
     - bit 0 of lane 0's carrier-phase residue, in run cycle CYCLE
     - as target 0, with the next channel's run aborted and rerun for CYCLE
       at or above 1,024 / ``LANES`` - 4
   * - 2
     - bit 0 of lane 0's code-fraction residue, in run cycle CYCLE
     - as target 1
   * - 3
     - bit BIT of W word WORD as it is written at the next commit
     - corrected at the channel's next load, one count in CNT_CORRECTED for
       each load that reads the word (2 when a replay of the previous channel
       preempts the prefetch and the load is started again)
   * - 4
     - bits BIT and BIT xor 1 of W word WORD at the next commit
     - uncorrectable at the next load, the run is replayed from C
       (CNT_UNCORRECTABLE and CNT_REPLAY 1 each, CNT_MISMATCH 0, REPLAYED in
       the record of an epoch in that run)
   * - 5
     - bits BIT and BIT xor 1 of C word WORD at the next commit
     - seen only if C is loaded before the following commit rewrites it.
       With a residue target armed next, the replay finds C uncorrectable
       and the channel is stopped (CNT_UNCORRECTABLE, CNT_MISMATCH and
       CNT_STOPPED 1 each).
   * - 6
     - bits BIT and BIT xor 1 of W and of C word WORD at the next commit
     - uncorrectable W at the next load, reload from C, uncorrectable C, the
       channel is stopped (CNT_UNCORRECTABLE 2, CNT_STOPPED 1)
   * - 7
     - bit BIT of the IP value in the write-back buffer, before it is checked
       and encoded, at the next commit
     - failed write-back check, the run aborts and is replayed
       (CNT_MISMATCH, CNT_REPLAY)

Targets 0 to 2 fire at run cycle CYCLE of the first run of the channel that
reaches that cycle after the write has reached the core domain, which can be
the run in progress. Targets 3 to 7 fire at the first commit that starts
after the write has reached the core domain. A skip's write-back is not a
commit for INJECT. Replays and reruns count as runs, so targets 0 to 2
and 7 with COUNT = 2 fail the original run and both replays, and the channel
is stopped (CNT_MISMATCH 3, CNT_REPLAY 2, CNT_STOPPED 1). A target 5 fault
is observed by arming target 5, waiting for ARMED to clear, and then arming
target 0 before the channel's next run starts. A CHANNEL at or beyond ``NCH``, a disabled channel, or a CYCLE at or beyond
1,024 / ``LANES`` never fires, and ARMED stays set.

Dump stream
===========

A word moves in a cycle in which ``dump_valid`` and ``dump_ready`` are both
1. While ``dump_ready`` is 0, ``dump_data`` and ``dump_valid`` are held. A
record is 256 bits R, sent as four words, word *k* = R[64\ *k* + 63 :
64\ *k*], word 0 first. The words of one record are not interleaved with
another record's. Records of one engine leave in the order in which their
runs committed, so the records of one channel leave in epoch order. The
order between the two engines is free.

A record leaves only after the run that made it has committed. The stream
buffer holds four records plus one per engine being moved. A record that
finds no room when its run commits is dropped, counted in CNT_DROPPED and
sets IRQ_STATUS.DROPPED. The engines never stall on the stream.

A core reset drops ``dump_valid`` at once and empties the buffer. A record
cut short by it is not completed, and the first word after the reset is word
0 of a new record. The ``hclk`` and sample resets do not stop the stream.

.. list-table:: Record
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - R[5:0]
     - bank channel
   * - R[6]
     - LOST, a segment of this channel was skipped since its previous record
       was produced
   * - R[7]
     - FIRST, the first record produced after a restart
   * - R[8]
     - REPLAYED, the run that closed this epoch was a replay or a rerun
   * - R[9]
     - 0
   * - R[17:10]
     - epoch count
   * - R[27:18]
     - sample index of the epoch in its segment, 0 to 1023
   * - R[43:28]
     - segment count of the segment in which the epoch fell
   * - R[47:44]
     - 0
   * - R[71:48]
     - IE
   * - R[95:72]
     - QE
   * - R[119:96]
     - IP
   * - R[143:120]
     - QP
   * - R[167:144]
     - IL
   * - R[191:168]
     - QL
   * - R[223:192]
     - code fraction F at the epoch's first sample
   * - R[255:224]
     - carrier phase TH at the epoch's first sample

A record is produced when its run commits, also if it is then dropped, so a
flag carried by a dropped record is not repeated. The sums are 24-bit two's
complement. The epoch fell at sample
1,024 x R[43:28] + R[27:18], counted at 16.368 Msps from the start of
segment 0 after the core reset. Software extends the 16-bit segment count
with SEGMENT.COUNT, which wraps after 4.1 s. A sample reset moves the count
on by one segment without the full 1,024 samples.

Interrupt
=========

``irq`` is OR(IRQ_STATUS & IRQ_ENABLE), computed in the core domain,
synchronized into ``hclk`` by two flip-flops and driven from a flip-flop. It
is a level, high active. It rises one core cycle and two or three ``hclk``
cycles after the event that sets its cause. After a W1C write that clears
the last enabled cause, it falls two or three ``hclk`` cycles after the
core performs the write, which is no later than the ``hclk`` edge that
completes the write's data phase. ``irq`` is low during an ``hresetn`` and
falls two ``hclk`` cycles after a core reset is asserted, because the reset
clears IRQ_STATUS.

Requests that meet
==================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - rate write that lands at a take edge of its channel (the write's
       second core cycle is the take cycle)
     - the take gets the value before the write, RATE_PENDING stays set, and
       the new value is taken at the channel's next segment
   * - rate write during a run or a replay
     - the run and its replays keep their held rates. The next segment's
       first run takes the new value.
   * - rate write shortly before the channel's run in a segment
     - the take is made two core cycles before the run's load starts, which
       can be during the previous channel's run, so whether that run or the
       next segment's takes the write is free. RATE_PENDING reads 0 once it
       is taken.
   * - CARR_RATE and CODE_RATE written with a take between them
     - the two rates take effect one segment apart. The order is free.
   * - ENABLE written during a run
     - takes effect at the channel's next segment. A disable lets the run in
       progress and its replays commit, and its record is sent. A disabled
       channel can still produce records for segments up to the one being
       written when the disable write completes, and none for later ones.
   * - ENABLE written to 0 while RESTART_PENDING is set
     - RESTART_PENDING is cleared and no restart is taken
   * - ENABLE written to 0 shortly before the channel's run in a segment
     - a write that lands before the take edge drops the channel there, with
       no run, record or skip. One that lands at the take edge lets that run
       go ahead and commit, as a disable during the run does.
   * - ENABLE written from 0 to 1 shortly before the scheduler reaches the
       channel
     - the restart is taken at the channel's first take edge after the
       write lands. The scheduler selects from a view that can be two cycles
       old, so whether that is in this segment or the next is free.
   * - ENABLE written from 0 to 1 during a run (restart)
     - RESTART_PENDING is set. The run in progress commits normally, and the
       restart is taken at the channel's next segment with ENABLE = 1, even
       if the channel was not seen disabled.
   * - PRN, CODE_INIT, CODE_PHASE or CARR_PHASE written to an enabled channel
     - takes effect at the next restart. A replay, rerun or skip of a
       restarted channel's first run uses the values from before the
       restart's take edge, as the run did.
   * - CH_STATUS read and a take, commit or stop of the channel in the same
       cycle
     - the read returns the bits as they are before the edge that ends its
       second core cycle, except that FAULT reads 0 from a restart's take
       edge on, with RESTART_PENDING and ACTIVE
   * - records of the two engines
     - never interleaved, the order between the engines is free
   * - transfer during a core reset
     - ERROR, no effect
   * - transfer and an ``hclk`` reset
     - a transfer cut by the reset is performed once if the core has taken
       it, otherwise not at all, and is not acknowledged. A transfer started
       after the release waits until the core has seen the cut request low,
       and completes with its own address and data (see Resets).
   * - INJECT written while a run of its channel is in progress
     - targets 0 to 2 fire in that run if it reaches run cycle CYCLE after
       the write reaches the core, and otherwise in the next run that does.
       Targets 3 to 7 fire at the first commit that starts after the write
       reaches the core.
   * - INJECT written while ARMED
     - the new setting replaces the old one, including its count. A write in
       the cycle of the last firing leaves the new setting in place.
   * - W1C write to IRQ_STATUS and a new event in the same cycle
     - the bit stays set
   * - counter clear and an increment in the same cycle
     - the write clears and the event is counted after it, so the counter
       reads 1
   * - counter or SEGCYC read and an update in the same cycle
     - the read returns the value before or after the update, the order is
       free
   * - replay and the writer reaching the replayed segment
     - the replay is not started or is aborted, and the channel skips the
       segment (LOST in its next record)
