#!/usr/bin/env bash
# signoff.sh base|revb: the sign-off command on one revision of the routed
# design, then the project's own checks on it; keeps going after a failure
# and writes the counts to build/signoff_own/REVISION.status.
# signoff.sh summary: the two revisions' counts, failing unless both ran and
# passed. VARIANT names the design, tnr (release 1.1, in build/) by default
# or tnr_sp (the derivative, in build/tnr_sp/).
set -u
cd "$(dirname "$0")/.."

revision=${1:?usage: signoff.sh base|revb|summary}
jobs=${SIGNOFF_JOBS:-7}
variant=${VARIANT:-tnr}
case $variant in
tnr) build=build ;;
tnr_sp) build=build/tnr_sp ;;
*) echo "signoff.sh: no design $variant"; exit 2 ;;
esac
export VARIANT=$variant
out=$build/signoff_own
mkdir -p "$out"

if [ "$revision" = summary ]; then
    status=0
    for each in base revb; do
        if [ ! -s "$out/$each.status" ]; then
            echo "signoff: $each did not run (no $out/$each.status)"
            status=1
            continue
        fi
        read -r passed failed < "$out/$each.status"
        echo "signoff: $each: $passed passed, $failed failed"
        grep '^signoff: failed ' "$out/$each.summary" 2>/dev/null
        [ "$failed" = 0 ] || status=1
    done
    # both runs rewrite runs/signoff.csv: each revision's rows must be there
    if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
        for name in "$variant" "${variant}_eco"; do
            grep -q "^$name," runs/signoff.csv || { echo "signoff: runs/signoff.csv has no rows of $name"; status=1; }
        done
    fi
    exit $status
fi

case $revision in
base) config=signoff/$variant.toml; database=$build/flow/6_final.odb ;;
revb) config=signoff/${variant}_eco.toml; database=$build/flow_revb/6_final.odb ;;
*) echo "signoff.sh: no revision $revision"; exit 2 ;;
esac
rm -f "$out/$revision.status" "$out/$revision.summary"
passed=0
failed=0
failures=()

run_check() {
    local check=${1}_$revision
    shift
    local log=$out/$check.log
    echo "signoff: $check"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "$log"
    else
        failed=$((failed + 1))
        failures+=("$check")
        tail -n 30 "$log"
    fi
}

final_netlist() {
    [ -f "$database" ] || { echo "no database $database"; return 1; }
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$out/6_final_$revision.v" > "$out/netlist_$revision.tcl"
    openroad -no_init -exit "$out/netlist_$revision.tcl"
}

# the strict antenna deck on the GDS (scripts/antenna_strict.sh), which the
# sign-off command does not run; it takes about half an hour, so it runs
# beside the sign-off command and is collected at the end
case $revision in
base) gds=$build/flow/6_final.gds ;;
revb) gds=$build/flow_revb/6_final.gds ;;
esac
bash scripts/antenna_strict.sh "$gds" "$database" "$build/antenna_$revision" "${ANTENNA_THREADS:-2}" \
    > "$out/antenna_run_$revision.log" 2>&1 &
antenna_pid=$!
antenna_result() {
    local status=0
    wait "$antenna_pid" || status=$?
    cat "$out/antenna_run_$revision.log"
    return $status
}

# the sign-off command, every check; SIGNOFF_RECORD=1 renews the
# configuration's rows of runs/signoff.csv
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi
run_check signoff signoff run "$config" -j "$jobs" "${record[@]}"

# scan shift through every chain of the routed netlist
run_check scan_flush env SCAN_FLUSH_OUT="$build/scan_flush_$revision" \
    bash scripts/scan_flush.sh "$database" "$build/flow/scan_chains.def"

# four-state simulation of the routed netlist
run_check final_netlist final_netlist
run_check four_state env FOUR_STATE_OUT="$build/four_state_$revision" \
    bash scripts/four_state.sh "$out/6_final_$revision.v"

# The locked power table's feed points lie off the derivative's die, so its
# IR drop is judged by the sign-off command with the derivative's own feed
# points (signoff/tnr_sp_ir.toml), standing in for the pending ir item.
if [ "$variant" = tnr_sp ]; then
    flow=flow
    [ "$revision" = revb ] && flow=flow_revb
    run_check ir_feed signoff run signoff/tnr_sp_ir.toml -j "$jobs" --only power,ir -D flow=$flow \
        --out "$build/signoff_ir_$revision"
fi

# utilization, aspect ratio, pin sides and order, macro orientation, routing layers and chains
run_check floorplan openroad -no_init -exit -python scripts/check_floorplan.py "$database"

# antennas by the strict deck, started above
run_check antenna antenna_result

# revision B's change budget: cells added, moved and resized on the base
if [ "$revision" = revb ]; then
    run_check eco_count python3 scripts/eco_count.py "$build/flow/6_final.odb" "$database" --limit 250
fi

{
    for check in "${failures[@]}"; do
        echo "signoff: failed $check"
    done
    echo "signoff: $revision: $passed passed, $failed failed"
} | tee "$out/$revision.summary"
echo "$passed $failed" > "$out/$revision.status"
[ "$failed" -eq 0 ]
