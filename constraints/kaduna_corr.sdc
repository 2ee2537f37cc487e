# Modes func and shift share this file. The mode comes from SIGNOFF_MODE (func when unset).
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "kaduna_corr.sdc: unknown mode $sdc_mode"
}

# clocks
if {$sdc_mode eq "func"} {
    create_clock -name clk_core -period 12.5 [get_ports clk_core]
    create_clock -name hclk -period 20.0 [get_ports hclk]
    create_clock -name smp_clk -period 61.095 [get_ports smp_clk]
    set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
    set_clock_uncertainty -setup 0.6 [get_clocks hclk]
    set_clock_uncertainty -setup 1.833 [get_clocks smp_clk]
} else {
    create_clock -name clk_core -period 50.0 [get_ports clk_core]
    create_clock -name hclk -period 50.0 [get_ports hclk]
    create_clock -name smp_clk -period 50.0 [get_ports smp_clk]
    set_clock_uncertainty -setup 1.5 [all_clocks]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode
if {$sdc_mode eq "func"} {
    # functional mode holds the reset bypass and clock gate test enables off
    set_case_analysis 0 [get_ports test_mode]
    # functional mode takes every flip-flop's data input, not its scan input
    set_case_analysis 0 [get_ports scan_en]
} else {
    # shift mode bypasses the reset synchronizers so that scan controls every flip-flop
    set_case_analysis 1 [get_ports test_mode]
    # shift mode takes every flip-flop's scan input and opens every clock gate
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.005 [all_outputs]
set_max_transition 1.0 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM is characterized at the typical corner only, so its delays carry a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl

# sample input
# The samples are timed from smp_clk at its pin, because the front end forwards that clock with them.
set sample_inputs [get_ports {smp_i[*] smp_q[*]}]
set_input_delay -clock smp_clk -max 24.0 $sample_inputs
set_input_delay -clock smp_clk -min 0.0 $sample_inputs

# ahb-lite register port
set core_arrival [at_mean_arrival clk_core]
set ahb_arrival [at_mean_arrival hclk]

set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$ahb_arrival -max 9.0 $ahb_inputs
set_input_delay {*}$ahb_arrival -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$ahb_arrival -max 9.0 $ahb_outputs
set_output_delay {*}$ahb_arrival -min 0.0 $ahb_outputs

# dump stream
set stream_outputs [get_ports {dump_data[*] dump_valid}]
set_output_delay {*}$core_arrival -max 6.2 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs

set_input_delay {*}$core_arrival -max 6.2 [get_ports dump_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports dump_ready]

# scan chains
set_input_delay {*}$core_arrival -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# asynchronous resets
# Each reset asserts asynchronously and is released through the synchronizer of its own domain. The bound
# keeps the assertion within one cycle of that domain's clock, and hold does not apply to an asynchronous input.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# hresetn reaches the hclk reset synchronizer and two bridge flip-flops (early and hreadyout), all in hclk, so
# its bound is one hclk period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
# smp_rst_n reaches only the smp_clk reset synchronizer, and the core sees the sample domain's reset
# through a register of that domain, so one smp_clk period bounds it.
set_max_delay 61.095 -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n]

# clock domain crossings
# These exceptions hold in func mode only, where the three clocks are asynchronous. In shift mode one tester
# clock drives all three clock ports, so the paths between the domains, the scan chains' steps through their
# lockup latches among them, are timed for setup and hold like any other.
if {$sdc_mode eq "func"} {
    # Requests and responses between hclk and clk_core cross by a handshake with two-flip-flop synchronizers,
    # and the data are held until the other side acknowledges. One core period bounds the skew between the
    # data and the synchronized flag, and hold does not apply between the asynchronous clocks.
    set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
    # The interrupt level, the handshake acknowledgement and the returned request cross from clk_core to hclk
    # the same way.
    set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
    # A sample word is held for eight sample periods while its toggle flag crosses through a synchronizer,
    # so one core period bounds the word against the flag.
    set_max_delay 12.5 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk_core]
}

# Scan lockup latches: where a chain passes from clk_core or hclk flip-flops to smp_clk ones, a lockup latch
# of the earlier clock drives the first smp_clk flip-flop's scan input. In func mode scan_en is 0, so that
# flip-flop takes its data input and no functional path crosses into smp_clk; the path is bounded by one
# core period like the other crossings. Shift mode times it with the tester clock on all three clock ports.
if {$sdc_mode eq "func" && [llength [get_pins -quiet scan_lockup_*/Q]]} {
    set_max_delay 12.5 -ignore_clock_latency -through [get_pins scan_lockup_*/Q] -to [get_clocks smp_clk]
}
