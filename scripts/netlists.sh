#!/usr/bin/env bash
set -u
build=${1:?usage: netlists.sh FLOW_BUILD APPROVED_LIST MACRO}
approved=${2:?usage: netlists.sh FLOW_BUILD APPROVED_LIST MACRO}
macro=${3:?usage: netlists.sh FLOW_BUILD APPROVED_LIST MACRO}

# every netlist from synthesis to the final one
missing=0
present=()
for stage in 1_synth 3_place 4_cts 6_final; do
    if [[ -f $build/$stage.v ]]; then
        present+=("$build/$stage.v")
    else
        echo "netlists: FAIL, no netlist $build/$stage.v"
        missing=$((missing + 1))
    fi
done

status=0
log=""
if ((${#present[@]})); then
    log=$(python3 "$(dirname "$0")/check_cells.py" --approved "$approved" --macro "$macro" "${present[@]}" 2>&1)
    status=$?
    echo "$log"
fi
unapproved=$(grep -c 'not approved$' <<<"$log")
echo "METRIC unapproved_cells $unapproved"

failed=0
if ((missing)); then
    echo "netlists: FAIL, $missing of 4 netlists missing"
    failed=1
fi
if ((unapproved)); then
    echo "netlists: FAIL, $unapproved unapproved cells"
    failed=1
elif ((${#present[@]})) && { ((status)) || ! grep -q '^check_cells: PASS' <<<"$log"; }; then
    echo "netlists: FAIL, the cell check did not pass (exit $status)"
    failed=1
fi
if ((failed)); then
    exit 1
fi
echo "netlists: PASS, no unapproved cell in 4 netlists"
