synth-1: first synthesis and the choice of LANES
================================================

The first synthesis of the full RTL at LANES = 4 (commit 76e86db, ``make synth``,
ORFS with ``ABC_AREA = 1``, ``SYNTH_ARGS = -noabc``, an empty adder map and the
approved list) gave 106,877 cells, of which 12,274 are flip-flops, and about
734,000 um2 of standard cells. A later edit of the same RTL gave 107,310. The
synthesized netlist passes ``scripts/check_cells.py``.

.. list-table:: Cells by unit, synth-1
   :header-rows: 1

   * - unit
     - cells
   * - ``csr``
     - 25,644
   * - ``eng_sched``, each engine
     - 11,923 and 11,822
   * - ``acc_bank``, each engine
     - 6,857 and 6,790
   * - ``corr_lane``, each of 8
     - about 2,300
   * - ``dump_out``
     - 4,729
   * - ``dump_stage``, each engine
     - 1,521
   * - ``secded_decode`` and ``secded_encode``, each engine
     - 994 and 634
   * - ``ahb_bridge``
     - 423

The plan's estimate was 35,000 cells (8,500 flip-flops). Most of the excess is in
units whose size does not follow LANES: the register file holds about 4,900
flip-flops for 32 channels and its read multiplexers, and the stream buffer about
1,600.

Two further syntheses were run to judge the sizing rule (same RTL, scratch
folders, not part of the flow):

.. list-table:: Sizing syntheses
   :header-rows: 1

   * - run
     - LANES
     - ABC script
     - cells
     - flip-flops
     - cell area (um2)
   * - synth-1
     - 4
     - ``ABC_AREA = 1``
     - 107,310
     - 12,274
     - 734,000
   * - synth-1-speed
     - 4
     - stock speed script
     - 72,343
     - 12,274
     - 725,000
   * - synth-1-l2
     - 2
     - ``ABC_AREA = 1``
     - 77,878
     - 8,898
     - 529,000

The sizing rule of the plan picks the LANES that comes nearest to 35,000 cells,
which is LANES = 2. The requirements define the block as the 32-channel bank,
and LANES = 2 gives 16 channels, so LANES stays at 4. The cell count is over the
plan's estimate at every LANES and is listed as open. synth-1-speed shows that
the stock speed script maps the same logic in a third fewer cells. Its
unplaced slack on the rate-take residue registers was -4.1 ns against +2.5 ns
for synth-1 (OpenSTA at ss_100C_1v60, ideal clocks, no wires), so the
synthesis settings are decided again after the RTL's timing fixes.
