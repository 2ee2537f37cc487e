# Round 1 works from the detailed route (ECO_IN 5_route, ECO_OUT 5_3_eco, ECO_CLOCK_SLEW 1), round 2 from
# round 1's result (ECO_IN 5_3_eco, ECO_OUT 5_4_eco) with no clock edits. Round 3 (ECO_IN 5_4_eco, ECO_OUT
# 5_6_eco, ECO_CLOCK_CLONE 1) only splits the slow clock leaves, and round 4 (ECO_IN 5_6_eco, ECO_OUT
# 5_7_eco, ECO_TYPICAL 1, ECO_CELL_ANTENNA 1) repairs after it on the extracted wires. Round 5 (ECO_IN
# 5_7_eco, ECO_OUT 5_8_eco, ECO_SIGNOFF_ELECTRICAL 1) buffers what sign-off's electrical check found on
# route-8's round 4, and round 6 (ECO_IN 5_8_eco, ECO_OUT 5_9_eco) repeats round 4; fill takes round 6's
# result (mk/backend.mk).
# ECO_CLOCK 1 adds route-3's clock edits, split slow leaves and delayed port registers; on route-3 they left
# setup at -10.283 ns and hold at -2.160 ns at ss, so no stage uses it.
set eco_in $::env(FLOW_BUILD)/$::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $eco_in.odb
# ECO_TYPICAL = 1 adds the typical corner, so that the repairs also see hold at tt. The flow's other stages
# time the slow and fast corners only, and sign-off found hold at tt 6 ps short on one scan input of
# route-7's round 2 (u_eng1/u_sched/pass_count[15], runs/route-7.rst), where the fast corner had its
# 0.02 ns margin. The typical corner's estimates for new nets take the fast corner's wire figures.
set eco_typical [expr {[info exists ::env(ECO_TYPICAL)] && $::env(ECO_TYPICAL)}]
if {$eco_typical} {
    define_corners slow fast typical
    read_liberty -corner slow $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner slow $::env(SRAM_LIB)
    read_liberty -corner fast $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner fast $::env(SRAM_LIB)
    read_liberty -corner typical $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
    read_liberty -corner typical $::env(SRAM_LIB)
} else {
    source $::env(PROJECT_ROOT)/flow/corners.tcl
}
source $::env(PROJECT_ROOT)/flow/rc.tcl
if {$eco_typical} {
    dict for {layer rc} [dict get $layer_rc fast] {
        set_layer_rc -corner typical -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
    dict for {via resistance} $via_rc {
        set_layer_rc -corner typical -via $via -resistance $resistance
    }
    # placement estimates, as rc.tcl gives the fast corner
    set layers [dict get $layer_rc fast]
    foreach {kind shares} {signal {met1 0.27 met2 0.31 met3 0.29 met4 0.13} clock {met3 0.5 met4 0.5}} {
        set resistance 0.0
        set capacitance 0.0
        foreach {layer share} $shares {
            set resistance [expr {$resistance + $share * [lindex [dict get $layers $layer] 0]}]
            set capacitance [expr {$capacitance + $share * [lindex [dict get $layers $layer] 1]}]
        }
        set_wire_rc -corner typical -$kind -resistance $resistance -capacitance $capacitance
    }
}
source $::env(PROJECT_ROOT)/flow/slack_summary.tcl
source $::env(PROJECT_ROOT)/flow/eco_procs.tcl
source $::env(PROJECT_ROOT)/flow/eco_edit_procs.tcl
set block [ord::get_db_block]

# constraints as on the global routes
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/constraints.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_false_path -through $lockup_outputs
}
set_false_path -from [get_ports scan_in*] -to [get_clocks {hclk smp_clk}]

# extracted parasitics
# The routed wires are extracted with the kit's rules and read for both corners, so that the repairs see
# the slack that sign-off will see rather than the global routes' estimate. The extraction runs in a
# child session (flow/extract.tcl), because extract_parasitics drops the router's patches from the wires
# of the session that runs it, and this one writes the database.
set eco_clock [expr {[info exists ::env(ECO_CLOCK)] && $::env(ECO_CLOCK)}]
set eco_clock_slew [expr {$eco_clock || ([info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW))}]
# ECO_CLOCK_CLONE = 1 makes a round that splits the slow clock leaves (clone_clock_leaves,
# flow/eco_edit_procs.tcl) and makes no other edit: the repairs of this session would time the new leaves
# without their wires, as round 1's did (hold at -0.14 to -0.95 ns after its reroute, runs/route-7.rst),
# so the round after it repairs on the extracted wires.
set eco_clock_clone [expr {[info exists ::env(ECO_CLOCK_CLONE)] && $::env(ECO_CLOCK_CLONE)}]
# ECO_SIGNOFF_ELECTRICAL = 1 makes a round that buffers the clock ports whose nets' loads are over the slew
# limit at the slow corner and the SRAM outputs whose nets are near their capacitance limit
# (flow/eco_edit_procs.tcl), and makes no other edit: the port buffer moves the clock's arrival, so the
# repairs wait for the next round's extracted wires, as after a clone round.
set eco_signoff_electrical [expr {[info exists ::env(ECO_SIGNOFF_ELECTRICAL)] && $::env(ECO_SIGNOFF_ELECTRICAL)}]
set eco_edits_only [expr {$eco_clock_clone || $eco_signoff_electrical}]
extract_spef $eco_in.odb $eco_in.spef [expr {($eco_clock_slew || $eco_typical || $eco_clock_clone) ?
    {slow fast typical} : {slow fast}}]
if {$eco_typical} {
    read_spef -corner typical ${eco_in}_typical.spef
}
slack_summary ${eco_out}_before
if {$eco_typical} {
    report_checks -path_delay min -corner typical -format end -group_path_count 3
}

# what each net connects to, to find the nets that the repairs change
proc net_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}
set before [net_shapes $block]
set placed_before [placement_snapshot $block]

# SRAM input pins over an antenna ratio on the detailed routes (flow/eco_edit_procs.tcl), unless
# ECO_MACRO_ANTENNA = 0, and with ECO_CELL_ANTENNA = 1 standard-cell input pins too. The check reads the
# routes, so it runs before any other edit.
global_route -start_incremental
if {!$eco_clock_clone && (![info exists ::env(ECO_MACRO_ANTENNA)] || $::env(ECO_MACRO_ANTENNA))} {
    set eco_cell_antenna [expr {[info exists ::env(ECO_CELL_ANTENNA)] && $::env(ECO_CELL_ANTENNA)}]
    puts "eco: [buffer_macro_antenna_pins $block $eco_out $eco_cell_antenna] input pins over an antenna ratio\
        buffered ([expr {$eco_cell_antenna ? {SRAM and standard cells} : {SRAM}}])"
}

# repairs
# Electrical rules first, then setup and hold, on the extracted parasitics.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Round 2's clock edits come first, so that the repairs that follow see their delays.
# The slew limit is 0.135 ns against sign-off's 0.15 ns at tt, for the new wires' share. Port registers
# more than 0.25 ns before their mean at the slow corner get a later clock: sign-off allows 0.5 ns, and on
# route-3 its maximum-RC extraction spread them by 0.556 ns where this session's saw 0.387 ns.
# ECO_CLOCK_SLEW = 1 splits the slow leaves alone, without moving the port registers' clocks: route-6's
# detailed route left 44 clock pins between 150 and 169 ps at tt, on leaf nets of 6 to 13 sinks spread
# over 200 to 500 um behind clkbuf_16 drivers (u_smp, u_eng0/u_bank and u_eng1/u_bank).
if {$eco_clock_slew} {
    catch {check_placement}
    set slow_pins [clock_slew_pins $eco_in.odb ${eco_in}_typical.spef 0.135]
    puts "eco: [llength $slow_pins] clock pins over 0.135 ns at tt, [split_clock_nets $block $slow_pins] clock buffers added"
}
if {$eco_clock} {
    puts "eco: [delay_early_port_registers $block 0.25] port registers' clocks delayed"
}
# The leaves with a sink over 0.130 ns at tt are split, against sign-off's 0.150 ns. On route-7's round 3
# the worst leaves read 169.5 and 153.2 ps, twelve more lay between 130 and 139 ps, and the rest stayed
# under 130 ps (runs/route-7.rst). The 20 ps left are for the reroutes of this round and the next.
# The SDC's limits are 1 ns of slew; the SRAM view allows 27.56 fF at an output, taken here with 10% margin.
if {$eco_signoff_electrical} {
    catch {check_placement}
    puts "eco: [buffer_clock_ports $block 1.0] clock ports buffered"
    puts "eco: [buffer_macro_outputs $block 0.0248] SRAM outputs buffered"
}
if {$eco_clock_clone} {
    set slow_pins [clock_slew_pins $eco_in.odb ${eco_in}_typical.spef 0.130]
    puts "eco: [llength $slow_pins] clock pins over 0.130 ns at tt, [clone_clock_leaves $block $slow_pins] leaves split"
}

# useful skew behind clock gates (flow/eco_procs.tcl), with ECO_SKEW = 1
# On route-4 the 37 stages took setup at ss from -1.987 to +0.011 ns on the estimate, but hold repair then
# needed 3,454 buffers (477 without the skew) in u_eng1's band, and the round's detailed route stalled at
# 12,842 markers (runs/route-4.rst), so the step is left out unless asked for.
# insert_buffer legalizes its cell with the detailed placer, which this session must set up first: without
# check_placement the first insertion stopped with SIGFPE in the placer (dpl::Opendp::pointOffMacro).
if {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW)} {
    catch {check_placement}
    puts "eco: [skew_gated_branches $block 0.1 16] delay stages behind clock gates"
}

# useful skew at the SRAMs' write ports (flow/eco_edit_procs.tcl), unless ECO_MACRO_SKEW = 0
if {!$eco_edits_only && (![info exists ::env(ECO_MACRO_SKEW)] || $::env(ECO_MACRO_SKEW))} {
    catch {check_placement}
    puts "eco: [skew_macro_write_ports $block 0.1 8] delay stages at SRAM write ports"
}

if {!$eco_edits_only} {
    repair_design -slew_margin 10 -cap_margin 10
    # nets that repair_design leaves over the electrical limits (flow/eco_edit_procs.tcl), unless
    # ECO_BUFFER_VIOLATORS = 0
    if {![info exists ::env(ECO_BUFFER_VIOLATORS)] || $::env(ECO_BUFFER_VIOLATORS)} {
        puts "eco: [buffer_violator_nets $block $eco_out] nets over the electrical limits buffered"
    }
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 4
    repair_timing -hold -hold_margin 0.02
}
if {$eco_typical} {
    report_checks -path_delay min -corner typical -format end -group_path_count 3
}

# Only new and resized cells move: every other cell is locked around the legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {100 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the changed nets lose their wires and are routed again
set after [net_shapes $block]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
puts "eco: $changed nets changed, [expr {[llength [$block getInsts]] - [dict size $placed_before]}] cells added"

# Neighbours of the new, resized and moved cells lose their wires too (flow/eco_procs.tcl).
puts "eco: [clear_neighbours $block $placed_before] nets of neighbouring cells lose their wires"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(FLOW_BUILD)/reports/${eco_out}_congestion.rpt

# The edited database is saved before routing, so that a change to the routing restarts here.
write_db $::env(FLOW_BUILD)/${eco_out}_edit.odb
