include = ["signoff/kaduna_corr.limits.toml", "signoff/crossings.toml"]
design = "design.json"
patience = 4

# the bench run whose activity gives power; make signoff-idle sets test=idle for the idle ratio
[vars]
power_run = "test=workload"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kaduna_corr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaduna_corr.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the flow's run-time copy of the kit's LEF, with antenna gate areas on its inputs and the obstructions of
# scripts/macro_obs.py; the layout is made with it
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# port drivers and loads, which the specification leaves to the implementation
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 5

# every port in scan shift, where the tester drives all clock ports at 20 MHz
[[timing.port]]
name = ["smp_*", "h*", "dump_*", "irq", "scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the scan ports in func mode: the SDC keeps their shift budgets there, and scan_en = 0 holds them out of
# every functional path, but sign-off still times a scan input into its chain's first flip-flop
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the synthesized netlist has the ports unconnected"

[power]
workload = "$power_run"

# The SoC grid joins each met5 strap at its west and east ends, so the drop is analyzed from those ends and
# not from the whole strap, which is a block pin. flow/grid.tcl writes these points to
# build/flow/reports/2_4_grid_sources.toml, and they must be copied again when the outline or the met5
# straps move; a point that lies on no strap stops the ir check.
sources.VDD = [
    ["met5", 1.60, 48.96],
    ["met5", 2389.88, 48.96],
    ["met5", 1.60, 76.16],
    ["met5", 2389.88, 76.16],
    ["met5", 1.60, 103.36],
    ["met5", 2389.88, 103.36],
    ["met5", 1.60, 130.56],
    ["met5", 2389.88, 130.56],
    ["met5", 1.60, 157.76],
    ["met5", 2389.88, 157.76],
    ["met5", 1.60, 184.96],
    ["met5", 2389.88, 184.96],
    ["met5", 1.60, 212.16],
    ["met5", 2389.88, 212.16],
    ["met5", 1.60, 239.36],
    ["met5", 2389.88, 239.36],
    ["met5", 1.60, 266.56],
    ["met5", 2389.88, 266.56],
    ["met5", 1.60, 293.76],
    ["met5", 2389.88, 293.76],
    ["met5", 1.60, 320.96],
    ["met5", 2389.88, 320.96],
    ["met5", 1.60, 348.16],
    ["met5", 2389.88, 348.16],
    ["met5", 1.60, 375.36],
    ["met5", 2389.88, 375.36],
    ["met5", 1.60, 402.56],
    ["met5", 2389.88, 402.56],
    ["met5", 1.60, 429.76],
    ["met5", 2389.88, 429.76],
    ["met5", 1.60, 456.96],
    ["met5", 2389.88, 456.96],
    ["met5", 1.60, 484.16],
    ["met5", 2389.88, 484.16],
    ["met5", 1.60, 511.36],
    ["met5", 2389.88, 511.36],
    ["met5", 1.60, 538.56],
    ["met5", 2389.88, 538.56],
    ["met5", 1.60, 565.76],
    ["met5", 2389.88, 565.76],
    ["met5", 1.60, 592.96],
    ["met5", 2389.88, 592.96],
    ["met5", 1.60, 620.16],
    ["met5", 2389.88, 620.16],
    ["met5", 1.60, 647.36],
    ["met5", 2389.88, 647.36],
    ["met5", 1.60, 674.56],
    ["met5", 2389.88, 674.56],
    ["met5", 1.60, 701.76],
    ["met5", 2389.88, 701.76],
    ["met5", 1.60, 728.96],
    ["met5", 2389.88, 728.96],
    ["met5", 1.60, 756.16],
    ["met5", 2389.88, 756.16],
    ["met5", 1.60, 783.36],
    ["met5", 2389.88, 783.36],
    ["met5", 1.60, 810.56],
    ["met5", 2389.88, 810.56],
    ["met5", 1.60, 837.76],
    ["met5", 2389.88, 837.76],
    ["met5", 1.60, 864.96],
    ["met5", 2389.88, 864.96],
    ["met5", 1.60, 892.16],
    ["met5", 2389.88, 892.16],
    ["met5", 1.60, 919.36],
    ["met5", 2389.88, 919.36],
    ["met5", 1.60, 946.56],
    ["met5", 2389.88, 946.56],
    ["met5", 1.60, 973.76],
    ["met5", 2389.88, 973.76],
    ["met5", 1.60, 1000.96],
    ["met5", 2389.88, 1000.96],
    ["met5", 1.60, 1028.16],
    ["met5", 2389.88, 1028.16],
    ["met5", 1.60, 1055.36],
    ["met5", 2389.88, 1055.36],
    ["met5", 1.60, 1082.56],
    ["met5", 2389.88, 1082.56],
    ["met5", 1.60, 1109.76],
    ["met5", 2389.88, 1109.76],
    ["met5", 1.60, 1136.96],
    ["met5", 2389.88, 1136.96],
    ["met5", 1.60, 1164.16],
    ["met5", 2389.88, 1164.16],
    ["met5", 1.60, 1191.36],
    ["met5", 2389.88, 1191.36],
    ["met5", 1.60, 1218.56],
    ["met5", 2389.88, 1218.56],
    ["met5", 1.60, 1245.76],
    ["met5", 2389.88, 1245.76],
    ["met5", 1.60, 1272.96],
    ["met5", 2389.88, 1272.96],
    ["met5", 1.60, 1300.16],
    ["met5", 2389.88, 1300.16],
    ["met5", 1.60, 1327.36],
    ["met5", 2389.88, 1327.36],
    ["met5", 1.60, 1354.56],
    ["met5", 2389.88, 1354.56],
    ["met5", 1.60, 1381.76],
    ["met5", 2389.88, 1381.76],
    ["met5", 1.60, 1408.96],
    ["met5", 2389.88, 1408.96],
    ["met5", 1.60, 1436.16],
    ["met5", 2389.88, 1436.16],
    ["met5", 1.60, 1463.36],
    ["met5", 2389.88, 1463.36],
    ["met5", 1.60, 1490.56],
    ["met5", 2389.88, 1490.56],
    ["met5", 1.60, 1517.76],
    ["met5", 2389.88, 1517.76],
    ["met5", 1.60, 1544.96],
    ["met5", 2389.88, 1544.96],
    ["met5", 1.60, 1572.16],
    ["met5", 2389.88, 1572.16],
    ["met5", 1.60, 1599.36],
    ["met5", 2389.88, 1599.36],
    ["met5", 1.60, 1626.56],
    ["met5", 2389.88, 1626.56],
    ["met5", 1.60, 1653.76],
    ["met5", 2389.88, 1653.76],
    ["met5", 1.60, 1680.96],
    ["met5", 2389.88, 1680.96],
]
sources.VSS = [
    ["met5", 1.60, 35.36],
    ["met5", 2389.88, 35.36],
    ["met5", 1.60, 62.56],
    ["met5", 2389.88, 62.56],
    ["met5", 1.60, 89.76],
    ["met5", 2389.88, 89.76],
    ["met5", 1.60, 116.96],
    ["met5", 2389.88, 116.96],
    ["met5", 1.60, 144.16],
    ["met5", 2389.88, 144.16],
    ["met5", 1.60, 171.36],
    ["met5", 2389.88, 171.36],
    ["met5", 1.60, 198.56],
    ["met5", 2389.88, 198.56],
    ["met5", 1.60, 225.76],
    ["met5", 2389.88, 225.76],
    ["met5", 1.60, 252.96],
    ["met5", 2389.88, 252.96],
    ["met5", 1.60, 280.16],
    ["met5", 2389.88, 280.16],
    ["met5", 1.60, 307.36],
    ["met5", 2389.88, 307.36],
    ["met5", 1.60, 334.56],
    ["met5", 2389.88, 334.56],
    ["met5", 1.60, 361.76],
    ["met5", 2389.88, 361.76],
    ["met5", 1.60, 388.96],
    ["met5", 2389.88, 388.96],
    ["met5", 1.60, 416.16],
    ["met5", 2389.88, 416.16],
    ["met5", 1.60, 443.36],
    ["met5", 2389.88, 443.36],
    ["met5", 1.60, 470.56],
    ["met5", 2389.88, 470.56],
    ["met5", 1.60, 497.76],
    ["met5", 2389.88, 497.76],
    ["met5", 1.60, 524.96],
    ["met5", 2389.88, 524.96],
    ["met5", 1.60, 552.16],
    ["met5", 2389.88, 552.16],
    ["met5", 1.60, 579.36],
    ["met5", 2389.88, 579.36],
    ["met5", 1.60, 606.56],
    ["met5", 2389.88, 606.56],
    ["met5", 1.60, 633.76],
    ["met5", 2389.88, 633.76],
    ["met5", 1.60, 660.96],
    ["met5", 2389.88, 660.96],
    ["met5", 1.60, 688.16],
    ["met5", 2389.88, 688.16],
    ["met5", 1.60, 715.36],
    ["met5", 2389.88, 715.36],
    ["met5", 1.60, 742.56],
    ["met5", 2389.88, 742.56],
    ["met5", 1.60, 769.76],
    ["met5", 2389.88, 769.76],
    ["met5", 1.60, 796.96],
    ["met5", 2389.88, 796.96],
    ["met5", 1.60, 824.16],
    ["met5", 2389.88, 824.16],
    ["met5", 1.60, 851.36],
    ["met5", 2389.88, 851.36],
    ["met5", 1.60, 878.56],
    ["met5", 2389.88, 878.56],
    ["met5", 1.60, 905.76],
    ["met5", 2389.88, 905.76],
    ["met5", 1.60, 932.96],
    ["met5", 2389.88, 932.96],
    ["met5", 1.60, 960.16],
    ["met5", 2389.88, 960.16],
    ["met5", 1.60, 987.36],
    ["met5", 2389.88, 987.36],
    ["met5", 1.60, 1014.56],
    ["met5", 2389.88, 1014.56],
    ["met5", 1.60, 1041.76],
    ["met5", 2389.88, 1041.76],
    ["met5", 1.60, 1068.96],
    ["met5", 2389.88, 1068.96],
    ["met5", 1.60, 1096.16],
    ["met5", 2389.88, 1096.16],
    ["met5", 1.60, 1123.36],
    ["met5", 2389.88, 1123.36],
    ["met5", 1.60, 1150.56],
    ["met5", 2389.88, 1150.56],
    ["met5", 1.60, 1177.76],
    ["met5", 2389.88, 1177.76],
    ["met5", 1.60, 1204.96],
    ["met5", 2389.88, 1204.96],
    ["met5", 1.60, 1232.16],
    ["met5", 2389.88, 1232.16],
    ["met5", 1.60, 1259.36],
    ["met5", 2389.88, 1259.36],
    ["met5", 1.60, 1286.56],
    ["met5", 2389.88, 1286.56],
    ["met5", 1.60, 1313.76],
    ["met5", 2389.88, 1313.76],
    ["met5", 1.60, 1340.96],
    ["met5", 2389.88, 1340.96],
    ["met5", 1.60, 1368.16],
    ["met5", 2389.88, 1368.16],
    ["met5", 1.60, 1395.36],
    ["met5", 2389.88, 1395.36],
    ["met5", 1.60, 1422.56],
    ["met5", 2389.88, 1422.56],
    ["met5", 1.60, 1449.76],
    ["met5", 2389.88, 1449.76],
    ["met5", 1.60, 1476.96],
    ["met5", 2389.88, 1476.96],
    ["met5", 1.60, 1504.16],
    ["met5", 2389.88, 1504.16],
    ["met5", 1.60, 1531.36],
    ["met5", 2389.88, 1531.36],
    ["met5", 1.60, 1558.56],
    ["met5", 2389.88, 1558.56],
    ["met5", 1.60, 1585.76],
    ["met5", 2389.88, 1585.76],
    ["met5", 1.60, 1612.96],
    ["met5", 2389.88, 1612.96],
    ["met5", 1.60, 1640.16],
    ["met5", 2389.88, 1640.16],
    ["met5", 1.60, 1667.36],
    ["met5", 2389.88, 1667.36],
]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, transparent while the clock is low"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/wmask0*", "*/u_macro/addr1*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns of slew, which no cell meets at the slow corner, so they are held to the SDC's 1.0 ns"
