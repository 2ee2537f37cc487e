# Own bench builds beside sign-off's: the bench with the bridge request check bound into ahb_bridge and the read
# word check into csr_bank, at four lanes over every run of design.json, and at eight lanes for the replay of a
# first run, for a load stopped in its lane spread, whose eight-lane case differs from the four-lane ones, and for
# a skip at an epoch, whose code rate and segment the bench derives from LANES.
# Verilator flags follow sign-off's bench build; the eight-lane top is a copy of rtl/kaduna_corr.sv with its LANES
# default changed, because the bench itself may not override a parameter.

BENCH_CHECKS_OUT ?= build/bench_checks
BENCH_EXTRA ?=
BENCH_LANES8_TESTS ?= +test=replay_first_run,reload_in_spread,skip_at_epoch

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tests/scan_shift/clock_gate_cells.sv
BENCH_CHECK_FILES := tests/bench_checks/bridge_request_check.sv tests/bench_checks/read_word_check.sv

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	--top-module kaduna_corr_tb -j $(NUM_CORES) -O1 -CFLAGS -O1

# a run passes when it prints BENCH PASS and no error line
define bench_run
	@status=0; log=$(1)/run.$$(echo "$(2)" | tr -c 'a-z0-9_=\n' '_' | cut -c1-60).log; \
	timeout 600 $(1)/obj/Vkaduna_corr_tb +verilator+seed+1 $(2) +period_ns=12.5 > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || grep -q 'ERROR\|BENCH FAIL\|%Error\|Assertion failed' $$log \
	   || ! grep -q '^BENCH PASS$$' $$log; then \
	  grep 'ERROR\|BENCH\|%Error\|Assertion' $$log | head -n 20; echo "bench: FAIL $(2) (exit $$status, $$log)"; exit 1; fi; \
	echo "bench: pass $(2), $$(grep -o 'walltime [0-9.]* s' $$log)"
endef

.PHONY: bench-checks bench-lanes8

$(BENCH_CHECKS_OUT)/lanes4/obj/Vkaduna_corr_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECK_FILES) $(BENCH_EXTRA)
	mkdir -p $(BENCH_CHECKS_OUT)/lanes4
	$(BENCH_VERILATOR) --Mdir $(BENCH_CHECKS_OUT)/lanes4/obj $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
		$(BENCH_CHECK_FILES) $(BENCH_EXTRA) > $(BENCH_CHECKS_OUT)/lanes4/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_CHECKS_OUT)/lanes4/build.log; exit 1; }

$(BENCH_CHECKS_OUT)/lanes8/obj/Vkaduna_corr_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECK_FILES) $(BENCH_EXTRA)
	mkdir -p $(BENCH_CHECKS_OUT)/lanes8
	sed 's/parameter int LANES = 4$$/parameter int LANES = 8/' rtl/kaduna_corr.sv > $(BENCH_CHECKS_OUT)/lanes8/kaduna_corr.sv
	grep -q 'parameter int LANES = 8$$' $(BENCH_CHECKS_OUT)/lanes8/kaduna_corr.sv
	$(BENCH_VERILATOR) -DKADUNA_LANES=8 --Mdir $(BENCH_CHECKS_OUT)/lanes8/obj $(BENCH_MODELS) \
		$(filter-out rtl/kaduna_corr.sv,$(BENCH_RTL)) $(BENCH_CHECKS_OUT)/lanes8/kaduna_corr.sv $(BENCH_TB) \
		$(BENCH_CHECK_FILES) $(BENCH_EXTRA) > $(BENCH_CHECKS_OUT)/lanes8/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_CHECKS_OUT)/lanes8/build.log; exit 1; }

# every run of design.json, four at a time
bench-checks: $(BENCH_CHECKS_OUT)/lanes4/obj/Vkaduna_corr_tb
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(BENCH_CHECKS_OUT)/lanes4/plusargs
	@status=0; while read -r args; do \
	  $(MAKE) -s --no-print-directory bench-one BENCH_ONE_DIR=$(BENCH_CHECKS_OUT)/lanes4 "BENCH_ONE_ARGS=$$args" & \
	  while [ $$(jobs -r | wc -l) -ge $(NUM_CORES) ]; do sleep 1; done; \
	done < $(BENCH_CHECKS_OUT)/lanes4/plusargs; \
	for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

bench-lanes8: $(BENCH_CHECKS_OUT)/lanes8/obj/Vkaduna_corr_tb
	$(call bench_run,$(BENCH_CHECKS_OUT)/lanes8,$(BENCH_LANES8_TESTS))

.PHONY: bench-one
bench-one:
	$(call bench_run,$(BENCH_ONE_DIR),$(BENCH_ONE_ARGS))
