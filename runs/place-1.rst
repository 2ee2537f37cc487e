place-1: first placement
========================

The RTL of commit 76e86db, synthesized as synth-1, was placed with ``make place``
(8 threads): floorplan, macros, pins, grid, taps, scan flip-flops swapped in,
global placement, repair and detailed placement.

At the plan's core of 1,965 x 1,405 um the cells of synth-1 would fill about 75%
of the area outside the macros, so the core was enlarged to about 2,301 x 1,629 um
(die 2,341 x 1,673 um, 1.4:1). Each macro column then has edge strips of 84 and
101 um and channels of 87 and 108 um. Utilization (cells, buffers and taps over
the core less the macros) was 41.4% after global placement and 48.3% after
repair (985,370 um2 over 2,041,612 um2), so the project's floorplan check fails
on the repaired database against its 48% ceiling. The outline is set again at
RTL freeze.

The worst paths at ss_100C_1v60, placement parasitics and ideal clocks, from
``build/flow/reports/3_place_summary.rpt``::

    kind                             slack (ns)
    clk_core to clk_core                 -5.129
    hclk to hclk                          8.161
    smp_clk to smp_clk                   33.818
    SRAM read to register                 4.343
    register to SRAM                     -0.001
    input port                            1.620
    output port                           4.774

The two worst paths (-5.13 ns on engine 0, -3.75 ns on engine 1) run from the
commit's selected state word ``u_sched/cm_word`` through its select logic and the
mod-7 residue tree ``u_verify_phase`` to ``verify_fail_q``: about 16.5 ns of logic
and long wires in one cycle. The same path showed +0.73 ns in the unplaced
netlist, so most of the loss is buffering of the select's high fan-out. Next
are the residues computed at the rate take (``init_carr_res``, ``init_code_res``,
-0.92 to -0.07 ns) and a few registers within 0.2 ns. The fix is in the RTL: a
pipeline stage in the write-back check and shorter residue paths at the take.

Global routing for a congestion map stopped with ``GRT-0228`` (horizontal edge
usage 65535): ``scan_en`` reaches about 12,500 scan-enable pins through one
buffer, because ``repair_design`` leaves a net that case analysis holds constant.
The layout picture of this run shows the cells as one black area and is not
kept. The early sign-off run on this database (early-2) passed.

.. list-table:: place-1 against the target of a placed trial netlist
   :header-rows: 1

   * - figure
     - target
     - place-1
   * - clk_core WNS (ns)
     - -0.625 or better
     - -5.129
   * - clk_core TNS (ns)
     -
     - -13.507 (29 endpoints)
   * - hclk and smp_clk
     - no failing endpoint
     - none
   * - utilization after repair
     - 45%
     - 48.3%
