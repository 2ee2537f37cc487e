cts-2: the clock tree on the place-5b outline
=============================================

The outline and flow of commit 82cee15 were built from synthesis in a scratch
folder (``make global-route``, 4 threads); placement repeated place-5b. This
record covers scan, the tree and the repair after it.

Scan: 12,464 scan flip-flops in 8 chains of exactly 1,558. Chains 3, 4 and 5
step into ``hclk`` and chain 7 into ``smp_clk``, each through one lockup latch.
The chains end on these flip-flops, which the crossing list names::

    chain 3  u_bridge/u_sync_acknowledge/q      (hclk)
    chain 4  u_bridge/csr_wdata[2]              (hclk)
    chain 5  u_irq/u_sync_irq/q                 (hclk)
    chain 7  u_smp/pack[7]                      (smp_clk)

``make scan-shift`` on this netlist passes every chain from three starts.

Clock tree: 2,226 cells, 55,568 um2. The builder again balanced the ungated
branch of ``clk_core`` with a chain of 17 ``clkbuf_16`` delay buffers, which put
the stream's port registers 0.469 ns after the clock's mean arrival, against
sign-off's 0.5 ns. ``flow/cts.tcl`` now takes buffers off the end of that chain
until those registers come nearest the mean::

    cts: stream registers 0.469 ns after the mean, delay chain of 17 buffers at 0.250 ns, 2 removed
    cts: stream registers now 0.065 ns from the mean

The spread of ``clk_core`` is still wide, 4.73 to 7.26 ns at ss_100C_1v60 and
1.9 to 2.8 ns at ff_n40C_1v95, because the engines' gated branches and the
ungated branch are balanced only in the mean.

.. list-table:: After the tree and its repair (flow's analysis, placement wire estimate)
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - ss_100C_1v60
     - -0.429 (70 endpoints)
     - -19.089
     - +0.111
   * - ff_n40C_1v95
     - +4.422
     - 0
     - +0.014

Hold repair left 2,275 buffers named ``hold*``, 11,446 um2 or 1.10% of the cell
area (``make metrics-hold``). Of the flip-flops, 97.69% are behind clock gates
(``scripts/gated_share.py`` on ``4_cts.v``), and the synthesized, placed and
tree netlists hold no unapproved cell.
