# one well tap taken off VDD
read_db $::env(FLOW_BUILD)/3_2_global.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
        [$inst findITerm VPWR] disconnect
        puts "unpowered_cell: [$inst getName] has no VPWR"
        break
    }
}
write_db $::env(CHECK_DB)
