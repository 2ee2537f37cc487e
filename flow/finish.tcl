read_db $::env(FLOW_BUILD)/5_9_eco.odb
source $::env(PROJECT_ROOT)/flow/corners.tcl
set block [ord::get_db_block]

# fill
# Plain fill cells only, because decap cells added after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "finish: $unconnected supply pins are not connected"
}

report_design_area

write_db $::env(FLOW_BUILD)/6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def
write_verilog $::env(FLOW_BUILD)/6_final.v
