# Procedures that the two ECO stages share (flow/eco.tcl, flow/eco_route.tcl).

# Extracts a database's wires into one SPEF a corner in a child session (flow/extract.tcl) and reads them.
# extract_parasitics drops the router's patches from the wires of the session that runs it, and the ECO
# sessions write databases. CORNERS adds the typical corner for the clock slew listing.
proc extract_spef {db spef {corners {slow fast}}} {
    exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef EXTRACT_CORNERS=$corners openroad -exit -no_init \
        $::env(PROJECT_ROOT)/flow/extract.tcl >& $::env(FLOW_BUILD)/logs/[file rootname [file tail $spef]]_extract.log
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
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
    # ECO_NEIGHBOUR_X and ECO_NEIGHBOUR_Y (um) set the reach; the defaults are the first round's.
    set reach_x 5.0
    set reach_y 3.0
    if {[info exists ::env(ECO_NEIGHBOUR_X)]} {
        set reach_x $::env(ECO_NEIGHBOUR_X)
    }
    if {[info exists ::env(ECO_NEIGHBOUR_Y)]} {
        set reach_y $::env(ECO_NEIGHBOUR_Y)
    }
    set margin_x [expr {round($reach_x * $dbu)}]
    set margin_y [expr {round($reach_y * $dbu)}]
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
                        # ECO_KEEP_CLOCK_WIRES = 1 keeps the wires of clock nets (rounds 4 and 5): a leaf
                        # routed again can come out longer and slower at tt, as round 1's did on route-7.
                        # A clock pin that the router then cannot reach stops it with DRT-1231, and
                        # route_with_retry clears that net.
                        if {[info exists ::env(ECO_KEEP_CLOCK_WIRES)] && $::env(ECO_KEEP_CLOCK_WIRES) &&
                            [$net getSigType] eq "CLOCK"} {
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

# Lists the clock pins over a slew limit at tt in a child session (flow/clock_slew.tcl), from a routed
# database and its SPEF, and returns a list of {pin slew}.
proc clock_slew_pins {db spef limit} {
    set listing $::env(FLOW_BUILD)/reports/[file rootname [file tail $db]]_clock_slew.txt
    exec env CLOCK_DB=$db CLOCK_SPEF=$spef CLOCK_LIMIT=$limit CLOCK_OUT=$listing openroad -exit -no_init \
        $::env(PROJECT_ROOT)/flow/clock_slew.tcl >& $::env(FLOW_BUILD)/logs/[file rootname [file tail $db]]_clock_slew.log
    set stream [open $listing]
    set pins {}
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] ne ""} {
            lappend pins $line
        }
    }
    close $stream
    return $pins
}

# Splits the clock nets whose sinks' slew is over the limit. On each such net the sinks over the limit are
# taken in two groups, on either side of the driver along the net's longer side, and each group gets a
# clkbuf_16 at its centre that drives it. The slow sinks of the routed leaves lie at the far ends of nets
# 200 to 600 um long (route-3). Returns the number of buffers added.
proc split_clock_nets {block pins} {
    set dbu [$block getDbUnitsPerMicron]
    set by_net [dict create]
    foreach entry $pins {
        set pin [get_pins [lindex $entry 0]]
        set net [get_nets -of_objects $pin]
        dict lappend by_net [get_full_name $net] $pin
    }
    set added 0
    dict for {name loads} $by_net {
        set net [get_nets -of_objects [lindex $loads 0]]
        set db_net [sta::sta_to_db_net $net]
        set driver ""
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            puts "eco: clock net $name has no cell driver, not split"
            continue
        }
        set box [$db_net getTermBBox]
        set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
        set driver_box [$driver getBBox]
        set centre [lindex [list [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}] \
            [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]] $axis]
        set groups [dict create low {} high {}]
        foreach pin $loads {
            set inst_box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
            set position [lindex [list [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}] \
                [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]] $axis]
            dict lappend groups [expr {$position < $centre ? "low" : "high"}] $pin
        }
        foreach side {low high} {
            set group [dict get $groups $side]
            if {![llength $group]} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach pin $group {
                set inst_box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
                set sum_x [expr {$sum_x + ([$inst_box xMin] + [$inst_box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$inst_box yMin] + [$inst_box yMax]) / 2.0}]
            }
            set x [expr {$sum_x / [llength $group] / $dbu}]
            set y [expr {$sum_y / [llength $group] / $dbu}]
            insert_buffer -net $net -load_pins $group -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
                -buffer_name eco_clock_split -net_name eco_clock_split_net
            incr added
        }
    }
    return $added
}

# Delays the clock of each clk_core register at a port that arrives more than the margin before the
# registers' mean arrival at the slow corner, by a clkbuf_2 in front of its clock pin. Sign-off allows
# 0.5 ns between a port register and the mean; on route-3 four arrived 0.556 ns early at ss. Returns the
# number of buffers added.
proc delay_early_port_registers {block margin} {
    set registers [get_fanin -to [get_ports {dump_data[*] dump_valid scan_out[*]}] -startpoints_only -only_cells]
    lappend registers {*}[get_fanout -from [get_ports {dump_ready scan_in[*]}] -endpoints_only -only_cells]
    set core_registers [all_registers -clock clk_core -cells]
    set names [dict create]
    foreach cell $core_registers {
        dict set names [get_full_name $cell] 1
    }
    set clock_pins {}
    foreach cell [lsort -unique $registers] {
        if {![dict exists $names [get_full_name $cell]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            lappend clock_pins $pin
        }
    }
    if {![llength $clock_pins]} {
        error "eco: no clk_core port register found"
    }
    set total 0.0
    foreach pin $clock_pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $clock_pins]}]
    set arrivals [lsort -real [lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
    puts [format "eco: %d clk_core port registers, clock arrival %.3f to %.3f ns, mean %.3f ns (slow corner)" \
        [llength $clock_pins] [lindex $arrivals 0] [lindex $arrivals end] $mean]
    set added 0
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$mean - $arrival > $margin} {
            set inst_box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
                -location [list [expr {([$inst_box xMin] + [$inst_box xMax]) / 2.0 / $dbu}] \
                    [expr {([$inst_box yMin] + [$inst_box yMax]) / 2.0 / $dbu}]] \
                -buffer_name eco_port_delay -net_name eco_port_delay_net
            puts [format "eco: %s arrives %.3f ns before the mean of %d port registers, delayed" \
                [get_full_name $pin] [expr {$mean - $arrival}] [llength $clock_pins]]
            incr added
        }
    }
    return $added
}

# The registers whose clock pins a clock gate's output reaches, through clock buffers only.
proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__clk(buf|inv)_} $master] || [regexp {__buf_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

# Worst setup slack at a register's data inputs and at its outputs, at the slow corner.
proc register_slacks {inst} {
    set worst_in 1e9
    set worst_out 1e9
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isClocked] || [$iterm getSigType] in {POWER GROUND} || $name in {VPWR VGND VPB VNB}} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/$name]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {[$iterm isInputSignal] && $slack < $worst_in} {
            set worst_in $slack
        } elseif {[$iterm isOutputSignal] && $slack < $worst_out} {
            set worst_out $slack
        }
    }
    return [list $worst_in $worst_out]
}

# Useful skew behind clock gates. Where the registers behind a gate miss setup at their inputs but have
# slack at their outputs, clkbuf_4 stages go in at the gate's output, one at a time, until the inputs meet
# the margin or the outputs would come within it of failing. On route-4's global routes the bank's read
# registers missed by 2.2 ns with 9.6 ns to spare after them, and the status registers by 0.6 ns with 6.5.
# A delay behind the gate toggles only when the gate is open, so it adds nothing at idle. Returns the
# number of stages added.
proc skew_gated_branches {block margin max_stages} {
    set dbu [$block getDbUnitsPerMicron]
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set added 0
    foreach gate $gates {
        set registers [gated_registers $gate]
        if {![llength $registers]} {
            continue
        }
        set stages 0
        while {$stages < $max_stages} {
            set worst_in 1e9
            set worst_out 1e9
            foreach register $registers {
                lassign [register_slacks $register] slack_in slack_out
                set worst_in [expr {min($worst_in, $slack_in)}]
                set worst_out [expr {min($worst_out, $slack_out)}]
            }
            if {$worst_in >= $margin || $worst_out < 2 * $margin + 0.5} {
                break
            }
            set box [$gate getBBox]
            set net [get_nets -of_objects [get_pins [$gate getName]/GCLK]]
            insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
                -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name eco_skew -net_name eco_skew_net
            incr stages
        }
        if {$stages} {
            puts [format "eco: %s, %d registers, %d delay stages, inputs %.3f ns, outputs %.3f ns" \
                [$gate getName] [llength $registers] $stages $worst_in $worst_out]
            incr added $stages
        }
    }
    return $added
}

# Mean clock arrival of a clock's registers at the slow corner.
proc mean_register_arrival {clock} {
    set pins [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock"]
    if {![llength $pins]} {
        error "balance: no register of $clock"
    }
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Delays the roots of the listed clocks by a chain of clkbuf_4 at their port, until each clock's registers
# arrive on the mean within half a buffer of clk_core's. In shift mode one tester clock drives all three clock
# ports, and clk_core's tree, which carries the builder's delay chain above its registers, arrives about 4.5 ns
# after hclk's and smp_clk's at ss. Every path between the domains then needed that much hold delay (5,439
# hold buffers after route-8's tree, 29 in a row on one path, and 466 tiles over at global route). The chain
# uses clkbuf_4, which costs less power than the tree's clkbuf_16 for the same delay.
proc balance_clock_roots {block clocks} {
    set dbu [$block getDbUnitsPerMicron]
    set target [mean_register_arrival clk_core]
    set added 0
    foreach clock $clocks {
        set port [$block findBTerm $clock]
        set net [$port getNet]
        set root ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set root [$iterm getInst]
            }
        }
        if {$root eq ""} {
            error "balance: no load on the $clock port"
        }
        set box [$root getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set before [mean_register_arrival $clock]

        # one buffer gives the step, and the rest follow in one go
        insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__clkbuf_4 -location $location \
            -buffer_name balance_${clock} -net_name balance_${clock}_net
        estimate_parasitics -placement
        set first [mean_register_arrival $clock]
        set step [expr {$first - $before}]
        if {$step <= 0.01} {
            error [format "balance: a root buffer on %s moved its registers by %.3f ns" $clock $step]
        }
        set count 1
        set mean $first
        for {set round 0} {$round < 4} {incr round} {
            set more [expr {int(round(($target - $mean) / $step))}]
            if {$more <= 0} {
                break
            }
            for {set index 0} {$index < $more} {incr index} {
                insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__clkbuf_4 -location $location \
                    -buffer_name balance_${clock} -net_name balance_${clock}_net
            }
            incr count $more
            estimate_parasitics -placement
            set mean [mean_register_arrival $clock]
            set step [expr {($mean - $before) / $count}]
        }
        puts [format "balance: %s registers %.3f ns on the mean, %.3f ns after %d root buffers of %.3f ns, clk_core %.3f ns" \
            $clock $before $mean $count $step $target]
        incr added $count
    }
    return $added
}
