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
check. In its netlist only the next-state logic of ``cm_word`` changes, so the
residue check of the write-back words is untouched; in the write phases the word
count wraps at 8 instead of 6, so the C phase writes word 7 (never loaded) and a
word 8 whose address is word 0 with zero data, which the correct word 0 replaces
in the next cycle, and the commit ends two cycles later. A probe bench that
printed every record with its arrival time (scratch, not committed) saw the same
records, counters and SEGCYC on the real RTL and on a hand-mutated copy in every
run; engine 0's records came 0 to 14 cycles later, and under the full stream
buffer of the backpressure run a different record was dropped (27 in both). The
specification fixes none of these timings, so no check at the ports can catch
109 and it stays listed.
