#!/usr/bin/env bash
# Project measurements of the tile
set -uo pipefail

usage="usage: measure.sh [--estimate] [--placed] [--prepare] [TOP_RESULTS SHARD_RESULTS [TOP_SIGNOFF_OUT SHARD_SIGNOFF_OUT]]"
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
work=${MEASURE_WORK:-$root/build/measure/run}

estimate=0
placed=0
prepare=0
while [ $# -gt 0 ]; do
  case $1 in
    --estimate) estimate=1; shift ;;
    --placed) placed=1; shift ;;
    --prepare) prepare=1; shift ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 0 ] && [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "$usage" >&2
  exit 2
fi
top_results=$(realpath -m "${1:-$root/build/siamang_ct/results/asap7/siamang_ct/eco}")
shard_results=$(realpath -m "${2:-$root/build/shard/results/asap7/shard/clock_eco}")
top_out=${3:+$(realpath -m "$3")}
shard_out=${4:+$(realpath -m "$4")}

# Run openroad on a Tcl snippet and keep its log
run_openroad() {
  local log=$1 script=$2
  echo "$script" >"$log.tcl"
  openroad -no_init -no_splash -threads 4 -exit "$log.tcl" >"$log" 2>&1
}

case $(realpath -m "$work") in
  "$(realpath -m "$root/build")"/*) ;;
  *) echo "measure: the work folder must lie under $root/build, not $work" >&2; exit 2 ;;
esac
rm -rf "$work"
mkdir -p "$work/inputs"
echo "measure: work folder $work"

# Copy the databases, because a flow running meanwhile may rewrite them
for level in siamang_ct shard; do
  if [ $level = siamang_ct ]; then results=$top_results; else results=$shard_results; fi
  if [ $placed -eq 0 ] && [ -f "$results/6_final.odb" ]; then
    cp "$results/6_final.odb" "$work/inputs/$level.odb"
    echo "measure: $level from $results/6_final.odb"
  elif [ -f "$results/3_place.odb" ]; then
    cp "$results/3_place.odb" "$work/inputs/$level.odb"
    echo "measure: $level from $results/3_place.odb$([ $placed -eq 1 ] && echo ", as asked" || echo ", because there is no 6_final.odb")"
  else
    echo "measure: FAIL, neither 6_final.odb nor 3_place.odb in $results"
    exit 1
  fi
done
if [ ! -f "$shard_results/2_floorplan.odb" ]; then
  echo "measure: FAIL, no 2_floorplan.odb in $shard_results"
  exit 1
fi
cp "$shard_results/2_floorplan.odb" "$work/inputs/shard_floorplan.odb"

# Take the netlists and parasitics from the sign-off runs, or write them from the databases
for level in siamang_ct shard; do
  if [ $level = siamang_ct ]; then out=$top_out; else out=$shard_out; fi
  if [ -n "$out" ]; then
    # Sign-off names its SPEF by corner (SS, FF)
    for file in layout/final.v parasitics/SS.spef parasitics/FF.spef; do
      if [ ! -s "$out/$file" ]; then
        echo "measure: FAIL, no $out/$file"
        exit 1
      fi
    done
    cp "$out/layout/final.v" "$work/inputs/$level.v"
    cp "$out/parasitics/SS.spef" "$work/inputs/${level}_slow.spef"
    cp "$out/parasitics/FF.spef" "$work/inputs/${level}_fast.spef"
    echo "measure: $level netlist and SPEF from $out"
    continue
  fi
  script="write_verilog $work/inputs/$level.v"
  if [ $estimate -eq 1 ]; then
    libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_SS_nldm_211120.lib.gz \
      "$platform"/lib/NLDM/asap7sc7p5t_INVBUF_{L,R,SL}VT_SS_nldm_220122.lib.gz \
      "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_220123.lib \
      "$platform"/lib/NLDM/fakeram_256x128.lib "$platform"/lib/NLDM/fakeregfile_{128x64,64x64}.lib)
    [ $level = siamang_ct ] && libs="$libs $shard_results/shard_slow.lib"
    script="foreach path {$libs} { read_liberty \$path }
read_db $work/inputs/$level.odb
$script
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $work/inputs/${level}_estimate.spef"
    for corner in slow fast; do
      ln -sf "${level}_estimate.spef" "$work/inputs/${level}_$corner.spef"
    done
  else
    script="read_db $work/inputs/$level.odb
$script"
  fi
  if ! run_openroad "$work/inputs/$level.write.log" "$script" || [ ! -s "$work/inputs/$level.v" ]; then
    echo "measure: FAIL, could not write the $level netlist, see $work/inputs/$level.write.log"
    exit 1
  fi
  if [ $estimate -eq 1 ]; then
    echo "measure: $level netlist and placement-estimate SPEF written from its database (one SPEF for both corners)"
  else
    echo "measure: $level netlist written from its database, no SPEF"
  fi
done
[ $prepare -eq 1 ] && exit 0

spef() {
  if [ -e "$work/inputs/$1_$2.spef" ]; then echo "$work/inputs/$1_$2.spef"; else echo none; fi
}

# Run one measurement and keep its verdict and figures
names=()
verdicts=()
summaries=()
measure() {
  local name=$1
  shift
  echo "measure: running $name"
  "$@" >"$work/$name.log" 2>&1
  local status=$? verdict=FAIL tool
  tool=$(basename "$1" .tcl)
  if [ $status -eq 0 ] && [ "$(tail -1 "$work/$name.log")" = "$tool PASS" ]; then
    verdict=PASS
  fi
  names+=("$name")
  verdicts+=("$verdict")
  summaries+=("$(grep '^RESULT ' "$work/$name.log" | sed 's/^RESULT //' | paste -sd ';' - | sed 's/;/; /g')")
  echo "measure: $name $verdict ($(grep -c '^FAIL' "$work/$name.log") failing items, log $work/$name.log)"
}

measure floorplan_targets "$root/scripts/floorplan_targets.tcl" -shard_floorplan "$work/inputs/shard_floorplan.odb" \
  -shard "$work/inputs/shard.odb" -top "$work/inputs/siamang_ct.odb"
measure slvt_share "$root/scripts/slvt_share.tcl" -top "$work/inputs/siamang_ct.odb" -shard "$work/inputs/shard.odb"
measure hold_buffers "$root/scripts/hold_buffers.tcl" -top "$work/inputs/siamang_ct.odb" -shard "$work/inputs/shard.odb"
for mode in func shift; do
  for corner in slow fast; do
    for check in clock_tree flat_timing; do
      measure "${check}_${mode}_$corner" "$root/scripts/$check.tcl" -mode $mode -corner $corner \
        -top_netlist "$work/inputs/siamang_ct.v" -shard_netlist "$work/inputs/shard.v" \
        -top_spef "$(spef siamang_ct $corner)" -shard_spef "$(spef shard $corner)" -work "$work"
    done
  done
done

# Print the summary
echo
printf '%-24s %-7s %s\n' measurement verdict figures
failed=0
for index in "${!names[@]}"; do
  printf '%-24s %-7s %s\n' "${names[$index]}" "${verdicts[$index]}" "${summaries[$index]}"
  [ "${verdicts[$index]}" = PASS ] || failed=$((failed + 1))
done
echo
echo "measure: ${#names[@]} measurements, $failed failed"
if [ $failed -eq 0 ]; then echo "measure PASS"; else echo "measure FAIL"; fi
[ $failed -eq 0 ]
