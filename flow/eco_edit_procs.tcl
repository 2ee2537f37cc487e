# Procedures that only the ECO rounds use (flow/eco.tcl). They are kept out of flow/eco_procs.tcl, which the
# post-tree and detailed-route stages also read, so that a change here reruns the ECO rounds and nothing
# before them.

# Useful skew at an SRAM's write port. Where the port 0 inputs of a macro miss setup and its port 0 outputs
# have slack, clkbuf_4 stages go in at its clk0 pin, one at a time, until the inputs meet the margin or the
# outputs would come within it of failing. Port 1 (clk1, the read port) keeps its clock. On route-6's
# global routes din0[31] of both u_hi macros, a check bit behind the scheduler's write-back selection and
# the SEC-DED encoder, missed by 0.89 ns while the other port 0 inputs had 3.2 ns or more. The hold repair
# that follows pays for the later clock at the fast corner. Returns the number of stages added.
proc skew_macro_write_ports {block margin max_stages} {
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set stages 0
        while {$stages < $max_stages} {
            set worst_in 1e9
            set worst_out 1e9
            foreach pattern {din0* addr0* csb0 web0 wmask0*} {
                foreach pin [get_pins -quiet $name/$pattern] {
                    set slack [get_property $pin slack_max]
                    if {$slack ne "" && $slack ne "INF"} {
                        set worst_in [expr {min($worst_in, $slack)}]
                    }
                }
            }
            foreach pin [get_pins -quiet $name/dout0*] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack ne "INF"} {
                    set worst_out [expr {min($worst_out, $slack)}]
                }
            }
            if {$worst_in >= $margin || $worst_out < 2 * $margin + 0.5} {
                break
            }
            set pin_box [[$inst findITerm clk0] getBBox]
            insert_buffer -load_pins [list [get_pins $name/clk0]] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
                -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]] \
                -buffer_name eco_macro_skew -net_name eco_macro_skew_net
            incr stages
        }
        if {$stages} {
            puts [format "eco: %s clk0, %d delay stages, port 0 inputs %.3f ns, outputs %.3f ns" \
                $name $stages $worst_in $worst_out]
            incr added $stages
        }
    }
    return $added
}

# Lists the signal nets with a pin over the slew or capacitance limit at the slow or fast corner, from the
# session's timing. Slew limits under 0.1 ns are the SRAM view's 0.04 ns at its address and mask pins, which
# sign-off holds to the SDC's 1.0 ns, so those pins are left out. Each corner's listing is kept in
# reports/<stage>_electrical_<corner>.rpt. A listing that this procedure cannot read is an error.
proc electrical_violator_nets {block stage} {
    set nets [dict create]
    foreach corner {slow fast} {
        set file $::env(FLOW_BUILD)/reports/${stage}_electrical_$corner.rpt
        report_check_types -max_slew -max_capacitance -violators -corner $corner -digits 4 > $file
        set stream [open $file]
        set section ""
        foreach line [split [read $stream] "\n"] {
            set line [string trim $line]
            if {$line in {"max slew" "max capacitance"}} {
                set section $line
                continue
            }
            if {![string match "*(VIOLATED)" $line]} {
                continue
            }
            if {![regexp {^(\S+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+) \(VIOLATED\)$} $line \
                    -> name limit value slack]} {
                close $stream
                error "electrical_violator_nets: unread line in $file: $line"
            }
            if {$section eq ""} {
                close $stream
                error "electrical_violator_nets: violation outside a section in $file: $line"
            }
            if {$section eq "max slew" && $limit < 0.1} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set db_net [sta::sta_to_db_net $net]
            if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
                continue
            }
            dict set nets [$db_net getName] $net
        }
        close $stream
    }
    return [dict values $nets]
}

# Buffers the nets that still break the slew or capacitance limit after repair_design. On route-6 these were
# detours of the detailed routes: u_eng1/u_bank/_06049_ joins two pins 327 um apart with 501 fF of wire
# (about 2.5 mm), and 13 more nets in u_eng1 carry three times or more the wire of their pins' spread.
# repair_design sizes from the pins' spread and leaves them, so each such net gets a buf_8 midway between
# its driver and its loads' centre, driving every load but the antenna diodes, and both halves are routed
# afresh. Returns the number of buffers added.
proc buffer_violator_nets {block stage} {
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    catch {check_placement}
    foreach net [electrical_violator_nets $block $stage] {
        set name [get_full_name $net]
        set driver ""
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach pin [get_pins -of_objects $net] {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set direction [get_property $pin direction]
            if {$direction eq "output"} {
                set driver [list $x $y]
            } elseif {$direction eq "input" &&
                    ![string match "*__diode_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend loads $pin
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {$driver eq "" || ![llength $loads]} {
            puts "eco: net $name has no cell driver or no load, not buffered"
            continue
        }
        set x [expr {([lindex $driver 0] + $sum_x / [llength $loads]) / 2.0 / $dbu}]
        set y [expr {([lindex $driver 1] + $sum_y / [llength $loads]) / 2.0 / $dbu}]
        insert_buffer -net $net -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_8 \
            -location [list $x $y] -buffer_name eco_electrical -net_name eco_electrical_net
        puts [format "eco: net %s buffered at (%.1f, %.1f), %d loads" $name $x $y [llength $loads]]
        incr added
    }
    return $added
}

# Buffers each SRAM input pin that breaks an antenna ratio on the routed database. The flow gives the
# macro's inputs a gate area of 0.06 um2 (its LEF has none), so a few hundred um of met3 at such a pin
# breaks the ratio even with a diode: on route-6, u_eng1/u_state/u_hi addr1[6] stayed at 12,953 against
# 10,251 after every antenna round. A buf_4 at the pin leaves the pin a short wire and puts the long one on
# the buffer's input, where the antenna rounds' diodes suffice. With cells = 1, standard-cell input pins
# over a ratio get a buf_4 too: on route-8, u_eng1/u_sched/net2039, a buf_16's net whose loads lie up to
# 330 um from it, stayed at a met1 side-area ratio of 479.76 against 400 at _13915_/B1 (an o21ai_0) through
# the antenna rounds of ECO rounds 1 and 2. The buffer's input has a larger gate area than such a pin, and
# the pin keeps a short wire. The report of check_antennas on this session's routes is kept in
# reports/<stage>_antennas_before.rpt; a report that this procedure cannot read is an error. Returns the
# number of buffers added.
proc buffer_macro_antenna_pins {block stage {cells 0}} {
    set dbu [$block getDbUnitsPerMicron]
    set file $::env(FLOW_BUILD)/reports/${stage}_antennas_before.rpt
    check_antennas -report_file $file
    set stream [open $file]
    set pin ""
    set pins [dict create]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
            set pin $name
        } elseif {[regexp {^Net:} $line]} {
            set pin ""
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$pin eq ""} {
                close $stream
                error "buffer_macro_antenna_pins: violation with no pin in $file: $line"
            }
            dict set pins $pin 1
        }
    }
    close $stream
    set added 0
    catch {check_placement}
    foreach name [dict keys $pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "buffer_macro_antenna_pins: pin $name of $file not found"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {(!$cells && ![[[$iterm getInst] getMaster] isBlock]) || [get_property $pin direction] ne "input" ||
            [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] \
            -buffer_name eco_antenna -net_name eco_antenna_net
        puts [format "eco: antenna buffer at %s (%.1f, %.1f)" $name $x $y]
        incr added
    }
    return $added
}

# Splits each slow clock leaf into two leaves at the same depth of the tree. The sinks of a leaf net with a
# pin over the limit are cut at the median of their positions along the net's longer side; the driver
# keeps one half and moves to its centre, and a copy of the driver, on the same input net, drives the other
# half from its centre. Every sink of the leaf moves, so no sink is left on a net that still reaches the
# far half (ECO round 1's split_clock_nets moves only the pins over its limit to a new buffer below the
# leaf; on route-7 the six sinks that it left behind rose to 169.5 ps at tt, since the leaf then also drove
# the two new clkbuf_16 inputs at the far ends). The drivers' output slew is most of the sinks' slew on
# route-7 (164.2 of 169.5 ps): the leaf's wire and pins load a clkbuf_16 with about 0.14 pF, so halving
# the load is the cure, and a copy at the same depth keeps the sinks' clock arrival close to the other
# leaves'. A leaf whose driver is not a buffer is left as it is and named. Returns the number of leaves
# split.
proc clone_clock_leaves {block pins} {
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach entry $pins {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $entry 0]]]]
        dict set nets [$net getName] $net
    }
    set split 0
    dict for {name net} $nets {
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || [llength $sinks] < 2} {
            puts "eco: clock net $name has no cell driver or fewer than two sinks, not split"
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![regexp {__clkbuf_|__buf_} [$master getName]]} {
            puts "eco: clock net $name is driven by [$inst getName] ([$master getName]), not a buffer, not split"
            continue
        }
        set input [$inst findITerm A]
        set input_net [$input getNet]
        if {$input_net eq "NULL"} {
            error "eco: clock buffer [$inst getName] has no input net"
        }
        # sinks in order along the longer side of their box
        set box [$net getTermBBox]
        set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
        set placed {}
        foreach iterm $sinks {
            set sink_box [[$iterm getInst] getBBox]
            set x [expr {([$sink_box xMin] + [$sink_box xMax]) / 2.0}]
            set y [expr {([$sink_box yMin] + [$sink_box yMax]) / 2.0}]
            lappend placed [list [lindex [list $x $y] $axis] $x $y $iterm]
        }
        set placed [lsort -real -index 0 $placed]
        set half [expr {[llength $placed] / 2}]
        set groups [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]]
        set centres {}
        foreach group $groups {
            set sum_x 0.0
            set sum_y 0.0
            foreach entry $group {
                set sum_x [expr {$sum_x + [lindex $entry 1]}]
                set sum_y [expr {$sum_y + [lindex $entry 2]}]
            }
            lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
        # The driver keeps the half whose centre is nearer to it.
        set driver_box [$inst getBBox]
        set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
        set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
        set distance {}
        foreach centre $centres {
            lappend distance [expr {abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy)}]
        }
        set keep [expr {[lindex $distance 0] <= [lindex $distance 1] ? 0 : 1}]
        set move [expr {1 - $keep}]
        set width [$master getWidth]
        set height [$master getHeight]
        # the copy and its net
        set copy_name "eco_clock_clone_$split"
        while {[$block findInst $copy_name] ne "NULL"} {
            append copy_name "_"
        }
        set copy [odb::dbInst_create $block $master $copy_name]
        set copy_net [odb::dbNet_create $block "${copy_name}_net"]
        $copy_net setSigType [$net getSigType]
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $copy_net
        foreach entry [lindex $groups $move] {
            set iterm [lindex $entry 3]
            $iterm disconnect
            $iterm connect $copy_net
        }
        foreach {cell index} [list $inst $keep $copy $move] {
            lassign [lindex $centres $index] x y
            $cell setOrient R0
            $cell setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
            $cell setPlacementStatus PLACED
        }
        puts [format "eco: clock leaf %s split, %d sinks kept by %s at (%.1f, %.1f), %d moved to %s at (%.1f, %.1f)" \
            $name [llength [lindex $groups $keep]] [$inst getName] \
            [expr {[lindex $centres $keep 0] / $dbu}] [expr {[lindex $centres $keep 1] / $dbu}] \
            [llength [lindex $groups $move]] $copy_name \
            [expr {[lindex $centres $move 0] / $dbu}] [expr {[lindex $centres $move 1] / $dbu}]]
        incr split
    }
    return $split
}

# Buffers each clock input port whose net brings a load pin over the slew limit (ns) at the slow corner. The
# SDC drives every input with a buf_4. On route-8's round 4, clk_core's port net ran 1,375 um from the port
# on the north edge to the tree's root buffer (clkbuf_0_clk_core) and to the first buffer of the stream
# registers' delay chain, and sign-off read 1.278 ns at the root's input against the SDC's 1 ns. A
# clkbuf_16 beside the port then drives the net's loads, and the port drives only that buffer. The clock's
# arrival at the registers moves with it, so the round after this one repairs hold between the domains on
# the extracted wires. The new net is a clock net, routed on the clock layers. Returns the number of
# buffers added.
proc buffer_clock_ports {block limit} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set inset [expr {5 * $dbu}]
    set added 0
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL"} {
                continue
            }
            set net [$bterm getNet]
            set loads {}
            set load_iterms {}
            set worst 0.0
            foreach iterm [$net getITerms] {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq ""} {
                    error "buffer_clock_ports: no pin for a load of [$net getName]"
                }
                lappend loads $pin
                lappend load_iterms $iterm
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= $limit} {
                continue
            }
            set box [$bterm getBBox]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
            insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_port -net_name eco_port_net
            set new_net [[lindex $load_iterms 0] getNet]
            if {$new_net eq "NULL" || [$new_net getName] eq [$net getName]} {
                error "buffer_clock_ports: the loads of [$net getName] did not move to a new net"
            }
            $new_net setSigType CLOCK
            puts [format "eco: clock port %s buffered at (%.1f, %.1f), its loads at up to %.3f ns" \
                [$bterm getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $worst]
            incr added
        }
    }
    return $added
}

# Buffers each SRAM output whose net's capacitance at the slow corner is over limit (pF). The SRAM's view
# allows 27.56 fF at its outputs. On route-8's round 4, u_eng1/ring_dout[11] carried 27.9 fF in sign-off
# (27.2 to 27.9 fF on the flow's extraction): 15.1 fF of wire, a buf_2's input and 11 antenna diodes of
# 1 fF each, which the antenna rounds of the global route and the ECO rounds had added one at a time. A
# buf_4 beside the output drives the net's loads, so that the output drives a short wire and one input.
# A report that this procedure cannot read is an error. Returns the number of buffers added.
proc buffer_macro_outputs {block limit} {
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            set driver [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            sta::redirect_string_begin
            report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects $driver]]
            set text [sta::redirect_string_end]
            if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
                error "buffer_macro_outputs: no total capacitance for [$net getName] in: $text"
            }
            set capacitance [expr {$high eq "" ? $low : max($low, $high)}]
            if {$capacitance <= $limit} {
                continue
            }
            set loads {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
                }
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] \
                -buffer_name eco_macro_out -net_name eco_macro_out_net
            puts [format "eco: SRAM output %s buffered at (%.1f, %.1f), %.1f fF before" \
                [get_full_name $driver] $x $y [expr {$capacitance * 1000}]]
            incr added
        }
    }
    return $added
}
