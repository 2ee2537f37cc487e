place-4: the stock speed script, and channel blockages
======================================================

The same RTL (commit 3d301bc) was synthesized with the stock ABC speed script
in place of ``ABC_AREA = 1``, to see whether a third fewer cells would route.
The placement also had soft blockages over the four channels between stacked
macros and a target density of 0.52. The run was made in a scratch build folder
at 4 threads, with ``make synth place place-congestion ABC_AREA=0``.

.. image:: place-4.png

.. list-table:: place-3 against place-4
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - synthesized cells
     - 102,199
     - 75,968
   * - synthesized cell area (um2)
     - 734,000
     - 709,726
   * - placed cell area, taps included (um2)
     - 976,421
     - 997,279
   * - placement wire length (m)
     - 5.5
     - 5.75
   * - clk_core WNS at placement (ns)
     - +0.071
     - -1.482 (4 endpoints)
   * - global route usage, met1 to met4
     - 69.5%
     - 79.5%
   * - global route overflow
     - 109,257
     - 167,865

From ``reports/3_place_summary.rpt``::

    u_eng0/u_sched/pipe_tag[5] -> u_eng0/u_acc/check_fail       -1.482
    u_eng1/u_acc/check_closed_q -> u_eng1/u_acc/check_fail      -1.270
    u_eng1/u_sched/cm_word[2] -> u_eng1/u_state/u_hi/u_macro/din0[31]  -0.395

The speed script gives fewer cells but not less wire. Its residue trees are
deeper, so repair adds buffers until the placed area is larger than with
``ABC_AREA = 1``, and the mod-3 check in ``acc_bank`` still fails by 1.5 ns.
Summed by the driver's unit, the register file's 15,721 nets carry 1.95 m of
the 5.94 m of placement wire, at 124 um a net against 25 to 65 um in the
engines. Half of all wire is in nets of 200 to 1,000 um. The wire comes from
the register file's read selects and the spread of the engines, not from the
cell count, so synthesis stays with ``ABC_AREA = 1`` and the routing supply is
found in the outline (place-5).
