read_db $::env(FLOW_BUILD)/6_final.odb
set views $::env(FLOW_BUILD)/views
file mkdir $views
set view $::env(VIEW_CORNER)

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/kaduna_corr.lef
    exit
}

# one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.
set libraries {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
if {![dict exists $libraries $view]} {
    error "views: VIEW_CORNER must be abstract or one of [dict keys $libraries]"
}
read_liberty $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__[dict get $libraries $view].lib
read_liberty $::env(SRAM_LIB)

# parasitics
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
file delete $views/kaduna_corr_$view.spef
write_spef $views/kaduna_corr_$view.spef
if {![file exists $views/kaduna_corr_$view.spef]} {
    error "views: no SPEF for $view, the extraction found no routed wires"
}

# constraints without port drivers
# The model would count the driving cell of the clock ports into every arc, so the views are written from
# a copy of the SDC without set_driving_cell.
set source [open $::env(PROJECT_ROOT)/constraints/kaduna_corr.sdc]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text
set copy [open $views/kaduna_corr_views.sdc w]
puts -nonewline $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $views/kaduna_corr_views.sdc

write_timing_model -library_name kaduna_corr_$view -cell_name kaduna_corr $views/kaduna_corr_$view.lib
