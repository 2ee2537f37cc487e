# The placed database by default; CONGESTION_STAGE names another stage, such as 3_2_global, to judge a
# floorplan before repair.
set stage 3_place
if {[info exists ::env(CONGESTION_STAGE)]} {
    set stage $::env(CONGESTION_STAGE)
}
read_db $::env(FLOW_BUILD)/$stage.odb
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl

# global route for congestion only, not saved
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
# Ten rounds of rerouting, against the router's default fifty, keep this estimate to about a quarter hour.
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $::env(FLOW_BUILD)/reports/${::stage}_congestion.rpt

# The viewer draws only once it has started, so the map and the table are a procedure that gui::show runs.
proc write_congestion {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::fit
    save_image -width 1000 $::env(FLOW_BUILD)/reports/${::stage}_congestion.png

    # worst tiles of the map, by the usage of their most crowded direction
    set dump $::env(FLOW_BUILD)/reports/${::stage}_congestion.csv
    gui::dump_heatmap Routing $dump
    set tiles {}
    set file [open $dump]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] x0 y0 x1 y1 value
        if {[string is double -strict $value]} {
            lappend tiles [list $value $x0 $y0 $x1 $y1]
        }
    }
    close $file

    set table [open $::env(FLOW_BUILD)/reports/${::stage}_congestion_worst.txt w]
    puts $table [format "%10s  %-30s  %s" "usage (%)" "tile (um)" "beside"]
    foreach tile [lrange [lsort -real -decreasing -index 0 $tiles] 0 19] {
        lassign $tile value x0 y0 x1 y1
        set nearest ""
        set distance ""
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set dx [expr {max(0, max([$box xMin] / $dbu - $x1, $x0 - [$box xMax] / $dbu))}]
            set dy [expr {max(0, max([$box yMin] / $dbu - $y1, $y0 - [$box yMax] / $dbu))}]
            if {$distance eq "" || hypot($dx, $dy) < $distance} {
                set distance [expr {hypot($dx, $dy)}]
                set nearest [$inst getName]
            }
        }
        puts $table [format "%10.1f  %-30s  %s, %.0f um away" $value "($x0, $y0) to ($x1, $y1)" $nearest $distance]
    }
    close $table
}

gui::show write_congestion false

set table [open $::env(FLOW_BUILD)/reports/${::stage}_congestion_worst.txt]
puts [read $table]
close $table
