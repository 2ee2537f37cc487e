# kaduna-corr

kaduna_corr is the GPS tracking correlator bank of a radiation-tolerant GPS L1 receiver SoC. Two correlator engines of four lanes each track 32 channels from one stream of 2-bit I and Q samples at 16.368 Msps. Each engine keeps its channels' state in SEC-DED protected SRAM as a working and a checked copy, checks every accumulator with a mod-3 residue and every NCO phase with a mod-7 residue in each cycle, and replays a channel's segment from the checked copy when a check fails. Software on the SoC's controller sets the bank up over AHB-Lite, and dump records leave on a 64-bit valid/ready stream. The block is implemented flat in sky130hd at 80 MHz with six `sky130_sram_2kbyte_1rw1r_32x512_8` macros and the product's approved cell list.

The design is not signed off. The RTL is frozen at commit 3d301bc. The layout is placed on a 2,607.48 x 1,862.52 um die, has a clock tree and is globally routed with overflow; detailed routing does not converge yet (runs/route-1.rst).

![placed layout](runs/place-5.png)

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, core cycles per engine for all channels of a segment | 4,096 at most | 4,096 | function-2, commit 3d301bc |
| RTL line and branch coverage | 90% each | 99.3%, 97.5% | function-2, commit 3d301bc |
| mutants caught, all and control | 85%, 70% | 100%, 85% | function-2, commit 3d301bc |
| cells | planned 35,000 (size check: 1.5 x 70,000) | 102,199 | place-2, commit 3d301bc |
| utilization at placement, before the tree | 45% | 34.4% (outline set by routing) | place-5b, commit daa9c6b |
| clk_core setup at placement (ss_100C_1v60, ideal clocks) | no failing endpoint | +0.020 ns | place-5b, commit daa9c6b |
| setup and hold after the tree, flow's analysis | clean | setup -0.429 ns (70 endpoints), fast hold +0.014 ns | cts-2, commit 82cee15 |
| flip-flops behind clock gates | 90% at least | 97.69% | cts-2, commit 82cee15 |
| hold-fix buffers | under 8% of cell area | 1.10% | cts-2, commit 82cee15 |
| unapproved cells in any netlist | 0 | 0 (synthesis, placement, clock tree) | cts-2, commit 82cee15 |
| global route overflow | 0 | 47,877 at placement; about 26,850 after the tree | place-5b, route-1, commit 82cee15 |
| detailed route violations | 0 | 256,316 in the first round, stopped | route-1, commit 82cee15 |
| setup and hold on the global routes (flow's analysis) | clean | setup -5.968 ns, hold -1.048 ns (slow) | route-1, commit 82cee15 |
| setup and hold after routing, both modes, all corners | clean | not run | |
| static IR drop per rail | 2.5% | not run | |
| idle to full-load standard-cell power | 15% at most | not run | |

## Using it

The project needs the machine's EDA tools (Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK with its SRAM macros in `$PDK_ROOT`, and the sign-off command `signoff`, which judges the design. Only `SIGNOFF PASS` from `signoff run signoff/kaduna_corr.toml` is a sign-off.

The test command, which CI runs, is

    make test

It runs the bench, coverage and mutants through `signoff`, the project's own checks on their bad inputs, the flow through global placement with its floorplan and constraint checks, and the early sign-off run on the placed database.

    make signoff

builds the layout to GDS and the hand-off views (LEF, Liberty and SPEF for each corner, the netlist and the SDC), runs `signoff run signoff/kaduna_corr.toml` in both modes at every corner, a power run of the idle workload, and the project's own checks: `make metrics` (utilization, share of flip-flops behind clock gates, hold-buffer area, unapproved cells in every netlist), `make idle-power`, `make scan-shift` (a shift through every chain in Verilator), `make reset-x` and `make reset-x-final` (four-state reset checks in Icarus), and each check's bad-input case. It lists the steps that failed in build/signoff/steps.txt. It has not yet run to its end, because detailed routing does not converge.

Other targets: `make bench`, `make synth`, `make place`, `make place-congestion`, `make scan`, `make cts`, `make global-route`, `make route`, `make final`, `make gds`, `make views` and `make model` (the Murphi models of the channel state protocol, outside CI).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the self-checking bench, the reference model, the SRAM's simulation model, the Murphi models |
| `constraints/` | the SDC for the `func` and `shift` modes |
| `flow/`, `mk/`, `scripts/` | synthesis settings, the project's Tcl stages, Makefile fragments, the cell list and the project's own checks |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must fail on |

## Status

Closed: the specification, the interface, the review table, the protocol models, the RTL at full size (frozen at 3d301bc), the bench on the RTL with coverage and mutants, the approved cell list and its check, the constraints, the crossing list, the flow to a clock tree with its checks, and the project's own scripts, each seen failing on a bad input.

Sign-off checks that need no routed wires pass on the globally routed database of route-1 (lock, design, size, structure, equiv, crossings, placement, grid, macros, bench, coverage, gatesim). The rest of the whole run waits for a routed layout.

Open: detailed routing and everything after it (GDS, views, `make signoff`, the whole sign-off run, power and IR drop), the RTL comparison (synthesis recodes some state registers), utilization (34.4% against 45%, the outline is set by routing), and the cell count. runs/route-1.rst gives the diagnosis and the next steps, and signoff/pending lists every miss.
