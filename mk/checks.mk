.PHONY: reset-x reset-x-case

# four-state reset check of the synthesized netlist
reset-x: $(FLOW_BUILD)/1_synth.v
	bash scripts/reset_x.sh $(FLOW_BUILD)/1_synth.v build/reset_x/synth

# the same check must fail on a netlist whose hreadyout has no reset
reset-x-case:
	! bash scripts/reset_x.sh tests/cases/reset_x_bad.v build/reset_x/case
