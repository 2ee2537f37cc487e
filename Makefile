SHELL := /bin/bash
NUM_CORES ?= 4
SIGNOFF_CONFIG := signoff/kaduna_corr.toml

.PHONY: all ci bench early signoff check-lock

all: place

include mk/*.mk

check-lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci:
	bash .ci/run
