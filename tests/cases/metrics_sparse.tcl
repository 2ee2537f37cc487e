# every standard cell but the taps removed, so the rows are nearly empty
read_db $::env(FLOW_BUILD)/3_2_global.odb
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "metrics_sparse: $removed cells removed"
write_db $::env(METRICS_DB)
