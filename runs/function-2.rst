function-2: bench, coverage and mutants after the timing fixes
==============================================================

``make function`` on commit 3d301bc (run function2, 4 threads): all eleven bench
runs pass with ``bench_segment_cycles = 4096`` (26.3 s of simulation), coverage
is 99.32% of lines (1,168 of 1,176) and 97.47% of branches (500 of 513), and the
mutant check passes::

    pass all: 100 % (at least 85), 30 of 30 caught
    pass control: 85 % (at least 70), 17 of 20 caught
    survivor 94 (control): rtl/corr_engine.sv:98: u_eng1.ring_pending_q is never reset
    survivor 96 (control): rtl/acc_bank.sv:125: u_eng1.u_acc.acc_valid stuck at 1 ... res_q
    survivor 109 (control): rtl/eng_sched.sv:988: 'cm_phase == 2'd0' stuck at 1 ... cm_word

Mutants 94 and 96 are the survivors of function-1, which change only values that
are overwritten before any use. Mutant 109 is new with the registered write-back
check and gets a better test.
