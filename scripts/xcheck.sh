#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state Icarus run, control outputs known after reset
# ============================================================================
# Usage: scripts/xcheck.sh [netlist.v]   (synthesized netlist by default;
# XCHECK_OUT names the work folder, build/xcheck by default)
# Runs on a gate-level netlist, where a flop without reset really starts
# unknown; the RTL uses constructs that Icarus does not elaborate.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "XCHECK FAIL iverilog not found"; exit 1; }

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
models=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells"
  "$primitives"
)

netlist=${1:-build/flow/results/1_synth.v}
[ -f "$netlist" ] || { echo "XCHECK FAIL netlist $netlist not found"; exit 1; }
design=("$netlist")

iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s xcheck_tb \
  tb/xcheck_tb.sv "${design[@]}" "${models[@]}" > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"; echo "XCHECK FAIL compile"; exit 1; }

timeout 300 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^XCHECK PASS$" "$out/run.log" || { echo "XCHECK FAIL"; exit 1; }
