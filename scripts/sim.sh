#!/usr/bin/env bash
# builds the top-level bench with Verilator into build/sim and runs the named cases
set -eu
cd "$(dirname "$0")/.."
root=$PWD
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/sim
mkdir -p "$out"

# local stand-in of the kit clock gate, whose kit model uses primitives
cat > "$out/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg latched;
  always @* if (!CLK) latched = GATE | SCE;
  assign GCLK = CLK & latched;
endmodule
CELL

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if [ "${SIM_BUILD:-1}" = 1 ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module tnr_tb -Mdir "$out/obj" -o tnr_tb \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$out/sg13g2_slgcp_1.v" \
        $files tb/tnr_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
fi

for name in "$@"; do
    "$out/obj/tnr_tb" +case="$name" +period_ns=9.52 > "$out/$name.log" 2>&1 || true
    echo "$name: $(grep -E 'BENCH (PASS|FAIL)|FIGURE' "$out/$name.log" | tr '\n' ' ')"
done
