SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_OUT := build/scan_shift
SCAN_CASES := $(SCAN_OUT)/cases

.PHONY: scan-shift scan-shift-case

# shift through every chain of the netlist
scan-shift:
	bash scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_OUT)

# the same check must fail on a chain with a cut link, and on chains that miss flip-flops
scan-shift-case:
	mkdir -p $(SCAN_CASES)
	python3 tests/cases/scan_broken_chain.py $(SCAN_NETLIST) $(SCAN_CASES)/cut_link.v --cut 3
	bash scripts/scan_shift.sh $(SCAN_CASES)/cut_link.v $(SCAN_CASES)/cut_link \
		> $(SCAN_CASES)/cut_link.log 2>&1; test $$? -ne 0
	grep 'scan_shift: FAIL chain 3, scan_out\[3\] stays at 0 from cycle' $(SCAN_CASES)/cut_link.log

	python3 tests/cases/scan_broken_chain.py $(SCAN_NETLIST) $(SCAN_CASES)/bypass.v --bypass 5 100
	bash scripts/scan_shift.sh $(SCAN_CASES)/bypass.v $(SCAN_CASES)/bypass \
		> $(SCAN_CASES)/bypass.log 2>&1; test $$? -ne 0
	grep "scan_shift: FAIL the chains hold [0-9]* of the netlist's [0-9]* scan flip-flops" $(SCAN_CASES)/bypass.log
	grep 'scan_shift: FAIL chain lengths [0-9]* to [0-9]* differ by more than 5%' $(SCAN_CASES)/bypass.log
	rm -rf $(SCAN_CASES)/*.v $(SCAN_CASES)/*/obj
