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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, transparent while the clock is low"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/wmask0*", "*/u_macro/addr1*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns of slew, which no cell meets at the slow corner, so they are held to the SDC's 1.0 ns"
