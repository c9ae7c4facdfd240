#!/usr/bin/env bash
# Builds revision B from the base sources and eco/*.patch in build/eco/src,
# regenerates its cases there with the patched generator, and writes
# build/eco/design.json: the copy's design.json with every path named from
# the project's root, as the sign-off command reads it (signoff/tnr_eco.toml).
#
#   eco_bench.sh                  runs each bench run of build/eco/design.json
#                                 on the patched RTL, from the project's root
#   eco_bench.sh --base-rtl CASE  runs the patched bench with the base RTL as
#                                 the design on the named cases, one run each
#   eco_bench.sh CASE...          the same with the patched RTL; FIRST:SECOND
#                                 runs two cases in turn in one run
#   eco_bench.sh --source-only    makes the copy, its cases and design.json
set -eu
cd "$(dirname "$0")/.."
root=$PWD
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# VARIANT names the design: tnr (release 1.1) by default, or tnr_sp
case ${VARIANT:-tnr} in
tnr) out=build/eco; design_file=design.json ;;
tnr_sp) out=build/tnr_sp/eco; design_file=designs/tnr_sp.json ;;
*) echo "eco_bench.sh: no design $VARIANT"; exit 2 ;;
esac
source=$out/src
patches="rtl model cases tb doc"

rtl=patched
source_only=0
case "${1:-}" in
    --base-rtl) rtl=base; shift ;;
    --source-only) source_only=1; shift ;;
esac
if [ "$rtl" = base ] && [ $# -eq 0 ]; then
    echo "eco_bench.sh: --base-rtl needs the cases to run"
    exit 2
fi

# patched copy
rm -rf "$source" "$out/design.json"
mkdir -p "$source" "$out/logs"
git ls-files -z rtl model tb tests doc design.json designs | tar --null -T - -cf - | tar -x -C "$source"
for name in $patches; do
    patch -p1 -d "$source" --batch --forward --fuzz=0 --no-backup-if-mismatch -s < "eco/$name.patch"
done

# cases of revision B, all of them, so that the copy is the same whatever
# this script is asked to run
rm -rf "$source/tests/cases"
cases=$(cd "$source/model" && python3 -c "import make_cases; print(' '.join(make_cases.CASES))")
if ! (cd "$source" && python3 model/make_cases.py --jobs 2 $cases) > "$out/cases.log" 2>&1; then
    tail -20 "$out/cases.log"
    exit 1
fi

# the copy's design.json names its files from its own folder, and the
# sign-off command reads them from the project's root: the same file with
# the copy's folder put in front of each path of the copy, and each bench
# run told where the copy's cases are; the flow's files are the base's
python3 - "$source" "$out/design.json" "$design_file" <<'RELOCATE'
import json
import os
import sys

source, target, design_file = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open(os.path.join(source, design_file)))


def moved(path):
    full = os.path.join(source, path)
    if not os.path.exists(full):
        sys.exit("eco_bench.sh: %s names %s, which the copy does not have" % (source, path))
    return full


design["files"] = [moved(f) for f in design["files"]]
design["inc"] = [moved(f) for f in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(f) for f in bench["files"]]
bench["inc"] = [moved(f) for f in bench["inc"]]
if bench["data"] != ["tests/cases"]:
    sys.exit("eco_bench.sh: the bench's data is %s, not tests/cases" % bench["data"])
bench["data"] = [moved("tests/cases")]
bench["plusargs"] = ["%s +traces=%s" % (run, moved("tests/cases")) for run in bench["plusargs"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
RELOCATE

if [ "$source_only" = 1 ]; then
    exit 0
fi

# the runs: the sign-off command's, or one a named case
runs=()
if [ $# -eq 0 ]; then
    mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$out/design.json")
else
    for name in "$@"; do
        # FIRST:SECOND runs two cases in turn, as +case=FIRST +then=SECOND
        run="+case=${name%%:*}"
        [ "$name" = "${name#*:}" ] || run="$run +then=${name#*:}"
        runs+=("$run +traces=$source/tests/cases")
    done
fi

# the base RTL runs against the same cases and the same bench, to show where
# the revisions part
if [ "$rtl" = base ]; then
    design=$design_file
else
    design=$out/design.json
fi
objects=$out/obj_$rtl

# local stand-in of the kit clock gate, whose kit model uses primitives
cat > "$out/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg latched;
  always @* if (!CLK) latched = GATE | SCE;
  assign GCLK = CLK & latched;
endmodule
CELL

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module tnr_tb -Mdir "$objects" -o tnr_tb \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$out/sg13g2_slgcp_1.v" \
    $files "$source/tb/tnr_tb.sv" > "$out/build_$rtl.log" 2>&1 || { tail -30 "$out/build_$rtl.log"; exit 1; }

# a run passes only on the bench's own pass line; runs go from the project's
# root, as the sign-off command's do
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/ *+traces=[^ ]*//' -e 's/^+//' -e 's/ +/,/g')
    log=$out/logs/${name}_$rtl.log
    status=0
    # shellcheck disable=SC2086
    "$objects/tnr_tb" $run +period_ns=9.52 > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
        echo "$name ($rtl RTL): PASS"
        passed=$((passed + 1))
    else
        cause=$(grep -m1 '^BENCH FAIL' "$log" || echo "no result line, exit status $status")
        first=$(grep -m1 '^ERROR' "$log" || true)
        echo "$name ($rtl RTL): FAIL ($cause${first:+, first $first})"
        failed=$((failed + 1))
    fi
done
echo "eco-bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
