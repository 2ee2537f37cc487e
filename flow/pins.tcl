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

# macro rows and the gaps between them
set core_bottom [expr {[$core yMin] / double($dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set side [expr {[$box yMin] < ([$die yMax] / 2) ? "south" : "north"}]
        dict lappend rows $side [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
foreach side {south north} {
    set boxes [lsort -real -index 0 [dict get $rows $side]]
    if {[llength $boxes] != 3} {
        error "pins: the $side row holds [llength $boxes] macros, not 3"
    }
    set gaps($side) {}
    for {set index 1} {$index < 3} {incr index} {
        lappend gaps($side) [list [lindex $boxes [expr {$index - 1}] 1] [lindex $boxes $index 0]]
    }
}
set band_bottom [lindex [lindex [dict get $rows south] 0] 3]
set band_top [lindex [lindex [dict get $rows north] 0] 2]

# west edge: the sample port at the middle of the band, between the two rings' write ports
set sample_pins [list smp_clk smp_rst_n {*}[bus smp_i 1] {*}[bus smp_q 1]]
set middle [expr {($band_bottom + $band_top) / 2}]
set_io_pin_constraint -pin_names $sample_pins -group -order \
    -region [format "left:%.2f-%.2f" [expr {$middle - 20}] [expr {$middle + 20}]]

# north edge
# Pins stand only over the gaps of the north row, since the margin above a macro is taken by its port 0
# wires: the register port over gap 1, west of the centre, with clk_core and rst_core_n at that gap's east
# end, where the tree starts, and the stream over gap 2, east of the centre.
lassign [lindex $gaps(north) 0] gap1_west gap1_east
lassign [lindex $gaps(north) 1] gap2_west gap2_east
set ahb_pins [list irq hresp hreadyout {*}[bus hrdata 31] {*}[bus hwdata 31] {*}[bus haddr 11] \
    {*}[bus hsize 2] {*}[bus htrans 1] hwrite hready hsel hresetn hclk]
set stream_pins [list dump_ready dump_valid {*}[bus dump_data 63]]
set_io_pin_constraint -pin_names $ahb_pins -group -order \
    -region [format "top:%.2f-%.2f" [expr {$gap1_west + 4}] [expr {$gap1_east - 14}]]
set_io_pin_constraint -pin_names {clk_core rst_core_n} -group -order \
    -region [format "top:%.2f-%.2f" [expr {$gap1_east - 12}] [expr {$gap1_east - 4}]]
set_io_pin_constraint -pin_names $stream_pins -group -order \
    -region [format "top:%.2f-%.2f" [expr {$gap2_west + 4}] [expr {$gap2_east - 4}]]

# south edge: the test port over gap 2 of the south row
lassign [lindex $gaps(south) 1] gap2_west gap2_east
set test_pins [list test_mode scan_en {*}[bus scan_in 7] {*}[bus scan_out 7]]
set_io_pin_constraint -pin_names $test_pins -group -order \
    -region [format "bottom:%.2f-%.2f" [expr {$gap2_west + 20}] [expr {$gap2_east - 20}]]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 0.92 -corner_avoidance 20

write_db $::env(FLOW_BUILD)/2_3_pins.odb
