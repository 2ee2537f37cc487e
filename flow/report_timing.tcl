# worst paths at the slow corner, by kind
estimate_parasitics -placement
set timing_report $::env(FLOW_BUILD)/reports/${report_stage}_timing.rpt
set summary_report $::env(FLOW_BUILD)/reports/${report_stage}_summary.rpt
set sram_cells [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]

set kinds {}
foreach clock {clk_core hclk smp_clk} {
    lappend kinds "$clock to $clock" [list -from [get_clocks $clock] -to [get_clocks $clock]]
}
lappend kinds "SRAM read to register" [list -through $sram_outputs]
lappend kinds "register to SRAM" [list -to $sram_inputs]
lappend kinds "input port" [list -from [all_inputs]]
lappend kinds "output port" [list -to [all_outputs]]
foreach {from to} {hclk clk_core clk_core hclk smp_clk clk_core} {
    lappend kinds "crossing $from to $to" [list -from [get_clocks $from] -to [get_clocks $to]]
}

set summary [open $summary_report w]
puts $summary [format "%-32s %10s" kind "slack (ns)"]
file delete $timing_report
foreach {kind selection} $kinds {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack {*}$selection]
    set slack none
    if {[llength $paths]} {
        set slack [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
    puts $summary [format "%-32s %10s" $kind $slack]
    report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 3 \
        {*}$selection >> $timing_report
}

puts $summary ""
puts $summary [format "%-10s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" failing]
foreach clock {clk_core hclk smp_clk} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -corner slow -path_group $clock \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$path slack]]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
    }
    puts $summary [format "%-10s %10.3f %12.3f %10d" $clock $worst $total $failing]
}
close $summary

set summary [open $summary_report]
puts [read $summary]
close $summary
report_design_area
