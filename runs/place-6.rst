place-6: where the placement wire goes, and the synthesis buffers taken out
==========================================================================

Two placements of the route-1 netlist on the place-5b outline (commit c6eb083
netlist, 2,607.48 x 1,862.52 um die), each from the same floorplan database
and each judged at placement, against place-5b. Scratch build folders, 4
threads. The global-route estimate is flow/congestion.tcl (reductions 0.45,
0.35, 0.1 and 0.1, ten rounds) in every case.

Where the wire was
------------------

The placement wire (half-perimeter of each net, on the globally placed
database) was summed by the unit that drives each net, and by the kind of
driver. On place-5b:

.. list-table::
   :header-rows: 1

   * - driver
     - nets
     - wire (m)
   * - all nets
     - 109,032
     - 5.54
   * - register file (``u_csr``)
     - 21,227
     - 1.87
   * - both schedulers
     - 27,275
     - 1.41
   * - synthesis buffers (``buf``, ``clkbuf``) with 5 to 16 loads
     - 3,590
     - 1.21
   * - of these, in the register file
     - 1,098
     - 0.69
   * - the register file's 225 clock gates (gated clock nets before the tree)
     - 225
     - 0.14

ABC buffers every net of high fanout (the register file's write data, its
channel and register decodes, the schedulers' pipeline tags) by splitting the
loads into groups with no knowledge of where they will be placed. Each of its
buffers then drives loads spread over the whole register file or engine: the
buffer nets average 320 to 350 um each, against 26 um for a ``nand2`` with one load.

arr2: a fixed array for the register file (rejected)
----------------------------------------------------

flow/csr_array.tcl sets the 4,608 configuration flip-flops in a fixed array
ahead of global placement, one column for each data bit and one row for each
channel and register (898 x 522 um, 28.06 um column pitch), so that each read
select would run down one column. It did not help, because the buffer trees
above still scatter each net's loads:

- placement wire of the register file: 1.84 m (1.87 m on place-5b);
- placement wire of the block: 5.69 m (5.54 m); the schedulers gave up the
  space that the array took.

The run was stopped after global placement. The array stays in the flow,
off unless ``CSR_ARRAY = 1``.

rb1: synthesis buffers removed before placement (kept)
------------------------------------------------------

global_place.tcl runs ``remove_buffers`` before global placement, and
repair_design buffers the nets again from the placed positions. The core reset
gets its own buffer tree before repair_design (flow/reset_tree.tcl, 292
buffers in three levels), in place of the chain of about 30 ``buf_16`` of
route-1.

The tool's lines::

    [INFO RSZ-0026] Removed 4838 buffers.
    global_place: 32.2% of the free core, target density 0.40
    reset_tree: core_rst_n, 5626 reset pins, 3 levels
    [INFO RSZ-0038] Inserted 8052 buffers in 3662 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - place-5b
     - rb1
   * - placement wire (half-perimeter)
     - 5.54 m
     - 3.98 m
   * - of it, the register file
     - 1.87 m
     - 0.92 m
   * - global-route wire at placement
     - 9.57 m
     - 7.55 m
   * - global-route usage, met1 to met4
     - 55.07%
     - 42.88%
   * - global-route overflow at placement
     - 47,877
     - 50
   * - utilization (scripts/utilization.tcl)
     - 34.40%
     - 33.58%
   * - clk_core setup after placement repair (ideal clocks)
     - -0.216 ns
     - -1.098 ns (3 endpoints)

The worst tiles left (108 to 117% of capacity) sit at the inner corners of
``u_eng0.u_state.u_hi`` and ``u_lo``, as in every earlier trial, and no longer
form a band across the centre.

.. image:: place-6-congestion.png

.. image:: place-6.png

The setup miss after placement comes from repair_design's buffering of
``u_eng0.u_sched.pipe_tag[5]``, which it drove through six ``buf_16`` in
series; timing repair after the tree works on it again.

o45: the 45% outline with the buffers removed
---------------------------------------------

The same flow as rb1 on the outline that the utilization target asks for:
core 2,351 x 1,665 um, die 2,391.48 x 1,708.52 um (1.400:1, 4,085,890 um2),
everything else as committed in a87177d. From the floorplan on, 4 threads::

    floorplan: die 2391.48 x 1708.52 um (1.400:1), core 2351.00 x 1665.00 um
    utilization: 135039 cells, 973919 um2, over 2205672 um2 of core less 6 macros
    utilization: PASS, 44.16% is within 44.0% to 46.0%

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            356945        208110           58.30%             2 /  1 / 351
    met2            390846        254124           65.02%             0 /  5 / 2905
    met3            416873        220366           52.86%             3 /  1 / 413
    met4            265517        146544           55.19%             0 /  3 / 1152
    Total          1430181        829144           57.97%             5 / 10 / 4821

clk_core setup after placement repair is -0.579 ns (4 endpoints). The worst
tiles (123 to 130%) are again at the state macros' inner corners. Before the
buffers came out, the 47.8% outline of place-3 overflowed by 109,257; at 45%
the overflow is now 4,821, mostly on met2.

o45 was then taken through scan, the tree, its repair and global routing on
the flow of f36d983, 6 threads; detailed routing was stopped in its first
round to free the cores for route-2:

.. list-table::
   :header-rows: 1

   * - figure
     - route-2 (34.4% outline)
     - o45 (45% outline)
   * - slow setup after the tree and its repair
     - -1.757 ns (25 endpoints)
     - -1.017 ns (6 endpoints)
   * - hold buffers
     - 4,566, 2.23%
     - 5,190, 2.54%
   * - tiles over capacity after global routing, overflow
     - 2,512, 2,578
     - 18,882, 26,702
   * - slow setup on the global routes (flow's report)
     - -11.745 ns, of it a shift path (see route-2)
     - -13.172 ns, 1,588 endpoints

After the tree the 45% outline overflows about as much as route-1 did, so it
does not route on this flow.

.. image:: place-6-o45-congestion.png

ft1: buffer trees by position for every net of high fanout (rejected)
----------------------------------------------------------------------

With the synthesis buffers gone, repair_design buffers each net of high
fanout as a chain of ``buf_16`` repeaters along its loads, as it did for the
reset: ``u_bridge.csr_wdata[0]`` ran through six in series. ft1 starts from
rb1's globally placed database and gives every signal net of more than 32
loads (376 nets, scan enable and test mode left to repair_design) a tree by
position before repair_design, as flow/reset_tree.tcl does for the reset
(``FANOUT_TREE = 32``). It was taken through the tree and global routing on
the flow of a87177d with that one setting, 4 threads. Its netlist differs from
route-2's only by the ``fsm_encoding`` attribute on ``res_target``::

    fanout_tree: 376 nets of more than 32 loads, 1937 buffers

.. list-table::
   :header-rows: 1

   * - figure
     - rb1 or route-2 (chains)
     - ft1 (trees)
   * - clk_core setup after placement repair
     - -1.098 ns (rb1)
     - -0.376 ns
   * - global-route overflow at placement
     - 50 (rb1)
     - 2,437
   * - slow setup after the tree and its repair
     - -1.757 ns (route-2, at u_csr.u_global_gate)
     - -0.666 ns
   * - hold buffers
     - 4,566, 2.23% (route-2)
     - 3,287, 1.65%
   * - tiles over capacity after global routing, overflow
     - 2,512, 2,578 (route-2)
     - 15,801, 19,329
   * - slow setup on the global routes
     - see route-2
     - -20.916 ns, 1,882 endpoints

The trees' upper levels run long nets across the engines, and with them the
global routes overflow as on route-1. The trees stay off (``FANOUT_TREE``
unset); the chains' delay is left to timing repair.

Decision
--------

Synthesis buffers are removed before placement from commit a87177d on, and
global routing goes back to reductions of 0.45, 0.35 and 0.1 with 30 rounds.
This pass keeps the 34.4% outline, which placement now routes with 50 of
overflow. The 45% outline (o45) places at 44.16% with 4,821 of overflow and
overflows by 26,702 after the tree, so it waits for less wire in the register
file.
