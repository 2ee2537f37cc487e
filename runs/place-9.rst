place-9: the state store's upper SRAM mirrored
===============================================

place-8 (runs/place-8.rst) routed half of every state word round the upper
state-store SRAM: its port 1 read data (``dout1``) is on its north edge and
faced the 43 um north strip, while the SEC-DED decoder that takes both
halves is fenced in the second channel. In place-9 the upper macro is
mirrored about its horizontal axis (MX in the west column, R180 in the
east), so that the read data of both halves faces the second channel, and
the upper macro's port 0 faces the north strip. ``flow/macros.tcl`` sizes
the gaps from the pins that each now serves (72, 107, 70 and 72), and
``scripts/check_floorplan.tcl`` expects the new orientations.

Same netlist as place-8 (synth-2, commit f7381d3's RTL), flow of commit
88a7ca6, 4 threads, scratch build folder. Both placements were judged with
``make place-congestion`` (reductions 0.45, 0.35, 0.1 and 0.1, ten rounds of
rerouting, before the tree).

.. list-table::
   :header-rows: 1

   * - figure
     - place-8
     - place-9
   * - gaps: south strip, channels, north strip (um)
     - 100.64, 135.62, 135.62, 43.14
     - 100.64, 135.62, 86.66, 92.10
   * - utilization before the tree (scripts/utilization.tcl)
     - 44.79% (PASS)
     - 45.26% (PASS)
   * - setup WNS after detailed placement, ss
     - -0.824 ns (1 endpoint)
     - -0.254 ns (2 endpoints)
   * - global route at placement: overflow
     - 26,372 (met2 16,620)
     - 22,870 (met2 12,241)
   * - of it on zero-capacity tiles, first 20,000 tiles
     - 14,501 of 20,784
     - 15,627 of 19,813
   * - global-route wire at placement
     - 8.44 m
     - 8.53 m
   * - routing resources used
     - 60.2%
     - 61.1%

``check_floorplan`` passes on place-9 (``make check-floorplan``) and, run on
place-8's database, fails on both upper macros ("u_eng0/u_state/u_hi/u_macro
is R0, not MX").

The mirror takes 13% off the overflow and most of the setup miss at
placement, but it moves the problem rather than removing it. On place-8 the
overflow sat at the mouth of the second channel (x 600 to 800 and 1,600 to
1,800 um, y 1,000 to 1,200 um) and over the lower state-store macros; on
place-9 it sits at the mouth of the north strip and over the upper ones,
where the write-back words now enter. The centre column between the macro
columns runs at 80 to 100% of its routing resources in the congestion map,
so the wires of the SRAM pins cannot go round the macros to reach their
gaps.

.. image:: place-9-congestion.png

The 45% outline with the macros in two columns of three does not route on
met1 to met4 with this netlist: two layouts (place-7 on the old RTL, place-8
on the revision) overflow by tens of thousands after the tree, and the
mirror of place-9 leaves 22,870 at placement. The next floorplan must give
the SRAM pin edges direct access to the logic, instead of gaps of 87 to 136
um that open only at one end. No tree, global route after the tree or
detailed route was run on place-9.
