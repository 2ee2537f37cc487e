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

Detailed routing started from attempt f with 20 rounds.
