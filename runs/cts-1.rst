cts-1: scan chains, clock tree and a first global route
=======================================================

The placed database of place-3 (commit 3d301bc) was taken through ``make scan``,
``make cts`` and ``make global-route`` in a scratch build folder, 8 threads.

Scan: 12,464 scan flip-flops in 8 chains of exactly 1,558, stitched by location
from the scan pins on the south edge. Three chains change clock domain once and
get one ``dlxtn`` lockup latch each (chains 4 and 5 into ``hclk``, chain 7 into
``smp_clk``). No chain ends on, or feeds a lockup latch from, a synchronizer's
first stage or a reset synchronizer. The chains add about 232 mm of wire.

Clock tree: 2,408 cells (all ``clkbuf_16``, no delay cells), 60,123 um2. The
SRAM clock pins were taken off before the tree was built and given a ``clkbuf_8``
each from one level above the nearest register leaf.

.. list-table:: Clock latency after the tree (ns)
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - ff_n40C_1v95
   * - clk_core
     - 4.70 to 7.22 (mean 6.00)
     - 1.79 to 2.79 (mean 2.31)
   * - hclk
     - 0.85 to 0.98
     - 0.34 to 0.39
   * - smp_clk
     - 2.00 to 2.47
     - 0.80 to 1.05

The builder pads the ungated branch of ``clk_core`` with 18 ``clkbuf_16`` in
series to balance it against the engines' gated branches, which widens the
spread to 2.5 ns at the slow corner. The stream's port registers lie between
5.35 and 6.52 ns, so the sign-off rule that port registers stay within 500 ps of
the mean will probably fail. The ring macros' ``clk0`` pins are 1.0 to 1.25 mm
from the nearest ungated leaf and arrive last (6.7 to 6.8 ns).

.. list-table:: Timing after the tree, flow's own analysis with scan_en free (WNS, ns)
   :header-rows: 1

   * - corner
     - setup before repair
     - setup after
     - hold before repair
     - hold after
   * - ss_100C_1v60
     - -0.896
     - +0.063
     - -1.293
     - +0.175
   * - ff_n40C_1v95
     - +4.39
     - +4.410
     - -0.525
     - +0.014

Hold repair added 3,179 buffers, 15,955 um2, 1.56% of the standard-cell area
(target under 8%). Fast-corner hold ends at +0.014 ns, below the flow's 0.05 ns
margin.

Global route on met1 to met4 did not converge. With the adjustments 0.45, 0.35,
0.1 and 0.1 it was still in overflow iterations after 38 minutes and was stopped.
With lighter adjustments (0.25, 0.2, 0.05, 0.05, twenty iterations, 22 minutes)
it finished with a demand of 96.6% of the met1 to met4 capacity (115% on met2,
99.9% on met1) and a total overflow of 380,135; the routed length was 13.7 m
against 5.5 m of placement wire length. Congestion covers the whole die, over the
macro columns too. The cause is the cell area for the routing that four signal
layers give: about 976,000 um2 of cells over 2.04 mm2 of free core. The next
step is a larger outline at a lower placement density, or less logic in the
register file, and detailed routing waits for a global route without overflow.
