read_db $::env(FLOW_BUILD)/4_2_tree.odb
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/rc.tcl
source $::env(PROJECT_ROOT)/flow/slack_summary.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints on the built tree
# The SDC is read once the tree is built and its wires are estimated, so that the port delays count from
# the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/constraints.tcl

# The scan enable and test mode are left free here, so that the shift paths along the chains get their
# hold repair together with the functional paths. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# With the scan enable free and the functional clocks, a chain's step into another domain shows as a path
# between asynchronous clocks. It is a shift path only, which sign-off times in shift mode.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_false_path -through $lockup_outputs
}
# The scan inputs are timed against clk_core, and a chain whose first segment is in hclk or smp_clk then
# shows a path between asynchronous clocks into its first flip-flop's scan input. It is a shift path only,
# which sign-off times in shift mode, where one tester clock drives all three clock ports.
set_false_path -from [get_ports scan_in*] -to [get_clocks {hclk smp_clk}]
estimate_parasitics -placement
slack_summary 4_2_tree

# port registers
# Sign-off allows 0.5 ns between a port register's clock and the mean of the clock's port registers. On
# route-3 five clk_core port registers arrived up to 0.559 ns early at ss, so those more than 0.3 ns early
# get a later clock here, ahead of the repairs (flow/eco_procs.tcl).
source $::env(PROJECT_ROOT)/flow/eco_procs.tcl
puts "post_cts: [delay_early_port_registers $block 0.3] port registers' clocks delayed"
estimate_parasitics -placement

# clock roots balanced for shift mode (flow/eco_procs.tcl)
catch {check_placement}
puts "post_cts: [balance_clock_roots $block {hclk smp_clk}] root buffers on hclk and smp_clk"
estimate_parasitics -placement
slack_summary 4_2_balanced

# setup
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 4

# hold
# Delay cells are not approved, so hold is repaired with buffers alone.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05

set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        set master [$inst getMaster]
        incr hold_buffers
        set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}

# legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
slack_summary 4_cts
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *__tap* [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
set summary [open $::env(FLOW_BUILD)/reports/4_cts_slack.rpt a]
puts $summary [format "hold buffers: %d, %.0f um2, %.2f%% of the standard-cell area" $hold_buffers $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
close $summary
puts [format "post_cts: %d hold buffers, %.0f um2" $hold_buffers $hold_area]
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_design_area

write_db $::env(FLOW_BUILD)/4_cts.odb
write_verilog $::env(FLOW_BUILD)/4_cts.v
