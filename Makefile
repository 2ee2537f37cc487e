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
# Each step runs after the one before it and stops the chain when it fails.
test:
	$(MAKE) function
	$(MAKE) check-cases reset-x-case metrics-cases
	$(MAKE) ci-flow
	$(MAKE) early

ci:
	bash .ci/run
