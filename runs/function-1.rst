function-1: bench, coverage and mutants on the first RTL
========================================================

``signoff run signoff/kaduna_corr.toml --only lock,design,bench`` on commit
76e86db (run bench1) passed all eleven bench runs in 25 s of simulation and
gave ``bench_segment_cycles = 4096``, at the specification's limit.

Coverage and mutants (run mut1, same commit)::

    PASS  coverage   lines 99.286 % (1113 of 1121), branches 97.471 % (501 of 514)
    PASS  mutants    all: 28 of 30 caught; control: 17 of 20 caught (2 others proved equivalent)
    survivor 20 (all): rtl/csr.sv:123: u_csr.g_channel[28].write_rate inverted
    survivor 26 (all): rtl/eng_sched.sv:584: ... u_eng1.u_sched.ctx_taken
    survivor 94 (control): rtl/corr_engine.sv:98: u_eng1.ring_pending_q is never reset
    survivor 96 (control): rtl/acc_bank.sv:125: u_eng1.u_acc.acc_valid stuck at 1 ... res_q
    survivor 98 (control): rtl/csr.sv:123: u_csr.g_channel[31].load[5] stuck at 1

The bench was then extended (commit 56e4930): the workload and rates runs read
CH_STATUS of all 32 channels around each rate take, and the late and reset_core
runs add engine 1 cases. Against copies of the RTL with each mutant applied by
hand, mutants 20, 98 and 26 now fail the bench, and bench2 passes on the real RTL
in 21.1 s. Mutants 94 and 96 still survive. Each changes only a value that is
overwritten before any use: the R1 word flag of 94 causes one stale capture
after a core reset, which the first ring read of every run overwrites, and the
residues of 96 change only in cycles with no valid sum and are reloaded at the
start of every run. For 94 this was traced in a scratch simulation; for 96 it
rests on reading the RTL and on the eleven passing runs. Neither can be seen at
the ports, and both stay listed.
