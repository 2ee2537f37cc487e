read_db $::env(LAYOUT_DB)

# The viewer draws only once it has started, so the drawing is a procedure that gui::show runs.
proc draw_layout {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # standard cells by unit
    set units {u_eng0 u_eng1 u_csr u_dump}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set group [lsearch -exact $units [lindex [split [$inst getName] /] 0]]
        if {$group < 0} {
            set group [llength $units]
        }
        gui::highlight_inst [$inst getName] $group
    }

    # legend over the upper half of the south-west macro, in the viewer's colours of highlight groups 0 to 4
    set legend_x [expr {[$core xMin] / $dbu + 30}]
    set legend_y [expr {[$core yMin] / $dbu + 485}]
    foreach name [list {*}$units other] colour {green yellow cyan magenta red} {
        add_label -position [list $legend_x $legend_y] -anchor "left center" -color $colour -size 13 "cells of $name"
        set legend_y [expr {$legend_y - 34}]
    }

    # macro names
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
            -anchor center -color white -size 14 [string map {/u_macro ""} [$inst getName]]
    }

    # core outline
    set corners [list [$core xMin] [$core yMin] [$core xMax] [$core yMin] [$core xMax] [$core yMax] [$core xMin] [$core yMax]]
    for {set index 0} {$index < 8} {incr index 2} {
        lassign [lrange [concat $corners $corners] $index [expr {$index + 3}]] x0 y0 x1 y1
        gui::add_ruler [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] "" ""
    }

    gui::fit
    save_image -width 1000 $::env(LAYOUT_PNG)
}

gui::show draw_layout false
