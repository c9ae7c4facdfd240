#!/usr/bin/env bash
# the sign-off command on the routed design, then the project's own checks; keeps going after a failure
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
database=build/flow/6_final.odb
out=build/signoff_own
mkdir -p "$out"
passed=0
failed=0
failures=()

run_check() {
    local name=$1
    shift
    local log=$out/$name.log
    echo "signoff: $name"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "$log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 30 "$log"
    fi
}

final_netlist() {
    [ -f "$database" ] || { echo "no database $database"; return 1; }
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$out/6_final.v" > "$out/netlist.tcl"
    openroad -no_init -exit "$out/netlist.tcl"
}

# the sign-off command, every check; SIGNOFF_RECORD=1 renews runs/signoff.csv
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi
run_check signoff signoff run signoff/tnr.toml -j "$jobs" "${record[@]}"

# scan shift through every chain of the routed netlist
run_check scan_flush bash scripts/scan_flush.sh "$database" build/flow/scan_chains.def

# four-state simulation of the routed netlist
run_check final_netlist final_netlist
run_check four_state bash scripts/four_state.sh "$out/6_final.v"

# utilization, aspect ratio, pin sides and order, macro orientation, routing layers and chains
run_check floorplan openroad -no_init -exit -python scripts/check_floorplan.py "$database"

for name in "${failures[@]}"; do
    echo "signoff: failed $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
