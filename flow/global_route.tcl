read_db $::env(FLOW_BUILD)/4_cts.odb
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $::env(PROJECT_ROOT)/flow/slack_summary.tcl
set block [ord::get_db_block]

# constraints on the built tree
# The SDC is read ahead of routing, so that the router knows the clock nets, and with the placement's wire
# estimate, so that the port delays count from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/constraints.tcl
unset_case_analysis [get_ports {scan_en test_mode}]

# With the scan enable free and the functional clocks, a chain's step into another domain shows as a path
# between asynchronous clocks. It is a shift path only, which sign-off times in shift mode.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_false_path -through $lockup_outputs
}

# routing layers
# The reductions are set here and not before placement, because the placer reads them too and packed the
# centre until it overflowed. These values routed a flat block with six SRAMs.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# global route
# The router stops with an error while any edge overflows, and the congested database is kept for a look.
pin_access
if {[catch {
    global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_BUILD)/reports/5_1_grt_congestion.rpt
} message]} {
    write_db $::env(FLOW_BUILD)/5_1_grt_congested.odb
    error $message
}

# timing repair on the global routes
# The wires of the global routes are longer than the placement's estimate, so setup and hold are
# repaired again on them, and only the nets that the repair changed are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 0.02
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/5_1_grt_incremental.rpt

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
set antennas [check_antennas -report_file $::env(FLOW_BUILD)/reports/5_1_grt_antennas.rpt]

# timing on the global routes
estimate_parasitics -global_routing
slack_summary 5_1_grt

set summary [open $::env(FLOW_BUILD)/reports/5_1_grt_slack.rpt a]
puts $summary "antenna violations: $antennas"
close $summary
puts "global_route: antenna violations $antennas"

write_db $::env(FLOW_BUILD)/5_1_grt.odb
