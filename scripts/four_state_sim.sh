#!/usr/bin/env bash
# Four-state reset simulation in Icarus Verilog

set -u -o pipefail

usage() {
  cat <<'EOF'
usage: scripts/four_state_sim.sh [-r DIR]... [-o WORK]

Simulates siamang_ct in Icarus Verilog with every register and memory at X
until the reset, in functional mode and in test mode, and checks that no
control output is unknown after the reset. The last line is FOUR_STATE PASS
or FOUR_STATE FAIL, and the exit status is 0 only on a pass.
-r DIR  uses each file under DIR/rtl in place of the checkout's file of the
        same path, for example a copy with a deliberate fault. It can be
        given more than once, and the last folder wins.
-o WORK builds in WORK instead of build/four_state.
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

fail() {
  echo "four_state: $*"
  echo "FOUR_STATE FAIL"
  exit 1
}

overlays=()
work=build/four_state
while getopts "r:o:h" option; do
  case $option in
    r) overlays+=("${OPTARG%/}") ;;
    o) work=${OPTARG%/} ;;
    h) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] || { usage >&2; exit 2; }

# Check the tools
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
echo "four_state: $(iverilog -V 2>&1 | head -n 1)"
mkdir -p "$work" || fail "cannot make $work"

# Collect the RTL, package first
declare -A replacement=()
for overlay in "${overlays[@]}"; do
  [ -d "$overlay/rtl" ] || fail "no folder $overlay/rtl"
  while IFS= read -r file; do
    relative=${file#"$overlay"/}
    [ -f "$relative" ] || fail "$file replaces nothing, there is no $relative"
    replacement[$relative]=$file
  done < <(find "$overlay/rtl" -name '*.sv' | sort)
done
sources=()
for file in rtl/siamang_pkg.sv $(ls rtl/*.sv rtl/shard/*.sv rtl/top/*.sv | grep -v '^rtl/siamang_pkg.sv$'); do
  if [ -n "${replacement[$file]+set}" ]; then
    echo "four_state: ${replacement[$file]} in place of $file"
    sources+=("${replacement[$file]}")
  else
    sources+=("$file")
  fi
done
sources+=(sim/*.sv tests/four_state/four_state_tb.sv)

# Compile
echo "four_state: compiling ${#sources[@]} files into $work"
rm -f "$work/four_state.vvp"
iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" "${sources[@]}" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/four_state.vvp" ]; then
  grep -v "constant selects in always_" "$work/compile.log" | head -n 20
  fail "Icarus could not compile the design (exit $status), see $work/compile.log"
fi
notes=$(grep -c "constant selects in always_" "$work/compile.log")
echo "four_state: compiled, $notes notes that some always_comb processes are sensitive to whole vectors"

# Run both cases
failed=0
for mode in functional test; do
  log=$work/$mode.log
  echo "four_state: case $mode"
  timeout 300 vvp -n "$work/four_state.vvp" "+mode=$mode" 2>&1 | tee "$log" | sed 's/^/  /'
  status=${PIPESTATUS[0]}
  verdict=$(grep '^CASE ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || grep -q '^ERROR' "$log" || [ "$verdict" != "CASE PASS $mode" ]; then
    echo "four_state: case $mode failed (exit $status, ${verdict:-no verdict})"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "FOUR_STATE FAIL"
  exit 1
fi
echo "FOUR_STATE PASS"
