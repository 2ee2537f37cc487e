place-11: rows of strip for the outer pins
==========================================

place-10's global-route stage stopped twice in legalization: on repair
buffers that repair had put on nets routed along the core margin above the
north row, and on 107 antenna diodes beside the SRAMs' outer port 0 pins.
Both stood up to 416 um from the nearest row, because the macro rows stood
at the core edge (runs/place-10.rst). In place-11 each row stands 8 to 11
placement rows in from the core edge (the south row at 24.48 um, the north
row at 26.82 um, chosen within that range for the router's 6.9 um tile),
and soft blockages over the strips outside the macros keep the placer out
of them, so that repair buffers and diodes have rows beside the outer pins.
The band between the rows is 780.26 um high against 823.78 um. Same netlist
(synth-2, RTL of f7381d3), flow of commit 8f8a026, 8 threads, scratch build
folder.

.. list-table::
   :header-rows: 1

   * - figure
     - place-10
     - place-11
   * - utilization before the tree (check_floorplan)
     - 44.24% (44.2%)
     - 44.2%, 973,975 um2 over 2,205,672 um2
   * - setup WNS after detailed placement, ss
     - -0.374 ns (1 endpoint)
     - -0.474 ns (1 endpoint)
   * - global route at placement: overflow
     - 0
     - 54 (met1 13, met2 20, met3 6, met4 15)
   * - global-route wire at placement
     - 6.60 m
     - 6.62 m
   * - routing resources used at placement
     - 45.8%
     - 45.9%
   * - after the tree's repair: setup / hold ss / hold ff
     - -0.419 / +0.182 / +0.032 ns
     - -0.812 / +0.213 / +0.032 ns (1 setup endpoint)
   * - hold buffers after the tree
     - 3,218 (1.58%)
     - 2,510 (1.24%)

``check_floorplan`` passes. The overflow at placement sits at the mouth of
the north row's second gap, at the inner corners of
``u_eng1/u_state/u_hi`` and ``u_eng1/u_state/u_lo`` (x 1,490 to 1,546 and
1,684 to 1,697 um, y 1,242 to 1,263 um), where the stream pins and both
halves' port 0 wires of engine 1's state store enter the band; up to 122.7%
of a tile's tracks.

.. image:: place-11-congestion.png

.. image:: place-11.png

Global route after the tree
---------------------------

The flow's global-route stage (``make global-route``, 8 threads) on
place-11's tree database left 420 of overflow in 405 tiles after its first
route (the stage's congestion report; 318 of it on tiles of zero
capacity), all of it at the north row's inner edge beside its two gaps
(x 660 to 860 and 1,490 to 1,700 um, y 1,242 to 1,270 um, over the
macros' bottom edge at 1,243.04 um), and setup on those routes is -2.615 ns
at ss before repair (657 endpoints), hold -0.762 ns at ss and -0.600 ns at
ff. On place-10, with the rows at the core edge and the band 43.5 um
higher, the same route had no overflow and setup was -1.522 ns. The stage
then went on: ``repair_design`` (280 buffers in 200 nets) legalized within
the 450 um reach, setup repair ended at -1.752 ns (59 endpoints, worst
``u_eng0/u_acc/check_fail``), hold repair ran, and the antenna repair found
927 nets and 1,173 pins over the ratio and inserted 4,320 diodes with no
placement failure, which place-10's floorplan could not do. The stage was
still in its later antenna rounds when this record was written, so its
final figures and database are not recorded.

The cause of the overflow at the north gaps' mouths is not found yet. The
north row's inner edge stands 1.04 um above a multiple of the router's
6.9 um tile (place-10: 2.10 um), so a tile that the macro nearly covers holds
its bottom-edge pins in both runs; the band is shorter and the placement's
overflow of 54 already sat at the second gap's mouth. The next run compares
place-10 and place-11 at those mouths before the rows move again.
