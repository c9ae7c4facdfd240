#!/usr/bin/env bash
# shifts a pseudo-random stream through every scan chain of a placed database and compares each scan output
set -eu
cd "$(dirname "$0")/.."
database=${1:-build/flow/3_place.odb}
chains=${2:-build/flow/scan_chains.def}
out=${SCAN_FLUSH_OUT:-build/scan_flush}
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

[ -f "$database" ] || { echo "SCAN FAIL no database $database"; exit 1; }
[ -f "$chains" ] || { echo "SCAN FAIL no scan chain list $chains"; exit 1; }

echo "read_db $database" > "$out/netlist.tcl"
echo "write_verilog $out/netlist.v" >> "$out/netlist.tcl"
openroad -no_init -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1

# chain lengths from the scan chain list, in chain order
lengths=$(python3 - "$chains" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
chains = re.findall(r"- chain_(\d+)\s.*?;", text, re.S)
bodies = re.findall(r"- chain_(\d+)(.*?);", text, re.S)
if len(bodies) != 9:
    sys.exit("expected 9 chains, found %d" % len(bodies))
for number, body in bodies:
    print("+length%s=%d" % (number, len(re.findall(r"\( IN ", body))))
PY
)

# The kit's models give every path a zero delay, so behind a clock tree a flop
# clocked a delta later samples its neighbour's new value. A copy of the
# models with 0.3 ns from clock to Q keeps each flop sampling the old value.
sed 's/(posedge CLK => (Q\(_N\)\{0,1\} : D)) = (0.0,0.0);/(posedge CLK => (Q\1 : D)) = (0.3,0.3);/' \
    "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"
grep -q "(0.3,0.3)" "$out/sg13g2_stdcell_delayed.v" || { echo "SCAN FAIL no clock-to-output delay set in the cell models"; exit 1; }
iverilog -g2012 -gspecify -DFUNCTIONAL -o "$out/sim" tb/tnr_scan_tb.v "$out/netlist.v" \
    "$out/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 || { tail "$out/build.log"; exit 1; }
vvp -n "$out/sim" $lengths > "$out/run.log" 2>&1 || true
grep "^SCAN" "$out/run.log" || { echo "SCAN FAIL no verdict"; exit 1; }
grep -q "^SCAN PASS" "$out/run.log"
