read_sdc $::env(PROJECT_ROOT)/constraints/kaduna_corr.sdc

# The flow times func mode, whose SDC takes hold out between the three clocks. In shift mode one tester clock
# drives all three clock ports, and sign-off times hold between the domains there. The flow therefore times
# that hold as well: with the hold exceptions removed, each pair of clocks gets its hold check from their
# coincident edges, the same zero-offset check that shift mode makes, and the repairs cover it. The bounds on
# setup stay.
foreach {launch capture} {hclk clk_core clk_core hclk smp_clk clk_core} {
    unset_path_exceptions -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
source $::env(PROJECT_ROOT)/flow/rc.tcl

# approved cells only
set dont_use_file [open $::env(CELLS_DIR)/dont_use.txt]
set dont_use_cells [split [string trim [read $dont_use_file]]]
close $dont_use_file
set_dont_use [get_lib_cells $dont_use_cells]

# The probe cells carry metal on every layer up to met5, where signals may not go, so the flow leaves them
# out although the approved list holds them.
set_dont_use [get_lib_cells {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8}]
