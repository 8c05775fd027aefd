#!/usr/bin/env bash
# Build and run the Siamang-CT testbench with Verilator

set -u -o pipefail

usage() {
  cat <<'EOF'
usage: tests/run_bench.sh [-G REQUEST_QUEUE_DEPTH=N] [-p PERIOD_NS] [-r DESIGN] [-o WORK] [RUN ...]

Builds the testbench into build/tb/ and runs the named runs, or all of them.
Runs: workload latency single_shard spill stash reset backpressure config
      random1 random2 random3 peak
-G sets the shard request queue depth in a copy of the package, for a depth study.
-r takes the design from DESIGN/rtl and DESIGN/sim instead of the checkout, for
   example a copy with a deliberate fault.
-o builds in WORK instead of build/tb/default.
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

depth=""
period=0.84
design=.
work=""
while getopts "G:p:r:o:h" option; do
  case $option in
    G)
      case $OPTARG in
        REQUEST_QUEUE_DEPTH=[0-9]*) depth=${OPTARG#REQUEST_QUEUE_DEPTH=} ;;
        *) echo "only REQUEST_QUEUE_DEPTH can be set, not $OPTARG" >&2; exit 2 ;;
      esac
      ;;
    p) period=$OPTARG ;;
    r) design=${OPTARG%/} ;;
    o) work=${OPTARG%/} ;;
    h) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# Plusargs of each run, as the sign-off configuration lists them
declare -A plusargs=(
  [workload]="+test=workload"
  [latency]="+test=latency +then=stash_retry"
  [single_shard]="+test=single_shard +then=reset_phase_minimum"
  [spill]="+test=spill +then=marker_stall"
  [stash]="+test=stash +then=stash_window"
  [reset]="+test=reset +then=reset_phase"
  [backpressure]="+test=backpressure +then=queue_fill"
  [config]="+test=config +then=seed_guard"
  [random1]="+test=random +seed=1"
  [random2]="+test=random +seed=2"
  [random3]="+test=random +seed=3"
  [peak]="+test=peak +then=reset_entry"
)
order=(workload latency single_shard spill stash reset backpressure config random1 random2 random3 peak)

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("${order[@]}")
fi
for run in "${runs[@]}"; do
  if [ -z "${plusargs[$run]+set}" ]; then
    echo "unknown run $run" >&2
    usage >&2
    exit 2
  fi
done

# Pick the sources, with the depth set in a copy of the package when asked
if [ ! -f "$design/rtl/siamang_pkg.sv" ] || [ ! -d "$design/sim" ]; then
  echo "no design in $design (rtl/siamang_pkg.sv and sim/ are needed)" >&2
  exit 2
fi
bench=tb/siamang_ct_tb.sv
package=$design/rtl/siamang_pkg.sv
if [ -z "$work" ]; then
  work=build/tb/default
  [ -n "$depth" ] && work=build/tb/depth$depth
fi
if [ -n "$depth" ]; then
  mkdir -p "$work"
  sed "s/^\(\s*localparam int REQUEST_QUEUE_DEPTH = \)[0-9]*;/\1$depth;/" "$design/rtl/siamang_pkg.sv" > "$work/siamang_pkg.sv"
  if ! grep -q "REQUEST_QUEUE_DEPTH = $depth;" "$work/siamang_pkg.sv"; then
    echo "could not set the depth in the package" >&2
    exit 2
  fi
  package=$work/siamang_pkg.sv
fi
mkdir -p "$work"

# Build
sources=("$package")
for file in "$design"/rtl/*.sv "$design"/rtl/shard/*.sv "$design"/rtl/top/*.sv "$design"/sim/*.sv; do
  [ "$file" = "$design/rtl/siamang_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/session_table_model.sv "$bench")

echo "building the bench in $work from $design${depth:+ with REQUEST_QUEUE_DEPTH $depth}"
if ! TMPDIR=/tmp verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -O1 \
    --top-module siamang_ct_tb --Mdir "$work/obj" -o bench \
    "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -m 5 "%Error" "$work/build.log" >&2
  echo "build failed, see $work/build.log" >&2
  exit 2
fi

# Run
failed=0
for run in "${runs[@]}"; do
  log=$work/$run.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$work/obj/bench" ${plusargs[$run]} "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $code -ne 0 ] || grep -q "BENCH FAIL\|%Error" "$log" || [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    first=$(grep -m 1 "ERROR\|%Error\|BENCH FAIL" "$log")
    printf '%-13s FAIL %6.1f s  %s\n' "$run" "$seconds" "${first:-no verdict, exit $code}"
  else
    printf '%-13s PASS %6.1f s  %s\n' "$run" "$seconds" "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  fi
done
echo "$((${#runs[@]} - failed)) of ${#runs[@]} runs passed, logs in $work"
[ $failed -eq 0 ]
