route-2: the first pass to GDS and the whole sign-off run
==========================================================

``make signoff NUM_CORES=8`` was run on a fresh clone of commit a87177d, in
the clone's own build folder with nothing built beforehand. It ran every
stage from synthesis to GDS and the hand-off views, then the whole sign-off
run in both modes at every corner, the idle power run and the project's own
checks, and listed the steps that failed. It started at 02:05 and the layout
and views were done at 04:43.

Two earlier clean clones did not get this far:

- commit 2a10bcb stopped at scan stitching: on its placement one chain's
  wedge held a single ``smp_clk`` flip-flop, a synchronizer stage, which may
  not end a segment (fixed in 1eaca62);
- commit 1eaca62 reached global routing on the place-5b flow with slow setup
  at -11.866 ns and was stopped in its first detailed-routing round once
  place-6 had found the cause of the overflow.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 102,350 cells
   * - global placement
     - 4,847 synthesis buffers removed; 32.2% of the free core, target density 0.40
   * - placement repair
     - reset tree of 292 buffers in three levels; clk_core setup -0.157 ns after repair, 0 after detailed placement
   * - scan
     - 12,460 flip-flops in 8 chains of 1,555 to 1,560 (0.32% apart), 3 lockup latches, every chain ending on clk_core
   * - clock tree
     - 2,251 buffers for 12,727 sinks; clk_core arrivals from 1.9 ns (engine root gates) to 7.2 ns (ring writer)
   * - repair after the tree
     - 4,566 hold buffers (22,912 um2, 2.23% of cell area); fast hold +0.034 ns; slow setup in the flow's report -11.724 ns over 25 endpoints, -1.757 ns without the shift path below
   * - global route
     - 2,512 tiles over capacity and 2,578 of overflow in all (route-1: about 26,850); 1,150 antenna violations
   * - detailed route, first pass
     - rounds 0 to 6: 83,084, 36,766, 34,850, 8,705, 2,209, 936, 539 markers; 55 minutes with pin access
   * - antenna repair
     - 1,689 violations found, 4,930 diodes inserted
   * - detailed route, second pass
     - rounds 0 to 6 again from pin access: 104,407 markers after round 0, 6,507 after round 6; 166 antenna violations left
   * - fill, GDS, views
     - 284,993 fill cells; GDS of 323 cells; LEF, and Liberty and SPEF at the slow, typical and fast corners

The slow setup figure that the flow's own report printed after the tree
(-11.724 ns) and at global route (-11.745 ns) is a shift path, ``scan_in[7]``
into the first ``smp_clk`` flip-flop of chain 7, timed between asynchronous
clocks because the flow leaves the scan enable free. The flow no longer
times it (f36d983). Without it the worst clk_core path after the tree ends on
the register file's global clock gate enable (-1.757 ns), and the counters of
the register file follow (-0.90 to -1.32 ns).

Timing on the global routes
---------------------------

OpenSTA at ss_100C_1v60 on the global-route database, with its parasitics
and without the shift path above::

    u_csr/g_channel[24].u_status_gate/u_cell/GATE            -6.23
    u_csr/g_channel[24].g_register[4].u_gate/u_cell/GATE     -5.76
    u_csr/g_channel[21].g_register[2].u_gate/u_cell/GATE     -5.56
    u_csr/g_channel[24].rate_pending/D                       -5.46
    u_csr/u_global_gate/u_cell/GATE                          -4.28
    u_csr/counter[60]/D                                      -3.23
    failing setup endpoints in clk_core: 817

The worst paths start at the bridge's ``csr_addr`` and ``csr_wdata``
registers and run through the channel decode into the clock gates' enables.
With the synthesis buffers gone, repair_design buffers these nets of high
fanout as chains of ``buf_16`` along their loads (``csr_wdata[0]`` through six
in series), and the routes through the register file, where most of the
remaining overflow sits, add to them. Buffer trees by position for these nets
were tried in place-6 (ft1) and overflowed.

Detailed routing
----------------

Markers after the second pass, by the router's count::

    Viol/Layer        mcon   met1    via   met2   met3   met4
    Cut Spacing          3      0      3      0      0      0
    Metal Spacing        0    929      0    667     97     57
    Min Hole             0      1      0      0      0      0
    Short                0   2867      4   1493    281    105

5,000 of the 6,507 lie in x = 1,000 to 1,500 um, y = 750 to 1,500 um, which is
the register file (cyan below), where the global routes were also over
capacity.

The antenna round cost a whole second route: repair_antennas added 4,930
diodes, and the router started again from pin access, ending at 6,507
markers against the first pass's 539. Antenna repair belongs at global
routing now that the global routes converge, as route-1's congestion had
prevented.

.. image:: route-2.png

The whole sign-off run
----------------------

``signoff run signoff/kaduna_corr.toml -j 8`` on route-2's database, GDS and
synthesis netlist took 32 minutes. The make process that had built the layout
stopped after the views without an error of its own (its child, the last
views step, ended normally), so ``make signoff`` was started again in the same
clone at 04:50; it found the layout and views up to date and ran the sign-off
steps. ``lock`` is N/A there, because the clone has no lock folder beside it.
The tool's summary::

    SIGNOFF FAIL kaduna_corr (not signed off): 12 passed; failed: gatesim, power,
    ir, corners, parasitics, constrained, exceptions, record; open: rtl, routing,
    antenna, drc, lvs, slack, clocks, electrical, sdc

Passed: design, size, structure, equiv, bench (16 items), crossings (15),
placement, coverage (99.3% of lines, 97.5% of branches), grid, macros, mutants
(100%, control 85%) and goals (``segment_cycles`` 4,096). gatesim (23 items),
power, ir, corners, parasitics, constrained and exceptions have no failing
item of their own: each was marked failed only because signoff/pending still
held its row from route-1, and those rows are removed. ``record`` needs
runs/signoff.csv, which no run had written: a second whole run in the same
clone on the same layout, ``signoff run signoff/kaduna_corr.toml --record -j 6``
(38 minutes beside the power runs), wrote it, and it is committed as that
command wrote it. Its figures are route-2's, setup slack -12.184 ns among
them, so the next layout run records again.

Open, with the tool's first lines:

- routing: 4,061 shorts and 1,602 spacing markers on met1 to met4, 10 cut
  markers, 1,698 shorted net pairs; the tool counts 5,674 router violations.
- drc: 1,136 markers: m1.2 567, m2.2 463, m3.2 35, m1.7 32, m2.7 23, m1.1 6,
  m4.2 4, ct.2 3, via.2 3. They sit where the routing's shorts do, in the
  register file and at the corners of ``u_eng1.u_state.u_hi``.
- lvs: 172 shorts, the routing's, among them one that joins VDD and VSS; and
  15 wires touching the met1 of ``u_eng1.u_state.u_hi`` at its west edge.
- antenna: 166 nets, worst ``csr_rdata[26]`` on met4 (4,213.84 against
  3,346.28).
- slack: func setup at ss is -12.184 ns at ``scan_in[7]`` into
  ``u_smp.count[1]``'s scan input, the first flip-flop of chain 7, which is in
  smp_clk while the scan inputs are timed against clk_core; 1,195 of 25,484
  endpoints miss, by 854.5 ns in all. Shift setup at ss is -1.010 ns on the
  same kind of path (``scan_in[4]`` into hclk). Hold misses are small: -0.048 ns
  at ss (5 endpoints, the worst into a write-back register's scan input) and -0.118 and
  -0.121 ns at tt and ff on ``u_dump.dump_data[0]`` (39 and 80 endpoints).
- clocks: clk_core port skew 0.825 ns at ss against 0.5 (6 of the 85 stream
  registers), and clock slew 714 ps at tt against 150 on 1,135 pins.
- electrical: 1,489 pins over the slew limit at ss, worst 4.89 ns at a
  register-file clock gate enable; 166 pins over their capacitance limit.
- rtl: 16 of 12,512 registers unmatched, each lane's ``chip_cur_q`` and
  ``chip_prev_q``, for which the final netlist has 8 registers named anew in
  each ``u_sched``. The 56 rate-take residue registers of route-1 now pair, so
  the ``fsm_encoding`` attribute did what it was for.
- sdc: the SDC gives the scan ports [0, 5] ns in func mode too, which no
  [[timing.port]] named for func (mended after the run, below).

Figures: power at full load 100.3 mW, of it 56.3 mW in the SRAMs, 19.5 mW
in the clock network and 0.11 mW of leakage, and IR drop 0.038% (0.685 mV); both
are estimates, since the SRAMs' view is typical only and each SRAM is taken at
5 mW for the drop. Wire 6.57 m (met1 1.95, met2 2.29, met3 1.32, met4 1.01 m),
960,709 vias.

The idle power run (``-D power_run=test=idle``) gives 44.1 mW, of it 35.4 mW in
the SRAMs and 7.5 mW in the clock network.

Own checks
----------

- utilization 33.54% (FAIL against 44 to 46%), on the placed and repaired database;
- flip-flops behind clock gates 97.69% (PASS);
- hold-buffer area 1.78% of cell area on the final database (PASS);
- unapproved cells: none in the synthesis, placement, tree and final
  netlists (PASS);
- scan shift through all eight chains of the final netlist, bit for bit from
  three starts (PASS);
- four-state reset check on the RTL (PASS) and on the final netlist (PASS);
- idle to full-load standard-cell power 19.78% (FAIL against 15%): 8.696 mW
  of standard-cell power at idle against 43.966 mW at full load. The first
  pass of ``make idle-power`` refused to compute it, because the power
  check of the whole run was marked failed by its stale pending row; with the
  row removed, both power runs (``--only power``, full load and idle) pass and
  the script gives this figure;
- the bad-input cases of the metrics and of the reset check failed as they
  should. The scan shift's case did not run in the first pass: its generator,
  tests/cases/scan_broken_chain.py, could not follow the final netlist's
  ``assign scan_out[3] = net456``. With the generator taught to follow assigns
  (fixed after this run), ``make scan-shift-case`` was run again in the same
  clone: it passed, with the cut link failing as ``scan_out[3] stays at 0``
  and the bypass of 100 flip-flops failing on the chain lengths (1,458 to
  1,560) and on the flip-flop count.

What was changed after this run
-------------------------------

None of these has been through a layout run yet:

- flow/scan_stitch.tcl starts each chain that holds hclk or smp_clk
  flip-flops with eight clk_core ones, so that no scan input reaches another
  clock's flip-flop; checked on route-2's placed database, where chains 4, 5
  and 7 now run clk_core, hclk or smp_clk, clk_core with two lockup latches;
- signoff/kaduna_corr.toml names the scan ports' func-mode budgets. This one
  was checked on route-2's layout: ``signoff run --only sdc`` with the new
  entry passes all 22 of its own items, so the sdc row is gone from
  signoff/pending;
- signoff/pending has a row for each open check with route-2's figure.

The next pass, in order of effect: antenna repair at global routing, less
wire and shorter enable paths in the register file, the clock tree balanced
between its gated and ungated branches (arrivals from 1.9 to 7.2 ns), the
stream registers' hold, and the outline taken back towards 45%.
