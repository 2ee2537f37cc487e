route-8: layout of the mended bridge and scheduler, with shift-mode timing between domains
==========================================================================================

route-8 is ``make gds NUM_CORES=4`` in a fresh clone of commit 29d4f09 with
an empty build folder, on the fixed thread counts of mk/flow.mk
(``FLOW_THREADS`` 6, ``ROUTE_THREADS`` 12). It is the layout of the RTL with
the lane spread ended at ``ld_retry`` and ``ld_stop``, the register port
that keeps ``hreadyout`` high in reset and holds a transfer started just
after the release, and the SDC that applies the clock-crossing exceptions in
func mode only. The flow's stages are those
of route-7 (commit cbb0891) except flow/constraints.tcl, which removes the
hold exceptions between the three clocks from the flow's own view, so that
every hold repair also covers the hold between the domains that shift mode
times.

Two earlier starts of the same run were stopped in their first half hour,
because the bridge changed under them (commits that were never on main):
the first bridge lost an address phase taken while its synchronized reset
was still low, and the second drove ``hreadyout`` from a gate.

The first pass through the tree and the global route (flow of 29d4f09)
showed that hold between the domains, repaired cell by cell, costs too much.
The stages from the tree's repairs on were run again in the same clone at
commit f8540aa, whose tree stage balances the ``hclk`` and ``smp_clk``
roots to ``clk_core``'s register arrival first (below).

Synthesis to the tree
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-8, 29d4f09
     - route-8, f8540aa (roots balanced)
   * - scan flip-flops (8 chains)
     - 13,112 (1,639 a chain)
     - 13,130 (1,641 or 1,642 a chain)
     - the same
   * - mean register clock arrival at ss: ``clk_core``, ``hclk``, ``smp_clk``
     - (not in route-7's record)
     - 5.979, 1.646, 1.571 ns
     - 5.979, 6.026, 5.965 ns (21 ``clkbuf_4`` at each of the two ports)
   * - after the tree, before repair: hold at ss, at ff
     - (not in route-7's record)
     - -4.312 ns (150 endpoints), -1.648 ns (1,016)
     - -5.547 ns (144), -1.992 ns (1,012)
   * - after the stage's repairs: setup / hold at ss, hold at ff
     - -0.005 / +0.188 / +0.031 ns
     - -0.186 (1 endpoint) / +0.199 / +0.038 ns
     - -0.186 (1 endpoint) / +0.065 / +0.016 ns
   * - hold buffers after the tree
     - 4,958 (24,814 um2)
     - 5,439 (27,221 um2, 2.56% of the standard-cell area)
     - 3,472 (17,377 um2, 1.65%)

The 18 new flip-flops are the bridge's: the pending address phase with its
legality (12), the request echo's synchronizer (2), the settling count (2),
``early`` and ``cut``.

In the first pass the hold misses after the tree were those between the
domains. The clock tree of ``clk_core`` carries the builder's delay chain
(``delaybuf_100_clk_core`` to ``delaybuf_113_clk_core``, 14 ``clkbuf_16``,
about 3.5 ns at ss) above its registers and arrives about 6 ns after its
port, against about 1.6 ns for ``hclk`` and ``smp_clk``. A path from an
``hclk`` or ``smp_clk`` flip-flop into a ``clk_core`` flip-flop therefore
needs about 4.5 ns of delay at ss when one clock drives all three ports.
The repair gave the request's path into its synchronizer 29 ``clkbuf_2`` in
a row:

.. code-block:: text

   Startpoint: u_bridge/request$_DFFE_PN0P_ (clocked by hclk)
   Endpoint: u_bridge/u_sync_request/first$_DFF_PN1_ (clocked by clk_core)
   Path Type: min   Corner: slow
      0.003    1.481 ^ u_bridge/request$_DFFE_PN0P_/CLK
      0.685    2.167 ^ u_bridge/request$_DFFE_PN0P_/Q
      0.176    2.342 ^ hold13283/X (sky130_fd_sc_hd__clkbuf_2)
      ...                (27 more)
      0.145    6.714 ^ hold12072/X (sky130_fd_sc_hd__clkbuf_2)
      0.006    6.100 ^ u_bridge/u_sync_request/first$_DFF_PN1_/CLK
               0.777   slack (MET)

route-7's flow never saw these paths, because its SDC took hold out between
the clocks in both modes. The global route of that first pass ended with
congestion (GRT-0115, 466 tiles over by one, mostly beside the banks and
the bridge near the top edge), where route-7's had none, and its timing
before repair read setup -6.434 ns (1,067 endpoints) and hold -3.074 ns
(1,111) at ss. Its setup repair then undid hold buffers and sized them up,
and its hold repair started from -7.750 ns at the same synchronizer. The
stage was stopped there.

Balanced roots
--------------

The tree stage now delays the ``hclk`` and ``smp_clk`` roots by a chain of
``clkbuf_4`` at each port (flow/eco_procs.tcl, ``balance_clock_roots``),
until their registers arrive on the mean within half a buffer of
``clk_core``'s, ahead of the repairs:

.. code-block:: text

   balance: hclk registers 1.646 ns on the mean, 6.026 ns after 21 root buffers of 0.209 ns, clk_core 5.979 ns
   balance: smp_clk registers 1.571 ns on the mean, 5.965 ns after 21 root buffers of 0.209 ns, clk_core 5.979 ns

The AHB ports' budgets follow the tree, because they count from a
register's clock pin. The sample inputs are timed from ``smp_clk`` at its
pin, so their hold now needs delay, which the repair adds. The stage ended
with 3,472 hold buffers, fewer than route-7's 4,958.

Shift mode on the tree
----------------------

The tree stage's database read with the SDC alone in each mode
(``SIGNOFF_MODE``), the flow's corners and wire estimates, by a scratch
script outside the repository, after the balanced tree (f8540aa):

.. code-block:: text

   mode shift
   slow  setup worst   11.694 failing 0
   slow  hold  worst    0.065 failing 0
   fast  setup worst   12.195 failing 0
   fast  hold  worst    0.016 failing 0
   hold hclk -> clk_core at slow: 0.787 ns (u_bridge/csr_wdata[18]$_DFF_P_/D)
   hold hclk -> clk_core at fast: 0.146 ns (u_bridge/csr_wdata[18]$_DFF_P_/D)
   hold clk_core -> hclk at slow: 0.065 ns (u_bridge/u_sync_acknowledge/first$_DFF_PN1_/D)
   hold clk_core -> hclk at fast: 0.016 ns (u_bridge/u_sync_acknowledge/first$_DFF_PN1_/D)
   hold smp_clk -> clk_core at slow: 0.941 ns (u_writer/ring_wdata[8]$_DFF_P_/D)
   hold smp_clk -> clk_core at fast: 0.186 ns (u_writer/ring_wdata[8]$_DFF_P_/D)

Shift mode met setup and hold at both corners on estimated wires, in both
passes (first pass: hold +0.199 ns at ss and +0.038 ns at ff). These are the flow's figures on the tree, not sign-off's; sign-off's
slack check on the final database is the proof of shift-mode timing.

Global route with balanced roots
--------------------------------

.. image:: route-8-grt.png

The stage (flow of f8540aa, 6 threads) took 49 minutes. The first
global route reported no congestion (no GRT-0115, where the first pass had
466 tiles over).

.. list-table::
   :header-rows: 1

   * - figure (the flow's own timing on the global routes)
     - route-7
     - route-8, balanced roots
   * - before the stage's repairs: setup at ss, hold at ss, hold at ff
     - -1.146 ns (355 endpoints), not recorded, not recorded
     - -1.266 ns (268), -0.152 ns (4), -0.053 ns (4)
   * - end of the stage: setup / hold at ss, hold at ff
     - -0.858 / +0.062 / +0.015 ns
     - -2.198 (17 endpoints) / -0.113 (7) / -0.127 ns (18)
   * - diodes, antenna nets left
     - 5,308, 5
     - 5,881 (3,677, 1,175, 514, 306 and 209 in the five rounds of
       ``repair_antennas``), 4

At the end of the stage the worst setup endpoints are two registers of
``u_eng1``'s bank (``g_kept[1].code_init[6]`` and ``g_kept[0].code_init[6]``,
-2.198 and -2.185 ns), then the SRAM write data ``din0[31]`` of
``u_eng1/u_state/u_hi`` (-0.967 ns) and ``u_eng0/u_state/u_hi`` (-0.797 ns),
as on route-7, and a few of ``u_eng0``'s write-back buffer. The hold misses
are scan inputs of ``u_eng1``'s bank (``g_channel[4].code_rate``), all
within one domain; no path between the domains is among them. These are
left to the ECO rounds, as route-7's were.

The two bank registers miss on one detoured net. ``u_eng1/u_bank/_12443_``
(``nand3_4``, at x 1,447 um) drives ``live_code_init[6]`` to the repair
buffer ``wire2545`` (``clkbuf_16``, at x 1,707 um, 260 um away) with
0.522 pF of load, so its output slews 3.448 ns and takes 2.519 ns, and the
buffer drives the two registers at x 2,051 um. The net's diode
``ANTENNA_2166`` sits beside the buffer. The timing report and the
placement were read from the stage's database by scratch scripts outside
the repository:

.. code-block:: text

   Startpoint: u_eng1/u_sched/cfg_channel[2]$_DFF_PN0_ (clk_core)
   Endpoint: u_eng1/u_bank/g_kept[1].code_init[6]$_DFF_P_ (clk_core)
   Path Type: max   Corner: slow
    Fanout   Cap    Slew    Delay     Time
         1  0.010  0.704    0.685   15.334 ^ u_eng1/u_bank/_12439_/Y (a221oi_1)
         2  0.522  3.448    2.519   17.854 v u_eng1/u_bank/_12443_/Y (nand3_4)
                   3.628    0.645   18.499 v wire2545/A (clkbuf_16)
         2  0.088  0.187    1.472   19.971 v wire2545/X (clkbuf_16)
                                   -2.198   slack (VIOLATED)

The net is over the 1 ns slew limit, which ECO round 1 repairs with a
buffer midway on each net still over it after ``repair_design``, as on
route-7's detoured nets in ``u_eng1``.

Detailed route
--------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in the same clone,
pulled to commit 2bfd029 (tests and documents only since f8540aa), took
the global-route stage as built and started at the detailed route on 12
threads, alone on the machine. The stage took 86 minutes: pin access 7,
rounds 0 to 12 53 minutes (65,398 markers after round 0, 0 after round
12; route-7: 64,971 to 0 in rounds 0 to 13), then one antenna round.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-8
   * - wire length, vias
     - (not in route-7's record)
     - 5,622,816 um, 921,266
   * - nets over the antenna ratio after rounds 0 to 12
     - 123
     - 109
   * - the antenna round: markers after its first round, rounds to 0,
       nets left
     - 14,117, 9, 22
     - 14,376, 9, 14
   * - clock pins over 0.135 ns at tt (flow extraction), worst
     - (not in route-7's record)
     - 214, of which 108 over 0.150 ns; worst 0.515 ns at
       ``u_eng1/u_bank/g_channel[6].code_rate[28]``

Six of the 14 antenna nets end at SRAM ``din0`` pins (``u_eng0/u_state/u_lo``
25 and 28, ``u_eng1/u_state/u_lo`` 2, 3, 7 and 23), which ECO round 1
buffers.

ECO rounds
----------

.. image:: route-8-round2.png

The picture is round 2's routed database (``5_4_eco.odb``), drawn by
flow/layout_image.tcl.

The rounds are those of route-7 (mk/backend.mk, flow/eco.tcl); each
round's edit runs on 6 threads and its reroute on 12. Figures are the
flow's own timing on the extracted wires, read at the start of the next
round.

.. list-table::
   :header-rows: 1

   * - figure
     - round 1 (``5_3_eco``)
     - round 2 (``5_4_eco``)
     - round 3 (``5_6_eco``)
     - round 4 (``5_7_eco``)
   * - before the edits: setup at ss, hold at ss, hold at ff
     - -1.801 ns (4 endpoints), -0.150 ns (9), -0.131 ns (37)
     - -1.756 ns (2), -0.156 ns (3), -0.075 ns (10)
     - +0.148 ns, +0.101 ns, +0.020 ns
     - +0.146 ns, +0.048 ns, -0.012 ns (4); hold at tt 0.00 ns to two
       decimals
   * - edits
     - 6 SRAM ``din0`` pins buffered for antennas; 214 clock pins over
       0.135 ns at tt, 35 clock buffers; 4 delay stages at the write ports
       of the two ``u_hi`` SRAMs; ``repair_design`` 99 buffers in 42 nets,
       27 cells resized; 14 nets still over a limit buffered midway;
       setup repair 1 buffer, 9 resized, 2 cloned; 89 hold buffers
     - ``repair_design`` 4 buffers, 4 resized; 5 nets buffered midway;
       setup repair 1 buffer, 11 resized, 3 cloned; 30 hold buffers
       (117 nets changed, 43 cells added, 1,368 neighbouring nets
       rerouted)
     - 139 clock pins over 0.130 ns at tt, 15 leaves split at the same
       depth (45 nets changed, 15 cells added, 828 neighbouring nets
       rerouted)
     - no pin over an antenna ratio; ``repair_design`` 1 buffer,
       2 resized; no setup repair needed; 17 hold buffers (41 nets
       changed, 18 cells added, 396 neighbouring nets rerouted)
   * - reroute: markers after its first round, rounds to 0; antenna rounds
     - 23,787, 8; two antenna rounds (134 and 40 diodes, 1,744 and 632
       neighbouring nets rerouted), 1 net left (``u_eng1/u_sched/net2039``)
     - 9,305, 8; two antenna rounds (41 and 16 diodes, 451 and 149
       neighbouring nets), 1 net left (the same)
     - DRT-1231 in the first session; in the second, 7,672, 8; two
       antenna rounds (9 and 1 diodes, 202 and 22 neighbouring nets),
       0 nets left
     - 2,835, 7; no antenna round needed, 0 nets
   * - time: edit, reroute with antenna rounds and extraction
     - 9 minutes, 88 minutes
     - 6 minutes, 86 minutes
     - 5 minutes, 59 minutes from the restart (the first start, with the
       same-session retry, was stopped after 31 minutes)
     - about 7 minutes, 19 minutes
   * - after the round: setup at ss, hold at ss, hold at ff
     - -1.756 ns (2 endpoints), -0.156 ns (3), -0.075 ns (10)
     - +0.148 ns, +0.101 ns, +0.020 ns
     - +0.146 ns, +0.048 ns, -0.012 ns (4)
     - +0.143 ns, +0.058 ns, +0.022 ns

The two setup endpoints after round 1 are still the bank registers
``g_kept[0]`` and ``g_kept[1]`` ``.code_init[6]``. Round 1 put a ``buf_8``
(``eco_electrical12156``) midway between the pins of
``live_code_init[6]``, but the net's driver still sees 0.573 pF and slews
3.825 ns. The rerouted net is 2,806 um long between pins that lie within
260 um of one row (y 1,202 to 1,205 um): its global-route guides run from
the driver at x 1,447 um down to y 531 um and back, on met1 and met2 for
most of the way, through the horizontal congestion that the global-route
stage reported beside ``u_eng1``'s bank (y 1,200 to 1,221 um). The figures
come from the round's extraction and database, read by scratch scripts
outside the repository. A buffer midway between the pins does not shorten
such a wire. Round 2 buffered the net again, at x 1,513 um; its
incremental global route then kept the driver's net within y 1,187 to
1,256 um, and round 2 ended with setup met.

The net left over the antenna ratio after rounds 1 and 2 is
``u_eng1/u_sched/net2039``: at the input ``B1`` of
``u_eng1/u_sched/_13915_`` (``o21ai_0``) its met1 side-area ratio is
479.76 against 400 (reports/5_4_eco_antennas.rpt). The net has diodes, and
the antenna rounds of rounds 1 and 2 did not clear it; round 3's did
(below).

The first round 3 (``5_5_eco``, typical corner added, later dropped)
started from round 2's
figures (typical hold +0.02 ns at worst, ``u_eng1/u_sched/pass_count[11]``)
and made few edits: ``repair_design`` 1 buffer and 3 resized cells in 11
nets, and 4 hold buffers (edit 4 minutes). Its reroute did not converge:

- The first attempt stopped in round 0 with DRT-1231 (no access point for
  ``u_eng1/u_bank/g_channel[12].carr_phase[28]$_DFF_PN0_/RESET_B``). The
  stage's retry took the wires off the cell's 5 nets and routed again, as
  on route-4 (runs/route-4.rst).
- The second attempt read 2,606 markers after its first round and 420
  (370 shorts, 50 metal spacing) from its eighth round to its twentieth,
  the last one that ``DRT_ITERATIONS`` allows. 267 of the 420 lie in
  ``u_eng1``'s bank (x 1,200 to 1,500 um, y 950 to 1,250 um), where the
  global route reported its horizontal congestion; the nets named most
  often are ``u_eng0/u_ring/net5948`` (30 markers),
  ``u_eng1/u_bank/net6512`` (24) and ``u_eng1/u_bank/net3592`` (20)
  (reports/5_5_eco_drc.rpt-20.rpt).
- The stage's first antenna round (4 diodes, 113 neighbouring nets
  rerouted) went from 1,746 markers after its first router round back to
  exactly 420 and stayed there to its twentieth. The second antenna round
  was running at the session's stop.

Rounds 1 and 2 converged to 0 markers in 8 rounds each, without
DRT-1231. route-4's first detailed route also stalled after a retry on
DRT-1231 (12,842 markers at its round 9, runs/route-4.rst), but in a far
more congested layout.

The 420 markers are the stopped attempt's. That attempt's round 0 counted
420 markers at 30% of its work and stopped at about 45%; the retry, in the
same session, began its round 0 at 420 before it had routed anything
(``Completing 10% with 420 violations``), counted 846 at 30%, and after its
seventh round stayed at exactly 420 while the rounds changed nothing. The
router keeps the markers of the stopped attempt in that session, and no
later round can clear them. A scratch script (outside the repository) read
the first 40 markers of the last report against the round's edited database
(``5_5_eco_edit.odb``): each lay between a net that the edit had left
without wires and a cell or a net whose wires came from round 2, which is
what the stopped attempt's first routes would have met.

The new round 3 (below) reproduced it: its first attempt stopped with
DRT-1231 on the same pin after counting 1,657 markers by 30% of round 0,
and the retry began at 1,657, went to 9,329 after round 0 and stayed at
1,657 from its ninth round to its twentieth (the log is outside the
repository). A first mend, which took the wires off every net that the
remaining markers named and routed again in the same session, was stopped
during its first pass, since stale markers name routes that the database no
longer holds.

The mend, flow/eco_route.tcl (commit ee04ad6): after DRT-1231 the stage
takes the wires off the nets of the named pins' instances, as before,
writes the database (``<round>_retry.odb``) and routes it in a new session
of the same script, at most three times. A scratch run of the step, with a
stand-in router that stops with DRT-1231, wrote the database and ran the
new session on the same thread count, and it failed, as it must, on a pin
whose instance the database does not hold. Rounds 1 and 2 met no DRT-1231,
so the mend does not change them, and their stage files were kept as built:
in the clone the changed sources were dated before them (round 2's
database is from 08:08, the sources from 2026-12-25 23:04). The first
detailed route (flow/detail_route.tcl) still retries in the same session;
it met no DRT-1231 on route-8.

The old round 3's edits were at the margins: 5 cells added and 3 resized, against
round 2's setup of +0.148 ns and hold of +0.101 ns at ss and +0.020 ns at
ff. What round 2 left for sign-off lies elsewhere: flow/clock_slew.tcl on
round 2's database and its typical extraction lists 19 clock pins over
150 ps at tt, from 169.9 to 172.9 ps, all of them ``CLK`` pins of the
clock gates of ``u_eng1``'s bank (139 pins over 130 ps), and the antenna
net above. The rounds after round 2 are therefore the two that route-7
closed its clock slew with, and the typical repairs alone are left out:

- round 3 (``5_6_eco``, route-7's round 4) splits each clock leaf with a
  sink over 130 ps at tt into two leaves at the same depth;
- round 4 (``5_7_eco``, route-7's round 5) repairs with the typical corner
  added and buffers standard-cell input pins over an antenna ratio
  (``ECO_CELL_ANTENNA``, flow/eco_edit_procs.tcl), for ``net2039``.

The edit of the old round 3 and its stalled reroute are not part of
route-8's database.

Round 3's edit ran in the same clone at 2bfd029 with mk/backend.mk of
commit 79e0969 (a clock-leaf split runs the same code at both commits);
its reroute, round 4, fill, the GDS, the views and the sign-off run below
ran in the clone pulled to ee04ad6 (``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record``), with the changed ECO sources dated before round
2's database.
After round 3, flow/clock_slew.tcl on its database and typical extraction
listed 9 clock pins over 130 ps at tt and none over 150 ps (worst 134.6 ps,
``u_smp/word[31]``). Round 4's buffering of standard-cell pins over an
antenna ratio found none: round 3's antenna rounds had already cleared
``net2039``.

.. image:: route-8-round4.png

The picture is the final database after round 4 and fill
(``6_final.odb``), drawn by flow/layout_image.tcl.

Sign-off on round 4
-------------------

Fill, the GDS, the views and their check, and the whole sign-off run
(``signoff run signoff/kaduna_corr.toml --record -j 8``) followed in the
same ``make signoff``, at commit ee04ad6. The views' check passed, with
its two bad inputs failing. The sign-off run ended ``SIGNOFF FAIL
kaduna_corr (not signed off): 27 passed; failed: electrical; not
applicable: lock, frozen, rebuilt, levels, faults, record``, 3,682 s
after it started. Its figures went to the
clone's runs/signoff.csv and are not committed, since the run failed.

.. list-table::
   :header-rows: 1

   * - check
     - result on route-8 round 4
   * - electrical
     - fails 4 of 19 items, the same two faults in func and shift at ss:
       slew at the 5 pins of ``clk_core``'s port net, worst
       ``clkbuf_0_clk_core/A`` 1.278 ns against 1 ns; capacitance at
       ``u_eng1/u_ring/u_macro/dout1[11]``, 27.9 fF against the SRAM
       view's 27.56 fF
   * - slack
     - passes, 42 of 42 items: setup +0.110 ns at ss, +2.897 at tt, +4.022
       at ff in func, and +11.743, +12.066, +12.205 ns in shift; hold
       +0.111 ns at ss, +0.025 at tt, +0.022 at ff in both modes
   * - clocks
     - passes, 22 of 22 items: clock slew 134.6 ps at worst at tt (limit
       150 ps), ``clk_core`` port skew 0.485 ns at ss (limit 0.5 ns in
       func, 1.5 ns in shift)
   * - routing, antenna, DRC, LVS
     - pass: 0 router violations, 0 antenna nets, 0 shorts and opens; LVS
       compared 334,789 instances, 116,404 nets and 183 ports
   * - power, IR drop
     - pass: 96.15 mW at full load, of which SRAM 56.29 mW; drop 0.159%
       (2.87 mV) on VDD; both estimates, since the SRAM view is typical
       only
   * - bench, coverage, mutants
     - pass: lines 99.35%, branches 98.02%, mutants 100% and 90% of the
       control mutants (survivors 95 and 97, as before); the bench's runs
       took 42 s together, over the 40 s that the check notes
   * - the rest (design, size, structure, equiv, rtl, crossings, grid,
       placement, macros, parasitics, corners, exceptions, constrained,
       sdc, gatesim, goals)
     - pass

The project's checks on the same database, in the same ``make signoff``,
all passed: utilization at placement 45.81% (1,010,484 um2 over 2,205,672
um2), 97.55% of flip-flops behind clock gates (12,808 of 13,130), hold
buffers 1.62% of cell area (3,497 buffers, 17,502 um2 of 1,081,238 um2),
no unapproved cell in the synthesis, placement, tree and final netlists,
idle to full-load standard-cell power 13.55% (5.403 mW against 39.864 mW,
from ``make signoff-idle``'s power run and the sign-off run's), a shift
through all 8 chains (13,130 flip-flops, 1,641 to 1,642 a chain) passed
bit for bit from three starts, four-state reset on the synthesis and final
netlists, and each check's bad input failing. build/signoff/steps.txt
listed only ``signoff-run``.

Both faults lie where the flow's stages do not look. The flow's own timing
on round 4's database reads the same 1.278 ns at ``clkbuf_0_clk_core/A``:
the SDC drives every input with a ``buf_4``, and ``clk_core``'s port net
runs 1,375 um from the port on the north edge (x 848 um) to the tree's
root buffer at (949, 957) um and to the first buffer of the stream
registers' delay chain at (866, 1670) um. ``repair_design`` left it in
all four rounds, and the rounds' midway buffers take signal nets only
(flow/eco_edit_procs.tcl), while this is a clock net. The SRAM output's
net carries 15.1 fF of wire, the input of one ``buf_2`` and 11 antenna
diodes of 1 fF each, which the antenna rounds of the global route and the
ECO rounds added one at a time. The flow's extraction reads 27.2 to
27.9 fF on it, but its listing of capacitance violators
(``report_check_types``) on round 4's database did not name the pin; why
has not been found.

Rounds 5 and 6
--------------

Commit b81172a adds two rounds after round 4 (mk/backend.mk, flow/eco.tcl,
flow/eco_edit_procs.tcl). Round 5 (``5_8_eco``, ``ECO_SIGNOFF_ELECTRICAL``)
puts a ``clkbuf_16`` beside each clock port whose loads are over 1 ns of
slew at ss, driving the port net's loads, and a ``buf_4`` beside each SRAM
output whose net is over 24.8 fF (the view's 27.56 fF less 10%), and
makes no other edit. The port buffer moves ``clk_core``'s arrival at
every register, so round 6 (``5_9_eco``) repeats round 4's repairs on
round 5's extracted wires. A scratch run of the two procedures on round
4's database, without writing it, buffered ``clk_core`` at (848.5, 1681.4)
um and ``dout1[11]`` alone among the 384 SRAM outputs.

Both rounds ran in a second clone at commit b81172a, whose build folder
took the first clone's stage files up to round 4 as hard links (logs and
reports as copies; fill, GDS and views left out), with every tracked
source dated before them, so that make took rounds 1 to 4 as built.

.. list-table::
   :header-rows: 1

   * - figure
     - round 5 (``5_8_eco``)
     - round 6 (``5_9_eco``)
   * - before the edits: setup at ss, hold at ss, hold at ff
     - +0.143 ns, +0.058 ns, +0.022 ns
     - +0.143 ns, -0.574 ns (18 endpoints), -0.142 ns (4)
   * - edits
     - ``clk_core`` buffered at (848.5, 1681.4) um, its loads at up to
       1.278 ns; ``u_eng1/u_ring/u_macro/dout1[11]`` buffered, 27.9 fF
       before (4 nets changed, 2 cells added, 33 neighbouring nets
       rerouted)
     - no setup repair needed; 34 hold buffers at 24 endpoints (58 nets
       changed, 34 cells added, 505 neighbouring nets rerouted)
   * - reroute: markers after its first round, rounds to 0; antenna rounds
     - 119, 3; none needed
     - 2,642, 6; none needed
   * - time: edit, reroute and extraction
     - 5 minutes, 17 minutes
     - 5 minutes, 15 minutes
   * - after the round: setup at ss, hold at ss, hold at ff
     - +0.143 ns, -0.574 ns (18), -0.142 ns (4)
     - +0.143 ns, +0.007 ns, +0.023 ns

The hold misses after round 5 are the ones that the port buffer was
expected to make: ``clk_core`` now reaches its registers earlier, and at
tt the worst were the first stages of the ``hclk`` synchronizers that take
``clk_core``'s signals (``u_irq/u_sync_irq/first`` -0.24 ns,
``u_bridge/u_sync_acknowledge/first`` -0.23 ns), which round 6's hold
buffers mended (+0.04 ns at tt at worst in ``hclk``'s group after its
repair). Round 6 left hold at ss at +0.007 ns on the flow's extraction.

.. image:: route-8-final.png

The picture is the final database after round 6 and fill
(``6_final.odb``), drawn by flow/layout_image.tcl.

Sign-off on round 6
-------------------

In the second clone at commit b81172a, after fill and the GDS, the views
ran as ``make -j 6 views`` and passed their check (with its two bad inputs
failing), and ``make signoff-run NUM_CORES=12 SIGNOFF_FLAGS=--record`` ran
beside ``make signoff-idle NUM_CORES=3`` and the project's checks. The run
ended ``SIGNOFF PASS kaduna_corr: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record`` after 3,053 s to its last check. Its
figures are the committed runs/signoff.csv. ``lock`` is not applicable
because the clone has no specification lock beside it, as on route-7.

.. list-table::
   :header-rows: 1

   * - check
     - result on route-8 round 6
   * - electrical
     - passes, 19 of 19 items: worst slew 0.770 ns at ss (an SRAM
       ``addr1`` pin), worst SRAM output 23.5 fF at ss
   * - slack
     - passes, 42 of 42 items: setup +0.143 ns at ss, +2.946 at tt, +3.995
       at ff in func, and +11.737, +12.062, +12.202 ns in shift; hold
       +0.189 ns at ss, +0.032 at tt, +0.023 at ff in func, and +0.007 ns
       at ss (``u_csr/irq_level`` to ``u_irq/u_sync_irq/first``, from
       ``clk_core`` to ``hclk``), +0.032 at tt, +0.023 at ff in shift
   * - clocks
     - passes, 22 of 22 items: clock slew 134.6 ps at worst at tt,
       ``clk_core`` port skew 0.486 ns at ss (limit 0.5 ns in func)
   * - routing, antenna, DRC, LVS
     - pass: 0 router violations, 0 antenna nets; LVS compared 334,807
       instances, 116,440 nets and 183 ports
   * - power, IR drop
     - pass: 96.21 mW at full load, of which SRAM 56.29 mW; drop 0.159%
       (2.87 mV) on VDD; both estimates, since the SRAM view is typical
       only
   * - bench, coverage, mutants
     - pass: lines 99.35%, branches 98.02%, mutants 100% and 90% of the
       control mutants (survivors 95 and 97); the bench's runs took 38.6 s
       together
   * - the rest (design, size, structure, equiv, rtl, crossings, grid,
       placement, macros, parasitics, corners, exceptions, constrained,
       sdc, gatesim, goals)
     - pass

The project's checks on the same database all passed: utilization at
placement 45.81%, 97.55% of flip-flops behind clock gates (12,808 of
13,130), hold buffers 1.62% of cell area (3,511 buffers, 17,572 um2 of
1,081,441 um2), no unapproved cell in the four netlists, idle to full-load
standard-cell power 13.69% (5.465 mW against 39.927 mW), the shift through
all 8 chains, four-state reset on the synthesis and final netlists, and
each check's bad input failing. build/signoff/steps.txt listed no failed
step.

The thinnest margins are hold in shift mode at ss, +0.007 ns between
``clk_core`` and ``hclk``, and ``clk_core``'s port skew at ss, 0.486 ns
against 0.5 ns (0.485 ns on round 4, so round 5's port buffer moved the
port registers together).
