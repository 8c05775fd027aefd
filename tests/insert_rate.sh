#!/usr/bin/env bash
# Insert rate at 85% load over many seeds

set -u -o pipefail

usage() {
  cat <<'EOF'
usage: tests/insert_rate.sh [-o WORK] [-s FIRST] [-n COUNT]

Runs the workload run of the bench built in WORK (default build/tb/default, made
by tests/run_bench.sh) once for each seed from FIRST (1) to FIRST + COUNT - 1 (32),
four at a time, and prints each seed's insert rate, the lowest, the mean and the
share of seeds below 99%. Exits with 1 when a run fails or prints no rate.
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

work=build/tb/default
first=1
count=32
while getopts "o:s:n:h" option; do
  case $option in
    o) work=${OPTARG%/} ;;
    s) first=$OPTARG ;;
    n) count=$OPTARG ;;
    h) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done

bench=$work/obj/bench
if [ ! -x "$bench" ]; then
  echo "no bench in $work, build it with tests/run_bench.sh -o $work first" >&2
  exit 2
fi
logs=$work/insert_rate
mkdir -p "$logs"
rm -f "$logs"/seed*.log

# Run the seeds, four at a time
echo "running the workload for seeds $first to $((first + count - 1)) with $bench"
seq "$first" $((first + count - 1)) | xargs -P 4 -I {} sh -c \
  '"$1" +test=workload +seed={} +rate_seeds=1 +period_ns=0.84 > "$2/seed{}.log" 2>&1; echo "seed {} done, exit $?"' \
  sh "$bench" "$logs"

# Collect each seed's rate
failed=0
rates=()
for seed in $(seq "$first" $((first + count - 1))); do
  log=$logs/seed$seed.log
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -n 1)
  rate=$(awk '$1 == "FIGURE" && $2 == "insert_rate_pct" { print $3 }' "$log")
  if grep -q "BENCH FAIL\|%Error" "$log" || [ "$verdict" != "BENCH PASS" ] || [ -z "$rate" ]; then
    failed=$((failed + 1))
    printf 'seed %-3s FAIL  %s\n' "$seed" "$(grep -m 1 "ERROR\|%Error\|BENCH FAIL" "$log" || echo "no verdict or no rate")"
    continue
  fi
  rates+=("$rate")
  detail=$(grep -o "[0-9]* of [0-9]* inserts placed.*" "$log" | tail -n 1 | sed 's/ ([0-9.]*%)//')
  printf 'seed %-3s %6.2f%%  %s\n' "$seed" "$rate" "$detail"
done

# Summarize
if [ ${#rates[@]} -gt 0 ]; then
  printf '%s\n' "${rates[@]}" | awk -v runs="$count" '
    { sum += $1; if (NR == 1 || $1 < low) low = $1; if ($1 < 99) below++ }
    END { printf "lowest %.2f%%, mean %.2f%%, below 99%% in %d of %d seeds (%.1f%%)\n", low, sum / NR, below, NR, 100 * below / NR
          if (NR < runs) printf "%d of %d runs gave no rate\n", runs - NR, runs }'
fi
echo "logs in $logs"
[ $failed -eq 0 ] || exit 1
