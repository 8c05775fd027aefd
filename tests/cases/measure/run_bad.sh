#!/usr/bin/env bash
# Measurement faults
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/measure
scratch=$root/build/measure/bad
top_results=${1:-$root/build/siamang_ct/results/asap7/siamang_ct/base}
shard_results=${2:-$root/build/shard/results/asap7/shard/base}
wrong=0

# Run a check and expect it to fail on the named item
expect_failure() {
  local case_name=$1 item=$2
  shift 2
  echo "run_bad: case $case_name, expecting FAIL $item"
  "$@" >"$scratch/$case_name.log" 2>&1
  local status=$?
  local line
  line=$(grep -m1 "^FAIL $item" "$scratch/$case_name.log")
  if [ $status -ne 0 ] && [ -n "$line" ] && tail -1 "$scratch/$case_name.log" | grep -q ' FAIL$'; then
    echo "  ok: exit $status, $line"
  else
    echo "  WRONG: exit $status, no FAIL $item (log $scratch/$case_name.log)"
    wrong=$((wrong + 1))
  fi
}

# Run a check on the unbroken inputs and expect the same item to pass or be
# absent. A log without any PASS line means that the check stopped before
# it measured anything, which is wrong too.
expect_no_failure() {
  local case_name=$1 item=$2
  shift 2
  echo "run_bad: case $case_name, expecting no FAIL $item"
  "$@" >"$scratch/$case_name.log" 2>&1
  if grep -q "^FAIL $item" "$scratch/$case_name.log" || ! grep -q "^PASS " "$scratch/$case_name.log" ||
      ! tail -1 "$scratch/$case_name.log" | grep -Eq ' (PASS|FAIL)$'; then
    echo "  WRONG: $(grep -m1 "^FAIL $item" "$scratch/$case_name.log" || grep -m1 "^FAIL " "$scratch/$case_name.log" || tail -1 "$scratch/$case_name.log")"
    wrong=$((wrong + 1))
  else
    echo "  ok: $(grep -m1 "^PASS $item" "$scratch/$case_name.log" || echo "no $item line")"
  fi
}

# Break a copy of a database with one of the case scripts
mutate() {
  local script=$1 input=$2 output=$3
  shift 3
  echo "run_bad: $(basename "$script") on $input"
  if ! env "$@" MUTATE_INPUT="$input" MUTATE_OUTPUT="$output" \
      openroad -no_init -no_splash -threads 4 -exit "$script" >"$output.log" 2>&1 || [ ! -s "$output" ]; then
    echo "run_bad: $(basename "$script") failed, see $output.log"
    exit 2
  fi
  grep -E '^(swap_slvt|move_shard|thin_floorplan|rename_hold):|RSZ-0032' "$output.log" | sed 's/^/  /'
}

rm -rf "$scratch"
mkdir -p "$scratch"

# Take the placed databases, which have no hold buffers yet, and their
# netlists without parasitics
MEASURE_WORK=$scratch/inputs "$root/scripts/measure.sh" --prepare --placed "$top_results" "$shard_results" || exit 2
inputs=$scratch/inputs/inputs
flat=(-mode func -corner slow -top_netlist "$inputs/siamang_ct.v" -top_spef none -shard_spef none -work "$scratch")

# Clock tree: a clock path transition limit, and a missing SPEF
expect_no_failure clock_tree_clean clock_slew_clk \
  "$root/scripts/clock_tree.tcl" "${flat[@]}" -shard_netlist "$inputs/shard.v"
expect_failure clock_tree_slew_limit clock_slew_clk \
  "$root/scripts/clock_tree.tcl" "${flat[@]}" -shard_netlist "$inputs/shard.v" \
  -sdc "$root/constraints/siamang_ct_func.sdc,$cases/clock_slew_limit.sdc"
expect_failure clock_tree_missing_spef "clock_tree: missing top_spef" \
  "$root/scripts/clock_tree.tcl" -mode func -corner slow -top_netlist "$inputs/siamang_ct.v" \
  -shard_netlist "$inputs/shard.v" -top_spef "$scratch/missing.spef" -shard_spef none

# Flat timing: the shard left unresolved, and 500 ps of setup uncertainty
expect_failure flat_timing_unlinked "flat_timing: u_shard0 is not linked" \
  "$root/scripts/flat_timing.tcl" "${flat[@]}" -shard_netlist "$cases/unlinked_shard.v"
expect_no_failure flat_timing_clean endpoints \
  "$root/scripts/flat_timing.tcl" "${flat[@]}" -shard_netlist "$inputs/shard.v"
expect_failure flat_timing_uncertainty setup_func_slow \
  "$root/scripts/flat_timing.tcl" "${flat[@]}" -shard_netlist "$inputs/shard.v" \
  -sdc "$root/constraints/siamang_ct_func.sdc,$cases/setup_uncertainty.sdc"
clean=$(sed -n 's/^RESULT setup func slow WNS \([-0-9.]*\) ps.*/\1/p' "$scratch/flat_timing_clean.log")
tight=$(sed -n 's/^RESULT setup func slow WNS \([-0-9.]*\) ps.*/\1/p' "$scratch/flat_timing_uncertainty.log")
echo "run_bad: setup WNS $clean ps unbroken, $tight ps with 500 ps of uncertainty"
if [ -z "$clean" ] || [ -z "$tight" ] || ! awk -v a="$clean" -v b="$tight" 'BEGIN { exit !(a - b >= 400) }'; then
  echo "  WRONG: the uncertainty did not cost at least 400 ps"
  wrong=$((wrong + 1))
fi

# SLVT share: every cell of a shard copy swapped to SLVT
mutate "$cases/swap_slvt.tcl" "$inputs/shard.odb" "$scratch/shard_slvt.odb"
expect_no_failure slvt_clean slvt_shard \
  "$root/scripts/slvt_share.tcl" -top "$inputs/siamang_ct.odb" -shard "$inputs/shard.odb"
expect_failure slvt_swapped slvt_shard \
  "$root/scripts/slvt_share.tcl" -top "$inputs/siamang_ct.odb" -shard "$scratch/shard_slvt.odb"

# Hold buffers: repair_timing -hold with a 150 ps margin on a shard copy
mutate "$cases/hold_repair.tcl" "$inputs/shard.odb" "$scratch/shard_hold.odb" MUTATE_SDC="$root/constraints/shard_func.sdc"
expect_no_failure hold_clean hold_buffers_shard \
  "$root/scripts/hold_buffers.tcl" -top "$inputs/siamang_ct.odb" -shard "$inputs/shard.odb"
expect_failure hold_repaired hold_buffers_shard \
  "$root/scripts/hold_buffers.tcl" -top "$inputs/siamang_ct.odb" -shard "$scratch/shard_hold.odb"

# Hold buffers: the same copy with its buffers under the delay cell names
mutate "$cases/rename_hold.tcl" "$scratch/shard_hold.odb" "$scratch/shard_hold_delay.odb"
expect_failure hold_delay_named hold_buffers_shard \
  "$root/scripts/hold_buffers.tcl" -top "$inputs/siamang_ct.odb" -shard "$scratch/shard_hold_delay.odb"

# Floorplan: a partition moved 20 um, and a floorplan with a quarter of its logic gone
mutate "$cases/move_shard.tcl" "$inputs/siamang_ct.odb" "$scratch/top_moved.odb"
mutate "$cases/thin_floorplan.tcl" "$inputs/shard_floorplan.odb" "$scratch/shard_thin_floorplan.odb"
expect_no_failure floorplan_clean channels \
  "$root/scripts/floorplan_targets.tcl" -shard_floorplan "$inputs/shard_floorplan.odb" \
  -shard "$inputs/shard.odb" -top "$inputs/siamang_ct.odb"
expect_failure floorplan_moved channels \
  "$root/scripts/floorplan_targets.tcl" -shard_floorplan "$inputs/shard_floorplan.odb" \
  -shard "$inputs/shard.odb" -top "$scratch/top_moved.odb"
expect_failure floorplan_thin start_utilization \
  "$root/scripts/floorplan_targets.tcl" -shard_floorplan "$scratch/shard_thin_floorplan.odb" \
  -shard "$inputs/shard.odb" -top "$inputs/siamang_ct.odb"

echo "run_bad: $wrong cases wrong"
[ $wrong -eq 0 ]
