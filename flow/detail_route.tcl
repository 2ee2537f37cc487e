read_db $::env(FLOW_BUILD)/5_1_grt.odb
source $::env(PROJECT_ROOT)/flow/corners.tcl
set block [ord::get_db_block]

# detailed route
# Twenty rounds, against the router's default 64, bound the run on this congested layout; the few
# markers that later rounds would clear are left to sign-off's routing check.
set_routing_layers -signal met1-met4 -clock met3-met4
set route_arguments [list -verbose 1 -droute_end_iter 20 \
    -output_drc $::env(FLOW_BUILD)/reports/5_route_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_arguments

# antennas
# Global routing leaves antenna repair to this stage, so one round of diodes and rerouting follows the
# first route. Violations left after it are judged by sign-off's antenna check.
set antennas [check_antennas]
if {$antennas > 0 && [repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30]} {
    global_connect
    detailed_route {*}$route_arguments
    set antennas [check_antennas]
}
check_antennas -report_file $::env(FLOW_BUILD)/reports/5_route_antennas.rpt

proc drc_count {report} {
    set count 0
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $file
    return $count
}
set violations [drc_count $::env(FLOW_BUILD)/reports/5_route_drc.rpt]

set summary [open $::env(FLOW_BUILD)/reports/5_route.rpt w]
puts $summary "router violations: $violations"
puts $summary "antenna violations: $antennas"
close $summary
puts "detail_route: $violations router violations, $antennas antenna violations"

# A routed database with violations is still written and taken on to fill and GDS, because sign-off's
# routing, antenna and DRC checks judge it there and list every miss.
write_db $::env(FLOW_BUILD)/5_route.odb
