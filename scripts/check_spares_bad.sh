#!/usr/bin/env bash
# ============================================================================
# check_spares_bad.sh
# Spare check on a layout with one cluster removed
# ============================================================================
# Usage: scripts/check_spares_bad.sh <odb> [cluster]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SPARES_BAD FAIL: $*"
  exit 1
}

odb=${1:-}
[ -n "$odb" ] && [ -f "$odb" ] || fail "no database at '$odb'"
odb=$(realpath "$odb")
command -v openroad > /dev/null || fail "openroad not found"
temp=$(mktemp -d "${TMPDIR:-/tmp}/check_spares_bad.XXXXXX") || fail "no temporary folder"
trap 'rm -rf "$temp"' EXIT

# Reads the count of reach misses from a check's log, empty when the log
# holds neither of the reach item's summary lines.
misses() {
  sed -n -e 's/^SPARES reach \([0-9]*\) of [0-9]* cells beyond their bound.*/\1/p' \
         -e 's/^SPARES reach [0-9]* cells within their bound.*/0/p' "$1"
}

# ----------------------------------------------------------------------------
# Whole layout
# ----------------------------------------------------------------------------
DICE_ODB=$odb DICE_SPARES_WORK=$temp/whole timeout 1800 \
  openroad -exit -no_init scripts/check_spares.tcl > "$temp/whole.log" 2>&1
status=$?
if [ "$status" -gt 1 ]; then
  tail -n 5 "$temp/whole.log"
  fail "check did not run on $odb (exit $status)"
fi
before=$(misses "$temp/whole.log")
[ -n "$before" ] || fail "no reach summary in the check of $odb"

# ----------------------------------------------------------------------------
# Cluster to remove
# ----------------------------------------------------------------------------
# The cluster that alone reaches the most cells. The last cluster is never
# taken, because its loss leaves no gap in the numbering and so no count
# fault without a reference.
if [ $# -ge 2 ]; then
  cluster=$2
else
  cluster=$(python3 - "$temp/whole/reach.csv" <<'EOF'
import csv
import sys

rows = list(csv.DictReader(open(sys.argv[1])))
last = max(int(row["cluster"]) for row in rows)
rows = [row for row in rows if int(row["cluster"]) != last and int(row["alone"]) > 0]
if rows:
    print(max(rows, key=lambda row: int(row["alone"]))["cluster"])
EOF
  )
fi
[[ "$cluster" =~ ^[0-9]+$ ]] || fail "no cluster alone reaches a cell of $odb"
echo "SPARES_BAD removing cluster $cluster, whole layout: $(tail -n 1 "$temp/whole.log")," \
     "$before reach misses"

# ----------------------------------------------------------------------------
# Copy without the cluster
# ----------------------------------------------------------------------------
# The database refuses to destroy a dont_touch instance or to disconnect a
# dont_touch net, so both flags are cleared first.
cat > "$temp/remove.tcl" <<'EOF'
read_db $::env(DICE_ODB)
set block [ord::get_db_block]
set prefix "spare_$::env(DICE_SPARES_CLUSTER)_"
set ties {}
foreach net [$block getNets] {
  if {[regexp "^${prefix}(low|high)_\[0-9\]+\$" [$net getName]]} {
    $net setDoNotTouch 0
    lappend ties $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $ties { odb::dbNet_destroy $net }
if {!$removed} {
  puts "No instance $prefix*"
  exit 1
}
write_db $::env(DICE_SPARES_COPY)
puts "Removed $removed instances"
EOF
DICE_ODB=$odb DICE_SPARES_CLUSTER=$cluster DICE_SPARES_COPY=$temp/without.odb timeout 1800 \
  openroad -exit -no_init "$temp/remove.tcl" > "$temp/remove.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -f "$temp/without.odb" ]; then
  tail -n 5 "$temp/remove.log"
  fail "no copy without cluster $cluster"
fi

# ----------------------------------------------------------------------------
# Check of the copy
# ----------------------------------------------------------------------------
DICE_ODB=$temp/without.odb DICE_SPARES_WORK=$temp/without timeout 1800 \
  openroad -exit -no_init scripts/check_spares.tcl > "$temp/without.log" 2>&1
status=$?
after=$(misses "$temp/without.log")
grep -E "^SPARES (reach [0-9]+ of|reach miss|count cluster $cluster )" "$temp/without.log" |
  sed 's/^/SPARES_BAD   /'

[ "$status" -eq 1 ] || fail "check exit $status on the layout without cluster $cluster, 1 wanted"
[ "$(tail -n 1 "$temp/without.log")" = "SPARES FAIL" ] || fail "check did not end on SPARES FAIL"
[ -n "$after" ] && [ "$after" -gt "$before" ] ||
  fail "check found ${after:-no} reach misses without cluster $cluster, $before with it"
grep -q "^SPARES count cluster $cluster is missing" "$temp/without.log" ||
  fail "check did not name cluster $cluster as missing"
echo "SPARES_BAD PASS: check failed on a layout without cluster $cluster"
