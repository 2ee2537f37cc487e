# kaduna-corr

kaduna_corr is the GPS tracking correlator bank of a radiation-tolerant GPS L1 receiver SoC. Two correlator engines of four lanes each track 32 channels from one stream of 2-bit I and Q samples at 16.368 Msps. Each engine keeps its channels' state in SEC-DED protected SRAM as a working and a checked copy, checks every accumulator with a mod-3 residue and every NCO phase with a mod-7 residue in each cycle, and replays a channel's segment from the checked copy when a check fails. Software on the SoC's controller sets the bank up over AHB-Lite, and dump records leave on a 64-bit valid/ready stream. The block is implemented flat in sky130hd at 80 MHz with six `sky130_sram_2kbyte_1rw1r_32x512_8` macros and the product's approved cell list.

The design is not signed off. The RTL is frozen at commit f7381d3, the register-file revision (runs/synth-2.rst), with two changes since: commit db9a46a (the scheduler's cursor only moves forward) and commit 0bd8844 (the residue check selects after both residue trees, and `csr` registers the engines' counter events, so counters and IRQ_STATUS update one core cycle after the event), both passing `make function`, and commit d58789a (RTL at 51c1477: a register transfer takes three core cycles, each bank registering its read strobes in W0 and its read word in W1, because the bridge-to-bank read path missed setup by 1.987 ns on route-4), which passes the bench, the bound checks and coverage; place-13 to place-20, route-3, route-4 and route-5 are of 0bd8844, and route-6 (runs/route-6.rst) is of 51c1477. route-3 (runs/route-3.rst) was the first layout on the 45% outline (2,391.48 x 1,708.52 um, the six SRAMs in two rows of three, 5 to 9 placement rows from the core edge, each row's read data facing the band of logic between them) to reach detailed routing, GDS and a whole sign-off run, which failed in routing, LVS, DRC, antenna, setup, clocks and electrical rules after its ECO's reroutes. route-4 (runs/route-4.rst) lays out the same RTL on the same floorplan with the flow's wire parasitics fitted to sign-off's extraction: the platform's figures had read 1.5 to 1.9 times less wire resistance, so every repair had seen the long nets of `u_eng1`'s register bank as fast. Sign-off's timing of route-4's detailed route, before any ECO, reads -1.987 ns of setup at ss on 68 endpoints (route-3: -3.381 ns), equal to the flow's own figure, and hold -0.358 ns at ss; a whole sign-off run on that detailed route passes 25 checks, routing, DRC and LVS among them, and fails antenna (13 nets), slack, clock slew and electrical rules. Those paths end at registers behind clock gates with time to spare after them. An ECO round that delayed such gates' outputs (useful skew) fixed setup on its estimate but needed 3,454 hold buffers in the bank's band, and its detailed route stalled at 12,842 markers, so route-4 has no final database of the flow's own; `make eco` now takes the skew only with `ECO_SKEW=1`. route-6 (runs/route-6.rst) lays out the three-cycle transfer on the same floorplan and flow: its global routes have no overflow, and sign-off's checks on its detailed route read -0.340 ns of setup at ss on one endpoint (an SRAM write-port input, which the ECO's new write-port skew addresses), -0.008 ns of hold on two, clock slew 169.3 ps on 44 pins and 13 antenna nets; ECO trials on that detailed route (runs/route-6-eco.rst) show the write-port skew closing setup and hold in sign-off (eco-a: +0.154 ns of setup at ss, +0.016 ns of hold at tt, with routing, DRC and LVS passing), the split of the slow clock leaves passing the clock check (eco-b, which then missed hold by 0.070 ns at ff), and the causes of what the ECO left: detoured routes in `u_eng1` (up to 501 fF of wire between pins 327 um apart) behind the slew and capacitance misses, and SRAM input pins that no diode mends. The ECO is now two rounds that also buffer those nets and pins (commit d44cad0). Sign-off's checks on its round 1 on route-6's detailed route (eco-c) pass the clock check, leave 1 antenna net (on a split clock leaf) and 1 slew pin at tt and ff (92 at ss), and open hold on the scan inputs of the registers on the split leaves, -0.951 ns at ss; round 2, which repairs only, was running at the landing. route-7 (runs/route-7.rst) rebuilds route-6 from a clean checkout on fixed thread counts: synthesis and placement repeat byte for byte, the global-route stage does not, and its detailed route was running at the landing. No database of the flow's own has had a whole sign-off run since route-2.

![route-6 after detailed route](runs/route-6.png)

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, core cycles per engine for all channels of a segment | 4,096 at most | 4,096 | `make function` in CI, commit d8f213e (RTL 51c1477) |
| RTL line and branch coverage | 90% each | 99.3%, 98.0% | `make function` in CI, commit d8f213e (RTL 51c1477) |
| mutants caught, all and control | 85%, 70% | 100%, 90% (survivors 96 and 98) | `make function` in CI, commit d8f213e (RTL 51c1477) |
| cells | planned 100,000 at four lanes (size check: 1.5 x 100,000) | 104,088 at synthesis (check_cells); sign-off's size check passed at 102,340 on the RTL before the revision | synth-2, commit 558cb55; size-1, commit 42ad53f |
| utilization at placement, before the tree | 44 to 46% | 45.61% on the 45% outline (route-4: 45.71%) | route-6, `make metrics-utilization` on its placed database |
| global route overflow after the tree | 0 | 0 in the first route after the tree and after the stage's repairs (route-4: 10 tiles over by one in `u_eng1/u_bank`) | route-6, RTL 51c1477, flow commit 518835c |
| detailed route markers | 0 | 0 after the detailed route and after the ECO round; sign-off's routing, DRC and LVS pass on the ECO round's fill and GDS | route-6 (flow commit 518835c) and its ECO trial eco-a (flow commit 23c0447) |
| antenna | no violation | 2 nets after the ECO round (SRAM pin `u_eng1/u_state/u_hi` `addr1[6]`, met3, 12,953 against 10,251, and `u_eng0/u_sched/net969`); 13 after the detailed route | route-6 ECO trial eco-a, flow commit 23c0447; sign-off's checks (scratch configuration) |
| setup and hold after routing, both modes, all corners (sign-off) | no failing endpoint | met after the ECO round: setup +0.154 ns at ss (`u_eng1/u_state/u_hi` `din0[31]`), hold +0.016 ns at tt, +0.020 ns at ss, +0.019 ns at ff; before it -0.340 ns of setup on 1 endpoint | route-6 ECO trial eco-a, flow commit 23c0447; sign-off's checks (scratch configuration) |
| clk_core port skew of the port registers | 0.5 ns | within 0.5 ns at every corner | route-6 detailed route, RTL 51c1477, flow commit 518835c; sign-off's slack, clocks, electrical and antenna checks (scratch configuration) |
| clock slew at tt (sign-off) | 150 ps | 168.78 ps on 44 of 13,120 clock pins, worst `u_smp/sample[3]`; with the slow leaves split, the clock check passes (eco-b) | route-6 ECO trials eco-a and eco-b (runs/route-6-eco.rst); sign-off's checks (scratch configuration) |
| flip-flops behind clock gates | 90% at least | 97.68% | route-4 detailed route with fill, `make metrics-gated` |
| hold-fix buffers | under 8% of cell area | 1.61% (3,461 buffers, 17,337 um2) | route-4 detailed route with fill, `make metrics-hold` |
| unapproved cells in any netlist | 0 | 0 in the synthesis, placement, tree and filled netlists | route-4, scripts/check_cells.py |
| static IR drop per rail | 2.5% | sign-off's ir check passes, fed at the met5 strap ends (route-3: 0.159% and 0.149%); an estimate: the SRAMs' view is typical only | route-4 detailed route, scratch fill, GDS and configuration, whole sign-off run |
| standard-cell and macro power, full load | none | 96.014 mW (an estimate, typical-only SRAM view) | route-4 detailed route, scratch fill, GDS and configuration, whole sign-off run |
| idle to full-load standard-cell power | 15% at most | 13.41%, `make idle-power` on sign-off's full-load and idle power reports | route-4 detailed route, scratch fill, GDS and configuration, whole sign-off run |

## Using it

The project needs the machine's EDA tools (Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK with its SRAM macros in `$PDK_ROOT`, and the sign-off command `signoff`, which judges the design. Only `SIGNOFF PASS` from `signoff run signoff/kaduna_corr.toml` is a sign-off.

The test command, which CI runs, is

    make test

It runs the bench, coverage and mutants through `signoff`, the project's own checks on their bad inputs, the flow through global placement with its floorplan and constraint checks, and the early sign-off run on the placed database.

    make signoff

builds the layout to GDS and the hand-off views (LEF, Liberty and SPEF for each corner, the netlist with and without supply pins, the GDS and one SDC for each mode), loads them as an integrator would (`make check-views`, runs/views-1.rst), runs `signoff run signoff/kaduna_corr.toml` in both modes at every corner, a power run of the idle workload, and the project's own checks: `make metrics` (utilization, share of flip-flops behind clock gates, hold-buffer area, unapproved cells in every netlist), `make idle-power`, `make scan-shift` (a shift through every chain in Verilator), `make reset-x` and `make reset-x-final` (four-state reset checks in Icarus), and each check's bad-input case. It lists the steps that failed in build/signoff/steps.txt, and `SIGNOFF_FLAGS=--record` has the sign-off run write its figures to runs/signoff.csv. A whole sign-off run takes about 65 minutes on 8 cores at this size (route-7, runs/route-7.rst); the layout from an empty build folder takes about 4 h to the detailed route and 2 h 30 min for the ECO rounds on a shared machine. The layout stages run on fixed thread counts whatever `NUM_CORES` says (`FLOW_THREADS` 6, and `ROUTE_THREADS` 12 for the detailed route, in mk/flow.mk), because the placer, router and repairs give the same database again only at the same count; these are route-6's counts. Detailed routing runs rounds 0 to `DRT_ITERATIONS` (default 20), and one round of antenna repair with a second detailed route follows when the first ends at 1,000 markers or fewer.

Other targets: `make bench`, `make bench-checks` (the bench with the bridge request and bank read word checks bound in), `make bench-lanes8` (the bench at eight lanes), `make synth`, `make place`, `make global-congestion` (the congestion estimate after global placement), `make place-congestion`, `make scan`, `make cts`, `make global-route`, `make route`, `make eco` (three ECO rounds on the routed database, flow/eco.tcl and flow/eco_route.tcl: round 1 splits the slow clock leaves, buffers SRAM pins over an antenna ratio and nets that stay over the slew or capacitance limit, and skews the SRAM write ports; round 2 repairs what round 1's reroutes leave; round 3 repairs again with the typical corner added, for hold at tt; fill takes round 3), `make final`, `make gds`, `make views` and `make model` (the Murphi models of the channel state protocol, outside CI).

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

Closed: the specification, the interface, the review table, the protocol models, the RTL at full size (frozen at f7381d3, the register-file revision), the bench on the RTL with coverage and mutants, the approved cell list and its check, the constraints, the crossing list, the flow from synthesis to GDS and the hand-off views with its checks, and the project's own scripts, each seen failing on a bad input.

The register-file revision is in the RTL: each engine holds its 16 channels in a `csr_bank` beside its scheduler (`u_eng0.u_bank`, `u_eng1.u_bank`), a transfer takes three core cycles (W0 to W2) with the write data copied into the core, the take is one event in the bank decided from the live bits, the scheduler keeps a stopped bit per channel, and a first run after restart keeps its start fields. The reference model, both Murphi models (`make model`: 9,714,922 and 2,174,522 states) and the bench follow it. The bench's last run holds the review's tests (`rate_take_window`, `take_once_replay`, `disable_window`, `enable_take_window`, `restart_replay_fields`, `take_once_rerun`, `replay_first_run`, `closed_sum_epoch`, `restart_status_read`, `csr_clear_event`, `drop_at_abort`, `stop_behind`), all passing. Since the freeze, commit db9a46a has changed the scheduler's cursor so that it only moves forward, because an abort sent it back over a channel dropped at its take edge, which was then taken a second time in the segment (`drop_at_abort`); route-3 is the first layout of that RTL. The PRN tap table no longer becomes a ROM, so synthesis keeps `lb_prn` and leaves no unnamed register (the cause of the 16 unmatched registers in route-2's RTL comparison); sign-off's RTL comparison on route-3's final netlist pairs every register.

Open, with route-6's figures in signoff/pending: antenna (13 nets), setup at ss (one SRAM write-port input, -0.340 ns), hold (-0.008 ns on two scan inputs), electrical rules and clock slew (169.3 ps at tt on 44 pins), all read by sign-off on route-6's detailed route with a scratch configuration (runs/route-6.rst). Route-6 has no ECO round, final database or recorded whole sign-off run yet; route-4's whole run on its detailed route passed routing, DRC and LVS (runs/route-4.rst). Closed since route-2 by sign-off on route-3: the RTL comparison (every register paired), setup at tt and ff, the scan inputs timed across clocks (the chains start with clk_core flip-flops, and the lockup latches into smp_clk are bounded in func mode, commit 293ddc1), IR drop fed at the strap ends, and the macros check once the flow's SRAM LEF is named (commit d8f4f23). The project's own checks pass on route-3: utilization 44.39%, gated share 97.68%, hold-buffer area 2.10%, no unapproved cell, the scan shift through all 8 chains and the four-state reset check on the final netlist; the idle ratio is 13.47% by `make idle-power` on the detailed route's power reports, not yet on a final database. The idle breakdown by instance is in runs/route-3.rst; the tree was not changed for it. Before route-3, the better of the two macro-row arrangements was open (runs/place-10.rst, runs/place-11.rst); the rows now stand 5 to 9 placement rows from the core edge.

Weaknesses found and not closed:
- The bench's runs took 39.5 to 42.8 s together in sign-off's bench check, depending on the machine's load, against the 40 s that it asks for. With `drop_at_abort` added (632 us of simulated time, about 2 s) they took 32.6 s at commit db9a46a at a load average of about 3.5 on 15 cores, and 36.1 s in `make function` at a load average of about 10, so a more heavily loaded machine can still take more than 40 s. At commit 70171c5 they took 54.5 s together in `signoff run --only lock,design,bench,coverage,mutants` at a load average of 8 to 12, over the 40 s, which sign-off passes with a note. The simulated times are those of db9a46a, and the review's run still ends at 2,978,428 ns, but every run was slower by about the same factor (the rates run took 5.5 s against 2.8 s at db9a46a). In sign-off on route-3 (8 jobs, beside a 6-thread routing run) they took 19.6 s.
- Mutants 96 and 98 survive `make function`, and no test at the ports can catch them, because neither changes what the ports show. Mutant 96 leaves `ring_pending_q` in `u_eng1` without its reset. When a core reset cuts a ring read short, the word register then takes the read port's output at the engine clock's first edge after the release. Every run starts with a ring read whose word is registered before the run's first group reaches L1, so that extra word is never used. Mutant 98 loads `u_acc.res_q` in `u_eng1` also in cycles with no valid accumulate. The residues are read only by the comparison in the cycle after a valid accumulate and as the base of a valid accumulate that is not a run's first. A run's valid cycles at A follow each other without a gap and begin with its first, which takes the residues from the load buffer, so the changed residues are never read. On a copy of the RTL with each mutant in `u_eng1` and a shadow of the unmutated register, every run of `design.json` passes. Mutant 98 changes the residues in 454,886 cycles over those runs and none of them is read. The bench's core reset (`reset_core`) falls in no cycle with a ring read pending in engine 1, so the bench never reaches mutant 96. A test on that copy that reads `ring_pending_q` to place three core resets in such cycles does reach it: the word register then differs from the unmutated one in 14,632 cycles after the releases, no group uses it, and all 16 records match the model. Both remain survivors in sign-off's count, because its proof that no output changes stops at its CPU limit without a result. That run at commit 70171c5 passed lines 99.3%, branches 98.0% and mutants 30 of 30 and 18 of 20, with the same two survivors.
- The F5 assertion of one `csr_req` per request (`tests/bench_checks`) runs only in `make bench-checks`, because sign-off's bench may not reach inside `dut`. The bench runs at eight lanes only in `make bench-lanes8`, and only `replay_first_run`; neither target is in `make test`, because each build takes about 7 minutes.
- At eight lanes (the copy of the top that `make bench-lanes8` builds), the review's run of `design.json` fails in two tests that assume four-lane runs. `restart_replay_fields` injects in run cycle 200, which a 128-cycle run never reaches (`INJECT still armed`), and `closed_sum_epoch` asks for an epoch that its CODE_INIT of 768 gives only at the four-lane code rate, which the bench halves at eight lanes (`no code phase gives the epoch asked for`). `take_once_rerun`, which failed there with `channel 37 has 1 records, expected 2`, now passes with `rate_take_window` and `take_once_replay`. It had placed its disable and its rate write 150 cycles after Y's take, which at eight lanes is after X's mismatch, and counted Y's record after a 700-cycle wait, by which time the record had arrived. It now writes halfway through X's run and counts the record from Y's restart.
- ECO round 1 (route-3) cleared the wires of 10,431 nets beside its new and moved cells, besides the 2,012 that its repairs changed, so that the router would not stop with DRT-1231 as the first try did; a trial of round 1 that cleared only abutting cells (4,795 nets, `ECO_NEIGHBOUR_X=0.5 ECO_NEIGHBOUR_Y=0`, scratch folder) met DRT-1231 on the same pin, and the stage's retry cleared its 6 nets and routed on; that trial ended with the same setup (-2.995 ns in the flow), so the loss comes with the reroutes of the changed nets and of the antenna rounds. The round repaired hold (-0.534 to -0.041 ns at ss in the flow), but setup went from -1.906 to -3.053 ns in the flow (-5.165 ns in sign-off), its three routes ended at 45, 78 and 100 markers, and one rerouted clock leaf runs into an SRAM. The stage also stopped with a Tcl error (`invalid command name "antenna violations: 13"`) after its last line, with every output written; its cause is not found; commit e8e3788 changed the stage's last lines, which then ran without it in round 2 and in the trial. Round 2 (`make eco-round2`) made setup and hold far worse (runs/route-3.rst).
- The global-route stage's antenna repair (`-allow_congestion`) ran through on route-3 (6,432 diodes and 247 jumpers, 6 nets left), but the detailed routes then left 120 nets over the ratio and the ECO's two rounds on the detailed routes 13.
- Clock slew: the tree step moves registers off inner tree nets (flow/clock_inner.tcl, runs/cts-4.rst), but on route-3's routed wires 56 clock pins are over sign-off's 150 ps at tt (397.16 ps), the far sinks of leaf nets 200 to 600 um long in both banks. ECO round 2 splits such nets, but its reroutes broke setup and hold, and it was not judged by sign-off.
- CNT_STOPPED counts one when two channels of an engine stop in the same cycle.
- `make model` needs the Debian package `rumur`, which .ci/run does not install, because CI does not run the models.
