#!/usr/bin/env bash
# ============================================================================
# cordic_equiv.sh : the CORDIC of the RTL against release 1.0's
# ============================================================================
# Usage: scripts/cordic_equiv.sh [--bad]
# 1. For each two-iteration stage k = 1..7, a SAT proof (Yosys sat -prove)
#    that dice_cordic_step gives release 1.0's rotate_pair for every input
#    word in the range that the stages hold (tests/cases/cordic/step_miter.sv).
# 2. A cycle-by-cycle comparison of the whole dice_cordic with release 1.0's
#    (tests/cases/cordic/dice_cordic_r10.sv) on corner and 2,000,000 random
#    words, with the range of every stage register checked (Verilator).
# --bad runs both on inputs that must fail: the proof over a range wider
# than the stages hold, and the comparison with a wrong carry bit.
# Prints CORDIC EQUIV PASS only if every proof succeeded and the comparison
# passed; a time-out, crash or missing tool is a failure.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/cordic_equiv
rm -rf "$out"
mkdir -p "$out"
for tool in yosys verilator; do
  command -v "$tool" >/dev/null || { echo "CORDIC EQUIV FAIL $tool not found"; exit 1; }
done

bad=0
[ "${1:-}" = "--bad" ] && bad=1
limit=306000
rtl=rtl/dice_cordic.sv
if [ "$bad" = 1 ]; then
  limit=480000
  sed "s/20'(!cy_m) + 20'd1;/20'(cy_m) + 20'd1;/" "$rtl" > "$out/dice_cordic_bad.sv"
  cmp -s "$rtl" "$out/dice_cordic_bad.sv" && { echo "CORDIC EQUIV FAIL the bad input was not made"; exit 1; }
  rtl=$out/dice_cordic_bad.sv
fi

# 1. Stage proofs, side by side
pids=()
for k in 1 2 3 4 5 6 7; do
  cat > "$out/step$k.ys" <<YS
read_slang rtl/dice_cordic.sv tests/cases/cordic/step_miter.sv --top step_miter -G K=$k -G LIMIT=$limit
prep -top step_miter -flatten
sat -prove ok 1 -verify -show-inputs -timeout 900
YS
  ( rc=0; timeout 1200 yosys -s "$out/step$k.ys" > "$out/step$k.log" 2>&1 || rc=$?; echo $rc > "$out/step$k.rc" ) &
  pids+=($!)
done
wait "${pids[@]}"
proofs=0
for k in 1 2 3 4 5 6 7; do
  rc=$(cat "$out/step$k.rc" 2>/dev/null || echo missing)
  if [ "$rc" = 0 ] && grep -q "SAT proof finished - no model found: SUCCESS!" "$out/step$k.log"; then
    echo "stage $k: proven"
    proofs=$((proofs + 1))
  elif grep -q "model found: FAIL!" "$out/step$k.log"; then
    echo "stage $k: counterexample (see $out/step$k.log)"
  else
    echo "stage $k: not decided (exit $rc, see $out/step$k.log)"
  fi
done

# 2. Whole-pipeline comparison
compare=0
if verilator --binary -j 4 --top-module compare_tb -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" \
     "$rtl" tests/cases/cordic/dice_cordic_r10.sv tests/cases/cordic/compare_tb.sv > "$out/compile.log" 2>&1; then
  timeout 600 "$out/obj/Vcompare_tb" +cycles=2000000 > "$out/compare.log" 2>&1 || true
  grep -E "^(words|mismatch|range miss)" "$out/compare.log" | head -12 || true
  grep -q "^CORDIC COMPARE PASS$" "$out/compare.log" && compare=1
else
  tail -20 "$out/compile.log"
  echo "comparison: compile failed"
fi

if [ "$proofs" = 7 ] && [ "$compare" = 1 ]; then
  echo "CORDIC EQUIV PASS"
else
  echo "CORDIC EQUIV FAIL ($proofs of 7 stages proven, comparison $([ $compare = 1 ] && echo passed || echo failed))"
  exit 1
fi
