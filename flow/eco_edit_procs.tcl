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
# the buffer's input, where the antenna rounds' diodes suffice. The report of check_antennas on this
# session's routes is kept in reports/<stage>_antennas_before.rpt; a report that this procedure cannot read
# is an error. Returns the number of buffers added.
proc buffer_macro_antenna_pins {block stage} {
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
        if {![[[$iterm getInst] getMaster] isBlock] || [get_property $pin direction] ne "input"} {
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
