synth-2: the register-file revision against synth-1
====================================================

The RTL of the register-file revision (commit 558cb55: two ``csr_bank``
instances beside the schedulers, the two-cycle transfer with the write data
copied into the core, the take as one event, stopped bits and kept start
fields, and the PRN tap table of commit 1ce75e6) was synthesized with
``make synth`` in a scratch folder, 2 threads, with the flow settings of
synth-1. The RTL before the revision was synthesized the same way at commit
1ce75e6. Both netlists pass ``scripts/check_cells.py``.

.. list-table:: Cells and area by unit (cells from the synthesis statistics;
   area in um2 from the same report, SRAMs included in ``u_state`` and
   ``u_ring``)
   :header-rows: 1

   * - unit
     - synth-1 (76e86db)
     - before the revision (1ce75e6)
     - synth-2 (558cb55)
     - synth-2 area
   * - ``csr``
     - 25,644
     - 21,227
     - 1,851
     - 12,483
   * - ``csr_bank``, each engine
     - -
     - -
     - 10,242 and 10,237
     - 106,088 and 106,147
   * - ``eng_sched``, each engine
     - 11,923 and 11,822
     - 13,767 and 13,580
     - 14,243 and 13,792
     - 90,340 and 89,079
   * - ``acc_bank``, each engine
     - 6,857 and 6,790
     - 8,226 and 8,372
     - 8,127 and 8,519
     - 42,743 and 43,728
   * - ``corr_lane``, four in each engine
     - about 2,300 each
     - 12,100 and 12,083
     - 12,096 and 12,056
     - 70,589 and 70,459
   * - ``dump_out``
     - 4,729
     - 4,599
     - 4,617
     - 46,450
   * - ``ahb_bridge``
     - 423
     - 431
     - 465
     - 4,966
   * - whole block (check_cells)
     - 107,310
     - 102,245
     - 104,088
     - 739,216 of standard cells

The register file costs 22,330 cells after the revision (csr and both
banks) against 21,227 before it, and the standard-cell area grows from
718,765 to 739,216 um2 (2.8%). Most of the growth is flip-flops that the
specification adds: the kept start fields (2 x 79 per engine), the take copy
(71 per engine), the bank read words, the strobes and the bridge's copy of
the write data; the block has 13,059 flip-flops against 12,274 in synth-1.
The synthesized count stays within sign-off's size bar of 1.5 x 100,000.

The 16-to-1 select of the channel under the cursor now stays inside each
bank, where the take copy and the kept start fields register it, so no
combinational select of channel fields crosses the die. The per-unit figures
of synth-1 are from its record; its RTL also differs in the accumulator and
the scheduler, so only the register file is compared here.

The old RTL at 1ce75e6 had no unnamed flip-flop: the PRN tap table, which
as a case table became a ROM that took over ``lb_prn`` as its address
register and left eight unnamed registers in each scheduler, is now written
as masks of a one-hot PRN. The rtl comparison of a routed netlist has not
been run on it.
