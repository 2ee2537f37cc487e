# kaduna-corr

kaduna_corr is the GPS tracking correlator bank of a radiation-tolerant GPS L1 receiver SoC. Two correlator engines of four lanes each track 32 channels from one stream of 2-bit I and Q samples at 16.368 Msps. Each engine keeps its channels' state in SEC-DED protected SRAM as a working and a checked copy, checks every accumulator with a mod-3 residue and every NCO phase with a mod-7 residue in each cycle, and replays a channel's segment from the checked copy when a check fails. Software on the SoC's controller sets the bank up over AHB-Lite, and dump records leave on a 64-bit valid/ready stream. The block is implemented flat in sky130hd at 80 MHz with six `sky130_sram_2kbyte_1rw1r_32x512_8` macros and the product's approved cell list.

@@VERDICT@@

![route-7 after ECO round 3, fill and GDS](runs/route-7-final.png)

## Targets

@@TARGETS@@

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

@@OPEN@@

Weaknesses found and not closed:
- The bench's runs took 39.5 to 42.8 s together in sign-off's bench check, depending on the machine's load, against the 40 s that it asks for. With `drop_at_abort` added (632 us of simulated time, about 2 s) they took 32.6 s at commit db9a46a at a load average of about 3.5 on 15 cores, and 36.1 s in `make function` at a load average of about 10, so a more heavily loaded machine can still take more than 40 s. At commit 70171c5 they took 54.5 s together in `signoff run --only lock,design,bench,coverage,mutants` at a load average of 8 to 12, over the 40 s, which sign-off passes with a note. The simulated times are those of db9a46a, and the review's run still ends at 2,978,428 ns, but every run was slower by about the same factor (the rates run took 5.5 s against 2.8 s at db9a46a). In sign-off on route-3 (8 jobs, beside a 6-thread routing run) they took 19.6 s.
- Mutants 96 and 98 survive `make function`, and no test at the ports can catch them, because neither changes what the ports show. Mutant 96 leaves `ring_pending_q` in `u_eng1` without its reset. When a core reset cuts a ring read short, the word register then takes the read port's output at the engine clock's first edge after the release. Every run starts with a ring read whose word is registered before the run's first group reaches L1, so that extra word is never used. Mutant 98 loads `u_acc.res_q` in `u_eng1` also in cycles with no valid accumulate. The residues are read only by the comparison in the cycle after a valid accumulate and as the base of a valid accumulate that is not a run's first. A run's valid cycles at A follow each other without a gap and begin with its first, which takes the residues from the load buffer, so the changed residues are never read. On a copy of the RTL with each mutant in `u_eng1` and a shadow of the unmutated register, every run of `design.json` passes. Mutant 98 changes the residues in 454,886 cycles over those runs and none of them is read. The bench's core reset (`reset_core`) falls in no cycle with a ring read pending in engine 1, so the bench never reaches mutant 96. A test on that copy that reads `ring_pending_q` to place three core resets in such cycles does reach it: the word register then differs from the unmutated one in 14,632 cycles after the releases, no group uses it, and all 16 records match the model. Both remain survivors in sign-off's count, because its proof that no output changes stops at its CPU limit without a result. That run at commit 70171c5 passed lines 99.3%, branches 98.0% and mutants 30 of 30 and 18 of 20, with the same two survivors.
- The F5 assertion of one `csr_req` per request (`tests/bench_checks`) runs only in `make bench-checks`, because sign-off's bench may not reach inside `dut`. The bench runs at eight lanes only in `make bench-lanes8`, and only `replay_first_run`; neither target is in `make test`, because each build takes about 7 minutes.
- At eight lanes (the copy of the top that `make bench-lanes8` builds), the review's run of `design.json` fails in two tests that assume four-lane runs. `restart_replay_fields` injects in run cycle 200, which a 128-cycle run never reaches (`INJECT still armed`), and `closed_sum_epoch` asks for an epoch that its CODE_INIT of 768 gives only at the four-lane code rate, which the bench halves at eight lanes (`no code phase gives the epoch asked for`). `take_once_rerun`, which failed there with `channel 37 has 1 records, expected 2`, now passes with `rate_take_window` and `take_once_replay`. It had placed its disable and its rate write 150 cycles after Y's take, which at eight lanes is after X's mismatch, and counted Y's record after a 700-cycle wait, by which time the record had arrived. It now writes halfway through X's run and counts the record from Y's restart.
- CNT_STOPPED counts one when two channels of an engine stop in the same cycle.
- `make model` needs the Debian package `rumur`, which .ci/run does not install, because CI does not run the models.
