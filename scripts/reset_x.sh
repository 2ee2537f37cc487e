#!/usr/bin/env bash
# four-state reset check of a netlist in Icarus: no control output is unknown in or after reset
set -euo pipefail
netlist=${1:?usage: reset_x.sh NETLIST [OUT_DIR]}
out=${2:-build/reset_x}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
test -f "$netlist" || { echo "reset_x: FAIL, no netlist $netlist"; exit 1; }
command -v iverilog >/dev/null || { echo "reset_x: FAIL, iverilog not found"; exit 1; }
mkdir -p "$out"

# the kit's cell models, with their functional views and no timing
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/reset_x.vvp" -s reset_x_tb \
    "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    "$netlist" tests/reset_x/reset_x_tb.v > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "reset_x: FAIL, compile"; exit 1; }
timeout 1200 vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || true
tail -3 "$out/run.log"
grep -q "^RESET_X PASS" "$out/run.log" || { echo "reset_x: FAIL"; exit 1; }
echo "reset_x: pass"
