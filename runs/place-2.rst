place-2: placement after the RTL timing fixes
=============================================

The RTL of commit 3d301bc registers the commit's selected write-back word and the
loader's selected word before their residue trees, and replaces the register
file's read multiplexer trees with one-hot and-or selects. Synthesis gave
102,199 cells (csr 21,002, eng_sched 11,560 and 12,115, acc_bank 6,762 and
6,908). The design was placed with ``make place`` at 8 threads on the outline of
place-1 (die 2,341 x 1,673 um). ``repair.tcl`` now buffers ``scan_en`` and
``test_mode``, whose case analysis is lifted for that step so that
``repair_design`` builds them a tree.

.. image:: place-2.png

Engine 0 (green) fills the centre beside its macro column at the west edge and
engine 1 (yellow) mirrors it at the east. The register file (cyan) and the
stream buffer (magenta) sit north of centre, under the AHB and stream pins. Each
engine's logic also spreads into the channels between its macros, where the SRAM
read registers belong.

From ``build/flow/reports/3_place_summary.rpt`` (ss_100C_1v60, placement
parasitics, ideal clocks)::

    path group       WNS (ns)     TNS (ns)  failing
    clk_core           -0.331       -0.939        9
    hclk                0.000        0.000        0
    smp_clk             0.000        0.000        0

    u_eng0/u_sched/cfg_channel[1] -> u_csr/g_channel[2].restart_pending    -0.331
    u_eng0/u_sched/cfg_channel[1] -> u_csr/g_channel[4].restart_pending    -0.158
    u_eng0/u_sched/cfg_channel[1] -> u_csr/g_channel[2].rate_pending       -0.033
    u_eng0/u_state/read_word_q[56] -> u_eng0/u_sched/u_jump/bits_q[2]       0.016

The nine failing endpoints are status flip-flops of the register file, reached
from engine 0's channel index through the event decode across the die. The
write-back check of place-1 is no longer among the worst paths.

.. list-table:: place-1 and place-2
   :header-rows: 1

   * - figure
     - target
     - place-1
     - place-2
   * - cells after synthesis
     - 35,000 planned
     - 107,310
     - 102,199
   * - clk_core WNS (ns)
     - -0.625 or better
     - -5.129
     - -0.331
   * - clk_core TNS (ns)
     -
     - -13.507
     - -0.939
   * - failing endpoints, hclk and smp_clk
     - 0
     - 0
     - 0
   * - standard-cell area after repair (um2)
     -
     - 985,370
     - 976,179
   * - utilization after repair
     - 45%
     - 48.3%
     - 47.8%

Utilization is still above the 45% target because the outline was sized for
place-1's cells before repair; it is set again at RTL freeze. Global routing of
this database for a congestion map was started and had not converged after
nineteen extra iterations at the time of this record.
