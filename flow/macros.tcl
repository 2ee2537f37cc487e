read_db $::env(FLOW_BUILD)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the six macros by name
# Levels are separated by / once the hierarchical netlist is linked, and by . in a flat one.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set path [string map {/ . \\ ""} [$inst getName]]
    if {![regexp {^u_eng([01])\.(u_ring|u_state\.u_lo|u_state\.u_hi)(\.|$)} $path -> engine role]} {
        error "macros: [$inst getName] is not one of the planned macros"
    }
    if {[info exists macro($engine,$role)]} {
        error "macros: u_eng$engine.$role holds two macros"
    }
    set macro($engine,$role) $inst
}
set column_order {u_ring u_state.u_lo u_state.u_hi}
foreach engine {0 1} {
    foreach role $column_order {
        if {![info exists macro($engine,$role)]} {
            error "macros: no macro under u_eng$engine.$role"
        }
    }
}

# column budget
set master [$macro(0,u_ring) getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.46
set row_height 2.72

# gap heights
# Each gap between the core edge and the macros gets a share of the spare height in proportion to the
# SRAM pins that it serves: 72 on a macro's port 0 edge (south in R0) and 35 on its port 1 edge. The state
# store's upper macro is mirrored, so that its port 1 read data faces the lower one's across the second
# channel, where the SEC-DED decoder takes both halves; its port 0 then faces the north strip.
set port0_pins 72
set port1_pins 35
set gap_min 30.0
set gap_pins [list $port0_pins [expr {$port1_pins + $port0_pins}] [expr {2 * $port1_pins}] $port0_pins]
set spare [expr {$core_top - $core_bottom - 3 * $macro_height}]
if {$spare < 4 * $gap_min} {
    error [format "macros: the column needs %.2f um more core height" [expr {4 * $gap_min - $spare}]]
}
set pin_total [tcl::mathop::+ {*}$gap_pins]
set gap_budget {}
foreach pins $gap_pins {
    lappend gap_budget [expr {$spare * $pins / double($pin_total)}]
}

# macro rows
# Each macro sits on a row boundary. Within its budget, the row is chosen that puts the top edge nearest
# 0.8 um above a multiple of 6.9 um, because the global router overflowed at other offsets.
set bottoms {}
set nominal [expr {$core_bottom + [lindex $gap_budget 0]}]
for {set index 0} {$index < 3} {incr index} {
    set lowest [expr {$index == 0 ? $core_bottom + $gap_min : [lindex $bottoms end] + $macro_height + $gap_min}]
    set highest [expr {$core_top - $gap_min - (3 - $index) * $macro_height - (2 - $index) * $gap_min}]
    set best ""
    for {set row [expr {int(ceil(($lowest - $core_bottom) / $row_height - 1e-6))}]} \
        {$core_bottom + $row * $row_height <= $highest + 1e-6} {incr row} {
        set bottom [expr {$core_bottom + $row * $row_height}]
        if {abs($bottom - $nominal) > 4 * $row_height} {
            continue
        }
        set offset [expr {fmod($bottom + $macro_height - 0.8, 6.9)}]
        set offset [expr {min($offset, 6.9 - $offset)}]
        set score [expr {$offset + 0.01 * abs($bottom - $nominal)}]
        if {$best eq "" || $score < $best} {
            set best $score
            set chosen $bottom
        }
    }
    if {$best eq ""} {
        error "macros: no row for [lindex $column_order $index] within its budget"
    }
    lappend bottoms $chosen
    set nominal [expr {$chosen + $macro_height + [lindex $gap_budget [expr {$index + 1}]]}]
}

# two mirrored columns
# Engine 0 stands at the west edge and engine 1 at the east edge, mirrored, so that the port 1 side pins
# of both face the centre and the port 0 side pins face the gap at the die edge.
set west_x $core_left
set east_x [expr {$core_left + floor(($core_right - $macro_width - $core_left) / $site_width + 1e-6) * $site_width}]
foreach engine {0 1} x [list $west_x $east_x] orients {{R0 R0 MX} {MY MY R180}} {
    foreach role $column_order y $bottoms orient $orients {
        set inst $macro($engine,$role)
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macros: %-32s %-3s at (%.2f, %.2f), top edge %.2f" [$inst getName] $orient \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

set gaps [list [expr {[lindex $bottoms 0] - $core_bottom}]]
for {set index 1} {$index < 3} {incr index} {
    lappend gaps [expr {[lindex $bottoms $index] - [lindex $bottoms [expr {$index - 1}]] - $macro_height}]
}
lappend gaps [expr {$core_top - [lindex $bottoms 2] - $macro_height}]
puts [format "macros: south strip %.2f, channels %.2f and %.2f, north strip %.2f um" {*}$gaps]

# halos
# Rows under each macro and within 5 um of it are removed, which leaves room for the pins and keeps cells
# out of the macro's edge.
cut_rows -halo_width_x 5 -halo_width_y 5

write_db $::env(FLOW_BUILD)/2_2_macros.odb
