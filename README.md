# kaduna-corr

kaduna_corr is the GPS tracking correlator bank of a radiation-tolerant GPS L1 receiver SoC. Two correlator engines of four lanes each track 32 channels from one stream of 2-bit I and Q samples at 16.368 Msps. Each engine keeps its channels' state in SEC-DED protected SRAM as a working and a checked copy, checks every accumulator with a mod-3 residue and every NCO phase with a mod-7 residue in each cycle, and replays a channel's segment from the checked copy when a check fails. Software on the SoC's controller sets the bank up over AHB-Lite, and dump records leave on a 64-bit valid/ready stream. The block is implemented flat in sky130hd at 80 MHz with six `sky130_sram_2kbyte_1rw1r_32x512_8` macros and the product's approved cell list.

**Signed off: route-8, commit b81172a.** Commit 29d4f09 mends two faults of the RTL (the lane spread of a load ended by an uncorrectable word, and the register port after `hresetn`) and times the paths between the clock domains in shift mode (the SDC's crossing exceptions apply in func mode only). Its layout, route-8, is a new run from an empty build folder (`make gds` in a clean clone of 29d4f09, its tree stage and those after it again at f8540aa, which balances the clock roots for shift mode), a detailed route and six ECO rounds (runs/route-8.rst). The whole sign-off run on its final database, in both modes at every corner, ended `SIGNOFF PASS kaduna_corr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record` (runs/route-8.rst, section Sign-off on round 6), and every project check passed on that database. The targets table gives that run's figures.

![route-8 after ECO round 6, fill and GDS](runs/route-8-final.png)

## Targets

The figures are route-8's, on the current RTL, from its sign-off run and the project's checks at commit b81172a, except where the run column names another run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, core cycles per engine for all channels of a segment | 4,096 at most | 4,096 | sign-off run on route-8 round 6, commit b81172a, bench |
| RTL line and branch coverage | 90% each | 99.35%, 98.02% | sign-off run on route-8 round 6, commit b81172a, coverage |
| mutants caught, all and control | 85%, 70% | 100%, 90% (survivors 95 and 97) | sign-off run on route-8 round 6, commit b81172a, mutants |
| cells | planned 100,000 at four lanes (size check: 1.5 x 100,000) | 105,889 at synthesis; size check passes | sign-off run on route-8 round 6, commit b81172a, size |
| die area (goal) | 4,100,000 um2 at most | 4,085,891 um2 (2,391.48 x 1,708.52 um) | sign-off run on route-8 round 6, commit b81172a, goals |
| utilization at placement, before the tree | 44 to 46% | 45.81% (1,010,484 um2 of cells over 2,205,672 um2 of core less the six macros) | `make metrics` on route-8's placed database, commit b81172a |
| global route overflow after the tree | 0 | 0 after the stage's repairs (GRT-0115 not reported) | route-8 global-route stage, commit f8540aa (runs/route-8.rst) |
| detailed route markers, DRC, LVS | 0 / pass / pass | 0 markers; routing, DRC and LVS pass | sign-off run on route-8 round 6, commit b81172a, routing, drc, lvs |
| antenna | no violation | 0 nets | sign-off run on route-8 round 6, commit b81172a, antenna |
| setup and hold after routing, both modes, all corners | no failing endpoint | met in func and shift at every corner: setup +0.143 ns at ss (+2.946 at tt, +3.995 at ff) in func, +11.737 ns at ss in shift; hold +0.007 ns at ss, +0.032 at tt, +0.023 at ff | sign-off run on route-8 round 6, commit b81172a, slack |
| clk_core port skew of the port registers | 0.5 ns | 0.486 ns | sign-off run on route-8 round 6, commit b81172a, clocks |
| clock slew at tt | 150 ps | 134.6 ps at worst; no pin over | sign-off run on route-8 round 6, commit b81172a, clocks |
| signal slew and capacitance | 1 ns (SDC); each pin's limit | no pin over the slew, capacitance or fanout limits in either mode at any corner | sign-off run on route-8 round 6, commit b81172a, electrical |
| flip-flops behind clock gates | 90% at least | 97.55% (12,808 of 13,130 flip-flops, 276 clock gates) | `make metrics` on route-8 round 6's final database, commit b81172a |
| hold-fix buffers | under 8% of cell area | 1.62% (3,511 buffers, 17,572 um2 of 1,081,441 um2) | `make metrics` on route-8 round 6's final database, commit b81172a |
| unapproved cells in any netlist | 0 | 0 in the synthesis, placement, tree and final netlists | `make metrics` on route-8 round 6's final database, commit b81172a |
| static IR drop per rail | 2.5% | 0.159% (2.867 mV), fed at the met5 strap ends; an estimate: the SRAMs' view is typical only | sign-off run on route-8 round 6, commit b81172a, ir |
| standard-cell and macro power, full load | none | 96.213 mW, of which SRAM 56.286 mW (an estimate, typical-only SRAM view) | sign-off run on route-8 round 6, commit b81172a, power |
| idle to full-load standard-cell power | 15% at most | 13.69% (5.465 mW of standard-cell power at idle against 39.927 mW at full load; SRAM power an estimate) | `make idle-power` on the sign-off run's power report and `make signoff-idle`'s, commit b81172a |
| scan shift through every chain | all chains | 8 chains of 1,641 to 1,642 flip-flops (13,130), each passed bit for bit from zeros, ones and random starts | `make scan-shift` on route-8 round 6's final netlist, commit b81172a |
| four-state reset, synthesis and final netlists | no unknown control output | no control output (`hreadyout`, `hresp`, `irq`, `dump_valid`) unknown in or after reset, in the synthesis and final netlists | `make reset-x` and `make reset-x-final` on route-8 round 6, commit b81172a |

## Using it

The project needs the machine's EDA tools (Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK with its SRAM macros in `$PDK_ROOT`, and the sign-off command `signoff`, which judges the design. Only `SIGNOFF PASS` from `signoff run signoff/kaduna_corr.toml` is a sign-off.

The test command, which CI runs, is

    make test

It runs the bench, coverage and mutants through `signoff` in the background, and beside them the project's own checks on their bad inputs, the flow through global placement with its floorplan and constraint checks, and the early sign-off run on the placed database. On a clean clone of commit b1c5d17 with an empty `HOME`, `.ci/run` passed in 27.5 minutes beside a layout run on 6 threads; the mutants are the longest part.

    make signoff

builds the layout to GDS and the hand-off views (LEF, Liberty and SPEF for each corner, the netlist with and without supply pins, the GDS and one SDC for each mode), loads them as an integrator would (`make check-views`, runs/views-1.rst), runs `signoff run signoff/kaduna_corr.toml` in both modes at every corner, a power run of the idle workload, and the project's own checks: `make metrics` (utilization, share of flip-flops behind clock gates, hold-buffer area, unapproved cells in every netlist), `make idle-power`, `make scan-shift` (a shift through every chain in Verilator), `make reset-x` and `make reset-x-final` (four-state reset checks in Icarus), and each check's bad-input case. It lists the steps that failed in build/signoff/steps.txt, and `SIGNOFF_FLAGS=--record` has the sign-off run write its figures to runs/signoff.csv. On route-7 (runs/route-7.rst), on a shared machine, `make route` took 248 minutes from an empty build folder, the ECO rounds' reroutes, rounds 2 and 3, fill and GDS about 3 h (round 1's edit ran in an earlier session and is not counted), rounds 4 and 5 with fill and GDS 102 minutes, the views 16 minutes and the whole sign-off run 61 minutes on 10 jobs (72 minutes on 8 jobs beside other runs on round 5). The layout stages run on fixed thread counts whatever `NUM_CORES` says (`FLOW_THREADS` 6, and `ROUTE_THREADS` 12 for the detailed route, in mk/flow.mk), because the placer, router and repairs give the same database again only at the same count; these are route-6's counts. Detailed routing runs rounds 0 to `DRT_ITERATIONS` (default 20), and one round of antenna repair with a second detailed route follows when the first ends at 1,000 markers or fewer.

Other targets: `make bench`, `make bench-checks` (the bench with the bridge request and bank read word checks bound in), `make bench-lanes8` (the bench at eight lanes), `make synth`, `make place`, `make global-congestion` (the congestion estimate after global placement), `make place-congestion`, `make scan`, `make cts`, `make global-route`, `make route`, `make eco` (six ECO rounds on the routed database, flow/eco.tcl and flow/eco_route.tcl: round 1 splits the slow clock leaves, buffers SRAM pins over an antenna ratio and nets that stay over the slew or capacitance limit, and skews the SRAM write ports; round 2 repairs what round 1's reroutes leave; round 3 splits each clock leaf with a sink over 130 ps at tt into two leaves at the same depth and makes no other edit; round 4 repairs after it with the typical corner added, for hold at tt, and also buffers standard-cell pins over an antenna ratio; round 5 buffers the clock ports whose loads are over 1 ns of slew at ss and the SRAM outputs over 24.8 fF, and round 6 repeats round 4 after it; fill takes round 6; a reroute that stops with DRT-1231 takes the wires off the named pins' nets and routes again in a new session), `make final`, `make gds`, `make views` and `make model` (the Murphi models of the channel state protocol, outside CI).

The approved cell list is generated, not kept: `make cells` runs scripts/cell_list.py on the kit's LEF and its ss, tt and ff Liberty files and writes build/cells/approved.txt and its complement dont_use.txt (with the reason for each removed cell in removed.tsv), which synthesis and every layout stage read. Any gate-level netlist, the integrator's top included, is checked against it with

    python3 scripts/check_cells.py --approved build/cells/approved.txt --macro sky130_sram_2kbyte_1rw1r_32x512_8 NETLIST.v

which fails on any other cell; `make metrics-cells` runs it on the synthesis, placement, tree and final netlists.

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

Closed in this revision (commits 29d4f09 to 4982623), in the RTL, the bench and the documents, and laid out and signed off in route-8:
- A load ended by an uncorrectable word (`ld_retry`, `ld_stop` in `eng_sched`) ends its lane spread, so a load that starts in the cycle of the ended load's last spread step spreads all its lanes, both in the run from C after an uncorrectable W word and in the next channel after a stop. The code jump and the residues of taken rates have no such hazard, because the next load's start clears `jump_wait` and sets `res_todo`, and neither can act without `ld_busy`. Test: `reload_in_spread`, at four and eight lanes.
- The register port keeps `hreadyout` high during an `hclk` reset (AMBA 3 AHB-Lite Protocol Specification, section 7.1.2). An address phase in the two cycles before the bridge's synchronized reset rises is held (`early`, with `hreadyout`, cleared and set by `hresetn` itself), and a transfer waits in its data phase until the core has seen any request cut by the reset low and dropped its acknowledge (the request echo, a new synchronizer). The core acknowledges no request that it saw low after taking it, so a transfer started in the first cycles after the release is performed and completes with its own data. Tests: `reset_hclk_data_phase`, and `reset_hclk`'s check of `hreadyout` in reset. The bench's `hready` comes from an interconnect model, high outside a data phase to the block.
- The SDC applies the bounds and hold false paths between `clk_core`, `hclk` and `smp_clk` in func mode only. The flow removes the hold exceptions from its own view (flow/constraints.tcl), so that its hold repairs cover the hold between the domains that shift mode times. The tree stage balances the `hclk` and `smp_clk` roots to `clk_core`'s register arrival with a chain of 21 `clkbuf_4` at each port (flow/eco_procs.tcl), since `clk_core`'s registers arrived about 4.5 ns later at ss and every path between the domains needed that much hold delay (5,439 hold buffers and an overflowing global route in route-8's first pass). With the roots balanced the stage ended with 3,472 hold buffers, the global route had no overflow, and shift mode read setup +11.694 ns and hold +0.065 ns at ss, +0.016 ns at ff, on estimated wires (runs/route-8.rst). Sign-off on route-8's final database timed it: shift mode met setup (+11.737 ns at ss) and hold (+0.007 ns at ss, +0.032 ns at tt, +0.023 ns at ff) at every corner.
- The documents state residue targets written during a run, the first sample word after a core reset, sample resets close together, the failures that also abort the next channel's run, INJECT's COUNT, WORD 7 and CYCLE at two lanes, CNT_CORRECTED, the segment at which an idle engine starts, and a skip's write-back.

After route-8's sign-off, the bench gained a twelfth run, `skip_at_epoch` (commits 8f1e1a6 and 0b323ec), and the RTL is unchanged. The run loses to a sample reset a segment that begins at one channel's epoch: the channel's last sample before the segment is at chip 1022 and its first at chip 0, so only the skip's load of the previous-chip bit (state word bit 50) counts that epoch and clears the sums. The channel's next record must carry LOST and epoch count 3, and every record is compared with the model. The run passes on the RTL at four lanes and, in `make bench-lanes8`, at eight. At four lanes it fails on a copy of the RTL whose skip keeps `wb_prev` instead of loading `lb_prev` (`eng_sched`), a one-line fault that every run before it passed: the channel's record after the skip then carries epoch count 2 where the model has 3. `make function` in `.ci/run` on a clean clone of 0b323ec passed the bench, lines 99.60% and branches 98.21%, and mutants 30 of 30 and 18 of 20 (survivors 95 and 97).

Open:
- Release 1.0: a `signoff run --release` on route-8's database, then the release.
- `skip_at_epoch` has not run in sign-off's gatesim, on the synthesis and final netlists, which needs route-8's build; route-8's sign-off ran the eleven runs before it.
- Hold margins after the ECO rounds are thin: route-8's sign-off read +0.007 ns at ss, +0.032 ns at tt and +0.023 ns at ff (route-7: +0.102, +0.012 and +0.008 ns), and `clk_core`'s port skew 0.486 ns against 0.5 ns.
- The first detailed route (flow/detail_route.tcl) still retries DRT-1231 in the same session, where route-8's ECO rounds showed that the router keeps the stopped attempt's markers; it met no DRT-1231 on route-8.

Route-7's sign-off (RTL before 29d4f09), for the record: clock slew at tt was closed there by ECO rounds 4 and 5. Round 3's database had 12 clock pins over 150 ps at tt (worst 169.51 ps) on two tree leaves, from the load of each leaf's wire and pins on its `clkbuf_16` (flow/clock_leaves.tcl). Round 4 splits each leaf with a sink over 130 ps at tt into two leaves at the same depth, and round 5 repairs the hold misses that follow. Sign-off then read 129.04 ps at worst and passed. signoff/pending holds no row.

How route-8's signed-off database was built: route-8 is `make gds NUM_CORES=4` in a clean clone of commit 29d4f09; its tree stage and the stages after it ran again in that clone at commit f8540aa. In the same clone, pulled to 2bfd029, `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran the detailed route and ECO rounds 1 and 2; pulled to ee04ad6, it ran rounds 3 and 4, fill, the GDS, the views and a sign-off run (SIGNOFF FAIL, electrical only), with the changed ECO sources dated before round 2's stage files. Rounds 5 and 6, fill, the GDS, the views (`make -j 6 views`), the views' check, the sign-off run with `--record`, the idle power run and the project's checks ran in a second clone at commit b81172a, as separate make targets, from the first clone's stage files up to round 4 with every source dated before them. The changes to the ECO stages after rounds 1 and 2 touch neither round: their new steps are switched on only in later rounds, and the new-session retry acts only on DRT-1231, which rounds 1 and 2 did not meet. No ECO script or patch outside the flow's stages was used on route-8 or route-7; route-7's rounds, whose chain differs from route-8's, ran from the flow's stages at the commits named below.

How route-7's signed-off database was built: route-7 is `make route` from a clean clone of commit 23c0447. Its ECO rounds 1 and 2, fill and GDS ran in the same clone at commit 60a5503 (`make eco final gds`, with round 1's edit already built at 3560a0b with the same scripts). Round 3 ran in a second clone at commit 51d5d71, from copies of the first clone's stage files. Rounds 4 and 5, fill and GDS ran in a third clone at commit cbb0891, from copies of the second clone's stage files. In each later clone the source files were dated before the copied stage files, so that make took those as built. The views, the sign-off run, the idle power run and the project's checks then ran in the third clone at commit 14fc171 as separate make targets (`make signoff` runs the same steps one after another).

Weaknesses found and not closed:
- `reload_in_spread` aims at the hazard through the loader's exact cycle timing, which the bench cannot see, since sign-off's bench reaches only the ports. If that timing moves, the test still passes but no longer reaches the coincidence. Of its cases, W word 5 at four lanes, target 6 at four lanes, target 5 at eight lanes and the W-word cases at eight lanes do not reach it on the old RTL either; they stay in the test.
- The race in which the acknowledge of a request cut by `hresetn` arrives after the next request is raised was found by reading the old bridge; the bench's sweeps did not reproduce it (the old bridge failed them through the transfers lost in the first cycles after the release). The mend closes it by construction: a request is raised only after the core's view of the last one has been seen low.
- The first transfer after an `hresetn` takes up to 12 `hclk` cycles, 13 with a late synchronizer, so an interconnect time-out must allow for 13 (integration notes, Register port).
- `make function` on 29d4f09 left two survivors in the bridge besides 95 and 97 (route-7's 96 and 98, renumbered): 12, the bridge's wait for the returned request, which no test at the specified clocks can reach because the gap between a cut request and the next is longer than the core's synchronizer, and 21, `hclk_clear_n` tied high. `reset_hclk_slow_core` (with `clk_core` at 300 ns) and the second reset in `reset_hclk_data_phase` now fail on copies of the RTL with each of them and pass on the RTL (commit 3dabb60). `make function` on 3dabb60 then caught 30 of 30 and 18 of 20, with only 95 and 97 left.
- The bench's runs took 39.5 to 42.8 s together in sign-off's bench check, depending on the machine's load, against the 40 s that it asks for. With `drop_at_abort` added (632 us of simulated time, about 2 s) they took 32.6 s at commit db9a46a at a load average of about 3.5 on 15 cores, and 36.1 s in `make function` at a load average of about 10, so a more heavily loaded machine can still take more than 40 s. At commit 70171c5 they took 54.5 s together in `signoff run --only lock,design,bench,coverage,mutants` at a load average of 8 to 12, over the 40 s, which sign-off passes with a note. The simulated times are those of db9a46a, and the review's run still ends at 2,978,428 ns, but every run was slower by about the same factor (the rates run took 5.5 s against 2.8 s at db9a46a). In sign-off on route-3 (8 jobs, beside a 6-thread routing run) they took 19.6 s. With `skip_at_epoch` (739 us of simulated time) the twelve runs took 66.1 s together in `make function` in `.ci/run` at commit 0b323ec, beside the flow to global placement, `skip_at_epoch` 5.0 s of it.
- Mutants 96 and 98 (95 and 97 in the draw on 29d4f09) survive `make function`, and no test at the ports can catch them, because neither changes what the ports show. Mutant 96 leaves `ring_pending_q` in `u_eng1` without its reset. When a core reset cuts a ring read short, the word register then takes the read port's output at the engine clock's first edge after the release. Every run starts with a ring read whose word is registered before the run's first group reaches L1, so that extra word is never used. Mutant 98 loads `u_acc.res_q` in `u_eng1` also in cycles with no valid accumulate. The residues are read only by the comparison in the cycle after a valid accumulate and as the base of a valid accumulate that is not a run's first. A run's valid cycles at A follow each other without a gap and begin with its first, which takes the residues from the load buffer, so the changed residues are never read. On a copy of the RTL with each mutant in `u_eng1` and a shadow of the unmutated register, every run of `design.json` passes. Mutant 98 changes the residues in 454,886 cycles over those runs and none of them is read. The bench's core reset (`reset_core`) falls in no cycle with a ring read pending in engine 1, so the bench never reaches mutant 96. A test on that copy that reads `ring_pending_q` to place three core resets in such cycles does reach it: the word register then differs from the unmutated one in 14,632 cycles after the releases, no group uses it, and all 16 records match the model. Both remain survivors in sign-off's count, because its proof that no output changes stops at its CPU limit without a result. That run at commit 70171c5 passed lines 99.3%, branches 98.0% and mutants 30 of 30 and 18 of 20, with the same two survivors.
- The F5 assertion of one `csr_req` per request (`tests/bench_checks`) runs only in `make bench-checks`, because sign-off's bench may not reach inside `dut`. The bench runs at eight lanes only in `make bench-lanes8`, and only `replay_first_run`, `reload_in_spread` and `skip_at_epoch`; neither target is in `make test`, because each build takes about 7 minutes.
- At eight lanes (the copy of the top that `make bench-lanes8` builds), the review's run of `design.json` fails in two tests that assume four-lane runs. `restart_replay_fields` injects in run cycle 200, which a 128-cycle run never reaches (`INJECT still armed`), and `closed_sum_epoch` asks for an epoch that its CODE_INIT of 768 gives only at the four-lane code rate, which the bench halves at eight lanes (`no code phase gives the epoch asked for`). `take_once_rerun`, which failed there with `channel 37 has 1 records, expected 2`, now passes with `rate_take_window` and `take_once_replay`. It had placed its disable and its rate write 150 cycles after Y's take, which at eight lanes is after X's mismatch, and counted Y's record after a 700-cycle wait, by which time the record had arrived. It now writes halfway through X's run and counts the record from Y's restart.
- CNT_STOPPED counts one when two channels of an engine stop in the same cycle.
- `make model` needs the Debian package `rumur`, which .ci/run does not install, because CI does not run the models.
