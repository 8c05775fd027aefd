#!/bin/bash
# IR script faults

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/ir
scratch=$root/build/ir/test
shard_odb=${1:-$root/build/shard/results/asap7/shard/base/3_place.odb}
top_odb=${2:-$root/build/siamang_ct/results/asap7/siamang_ct/base/3_place.odb}
failures=0

# Run one case and check its exit status and a line of its output
check() {
  local name=$1 want=$2 pattern=$3
  shift 3
  echo "run_bad: case $name, expecting $want with '$pattern'"
  local output status
  output=$("$@" 2>&1)
  status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    if grep -q -- "$pattern" <<<"$output"; then
      echo "  ok: exit $status, $(grep -- "$pattern" <<<"$output" | head -1)"
      return
    fi
  fi
  echo "  WRONG: exit $status"
  echo "$output" | grep -v "^\[WARNING" | tail -20 | sed 's/^/    /'
  failures=$((failures + 1))
}

rm -rf "$scratch"
mkdir -p "$scratch"

# Check the bump points
check bump_grid pass "^bump_sources: PASS" \
  "$root/scripts/bump_sources.tcl" "$top_odb" -out "$scratch/bump_sources.toml"
check missed_straps fail "^bump_sources: FAIL, VDD bump at" \
  "$root/scripts/bump_sources.tcl" "$top_odb" -out "$scratch/missed.toml" $(cat "$cases/missed_straps.args")
if [ -e "$scratch/missed.toml" ]; then
  echo "  WRONG: the failed run left $scratch/missed.toml"
  failures=$((failures + 1))
fi

# Check the drop analysis
check shard_shift pass "^IR_SHIFT PASS" \
  "$root/scripts/ir_drop.tcl" -level shard -mode shift -odb "$shard_odb" -out "$scratch/shard-shift"
check tight_limit fail "^ir_drop: FAIL VDD" \
  "$root/scripts/ir_drop.tcl" -level shard -mode shift -odb "$shard_odb" -out "$scratch/tight" $(cat "$cases/tight_limit.args")
check no_power fail "no power_mw line" \
  "$root/scripts/ir_drop.tcl" -level top -mode shift -odb "$top_odb" -out "$scratch/no-power" \
  -sources "$scratch/bump_sources.toml" -block_power "shard=$cases/no_power.report"
check missing_database fail "cannot read $scratch/missing.odb" \
  "$root/scripts/ir_drop.tcl" -level shard -mode shift -odb "$scratch/missing.odb" -out "$scratch/missing"

# Check the maps
check map pass "^ir_map: wrote" \
  "$root/scripts/ir_map.py" "$scratch/shard-shift/VDD.voltage.csv" "$scratch/shard-shift/VSS.voltage.csv" -o "$scratch/map.png"
check malformed_csv fail "line 4 has 4 fields" \
  "$root/scripts/ir_map.py" "$cases/malformed.voltage.csv" -o "$scratch/malformed.png" --net VDD

echo "run_bad: $failures cases wrong"
[ $failures -eq 0 ]
