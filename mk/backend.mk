FLOW_BUILD ?= $(CURDIR)/build/flow
BACKEND_CHECK_CELLS = python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt --macro $(SRAM_NAME)

.PHONY: scan cts global-route route eco final gds views

# scan chains
scan: $(FLOW_BUILD)/4_1_scan.odb

$(FLOW_BUILD)/4_1_scan.odb: $(FLOW_BUILD)/3_place.odb flow/scan_stitch.tcl
	$(call OPENROAD_STAGE,flow/scan_stitch.tcl,4_1_scan)

# clock tree, then timing repair on the built tree
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_2_tree.odb: $(FLOW_BUILD)/4_1_scan.odb flow/cts.tcl flow/clock_inner.tcl
	$(call OPENROAD_STAGE,flow/cts.tcl,4_2_tree)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_2_tree.odb flow/post_cts.tcl flow/eco_procs.tcl flow/rc.tcl flow/slack_summary.tcl constraints/kaduna_corr.sdc
	$(call OPENROAD_STAGE,flow/post_cts.tcl,4_3_post_cts)
	$(BACKEND_CHECK_CELLS) $(FLOW_BUILD)/4_cts.v

# routing
global-route: $(FLOW_BUILD)/5_1_grt.odb

route: $(FLOW_BUILD)/5_route.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl flow/rc.tcl flow/slack_summary.tcl
	$(call OPENROAD_STAGE,flow/global_route.tcl,5_1_grt)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_grt.odb flow/detail_route.tcl flow/eco_procs.tcl
	$(call OPENROAD_STAGE,flow/detail_route.tcl,5_2_route,$(ROUTE_THREADS))

# ECO rounds on the routed database: repairs on the extracted wires, the changed nets routed again.
# Round 1 (5_3_eco) works from the detailed route and splits the slow clock leaves (ECO_CLOCK_SLEW=1,
# flow/eco.tcl); round 2 (5_4_eco) works from round 1's result with the same edits but no clock edits, for
# what round 1's reroutes leave (hold on the split clock leaves, nets that the antenna rounds moved). The
# clock edits of route-3's round 2 (split leaves and delayed port registers, ECO_CLOCK=1) made setup and hold
# far worse there (runs/route-3.rst).
# Round 3 (5_6_eco) splits each clock leaf with a sink over 0.130 ns at tt into two leaves at the same depth
# and makes no other edit; round 4 (5_7_eco) repeats round 2's repairs with the typical corner added, for
# what the split leaves change and for hold at tt, which the other stages do not time, and buffers the
# standard-cell input pins over an antenna ratio (ECO_CELL_ANTENNA=1). Both keep the clock nets' wires beside
# their new cells (ECO_KEEP_CLOCK_WIRES). Round 5 (5_8_eco) buffers the clock ports whose loads are over the
# slew limit at ss and the SRAM outputs near their capacitance limit and makes no other edit; round 6
# (5_9_eco) repeats round 4 on its extracted wires. Fill takes round 6's result. Sign-off on route-8's
# round 4 passed every check but the electrical one: clk_core's port net at 1.278 ns of slew against 1 ns,
# and one SRAM output at 27.9 fF against 27.56 fF (runs/route-8.rst). On route-8, round 2's result left 19
# clock pins between 169.9 and 172.9 ps at tt, all of them CLK pins of u_eng1's bank clock gates, and one
# net over an antenna ratio (runs/route-8.rst). Route-7 had a further round between rounds 2 and 3, the
# typical repairs alone; on route-8 that round's edit added 5 cells and resized 3 at the hold and setup
# margins, and its reroute stalled at 420 markers, so the rounds after round 2 are the two above.
eco: $(FLOW_BUILD)/5_9_eco.odb

ECO_SCRIPTS = flow/eco.tcl flow/eco_procs.tcl flow/eco_edit_procs.tcl flow/extract.tcl flow/rc.tcl flow/slack_summary.tcl

$(FLOW_BUILD)/5_3_eco_edit.odb: $(FLOW_BUILD)/5_route.odb $(ECO_SCRIPTS) flow/clock_slew.tcl constraints/kaduna_corr.sdc
	export ECO_IN=5_route ECO_OUT=5_3_eco ECO_CLOCK=0 ECO_CLOCK_SLEW=1 && $(call OPENROAD_STAGE,flow/eco.tcl,5_3_eco)

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_eco_edit.odb flow/eco_route.tcl $(ECO_SCRIPTS)
	export ECO_OUT=5_3_eco && $(call OPENROAD_STAGE,flow/eco_route.tcl,5_3_eco_route,$(ROUTE_THREADS))

$(FLOW_BUILD)/5_4_eco_edit.odb: $(FLOW_BUILD)/5_3_eco.odb $(ECO_SCRIPTS) constraints/kaduna_corr.sdc
	export ECO_IN=5_3_eco ECO_OUT=5_4_eco ECO_CLOCK=0 ECO_CLOCK_SLEW=0 && $(call OPENROAD_STAGE,flow/eco.tcl,5_4_eco)

$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_4_eco_edit.odb flow/eco_route.tcl $(ECO_SCRIPTS)
	export ECO_OUT=5_4_eco && $(call OPENROAD_STAGE,flow/eco_route.tcl,5_4_eco_route,$(ROUTE_THREADS))

$(FLOW_BUILD)/5_6_eco_edit.odb: $(FLOW_BUILD)/5_4_eco.odb $(ECO_SCRIPTS) flow/clock_slew.tcl constraints/kaduna_corr.sdc
	export ECO_IN=5_4_eco ECO_OUT=5_6_eco ECO_CLOCK=0 ECO_CLOCK_SLEW=0 ECO_CLOCK_CLONE=1 ECO_KEEP_CLOCK_WIRES=1 && \
		$(call OPENROAD_STAGE,flow/eco.tcl,5_6_eco)

$(FLOW_BUILD)/5_6_eco.odb: $(FLOW_BUILD)/5_6_eco_edit.odb flow/eco_route.tcl $(ECO_SCRIPTS)
	export ECO_OUT=5_6_eco ECO_KEEP_CLOCK_WIRES=1 && $(call OPENROAD_STAGE,flow/eco_route.tcl,5_6_eco_route,$(ROUTE_THREADS))

$(FLOW_BUILD)/5_7_eco_edit.odb: $(FLOW_BUILD)/5_6_eco.odb $(ECO_SCRIPTS) constraints/kaduna_corr.sdc
	export ECO_IN=5_6_eco ECO_OUT=5_7_eco ECO_CLOCK=0 ECO_CLOCK_SLEW=0 ECO_TYPICAL=1 ECO_KEEP_CLOCK_WIRES=1 ECO_CELL_ANTENNA=1 && \
		$(call OPENROAD_STAGE,flow/eco.tcl,5_7_eco)

$(FLOW_BUILD)/5_7_eco.odb: $(FLOW_BUILD)/5_7_eco_edit.odb flow/eco_route.tcl $(ECO_SCRIPTS)
	export ECO_OUT=5_7_eco ECO_KEEP_CLOCK_WIRES=1 && $(call OPENROAD_STAGE,flow/eco_route.tcl,5_7_eco_route,$(ROUTE_THREADS))

$(FLOW_BUILD)/5_8_eco_edit.odb: $(FLOW_BUILD)/5_7_eco.odb $(ECO_SCRIPTS) constraints/kaduna_corr.sdc
	export ECO_IN=5_7_eco ECO_OUT=5_8_eco ECO_CLOCK=0 ECO_CLOCK_SLEW=0 ECO_SIGNOFF_ELECTRICAL=1 ECO_KEEP_CLOCK_WIRES=1 && \
		$(call OPENROAD_STAGE,flow/eco.tcl,5_8_eco)

$(FLOW_BUILD)/5_8_eco.odb: $(FLOW_BUILD)/5_8_eco_edit.odb flow/eco_route.tcl $(ECO_SCRIPTS)
	export ECO_OUT=5_8_eco ECO_KEEP_CLOCK_WIRES=1 && $(call OPENROAD_STAGE,flow/eco_route.tcl,5_8_eco_route,$(ROUTE_THREADS))

$(FLOW_BUILD)/5_9_eco_edit.odb: $(FLOW_BUILD)/5_8_eco.odb $(ECO_SCRIPTS) constraints/kaduna_corr.sdc
	export ECO_IN=5_8_eco ECO_OUT=5_9_eco ECO_CLOCK=0 ECO_CLOCK_SLEW=0 ECO_TYPICAL=1 ECO_KEEP_CLOCK_WIRES=1 ECO_CELL_ANTENNA=1 && \
		$(call OPENROAD_STAGE,flow/eco.tcl,5_9_eco)

$(FLOW_BUILD)/5_9_eco.odb: $(FLOW_BUILD)/5_9_eco_edit.odb flow/eco_route.tcl $(ECO_SCRIPTS)
	export ECO_OUT=5_9_eco ECO_KEEP_CLOCK_WIRES=1 && $(call OPENROAD_STAGE,flow/eco_route.tcl,5_9_eco_route,$(ROUTE_THREADS))

# fill and the final database, DEF and netlist
final: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_9_eco.odb flow/finish.tcl
	$(call OPENROAD_STAGE,flow/finish.tcl,6_final)
	$(BACKEND_CHECK_CELLS) $(FLOW_BUILD)/6_final.v

# layout stream
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/gds.py
	klayout -zz -r flow/gds.py 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log; test $${PIPESTATUS[0]} -eq 0

# hand-off views
# Each view comes from the final database in a session of its own. The timing model of a corner reads that
# corner's extracted wires, and the mode SDCs read the slow and fast ones.
VIEWS := $(FLOW_BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/kaduna_corr.lef $(VIEWS)/kaduna_corr.gds $(VIEWS)/kaduna_corr.v $(VIEWS)/kaduna_corr_pwr.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kaduna_corr_$(corner).spef $(VIEWS)/kaduna_corr_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/kaduna_corr_$(mode).sdc)
VIEW_STAGE = export VIEW=$(1) SRAM_NAME=$(SRAM_NAME) && $(call OPENROAD_STAGE,flow/views.tcl,6_views_$(1))

.PHONY: check-views

views: $(VIEW_FILES)

$(VIEWS)/kaduna_corr.lef: $(FLOW_BUILD)/6_final.odb $(SRAM_LEF) flow/views.tcl scripts/views_lef.py
	$(call VIEW_STAGE,abstract)
	python3 scripts/views_lef.py --cover met1,met2,met3,met4 --free met5 \
		--pin-nets $(FLOW_BUILD)/views_work/kaduna_corr_pin_nets.txt \
		--cells $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --cells $(SRAM_LEF) \
		$(FLOW_BUILD)/views_work/kaduna_corr_abstract.lef $@

$(VIEWS)/kaduna_corr_pwr.v: $(FLOW_BUILD)/6_final.odb flow/views.tcl
	$(call VIEW_STAGE,netlist)
	$(BACKEND_CHECK_CELLS) $@

$(VIEWS)/kaduna_corr.v: $(FLOW_BUILD)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/kaduna_corr.gds: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/kaduna_corr_%.spef: $(FLOW_BUILD)/6_final.odb flow/extract.tcl
	mkdir -p $(VIEWS)
	export EXTRACT_DB=$< EXTRACT_SPEF=$(VIEWS)/kaduna_corr.spef EXTRACT_CORNERS=$* && \
		$(call OPENROAD_STAGE,flow/extract.tcl,6_views_extract_$*)

$(VIEWS)/kaduna_corr_%.lib: $(VIEWS)/kaduna_corr_%.spef $(FLOW_BUILD)/6_final.odb $(SRAM_LIB) flow/views.tcl \
		constraints/kaduna_corr.sdc
	$(call VIEW_STAGE,$*)

$(VIEWS)/kaduna_corr_%.sdc: $(VIEWS)/kaduna_corr_slow.spef $(VIEWS)/kaduna_corr_fast.spef $(FLOW_BUILD)/6_final.odb \
		$(SRAM_LIB) flow/views.tcl flow/corners.tcl constraints/kaduna_corr.sdc
	$(call VIEW_STAGE,$*)

# the views as chip integration reads them, and the bad inputs that the check must refuse
check-views: $(VIEW_FILES)
	bash scripts/check_views.sh $(VIEWS) $(FLOW_BUILD)/check_views
