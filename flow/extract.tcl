# Extracts a routed database's wires into a SPEF, in a session of its own.
# extract_parasitics drops the detailed router's patches from the wires that it reads, so a session that
# goes on to write the database must not extract: flow/eco.tcl runs this script as a child process and
# reads the SPEF that it writes. EXTRACT_DB names the database and EXTRACT_SPEF the SPEF.
read_db $::env(EXTRACT_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
file delete $::env(EXTRACT_SPEF)
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
    error "extract: no SPEF written for $::env(EXTRACT_DB)"
}
