===============================
kaduna_corr integration notes
===============================

``kaduna_corr`` is delivered as one flat hard block with six SRAM macros,
a die of 2,391.48 x 1,708.52 um (the flow's outline since place-7; route-2 was laid on 2,607.48 x 1,862.52 um) and a single supply. It has three
mutually asynchronous clock domains, each with its own reset, an AHB-Lite
slave on ``hclk``, a level interrupt and a 64-bit valid/ready result stream
on ``clk_core``. The ports, registers and record format are specified in
the interface specification (kaduna_corr interface), and the behaviour of
the block in the specification (kaduna_corr specification).

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 16 68

   * - port
     - frequency
     - source
   * - ``clk_core``
     - 80 MHz
     - SoC clock generator, tree root at the north center
   * - ``hclk``
     - 50 MHz
     - the AHB-Lite fabric clock
   * - ``smp_clk``
     - 16.368 MHz
     - forwarded by the front end with the samples, which are timed
       against the clock at its pin

No phase or frequency relation between the clocks is needed, and every
crossing is synchronized inside the block. Each reset port (``rst_core_n``,
``hresetn``, ``smp_rst_n``) is low active, asserted asynchronously and
released through two flip-flops of its own clock, so its clock must run for
the release to take effect.

The resets may be released in any order, and each domain may be reset alone
while the others work on. The recommended order at power-up is:

1. Start all three clocks.
2. Release ``hresetn`` and ``rst_core_n``, in either order.
3. Release ``smp_rst_n`` once the front end delivers valid samples.

The segment timeline starts at the first sample word that completes after
both the core and the sample domain are out of reset. A word that completes
before the first core edge after the core's internal release is dropped.
Holding ``smp_rst_n`` low costs nothing while no channel is enabled. When it
is asserted later, the segment being written is lost, and every enabled
channel's next record carries LOST.

A core reset disables all channels, clears the counters and IRQ_STATUS,
returns the segment count to 0 and stops both engine clocks. ``dump_valid``
falls at once, and ``irq`` falls two ``hclk`` cycles after the reset is
asserted.

Register port
=============

While ``hresetn`` is low the bridge drives ``hreadyout`` high and ``hresp``
low, as AHB-Lite requires (AMBA 3 AHB-Lite Protocol Specification, section
7.1.2). A transfer may start in the first cycle after ``hresetn`` rises. It
waits in its data phase until the bridge's synchronizers have settled and
the core has dropped any request cut by the reset, and then completes
normally, up to three cycles later than after an idle bus. A transfer in
flight when ``hresetn`` falls is performed once if the core has taken it,
and otherwise not at all. It is not acknowledged, so software that must
know whether a write was performed reads the register back.

While the core domain is in reset, and for a few ``hclk`` cycles after
``rst_core_n`` rises, every transfer gets an ERROR response after one wait
cycle. A transfer in flight when the core enters reset completes with
ERROR, or with OKAY if its acknowledge was raised before the reset (a read
then returns the register's value from before the reset). Boot software therefore reads ID (0x000) until it returns OKAY with
0x4B43_0001, and only then sets up the channels.

The number of wait states is not fixed, because the request and response
cross between asynchronous clocks. The longest data phase measured in the
testbench is 11 ``hclk`` cycles (an unmapped read back to back). The first
transfer after an ``hresetn`` can take 12, three more than an OKAY transfer
after an idle bus, and a synchronizer that resolves late adds one more, so
an interconnect time-out must allow for 13. The cycle counts
of each kind of transfer are given in the interface specification
(kaduna_corr interface, section Register port).

Interrupt
=========

``irq`` is a high-active level driven from a flip-flop on ``hclk``, so it
must go to a level-sensitive input of the interrupt controller. It rises one
core cycle and two or three ``hclk`` cycles after the event that sets its
cause. After the handler clears the last enabled cause in IRQ_STATUS (W1C),
``irq`` falls no later than the ``hclk`` edge that completes the clearing
write, so the handler can return at once without a second, spurious entry.
A cause that occurs again during the handler sets its bit again and keeps
``irq`` high.

Result stream
=============

A word moves in a cycle in which ``dump_valid`` and ``dump_ready`` are both
high, and ``dump_data`` and ``dump_valid`` are held while ``dump_ready`` is
low. A record is four words, word 0 first, and records are never
interleaved. The average load is small (32 records per millisecond at 32
channels, one word per 625 core cycles), but records come in bursts when
the epochs of many channels fall in one segment. Each engine can then
commit a record every 256 core cycles.

The engines never wait for the stream. The stream buffer holds four records
plus one per engine being moved. A record that finds no room when its run
commits is dropped, counted in CNT_DROPPED and sets IRQ_STATUS.DROPPED, and
a flag that it carried (FIRST, LOST) is not repeated. In the worst burst
the buffer lasts about three pairs of commits, so the DMA should not hold
``dump_ready`` low for more than about 700 core cycles (9 us) at a time.

A core reset drops ``dump_valid`` at once, and a record cut short is not
completed. The DMA must discard a record of fewer than four words, because
the first word after the reset is word 0 of a new record. The ``hclk`` and
sample resets do not affect the stream.

Port timing
===========

Every port budget of the SDC counts from the mean clock arrival at the
block's own port registers (sign-off's ``at_mean_arrival``), so the SoC
times its side from the same point and adds the block's clock insertion
delay to its own. The block keeps its port registers within 0.5 ns of their
mean at every corner.

The ``hclk`` and ``smp_clk`` trees start with a delay chain that brings
their registers to the same mean arrival as ``clk_core``'s (about 6 ns at
ss on route-8's tree, a flow figure on estimated wires), so that in shift
mode, where one tester clock drives all three clock ports, a path between
two domains sees no more skew than one within a domain. The SoC's
``hclk`` insertion delay to the block's port registers is therefore about
that of ``clk_core``.

.. list-table:: External budgets in ``func`` mode
   :header-rows: 1
   :widths: 34 14 16 36

   * - ports
     - clock
     - outside, max / min
     - period
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready`` (inputs)
     - ``hclk``
     - 9.0 / 0.0 ns
     - 20.0 ns
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq`` (outputs)
     - ``hclk``
     - 9.0 / 0.0 ns
     - 20.0 ns
   * - ``dump_data``, ``dump_valid`` (outputs), ``dump_ready`` (input)
     - ``clk_core``
     - 6.2 / 0.0 ns
     - 12.5 ns
   * - ``smp_i``, ``smp_q`` (inputs), timed from ``smp_clk`` at its pin
     - ``smp_clk``
     - 24.0 / 0.0 ns
     - 61.095 ns
   * - ``scan_in`` (inputs), ``scan_out`` (outputs)
     - ``clk_core``
     - 5.0 / 0.0 ns
     - 50 ns in ``shift``

Each input is driven in the constraints by a ``buf_4`` and each output
loads 5 fF. The resets are asynchronous inputs, bounded to one period of
their own clock for assertion, with no hold requirement.

Physical
========

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.80 V, which also feeds
the SRAMs' ``vccd1`` and ``vssd1``. Its supply pins are the horizontal met5
straps (3.2 um wide at a pitch of 27.2 um), which run to the west and east
edges of the block. The SoC grid must join every strap at both ends. The
static IR drop target of 2.5% (45 mV) is the block's share with the straps
fed at both ends, and the drop in the SoC grid up to the strap ends adds to
it. The block uses met1 to met5, so nothing may be routed over it.

IR drop
-------

Half of the 2.5% limit, 1.25% (22.5 mV) per rail, is used inside the block.
The other half is left to the SoC grid, from the supply to the strap ends. At
full load, with each SRAM at 5 mW, the block draws about 40 mA from each
rail, shared between the west and east ends of its 61 straps per rail. The
met4 straps are every 108.56 um, which gives an estimated drop of 1.00% at
VDD and 0.49% at VSS, so the block stays within its half even with some
growth in power. Sign-off's ir check on route-7's final database (round 5), fed at the
met5 strap ends, reads 0.159% (2.869 mV) at its worst rail, an estimate
because the SRAMs' view is typical only.

Idle
----

Software brings the block to idle by writing ENABLE = 0 in the CH_CTRL
register of every channel (0x400 + 0x20 c). An engine with no channel whose
ENABLE or RESTART_PENDING is set stops its whole clock subtree at its root
gate from the next segment (specification, Clock gating), and a core reset
does the same for both engines. The sample domain, ``ring_writer`` and the
rings' port 0 keep running, so samples still arrive and the rings hold the
current segment, and the register port stays usable on ``hclk``. A channel
enabled again restarts at its next segment with no other preparation.
Holding ``smp_rst_n`` low as well stops the sample writes, but every enabled
channel's next record then carries LOST.

On route-7's final database (round 5), sign-off's power runs give 5.686 mW
of standard-cell power at idle against 40.240 mW in the sustained workload,
14.13% (limit 15%, ``make idle-power``), and 41.794 mW for the whole block
at idle, of which 36.108 mW is the SRAMs' (an estimate: their view is
typical only, and the ring writes go on at idle).

Pins
----

Signal pins are on met2 on the north and south edges and on met3 on the
west edge. The east edge has no signal pins.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 10 90

   * - edge
     - pins
   * - west
     - ``smp_clk``, ``smp_rst_n``, ``smp_i[1:0]``, ``smp_q[1:0]``, at the
       middle of the band between the macro rows
   * - north
     - the register port, ``hclk``, ``hresetn`` and ``irq`` over the
       north macro row's first gap (die x 707 to 840 um), ``clk_core`` and
       ``rst_core_n`` at that gap's east end (x 842 to 850 um),
       ``dump_data[63:0]``, ``dump_valid`` and ``dump_ready`` over its
       second gap (x 1,541 to 1,684 um)
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       over the south macro row's second gap (x 1,557 to 1,668 um)

Scan
====

All 13,112 flip-flops are mux-D scan flip-flops in 8 chains of 1,639
flip-flops each (route-7 round 5's final netlist, ``make scan-shift``). A chain that changes clock
domain has a lockup latch. The SRAM macros are not in the chains.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``hclk`` and ``smp_clk`` as above
   * - ``shift``
     - 1
     - 1
     - one 20 MHz tester clock (50 ns) on all three clock ports

In shift mode ``test_mode`` holds the synchronized resets released and
``scan_en`` opens every clock gate. The chains run from ``scan_in[k]`` to
``scan_out[k]``. In functional use both ``test_mode`` and ``scan_en`` are
tied to 0, and ``scan_in`` may be tied to 0.

Hand-off views
==============

The Makefile builds the hand-off views from the final routed database.

.. list-table:: Views
   :header-rows: 1
   :widths: 14 86

   * - view
     - contents
   * - GDS
     - routed layout of ``kaduna_corr``
   * - LEF
     - abstract with the outline, the signal pins, the met5 supply straps
       as ``VDD`` and ``VSS`` pins, obstructions on met1 to met4 over the
       whole block, and each input pin's gate and diode areas summed over
       the cell pins behind it
   * - Liberty
     - timing model of the ports in ``func`` mode at the slow, typical and
       fast corners, each written in a session of its own
   * - netlist
     - gate-level Verilog with the scan chains and the six SRAM instances
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - the block's constraints evaluated on the routed block, one file
       for ``func`` and one for ``shift``, naming the port reference
       registers that the budgets count from

The only timing view of the SRAM macro is typical, so the Liberty model and
any timing through the macros are estimates (a 10% derate is applied to the
macros at every corner).
