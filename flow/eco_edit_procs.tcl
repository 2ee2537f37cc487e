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
