route-7: route-6 rebuilt from a clean checkout on fixed thread counts
=====================================================================

route-7 is ``make route NUM_CORES=8`` in a fresh clone of commit 23c0447:
route-6's RTL (51c1477) and flow, with the layout stages held to fixed
thread counts (``FLOW_THREADS`` 6 for synthesis to the global route,
``ROUTE_THREADS`` 12 for the detailed route, mk/flow.mk), route-6's counts.
It asks whether a rebuild from committed files gives route-6 again, and it
is the start of the clean-checkout build that sign-off is to read.

What repeated
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - route-6
     - route-7
   * - synthesis netlist ``1_synth.v``
     - MD5 54d391e19d88f9ae566be7b0b3917763
     - the same file
   * - placed DEF ``3_place.def``
     - MD5 9c1b8cae8fd81ed6790d1f16322f8641
     - the same file
   * - after the tree: setup / hold at ss, hold at ff
     - -0.005 / +0.187 / +0.031 ns (runs/route-6.rst)
     - -0.005 / +0.188 / +0.031 ns
   * - hold buffers after the tree
     - 4,958 (24,814 um2)
     - 4,958 (24,814 um2)
   * - global routes, setup before repair
     - -1.128 ns (339 endpoints)
     - -1.146 ns (355 endpoints)
   * - end of the global-route stage, setup / hold at ss, hold at ff
     - -0.890 / +0.095 / +0.027 ns
     - -0.858 / +0.062 / +0.015 ns (19 endpoints under 0 at ss)
   * - hold buffers in the stage, diodes, antenna nets left
     - 59, 5,450, 2
     - 177, 5,308, 5
   * - detailed route, markers after round 0
     - 64,934
     - 64,971

Synthesis and placement repeat to the byte. The global-route stage does
not: its first figures already differ. The tree's figures agree in every
printed digit but one: route-6's record has +0.187 ns of hold at ss,
route-7's log +0.188 ns. route-6's own tree database and global-route
log were overwritten when route-6's ``make eco`` reran those stages on 8
threads (runs/route-6.rst), so it is not known whether the tree or the
global-route stage is the first to differ. A rebuild from committed files
therefore gives a layout of the same construction and about the same
figures, not route-6's layout. The ECO trials of runs/route-6-eco.rst ran
on route-6's detailed route, so their edits on route-7 will differ in
detail.

The runs shared the machine: route-7's placement and global route ran
beside eco-a and eco-b (6 threads each), and its detailed route beside
eco-c, at a load of about 15 on 15 cores. The global-route stage took 61
minutes, and the whole ``make route`` 248 minutes.

Detailed route
--------------

The stage on 12 threads took 130 minutes beside eco-c (load about 15 to
17): rounds 0 to 13 from 64,971 markers to 0 (route-6: 64,934 to 0 in 12
rounds). 123 nets were then over the antenna ratio (route-6: 121), and the
stage's antenna round routed again from 14,117 markers to 0 in 9 rounds,
leaving 22 nets (route-6: 13). 14 of the 22 break the ratio at an SRAM
input: ``din0`` pins of ``u_eng0/u_state/u_lo`` (28 to 31 and 17, as on
route-6), ``u_eng1/u_state/u_lo`` and ``u_eng0/u_state/u_hi``, ``addr1[4]``
of ``u_eng0/u_state/u_hi``, ``addr1[7]`` and ``csb1`` of
``u_eng1/u_state/u_hi``. The ECO's round 1 buffers such pins
(runs/route-6-eco.rst).

At the landing
--------------

route-7's detailed route is done (``5_route.odb``, 0 markers, 22 antenna
nets). Its ECO rounds (commit d44cad0 or later), fill, views and a whole
sign-off run with ``--record`` are the next steps of issue 9; sign-off has
not read route-7.
