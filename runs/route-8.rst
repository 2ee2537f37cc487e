route-8: layout of the mended bridge and scheduler, with shift-mode timing between domains
==========================================================================================

route-8 is ``make gds NUM_CORES=4`` in a fresh clone of commit 29d4f09 with
an empty build folder, on the fixed thread counts of mk/flow.mk
(``FLOW_THREADS`` 6, ``ROUTE_THREADS`` 12). It is the layout that issue 25
asks for: the RTL with the lane spread ended at ``ld_retry`` and
``ld_stop``, the register port that keeps ``hreadyout`` high in reset and
holds a transfer started just after the release, and the SDC that applies
the clock-crossing exceptions in func mode only. The flow's stages are those
of route-7 (commit cbb0891) except flow/constraints.tcl, which removes the
hold exceptions between the three clocks from the flow's own view, so that
every hold repair also covers the hold between the domains that shift mode
times.

Two earlier starts of the same run were stopped in their first half hour,
because the bridge changed under them (commits that were never on main):
the first bridge lost an address phase taken while its synchronized reset
was still low, and the second drove ``hreadyout`` from a gate.

Synthesis to the tree
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-8
   * - scan flip-flops (8 chains)
     - 13,112 (1,639 a chain)
     - 13,130 (1,641 or 1,642 a chain)
   * - after the tree, before repair: hold at ss, at ff
     - (not in route-7's record)
     - -4.312 ns (150 endpoints), -1.648 ns (1,016)
   * - after the stage's repairs: setup / hold at ss, hold at ff
     - -0.005 / +0.188 / +0.031 ns
     - -0.186 (1 endpoint) / +0.199 / +0.038 ns
   * - hold buffers after the tree
     - 4,958 (24,814 um2)
     - 5,439 (27,221 um2, 2.56% of the standard-cell area)

The 18 new flip-flops are the bridge's: the pending address phase with its
legality (12), the request echo's synchronizer (2), the settling count (2),
``early`` and ``cut``.

The hold misses after the tree are those between the domains. The clock
tree of ``clk_core`` arrives about 6 ns after its port at ss (port registers
5.496 to 6.212 ns, mean 5.991 ns), against much less for ``hclk`` and
``smp_clk``, so a path from an ``hclk`` or ``smp_clk`` flip-flop into a
``clk_core`` synchronizer's first stage needs about 4 ns of delay at ss when
one clock drives all three ports. route-7's flow never saw these paths,
because its SDC took hold out between the clocks in both modes.

Shift mode on the tree
----------------------

The tree stage's database read with the SDC alone in each mode
(``SIGNOFF_MODE``), the flow's corners and wire estimates, by a scratch
script outside the repository:

.. code-block:: text

   mode shift
   slow  setup worst   11.694 failing 0
   slow  hold  worst    0.199 failing 0
   fast  setup worst   12.195 failing 0
   fast  hold  worst    0.038 failing 0
   hold hclk -> clk_core at slow: 0.777 ns (u_bridge/u_sync_request/first$_DFF_PN1_/D)
   hold hclk -> clk_core at fast: 0.134 ns (u_bridge/u_sync_request/first$_DFF_PN1_/D)
   hold clk_core -> hclk at slow: 4.736 ns (u_bridge/u_sync_acknowledge/first$_DFF_PN1_/D)
   hold clk_core -> hclk at fast: 1.644 ns (u_bridge/u_sync_acknowledge/first$_DFF_PN1_/D)
   hold smp_clk -> clk_core at slow: 0.731 ns (u_writer/u_sync_running/first$_DFF_PN0_/D)
   hold smp_clk -> clk_core at fast: 0.103 ns (u_writer/u_sync_running/first$_DFF_PN0_/D)
   mode func
   slow  setup worst   -0.186 failing 1
   slow  hold  worst    0.199 failing 0

Shift mode met setup and hold at both corners on estimated wires. These
are the flow's figures on the tree, not sign-off's; sign-off's slack check
on the final database is the proof that the issue asks for.
