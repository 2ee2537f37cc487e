read_db $::env(FLOW_BUILD)/2_4_grid.odb

# well taps
# A 14 um spacing keeps every cell inside the kit's 15 um tap distance.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
global_connect

write_db $::env(FLOW_BUILD)/2_floorplan.odb
