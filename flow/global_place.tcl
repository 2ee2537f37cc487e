read_db $::env(FLOW_BUILD)/3_1_scan.odb
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl

# routing layers
set_routing_layers -signal met1-met4 -clock met3-met4

# global placement
# The target density leaves the centre room for the repair buffers and for routing between the columns.
# Timing-driven placement is left off, because its rebuffering pass took over ten minutes per 10,000 pins
# at this size. Timing is repaired after placement instead.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.55 -pad_left 0 -pad_right 0

global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(FLOW_BUILD)/3_2_global.odb
