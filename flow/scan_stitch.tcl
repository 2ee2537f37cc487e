read_db $::env(FLOW_BUILD)/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan enable tree
# Every scan flip-flop and clock gate hangs on scan_en, which must reach them through a buffer tree. The
# limit only catches a missing tree, because repair_design holds each of its nets to the slew limit.
set scan_enable_fanout_limit 128
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set tree_loads 0
set widest 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    set loads [loads_of $net]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[regexp {__(clk)?buf} [$master getName]]} {
            lappend tree_nets [output_net [$iterm getInst]]
        } else {
            incr tree_loads
        }
    }
}
puts "scan: scan_en reaches $tree_loads pins over [llength $tree_nets] nets, at most $widest loads a net"
if {$widest > $scan_enable_fanout_limit} {
    error "scan: scan_en has no buffer tree ($widest loads on one net, limit $scan_enable_fanout_limit)"
}

# scan flip-flops and their clocks
# A flip-flop's domain is the clock port that its clock pin traces back to through buffers, inverters and clock gates.
proc clock_domain {net} {
    set inverted 0
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return undriven
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__sdlclkp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master -> clock kind]} {
            if {$kind eq "inv"} {
                set inverted [expr {!$inverted}]
            }
            set net [[$inst findITerm A] getNet]
        } else {
            return "$master"
        }
    }
    set port [[lindex [$net getBTerms] 0] getName]
    return [expr {$inverted ? "$port inverted" : $port}]
}

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
        continue
    }
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {[lsearch -exact {clk_core hclk smp_clk} $domain] < 0} {
        error "scan: [$inst getName] is clocked from $domain, not from a clock port"
    }
    dict set domain_of $inst $domain
    lappend flops $inst
}
set flop_count [llength $flops]

# synchronizer stages
# A synchronizer's first stage and the reset synchronizers' flip-flops must never end a chain or feed a
# lockup latch, because their output would then reach something other than the next stage.
set no_end_patterns {*/u_sync_*/first* u_rst_*/first* u_rst_*/second*}
set no_end {}
foreach pattern $no_end_patterns {
    set matched 0
    foreach inst $flops {
        if {[string match $pattern [$inst getName]]} {
            dict set no_end $inst 1
            incr matched
        }
    }
    if {!$matched} {
        error "scan: no flip-flop matches $pattern"
    }
}

# chain partition
# The scan ports sit together on the south edge, so the chains divide the flip-flops into wedges around
# them by angle, equal in count. Each chain runs out along one half of its wedge and back along the other.
set chain_count 8
set origin_x 0
set origin_y 0
set scan_ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach name $scan_ports {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set origin_x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $scan_ports]}]
    set origin_y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $scan_ports]}]
}

set polar {}
foreach inst $flops {
    lassign [centre $inst] x y
    set dx [expr {$x - $origin_x}]
    set dy [expr {$y - $origin_y}]
    lappend polar [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy) / $dbu}]]
}
set polar [lsort -real -index 1 $polar]

# Within a half wedge the flip-flops are visited in radial bands, alternating direction from band to band.
set band_width 30.0
proc serpentine {items outward} {
    global band_width
    set bands {}
    foreach item $items {
        dict lappend bands [expr {int([lindex $item 2] / $band_width)}] $item
    }
    set order {}
    set keys [lsort -integer [dict keys $bands]]
    if {!$outward} {
        set keys [lreverse $keys]
    }
    set ascending 1
    foreach key $keys {
        set band [lsort -real -index 1 [dict get $bands $key]]
        if {!$ascending} {
            set band [lreverse $band]
        }
        lappend order {*}$band
        set ascending [expr {!$ascending}]
    }
    return $order
}

proc out_and_back {items} {
    set items [lsort -real -index 1 $items]
    set half [expr {[llength $items] / 2}]
    set order [serpentine [lrange $items 0 [expr {$half - 1}]] 1]
    lappend order {*}[serpentine [lrange $items $half end] 0]
    set insts {}
    foreach item $order {
        lappend insts [lindex $item 0]
    }
    return $insts
}

# Inside a chain each clock domain forms one segment, so a chain changes domain at most twice. The clk_core
# segment comes last, so that every chain ends on a clk_core flip-flop, whatever the placement: scan_out
# then carries no crossing from hclk or smp_clk. The scan inputs are timed against clk_core as well, so a
# chain that holds hclk or smp_clk flip-flops also starts with a few clk_core ones: with an smp_clk
# flip-flop first, route-2's sign-off timed scan_in[7] into its scan input across clocks (-12.184 ns).
# A segment must end on a flip-flop that may end one. Where a wedge holds only synchronizer stages of a
# domain, those stages join the nearest wedge that holds other flip-flops of that domain.
set domain_order {hclk smp_clk clk_core}
set wedges {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $flop_count / $chain_count}]
    lappend wedges [lrange $polar $start [expr {$end - 1}]]
    set start $end
}
proc wedge_members {wedge domain} {
    global domain_of
    set members {}
    foreach item $wedge {
        if {[dict get $domain_of [lindex $item 0]] eq $domain} {
            lappend members $item
        }
    }
    return $members
}
proc may_end {members} {
    global no_end
    foreach item $members {
        if {![dict exists $no_end [lindex $item 0]]} {
            return 1
        }
    }
    return 0
}
foreach domain $domain_order {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [wedge_members [lindex $wedges $chain] $domain]
        if {![llength $members] || [may_end $members]} {
            continue
        }
        set target ""
        for {set distance 1} {$distance < $chain_count && $target eq ""} {incr distance} {
            foreach other [list [expr {$chain - $distance}] [expr {$chain + $distance}]] {
                if {$other >= 0 && $other < $chain_count && [may_end [wedge_members [lindex $wedges $other] $domain]]} {
                    set target $other
                    break
                }
            }
        }
        if {$target eq ""} {
            error "scan: no chain can end the $domain segment of chain $chain, which has only synchronizer stages"
        }
        set kept {}
        foreach item [lindex $wedges $chain] {
            if {[dict get $domain_of [lindex $item 0]] ne $domain} {
                lappend kept $item
            }
        }
        lset wedges $chain $kept
        lset wedges $target [concat [lindex $wedges $target] $members]
        puts "scan: [llength $members] synchronizer stages of $domain move from chain $chain to chain $target"
    }
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set wedge [lindex $wedges $chain]

    set segments {}
    set head_count 0
    if {[llength [wedge_members $wedge clk_core]] < [llength $wedge]} {
        set head_count 8
    }
    set core_order [out_and_back [wedge_members $wedge clk_core]]
    foreach domain [concat clk_core_head $domain_order] {
        if {$domain eq "clk_core_head"} {
            if {!$head_count} {
                continue
            }
            set order [lrange $core_order 0 [expr {$head_count - 1}]]
            set domain clk_core
        } elseif {$domain eq "clk_core"} {
            set order [lrange $core_order $head_count end]
        } else {
            set members [wedge_members $wedge $domain]
            if {![llength $members]} {
                continue
            }
            set order [out_and_back $members]
        }
        if {![llength $order]} {
            continue
        }

        # move the last flip-flop that may end a segment to its end
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $no_end [lindex $order $last]]} {
                break
            }
        }
        if {$last < 0} {
            error "scan: chain $chain has only synchronizer stages in $domain"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend segments $domain $order
    }
    lappend chains $segments
}

# stitching
proc q_net {inst} {
    global block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc connect_scan_input {inst net} {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc place_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set report_rows {}
set lengths {}
set chain_members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set segments [lindex $chains $chain]

    # scan input buffer
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_box [[lindex [$in_port getBPins] 0] getBBox]
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    place_near $in_buffer [$in_box xMin] [expr {[$in_box yMax] + 30 * $dbu}]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm X] connect $previous_net
    lassign [centre $in_buffer] previous_x previous_y

    set length 0
    set wire 0
    set domains {}
    set lockups 0
    foreach {domain order} $segments {
        if {[llength $domains]} {
            # lockup latch
            # The latch is transparent while the launching clock is low, so the next domain samples data
            # that changed half a cycle after its own edge.
            set launch [lindex $order_previous end]
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            lassign [centre $launch] x y
            place_near $lockup $x $y
            [$lockup findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$lockup findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$lockup findITerm Q] connect $previous_net
            incr lockups
        }
        lappend domains $domain
        foreach inst $order {
            connect_scan_input $inst $previous_net
            set previous_net [q_net $inst]
            lassign [centre $inst] x y
            set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
            set previous_x $x
            set previous_y $y
            incr length
            lappend chain_members [list $chain $length $domain [$inst getName]]
        }
        set order_previous $order
    }

    # scan output buffer
    # The synthesized netlist ties scan_out low; the tie goes and the port's own net is driven by the chain.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set tie_driver [driver_of $out_net]
    if {$tie_driver ne ""} {
        set tie [$tie_driver getInst]
        $tie_driver disconnect
        if {[string match *__conb_* [[$tie getMaster] getName]]} {
            set used 0
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set out_box [[lindex [$out_port getBPins] 0] getBBox]
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    place_near $out_buffer [$out_box xMin] [expr {[$out_box yMax] + 30 * $dbu}]
    [$out_buffer findITerm A] connect $previous_net
    [$out_buffer findITerm X] connect $out_net
    lassign [centre $out_buffer] x y
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]

    lappend lengths $length
    lappend report_rows [list $chain $length [join $domains ", "] $lockups [expr {round($wire / $dbu)}] \
        [[lindex $order_previous end] getName]]
}

# balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chain_count}]
set spread [expr {100.0 * ($longest - $shortest) / $mean}]
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
    error "scan: chains hold [tcl::mathop::+ {*}$lengths] of $flop_count flip-flops"
}
if {$spread > 5.0} {
    error [format "scan: chain lengths differ by %.1f%%, more than 5%%" $spread]
}

# chain report
file mkdir $::env(FLOW_BUILD)/reports
set report [open $::env(FLOW_BUILD)/reports/4_1_scan_chains.rpt w]
puts $report [format "%-6s %-12s %-13s %7s  %-28s %8s %10s  %s" chain input output length "clock domains" lockups "wire (um)" "last flip-flop"]
foreach row $report_rows {
    lassign $row chain length domains lockups wire last
    puts $report [format "%-6d %-12s %-13s %7d  %-28s %8d %10d  %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
        $length $domains $lockups $wire $last]
}
puts $report ""
puts $report [format "%d scan flip-flops in %d chains, %d to %d long (%.2f%% apart)" $flop_count $chain_count \
    $shortest $longest $spread]
close $report

set listing [open $::env(FLOW_BUILD)/reports/4_1_scan_chains.tsv w]
puts $listing "chain\tposition\tclock\tinstance"
foreach member $chain_members {
    puts $listing [join $member "\t"]
}
close $listing

set report [open $::env(FLOW_BUILD)/reports/4_1_scan_chains.rpt]
puts [read $report]
close $report

# new nets and cells
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

global_connect

write_db $::env(FLOW_BUILD)/4_1_scan.odb
