place-5: the outline for routing
================================

place-3 and place-4 showed that the 2,341 x 1,673 um die does not give the
wire of this netlist enough met1 to met4 tracks. Three larger outlines were
placed from the synthesis of place-3 (commit 3d301bc, ``ABC_AREA = 1``) with the
channel blockages of place-4 and a target density that follows the free core
(``flow/global_place.tcl``), and each was globally routed with ten rerouting
rounds (``make place place-congestion``, 4 threads, scratch build folders).
place-5c also padded the register file's cells by one site on each side and
cut rows 12 um from the macros' sides.

.. list-table:: Outlines (1.4:1)
   :header-rows: 1

   * - run
     - die (um)
     - core less macros (mm2)
     - utilization
     - clk_core WNS (ns)
     - usage, met1 to met4
     - overflow
   * - place-3
     - 2,341 x 1,673
     - 2.04
     - 47.8%
     - +0.071
     - 69.5%
     - 109,257
   * - place-5a
     - 2,492 x 1,781
     - 2.55
     - 39.5%
     - -0.828 (1 endpoint)
     - 62.8%
     - 70,871
   * - place-5b
     - 2,607 x 1,863
     - 2.96
     - 34.4%
     - +0.020
     - 55.1%
     - 47,877
   * - place-5c
     - 2,607 x 1,863
     - 2.96
     - about 34%
     - -0.065 (1 endpoint)
     - 55.4%
     - 48,252
   * - place-5d
     - 2,607 x 1,863
     - 2.96
     - about 34%
     - -0.526 (1 endpoint)
     - 56.1%
     - 54,768
   * - place-5e
     - 2,607 x 1,863
     - 2.96
     - about 34%
     - 0
     - 53.6%
     - 51,807
   * - place-5f
     - 2,607 x 1,863
     - 2.96
     - 34.5%
     - 0
     - 57.2%
     - 47,625

.. image:: place-5.png

.. image:: place-5-congestion.png

The congestion map of place-5b shows the upper half of the center at full use,
where the register file sits between the engines' state macros, and the worst
tiles at the inner corners of the channels between ``u_state.u_lo`` and
``u_state.u_hi`` (150 to 160% in single tiles), where the macros' top and
bottom edge pins meet the center. Padding the register file and wider row cuts
beside the macros changed nothing (place-5c). Mirroring each ``u_state.u_hi``
about the horizontal axis (place-5d, a scratch copy of ``flow/macros.tcl``),
so that the upper channel carries only the two read ports and the write port
faces the north strip, made the overflow larger, with the worst tiles still
at the channel mouths. Giving the spare column height to the channels
(place-5e, edge strips of 38 um and channels of 239 and 253 um, blocked as
before) did not help either: the worst tile stays at the inner top corner of
``u_eng1/u_state/u_lo`` (154.5%), where its ``dout1`` and ``addr1`` pins meet
the center. With the same wide channels and no blockages over them
(place-5f), the logic spread into the channels and the overflow was that of
place-5b, with the worst tiles (159.1%) again at the inner top corners of both
``u_state.u_lo`` macros.

In every trial the worst tiles sit at the inner corners of the state macros,
whatever the channels' width. There the macro's port 1 address, select and
clock pins (``addr1``, ``csb1``, ``clk1``) lie within about 100 um of the corner
facing the center, so their wires and the register file's meet in a few
tiles. A hard placement blockage around those corners, or the port 1 pins
turned away from the center's busiest band, is the next floorplan step. It
has not been tried. Each step of outline took about a
third of the overflow away. The placed area grows with the outline, because the
longer wires take more repair buffers (976,421, 1,006,579 and 1,017,198 um2).

The block keeps the place-5b outline: a die of 2,607.48 x 1,862.52 um
(4,856,472 um2) around a core of 2,567 x 1,819 um, at 34.4% utilization. An
outline at 45% would be about 2,390 x 1,707 um, between place-3 and place-5a,
which both overflow. The utilization target is therefore missed and listed in
signoff/pending.
