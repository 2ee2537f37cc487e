read_db $::env(FLOW_BUILD)/3_2_global.odb
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl
estimate_parasitics -placement

# port buffers
# buffer_ports leaves out inputs under case analysis, so test_mode and scan_en get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {test_mode scan_en} {
    set net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match sky130_fd_sc_hd__buf_* [get_property [get_cells -of_objects $loads] ref_name]]} {
        continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -buffer_name ${port}_buffer
}

# reset trees, ahead of repair_design, which would chain the reset nets' repeaters
# FANOUT_TREE = N also gives every other net of more than N loads a tree by position; tried with 32 in
# place-6 (ft1) and left off: after the tree their wire left 19,329 of overflow, against 2,578 in route-2.
source $::env(PROJECT_ROOT)/flow/reset_tree.tcl
reset_tree_build
if {[info exists ::env(FANOUT_TREE)]} {
    fanout_tree_build $::env(FANOUT_TREE)
}

# ties, slew, capacitance and fanout
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
# repair_design leaves nets that case analysis holds constant alone, so scan_en, which reaches every flip-flop,
# would keep one driver. Its case analysis and that of test_mode are lifted for this step to give them buffer
# trees, and set again before timing repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 4

global_connect

report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $::env(FLOW_BUILD)/3_3_repair.odb
