#!/usr/bin/env bash
# Hand-off views of both levels
set -uo pipefail

usage="usage: handoff.sh [-out DIR] [-shard RESULTS] [-top RESULTS] [-shard_signoff DIR] [-top_signoff DIR] [-ir DIR] [-shard_run NAME] [-top_run NAME]"
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

out=build/handoff
shard_results=build/shard/results/asap7/shard/clock_eco
top_results=build/siamang_ct/results/asap7/siamang_ct/eco
shard_signoff=build/signoff/shard
top_signoff=build/signoff/siamang_ct
ir=build/ir
shard_run="not named"
top_run="not named"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
  case $1 in
    -out) out=$2 ;;
    -shard) shard_results=$2 ;;
    -top) top_results=$2 ;;
    -shard_signoff) shard_signoff=$2 ;;
    -top_signoff) top_signoff=$2 ;;
    -ir) ir=$2 ;;
    -shard_run) shard_run=$2 ;;
    -top_run) top_run=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done

fail() {
  echo "handoff: FAIL, $*"
  exit 1
}

case $(realpath -m "$out") in
  "$(realpath -m build)"/*) ;;
  *) fail "the output folder must lie under build/, not $out" ;;
esac
partial=$out.partial
work=$out.work
corners="SS TT FF"
modes="func shift"
levels="shard siamang_ct"

results_of() { if [ "$1" = shard ]; then echo "$shard_results"; else echo "$top_results"; fi; }
signoff_of() { if [ "$1" = shard ]; then echo "$shard_signoff"; else echo "$top_signoff"; fi; }
port_pair() { if [ "$1" = shard ]; then echo "lookup_valid answer_valid"; else echo "request_valid result_valid"; fi; }
run_of() { if [ "$1" = shard ]; then echo "$shard_run"; else echo "$top_run"; fi; }

# Collect every missing input before stopping, so one run names them all
missing=()
need() {
  if [ ! -s "$1" ]; then
    missing+=("$1 ($2)")
  fi
}
for tool in openroad python3 tclsh convert; do
  command -v $tool >/dev/null || missing+=("$tool (tool, not on the path)")
done
for level in $levels; do
  results=$(results_of $level)
  signoff=$(signoff_of $level)
  for file in 6_final.odb 6_final.gds 6_final.v scan_chains.txt; do
    need "$results/$file" "$level routed database"
  done
  need "$signoff/report.json" "$level sign-off run"
  for corner in $corners; do
    need "$signoff/parasitics/$corner.spef" "$level SPEF extracted by sign-off"
    for mode in $modes; do
      need "$signoff/timing/$mode/$corner/effective.sdc" "$level $mode constraints as sign-off read them"
    done
  done
  for net in VDD VSS; do
    need "$signoff/ir/$net.voltage.csv" "$level functional IR drop from sign-off"
    need "$ir/${level/siamang_ct/top}-shift/$net.voltage.csv" "$level shift IR drop from scripts/ir_drop.tcl"
  done
  need "$ir/${level/siamang_ct/top}-shift/report.txt" "$level shift IR report from scripts/ir_drop.tcl"
done
need "$shard_results/shard.lef" "partition abstract from make -C flow shard-clock-eco-abstract"
need "$platform/lib/NLDM/fakeram_256x128.lib" "table macro Liberty"
if [ ${#missing[@]} -gt 0 ]; then
  for item in "${missing[@]}"; do
    echo "handoff: missing $item"
  done
  fail "${#missing[@]} inputs are missing, no hand-off written"
fi
echo "handoff: every input present"

# Hash a file, or look up the hash that a sign-off run recorded for it
digest() { sha256sum "$1" | cut -d' ' -f1; }
recorded() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' "$1/report.json" "$2"
}

# Stop unless each sign-off run judged the database being handed off
for level in $levels; do
  results=$(results_of $level)
  signoff=$(signoff_of $level)
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$signoff/report.json")
  if [ "$(recorded "$signoff" "$results/6_final.odb")" != "$(digest "$results/6_final.odb")" ]; then
    fail "$signoff/report.json was not made on $results/6_final.odb, so its SPEF, constraints and IR drop belong to another layout"
  fi
  echo "handoff: $level sign-off run $signoff ($verdict) matches $results/6_final.odb"
done

# Stop unless the top was judged with the partition views being handed off
for file in "$shard_results/6_final.gds" "$shard_results/shard.lef"; do
  if [ "$(recorded "$top_signoff" "$file")" != "$(digest "$file")" ]; then
    fail "the top's sign-off run $top_signoff read another $file than the one being handed off"
  fi
done
if [ "$shard_results/shard.lef" -ot "$shard_results/6_final.odb" ]; then
  fail "$shard_results/shard.lef is older than the routed partition, write it again with make -C flow shard-clock-eco-abstract"
fi
echo "handoff: the top's sign-off run read this partition's GDS and LEF"

# Stop unless each shift IR result comes from the routed database
for level in $levels; do
  results=$(results_of $level)
  report=$ir/${level/siamang_ct/top}-shift/report.txt
  named=$(sed -n '1s/.*mode, //p' "$report")
  if [ "$(realpath -m "$named")" != "$(realpath -m "$results/6_final.odb")" ] || [ "$report" -ot "$results/6_final.odb" ]; then
    fail "$report was not made on the present $results/6_final.odb (it names '$named')"
  fi
done
echo "handoff: shift IR results match the routed databases"

commit=$(git rev-parse HEAD)
changed=$(git status --porcelain | wc -l)
if [ "$changed" -eq 0 ]; then state=clean; else state="dirty, $changed changed files"; fi
echo "handoff: commit $commit ($state), writing $partial"
rm -rf "$partial" "$work"
mkdir -p "$partial" "$work"

# Manifest rows: file, run folder, how it was made
rows=()
add() {
  [ -s "$partial/$1" ] || fail "$1 was not written, see $work"
  rows+=("$1|$2|$3|$(run_of $4)")
}

# Copy layout, netlist, parasitics and constraints
for level in $levels; do
  results=$(results_of $level)
  signoff=$(signoff_of $level)
  cp "$results/6_final.gds" "$partial/$level.gds" && add $level.gds "$results" "copy of 6_final.gds" $level
  cp "$results/6_final.v" "$partial/$level.v" && add $level.v "$results" "copy of 6_final.v" $level
  for corner in $corners; do
    cp "$signoff/parasitics/$corner.spef" "$partial/${level}_$corner.spef" &&
      add ${level}_$corner.spef "$signoff" "copy of parasitics/$corner.spef" $level
    for mode in $modes; do
      cp "$signoff/timing/$mode/$corner/effective.sdc" "$partial/${level}_${mode}_$corner.sdc" &&
        add ${level}_${mode}_$corner.sdc "$signoff" "copy of timing/$mode/$corner/effective.sdc" $level
    done
  done
  echo "handoff: $level GDS, netlist, SPEF at $corners, SDC of $modes copied"
done
cp "$shard_results/shard.lef" "$partial/shard.lef" && add shard.lef "$shard_results" "copy of shard.lef" shard

# Cell Liberty of one corner
cell_libs() {
  local corner=$1 vt
  for vt in L R SL; do
    echo "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz"
    echo "$work/lib/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib"
    echo "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz"
  done
}

# Make the clock gates' CLK to GCLK arc unconditional. With its condition
# on ENA and SE, OpenSTA cut the clock at every gate, so no register behind
# one was timed and the top's model had no port arcs at all.
mkdir -p "$work/lib"
for corner in $corners; do
  for vt in L R SL; do
    name=asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_fall;/ { removed++; previous = $0; next }
         { print; previous = $0 }
         END { print removed > "/dev/stderr" }' "$platform/lib/NLDM/$name" >"$work/lib/$name" 2>"$work/lib/$name.removed"
    if [ "$(cat "$work/lib/$name.removed")" != 10 ]; then
      fail "expected 10 conditional clock gate arcs in $name, found $(cat "$work/lib/$name.removed")"
    fi
  done
done
echo "handoff: clock gate arcs made unconditional in the sequential Liberty of $corners"

# Stop unless a timing model has a setup arc on the input and a delay arc
# on the output given
has_port_arcs() {
  python3 - "$@" <<'PYTHON'
import re, sys
path, input_pin, output_pin = sys.argv[1:]
text = open(path).read()
def arcs(pin):
    match = re.search(r'pin\("%s"\) \{(.*?)\n    \}' % re.escape(pin), text, re.S)
    return re.findall(r'timing_type : (\w+);', match.group(1)) if match else []
found = arcs(input_pin), arcs(output_pin)
print(f"{path}: {input_pin} {','.join(found[0]) or 'no arcs'}, {output_pin} {','.join(found[1]) or 'no arcs'}")
sys.exit(0 if "setup_rising" in found[0] and "rising_edge" in found[1] else 1)
PYTHON
}

# Write one level's timing model at one corner, in a session of its own.
# Each session loads exactly one corner, because with several loaded every
# view gets the slow clock-to-output. The SDC loses its driving cells,
# because the model would count them into every arc. Sign-off wrote that
# SDC in ns and fF, while the kit's Liberty counts in ps.
write_view() {
  local level=$1 corner=$2 results signoff sdc session macros
  results=$(results_of $level)
  signoff=$(signoff_of $level)
  sdc=$work/${level}_func_${corner}_views.sdc
  sed '/^set_driving_cell/d' "$signoff/timing/func/$corner/effective.sdc" >"$sdc"
  if grep -q set_driving_cell "$sdc"; then
    fail "$sdc still sets a driving cell"
  fi
  if [ $level = shard ]; then
    macros="$platform/lib/NLDM/fakeram_256x128.lib"
  else
    macros="$platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib $partial/shard_$corner.lib"
  fi
  session=$work/${level}_$corner
  cat >"$session.tcl" <<EOF
foreach path {$(cell_libs $corner | tr '\n' ' ') $macros} { read_liberty \$path }
read_db [file normalize $results/6_final.odb]
set spef [file normalize $signoff/parasitics/$corner.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER \$spef] 1]
read_spef \$spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
foreach clock [all_clocks] { if {![\$clock is_virtual]} { set_propagated_clock \$clock } }
sta::set_path_divider [lindex [exec grep -m1 DIVIDER \$spef] 1]
read_spef \$spef
sta::set_path_divider /
write_timing_model -library_name ${level}_$corner $partial/${level}_$corner.lib
EOF
  if [ $level = siamang_ct ] && [ $corner = SS ]; then
    echo "write_abstract_lef -bloat_occupied_layers $partial/siamang_ct.lef" >>"$session.tcl"
  fi
  echo "handoff: writing ${level}_$corner.lib (log $session.log)"
  local start=$SECONDS
  if ! openroad -no_init -no_splash -threads 4 -exit "$session.tcl" >"$session.log" 2>&1; then
    tail -5 "$session.log"
    fail "openroad stopped writing ${level}_$corner.lib, see $session.log"
  fi
  if grep -q '^\[ERROR' "$session.log"; then
    grep '^\[ERROR' "$session.log" | head -5
    fail "openroad reported errors writing ${level}_$corner.lib, see $session.log"
  fi
  if ! has_port_arcs "$partial/${level}_$corner.lib" $(port_pair $level) >>"$session.log"; then
    tail -1 "$session.log"
    fail "${level}_$corner.lib has no timing arc at a port that must have one"
  fi
  add ${level}_$corner.lib "$results" "openroad write_timing_model, func constraints at $corner without driving cells, $(basename "$signoff")/parasitics/$corner.spef" $level
  echo "handoff: ${level}_$corner.lib written in $((SECONDS - start)) s"
}

# Liberty of the partition, then of the top over the partition's views
for level in $levels; do
  for corner in $corners; do
    write_view $level $corner
  done
  if cmp -s "$partial/${level}_SS.lib" "$partial/${level}_FF.lib"; then
    fail "${level}_SS.lib and ${level}_FF.lib are equal, so the corners were not loaded apart"
  fi
done
add siamang_ct.lef "$top_results" "openroad write_abstract_lef in the SS session" siamang_ct

# Chain order per shift group
echo "handoff: chain order (log $work/chain_order.log)"
if ! scripts/chain_order.tcl -top "$top_results/scan_chains.txt" -shard "$shard_results/scan_chains.txt" \
  -out "$partial" >"$work/chain_order.log" 2>&1; then
  cat "$work/chain_order.log"
  fail "scripts/chain_order.tcl stopped"
fi
tail -1 "$work/chain_order.log"
for group in 0 1 2 3; do
  add scan_chains_group$group.txt "$top_results" "scripts/chain_order.tcl from both levels' scan_chains.txt" siamang_ct
done

# IR maps of both modes at both levels
for level in $levels; do
  short=${level/siamang_ct/top}
  for mode in $modes; do
    if [ $mode = func ]; then
      source_folder=$(signoff_of $level)/ir
      maker="sign-off's analysis at the peak workload"
    else
      source_folder=$ir/$short-shift
      maker="scripts/ir_drop.tcl at 50% toggle"
    fi
    map=ir-$short-$mode.png
    if ! scripts/ir_map.py "$source_folder/VDD.voltage.csv" "$source_folder/VSS.voltage.csv" -o "$partial/$map" \
      --title "$level, $mode mode, $maker" >"$work/$map.log" 2>&1; then
      cat "$work/$map.log"
      fail "scripts/ir_map.py stopped on $source_folder"
    fi
    grep "worst drop" "$work/$map.log" | sed "s/^ir_map:/handoff: $level $mode/"
    add $map "$source_folder" "scripts/ir_map.py, $maker" $level
  done
done

# Write the manifest
short_commit="${commit:0:12} ($state)"
{
  echo "# Siamang-CT hand-off views"
  echo "# Written by scripts/handoff.sh at commit $commit ($state), $(date -u +%Y-%m-%dT%H:%MZ)."
  echo "# Copies come from the run folder named, and the other files were written by this hand-off from it."
  echo "# The SDC files give times in ns and capacitances in fF, and have no set_units line."
  echo "# Timing views and parasitics rest on typical-only macro Liberty with a 10% derate, so they are estimates."
  printf '%-24s %-14s %-46s %-36s %-64s %s\n' file run "run folder" commit sha256 "made by"
  for row in "${rows[@]}"; do
    IFS='|' read -r file folder maker run <<<"$row"
    printf '%-24s %-14s %-46s %-36s %-64s %s\n' "$file" "$run" "$folder" "$short_commit" "$(digest "$partial/$file")" "$maker"
  done
} >"$partial/MANIFEST.txt"

# Put the whole set in place
rm -rf "$out"
mv "$partial" "$out"
echo "handoff: ${#rows[@]} files and MANIFEST.txt in $out"
echo "handoff PASS"
