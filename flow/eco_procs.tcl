# Procedures that the two ECO stages share (flow/eco.tcl, flow/eco_route.tcl).

# Extracts a database's wires into a SPEF in a child session (flow/extract.tcl) and reads it for both
# corners. extract_parasitics drops the router's patches from the wires of the session that runs it, and
# the ECO sessions write databases.
proc extract_spef {db spef} {
    exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -exit -no_init \
        $::env(PROJECT_ROOT)/flow/extract.tcl >& $::env(FLOW_BUILD)/logs/[file rootname [file tail $spef]]_extract.log
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Each instance's master and location.
proc placement_snapshot {block} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

# Destroys the wires of every signal net on the instances beside each instance that is new, resized or
# moved since the snapshot, and returns how many nets lost their wires. The router computes pin access
# afresh for an unchanged cell beside a new one; on the first run of the ECO stage it stopped with DRT-1231
# (a pin without an access point) on a flip-flop's reset pin whose net had kept its wires, as seen on other
# sky130hd blocks with ECOs. A cell counts as a neighbour when it lies within 5 um across and 3 um up or down.
proc clear_neighbours {block snapshot} {
    set dbu [$block getDbUnitsPerMicron]
    set bucket [expr {20 * $dbu}]
    set grid [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
            for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
                dict lappend grid "$bx $by" $inst
            }
        }
    }
    set margin_x [expr {5 * $dbu}]
    set margin_y [expr {3 * $dbu}]
    set cleared 0
    set seen [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] &&
            [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin_x}]
        set x1 [expr {[$box xMax] + $margin_x}]
        set y0 [expr {[$box yMin] - $margin_y}]
        set y1 [expr {[$box yMax] + $margin_y}]
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                if {![dict exists $grid "$bx $by"]} {
                    continue
                }
                foreach other [dict get $grid "$bx $by"] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 ||
                        [$other_box yMin] > $y1} {
                        continue
                    }
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ||
                            [dict exists $seen [$net getName]]} {
                            continue
                        }
                        dict set seen [$net getName] 1
                        set wire [$net getWire]
                        if {$wire ne "NULL"} {
                            odb::dbWire_destroy $wire
                            incr cleared
                        }
                    }
                }
            }
        }
    }
    return $cleared
}

# Runs the detailed router. When it stops with DRT-1231, the pins that it names in this stage's log lose
# their instances' wires and it runs again, at most three more times. A stop for any other reason, or a
# DRT-1231 whose pins the log does not name, is an error.
proc route_with_retry {route_arguments log} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set start [file size $log]
        if {![catch {detailed_route {*}$route_arguments} message]} {
            return
        }
        if {![string match *DRT-1231* $message] || $attempt > 3} {
            error "eco: detailed route stopped on attempt $attempt: $message"
        }
        after 2000
        set stream [open $log]
        seek $stream $start
        set text [read $stream]
        close $stream
        set cleared 0
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        foreach {line pin} $pins {
            set inst_name [file dirname $pin]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ ""} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "eco: no instance $inst_name for the pin that DRT-1231 names"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        if {$cleared == 0} {
            error "eco: detailed route stopped with DRT-1231, and the log names no pin whose nets have wires"
        }
        puts "eco: DRT-1231 on attempt $attempt: [expr {[llength $pins] / 2}] pins, $cleared nets lose their wires"
    }
}
