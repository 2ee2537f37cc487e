place-10: the macros in two rows
================================

place-7 to place-9 stacked the six SRAMs in two columns of three at the west
and east edges. Their pin edges are the long ones (683.1 um), and in a column
they face the channels and strips between the macros, which open only
towards the centre. The read and write wires of every macro had to pass the
mouth of its channel, the router took the shorter way over the macros, and
the logic sat in the centre between the columns at about 58% local density
(runs/place-9.rst).

In place-10 the macros stand in two rows of three along the south and north
core edges, and the logic fills the band between the rows. Every macro's
read data (``dout1``, 32 pins along the long edge) faces the band. The rest
of a macro's pins sit at two corners: port 0 (``din0``, ``wmask0`` and two
address bits on the south edge at x 80 to 296 um, its other address bits and
controls on the west edge at y 40 to 185 um) and port 1's address (east edge
y 68 to 97 um, two bits at x 616 um). Each macro is turned so that its port 0
corner faces one of the two 150 um gaps in its row:

.. list-table::
   :header-rows: 1

   * - row
     - west
     - middle
     - east
   * - north
     - ``u_eng0.u_ring`` (R180)
     - ``u_eng1.u_state.u_hi`` (R180)
     - ``u_eng1.u_state.u_lo`` (MX)
   * - south
     - ``u_eng0.u_state.u_lo`` (MY)
     - ``u_eng0.u_state.u_hi`` (R0)
     - ``u_eng1.u_ring`` (R0)

Engine 0 holds the west half of the band and engine 1 the east half. Both
halves of a state store write from the same gap. The north pins stand over
the north row's gaps (the register port, ``clk_core`` and ``rst_core_n``
over gap 1, the stream over gap 2), the test port over the south row's
gap 2, and the sample port on the west edge at the middle of the band. The
fences and soft blockages of the channels are gone (``flow/sram_side.tcl``
removed). Same netlist as place-8 and place-9 (synth-2, the frozen RTL of
f7381d3), flow of this record's commit, 4 threads, scratch build folders.

Judged first at global placement, before repair, with the same estimate on
each (``make global-congestion``: reductions 0.45, 0.35, 0.1 and 0.1, ten
rounds of rerouting):

.. list-table::
   :header-rows: 1

   * - figure, after global placement
     - place-9's flow (columns)
     - rows, gaps open
     - rows, soft blockages over the gaps
   * - overflow
     - 27,970 (met2 13,042)
     - 120
     - 193
   * - routing resources used
     - 61.5%
     - 49.7%
     - 49.8%
   * - global-route wire
     - 7.96 m
     - 6.57 m
     - 6.63 m

The rows with open gaps went on through repair and detailed placement:

.. list-table::
   :header-rows: 1

   * - figure
     - place-9
     - place-10
   * - utilization before the tree (scripts/utilization.tcl)
     - 45.26% (PASS)
     - 44.24% (PASS), 975,866 um2 over 2,205,672 um2
   * - setup WNS after detailed placement, ss
     - -0.254 ns (2 endpoints)
     - -0.374 ns (1 endpoint)
   * - global route at placement (``make place-congestion``): overflow
     - 22,870
     - 0
   * - global-route wire at placement
     - 8.53 m
     - 6.60 m
   * - routing resources used
     - 61.1%
     - 45.8% (met1 56.2%, met2 52.0%, met3 45.1%, met4 25.8%)

The one failing endpoint at placement is ``u_eng0/u_acc/check_fail`` from
``check_closed_q``. ``check_floorplan`` passes on the placed database, and
on its bad case (engine 1's ring turned to MY, engine 0's ring moved 20 um
down) it fails with the orientation, the row grid and the distance from the
core edge.

.. image:: place-10-congestion.png

The congestion map shows the band at 60 to 90% of its tracks, with no tile
over. The gaps carry their port 0 wires and pins at 40 to 80%.

.. image:: place-10.png

After the tree
--------------

``make cts`` on place-10 (8 threads for the later stages): after the tree's
repair, setup -0.419 ns at ss (1 endpoint), hold +0.182 ns at ss and
+0.032 ns at ff, 3,218 hold buffers (1.58% of the standard-cell area), 103
delay buffers. The tree above the clock gates is measured in
runs/cts-3.rst.

A global route of the tree database with the flow's reductions and 30
rounds, without repair (a scratch copy of the stage's first commands), gives
no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            355924        214735           60.33%             0 /  0 /  0
  met2            427825        245182           57.31%             0 /  0 /  0
  met3            436336        224845           51.53%             0 /  0 /  0
  met4            304754        104950           34.44%             0 /  0 /  0
  Total          1524839        789712           51.79%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 7515183 um

On these routes, before repair, setup is -1.522 ns at ss (284 endpoints;
``u_eng0/u_acc/check_fail``, ``u_csr/counter[49]`` to ``[62]``, the enable of
``u_csr/u_global_gate`` and engine 1's ``release_epoch`` and ``init_code``
are the worst), hold -0.361 ns at ss (7) and -0.259 ns at ff (64), and
``check_antennas`` finds 917 nets over the ratio.

The flow's global-route stage did not finish on place-10. Its first pass
stopped in the legalization after ``repair_design`` (DPL-0036 on 17 buffers
that repair had put on nets routed along the core margin above the north
row, up to 416 um from the nearest row). With a reach of 450 um for that
legalization, the incremental route after repair stopped on one tile over
at the corner of ``u_eng1/u_state/u_lo`` (GRT-0116), and with congestion
allowed there, timing repair ended at -1.115 ns (``check_fail`` again) and
the antenna repair stopped (DPL-0036 on 107 diodes, 921 nets and 1,158 pins
found over the ratio). The diodes go beside the SRAMs' outer port 0 pins,
which stood at the core edge with no row within reach. The next run
(place-11) moves each macro row 8 to 11 placement rows in from the core
edge and puts soft blockages over the strips outside the macros, so that
those diodes and buffers have rows beside the pins.

Not run on place-10: detailed routing, sign-off, the idle power run.
