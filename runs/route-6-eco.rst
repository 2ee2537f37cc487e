route-6 ECO trials: write-port skew, clock leaves, detours and SRAM antennas
============================================================================

Three ECO trials ran on route-6's detailed route (``5_route.odb`` of
runs/route-6.rst, RTL 51c1477), each in a build folder of its own with the
flow's ``make eco`` stages on 6 threads, and each was judged by sign-off's
own checks on a fill and GDS of its result (``make final gds``, and a
scratch copy of ``signoff/kaduna_corr.toml`` naming that folder's files).
The trials answer what route-6's ECO round leaves open.

.. list-table::
   :header-rows: 1

   * - trial
     - flow
     - edits
   * - eco-a
     - commit 23c0447: round 1 as in runs/route-6.rst (write-port skew,
       ``repair_design``, setup and hold repair)
     - 3 clkbuf_4 stages at ``u_eng0/u_state/u_hi`` clk0, 15 resized and 8
       new repair buffers, 34 hold buffers; 127 nets changed, 1,380
       neighbouring nets rerouted
   * - eco-b
     - eco-a with ``ECO_CLOCK_SLEW=1`` (commit 2911cc0): the clock leaves
       with a pin over 0.135 ns at tt split first (``split_clock_nets``)
     - as eco-a, and 277 clock pins over 0.135 ns in the flow's own tt
       listing, 57 clkbuf_16 added; 84 hold buffers; 318 nets changed,
       4,164 neighbouring nets rerouted
   * - eco-c
     - commit d44cad0: two rounds (below)
     - running at the landing

Sign-off's checks
-----------------

``signoff run --only slack,clocks,electrical,antenna`` (eco-a also
routing, drc and lvs), 4 to 6 jobs:

.. list-table::
   :header-rows: 1

   * - check
     - detailed route (runs/route-6.rst)
     - eco-a
     - eco-b
   * - setup, worst at ss
     - -0.340 ns, 1 endpoint
     - +0.154 ns (``u_eng1/u_sched/cm_word[0]`` to ``u_eng1/u_state/u_hi``
       ``din0[31]``)
     - met
   * - hold, worst
     - -0.008 ns at ss, 2 endpoints
     - +0.016 ns at tt (+0.020 ss, +0.019 ff)
     - -0.075 ns at tt on 21 endpoints, -0.070 ns at ff on 57, -0.061 ns at
       ss on 2, all at scan inputs (SCD) beside the split leaves
   * - clock slew at tt
     - 169.3 ps on 44 pins
     - 168.78 ps on 44 pins
     - pass (all 22 clock items)
   * - slew pins over, ss / tt / ff
     - 162 / 41 / 7
     - 93 / 21 / 7
     - 110 / 21 / 1
   * - capacitance pins over, ss / tt / ff
     - 10 / 2 / 2
     - 4 / 1 / 1
     - 4 / 1 / 1
   * - antenna nets
     - 13
     - 2 (``u_eng1/u_state/u_hi`` ``addr1[6]``, met3, 12,953 against
       10,251; ``u_eng0/u_sched/net969``, met3, 873 against 400)
     - 2 (``addr1[6]`` and ``addr1[7]`` of ``u_eng1/u_state/u_hi``)
   * - routing, DRC, LVS
     - not run
     - pass (DRC 63 min, LVS 35 min; the SRAMs are black boxes)
     - not run

eco-a's route: the changed nets from 6,437 markers to 0 in 7 rounds, then
two antenna rounds (31 nets, 480 neighbours cleared, 5 left; 12, 165
cleared, 2 left); 109 minutes in all, beside route-7's placement and
global route and eco-b. eco-b's took 141 minutes (58 antenna nets after
its first route, 1,380 neighbours cleared).

What each trial shows:

- The write-port skew closes setup. Sign-off's worst setup path is now the
  other engine's write port at +0.154 ns, and hold passes at every corner
  in both modes. The three stages moved ``u_eng0/u_state/u_hi``'s write
  clock only; its read port (clk1) kept its clock.
- Splitting the slow leaves closes the clock slew, but the hold repair
  before the reroute saw the new leaves' clock wires as estimates. After
  the route 57 scan inputs behind them miss hold at ff by up to 0.070 ns.
  A second round with no clock edits is for those.
- ``repair_design`` leaves the worst electrical pins as they were. The
  nets are detours of the detailed routes. ``u_eng1/u_bank/_06049_`` joins
  a nand3_4 to the buffer ``wire2864`` 327 um away, and its routes wander
  from x = 1,343 to 2,047 um and y = 590 to 1,130 um: 501 fF of wire,
  about 2.5 mm. A listing of every net against its pins' spread (DEF of
  eco-a, slow SPEF) finds 14 nets over 100 fF with three times or more the
  wire of their spread, all but the two clock ports in ``u_eng1``
  (``u_sched/net7132`` 521 fF over 457 um, ``u_bank/_01347_`` 374 fF over
  279 um, six nets of ``u_state/u_lo``). ``repair_design`` sizes from the
  pins' spread, so it sees nothing to mend. ``u_eng0/u_state/u_hi``
  ``dout1[0]`` (78.6 fF against the SRAM view's 27.56 fF at tt) is the
  same case on a short net.
- The antenna rounds cannot mend an SRAM input. The flow gives the
  macro's inputs a gate area of 0.06 um2, so the met3 on
  ``addr1[6]`` (145 um2) stays over the ratio with a diode.

eco-c: two rounds
-----------------

From these, commit d44cad0 makes the ECO two rounds, and fill takes round
2's result (``flow/eco.tcl``, ``flow/eco_edit_procs.tcl``,
``mk/backend.mk``):

- round 1: each SRAM input pin over an antenna ratio on the detailed
  routes gets a buf_4 at the pin (``buffer_macro_antenna_pins``); the clock
  leaves are split (``ECO_CLOCK_SLEW=1``); the write-port skew;
  ``repair_design``; then each signal net that still has a pin over the
  slew or capacitance limit at ss or ff gets a buf_8 midway between its
  driver and its loads' centre, and both halves are routed afresh
  (``buffer_violator_nets``); setup and hold repair.
- round 2: the same edits without the clock split, on round 1's routes.

Round 1's edit stage on route-6's detailed route buffered 6 SRAM pins:
``addr1[6]`` and ``addr1[7]`` of ``u_eng1/u_state/u_hi``, and ``din0[28]``
to ``din0[31]`` of ``u_eng0/u_state/u_lo``. A trial session on eco-a's
result found 15 nets over the limits after ``repair_design``, among them
``_06049_``, ``_00969_``, ``live_carr_rate[25]``, ``net7132``, ``_01347_``
and ``read_hi[0]``, and buffered all 15. Round 1 of eco-c itself buffered
16 nets, split the leaves, added 84 hold buffers, changed 360 nets and
cleared 4,561 neighbouring nets for its route, which was running at the
landing.

eco-c was started twice in the same build folder, 83 seconds apart, by a
launch command whose first start went unseen; the second make was stopped
37 minutes later, in its route. Both edit stages ran the same script on
the same input and wrote the same SPEF files and stage log. The log that
is left reads as one run, with eco-b's clock split and hold figures (277
pins, 57 buffers, 84 hold buffers), but a session may have read a SPEF
while the other rewrote it, so eco-c's figures are a trial's and its logs
are not a clean record.

.. image:: route-6-eco-a.png

eco-a's final database (fill of its ECO round): the ECO's 45 cells and
reroutes do not change the picture of runs/route-6.rst.

eco-c's round 1, judged
-----------------------

Round 1's route: the changed and cleared nets to 0 markers, two antenna
rounds (55 violations, 1,315 nets cleared, 2 left; 14, 335 cleared, 1 left).
Its own extraction after the route: setup +0.165 ns at ss, hold -0.951 ns
at ss on 17 endpoints and -0.360 ns at ff on 86. Sign-off's slack, clocks,
electrical and antenna checks on a scratch fill and GDS of round 1's
database (round 2 was running):

.. list-table::
   :header-rows: 1

   * - check
     - eco-a
     - eco-c round 1
   * - setup
     - +0.154 ns at ss
     - met
   * - hold
     - +0.016 ns at tt
     - -0.951 ns at ss (15 endpoints), -0.590 ns at tt (47), -0.360 ns at
       ff (84); worst ``u_eng1/u_bank/g_channel[12].code_rate[21]`` to the
       scan input of ``u_eng1/u_bank/taken_carr_rate[7]``, a register on a
       split leaf of ``take_clock``
   * - clocks
     - 44 pins over at tt
     - pass (22 of 22 items)
   * - slew pins over, ss / tt / ff
     - 93 / 21 / 7
     - 92 / 1 / 1, worst ``u_eng1/u_bank/_07999_/A1`` 2.333 ns at ss, on
       the net of ``_07984_`` (616 fF)
   * - capacitance pins over, ss / tt / ff
     - 4 / 1 / 1
     - 1 / 0 / 0 (``_07984_/Y``, 616 fF against 599.7); the SRAM
       ``dout1[0]`` pin is within its limit
   * - antenna nets
     - 2
     - 1: ``eco_clock_split_net13345`` on met2 at
       ``taken_carr_rate[29]`` CLK, 453.6 against 400; no SRAM pin is left

Round 1 closes the clock slew and the SRAM pin antennas and takes the tt and
ff slew misses to one pin each. It opens hold on the scan inputs of the
registers moved to the split leaves, up to 0.951 ns at ss: the split adds
a clkbuf_16 stage, and the hold repair before the reroute saw the new
leaves' wires as estimates. Round 2's edit (repairs only) read the same
hold on round 1's extracted wires (-0.951 ns at ss on 17 endpoints, -0.360
ns at ff on 86) and inserted 263 hold buffers, after which the flow read
+0.021 ns; 3,398 nets of neighbouring cells lost their wires. Its reroute
was stopped by the session's end and was not run again, since route-7's
rounds took its place (runs/route-7.rst). Not known: where the remaining
92 slew pins at ss lie (the worst is a net that round 1 did not list,
``_07984_``, whose slew rose past the limit after the route).
