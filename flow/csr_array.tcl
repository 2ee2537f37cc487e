# Structured placement of the register file's configuration flip-flops
#
# Each configuration bit at (channel c, register r, bit b) feeds two read selects, the engine's and the AHB
# port's, which gather bit b of register r across channels, while its clock gate gathers the 32 bits of
# (c, r). Left to the placer, the flip-flops cluster by clock gate, so every read select spans the whole
# register file: the file carried a third of the placement wire (route-1). Here the flip-flops are set in
# an array, one column for each bit and one row for each (channel, register), so that each read select
# runs down one column and each clock gate along one row. The array is fixed for global placement, which
# then places the read logic between the columns, and released afterwards so that repair and detailed
# placement may resize and move its cells.
#
# Tried in place-6 (arr2): the placement wire of the register file fell only from 1.87 to 1.84 m, since
# the synthesis buffer trees, which group loads with no regard to place, carried most of it, and the wire
# of the whole block rose from 5.54 to 5.69 m. So the array is off unless CSR_ARRAY = 1 is set.
#
# Sourced by global_place.tcl, after the blockages are made; defines csr_array_place and
# csr_array_release.

proc csr_array_enabled {} {
    return [expr {[info exists ::env(CSR_ARRAY)] && $::env(CSR_ARRAY) == 1}]
}

# the data bit that each register field occupies
proc csr_array_bit {field index} {
    switch -- $field {
        enable { return 0 }
        prn { return [expr {8 + $index}] }
        default { return $index }
    }
}

proc csr_array_place {} {
    global csr_array_insts
    set csr_array_insts {}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers {enable 0 prn 0 code_init 1 code_phase 2 carr_phase 3 carr_rate 4 code_rate 5}

    # the configuration flip-flops by channel, register and bit
    set flops {}
    set channels 0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {^u_csr[/.]g_channel\[(\d+)\]\.(enable|prn|code_init|code_phase|carr_phase|carr_rate|code_rate)(?:\[(\d+)\])?\$} \
                $name -> channel field index]} {
            continue
        }
        if {$index eq ""} {
            set index 0
        }
        lappend flops [list $inst $channel [dict get $registers $field] [csr_array_bit $field $index]]
        set channels [expr {max($channels, $channel + 1)}]
    }
    if {[llength $flops] == 0} {
        error "csr_array: no configuration flip-flops of u_csr in the netlist"
    }

    # the centre between the macro columns
    set core [$block getCoreArea]
    set west [$core xMin]
    set east [$core xMax]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] < $middle} {
            set west [expr {max($west, [$box xMax])}]
        } else {
            set east [expr {min($east, [$box xMin])}]
        }
    }

    # rows of the core
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$row getOrient] [$row getSite]]
    }
    set rows [lsort -integer -index 0 $rows]
    set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
    set site_width [[lindex $rows 0 2] getWidth]

    # The array takes 6 rows a channel and 32 columns, centred between the macro columns and ending 40 um
    # below the core's top, where the shared logic beside the north pins keeps its rows. Its column pitch
    # leaves the read logic about as much room again as the flip-flops.
    set slots [expr {6 * $channels}]
    set width [expr {min($east - $west - 100 * $dbu, 900 * $dbu)}]
    set pitch [expr {($width / 32 / $site_width) * $site_width}]
    set left [expr {(($west + $east) / 2 - 16 * $pitch)}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
    set top_row -1
    for {set index 0} {$index < [llength $rows]} {incr index} {
        if {[lindex $rows $index 0] + $row_height <= [$core yMax] - 40 * $dbu} {
            set top_row $index
        }
    }
    set first_row [expr {$top_row - $slots + 1}]
    if {$first_row < 0} {
        error "csr_array: the core has too few rows for $slots slots"
    }

    # occupied stretches of each row: taps and macros
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        if {[[$inst getMaster] isBlock]} {
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    set placed 0
    foreach flop [lsort -integer -index 1 $flops] {
        lassign $flop inst channel register bit
        set row [lindex $rows [expr {$first_row + 6 * $channel + $register}]]
        lassign $row y orient
        set width [[$inst getMaster] getWidth]
        set x [expr {$left + $bit * $pitch}]
        # the nearest free place in the row, on the site grid
        set busy [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        for {set step 0} {$step < 40} {incr step} {
            set free 1
            foreach span $busy {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    set x [lindex $span 1]
                    break
                }
            }
            if {$free} {
                break
            }
        }
        if {!$free} {
            error "csr_array: no free place for [$inst getName]"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        lappend csr_array_insts $inst
        incr placed
    }
    puts [format "csr_array: %d flip-flops in %d columns and %d rows, %.1f x %.1f um, pitch %.2f um" \
        $placed 32 $slots [expr {32.0 * $pitch / $dbu}] [expr {double($slots) * $row_height / $dbu}] \
        [expr {double($pitch) / $dbu}]]
}

proc csr_array_release {} {
    global csr_array_insts
    foreach inst $csr_array_insts {
        $inst setPlacementStatus PLACED
    }
}
