#!/usr/bin/env bash
# Top flow views of the shard and the clock gates
set -euo pipefail

inputs=$1
shard_views=$2
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$inputs/macros" "$inputs/lib"

# Replace a file only when its content changes, so that its date and the
# stages after it stand
update() {
  if cmp -s "$1.new" "$1"; then
    rm -f "$1.new"
  else
    mv "$1.new" "$1"
  fi
}

# Take the shard's abstract from its own run, each corner's view under a
# library name of its own, and the slow view for synthesis
echo "prepare_inputs: shard abstract from $shard_views"
for view in shard.lef shard_slow.lib shard_fast.lib; do
  if [ ! -s "$shard_views/$view" ]; then
    echo "prepare_inputs: missing $shard_views/$view" >&2
    exit 1
  fi
done
rsync -c "$shard_views/shard.lef" "$inputs/macros/"

# Take the routed shard's layout for the top's GDS. A placed shard (as in CI)
# has none, and only the GDS merge needs it.
if [ -s "$shard_views/6_final.gds" ]; then
  rsync -c "$shard_views/6_final.gds" "$inputs/macros/shard.gds"
else
  echo "prepare_inputs: no $shard_views/6_final.gds, so the top's GDS merge cannot run"
  rm -f "$inputs/macros/shard.gds"
fi
for corner in slow fast typ; do
  view="$shard_views/shard_$corner.lib"
  if [ "$corner" = typ ] && [ ! -s "$view" ]; then
    echo "prepare_inputs: no typical shard view, so the slow one stands in"
    view="$shard_views/shard_slow.lib"
  fi
  sed -E "s/^library ?\([a-z_]+\)/library(shard_$corner)/" "$view" > "$inputs/macros/shard_$corner.lib.new"
  update "$inputs/macros/shard_$corner.lib"
done
cp "$inputs/macros/shard_slow.lib" "$inputs/macros/shard.lib.new"
update "$inputs/macros/shard.lib"

# Keep the clock gates' falling arc unconditional, because its condition on
# ENA and SE disables the default arc when a gate is held open, and such a
# gate then passes no rising edge in OpenSTA
for corner in SS FF TT; do
  for vt in L R SL; do
    stock="$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib"
    target="$inputs/lib/$(basename "$stock")"
    perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$stock" > "$target.new"
    before=$(grep -c 'when : "(ENA) + (!ENA \* SE)"' "$stock" || true)
    after=$(grep -c 'when : "(ENA) + (!ENA \* SE)"' "$target.new" || true)
    if [ "$before" -eq "$after" ]; then
      echo "prepare_inputs: no clock gate arc changed in $stock" >&2
      rm -f "$target.new"
      exit 1
    fi
    update "$target"
    echo "prepare_inputs: $(basename "$target"), $((before - after)) clock gate arcs kept"
  done
done
