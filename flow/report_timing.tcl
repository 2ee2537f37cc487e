# worst paths at the slow corner, by path group and by kind
estimate_parasitics -placement
set timing_report $::env(FLOW_BUILD)/reports/${report_stage}_timing.rpt
set summary_report $::env(FLOW_BUILD)/reports/${report_stage}_summary.rpt
set summary [open $summary_report w]

proc slack_ns {path} {
    return [sta::time_sta_ui [$path slack]]
}

# path groups
puts $summary [format "%-14s %10s %12s %8s" "path group" "WNS (ns)" "TNS (ns)" failing]
set groups [lsearch -all -inline -not -exact [lsort [sta::path_group_names]] unconstrained]
foreach group $groups {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -corner slow -path_group [list $group] \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [slack_ns $path]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
    }
    puts $summary [format "%-14s %10.3f %12.3f %8d" $group $worst $total $failing]
}

foreach group $groups {
    puts $summary "\nworst paths of $group"
    utl::redirectStringBegin
    report_checks -path_delay max -corner slow -path_group [list $group] -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -format summary -digits 3
    puts $summary [string trimright [utl::redirectStringEnd]]
}

# kinds of path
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

# Each kind can span several path groups, so its worst slack is the least over all of them.
puts $summary ""
puts $summary [format "%-32s %10s" kind "slack (ns)"]
file delete $timing_report
foreach {kind selection} $kinds {
    set slack none
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 {*}$selection] {
        if {$slack eq "none" || [slack_ns $path] < $slack} {
            set slack [slack_ns $path]
        }
    }
    if {$slack ne "none"} {
        set slack [format %.3f $slack]
    }
    puts $summary [format "%-32s %10s" $kind $slack]
    report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 3 \
        {*}$selection >> $timing_report
}
close $summary

set summary [open $summary_report]
puts [read $summary]
close $summary
report_design_area
