read_db $::env(FLOW_BUILD)/3_3_repair.odb
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl

# legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

write_db $::env(FLOW_BUILD)/3_place.odb
write_verilog $::env(FLOW_BUILD)/3_place.v
write_def $::env(FLOW_BUILD)/3_place.def

set report_stage 3_place
source $::env(PROJECT_ROOT)/flow/report_timing.tcl
