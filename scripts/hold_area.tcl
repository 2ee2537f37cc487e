proc fail {message} {
    puts "hold_area: FAIL, $message"
    exit 1
}

if {[info exists ::env(METRICS_DB)]} {
    set database $::env(METRICS_DB)
} elseif {[info exists ::env(FLOW_BUILD)]} {
    set database $::env(FLOW_BUILD)/6_final.odb
} else {
    fail "neither METRICS_DB nor FLOW_BUILD is set"
}
if {![file isfile $database]} {
    fail "no database $database"
}
if {[catch {read_db $database} message]} {
    fail "cannot read $database ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ceiling 8.0

# hold buffers and cell area
# Hold repair names its buffers hold<N> at the top of the flat netlist, and inserts nothing else under that name.
set cell_area 0.0
set hold_area 0.0
set holds 0
set strays {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_WELLTAP" || $type eq "CORE_SPACER"} {
        continue
    }
    if {[regexp {__(fill|decap|lpflow_decapkapwr)_} [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$} [$master getName]]} {
            lappend strays "[$inst getName] ([$master getName])"
        }
        set hold_area [expr {$hold_area + $area}]
        incr holds
    }
}
if {$cell_area == 0} {
    fail "$database has no standard cells"
}
if {[llength $strays]} {
    fail "[llength $strays] cells named hold<N> are not buffers: [lrange $strays 0 4]"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_area: %d hold buffers, %.0f um2 of %.0f um2 of cells" $holds $hold_area $cell_area]
puts [format "METRIC hold_buffer_area_pct %.2f" $share]
if {$share >= $ceiling} {
    puts [format "hold_area: FAIL, %.2f%% is not under %.1f%%" $share $ceiling]
    exit 1
}
puts [format "hold_area: PASS, %.2f%% is under %.1f%%" $share $ceiling]
