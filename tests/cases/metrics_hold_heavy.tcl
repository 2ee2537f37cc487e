# hold buffers added until they are a tenth of the cell area
read_db $::env(FLOW_BUILD)/3_2_global.odb
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
set count [expr {int(ceil($cell_area / 9.0 / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}
puts "metrics_hold_heavy: $count hold buffers added"
write_db $::env(METRICS_DB)
