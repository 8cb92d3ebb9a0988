#!/usr/bin/env bash
# ============================================================================
# reset_race.sh : core reset against a granted table write, gate level
# ============================================================================
# Usage: scripts/reset_race.sh [netlist.v]   (synthesized netlist by default;
# RESET_RACE_OUT names the work folder, build/reset_race by default, and
# RESET_RACE_DELAY_PS the delay added before coef_we and coef_en, 300 ps)
set -uo pipefail

fail() {
  echo "RESET RACE FAIL $*"
  exit 1
}

# Paths given by the caller are taken from the caller's folder
netlist=${1:-}
out=${RESET_RACE_OUT:-}
[ -z "$netlist" ] || netlist=$(realpath -m -- "$netlist")
[ -z "$out" ] || out=$(realpath -m -- "$out")
cd "$(dirname "$0")/.." || fail "no repository folder"
netlist=${netlist:-build/flow/results/1_synth.v}
out=${out:-build/reset_race}
delay=${RESET_RACE_DELAY_PS:-300}

offsets=(50 150 400)
control_offset=150

# ---- Tools and models ------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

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
for model in "${models[@]}" tb/reset_race_tb.sv; do
  [ -f "$model" ] || fail "$model not found"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"
[[ "$delay" =~ ^[1-9][0-9]*$ ]] || fail "delay $delay is not a whole number of ps above 0"

mkdir -p "$out/late" "$out/plain" || fail "cannot create $out"
rm -f "$out"/*/reset_race.vvp "$out"/*.log

# ---- Builds ----------------------------------------------------------------
# The late build has the added delay before coef_we and coef_en, the plain
# build is the netlist as given.
python3 scripts/reset_race_delay.py "$netlist" --output "$out/late/netlist.v" --delay-ps "$delay" \
  --probe "$out/late/reset_race_probe.svh" > "$out/late/delay.log" 2>&1 || {
  cat "$out/late/delay.log"; fail "delay insertion"; }
python3 scripts/reset_race_delay.py "$netlist" \
  --probe "$out/plain/reset_race_probe.svh" > "$out/plain/delay.log" 2>&1 || {
  cat "$out/plain/delay.log"; fail "probe"; }
cat "$out/late/delay.log"

compile() {
  local build=$1
  local design=$2
  timeout 60 iverilog -g2012 -DFUNCTIONAL -I "$out/$build" -o "$out/$build/reset_race.vvp" \
    -s reset_race_tb tb/reset_race_tb.sv "$design" "${models[@]}" > "$out/$build/compile.log" 2>&1 || {
    grep -v "sorry: ifnone" "$out/$build/compile.log" | tail -20
    fail "compile of the $build netlist"; }
}

compile late "$out/late/netlist.v"
compile plain "$netlist"

# ---- Cases -----------------------------------------------------------------
failed=()

run_case() {
  local build=$1
  local offset=$2
  local added=$3
  local name="${build}_${offset}ps"
  local log="$out/$name.log"
  local status
  local lines

  timeout 100 vvp -n "$out/$build/reset_race.vvp" "+offset_ps=$offset" "+delay_ps=$added" > "$log" 2>&1
  status=$?
  lines=$(grep -cE '^case .*: (PASS|FAIL)' "$log")
  grep -E '^(case |  )' "$log"
  if [ "$status" -ne 0 ]; then
    echo "$name: simulator ended with status $status, see $log"
    failed+=("$name")
  elif [ "$lines" -ne 1 ]; then
    echo "$name: $lines result lines, see $log"
    failed+=("$name")
  elif ! grep -qE '^case .*: PASS' "$log"; then
    failed+=("$name")
  fi
}

for offset in "${offsets[@]}"; do
  run_case late "$offset" "$delay"
done
run_case plain "$control_offset" 0

if [ ${#failed[@]} -ne 0 ]; then
  fail "${failed[*]}"
fi
echo "RESET RACE PASS"
