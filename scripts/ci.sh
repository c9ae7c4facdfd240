#!/usr/bin/env bash
# runs each integration check, keeps going after a failure, and prints the count
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

run_check() {
    local name=$1
    shift
    local log=build/ci/$name.log
    mkdir -p build/ci
    echo "ci: $name"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "$log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 40 "$log"
    fi
}

# function checks on the sources, with coverage from RTL freeze on
run_check function signoff run signoff/tnr.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/signoff_function

# revision B's function checks on its patched copy in build/eco
run_check function_revb bash -c "make eco-source && signoff run signoff/tnr_eco.toml -j $jobs --only design,bench,coverage,mutants --out build/ci/signoff_function_revb"

# flow through placement, with its constraint and floorplan checks
run_check flow make flow-ci NUM_CORES="$jobs"

# four-state simulation of the synthesized netlist
run_check four_state bash scripts/four_state.sh

# scan shift through every chain of the placed netlist
run_check scan_flush bash scripts/scan_flush.sh

# constraints and taps on the placed database
run_check early signoff run signoff/tnr.toml -j "$jobs" --early build/flow/3_place.odb --out build/ci/signoff_early

for name in "${failures[@]}"; do
    echo "ci: failed $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
