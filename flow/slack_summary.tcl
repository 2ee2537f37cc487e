# setup and hold at both corners, written to reports/STAGE_slack.rpt
proc slack_summary {stage} {
    set report $::env(FLOW_BUILD)/reports/${stage}_slack.rpt
    set summary [open $report w]
    puts $summary [format "%-6s %-6s %10s %12s %9s" corner check "WNS (ns)" "TNS (ns)" failing]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set worst none
            set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
            if {[llength $paths]} {
                set worst [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
            }
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
                incr failing
            }
            puts $summary [format "%-6s %-6s %10s %12.3f %9d" $corner $check $worst $total $failing]
        }
    }
    close $summary
    set summary [open $report]
    puts [read $summary]
    close $summary
}
