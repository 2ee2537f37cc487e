define_corners slow fast
read_liberty -corner slow $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(SRAM_LIB)
