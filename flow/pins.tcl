read_db $::env(FLOW_BUILD)/2_2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]

proc bus {name high} {
    set bits {}
    for {set bit 0} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# west edge, north of the west macro column
set column_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < [$die xMax] / 2} {
        set column_top [expr {max($column_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
set sample_pins [list smp_clk smp_rst_n {*}[bus smp_i 1] {*}[bus smp_q 1]]
set_io_pin_constraint -pin_names $sample_pins -group -order \
    -region [format "left:%.2f-%.2f" [expr {$column_top + 4}] [expr {$core_top - 2}]]

# north edge
# The register port lies west of the centre and the stream east of it, with clk_core at the centre,
# where its tree starts.
set centre [expr {$die_width / 2}]
set ahb_pins [list irq hresp hreadyout {*}[bus hrdata 31] {*}[bus hwdata 31] {*}[bus haddr 11] \
    {*}[bus hsize 2] {*}[bus htrans 1] hwrite hready hsel hresetn hclk]
set stream_pins [list dump_ready dump_valid {*}[bus dump_data 63]]
set_io_pin_constraint -pin_names $ahb_pins -group -order \
    -region [format "top:%.2f-%.2f" [expr {$centre - 310}] [expr {$centre - 6}]]
set_io_pin_constraint -pin_names {clk_core rst_core_n} -group -order \
    -region [format "top:%.2f-%.2f" [expr {$centre - 4}] [expr {$centre + 4}]]
set_io_pin_constraint -pin_names $stream_pins -group -order \
    -region [format "top:%.2f-%.2f" [expr {$centre + 6}] [expr {$centre + 250}]]

# south edge
set test_pins [list test_mode scan_en {*}[bus scan_in 7] {*}[bus scan_out 7]]
set_io_pin_constraint -pin_names $test_pins -group -order \
    -region [format "bottom:%.2f-%.2f" [expr {$centre - 60}] [expr {$centre + 60}]]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2.76 -corner_avoidance 20

write_db $::env(FLOW_BUILD)/2_3_pins.odb
