#!/usr/bin/env bash
set -euo pipefail
netlist=${1:?usage: scan_shift.sh NETLIST [OUT_DIR]}
out=${2:-build/scan_shift}

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
gate_cells=tests/scan_shift/clock_gate_cells.sv
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
testbench=tests/scan_shift/scan_shift_tb.sv
chains=8
compile_limit=1200
run_limit=600

for tool in yosys verilator make g++ timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$liberty" "$gate_cells" "$sram_model" "$testbench"; do
    test -s "$file" || fail "no file $file"
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/cells.v "$out"/physical_cells.v
rm -rf "$out/obj"

# scan flip-flops in the netlist
flops=$(grep -cE '^\s*sky130_fd_sc_hd__sdf[a-z]+_[0-9]+\s' "$netlist" || true)
test "$flops" -gt 0 || fail "no scan flip-flop (sky130_fd_sc_hd__sdf*) in $netlist"

# cell models
# Liberty gives every cell with a function, with no delay. Cells that the netlist instantiates with no
# connections (taps, fill) have no Liberty entry and get an empty module.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $out/cells.v" \
    > /dev/null 2>&1 || fail "yosys could not write cell models from $liberty (see $out/cells.log)"
grep -hoE '^\s*module\s+\w+' "$out/cells.v" "$gate_cells" "$sram_model" | awk '{print $2}' | sort -u > "$out/modelled.txt"
grep -oE '^\s*sky130_\w+\s' "$netlist" | awk '{print $1}' | sort -u > "$out/used.txt"
: > "$out/physical_cells.v"
for cell in $(comm -23 "$out/used.txt" "$out/modelled.txt"); do
    instances=$(grep -cE "^\s*$cell\s" "$netlist")
    unconnected=$(grep -cE "^\s*$cell\s+\S+\s*\(\s*\)\s*;" "$netlist" || true)
    test "$instances" -eq "$unconnected" || fail "no simulation model for $cell"
    echo "module $cell; endmodule" >> "$out/physical_cells.v"
done

# compile
# The run must span the longest chain that the netlist could hold, plus a window of compared bits.
cycles=$((flops + 512))
start=$(date +%s)
timeout $compile_limit verilator --binary --timing -j 4 --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift \
    --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    "$out/cells.v" "$out/physical_cells.v" "$gate_cells" "$sram_model" "$netlist" "$testbench" \
    > "$out/compile.log" 2>&1 || {
    status=$?
    tail -20 "$out/compile.log"
    test $status -eq 124 && fail "compile timed out after $compile_limit s"
    fail "compile (see $out/compile.log)"
}
compile_time=$(($(date +%s) - start))

# shift from three starts
# Verilator has two states only, so every register and memory starts at zeros, at ones and at random values
# in turn. A bit that an unknown would reach then differs between the runs and breaks the comparison.
declare -A length
failures=()
start=$(date +%s)
for run in zeros:0 ones:1 random:2; do
    name=${run%:*}
    log=$out/run_$name.log
    status=0
    timeout $run_limit "$out/obj/scan_shift" +cycles=$cycles +verilator+rand+reset+${run#*:} +verilator+seed+7 \
        > "$log" 2>&1 || status=$?
    test $status -eq 124 && fail "run from $name timed out after $run_limit s"
    test $status -eq 0 || fail "run from $name stopped with status $status (see $log)"
    grep -qE "^SCAN_SHIFT DONE $cycles cycles" "$log" || fail "run from $name did not finish (see $log)"

    for ((chain = 0; chain < chains; chain++)); do
        result=$(grep -E "^SCAN_CHAIN $chain " "$log" || true)
        test "$(grep -c . <<< "$result")" -eq 1 || fail "no result for chain $chain in $log"
        if [[ $result =~ ^SCAN_CHAIN\ $chain\ LENGTH\ ([0-9]+)$ ]]; then
            measured=${BASH_REMATCH[1]}
            if [[ ${length[$chain]:-} == failed ]]; then
                continue
            elif [[ -z ${length[$chain]:-} ]]; then
                length[$chain]=$measured
            elif [[ ${length[$chain]} != "$measured" ]]; then
                failures+=("chain $chain is ${length[$chain]} long in one run and $measured in the run from $name")
            fi
        elif [[ $result =~ ^SCAN_CHAIN\ $chain\ FAIL\ (.+)$ ]]; then
            failures+=("chain $chain, ${BASH_REMATCH[1]} (run from $name)")
            length[$chain]=failed
        else
            fail "cannot parse '$result' in $log"
        fi
    done
done
run_time=$(($(date +%s) - start))

# chain report
total=0
shortest=
longest=
for ((chain = 0; chain < chains; chain++)); do
    if [[ ${length[$chain]} == failed ]]; then
        printf "chain %d  scan_in[%d] to scan_out[%d]  failed\n" $chain $chain $chain
        continue
    fi
    printf "chain %d  scan_in[%d] to scan_out[%d]  %5d flip-flops  passed bit for bit from 3 starts\n" \
        $chain $chain $chain "${length[$chain]}"
    total=$((total + length[$chain]))
    if [[ -z $shortest ]] || ((length[$chain] < shortest)); then shortest=${length[$chain]}; fi
    if [[ -z $longest ]] || ((length[$chain] > longest)); then longest=${length[$chain]}; fi
done
echo "compile ${compile_time} s, 3 runs of $cycles cycles ${run_time} s"

# totals and balance
# Lengths are held to 5% of the shortest chain.
if ((${#failures[@]} == 0)); then
    test "$total" -eq "$flops" || failures+=("the chains hold $total of the netlist's $flops scan flip-flops")
    test "$shortest" -gt 0 || failures+=("a chain has no flip-flop")
    if ((shortest > 0 && 100 * (longest - shortest) > 5 * shortest)); then
        failures+=("chain lengths $shortest to $longest differ by more than 5%")
    fi
fi
if ((${#failures[@]})); then
    for failure in "${failures[@]}"; do
        echo "scan_shift: FAIL $failure"
    done
    exit 1
fi
echo "$flops scan flip-flops in $chains chains, $shortest to $longest long"
echo "scan_shift: pass"
