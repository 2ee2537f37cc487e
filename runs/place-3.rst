place-3: repair after legalization, and the first congestion map
================================================================

Same RTL as place-2 (commit 3d301bc). Legalization had moved cells by up to
220 um and left a few nets over the 1.0 ns slew limit (1.15 ns), which cost
setup slack. ``flow/detail_place.tcl`` now runs ``repair_design`` and
``repair_timing`` again after legalization and legalizes once more. The placed
database then has no slew, capacitance or fanout violation, and ``scan_en``
reaches its 12,728 scan-enable pins through 233 buffered nets (largest fan-out
81, worst slew 0.54 ns).

.. image:: place-3.png

From ``build/flow/reports/3_place_summary.rpt``::

    path group       WNS (ns)     TNS (ns)  failing
    clk_core            0.000        0.000        0
    hclk                0.000        0.000        0
    smp_clk             0.000        0.000        0

    u_eng0/u_state/read_word_q[56] -> u_eng0/u_sched/u_jump/bits_q[2]           0.071
    u_eng0/u_sched/cfg_channel[1]  -> u_csr/g_channel[2].restart_pending        0.091
    u_eng0/u_state/read_word_q[32] -> u_eng0/u_sched/u_jump/g2_power_q[7]       0.179

Utilization is 47.8% (134,816 instances including buffers and taps), which the
floorplan check accepts against its 48% ceiling; the target is 45%.

Global routing of the placed database (met1 to met4, adjustments 0.45, 0.35, 0.1
and 0.1, ten rerouting rounds, ``flow/congestion.tcl``) does not converge:

.. list-table:: Global route of place-3
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - met1
     - 75.2%
     - 40,538
   * - met2
     - 79.5%
     - 39,429
   * - met3
     - 61.7%
     - 19,564
   * - met4
     - 59.7%
     - 9,726
   * - total
     - 69.5%
     - 109,257

Summed over 200 um tiles, most of the overflow lies in the north centre, where the
register file is packed (five tiles from x = 800 to 1,400 um and y = 1,200 to
1,600 um, with 5,900 to 9,200 each), and the rest at the port 1 pin edges of the
two ``u_state.u_lo`` macros (2,571 and 1,573). The register file's 21,000 cells
and their read selects are the cause: the placer packs them densely under the
AHB pins. The design will not route as placed. The fix is a larger outline or a
lower target density in the register file's region, decided with the outline at
RTL freeze. This congestion figure was measured on the database before the
legalization repair above, which moves few cells.

.. list-table:: place-2 and place-3
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - clk_core WNS (ns)
     - -0.331
     - +0.071
   * - clk_core failing endpoints
     - 9
     - 0
   * - global route overflow
     - not converged
     - 109,257
