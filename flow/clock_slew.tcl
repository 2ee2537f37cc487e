# Lists the clock pins whose slew at tt_025C_1v80 is over CLOCK_LIMIT (ns) on a routed database, with its
# extracted wires, one pin and its slew a line, in CLOCK_OUT. Sign-off judges clock slew at the typical
# corner, which the flow's sessions do not load, so flow/eco.tcl runs this as a child session.
# CLOCK_DB names the database and CLOCK_SPEF its SPEF.
read_db $::env(CLOCK_DB)
read_liberty $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/kaduna_corr.sdc
read_spef $::env(CLOCK_SPEF)

# the clock pins of registers, latches, clock gates and macros
set pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
        lappend pins [get_pins [$inst getName]/CLK]
    }
}
set limit $::env(CLOCK_LIMIT)
set out [open $::env(CLOCK_OUT) w]
set count 0
set over 0
foreach pin [lsort -unique $pins] {
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
        puts $out "[get_full_name $pin] $slew"
        incr over
    }
}
close $out
puts "clock_slew: $over of $count clock pins over $limit ns at tt"
if {$count == 0} {
    error "clock_slew: no clock pin found"
}
