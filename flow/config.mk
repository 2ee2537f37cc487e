export DESIGN_NAME = kaduna_corr
export DESIGN_NICKNAME = kaduna_corr
export PLATFORM = sky130hd

# sources
export VERILOG_FILES = $(FLOW_RTL)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/kaduna_corr.sdc

# macros
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# approved cells only
export DONT_USE_CELLS = $(shell cat $(CELLS_DIR)/dont_use.txt)

# synthesis
# ABC's area script maps for delay, and the stock adder map and yosys's own abc give slower carry chains at this size.
export ABC_CLOCK_PERIOD_IN_PS = 12500
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
