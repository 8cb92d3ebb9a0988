#!/usr/bin/env bash
# ============================================================================
# check_resets.sh
# Reset check on a netlist, failing without a pass
# ============================================================================
# Usage: scripts/check_resets.sh [netlist [sdc [top]]]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "RESET CHECK FAIL: $*"
  exit 1
}

[ $# -ge 1 ] && export DICE_NETLIST=$1
[ $# -ge 2 ] && export DICE_SDC=$2
[ $# -ge 3 ] && export DICE_TOP=$3
command -v sta > /dev/null || fail "sta not found"
log=$(mktemp "${TMPDIR:-/tmp}/check_resets.XXXXXX") || fail "no temporary file"
trap 'rm -f "$log"' EXIT

timeout 600 sta -no_splash -exit -no_init scripts/check_resets.tcl 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# The verdict is the last line, and stands only with a clean exit.
if [ "$status" -ne 0 ] || ! tail -n 1 "$log" | grep -q '^RESET CHECK PASS:'; then
  grep -q '^RESET CHECK FAIL:' "$log" || fail "no verdict from sta (exit $status)"
  exit 1
fi
