place-8: the register-file revision on the 45% outline
======================================================

The RTL of the register-file revision on the flow of place-7 (45% outline,
SRAM-side fences, gap heights from the SRAM pin counts), 4 threads, scratch
build folders. Two passes:

* place-8a: commit 0c53b11 of the revision (before the bank-level clock
  gate) with the PRN tap table of 1ce75e6, through the tree, and then a
  global route of the tree database with the reductions and 30 rounds of
  ``flow/global_route.tcl`` but without its repair, to judge the outline
  (a scratch script, not committed).
* place-8: the frozen RTL (f7381d3, synthesized as synth-2) through the tree
  and the flow's global-route stage, stopped in its repair once the
  overflow was known. The flow's stage writes no layer table, so its
  overflow is read from the congestion report, which lists the first 20,000
  tiles only.

.. list-table::
   :header-rows: 1

   * - figure
     - place-8a
     - place-8
     - place-7 (old RTL)
   * - cells at synthesis (check_cells)
     - 104,530
     - 104,088
     - 102,340
   * - utilization before the tree (scripts/utilization.tcl)
     - 44.79% (PASS)
     - 44.79% (PASS)
     - 44.46%
   * - setup WNS after placement repair, ss
     - -0.317 ns (3 endpoints)
     - -0.824 ns (1 endpoint)
     - -0.209 ns
   * - tree: cells, delay buffers
     - 2,786, 206
     - 2,650, 127
     - -
   * - after the tree's repair, ss setup / hold
     - -0.507 / -0.745 ns
     - -0.737 / +0.205 ns
     - -
   * - after the tree's repair, ff hold
     - -0.403 ns (343 endpoints)
     - +0.026 ns
     - -
   * - hold buffers after the tree
     - 5,702 (2.71% of cell area)
     - 2,380 (1.15%)
     - -
   * - global route after the tree, overflow
     - 52,036 (met2 31,573, met1 11,483); 31,234 in the first 20,000 tiles
     - 31,610 in the first 20,000 tiles (22,022 on zero-capacity tiles)
     - 36,861 in the first 20,000 tiles
   * - setup / hold WNS on the global routes, ss, before repair
     - -9.173 / -0.442 ns (2,187 / 50 endpoints)
     - -6.004 / -0.055 ns (2,160 / 4 endpoints)
     - -12.002 / -1.919 ns (after part of a repair)

The register file no longer shows among the worst paths or the overflow.
Synthesis keeps ``lb_prn``, and the eight unnamed registers in each
scheduler are gone (runs/synth-2.rst). Between the two passes the tree's delay
buffers fell from 206 to 127; f7381d3 puts the banks' 224 register gates
behind a bank-level gate, but the two netlists also differ in placement, so
the share of that change is not measured.

Where the overflow is
---------------------

place-8a's global route (``GRT-0096``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            354575        277663           78.31%             8 /  1 / 11483
  met2            424843        346771           81.62%             1 / 12 / 31573
  met3            437417        276892           63.30%            14 /  1 / 4535
  met4            302759        186775           61.69%             2 /  6 / 4445
  Total          1519594       1088101           71.60%            25 / 20 / 52036
  [INFO GRT-0018] Total wirelength: 10457750 um

The routes are 10.46 m long against 5.40 m of placement wire after detailed
placement, and use 71.6% of the routing resources that the reductions leave.
Of the 31,234 of overflow in the first 20,000 tiles of the congestion report,
22,248 lie on tiles of zero capacity, over the four state-store SRAMs (y 675
to 1,091 and 1,227 to 1,643 um in both columns); none lies over the ring
SRAMs. The nets routed across the macros are the state store's read path
(``read_word_q`` and the SEC-DED decoder, 6,000 of those tile entries), the
write-back words (``wb_acc``, ``wb_carr``, 3,700) and the schedulers' nets
that feed them. The worst setup path on the global routes is the same
route: ``u_eng1/u_state/read_word_q[31]`` into the decoder and on to the
load buffer, with a 0.42 pF wire at 5.1 ns of slew.

The cause is the state store's pin sides. Port 1 read data (``dout1``) is on
an SRAM's north edge and port 0 (``din0``, ``dout0``, ``wmask0``) on its
south edge. With all three macros of a column in R0 (or MY), the lower
state-store macro reads into the second channel, where the decoder is
fenced, but the upper one reads into the 43 um north strip, so half of
every state word travels round the upper macro to reach the decoder, and
the router takes the shorter way over it. The next run mirrors the upper
macro (runs/place-9.rst).

Not run: detailed routing, sign-off, the idle power run.
