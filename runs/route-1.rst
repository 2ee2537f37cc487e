route-1: the first global and detailed route
============================================

The database of cts-2 (commit 82cee15, place-5b outline) was routed in scratch
build folders, 4 threads for global routing and 12 for detailed routing. The
global router had to be set up four times before it finished in time.

.. list-table:: Global route attempts on the cts-2 database
   :header-rows: 1

   * - attempt
     - reductions met1, met2, met3, met4
     - rerouting rounds
     - repair in the stage
     - outcome
   * - a
     - 0.45, 0.35, 0.1, 0.1
     - 50
     - none (tree of place-5b before the chain trim)
     - still in the rounds after 82 minutes, stopped
   * - b
     - 0.45, 0.35, 0.1, 0.1
     - 50
     - setup and hold on the global routes
     - still in the rounds after 60 minutes, stopped
   * - c
     - 0.3, 0.25, 0.05, 0.05
     - 30
     - setup and hold on the global routes
     - still in the rounds after 50 minutes, stopped
   * - d
     - 0.2, 0.15, 0.05, 0.05
     - 10
     - setup and hold on the global routes
     - routed in about 10 minutes; the repair's incremental rerouting then
       ran for 20 minutes, stopped
   * - e
     - 0.2, 0.15, 0.05, 0.05
     - 10
     - antenna diodes (5 rounds)
     - routed; the rounds of antenna repair rerouted through the
       congested grid for 18 minutes, stopped
   * - f (kept)
     - 0.2, 0.15, 0.05, 0.05
     - 10
     - none; antennas are repaired after detailed routing
     - routed with congestion left, 16 minutes with pin access

The stack traces of the stopped runs were all in FastRoute's maze router
(``mazeRouteMSMD``), reached from the rerouting rounds, from
``updateDirtyRoutes`` in the repair and from ``repairAntennas``.

Attempt f left an overflow of about 26,850 (summed over the congestion
report), nearly all of it in a band from y = 1,000 to 1,400 um across the
center, level with the channels between ``u_state.u_lo`` and
``u_state.u_hi``, and 1,389 nets over the antenna ratio. Timing on the global
routes is far worse than on the placement estimate, because the nets in that
band detour::

    corner check    WNS (ns)     TNS (ns)   failing
    slow   setup      -5.968    -1678.099      1444
    slow   hold       -1.048      -86.914       227
    fast   setup       4.359        0.000         0
    fast   hold       -0.761      -87.683       516

Detailed routing started from attempt f with 20 rounds, 12 threads. Its first
round did not converge, so the run was stopped in that round after 15
minutes::

    Completing 40% with 83140 violations.
    Completing 60% with 164613 violations.
    Completing 80% with 256316 violations.
    Completing 90% with 256316 violations.

A first detailed round that ends near 300,000 violations would need far more
than the 20 rounds allowed, each about as long. The layout is therefore not
routed, and there is no GDS or final database from this pass.

Diagnosis
---------

The wire of this netlist does not fit four signal layers beside six macros
that take 35% of the die. The register file alone carries a third of the
placement wire (place-4), and the state macros' top and bottom pin edges bring
their read and write wires into the center through the channel mouths, where
the register file and the engines' state logic already fill the tracks. Each
larger outline has taken about a third of the overflow away at placement, but
the clock tree, the hold buffers and the scan chains add wire, and the band
level with the channels stays over capacity.

Two kinds of path dominate the slack on the global routes (OpenSTA at
ss_100C_1v60 on the database of attempt f with its global-route parasitics):

- Nets detoured through the congested band. The worst clk_core path ends on a
  register-file clock gate's enable through a ``nor2_1`` that drives 0.37 pF
  with a 10.4 ns slew (8.0 ns of delay), -5.968 ns.
- The core reset. Placement repair buffered ``u_rst_core/second`` as a chain
  of about 30 ``buf_16`` in series rather than a tree, so recovery at the far
  registers is -1.47 ns::

      u_rst_core/second -> u_eng1/u_lane[3].u_core/check_fail/RESET_B   -1.471
      u_rst_core/second -> u_eng1/u_sched/run_prn[2]/RESET_B            -1.467

The wide spread of the clk_core tree (4.73 to 7.26 ns, cts-2) also takes up to
1.3 ns from paths into the register file's clock gates, which sit high in the
tree.

What the next pass needs, in order of effect:

- less wire from the register file: its engine and AHB read selects read all
  4,924 configuration flip-flops;
- the state macros moved so that their pin edges face the center and not a
  channel mouth (mirroring the upper ones alone made it worse, place-5d);
- synthesis that keeps register names and does not recode state registers,
  so that sign-off's RTL comparison can pair every register (see below);
- a buffer tree for the core reset, built like the one for ``scan_en``, and
  a clock tree whose gated and ungated branches are balanced at the
  registers, not only in the mean.

Checks run on this database
---------------------------

The sign-off checks that need no routed wires were run on the globally
routed database of attempt f with a scratch configuration (the project's, with
``files.odb`` pointing at it), and are summarized in the table of runs and in
signoff/pending::

    PASS  lock, design, size, structure, placement, equiv, grid, bench,
          macros, crossings, coverage, gatesim (22 of 22), mutants, goals
    FAIL  rtl          5 of 6 items passed, 602 s
            fail registers: 56 of 12512 registers' next states differ from the RTL:
            u_eng0.u_sched.g_held[0].carr_res[0], u_eng0.u_sched.g_held[0].carr_res[1], ...

The 56 registers are the rate-take residues of each engine's scheduler
(``g_held[*].carr_res``, ``code_res``, ``init_carr_res``, ``init_code_res``).
Their next states read ``res_target``, which synthesis recoded (the final
netlist has ``res_target[2]`` and ``[3]``, which the RTL does not) and 16
registers named anew in each ``u_sched``, which the comparison cannot pair.
``equiv``, between the final and the synthesized netlist, and ``gatesim``, the
bench on both netlists, pass. The unpaired registers come from synthesis, so
the fix is a synthesis that keeps register names and leaves state registers
in their RTL encoding.
With ``SYNTH_HIERARCHICAL = 1`` the flow's synthesis script runs its first
coarse pass (``synth -run :fine``) without ``SYNTH_ARGS``, so adding
``-nofsm`` there would not stop the recoding. Yosys's ``fsm_encoding = "none"``
attribute on the recoded registers would, at the price of an RTL change after
freeze, for which this report is the reason. Neither has been tried.
