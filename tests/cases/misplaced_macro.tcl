# engine 1's ring turned to MY and engine 0's ring moved 20 um down, off the row grid
read_db $::env(FLOW_BUILD)/3_2_global.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set path [string map {/ .} [$inst getName]]
    if {[string match u_eng1.u_ring* $path]} {
        $inst setPlacementStatus PLACED
        set location [$inst getLocation]
        $inst setOrient MY
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
    }
    if {[string match u_eng0.u_ring* $path]} {
        $inst setPlacementStatus PLACED
        set location [$inst getLocation]
        $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - 20 * [$block getDbUnitsPerMicron]}]
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(CHECK_DB)
