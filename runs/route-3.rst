route-3: the 45% outline routed, first ECO round and sign-off
===========================================================

route-3 is the first layout on the 45% outline (2,391.48 x 1,708.52 um,
macro rows 5 to 9 placement rows from the core edge) to reach detailed
routing, GDS and a whole sign-off run. The RTL is commit 0bd8844's (the
netlist of ``make synth`` on this checkout, the same RTL as place-13 to
place-20). Every stage ran from an empty build folder on 14 threads:

- synthesis to the global-route stage with the flow of commit c07c9fa
  (``make NUM_CORES=14 synth place place-congestion cts global-route``,
  50 min 11 s in all);
- detailed route with commit f46de81's ``flow/detail_route.tcl`` (rounds 0
  to 20, 28 min 18 s);
- ECO round 1 with commit f65df8c's ``flow/eco.tcl`` and
  ``flow/eco_route.tcl`` (58 min), after a first try of the single-stage
  ECO of commit 9ad485d stopped in its detailed route (below);
- fill, GDS and sign-off from round 1's database in a scratch folder, with
  the flow of commit e8e3788 (``finish.tcl`` reads the ECO's output under
  round 2's name there) and a scratch copy of ``signoff/kaduna_corr.toml``
  whose ``[files]`` name that folder's database and GDS, and the SDC of
  commit 293ddc1.

Placement and the tree gave place-20's figures to the last digit (16 of
overflow at placement, +0.065 / +0.176 / +0.030 ns after the tree's
repair, 4,118 hold buffers), so the flow repeats at a fixed thread count.

.. image:: route-3.png
   :alt: route-3 after detailed route: cells by unit, u_eng0 green, u_eng1 yellow, u_csr cyan, u_dump magenta

Global-route stage
------------------

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - first route after the tree
     - no overflow (no GRT-0115)
   * - setup / hold at ss, hold at ff, before repair (global-route parasitics)
     - -1.265 ns (289 endpoints) / +0.031 ns, -0.147 ns (75)
   * - repair_design
     - 688 slew, 48 capacitance violations; 637 resized, 249 buffers in 185 nets
   * - incremental routes after the repairs
     - 2 tiles over by one each, in ``u_eng1/u_bank`` (GRT-0115)
   * - setup repair (RSZ-0062 left some)
     - from -1.461 ns (471 endpoints); 82 buffers, 100 resized, 20 pin swaps, 3 clones
   * - hold repair (RSZ-0064 left some)
     - 228 endpoints, 31 buffers
   * - antenna repair, 5 iterations (``-allow_congestion``)
     - 1,054 nets over at first; 247 jumpers and 6,432 diodes (4,022, 1,246, 575, 371, 218); 6 nets left
   * - after the stage: setup / hold ss, hold ff
     - -0.941 ns (29) / -0.375 ns (20), -0.307 ns (169)

The antenna step that stopped place-17's stage with GRT-0232 ran through
with ``-allow_congestion`` on this outline. Hold repair left 20 scan-input
(SCD) endpoints in ``u_eng1/u_bank`` over at ss, where the tree puts
``g_channel[10]`` and ``g_channel[11]`` 1.9 ns after ``g_channel[2]``. A
scratch session on the stage's database, with its constraints, repaired all
of them with ``repair_timing -hold -hold_margin 0.02`` (421 buffers, slack
+0.130 ns at ss and +0.020 ns at ff), so the stage's miss comes from the
diodes and reroutes after its hold step, not from a limit of the repair.
A second scratch session there, ``repair_design`` and then setup repair,
left -0.224 ns at one SRAM data input (``u_eng0/u_state/u_hi din0[31]``).

Detailed route
--------------

Rounds 0 to 12: 68,823, 36,367, 34,588, 7,797, 1,473, 302, 80, 27, 25,
25, 8, 8 and 0 markers, 24 min 49 s; wire 5.75 m (met1 1.53, met2 1.79,
met3 1.67, met4 0.77 m), 924,065 vias. The stage's own rule left antenna
repair to the ECO, since 120 nets were over (more than 50). Six rounds, the
old default, would have left 80 markers. ``signoff run --only
routing,antenna`` on this database (scratch configuration) passes routing,
with no marker, open or short, and finds 120 nets over the antenna ratio,
worst ``bank_rdata[18]`` on met3 at 930.68 against 400.

ECO round 1
-----------

The single-stage ECO of commit 9ad485d stopped in its detailed route with
DRT-1231 (``Pin u_eng0/u_sched/written_q\[7\]$_DFF_PN0_/RESET_B does not
have access point``), on a flip-flop that the repairs had not touched. The
ECO is now two stages (edits to ``5_3_eco_edit.odb``, routing to
``5_3_eco.odb``); the nets of the cells beside each new or moved cell lose
their wires with the changed nets, and a DRT-1231 stop clears the named
pins' nets and routes again. The extraction runs in a child session, so
that the written database keeps the router's patches.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO round 1
   * - before, on extracted wires: setup ss / hold ss / hold ff
     - -1.906 ns (32) / -0.534 ns (66) / -0.348 ns (243)
   * - repair_design
     - 181 slew, 15 fanout, 23 capacitance violations; 122 resized, 105 buffers in 130 nets
   * - setup repair (RSZ-0062)
     - 23 endpoints; 5 buffers, 47 resized, 13 pin swaps, 2 clones
   * - hold repair
     - 300 endpoints, 854 buffers
   * - nets rerouted
     - 2,012 changed, 10,431 beside new or moved cells; 966 cells added
   * - detailed route, rounds 0 to 20
     - 38,342 to 34 at round 16, then 45 at round 20
   * - antenna round 1: 131 nets over, 748 diodes, 6,334 nets cleared
     - route 39,724 to 78 markers; 25 nets left
   * - antenna round 2: 1,743 nets cleared
     - route 15,279 to 100 markers; 13 nets left
   * - after, on extracted wires: setup ss / hold ss / hold ff
     - -3.053 ns (97) / -0.041 ns (1) / -0.175 ns (14)

Hold came to nearly clean, but setup went from -1.906 to -3.053 ns. The 97
misses are in ``u_eng1/u_bank``: the worst runs from
``u_eng1/u_sched/cfg_channel[3]`` through a ``nand2_8`` whose 3-pin net
(216 x 25 um across its pins) extracts at 1.068 pF after the ECO's
reroute, against 0.355 pF before (SPEF of ``5_route`` and ``5_3_eco``),
and the ``inv_1`` that it drives takes 3.72 ns. Both figures are far above
what the net's extent needs, so the reroutes in the bank take long detours;
0.355 pF is itself a detour. The stage also stopped with a Tcl error
(``invalid command name "antenna violations: 13"``) after its last line,
with its database, SPEF and reports written; a scratch run of the same
closing lines without routing passed, so the cause is not found.
Commit e8e3788 writes the counts to their own report before the database;
round 2 and the trial below ran those lines without the error.

Clock slew and port skew on the routed tree
-------------------------------------------

``signoff run --only clocks,electrical,slack`` on the detailed route
(scratch configuration, before the ECO) gave clock slew up to 512.48 ps at
tt against 150 on 70 of 13,080 pins, and port skew of 0.556 ns at ss
against 0.5 (4 of 87 clk_core port registers, earliest
``u_eng0/u_state/read_word_q[60]``). A tt session of the project's own on
the same wires counts 208 clock pins over 150 ps (worst 641 ps): the slow
pins are at the far ends of leaf nets 200 to 600 um long, all driven by
``clkbuf_16``, most of them ``bank_clock``, ``take_clock`` and
``register_clock`` leaves of both banks. ECO round 2 (``5_4_eco``, commit
0fdae3f) splits such nets with a ``clkbuf_16`` for each side's far sinks
and puts a ``clkbuf_2`` in front of each port register more than 0.25 ns
before the mean at the flow's slow corner, whose extraction spread them by
0.387 ns where sign-off's spread them by 0.556 ns.

The same run failed setup at every corner in func mode on three scan
lockup latches (``clk_core`` or ``hclk``) into ``smp_clk`` scan inputs
(-8.437 ns at ss), which the SDC left unbounded; commit 293ddc1 bounds them
by one core period in func mode, and ``--only exceptions`` passes with it.

Idle power
----------

Sign-off's power check on the detailed route (scratch configuration,
``--only power``, before the ECO): idle 41.412 mW of which standard cells
5.303 mW (clock 3.716, sequential 1.425, combinational 0.162), full load
95.656 mW of which standard cells 39.361 mW (clock 15.048, sequential
12.383, combinational 11.931). The ratio is 13.47%, under 15%; route-2's
was 19.78%. SRAM power is an estimate (typical-only view). ``make
idle-power FULL_REPORT=... IDLE_REPORT=...`` on those two reports:
``idle_power: PASS, 13.47% is at most 15%``.

By instance at idle (``power/instances.tsv``, 5.304 mW of standard cells):
flip-flops and latches 1.425 mW (13,080), the 118 delay buffers
(``delaybuf_*``) 1.409 mW, the ``clk_core_regs`` tree 0.850 mW (21
buffers), the buffers of the engines' ``clk_regs`` trees 0.751 mW (400),
the ``clk_core`` trunk 0.345 mW (11), the ``hclk`` and ``smp_clk`` trees
0.252 mW, the 276 clock gates 0.047 mW, all other cells 0.17 mW. The tree
was not changed for idle power.

Sign-off on ECO round 1
-----------------------

``signoff run`` with every check (scratch copy of the configuration naming
round 1's final database and GDS, SDC of commit 293ddc1, ``-j 8``, 32 min):
SIGNOFF FAIL, 21 checks passed. Passed: lock, design, size, structure,
equiv, bench (15 runs, 19.6 s of RTL simulation), crossings, placement,
coverage (lines 99.3%, branches 98.0%), grid, power, parasitics, corners,
gatesim, constrained, exceptions, sdc, rtl (every register paired; 37 of
39,799 compare points rest on 20,000 random cycles), ir, mutants (the
survivors 96 and 98 again), goals. Failed:

.. list-table::
   :header-rows: 1

   * - check
     - sign-off's finding
   * - macros
     - the layout's SRAM LEF (the flow's copy) differs from the kit's in 128 places; with the flow's copy named under ``[[macro]]`` (commit d8f4f23) ``--only macros`` passes on the same layout
   * - routing
     - 24 router markers and 2 supply shorts, all on one clock net, ``clknet_3_6_0_u_eng1/u_bank/take_clock``, whose wires run into ``u_eng1/u_state/u_hi`` at its bottom edge (x 1,427 to 1,436 um, y 1,250 to 1,304 um)
   * - lvs
     - that net's short joins VDD and VSS; one wire touches the SRAM's inner met1 at (1528.21, 1311.92), the same macro
   * - drc
     - 1 marker, npc.2 at (130.26, 872.02)
   * - antenna
     - 13 nets, worst ``u_eng0/u_bank/net4333`` on met3 at ratio 650.62 against 400
   * - slack
     - setup -5.165 ns at ss, 279 endpoints, worst ``u_eng1/u_sched/cfg_channel[3]`` to ``u_eng1/u_bank/g_channel[2].active``; setup met at tt and ff; hold -0.205 / -0.220 / -0.154 ns at ss / tt / ff on 2 / 9 / 10 scan inputs in ``u_eng1/u_bank``
   * - clocks
     - port skew 0.559 ns at ss (5 of 87), clock slew 397.16 ps at tt (56 of 13,080 pins)
   * - electrical
     - 461 slew pins at ss, worst 7.607 ns at ``u_eng1/u_bank/_14132_/B``; 18 capacitance pins, worst ``u_eng1/u_bank/_13953_/Y`` 1,110 fF
   * - record
     - runs/signoff.csv has no row for the scratch configuration's name

Figures: die 4,085,891 um2, core 3,912,903 um2, 123,285 placed cells,
cell area 1,058,779 um2, wire 5.76 m, 932,065 vias, power 95.674 mW at
full load (SRAM share an estimate), IR drop 0.159% (VDD) and 0.149% (VSS)
from the met5 strap ends, an estimate on the SRAMs' typical-only view.

The detailed route before the ECO passed sign-off's routing check, so the
routing markers and shorts come from the ECO's reroutes. The routing and
LVS misses are on one rerouted clock leaf of
``u_eng1/u_bank``, and the worst setup and slew misses are on nets of the
same bank; the one such net compared before and after the ECO
(``u_eng1/u_bank/_06845_``) extracts at three times its capacitance before
it. Round 1 cleared 10,431 nets beside its new cells to avoid DRT-1231, and
the bank's band is where their new routes were drawn; how many of them
detour was not counted.

ECO round 2
-----------

Round 2 (``make eco-round2`` now, commit 0fdae3f's flow, 6 threads, 111
min beside the sign-off run) started from round 1's result. Its clock
edits: a tt session of the project's own found 386 clock pins over 0.135
ns, and 82 ``clkbuf_16`` split their leaf nets; 8 port registers more than
0.25 ns before the mean at the flow's slow corner (87 registers, 5.609 to
6.220 ns, mean 5.970 ns) got a ``clkbuf_2`` in front of their clock pins.
Then repair_design (87 slew, 5 fanout, 22 capacitance violations), setup
repair (94 endpoints, 249 resized), hold repair (354 endpoints, 430
buffers); 1,464 nets changed, 531 cells added, 10,935 nets beside them
cleared. The three routes ended at 69, 89 and 105 markers, with 3 antenna
nets left (139 and 49 diodes).

.. list-table::
   :header-rows: 1

   * - on extracted wires
     - before (round 1's result)
     - after round 2
   * - setup ss
     - -3.053 ns (97)
     - -10.283 ns (539)
   * - hold ss
     - -0.041 ns (1)
     - -2.160 ns (541)
   * - setup ff
     - +3.959 ns
     - -0.251 ns (8)
   * - hold ff
     - -0.175 ns (14)
     - -1.321 ns (814)

The worst setup path runs from ``u_eng1/u_sched/cfg_channel[3]`` through
repair buffers in ``u_eng1/u_bank`` whose nets extract at about 1 pF each
(``load_slew3712`` 0.988 pF, ``load_slew2895`` 1.109 pF, ``load_slew2894``
1.039 pF) and whose wire delays reach 4.3 and 5.5 ns, so the reroutes in
the bank detour further in each round. Round 2 is kept as a make target
for its clock edits, but fill takes round 1's result (commit 40ecc2a). No
sign-off run was made on round 2.

Trial: round 1 clearing abutting cells only
-------------------------------------------

The same round 1 from the same detailed route, with
``ECO_NEIGHBOUR_X=0.5 ECO_NEIGHBOUR_Y=0`` (commit 30e520b, scratch folder,
8 threads at lower priority), cleared 4,795 neighbouring nets instead of
10,431. Its router stopped with DRT-1231 on the same pin as the first try
(``u_eng0/u_sched/written_q\[7\]$_DFF_PN0_/RESET_B``); the stage's retry
cleared that cell's 6 nets and the route went on, ending at 35 markers in
its first route (round 1: 45). After two antenna rounds (1,675 and 291
nets cleared beside the diodes) it ended at 88 markers and 5 antenna nets
(round 1: 100 and 13), with setup -2.995 ns at ss on 101 endpoints, hold
-0.045 ns at ss and -0.175 ns at ff (round 1: -3.053 ns on 97, -0.041 and
-0.175 ns), 65 min in all. Clearing fewer neighbours therefore does not
bring setup back: the loss comes with the changed nets' and the antenna
rounds' reroutes, not with the neighbours'. No sign-off run was made on
the trial.

Project's own checks
--------------------

``make metrics`` on the main build folder, with ECO round 1's final
netlist and database (the same fill run as the sign-off run's):
``utilization: PASS, 44.39% is within 44.0% to 46.0%`` (placement, 136,657
cells); ``gated_share: PASS, 97.68% is at least 90%`` (12,770 of 13,073
flip-flops); ``hold_area: PASS, 2.10% is under 8.0%`` (4,436 buffers,
22,201 um2); ``netlists: PASS, no unapproved cell in 4 netlists``. ``make scan-shift`` on the
same final netlist: ``13073 scan flip-flops in 8 chains, 1634 to 1635
long``, ``scan_shift: pass`` (compile 83 s); ``make reset-x-final``:
``reset_x: pass``.
