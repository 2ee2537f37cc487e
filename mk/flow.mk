NUM_CORES ?= 4
LANES ?= 4

PROJECT_ROOT := $(CURDIR)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
FLOW_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
CELLS_DIR := $(PROJECT_ROOT)/build/cells

KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_NAME).lef
SRAM_KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds
SRAM_LIB := $(FLOW_BUILD)/macros/$(SRAM_NAME).lib
SRAM_LEF := $(FLOW_BUILD)/macros/$(SRAM_NAME).lef

ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/kaduna_corr/base
ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) PROJECT_ROOT=$(PROJECT_ROOT) FLOW_RTL="$(FLOW_RTL)" \
	LANES=$(LANES) CELLS_DIR=$(CELLS_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF)

export FLOW_BUILD CELLS_DIR KIT_LIB_DIR KIT_LEF SRAM_LIB SRAM_LEF PROJECT_ROOT NUM_CORES

# Thread counts of the layout stages. The placer, router and repairs give the same database again only at
# the same thread count, so these are fixed and NUM_CORES does not change them: synthesis to the global
# route and the ECO rounds' edits run on FLOW_THREADS, the detailed route and the ECO rounds' reroutes on
# ROUTE_THREADS (route-6's counts; the reroutes took 2 h 16 min a round on 6 threads in eco-c).
FLOW_THREADS := 6
ROUTE_THREADS := 12

# one openroad session per stage, logged beside its database; a third argument sets the thread count
OPENROAD_STAGE = mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports && \
	openroad -exit -no_init -threads $(or $(3),$(FLOW_THREADS)) $(1) 2>&1 | tee $(FLOW_BUILD)/logs/$(2).log; \
	test $${PIPESTATUS[0]} -eq 0

.PHONY: cells check-cells synth floorplan place place-congestion global-congestion ci-flow check-floorplan check-cases flow-clean

# approved cell list
cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt: scripts/cell_list.py
	python3 scripts/cell_list.py --out $(CELLS_DIR) --lef $(KIT_LEF) --liberty \
		$(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
		$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
		$(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# run-time views of the SRAM
# The Liberty copy drops the 0.04 ns pin slew limit, which no driver meets at the slow corner. The LEF copy
# gives every input pin a gate area, so that antenna repair sees the nets that end on the macro. The kit's
# LEF has no li1 or cut obstructions and stops each edge pin 0.6 um short of its wire, so macro_obs.py
# adds those from the layout and fails if any layout shape is still outside an obstruction or a pin.
$(SRAM_LIB): $(SRAM_KIT_LIB)
	mkdir -p $(dir $@)
	sed -E '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@

$(SRAM_LEF): $(SRAM_KIT_LEF) $(SRAM_KIT_GDS) scripts/macro_obs.py
	mkdir -p $(dir $@)
	sed -E 's/^(\s*)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.antenna
	$(PYTHON_EXE) scripts/macro_obs.py --macro $(SRAM_NAME) --gds $(SRAM_KIT_GDS) --lef $@.antenna --out $@.covered
	rm $@.antenna
	mv $@.covered $@

# synthesis
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(FLOW_RTL) constraints/kaduna_corr.sdc flow/config.mk $(CELLS_DIR)/dont_use.txt $(SRAM_LIB) $(SRAM_LEF)
	test -n "$(FLOW_RTL)" || { echo "synth: no RTL in rtl/"; exit 1; }
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	mkdir -p $(FLOW_BUILD)/reports
	cp $(ORFS_WORK)/reports/sky130hd/kaduna_corr/base/synth_stat.txt $(FLOW_BUILD)/reports/1_synth_stat.txt
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt --macro $(SRAM_NAME) $@

check-cells: $(CELLS_DIR)/approved.txt
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt --macro $(SRAM_NAME) \
		$(wildcard $(FLOW_BUILD)/*.v)

# floorplan stages
floorplan: $(FLOW_BUILD)/2_floorplan.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/corners.tcl flow/constraints.tcl flow/rc.tcl
	$(call OPENROAD_STAGE,flow/floorplan.tcl,2_1_floorplan)

$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/macros.tcl
	$(call OPENROAD_STAGE,flow/macros.tcl,2_2_macros)

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/2_2_macros.odb flow/pins.tcl
	$(call OPENROAD_STAGE,flow/pins.tcl,2_3_pins)

$(FLOW_BUILD)/2_4_grid.odb: $(FLOW_BUILD)/2_3_pins.odb flow/grid.tcl
	$(call OPENROAD_STAGE,flow/grid.tcl,2_4_grid)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_4_grid.odb flow/taps.tcl
	$(call OPENROAD_STAGE,flow/taps.tcl,2_5_taps)

# placement stages
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place.png

$(FLOW_BUILD)/3_1_scan.odb: $(FLOW_BUILD)/2_floorplan.odb flow/scan.tcl
	$(call OPENROAD_STAGE,flow/scan.tcl,3_1_scan)

$(FLOW_BUILD)/3_2_global.odb: $(FLOW_BUILD)/3_1_scan.odb flow/global_place.tcl constraints/kaduna_corr.sdc
	$(call OPENROAD_STAGE,flow/global_place.tcl,3_2_global)

$(FLOW_BUILD)/3_3_repair.odb: $(FLOW_BUILD)/3_2_global.odb flow/repair.tcl
	$(call OPENROAD_STAGE,flow/repair.tcl,3_3_repair)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_3_repair.odb flow/detail_place.tcl flow/report_timing.tcl
	$(call OPENROAD_STAGE,flow/detail_place.tcl,3_4_detail)
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt --macro $(SRAM_NAME) $(FLOW_BUILD)/3_place.v

# openroad's viewer draws offscreen, and reports a picture that it could not write only as a warning
$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.odb flow/layout_image.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$< LAYOUT_PNG=$@ openroad -exit -no_init -threads $(NUM_CORES) flow/layout_image.tcl
	test -s $@

place-congestion: $(FLOW_BUILD)/3_place.odb flow/congestion.tcl
	export QT_QPA_PLATFORM=offscreen && $(call OPENROAD_STAGE,flow/congestion.tcl,3_place_congestion)

# the same estimate after global placement, before repair, to judge a floorplan early
global-congestion: $(FLOW_BUILD)/3_2_global.odb flow/congestion.tcl
	export QT_QPA_PLATFORM=offscreen CONGESTION_STAGE=3_2_global && $(call OPENROAD_STAGE,flow/congestion.tcl,3_2_global_congestion)

# checks
check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(call OPENROAD_STAGE,scripts/check_floorplan.tcl,check_floorplan)

ci-flow: $(FLOW_BUILD)/3_2_global.odb
	$(call OPENROAD_STAGE,flow/ci_checks.tcl,ci_checks)
	export CHECK_DB=$(FLOW_BUILD)/3_2_global.odb && $(call OPENROAD_STAGE,scripts/check_floorplan.tcl,check_floorplan_global)

flow-clean:
	rm -rf $(FLOW_BUILD)

# each check must fail on its bad input, with the message that the input calls for
CASES := $(FLOW_BUILD)/cases

check-cases: $(CELLS_DIR)/approved.txt $(FLOW_BUILD)/3_2_global.odb $(SRAM_LEF)
	mkdir -p $(CASES)
	$(PYTHON_EXE) scripts/macro_obs.py --macro $(SRAM_NAME) --gds $(SRAM_KIT_GDS) --lef $(SRAM_KIT_LEF) \
		> $(CASES)/kit_sram_lef.log 2>&1; test $$? -ne 0
	grep 'met3 east x 681.440 to 682.040 y 96.560 to 96.940' $(CASES)/kit_sram_lef.log
	grep 'li1 has 172109 open shapes' $(CASES)/kit_sram_lef.log
	$(PYTHON_EXE) scripts/macro_obs.py --macro $(SRAM_NAME) --gds $(SRAM_KIT_GDS) --lef $(SRAM_LEF)

	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt tests/cases/unapproved_cell.v \
		> $(CASES)/unapproved_cell.log 2>&1; test $$? -ne 0
	grep 'u_reg.q_reg\[0\] is sky130_fd_sc_hd__dfxtp_1, not approved' $(CASES)/unapproved_cell.log
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt tests/cases/truncated_netlist.v \
		> $(CASES)/truncated_netlist.log 2>&1; test $$? -ne 0
	grep 'cannot parse' $(CASES)/truncated_netlist.log

	CHECK_DB=$(CASES)/misplaced_macro.odb openroad -exit -no_init tests/cases/misplaced_macro.tcl
	CHECK_DB=$(CASES)/misplaced_macro.odb openroad -exit -no_init scripts/check_floorplan.tcl \
		> $(CASES)/misplaced_macro.log 2>&1; test $$? -ne 0
	grep 'u_eng1.*is MY, not R0' $(CASES)/misplaced_macro.log
	grep 'u_eng0.*more than 9 rows' $(CASES)/misplaced_macro.log
	grep 'u_eng0.*off the placement grid' $(CASES)/misplaced_macro.log

	CHECK_DB=$(CASES)/unpowered_cell.odb openroad -exit -no_init tests/cases/unpowered_cell.tcl
	CHECK_DB=$(CASES)/unpowered_cell.odb CHECK_SDC=tests/cases/stray_constraint.sdc \
		openroad -exit -no_init -threads $(NUM_CORES) flow/ci_checks.tcl > $(CASES)/unpowered_cell.log 2>&1; test $$? -ne 0
	grep 'ci_checks: FAIL constraints: .*retired_q_reg' $(CASES)/unpowered_cell.log
	grep 'ci_checks: FAIL 1 supply pins are not connected' $(CASES)/unpowered_cell.log
	rm -f $(CASES)/*.odb
