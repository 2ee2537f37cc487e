cts-3: the tree above the clock gates at idle
=============================================

At idle every clock gate is closed, so the standard cells' clock power is
drawn by the tree from each clock port down to the gates' clock pins and
the few flip-flops on no gate. This run measured that tree on place-10's
tree database and tried two ways of building it without the delay buffers
that balance the gated branches against the ungated ones.

The estimate walks each clock net from its port through buffers and
inverters, stops at clock gates, and sums OpenSTA's instance power of the
cells it reaches at tt_025C_1v80 with placement parasitics
(``report_power -instances``, clock activity from the SDC). It is an
estimate of that part of the tree only: the data activity at idle, the
SRAMs and the wires' own share are not in it, and sign-off's idle power run
was not made. The script was a scratch script and is not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - place-10 tree (stock balancing)
     - ``-delay_buffer_derate 0``
     - ``-no_insertion_delay``
   * - delay buffers (``CTS-0036``)
     - 103
     - 103
     - 0
   * - clk_core: buffers above the gates, of them delay buffers
     - 98, 58
     - same tree
     - 29, 0
   * - their power (estimate)
     - 2.66 mW (delay buffers 1.09 mW)
     - same tree
     - 1.16 mW
   * - gates and flip-flops reached on clk_core
     - 18 gates, 128 flip-flops
     - same
     - 18 gates, 128 flip-flops
   * - hclk and smp_clk trees
     - 0.15 and 0.05 mW
     - same
     - 0.15 and 0.06 mW
   * - clk_core latency, registers
     - 3.96 to 6.34 ns
     - same
     - 1.76 to 7.19 ns
   * - after the tree's repair: setup ss
     - -0.419 ns (1 endpoint)
     - -0.419 ns
     - -1.570 ns (103)
   * - hold ss / ff
     - +0.182 / +0.032 ns
     - same
     - -2.793 ns (917) / -1.175 ns (1,347)
   * - hold buffers
     - 3,218 (1.58% of cell area)
     - 3,218
     - 6,423 (3.15%), and hold still failing

``-delay_buffer_derate 0`` reproduced the stock tree exactly. Without
insertion delay the builder adds no delay buffers and the tree above the
gates draws about 1.5 mW less in the estimate, but the engine leaves then
arrive up to 5.4 ns after the ungated registers, hold fails by 2.8 ns after
6,423 buffers, and setup misses by 1.6 ns. Place-10 goes on with the stock
tree. The idle figure of the whole block needs sign-off's idle power run on
a routed database; the tree is changed once that figure and its breakdown
are known.
