# ECO_OUT names the round (5_3_eco, 5_4_eco, 5_6_eco to 5_9_eco, flow/eco.tcl). ECO_ROUTE_SESSION counts this
# stage's sessions (route_fresh below): the first reads the edited database, a later one the database that
# the session before it wrote after DRT-1231.
set eco_out $::env(ECO_OUT)
set session 1
if {[info exists ::env(ECO_ROUTE_SESSION)]} {
    set session $::env(ECO_ROUTE_SESSION)
}
if {$session == 1} {
    read_db $::env(FLOW_BUILD)/${eco_out}_edit.odb
} else {
    read_db $::env(FLOW_BUILD)/${eco_out}_retry.odb
}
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

# Runs the detailed router. When it stops with DRT-1231 (a pin without an access point), the instances of the
# pins that it names in this stage's log lose the wires of their nets, the database is written to
# <round>_retry.odb, and a new session of this script routes it, at most three times; this session then
# ends. flow/eco_procs.tcl's route_with_retry, which the first detailed route uses, routes again in the same
# session instead, and there the router keeps the markers of the stopped attempt: on route-8's old round 3
# and on its round 3, the second attempt began with the first attempt's count (420 and 1,657 markers, all
# of them found within the first 30% of round 0's work, before the stop), and it ended at exactly that count
# after rounds that did not change it. A stop for any other reason, or a DRT-1231 whose pins the log does
# not name, is an error. The clearing of the named pins' nets repeats route_with_retry's: that procedure is
# in flow/eco_procs.tcl, an input of the detailed route stage, and route-8's detailed route is kept as built.
proc route_fresh {route_arguments log} {
    global eco_out session
    set block [ord::get_db_block]
    set start [file size $log]
    if {![catch {detailed_route {*}$route_arguments} message]} {
        return
    }
    if {![string match *DRT-1231* $message] || $session > 3} {
        error "eco: detailed route stopped in session $session: $message"
    }
    after 2000
    set stream [open $log]
    seek $stream $start
    set text [read $stream]
    close $stream
    set cleared 0
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    foreach {line pin} $pins {
        set inst_name [file dirname $pin]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name for the pin that DRT-1231 names"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    if {$cleared == 0} {
        error "eco: detailed route stopped with DRT-1231, and the log names no pin whose nets have wires"
    }
    puts "eco: DRT-1231 in session $session: [expr {[llength $pins] / 2}] pins, $cleared nets lose their\
        wires; a new session routes again"
    write_db $::env(FLOW_BUILD)/${eco_out}_retry.odb
    flush stdout
    exec env ECO_ROUTE_SESSION=[expr {$session + 1}] openroad -exit -no_init -threads [ord::thread_count] \
        $::env(PROJECT_ROOT)/flow/eco_route.tcl >@ stdout 2>@ stderr
    exit 0
}
route_fresh $route_arguments $log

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
    route_fresh $route_arguments $log
    set antennas [check_antennas]
    puts "eco: antenna round $antenna_round leaves $antennas nets"
}
check_antennas -report_file $::env(FLOW_BUILD)/reports/${eco_out}_antennas.rpt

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
