proc fail {message} {
    puts "utilization: FAIL, $message"
    exit 1
}

if {[info exists ::env(METRICS_DB)]} {
    set database $::env(METRICS_DB)
} elseif {[info exists ::env(FLOW_BUILD)]} {
    set database $::env(FLOW_BUILD)/3_place.odb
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

# target band
set low 44.0
set high 46.0

# cell and macro areas
# Taps count as cells. Fill and decap do not, because they only take the space that placement left.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap|lpflow_decapkapwr)_} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
}
if {$cells == 0} {
    fail "$database has no standard cells"
}

# core less macros
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
    fail [format "the macros (%.0f um2) fill the core (%.0f um2)" $macro_area $core_area]
}
set utilization [expr {100.0 * $cell_area / $free_area}]

puts [format "utilization: %d cells, %.0f um2, over %.0f um2 of core less %d macros" $cells $cell_area $free_area $macros]
puts [format "METRIC utilization_pct %.2f" $utilization]
if {$utilization < $low || $utilization > $high} {
    puts [format "utilization: FAIL, %.2f%% is outside %.1f%% to %.1f%%" $utilization $low $high]
    exit 1
}
puts [format "utilization: PASS, %.2f%% is within %.1f%% to %.1f%%" $utilization $low $high]
