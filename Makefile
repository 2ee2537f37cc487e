SHELL := /bin/bash
NUM_CORES ?= 4
SIGNOFF_CONFIG := signoff/kaduna_corr.toml

.PHONY: all ci test bench function early signoff check-lock

all: place

include mk/*.mk

check-lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

# bench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# constraints and taps on the placed database
early: $(FLOW_BUILD)/3_2_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_2_global.odb -j $(NUM_CORES) --out build/signoff/early

# what CI runs on every landing
# The bench, coverage and mutants (sign-off's function checks, about 26 minutes on 8 jobs, most of it the
# coverage run) go in the background while the checks' bad inputs, the flow to global placement and the
# early run follow one another on the other cores (about 13 minutes on 6 threads); each of those stops
# the chain when it fails. The target fails if either side fails, and prints the function log at the end.
test:
	mkdir -p build
	$(MAKE) function > build/function.log 2>&1 & function=$$!; \
	$(MAKE) check-cases reset-x-case metrics-cases && $(MAKE) ci-flow && $(MAKE) early; chain=$$?; \
	wait $$function; result=$$?; \
	cat build/function.log; \
	echo "test: function exit $$result, checks and flow exit $$chain"; \
	test $$result -eq 0 -a $$chain -eq 0

ci:
	bash .ci/run
