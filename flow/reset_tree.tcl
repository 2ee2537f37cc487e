# Buffer trees for the reset nets
#
# repair_design buffers a net of several thousand reset pins spread over the die as a chain of repeaters:
# on route-1 the core reset ran through about 30 buf_16 in series and missed recovery by 1.47 ns. Here each
# net that reaches more than 64 reset pins gets a tree instead: its loads are split by position into groups
# of at most 24, each group gets a buffer at its centre, and the buffers' inputs are split again, eight to a
# buffer, until the driver has at most eight loads. repair_design then only adds repeaters on long branches.
#
# Sourced by repair.tcl on the placed database; defines reset_tree_build.

proc reset_tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# splits a list of {iterm x y} into groups of at most size, halving along the wider side
proc reset_tree_split {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [reset_tree_split [lrange $sorted $half end] $size]]
}

# buffers one net as a tree: leaves of at most 24 loads, then eight to a buffer up to the driver
proc reset_tree_net {net prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set fanout 24
    set level 0
    set buffers 0
    while {[llength [set loads [reset_tree_loads $net]]] > [expr {$level == 0 ? $fanout : 8}]} {
        set points {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set cell [expr {$level == 0 ? "sky130_fd_sc_hd__buf_4" : "sky130_fd_sc_hd__buf_8"}]
        set size [expr {$level == 0 ? $fanout : 8}]
        set sta_net [get_nets -of_objects [get_pins -of_objects [get_cells [[[lindex $loads 0] getInst] getName]] \
            -filter "lib_pin_name == [[[lindex $loads 0] getMTerm] getName]"]]
        set sta_pins [dict create]
        foreach pin [get_pins -of_objects $sta_net] {
            dict set sta_pins [string map {\\ ""} [get_full_name $pin]] $pin
        }
        set index 0
        foreach group [reset_tree_split $points $size] {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach point $group {
                lassign $point iterm x y
                set pin_name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {![dict exists $sta_pins $pin_name]} {
                    error "reset_tree: no timing pin $pin_name on [get_full_name $sta_net]"
                }
                lappend pins [dict get $sta_pins $pin_name]
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {double($sum_x) / [llength $group] / $dbu}]
            set y [expr {double($sum_y) / [llength $group] / $dbu}]
            insert_buffer -buffer_cell $cell -net $sta_net -load_pins $pins \
                -location [list $x $y] -buffer_name ${prefix}_${level}_${index}
            incr index
            incr buffers
        }
        incr level
    }
    return [list $level $buffers]
}

proc reset_tree_build {} {
    set block [ord::get_db_block]
    set trees 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set resets 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                incr resets
            }
        }
        if {$resets <= 64} {
            continue
        }
        lassign [reset_tree_net $net reset_tree_$trees] levels added
        puts "reset_tree: [$net getName], $resets reset pins, $levels levels"
        incr buffers $added
        incr trees
    }
    puts "reset_tree: $trees nets, $buffers buffers"
}

# Trees for every other signal net of more than min_loads loads, except the clock nets and the scan enable
# and test mode, whose trees repair_design builds with their case analysis lifted.
proc fanout_tree_build {min_loads} {
    set block [ord::get_db_block]
    set skip {}
    foreach port {scan_en test_mode} {
        set net [[$block findBTerm $port] getNet]
        lappend skip [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set out [[$iterm getInst] findITerm X]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend skip [[$out getNet] getName]
                }
            }
        }
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getName] in $skip} {
            continue
        }
        set loads 0
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
        }
        if {$loads > $min_loads && !$clock} {
            lappend nets $net
        }
    }
    set buffers 0
    set index 0
    foreach net $nets {
        lassign [reset_tree_net $net fanout_tree_$index] levels added
        incr buffers $added
        incr index
    }
    puts "fanout_tree: [llength $nets] nets of more than $min_loads loads, $buffers buffers"
}
