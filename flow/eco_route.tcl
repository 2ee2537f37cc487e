# ECO_OUT names the round (5_3_eco to 5_7_eco, flow/eco.tcl).
set eco_out $::env(ECO_OUT)
read_db $::env(FLOW_BUILD)/${eco_out}_edit.odb
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/rc.tcl
source $::env(PROJECT_ROOT)/flow/slack_summary.tcl
source $::env(PROJECT_ROOT)/flow/eco_procs.tcl
set block [ord::get_db_block]

# constraints as on the global routes, for the slack after the round
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/constraints.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_false_path -through $lockup_outputs
}
set_false_path -from [get_ports scan_in*] -to [get_clocks {hclk smp_clk}]

# detailed route of the nets that flow/eco.tcl left without wires
# The same bound on the router's rounds as the first detailed route.
set_routing_layers -signal met1-met4 -clock met3-met4
set iterations 20
if {[info exists ::env(DRT_ITERATIONS)]} {
    set iterations $::env(DRT_ITERATIONS)
}
set route_arguments [list -verbose 1 -droute_end_iter $iterations \
    -output_drc $::env(FLOW_BUILD)/reports/${eco_out}_drc.rpt -drc_report_iter_step 1]
set log $::env(FLOW_BUILD)/logs/${eco_out}_route.log
set drc_report $::env(FLOW_BUILD)/reports/${eco_out}_drc.rpt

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
# Runs route_with_retry (flow/eco_procs.tcl). When the router ends with markers, every net that its last
# report names loses its wires and the router runs again, at most twice. On route-8's round 3 (an edit of
# 5 cells and 262 nets without wires) the router stayed at 420 markers from its 8th round to its 20th, and
# an antenna round's reroute came back to the same 420. Each of the first 40 markers lay between a net that
# the edit had left without wires and a cell or a net that kept its wires from the round before, which
# suggests that the router does not rip up wires that it reads from the database; with both nets' wires
# gone it can move either. A report that names no net, or a name not found in the database, is an error.
# Rounds that end at 0 markers, such as route-8's rounds 1 and 2, never take this path.
proc route_clean {route_arguments log drc_report} {
    set block [ord::get_db_block]
    route_with_retry $route_arguments $log
    for {set pass 1} {$pass <= 2} {incr pass} {
        set markers [drc_count $drc_report]
        if {$markers == 0} {
            return
        }
        set stream [open $drc_report]
        set names [dict create]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
                foreach src [split [string trim $srcs] " "] {
                    if {[string match net:* $src]} {
                        dict set names [string range $src 4 end] 1
                    }
                }
            }
        }
        close $stream
        set cleared 0
        foreach name [dict keys $names] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: net $name of $drc_report not found"
            }
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        if {[dict size $names] == 0} {
            error "eco: $markers router markers, and $drc_report names no net"
        }
        puts "eco: $markers router markers left, pass $pass: [dict size $names] nets named, $cleared of them lose\
            their wires"
        route_with_retry $route_arguments $log
    }
}
route_clean $route_arguments $log $drc_report

# Antennas on the detailed routes
# The diodes that global routing placed leave some nets over the ratio once the detailed routes are drawn
# (120 on the first route of the 45% outline, against 6 on the global routes), and rerouted nets can break
# the ratio again. Each round places diodes on the detailed routes, clears the wires beside them as the
# repairs' cells do, and routes again; the first route stage leaves this to here when more than 50 nets
# are over.
set antennas [check_antennas]
set antenna_round 0
while {$antennas > 0 && $antenna_round < 2} {
    incr antenna_round
    set snapshot [placement_snapshot $block]
    if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30]} {
        break
    }
    global_connect
    puts "eco: antenna round $antenna_round, [clear_neighbours $block $snapshot] nets beside the diodes lose their wires"
    route_clean $route_arguments $log $drc_report
    set antennas [check_antennas]
    puts "eco: antenna round $antenna_round leaves $antennas nets"
}
check_antennas -report_file $::env(FLOW_BUILD)/reports/${eco_out}_antennas.rpt

set violations [drc_count $drc_report]

set summary [open $::env(FLOW_BUILD)/reports/${eco_out}_route.rpt w]
puts $summary "router violations: $violations"
puts $summary "antenna violations: $antennas"
close $summary
puts "eco: $violations router violations, $antennas antenna violations"

write_db $::env(FLOW_BUILD)/${eco_out}.odb

# slack after the round, on the written database's wires
extract_spef $::env(FLOW_BUILD)/${eco_out}.odb $::env(FLOW_BUILD)/${eco_out}.spef
slack_summary ${eco_out}
