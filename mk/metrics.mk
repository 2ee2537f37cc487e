METRICS_NETLIST ?= $(FLOW_BUILD)/6_final.v
HOLD_DB ?= $(FLOW_BUILD)/6_final.odb
METRICS_CASES := $(FLOW_BUILD)/cases/metrics

.PHONY: metrics metrics-utilization metrics-gated metrics-hold metrics-cells idle-power metrics-cases

# targets that sign-off does not measure, on the build as it stands
# The metrics never start the flow, so a stage that has not been run fails as a missing file.
metrics:
	$(MAKE) -k --no-print-directory metrics-utilization metrics-gated metrics-hold metrics-cells

metrics-utilization:
	export METRICS_DB=$(FLOW_BUILD)/3_place.odb && $(call OPENROAD_STAGE,scripts/utilization.tcl,metrics_utilization)

metrics-gated:
	python3 scripts/gated_share.py $(METRICS_NETLIST)

metrics-hold:
	export METRICS_DB=$(HOLD_DB) && $(call OPENROAD_STAGE,scripts/hold_area.tcl,metrics_hold_area)

metrics-cells: $(CELLS_DIR)/approved.txt
	bash scripts/netlists.sh $(FLOW_BUILD) $(CELLS_DIR)/approved.txt $(SRAM_NAME)

# standard-cell idle power, from the reports of a full-load and an idle sign-off run
FULL_REPORT ?= build/signoff/kaduna_corr/report.json
IDLE_REPORT ?= build/signoff/idle/report.json

idle-power:
	test -n "$(FULL_REPORT)" -a -n "$(IDLE_REPORT)" || { echo "idle-power: FAIL, give FULL_REPORT and IDLE_REPORT"; exit 1; }
	python3 scripts/idle_power.py $(FULL_REPORT) $(IDLE_REPORT)

# each metric must fail on its bad input, with the reason that the input calls for
metrics-cases: $(CELLS_DIR)/approved.txt
	rm -rf $(METRICS_CASES)
	mkdir -p $(METRICS_CASES)/netlists

	export METRICS_DB=$(METRICS_CASES)/sparse.odb && openroad -exit -no_init tests/cases/metrics_sparse.tcl
	METRICS_DB=$(METRICS_CASES)/sparse.odb openroad -exit -no_init scripts/utilization.tcl \
		> $(METRICS_CASES)/sparse.log 2>&1; test $$? -ne 0
	grep 'utilization: FAIL, [0-9.]*% is outside 44.0% to 46.0%' $(METRICS_CASES)/sparse.log

	python3 scripts/gated_share.py tests/cases/metrics_ungated.v > $(METRICS_CASES)/ungated.log 2>&1; test $$? -ne 0
	grep 'gated_share: 3 of 6 flip-flops behind clock gates' $(METRICS_CASES)/ungated.log
	grep 'gated_share: FAIL, 50.00% is below 90%' $(METRICS_CASES)/ungated.log
	python3 scripts/gated_share.py tests/cases/truncated_netlist.v > $(METRICS_CASES)/truncated.log 2>&1; test $$? -ne 0
	grep 'gated_share: FAIL, cannot parse' $(METRICS_CASES)/truncated.log

	export METRICS_DB=$(METRICS_CASES)/hold_heavy.odb && openroad -exit -no_init tests/cases/metrics_hold_heavy.tcl
	METRICS_DB=$(METRICS_CASES)/hold_heavy.odb openroad -exit -no_init scripts/hold_area.tcl \
		> $(METRICS_CASES)/hold_heavy.log 2>&1; test $$? -ne 0
	grep 'hold_area: FAIL, 10.00% is not under 8.0%' $(METRICS_CASES)/hold_heavy.log

	cp tests/cases/unapproved_cell.v $(METRICS_CASES)/netlists/1_synth.v
	bash scripts/netlists.sh $(METRICS_CASES)/netlists $(CELLS_DIR)/approved.txt $(SRAM_NAME) \
		> $(METRICS_CASES)/netlists.log 2>&1; test $$? -ne 0
	grep 'netlists: FAIL, no netlist .*/4_cts.v' $(METRICS_CASES)/netlists.log
	grep 'u_reg.q_reg\[0\] is sky130_fd_sc_hd__dfxtp_1, not approved' $(METRICS_CASES)/netlists.log
	grep 'netlists: FAIL, 2 unapproved cells' $(METRICS_CASES)/netlists.log

	python3 scripts/idle_power.py tests/cases/metrics_power_full.json tests/cases/metrics_power_idle.json \
		> $(METRICS_CASES)/idle_power.log 2>&1; test $$? -ne 0
	grep 'idle_power: FAIL, 20.00% is over 15%' $(METRICS_CASES)/idle_power.log
	python3 scripts/idle_power.py tests/cases/metrics_power_full.json tests/cases/metrics_power_not_run.json \
		> $(METRICS_CASES)/power_not_run.log 2>&1; test $$? -ne 0
	grep 'idle_power: FAIL, the power check did not run' $(METRICS_CASES)/power_not_run.log
	rm -f $(METRICS_CASES)/*.odb
