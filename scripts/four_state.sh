#!/usr/bin/env bash
# four-state Icarus run of a netlist: every control output must be 0 or 1 after reset and after INIT
set -eu
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/orfs/results/ihp-sg13g2/tnr/base/1_2_yosys.v}
out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

[ -f "$netlist" ] || { echo "FOUR_STATE FAIL no netlist $netlist"; exit 1; }

# the kit's timing checks use constructs that Icarus skips with a warning; the functions are kept
iverilog -g2012 -DFUNCTIONAL -o "$out/sim" tb/tnr_four_state_tb.v "$netlist" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 || { tail "$out/build.log"; exit 1; }
vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
grep FOUR_STATE "$out/run.log" || { echo "FOUR_STATE FAIL no verdict"; exit 1; }
grep -q "FOUR_STATE PASS" "$out/run.log"
