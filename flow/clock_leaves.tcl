# Lists the clock nets of a routed database whose slowest sink is over CLOCK_LIMIT (ns) at tt_025C_1v80,
# slowest first: the sink slew, the number of sinks, the driver and its cell, the driver's input and output
# slew, and the box of the sinks. A histogram of every clock net's slowest sink (10 ps bins) comes first.
# It is a report for finding the cause of a clock slew miss, not a check.
#   CLOCK_DB=build/flow/5_6_eco.odb CLOCK_SPEF=build/flow/5_6_eco_typical.spef CLOCK_LIMIT=0.125 \
#   KIT_LIB_DIR=... SRAM_LIB=... PROJECT_ROOT=$PWD openroad -exit -no_init flow/clock_leaves.tcl
# The SPEF is the typical one that the ECO rounds write (flow/eco.tcl), or a view's.
read_db $::env(CLOCK_DB)
read_liberty $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(PROJECT_ROOT)/constraints/kaduna_corr.sdc
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock pins of registers, latches, clock gates and macros, as flow/clock_slew.tcl takes them
set pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
        lappend pins [get_pins [$inst getName]/CLK]
    }
}
if {![llength $pins]} {
    error "clock_leaves: no clock pin found"
}
set worst [dict create]
set nets [dict create]
foreach pin [lsort -unique $pins] {
    set slew [get_property $pin slew_max]
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    dict set nets $name $net
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
        dict set worst $name $slew
    }
}
set histogram [dict create]
dict for {name slew} $worst {
    dict incr histogram [format "%.2f" [expr {floor($slew * 100) / 100.0}]]
}
puts "clock_leaves: [dict size $worst] clock nets by slowest sink (ns, 10 ps bins):"
foreach bin [lsort -real [dict keys $histogram]] {
    puts [format "  %.2f %5d" $bin [dict get $histogram $bin]]
}
set listed 0
foreach {name slew} [lsort -stride 2 -index 1 -real -decreasing $worst] {
    if {$slew <= $::env(CLOCK_LIMIT)} {
        break
    }
    set db_net [sta::sta_to_db_net [dict get $nets $name]]
    set driver ""
    set sinks 0
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr sinks
        }
    }
    set box [$db_net getTermBBox]
    if {$driver eq ""} {
        puts [format "%.4f %s sinks %d, no cell driver" $slew $name $sinks]
        continue
    }
    set inst [$driver getInst]
    set input_slew "-"
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            set input_slew [format "%.4f" [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]]
        }
    }
    puts [format "%.4f %s sinks %d driver %s (%s) input %s output %.4f box %.0f x %.0f um" $slew $name $sinks \
        [$inst getName] [[$inst getMaster] getName] $input_slew \
        [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] slew_max] [expr {[$box dx] / double($dbu)}] \
        [expr {[$box dy] / double($dbu)}]]
    incr listed
}
puts "clock_leaves: $listed clock nets with a sink over $::env(CLOCK_LIMIT) ns at tt"
