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

Rounds 4 and 5
--------------

Sign-off on round 3 left 12 clock pins over 150 ps at tt on two leaves.
flow/clock_leaves.tcl (commit 90536aa) on round 3's database and its
typical extraction (``5_5_eco_typical.spef``) lists each clock net by its
slowest sink, with the driver's input and output slew:

.. list-table::
   :header-rows: 1

   * - leaf (driver ``clkbuf_16``)
     - sinks
     - box of the sinks
     - driver input / output slew
     - slowest sink
   * - ``clknet_2_2__leaf_u_eng0/u_bank/g_channel[12].register_clock[2]``
     - 10
     - 261 x 106 um
     - 132.2 / 164.2 ps
     - 169.5 ps
   * - ``eco_clock_split_net13359`` (round 1's split)
     - 6
     - 280 x 283 um
     - 68.0 / 150.2 ps
     - 153.2 ps
   * - the next twelve leaves
     - 3 to 16
     - up to 463 um on a side
     - output 128.1 to 136.3 ps
     - 130.2 to 138.6 ps

The driver's output slew is most of each sink's slew: the wire from the
driver to the sinks adds 0.1 to 5.3 ps. The cause is the load on the leaf
buffer, wire and pins together, and not the wire's resistance or the slew
coming into the leaf: by the kit's tt table for ``clkbuf_16`` (123 ps at
0.105 pF, 409 ps at 0.402 pF), 164 ps is about 0.14 pF. Round 1 had split the leaves by
moving the pins over its threshold to a new buffer below the leaf; the six
sinks that it left on the channel-12 leaf were then slower than before,
because the leaf also drove the two new buffers' inputs at the far ends.

Round 4 (commit cbb0891, ``ECO_CLOCK_CLONE=1``, flow/eco_edit_procs.tcl
``clone_clock_leaves``) splits each leaf with a sink over 0.130 ns at tt
into two leaves at the same depth: the sinks are cut at the median of their
positions along the leaf's longer side, the driver keeps the half nearer to
it and moves to that half's centre, and a copy of the driver on the same
input net drives the other half from its centre. It makes no other edit,
because this session's repairs would time the new leaves without wires, as
round 1's did. Round 5 repeats round 3's repairs (slow, fast and typical
corners) on round 4's extracted wires. In both rounds the clock nets beside
new cells keep their wires (``ECO_KEEP_CLOCK_WIRES=1``), so that no leaf is
routed again except one whose pins changed.

Both rounds ran in a third clone (``/var/cache`` folder r9, commit cbb0891)
whose build folder holds copies of the second clone's stage files up to
round 3, its source files dated before them: ``make eco final gds
NUM_CORES=6`` took 102 minutes (round 4 63, round 5 37, fill and GDS 2),
beside the clean-checkout run's placement and global route on 6 threads.

.. list-table::
   :header-rows: 1

   * - figure (the flow's own timing on the extracted wires)
     - round 4 (``5_6_eco``)
     - round 5 (``5_7_eco``)
   * - before the edits: setup / hold at ss, hold at ff
     - +0.140 / +0.079 / +0.021 ns
     - +0.140 / -0.031 (5 endpoints) / -0.053 ns (17); hold at tt
       -0.071 ns (``u_eng1/u_bank/taken_carr_rate[1]`` ``SCD``)
   * - clock pins over 0.130 ns at tt, leaves split
     - 105 pins on 14 leaves, 14 ``clkbuf_16`` copies; 14 drivers moved
     - not run (round 5 makes no clock edit)
   * - repair_design, nets still over the limits
     - not run
     - 5 slew, 1 capacitance and 1 fanout violations found, 7 nets
       repaired without a new cell; none left
   * - hold buffers (margin 0.02 ns at ss, tt and ff)
     - not run
     - 32 ``clkbuf_2`` (the repair's own line counts 9); hold at tt
       afterwards +0.02 ns (``u_eng1/u_sched/seg_cycles[6]``)
   * - nets changed / nets of neighbouring cells cleared
     - 41 / 899
     - 64 / 651
   * - reroute: markers after round 0, rounds to 0
     - 5,787, 0 after its rounds
     - 4,549, 0 after its rounds
   * - antenna nets after the reroute, after antenna round 1
     - 12 (12 diodes), 0
     - 0
   * - after the round: setup / hold at ss, hold at ff
     - +0.140 / -0.031 / -0.053 ns
     - +0.140 / +0.102 / +0.008 ns (fast setup +3.963 ns)
   * - clock pins over 150 ps / 130 ps at tt (flow/clock_slew.tcl on the
       round's typical extraction), worst
     - 0 / 0, worst 129.1 ps (``u_eng1/u_bank/g_channel[1].code_rate[9]``);
       round 3's database: 12 / 105, worst 169.5 ps
     - not extracted at tt by the flow (sign-off below)

Round 4 left hold misses at ss and ff that the round before it did not
have. The split leaves' sinks arrive earlier than before, since each driver
carries half the load, which is the likely cause; whether each missing path
starts or ends on a split leaf was not checked. The worst at tt before
round 5, ``u_eng1/u_bank/taken_carr_rate[1]`` ``SCD``, is clocked by round
1's split net ``eco_clock_split_net13380``, not by a leaf of round 4.

.. image:: route-7-round5.png

The picture is round 5's final database (``make`` target ``final``),
cells coloured by module, drawn by flow/layout_image.tcl.

Sign-off on round 5
-------------------

In the third clone at commit 14fc171 (signoff/pending emptied), ``make
signoff-run NUM_CORES=8 SIGNOFF_FLAGS=--record`` (``signoff run
signoff/kaduna_corr.toml --record -j 8``) ran beside ``make views
check-views signoff-idle metrics metrics-cases scan-shift scan-shift-case
reset-x reset-x-final reset-x-case NUM_CORES=2`` and the clean-checkout
run's detailed route on 12 threads, at a load of 16 to 18 on 15 cores;
``make idle-power`` followed. The sign-off run took 72 minutes and ended
``SIGNOFF PASS kaduna_corr: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record``. The lock check had nothing to compare
because the clone has no lock folder beside it.

.. list-table::
   :header-rows: 1

   * - check
     - round 5
   * - slack
     - passes, 42 of 42 items: setup +0.090 ns at ss, +2.906 at tt, +3.963
       at ff (func); hold +0.102 ns at ss, +0.012 at tt, +0.008 at ff
       (func and shift alike); shift setup +9.901 ns at ss
   * - clocks
     - passes, 22 of 22 items: clock slew 129.04 ps at worst at tt (limit
       150); port skew 0.362 ns (limit 0.5)
   * - electrical
     - passes, 19 of 19 items
   * - antenna, routing, DRC, LVS
     - pass (0 antenna nets, 0 router markers, 0 DRC markers)
   * - ir, power
     - pass: 0.159% (2.869 mV) of drop, 96.525 mW at full load, of which
       56.285 mW in the SRAMs (estimates, typical-only SRAM view)
   * - bench, coverage, mutants
     - pass: 4,096 cycles a segment, lines 99.34%, branches 97.96%,
       mutants 100% and 90%; the bench's runs took 37 s together
   * - size, structure, placement, macros, grid, crossings, equiv, rtl,
       gatesim, exceptions, constrained, sdc, corners, parasitics, goals
     - pass

Sign-off's figures written by ``--record`` to runs/signoff.csv: setup
+0.089781 ns, hold +0.008112 ns, power 96.525 mW, cell area 1,082,533 um2,
wire 5,519,795 um, 59,585 timed endpoints, 17 exceptions.

The project's checks on the same database, each passing: utilization at
placement 45.61%, 97.68% of flip-flops (12,808 of 13,112) behind 276
clock gates, hold buffers 2.12% of cell area (4,588 buffers, 22,980 um2
of 1,082,533), no unapproved cell in the synthesis, placement, tree and
final netlists, the scan shift through 8 chains of 1,639 flip-flops from
three starts, the four-state reset check on the synthesis and final
netlists, and each check's bad input failing. ``make idle-power``: 5.686
mW of standard-cell power at idle against 40.240 mW at full load, 14.13%
(limit 15%); SRAM power is an estimate. The views rebuilt on round 5 load
as before (runs/views-2.rst, section Rebuilt on round 5).

Release bars on round 5
-----------------------

In the same clone, after the sign-off run had written runs/signoff.csv,
``signoff run signoff/kaduna_corr.toml --release -j 6 --out
build/signoff/release`` ran beside CI and the clean-checkout run's
detailed route and took 84 minutes. It ended ``SIGNOFF PASS kaduna_corr: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults``: every
check of the sign-off run passed again with the same figures, and the
release's record check passed 16 of 16 items against runs/signoff.csv.
This run is not release 1.0, which is to name the commit whose
clean-checkout ``make signoff`` gives the figures, and which waits on that
run (below).

Not done and why
----------------

- The five rounds did not run in one make run from an empty build folder:
  rounds 1 and 2 ran at 60a5503 in route-7's clone, round 3 in a second
  clone and rounds 4 and 5 in a third, each from copies of the clone
  before it (sections Round 3 and Rounds 4 and 5). One ``make signoff``
  from a clean clone of commit cbb0891 started beside round 4 and had
  finished its detailed route (0 router markers, 13 antenna nets) and ECO
  round 1's edit when this record was last changed; round 1's reroute was
  running. Whether it repeats these figures is not known; route-7 showed
  that the global-route stage does not repeat to the byte.
- No release 1.0: it waits on that clean run and a ``--release`` run on
  its database. The ``--release`` run above read this record's database.
- Hold at ff (+0.008 ns) and tt (+0.012 ns) ends under the flow's margin
  of 0.02 ns after round 5's reroute; sign-off passes it.
