views-2: hand-off views of route-7's rounds 3 and 5
===================================================

``make views`` and then ``make check-views`` ran in the second clone of
route-7 (commit 7d766c7; runs/route-7.rst, section Round 3) on its final
database, the one that the round-3 sign-off run read. They ran beside that
sign-off run (10 jobs) and CI, at a load of about 11 on 15 cores. The views
took 16 minutes, from 02:32 to 02:48, one OpenROAD session at a time on 6
threads; ``make check-views`` then took under a minute.

The same targets had first run on a trial database (route-6's ECO trial
eco-c, round 1, in a scratch folder with the make targets of the final
database held by ``make -o``, 3 threads, 23 minutes), to find script errors
before the final database existed. They passed there with the same checks.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - size
   * - ``kaduna_corr.lef``
     - 2,391.48 x 1,708.52 um block, 181 signal pins (157 on met2 north,
       18 on met2 south, 6 on met3 west), ``VDD`` (185 shapes) and ``VSS``
       (183) on met5, met1 to met4 obstructed; 72 of the 73 input pins
       carry a gate area
     - 49,682 B
   * - ``kaduna_corr_{slow,typical,fast}.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, func
       mode, 245 timing arc sets each, one session a corner
     - 153,173 / 153,104 / 153,098 B
   * - ``kaduna_corr_{slow,typical,fast}.spef``
     - OpenRCX with the kit's max, nom and min rules
     - 153.4 / 151.5 / 150.0 MB
   * - ``kaduna_corr.v``, ``kaduna_corr_pwr.v``
     - final netlist, without and with supply pins
     - 35.1 / 53.7 MB
   * - ``kaduna_corr.gds``
     - copy of ``6_final.gds`` with the SRAM layouts merged, 331 cells, top
       ``kaduna_corr`` with 6 SRAM instances
     - 162.2 MB
   * - ``kaduna_corr_{func,shift}.sdc``
     - the project SDC of each mode, evaluated on the routed block
     - 75,548 / 75,119 B

No port is timed through an SRAM (``views: ports timed through the 6 SRAM
macros: none``), so no arc of the models rests on the typical-only SRAM
view; the models still carry the note that such arcs would be estimates.

Each timing-model session reports 702 drivers without parasitics. On the
trial database they were listed with ``report_parasitic_annotation
-report_unannotated``: 232 tie-cell outputs (``HI`` and ``LO``), the 192
port-0 read outputs ``dout0`` of the six SRAMs, which nothing reads, the
input ``htrans[0]``, which the bridge does not read, and 277 outputs of
logic cells in lanes 1 to 3 and in the state decoders. Three of these 277
were looked up in the final netlist (``_2265_`` in ``u_eng0``'s lane 1,
``_1918_`` in ``u_eng0``'s decoder, ``_2314_`` in ``u_eng1``'s lane 3):
each drives a net with no load (``lane_carr_next`` and
``state_read_data`` bits), so it has no wire to extract; the other 274
were not looked up one by one. The one input pin without a gate area in
the abstract is not named by the check; ``htrans[0]``, which has no load,
is the likely one, not confirmed.

Loading the views
-----------------

``make check-views`` (scripts/check_views.sh) loads the views as an
integrator's tools would: the abstract and each timing model in OpenROAD
and OpenSTA, with the block instantiated in a wrapper between a launch and
a capture register on ``hclk``, and the GDS in KLayout.

.. list-table::
   :header-rows: 1

   * - corner
     - ``hwdata[0]`` in: setup / hold slack
     - ``hrdata[0]`` out: setup / hold slack
   * - slow
     - 18.791 / 0.904 ns
     - 17.742 / 2.048 ns
   * - typical
     - 19.470 / 0.431 ns
     - 18.823 / 1.108 ns
   * - fast
     - 19.682 / 0.270 ns
     - 19.230 / 0.734 ns

The GDS check found 331 cells under one top cell ``kaduna_corr``, 6 SRAM
instances and a die of 2,391.48 x 1,708.52 um at the origin, as in the
abstract. Both bad inputs of the check failed as they must: an abstract
whose ``VDD`` has no met5 port, and an empty library. ``check_views: PASS``.

Rebuilt on round 5
------------------

``make views check-views`` ran again in route-7's third clone (commit
14fc171; runs/route-7.rst, section Rounds 4 and 5) on round 5's final
database, beside the sign-off run on it (8 jobs) and the clean-checkout
run's detailed route (12 threads). The views took 16 minutes (06:27 to
06:43), one session at a time on 6 threads, and ``make check-views``
passed with the same figures as on round 3 but for two, to the
picosecond: setup at ``hwdata[0]`` at the slow corner 18.792 ns (round 3:
18.791) and hold at ``hrdata[0]`` at the typical corner 1.109 ns (1.108).
The abstract, the pin counts by side and layer, the 245 arc sets a corner,
the GDS's 331 cells and 6 SRAM instances, the die and both bad inputs'
failures are unchanged. Each timing-model session again reports 702
drivers without parasitics, and no port is timed through an SRAM. On the
round-5 views' typical SPEF, flow/clock_slew.tcl finds no clock pin over
130 ps at tt (worst 129.0 ps, ``u_eng0/u_bank/g_channel[4].code_phase[4]``).
