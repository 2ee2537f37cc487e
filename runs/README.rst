Runs
====

Each run that decided something has a record beside this table. signoff.csv
holds the main figures of the last whole sign-off run, route-8 round 6's
(commit b81172a), written by ``signoff run signoff/kaduna_corr.toml
--record``; sign-off's ``record`` check holds later runs to it. Figures are at
ss_100C_1v60 unless a record says otherwise. A dash means that the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - `synth-1 <synth-1.rst>`_
     - 76e86db
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 734,000
   * - `place-1 <place-1.rst>`_
     - 76e86db
     - detailed placement
     - -5.129
     - -13.507
     - -
     - not routed (GRT-0228)
     - -
     - 985,370
   * - `function-1 <function-1.rst>`_
     - 76e86db, 56e4930
     - RTL bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - `place-2 <place-2.rst>`_
     - 3d301bc
     - detailed placement
     - -0.331
     - -0.939
     - -
     - global route not converged
     - -
     - 976,179
   * - `place-3 <place-3.rst>`_
     - 3d301bc
     - detailed placement, global route
     - +0.071
     - 0
     - -
     - 109,257
     - -
     - 976,421
   * - `function-2 <function-2.rst>`_
     - 3d301bc
     - RTL bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - `cts-1 <cts-1.rst>`_
     - 3d301bc
     - clock tree, global route
     - +0.063
     - 0
     - +0.014 (fast)
     - 380,135
     - -
     - about 1,052,000
   * - `place-4 <place-4.rst>`_
     - 3d301bc
     - detailed placement, global route
     - -1.482
     - -3.352
     - -
     - 167,865
     - -
     - 997,279
   * - `place-5a <place-5.rst>`_
     - 3d301bc
     - detailed placement, global route
     - -0.828
     - -0.828
     - -
     - 70,871
     - -
     - 1,006,579
   * - `place-5b <place-5.rst>`_
     - 3d301bc
     - detailed placement, global route
     - +0.020
     - 0
     - -
     - 47,877
     - -
     - 1,017,198
   * - `place-5c <place-5.rst>`_
     - 3d301bc
     - detailed placement, global route
     - -0.065
     - -0.065
     - -
     - 48,252
     - -
     - -
   * - `cts-2 <cts-2.rst>`_
     - 82cee15
     - clock tree
     - -0.429
     - -19.089
     - +0.014 (fast)
     - -
     - -
     - 1,039,458
   * - `route-1 <route-1.rst>`_
     - 82cee15
     - global route, first round of detailed route (stopped)
     - -5.968
     - -1,678.099
     - -1.048 (slow), -0.761 (fast)
     - about 26,850
     - 256,316 (first round)
     - -
   * - `place-5d <place-5.rst>`_
     - 82cee15
     - detailed placement, global route
     - -0.526
     - -0.526
     - -
     - 54,768
     - -
     - -
   * - `place-5e <place-5.rst>`_
     - 82cee15
     - detailed placement, global route
     - 0
     - 0
     - -
     - 51,807
     - -
     - -
   * - `place-5f <place-5.rst>`_
     - 82cee15
     - detailed placement, global route
     - 0
     - 0
     - -
     - 47,625
     - -
     - -
   * - `place-6 arr2 <place-6.rst>`_
     - c6eb083 netlist, working tree
     - global placement (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `place-6 rb1 <place-6.rst>`_
     - c6eb083 netlist, a87177d flow
     - detailed placement, global route
     - -1.098
     - -1.225
     - -
     - 50
     - -
     - 992,801
   * - `place-6 o45 <place-6.rst>`_
     - c6eb083 netlist, f36d983 flow, 45% outline
     - clock tree, global route
     - -13.172
     - -1,796.612
     - -1.334 (slow), -0.884 (fast)
     - 4,821 at placement, 26,702 after the tree
     - -
     - 973,919 (at placement)
   * - `place-6 ft1 <place-6.rst>`_
     - c6eb083 netlist, a87177d flow, FANOUT_TREE = 32
     - clock tree, global route
     - -20.916
     - -2,061.505
     - -1.527 (slow), -1.061 (fast)
     - 19,329
     - -
     - -
   * - `route-2 <route-2.rst>`_
     - a87177d
     - GDS, views, whole sign-off run
     - -12.184 (a shift path in func mode; see the record)
     - -854.5
     - -0.048 (slow), -0.121 (fast)
     - 2,578
     - 6,507 router markers; 1,136 DRC markers in sign-off
     - 1,041,520
   * - `place-7 <place-7.rst>`_
     - this record's commit, on 3d301bc's RTL
     - global route after the tree (stopped in its repair)
     - -12.002 (global routes)
     - -4,901.0
     - -1.919
     - 36,861 in the first 20,000 tiles reported
     - -
     - -
   * - `grid-1 <grid-1.rst>`_
     - afc38a8
     - IR estimate on the clock-tree database
     - -
     - -
     - -
     - -
     - -
     - -
   * - `macro-obs-1 <macro-obs-1.rst>`_
     - 6e3a5d0
     - SRAM LEF against its layout, small route of one macro
     - -
     - -
     - -
     - -
     - 0 router markers in the small route
     - -
   * - `synth-2 <synth-2.rst>`_
     - 558cb55 (RTL of f7381d3)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 739,216
   * - `place-8 <place-8.rst>`_
     - f7381d3 (place-8a: 0c53b11)
     - global route after the tree (place-8a without repair, place-8 stopped in its repair)
     - -0.737 (after the tree's repair); -6.004 on place-8's global routes before repair, -9.173 on place-8a's
     - -1.326
     - +0.205 (slow), +0.026 (fast)
     - 52,036 (place-8a, after the tree); 31,610 in the first 20,000 tiles (place-8); 26,372 at placement
     - -
     - 1,068,230
   * - `place-9 <place-9.rst>`_
     - 88a7ca6
     - detailed placement, congestion estimate
     - -0.254
     - -0.276
     - -
     - 22,870 at placement
     - -
     - 998,223
   * - `place-10 <place-10.rst>`_
     - f25001b flow, synth-2 netlist
     - detailed placement, congestion estimate, tree
     - -0.374 (placement); -0.419 (after the tree)
     - -0.374
     - +0.182 (slow), +0.032 (fast)
     - 0 at placement (27,970 on place-9's flow at global placement)
     - -
     - 975,866 (at placement)
   * - `cts-3 <cts-3.rst>`_
     - place-10's database
     - tree, idle estimate of the tree above the gates
     - -1.570 (without insertion delay)
     - -82.043
     - -2.793 (slow), -1.175 (fast), without insertion delay
     - -
     - -
     - -
   * - `place-11 <place-11.rst>`_
     - 8f8a026 flow, synth-2 netlist
     - detailed placement, congestion estimate, tree, global route
     - -0.474 (placement); -0.812 (after the tree)
     - -0.812
     - +0.213 (slow), +0.032 (fast)
     - 54 at placement, 420 after the tree
     - -
     - 973,975 (at placement)
   * - `place-12 <place-12.rst>`_
     - 695f498, RTL of db9a46a
     - synthesis, detailed placement, congestion estimate, tree, global route
     - -0.085 (placement); -0.031 (after the tree); -2.419 (global routes, before repair)
     - -0.031
     - +0.203 (slow), +0.035 (fast)
     - 6 at placement, 303 after the tree
     - -
     - 970,493 (at placement)
   * - `place-13 <place-12.rst>`_
     - 0bd8844
     - synthesis, detailed placement, congestion estimate, tree, global route
     - -0.019 (placement); +0.062 (after the tree)
     - 0
     - +0.247 (slow), +0.035 (fast)
     - 8 at placement, 236 after the tree
     - -
     - -
   * - `place-14 <place-14.rst>`_
     - a5c278c
     - detailed placement, congestion estimate, tree, global route
     - met (placement); +0.137 (after the tree); -6.212 (global routes, before repair); -2.712 (after setup repair)
     - -2.712
     - +0.247 (slow), +0.033 (fast)
     - 0 at placement, 186 after the tree
     - -
     - -
   * - `cts-4 <cts-4.rst>`_
     - place-14's database
     - tree with two sets of clustering settings, clock slew at tt
     - -
     - -
     - -
     - -
     - -
     - -
   * - `place-15 <place-14.rst>`_
     - 6368606
     - detailed placement, congestion estimate, tree, global route (first route)
     - met (placement); +0.103 (after the tree); -3.024 (global routes, before repair)
     - -3.024
     - +0.254 (slow)
     - 0 at placement, 197 after the tree
     - -
     - -
   * - `place-16 <place-14.rst>`_
     - run16 branch (6368606 with the gaps open)
     - detailed placement, congestion estimate, tree, global route (first route)
     - -1.402 (placement); -1.308 (after the tree); -9.424 (global routes, before repair)
     - -9.424
     - +0.261 (slow)
     - 149 at placement, 1,446 after the tree
     - -
     - -
   * - `place-17 <place-17.rst>`_
     - 684782c (branch run17: 39e6af1's flow with the density change)
     - global route stage, stopped in antenna repair (GRT-0232)
     - met (placement); +0.104 (after the tree); -2.268 (global routes, before repair); -0.680 (after setup repair)
     - -187.160 (before repair)
     - +0.128 (slow, after the tree); -0.378 (global routes, after hold repair)
     - 0 at placement, 95 after the tree
     - -
     - -
   * - `place-18 <place-17.rst>`_
     - run18 branch (place-17 with inner-edge strips)
     - detailed placement, congestion estimate, tree, global route (first route)
     - +0.140 (after the tree); -3.013 (global routes, before repair)
     - -244.427 (before repair)
     - +0.247 (slow, after the tree)
     - 0 at placement, 128 after the tree
     - -
     - -
   * - `place-19 <place-17.rst>`_
     - run19 branch (place-17 with the target 0.02 over the cells' share)
     - tree (stopped: the same placement as place-17)
     - +0.104 (after the tree)
     - -
     - +0.128 (slow, after the tree)
     - 0 at placement
     - -
     - -
   * - `place-20 <place-17.rst>`_
     - run20 branch (rows 3 to 7, then 5 to 9 placement rows from the core edge)
     - floorplan (PDN-0179 in the grid step); with 5 to 9 rows, global route (first route)
     - +0.065 (after the tree); -2.809 (global routes, before repair)
     - -112.366 (before repair)
     - +0.176 (slow, after the tree)
     - 16 at placement, 0 after the tree
     - -
     - -
   * - `route-3 <route-3.rst>`_
     - c07c9fa to f65df8c (flow), d8f4f23 (sign-off configuration)
     - detailed route, ECO round 1, GDS, whole sign-off run (scratch configuration)
     - -1.265 (global routes, before repair); -0.941 (after the stage); -1.906 / -3.053 (extracted, before / after ECO round 1); -5.165 (sign-off)
     - -380.9 (sign-off)
     - -0.375 (slow, global routes); -0.220 (tt, sign-off)
     - 0 after the tree (first route); 2 after the stage's repairs
     - 0 router markers after the detailed route; 24 after ECO round 1, 1 DRC marker in sign-off
     - 1,058,779
   * - `route-4 <route-4.rst>`_
     - 893685d (flow to the detailed route), da5c630 (ECO)
     - detailed route; sign-off's timing, clocks, electrical and antenna checks on it (scratch configuration); ECO round 1 stopped in its detailed route (12,842 markers at round 9)
     - -6.552 (global routes, before repair); -2.514 (after the stage); -1.987 (sign-off, detailed route)
     - -23.76 (sign-off, detailed route)
     - -0.393 (slow, global routes); -0.358 (ss, sign-off, detailed route)
     - 10 tiles over by one in the first route after the tree
     - 0 router markers after the detailed route and its antenna round
     - 1,064,621 (cells of type CORE in the detailed route, no taps or diodes)
   * - `route-5 <route-5.rst>`_
     - 0bd8844 (RTL), 518835c (flow)
     - global route; detailed route stopped in its first round for route-6
     - -6.105 (global routes, before repair); -3.387 (after the stage)
     - -27.209 (after the stage)
     - -0.909 (slow, global routes)
     - 0 after the tree (first route); GRT-0115 after the repairs
     - -
     - -
   * - `route-6 <route-6.rst>`_
     - 51c1477 (RTL, three-cycle register transfer), 518835c (flow to the detailed route)
     - detailed route; sign-off's slack, clocks, electrical and antenna checks on it (scratch configuration); ECO round 1 stopped in its detailed route
     - -1.128 (global routes, before repair); -0.890 (after the stage); -0.340 (sign-off, detailed route)
     - -0.340 (sign-off, detailed route, 1 endpoint)
     - +0.095 (slow, global routes); -0.008 (ss, sign-off, detailed route)
     - 0 after the tree and after the repairs
     - 0 router markers after the detailed route and its antenna round
     - -
   * - `route-6 eco-a <route-6-eco.rst>`_
     - 23c0447 (ECO round 1 with the write-port skew) on route-6's detailed route
     - ECO round, fill and GDS; sign-off's slack, clocks, electrical, antenna, routing, DRC and LVS checks (scratch configuration)
     - +0.154 (sign-off)
     - 0 (sign-off)
     - +0.016 (tt, sign-off; +0.020 at ss)
     - -
     - 0 router markers; sign-off's routing, DRC and LVS pass
     - -
   * - `route-6 eco-b <route-6-eco.rst>`_
     - 2911cc0 (eco-a with the clock leaves split, ECO_CLOCK_SLEW=1) on route-6's detailed route
     - ECO round, fill and GDS; sign-off's slack, clocks, electrical and antenna checks (scratch configuration)
     - met (sign-off)
     - 0 (sign-off)
     - -0.075 (tt, sign-off, 21 endpoints); -0.070 (ff, 57)
     - -
     - 0 router markers
     - -
   * - `route-7 <route-7.rst>`_
     - 23c0447 (route-6's RTL and flow, fixed thread counts), clean clone
     - detailed route (0 markers, 22 antenna nets)
     - -1.146 (global routes, before repair); -0.858 (after the stage)
     - -4.037 (after the stage)
     - +0.062 (slow, global routes)
     - none reported (no GRT-0115, no congestion report written)
     - 0 router markers after the detailed route and its antenna round
     - -
   * - `route-7 round 2 <route-7.rst>`_
     - 60a5503 (ECO rounds 1 and 2, reroutes on 12 threads) on route-7's detailed route, same clone
     - ECO rounds 1 and 2, fill, GDS; whole sign-off run with ``--record`` (SIGNOFF FAIL)
     - +0.095 (sign-off)
     - 0 (sign-off)
     - -0.006 (tt, sign-off, 1 endpoint); +0.031 (ss), +0.016 (ff)
     - -
     - 0 router markers; sign-off's routing, DRC and LVS pass
     - 1,081,961 (sign-off's cell area)
   * - `route-7 round 3 <route-7.rst>`_
     - 51d5d71 (ECO round 3 with the typical corner) on route-7's round 2, second clone
     - ECO round 3, fill, GDS, views; whole sign-off run with ``--record`` (SIGNOFF OPEN, clocks open)
     - +0.089 (sign-off)
     - 0 (sign-off)
     - +0.021 (ff, sign-off); +0.022 (tt), +0.079 (ss)
     - -
     - 0 router markers; sign-off's routing, DRC and LVS pass
     - 1,081,993 (sign-off's cell area)
   * - `route-7 round 5 <route-7.rst>`_
     - cbb0891 (ECO rounds 4 and 5: clock leaves split at the same depth, then repairs) on route-7's round 3, third clone; sign-off at 14fc171
     - ECO rounds 4 and 5, fill, GDS, views; whole sign-off run with ``--record`` (SIGNOFF PASS)
     - +0.090 (sign-off)
     - 0 (sign-off)
     - +0.008 (ff, sign-off); +0.012 (tt), +0.102 (ss)
     - -
     - 0 router markers; sign-off's routing, DRC and LVS pass
     - 1,082,533 (sign-off's cell area)
   * - `route-8 <route-8.rst>`_
     - 29d4f09 (mended bridge and scheduler, shift-mode hold between domains in the flow), clean clone; from the tree's repairs on f8540aa (clock roots balanced)
     - global route
     - -2.198 (end of the global-route stage)
     - -7.712 (end of the global-route stage)
     - -0.113 (slow), -0.127 (fast), end of the global-route stage
     - none (no GRT-0115; the first pass without balanced roots had 466 tiles over)
     - -
     - -
   * - `route-8 round 2 <route-8.rst>`_
     - the same clone, pulled to 2bfd029 (tests and documents only)
     - detailed route (0 markers, 14 antenna nets), ECO rounds 1 and 2 (0 markers, 1 antenna net); the first round 3 (typical repairs, later dropped) stalled at 420 markers
     - +0.148 (flow extraction, after round 2); -1.756 after round 1
     - 0
     - +0.101 (slow), +0.020 (fast), flow extraction after round 2
     - -
     - 0 router markers after the detailed route and rounds 1 and 2; 420 after the first round 3's twentieth router round
     - -
   * - `route-8 round 4 <route-8.rst>`_
     - ee04ad6 (rounds 3 and 4 after round 2: clock leaves split, then repairs with the typical corner; DRT-1231 retried in a new session), same clone
     - ECO rounds 3 and 4, fill, GDS, views; whole sign-off run with ``--record`` (SIGNOFF FAIL, electrical: ``clk_core`` port net slew 1.278 ns, one SRAM output 27.9 fF)
     - +0.110 (sign-off)
     - 0 (sign-off)
     - +0.022 (ff, sign-off); +0.025 (tt), +0.111 (ss), in both modes
     - -
     - 0 router markers; sign-off's routing, antenna, DRC and LVS pass
     - 1,081,238 (sign-off's cell area)
   * - `route-8 round 6 <route-8.rst>`_
     - b81172a (rounds 5 and 6: ``clk_core``'s port and one SRAM output buffered, then repairs), second clone
     - ECO rounds 5 and 6, fill, GDS, views; whole sign-off run with ``--record`` (SIGNOFF PASS)
     - +0.143 (sign-off)
     - 0 (sign-off)
     - +0.007 (ss, shift, sign-off); +0.032 (tt), +0.023 (ff)
     - -
     - 0 router markers; sign-off's routing, antenna, DRC and LVS pass
     - 1,081,441 (sign-off's cell area)

Layout history to route-7
-------------------------

This summary stood at the head of the README until route-7's sign-off run;
each run's record holds its figures.

The RTL is frozen at commit f7381d3, the register-file revision
(runs/synth-2.rst), with two changes since: commit db9a46a (the scheduler's
cursor only moves forward) and commit 0bd8844 (the residue check selects
after both residue trees, and ``csr`` registers the engines' counter events,
so counters and IRQ_STATUS update one core cycle after the event), both
passing ``make function``, and commit d58789a (RTL at 51c1477: a register
transfer takes three core cycles, each bank registering its read strobes in
W0 and its read word in W1, because the bridge-to-bank read path missed
setup by 1.987 ns on route-4), which passes the bench, the bound checks and
coverage; place-13 to place-20, route-3, route-4 and route-5 are of 0bd8844,
and route-6 (runs/route-6.rst) is of 51c1477. route-3 (runs/route-3.rst) was
the first layout on the 45% outline (2,391.48 x 1,708.52 um, the six SRAMs
in two rows of three, 5 to 9 placement rows from the core edge, each row's
read data facing the band of logic between them) to reach detailed routing,
GDS and a whole sign-off run, which failed in routing, LVS, DRC, antenna,
setup, clocks and electrical rules after its ECO's reroutes. route-4
(runs/route-4.rst) lays out the same RTL on the same floorplan with the
flow's wire parasitics fitted to sign-off's extraction: the platform's
figures had read 1.5 to 1.9 times less wire resistance, so every repair had
seen the long nets of ``u_eng1``'s register bank as fast. Sign-off's timing
of route-4's detailed route, before any ECO, reads -1.987 ns of setup at ss
on 68 endpoints (route-3: -3.381 ns), equal to the flow's own figure, and
hold -0.358 ns at ss; a whole sign-off run on that detailed route passes 25
checks, routing, DRC and LVS among them, and fails antenna (13 nets), slack,
clock slew and electrical rules. Those paths end at registers behind clock
gates with time to spare after them. An ECO round that delayed such gates'
outputs (useful skew) fixed setup on its estimate but needed 3,454 hold
buffers in the bank's band, and its detailed route stalled at 12,842
markers, so route-4 has no final database of the flow's own; ``make eco``
now takes the skew only with ``ECO_SKEW=1``. route-6 (runs/route-6.rst) lays
out the three-cycle transfer on the same floorplan and flow: its global
routes have no overflow, and sign-off's checks on its detailed route read
-0.340 ns of setup at ss on one endpoint (an SRAM write-port input, which
the ECO's new write-port skew addresses), -0.008 ns of hold on two, clock
slew 169.3 ps on 44 pins and 13 antenna nets; ECO trials on that detailed
route (runs/route-6-eco.rst) show the write-port skew closing setup and hold
in sign-off (eco-a: +0.154 ns of setup at ss, +0.016 ns of hold at tt, with
routing, DRC and LVS passing), the split of the slow clock leaves passing
the clock check (eco-b, which then missed hold by 0.070 ns at ff), and the
causes of what the ECO left: detoured routes in ``u_eng1`` (up to 501 fF of
wire between pins 327 um apart) behind the slew and capacitance misses, and
SRAM input pins that no diode mends. The ECO is now two rounds that also
buffer those nets and pins (commit d44cad0). Sign-off's checks on its round
1 on route-6's detailed route (eco-c) pass the clock check, leave 1 antenna
net (on a split clock leaf) and 1 slew pin at tt and ff (92 at ss), and open
hold on the scan inputs of the registers on the split leaves, -0.951 ns at
ss; round 2, which repairs only, stopped with that session. route-7
(runs/route-7.rst) rebuilds route-6 from a clean checkout on fixed thread
counts: synthesis and placement repeat byte for byte, the global-route stage
does not; its ECO rounds, final database and whole sign-off run are in
runs/route-7.rst. Between route-2 and route-7 no database of the flow's own
had a whole sign-off run.

Weaknesses of route-3's ECO, listed in the README until route-7:

- ECO round 1 (route-3) cleared the wires of 10,431 nets beside its new and
  moved cells, besides the 2,012 that its repairs changed, so that the
  router would not stop with DRT-1231 as the first try did; a trial of round
  1 that cleared only abutting cells (4,795 nets, ``ECO_NEIGHBOUR_X=0.5
  ECO_NEIGHBOUR_Y=0``, scratch folder) met DRT-1231 on the same pin, and the
  stage's retry cleared its 6 nets and routed on; that trial ended with the
  same setup (-2.995 ns in the flow), so the loss comes with the reroutes of
  the changed nets and of the antenna rounds. The round repaired hold
  (-0.534 to -0.041 ns at ss in the flow), but setup went from -1.906 to
  -3.053 ns in the flow (-5.165 ns in sign-off), its three routes ended at
  45, 78 and 100 markers, and one rerouted clock leaf runs into an SRAM. The
  stage also stopped with a Tcl error (``invalid command name "antenna
  violations: 13"``) after its last line, with every output written; its
  cause is not found; commit e8e3788 changed the stage's last lines, which
  then ran without it in round 2 and in the trial. Round 2 (``make eco-
  round2``) made setup and hold far worse (runs/route-3.rst).

- The global-route stage's antenna repair (``-allow_congestion``) ran
  through on route-3 (6,432 diodes and 247 jumpers, 6 nets left), but the
  detailed routes then left 120 nets over the ratio and the ECO's two rounds
  on the detailed routes 13.

- Clock slew: the tree step moves registers off inner tree nets
  (flow/clock_inner.tcl, runs/cts-4.rst), but on route-3's routed wires 56
  clock pins are over sign-off's 150 ps at tt (397.16 ps), the far sinks of
  leaf nets 200 to 600 um long in both banks. ECO round 2 splits such nets,
  but its reroutes broke setup and hold, and it was not judged by sign-off.
