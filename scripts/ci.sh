#!/usr/bin/env bash
# runs each integration check, keeps going after a failure, and prints the
# count; release 1.1's checks and the derivative's run side by side
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-7}
mkdir -p build/ci
rm -f build/ci/*.status

run_check() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local started=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "0 $((SECONDS - started))" > "build/ci/$name.status"
    else
        echo "1 $((SECONDS - started))" > "build/ci/$name.status"
    fi
}

release_checks() {
    # function checks on the sources, with coverage from RTL freeze on
    run_check function signoff run signoff/tnr.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/signoff_function

    # flow through placement, with its constraint and floorplan checks
    run_check flow make flow-ci NUM_CORES="$jobs"

    # four-state simulation of the synthesized netlist
    run_check four_state bash scripts/four_state.sh

    # scan shift through every chain of the placed netlist
    run_check scan_flush bash scripts/scan_flush.sh

    # constraints and taps on the placed database
    run_check early signoff run signoff/tnr.toml -j "$jobs" --early build/flow/3_place.odb --out build/ci/signoff_early
}

# the derivative's checks, and revision B's function checks, which balance
# the two halves
derivative_checks() {
    run_check sp_function signoff run signoff/tnr_sp.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/signoff_function_sp

    # revision B's function checks on its patched copy in build/eco
    run_check function_revb bash -c "make eco-source && signoff run signoff/tnr_eco.toml -j $jobs --only design,bench,coverage,mutants --out build/ci/signoff_function_revb"

    run_check sp_flow make sp-flow-ci NUM_CORES="$jobs"
    run_check sp_early signoff run signoff/tnr_sp.toml -j "$jobs" --early build/tnr_sp/flow/3_place.odb --out build/ci/signoff_early_sp
}

release_checks &
derivative_checks &
wait

passed=0
failed=0
failures=()
for name in function function_revb flow four_state scan_flush early sp_function sp_flow sp_early; do
    echo "ci: $name"
    if [ ! -s "build/ci/$name.status" ]; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name did not run"
        continue
    fi
    read -r status seconds < "build/ci/$name.status"
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        tail -n 3 "build/ci/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 40 "build/ci/$name.log"
    fi
    echo "ci: $name took $seconds s"
done

for name in "${failures[@]}"; do
    echo "ci: failed $name"
done
echo "ci: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
