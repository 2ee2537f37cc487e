route-7: route-6 rebuilt from a clean checkout on fixed thread counts
=====================================================================

route-7 is ``make route NUM_CORES=8`` in a fresh clone of commit 23c0447:
route-6's RTL (51c1477) and flow, with the layout stages held to fixed
thread counts (``FLOW_THREADS`` 6 for synthesis to the global route,
``ROUTE_THREADS`` 12 for the detailed route, mk/flow.mk), route-6's counts.
It asks whether a rebuild from committed files gives route-6 again, and it
is the start of the clean-checkout build that sign-off is to read.

What repeated
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - route-6
     - route-7
   * - synthesis netlist ``1_synth.v``
     - MD5 54d391e19d88f9ae566be7b0b3917763
     - the same file
   * - placed DEF ``3_place.def``
     - MD5 9c1b8cae8fd81ed6790d1f16322f8641
     - the same file
   * - after the tree: setup / hold at ss, hold at ff
     - -0.005 / +0.187 / +0.031 ns (runs/route-6.rst)
     - -0.005 / +0.188 / +0.031 ns
   * - hold buffers after the tree
     - 4,958 (24,814 um2)
     - 4,958 (24,814 um2)
   * - global routes, setup before repair
     - -1.128 ns (339 endpoints)
     - -1.146 ns (355 endpoints)
   * - end of the global-route stage, setup / hold at ss, hold at ff
     - -0.890 / +0.095 / +0.027 ns
     - -0.858 / +0.062 / +0.015 ns (19 endpoints under 0 at ss)
   * - hold buffers in the stage, diodes, antenna nets left
     - 59, 5,450, 2
     - 177, 5,308, 5
   * - detailed route, markers after round 0
     - 64,934
     - 64,971

Synthesis and placement repeat to the byte. The global-route stage does
not: its first figures already differ. The tree's figures agree in every
printed digit but one: route-6's record has +0.187 ns of hold at ss,
route-7's log +0.188 ns. route-6's own tree database and global-route
log were overwritten when route-6's ``make eco`` reran those stages on 8
threads (runs/route-6.rst), so it is not known whether the tree or the
global-route stage is the first to differ. A rebuild from committed files
therefore gives a layout of the same construction and about the same
figures, not route-6's layout. The ECO trials of runs/route-6-eco.rst ran
on route-6's detailed route, so their edits on route-7 will differ in
detail.

The runs shared the machine: route-7's placement and global route ran
beside eco-a and eco-b (6 threads each), and its detailed route beside
eco-c, at a load of about 15 on 15 cores. The global-route stage took 61
minutes, and the whole ``make route`` 248 minutes.

Detailed route
--------------

The stage on 12 threads took 130 minutes beside eco-c (load about 15 to
17): rounds 0 to 13 from 64,971 markers to 0 (route-6: 64,934 to 0 in 12
rounds). 123 nets were then over the antenna ratio (route-6: 121), and the
stage's antenna round routed again from 14,117 markers to 0 in 9 rounds,
leaving 22 nets (route-6: 13). 14 of the 22 break the ratio at an SRAM
input: ``din0`` pins of ``u_eng0/u_state/u_lo`` (28 to 31 and 17, as on
route-6), ``u_eng1/u_state/u_lo`` and ``u_eng0/u_state/u_hi``, ``addr1[4]``
of ``u_eng0/u_state/u_hi``, ``addr1[7]`` and ``csb1`` of
``u_eng1/u_state/u_hi``. The ECO's round 1 buffers such pins
(runs/route-6-eco.rst).

ECO rounds
----------

``make eco final gds NUM_CORES=6`` ran in the same clone, pulled to commit
60a5503: the ECO as of commit d44cad0, with its reroutes on 12 threads
(``ROUTE_THREADS``) in place of 6. Round 1's edit had already run on 6
threads at commit 3560a0b (same ECO scripts) before the last session's
stop; the make run took it as built and started at round 1's reroute.
The whole run took 145 minutes beside a views trial on 3 threads: round 1's
reroute and extraction 89 minutes, round 2's edit 5, its reroute and
extraction 50, fill, the final database and the GDS 5.

.. list-table::
   :header-rows: 1

   * - figure (the flow's own timing on the extracted wires)
     - round 1 (``5_3_eco``)
     - round 2 (``5_4_eco``)
   * - before the edits: setup / hold at ss, hold at ff
     - -0.275 ns (1 endpoint, an SRAM write port) / -0.011 / -0.019 ns
     - +0.128 / -0.140 (3 endpoints) / -0.080 ns (52)
   * - SRAM inputs over an antenna ratio, buffered
     - 14: ``din0`` of ``u_eng0/u_state/u_lo`` (5 pins),
       ``u_eng0/u_state/u_hi`` (1) and ``u_eng1/u_state/u_lo`` (5),
       ``addr1[4]`` of ``u_eng0/u_state/u_hi``, ``addr1[7]`` and ``csb1``
       of ``u_eng1/u_state/u_hi``
     - 0
   * - clock pins over 0.135 ns at tt, leaves split
     - 277 pins, 60 clock buffers
     - not run (round 2 makes no clock edit)
   * - write-port skew
     - 2 delay stages at ``u_eng0/u_state/u_hi`` ``clk0``
     - none needed
   * - repair_design
     - 14 resized, 11 buffers in 30 nets
     - 1 resized, 1 buffer in 8 nets
   * - nets still over slew or capacitance, buffered midway
     - 13
     - 1 (``u_eng1/u_bank/net3580``)
   * - hold buffers (margin 0.02 ns)
     - 83
     - 106
   * - nets changed / nets of neighbouring cells cleared
     - 367 / 4,285
     - 209 / 1,924
   * - reroute: markers after round 0, rounds to 0
     - 21,073, 0 after its rounds
     - 9,410, 0 after its rounds
   * - antenna nets after the reroute, after antenna rounds 1 and 2
     - 18, 4, 2 (``u_eng1/u_bank/_00048_`` met3 833 against 400 at a
       clock-gate GATE pin, ``u_eng1/u_bank/net5624`` met2 704 against 400)
     - 4, 0
   * - after the round: setup / hold at ss, hold at ff
     - +0.128 / -0.140 / -0.080 ns
     - +0.141 / +0.031 / +0.016 ns (fast setup +3.963 ns)

Round 1's hold buffers were sized on estimates for the split clock leaves,
whose new wires had no extraction yet; once routed and extracted, the
registers on those leaves missed hold on their scan inputs (-0.140 ns at
ss), as on route-6's eco-c. Round 2 repairs them on the extracted wires,
and its reroute leaves hold met. The fill, final database and GDS read
round 2's result; the final netlist has 334,403 cells of 158 types
(fill included) and passes the approved cell check.

Sign-off on round 2
-------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in the same clone read
round 2's final database (``signoff run signoff/kaduna_corr.toml --record
-j 8``, 4,949 s beside CI and round 3's first stages). SIGNOFF FAIL: 24
checks pass, among them routing, DRC, LVS, RTL comparison, equivalence,
gate-level simulation, power, IR drop, macros, grid and goals; 6 have
nothing to judge (no lock folder beside the clone, nothing frozen, rebuilt,
hardened or fault-listed, and the record, which was written). What is left:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - antenna
     - passes (0 nets); fails only because signoff/pending still held a row
       for it, which must go
   * - slack
     - setup met in both modes at every corner (worst +0.095 ns at ss);
       hold met at ss (+0.031 ns) and ff (+0.016 ns), missed at tt by
       0.006 ns on one endpoint, ``u_eng1/u_sched/pass_count[15]`` ``SCD``
       from ``u_eng0/u_bank/rdata[15]``
   * - clocks
     - 12 of 13,120 clock pins over 150 ps at tt, worst 169.51 ps at
       ``u_eng0/u_bank/g_channel[12].code_phase[6]``. Six are sinks of the
       tree leaf ``clknet_2_2__leaf_..register_clock[2]``: round 1 moved
       its pins over 0.135 ns (``code_phase[12]``, ``[14]`` and others) to
       a new buffer, and these six, under 0.135 ns on the detailed route,
       are over afterwards. The other six, five lane sample registers and
       ``ring_pending_q`` of ``u_eng0``, were at 0.143 to 0.147 ns on the
       detailed route, were moved to split leaves (``sample_i_q[0]`` of
       lane 0 to ``eco_clock_split_net13359``), and read 150.8 to 153.2 ps
   * - electrical
     - 8 pins over the 1 ns slew limit at ss and 4 at tt and ff: the net
       from ``wire13525`` (a buffer of repair_design) to
       ``u_eng0/u_acc/_10543_/B`` and the diodes ``ANTENNA_684`` and
       ``ANTENNA_6229``, 3.619 ns at ss with 197.3 fF on ``wire13525/X``
       against 81.49, and at ss the net of
       ``u_eng0/u_sched/wb_carr[29]`` (1.128 ns)

The flow's own typical extraction of round 2's database
(``5_4_eco_typical.spef``, written by round 3's first step) with
flow/clock_slew.tcl at 0.150 ns lists the same 12 pins and the same worst
slew, 169.512 ps, so the flow can see these pins; round 1 had measured on
the detailed route, before its own and round 2's reroutes. The sign-off
figures written by ``--record`` were: setup +0.094744 ns, hold -0.006322
ns, power 96.476 mW (an estimate, typical-only SRAM view), IR drop 0.159%
(2.868 mV), die 4,085,891 um2, 59,585 timed endpoints, wire 5,517,490 um,
104,881 cells at synthesis, port skew 0.350 ns. Line and branch coverage
99.34% and 97.96%, mutants 100% and 90% in that run.

Round 3
-------

Round 3 (commit 51d5d71, ``5_5_eco``) repeats round 2's edits with the
typical corner loaded beside slow and fast, so that the hold repair and
the electrical repairs also see tt, and fill reads its result. It ran in a
second clone (commit 51d5d71, then 7d766c7 for signoff/pending only) whose
build folder holds copies of route-7's stage files up to round 2;
the clone's source files were dated before them so that make took them as
built, and ``make eco final gds NUM_CORES=6`` ran round 3, fill and the GDS
in 39 minutes (the edit 13 minutes with three extractions, the reroute and
extraction 23, fill and GDS 3).

.. list-table::
   :header-rows: 1

   * - figure (the flow's own timing on the extracted wires)
     - round 3 (``5_5_eco``)
   * - before the edits: setup / hold at ss, hold at ff, hold at tt
     - +0.141 / +0.031 / +0.016 ns, -0.006 ns at tt
       (``u_eng1/u_sched/pass_count[15]`` ``SCD``, as sign-off read it)
   * - repair_design
     - 6 slew, 1 capacitance and 1 fanout violations found; 2 cells
       resized, no buffer
   * - nets still over slew or capacitance, buffered midway
     - 0
   * - hold buffers (margin 0.02 ns at ss, tt and ff)
     - 5; hold at tt afterwards +0.02 ns (``u_eng1/u_sched/seg_cycles[6]``)
   * - nets changed / nets of neighbouring cells cleared
     - 17 / 212
   * - reroute: markers after round 0
     - 1,398, then 0 (0 antenna nets, no antenna round)
   * - after the round: setup / hold at ss, hold at ff
     - +0.140 / +0.079 / +0.021 ns (fast setup +3.963 ns)

The final netlist has 334,408 cells of 157 types (fill included) and
passes the approved cell check.

.. image:: route-7-final.png

The picture is round 3's final database (``make`` target ``final``),
cells coloured by module, drawn by flow/layout_image.tcl.

Sign-off on round 3
-------------------

In the second clone at commit 7d766c7, ``make signoff-run NUM_CORES=10
SIGNOFF_FLAGS=--record`` (``signoff run signoff/kaduna_corr.toml --record
-j 10``) ran beside CI and, as separate make targets one after another,
``make views``, ``make check-views`` (runs/views-2.rst), ``make
signoff-idle`` and the project's checks; ``make idle-power`` followed the
sign-off run. These are the steps of ``make signoff``, which runs them one
after another. The sign-off run took 3,640 s to its last check (DRC) and ended
``SIGNOFF OPEN kaduna_corr (not signed off): 27 passed; open: clocks; not
applicable: lock, frozen, rebuilt, levels, faults, record``. The lock check
had nothing to compare because the clone has no lock folder beside it; in
the project's own checkout ``signoff lock`` gives ``LOCK PASS``.

.. list-table::
   :header-rows: 1

   * - check
     - round 3
   * - slack
     - passes, 42 of 42 items: setup +0.089 ns at ss, +2.910 at tt, +3.963
       at ff (func); hold +0.079 ns at ss, +0.022 at tt, +0.021 at ff
       (func and shift alike); shift setup +9.901 ns at ss
   * - electrical
     - passes, 19 of 19 items (no pin over slew, capacitance or fanout)
   * - antenna, routing, DRC, LVS
     - pass (0 antenna nets, 0 router markers, 0 DRC markers)
   * - clocks
     - open, 20 of 22 items: the same 12 pins as round 2, 169.51 ps at tt
       in both modes; port skew 0.349 ns (limit 0.5)
   * - ir, power
     - pass: 0.159% (2.868 mV) of drop, 96.476 mW at full load, of which
       56.285 mW in the SRAMs (estimates, typical-only SRAM view)
   * - bench, coverage, mutants
     - pass: 4,096 cycles a segment, lines 99.34%, branches 97.96%,
       mutants 100% and 90%; the bench's runs took 41.0 s together
   * - size, structure, placement, macros, grid, crossings, equiv, rtl,
       gatesim, exceptions, constrained, sdc, corners, parasitics, goals
     - pass

The project's checks on the same database, each passing (build/signoff
steps list empty): utilization at placement 45.61%, 97.68% of flip-flops
(12,808 of 13,112) behind 276 clock gates, hold buffers 2.11% of cell area
(4,561 buffers, 22,844 um2), no unapproved cell in the synthesis,
placement, tree and final netlists, the scan shift through 8 chains of
1,639 flip-flops from three starts, the four-state reset check on the
synthesis and final netlists, and each check's bad input failing.
``make idle-power``: 5.655 mW of standard-cell power at idle against
40.191 mW at full load, 14.07% (limit 15%); SRAM power is an estimate.
``--record`` wrote runs/signoff.csv from this run.

Not done and why
----------------

- Clock slew at tt stays open: 12 pins over 150 ps. Round 1's split
  moves only the pins over its 0.135 ns threshold of each slow leaf to a
  new buffer at their centre; on route-7 that left six sinks of one leaf
  slower than before and six moved sinks still over. Rounds 2 and 3 make no
  clock edit. Splitting again in a later round would need one more repair
  round for the hold of the split leaves, as round 1 needed round 2.
- No ``signoff run --release`` and no release 1.0, because an item is open.
- The three rounds did not run in one make run from an empty build
  folder: rounds 1 and 2 ran at 60a5503 in route-7's clone, round 3 in a
  second clone from copies of its stage files (section Round 3). Whether
  a clean ``make signoff`` repeats these figures is not known; route-7
  showed that the global-route stage does not repeat to the byte.

