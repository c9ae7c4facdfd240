#!/usr/bin/env bash
# Write-data toggles of the derivative's single-port memories on the
# workload case: builds the locked bench on the RTL of designs/tnr_sp.json
# with scripts/din_count.sv bound into tnr_sram_1p, and prints each memory's
# rising and falling write-data bits and writes. Usage:
#   scripts/line_memory_toggles.sh [OUTDIR]     (default build/tnr_sp/toggles)
# Fails unless the bench passes and all eight line memories report.
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/tnr_sp/toggles}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cat > "$out/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg latched;
  always @* if (!CLK) latched = GATE | SCE;
  assign GCLK = CLK & latched;
endmodule
CELL
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/tnr_sp.json'))['files']))")
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module tnr_tb -Mdir "$out/obj" -o tnr_tb \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$out/sg13g2_slgcp_1.v" $files scripts/din_count.sv tb/tnr_tb.sv > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "line_memory_toggles: FAIL, the bench does not build"; exit 1; }
"$out/obj/tnr_tb" +case=workload +period_ns=9.52 > "$out/workload.log" 2>&1 || true
grep -q "BENCH PASS" "$out/workload.log" || { grep -m3 -i "error" "$out/workload.log"; echo "line_memory_toggles: FAIL, the workload case did not pass"; exit 1; }
lines=$(grep -c "^DIN tnr_tb.dut.u_lines.lb_" "$out/workload.log" || true)
[ "$lines" = 8 ] || { echo "line_memory_toggles: FAIL, $lines of 8 line memories reported"; exit 1; }
grep "^DIN tnr_tb.dut.u_lines.lb_" "$out/workload.log" | awk '{sub("tnr_tb.dut.u_lines.","",$2); sub(".u_din_count","",$2); printf "%-9s rises %7d falls %7d writes %5d\n", $2, $6, $8, $10; t += $6 + $8} END {printf "line memories: %d write-data toggles on the workload\n", t}'
