read_db $::env(FLOW_BUILD)/3_3_repair.odb
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl

# legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Legalization moves some cells by up to 200 um, which left drivers over the slew limit and setup paths
# short, so both repairs run again on the legal placement and their few new cells are legalized.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 4
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

write_db $::env(FLOW_BUILD)/3_place.odb
write_verilog $::env(FLOW_BUILD)/3_place.v
write_def $::env(FLOW_BUILD)/3_place.def

set report_stage 3_place
source $::env(PROJECT_ROOT)/flow/report_timing.tcl
